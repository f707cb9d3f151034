// =============================================================================
// evr_clock_reset.sv
// Scan clock muxes, regional gates and reset synchronizers
// =============================================================================

module evr_clock_reset (
    input  logic       rx_clk,
    input  logic       ev_clk,
    input  logic       reg_clk,
    input  logic       scan_clk,
    input  logic       rx_rst_n,
    input  logic       ev_rst_n,
    input  logic       reg_rst_n,
    input  logic       scan_mode,
    input  logic       scan_en,
    input  logic       lookup_gate_en,
    input  logic [7:0] channel_gate_en,
    output logic       rx_clk_root,
    output logic       ev_clk_root,
    output logic       reg_clk_root,
    output logic       lookup_clk,
    output logic [7:0] channel_clk,
    output logic       rx_rst_n_rx,
    output logic       ev_rst_n_ev,
    output logic       reg_rst_n_reg,
    output logic       rx_rst_n_ev,
    output logic       ev_rst_n_rx,
    output logic       ev_rst_n_reg,
    output logic       reg_rst_n_ev
);

    // -------------------------------------------------------------------------
    // Clock roots
    // -------------------------------------------------------------------------

    logic scan_clk_late;

    // The rx_clk and reg_clk trees are much shorter than the ev_clk trunk, so
    // their scan clock is delayed to land near the ev_clk arrival in shift.
    evr_clock_delay #(
        .LENGTH (8)
    ) u_scan_clk_delay (
        .clk_in  (scan_clk),
        .clk_out (scan_clk_late)
    );

    evr_clock_mux u_ev_clk_mux (
        .clk_func  (ev_clk),
        .clk_test  (scan_clk),
        .test_mode (scan_mode),
        .clk_out   (ev_clk_root)
    );

    evr_clock_mux u_rx_clk_mux (
        .clk_func  (rx_clk),
        .clk_test  (scan_clk_late),
        .test_mode (scan_mode),
        .clk_out   (rx_clk_root)
    );

    evr_clock_mux u_reg_clk_mux (
        .clk_func  (reg_clk),
        .clk_test  (scan_clk_late),
        .test_mode (scan_mode),
        .clk_out   (reg_clk_root)
    );

    // -------------------------------------------------------------------------
    // Regional gates
    // -------------------------------------------------------------------------

    logic       lookup_enable;
    logic [7:0] channel_enable;

    // Every gate is held open during ev reset so that each region is clocked
    // through the reset and its release, whatever its enable logic shows.
    assign lookup_enable  = lookup_gate_en | ~ev_rst_n_ev;
    assign channel_enable = channel_gate_en | {8{~ev_rst_n_ev}};

    evr_clock_gate u_lookup_gate (
        .clk         (ev_clk_root),
        .enable      (lookup_enable),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    for (genvar k = 0; k < 8; k++) begin : gen_channel_gate
        evr_clock_gate u_gate (
            .clk         (ev_clk_root),
            .enable      (channel_enable[k]),
            .test_enable (scan_en),
            .gated_clk   (channel_clk[k])
        );
    end

    // -------------------------------------------------------------------------
    // Own-domain resets
    // -------------------------------------------------------------------------

    logic rx_clear_n;
    logic ev_clear_n;
    logic reg_clear_n;
    logic rx_rst_n_sync;
    logic ev_rst_n_sync;
    logic reg_rst_n_sync;

    // Shift mode blocks the asynchronous clears as well, so that a reset pin
    // held by the tester cannot stop the synchronizer flops in the chains.
    assign rx_clear_n  = rx_rst_n | scan_mode;
    assign ev_clear_n  = ev_rst_n | scan_mode;
    assign reg_clear_n = reg_rst_n | scan_mode;

    evr_reset_sync u_rx_reset_sync (
        .clk       (rx_clk_root),
        .rst_n     (rx_clear_n),
        .rst_n_out (rx_rst_n_sync)
    );

    evr_reset_sync u_ev_reset_sync (
        .clk       (ev_clk_root),
        .rst_n     (ev_clear_n),
        .rst_n_out (ev_rst_n_sync)
    );

    evr_reset_sync u_reg_reset_sync (
        .clk       (reg_clk_root),
        .rst_n     (reg_clear_n),
        .rst_n_out (reg_rst_n_sync)
    );

    assign rx_rst_n_rx   = rx_rst_n_sync | scan_mode;
    assign ev_rst_n_ev   = ev_rst_n_sync | scan_mode;
    assign reg_rst_n_reg = reg_rst_n_sync | scan_mode;

    // -------------------------------------------------------------------------
    // Cross-domain reset views
    // -------------------------------------------------------------------------

    logic rx_rst_n_ev_sync;
    logic ev_rst_n_rx_sync;
    logic ev_rst_n_reg_sync;
    logic reg_rst_n_ev_sync;

    // Asserted and released on the destination clock, so a view never clears
    // a register between edges.
    evr_sync u_rx_reset_ev_sync (
        .clk   (ev_clk_root),
        .rst_n (1'b1),
        .d     (rx_rst_n),
        .q     (rx_rst_n_ev_sync)
    );

    evr_sync u_ev_reset_rx_sync (
        .clk   (rx_clk_root),
        .rst_n (1'b1),
        .d     (ev_rst_n),
        .q     (ev_rst_n_rx_sync)
    );

    evr_sync u_ev_reset_reg_sync (
        .clk   (reg_clk_root),
        .rst_n (1'b1),
        .d     (ev_rst_n),
        .q     (ev_rst_n_reg_sync)
    );

    evr_sync u_reg_reset_ev_sync (
        .clk   (ev_clk_root),
        .rst_n (1'b1),
        .d     (reg_rst_n),
        .q     (reg_rst_n_ev_sync)
    );

    assign rx_rst_n_ev  = rx_rst_n_ev_sync | scan_mode;
    assign ev_rst_n_rx  = ev_rst_n_rx_sync | scan_mode;
    assign ev_rst_n_reg = ev_rst_n_reg_sync | scan_mode;
    assign reg_rst_n_ev = reg_rst_n_ev_sync | scan_mode;

endmodule
