// =============================================================================
// sora_evr.sv
// Sora-EVR event-to-pulse sequencer, top level
// =============================================================================

module sora_evr #(
    parameter int FIFO_DEPTH  = 5,
    parameter int SCAN_CHAINS = 16
) (
    // link, west edge
    input  logic                   rx_clk,
    input  logic [15:0]            link_data,
    input  logic [1:0]             link_k,

    // clocks, resets and test, west edge
    input  logic                   ev_clk,
    input  logic                   scan_clk,
    input  logic                   rx_rst_n,
    input  logic                   ev_rst_n,
    input  logic                   reg_rst_n,
    input  logic                   scan_mode,
    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out,

    // pulse outputs, north edge
    output logic [7:0]             pulse_out,

    // register port, south edge
    input  logic                   reg_clk,
    input  logic                   reg_req,
    input  logic                   reg_wr,
    input  logic [15:0]            reg_addr,
    input  logic [31:0]            reg_wdata,
    output logic [31:0]            reg_rdata,
    output logic                   reg_ack,
    output logic                   reg_irq
);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic       rx_clk_root;
    logic       ev_clk_root;
    logic       reg_clk_root;
    logic       lookup_clk;
    logic [7:0] channel_clk;

    logic       rx_rst_n_rx;
    logic       ev_rst_n_ev;
    logic       reg_rst_n_reg;
    logic       rx_rst_n_ev;
    logic       ev_rst_n_rx;
    logic       ev_rst_n_reg;
    logic       reg_rst_n_ev;

    logic       lookup_gate_en;
    logic [7:0] channel_gate_en;

    evr_clock_reset u_clock_reset (
        .rx_clk          (rx_clk),
        .ev_clk          (ev_clk),
        .reg_clk         (reg_clk),
        .scan_clk        (scan_clk),
        .rx_rst_n        (rx_rst_n),
        .ev_rst_n        (ev_rst_n),
        .reg_rst_n       (reg_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .lookup_gate_en  (lookup_gate_en),
        .channel_gate_en (channel_gate_en),
        .rx_clk_root     (rx_clk_root),
        .ev_clk_root     (ev_clk_root),
        .reg_clk_root    (reg_clk_root),
        .lookup_clk      (lookup_clk),
        .channel_clk     (channel_clk),
        .rx_rst_n_rx     (rx_rst_n_rx),
        .ev_rst_n_ev     (ev_rst_n_ev),
        .reg_rst_n_reg   (reg_rst_n_reg),
        .rx_rst_n_ev     (rx_rst_n_ev),
        .ev_rst_n_rx     (ev_rst_n_rx),
        .ev_rst_n_reg    (ev_rst_n_reg),
        .reg_rst_n_ev    (reg_rst_n_ev)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // -------------------------------------------------------------------------
    // Link input and elastic buffer
    // -------------------------------------------------------------------------

    logic [17:0] rx_word;
    logic [17:0] ev_word;
    logic        ev_word_valid;
    logic        link_running;
    logic        link_error;

    evr_link_in u_link_in (
        .clk       (rx_clk_root),
        .rst_n     (rx_rst_n_rx),
        .link_data (link_data),
        .link_k    (link_k),
        .rx_word   (rx_word)
    );

    evr_elastic_buffer u_elastic_buffer (
        .rx_clk        (rx_clk_root),
        .rx_rst_n      (rx_rst_n_rx),
        .ev_rst_n_rx   (ev_rst_n_rx),
        .rx_word       (rx_word),
        .ev_clk        (ev_clk_root),
        .ev_rst_n      (ev_rst_n_ev),
        .rx_rst_n_ev   (rx_rst_n_ev),
        .ev_word       (ev_word),
        .ev_word_valid (ev_word_valid),
        .link_running  (link_running),
        .link_error    (link_error)
    );

    // -------------------------------------------------------------------------
    // Decoder and event FIFO
    // -------------------------------------------------------------------------

    logic        run;
    logic [23:0] seq_time;
    logic [31:0] seconds;
    logic [31:0] tick;
    logic [7:0]  data_byte;
    logic        event_valid;
    logic [7:0]  event_code;
    logic [23:0] event_time;

    evr_decoder u_decoder (
        .clk           (ev_clk_root),
        .rst_n         (ev_rst_n_ev),
        .scan_en       (scan_en),
        .ev_word       (ev_word),
        .ev_word_valid (ev_word_valid),
        .run           (run),
        .seq_time      (seq_time),
        .seconds       (seconds),
        .tick          (tick),
        .data_byte     (data_byte),
        .event_valid   (event_valid),
        .event_code    (event_code),
        .event_time    (event_time)
    );

    logic        fifo_valid;
    logic [7:0]  fifo_code;
    logic [23:0] fifo_time;
    logic        fifo_pop;
    logic        fifo_busy;
    logic        event_overflow;
    logic        event_overflow_clear;

    evr_event_fifo u_event_fifo (
        .clk            (lookup_clk),
        .rst_n          (ev_rst_n_ev),
        .scan_en        (scan_en),
        .push_valid     (event_valid),
        .push_code      (event_code),
        .push_time      (event_time),
        .pop            (fifo_pop),
        .valid          (fifo_valid),
        .code           (fifo_code),
        .time_stamp     (fifo_time),
        .busy           (fifo_busy),
        .overflow       (event_overflow),
        .overflow_clear (event_overflow_clear)
    );

    // -------------------------------------------------------------------------
    // Lookup, crossbar and credits
    // -------------------------------------------------------------------------

    logic [7:0]      push_valid;
    logic [8*24-1:0] push_time;
    logic [8*8-1:0]  push_width;
    logic [8*5-1:0]  credits;
    logic [8*4-1:0]  pop_gray;
    logic            lookup_busy;

    logic            table_req;
    logic            table_wr;
    logic [9:0]      table_addr;
    logic [31:0]     table_wdata;
    logic            table_ack;
    logic [31:0]     table_rdata;

    evr_lookup #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_lookup (
        .clk         (lookup_clk),
        .rst_n       (ev_rst_n_ev),
        .scan_en     (scan_en),
        .fifo_valid  (fifo_valid),
        .fifo_code   (fifo_code),
        .fifo_time   (fifo_time),
        .fifo_pop    (fifo_pop),
        .credits     (credits),
        .push_valid  (push_valid),
        .push_time   (push_time),
        .push_width  (push_width),
        .busy        (lookup_busy),
        .table_req   (table_req),
        .table_wr    (table_wr),
        .table_addr  (table_addr),
        .table_wdata (table_wdata),
        .table_ack   (table_ack),
        .table_rdata (table_rdata)
    );

    evr_credit #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_credit (
        .clk        (ev_clk_root),
        .rst_n      (ev_rst_n_ev),
        .push_valid (push_valid),
        .pop_gray   (pop_gray),
        .credits    (credits)
    );

    // -------------------------------------------------------------------------
    // Channels
    // -------------------------------------------------------------------------

    logic [7:0]     channel_busy;
    logic [7:0]     late;
    logic [7:0]     conflict;
    logic [7:0]     overflow;
    logic [7:0]     late_clear;
    logic [7:0]     conflict_clear;
    logic [7:0]     overflow_clear;
    logic [8*9-1:0] entry_count;

    for (genvar k = 0; k < 8; k++) begin : gen_channel
        evr_channel #(
            .FIFO_DEPTH (FIFO_DEPTH)
        ) u_channel (
            .clk            (channel_clk[k]),
            .rst_n          (ev_rst_n_ev),
            .scan_en        (scan_en),
            .seq_time       (seq_time),
            .push_valid     (push_valid[k]),
            .push_time      (push_time[24*k +: 24]),
            .push_width     (push_width[8*k +: 8]),
            .pop_gray       (pop_gray[4*k +: 4]),
            .busy           (channel_busy[k]),
            .pulse          (pulse_out[k]),
            .late           (late[k]),
            .conflict       (conflict[k]),
            .overflow       (overflow[k]),
            .late_clear     (late_clear[k]),
            .conflict_clear (conflict_clear[k]),
            .overflow_clear (overflow_clear[k]),
            .entry_count    (entry_count[9*k +: 9])
        );
    end

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    logic       lookup_access;
    logic [7:0] channel_access;

    evr_reg_port u_reg_port (
        .reg_clk              (reg_clk_root),
        .reg_rst_n            (reg_rst_n_reg),
        .ev_rst_n_reg         (ev_rst_n_reg),
        .reg_req              (reg_req),
        .reg_wr               (reg_wr),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata),
        .reg_ack              (reg_ack),
        .reg_irq              (reg_irq),
        .ev_clk               (ev_clk_root),
        .ev_rst_n             (ev_rst_n_ev),
        .scan_en              (scan_en),
        .reg_rst_n_ev         (reg_rst_n_ev),
        .run                  (run),
        .seconds              (seconds),
        .tick                 (tick),
        .seq_time             (seq_time),
        .data_byte            (data_byte),
        .link_running         (link_running),
        .link_error           (link_error),
        .event_overflow       (event_overflow),
        .event_overflow_clear (event_overflow_clear),
        .late                 (late),
        .conflict             (conflict),
        .overflow             (overflow),
        .late_clear           (late_clear),
        .conflict_clear       (conflict_clear),
        .overflow_clear       (overflow_clear),
        .entry_count          (entry_count),
        .table_req            (table_req),
        .table_wr             (table_wr),
        .table_addr           (table_addr),
        .table_wdata          (table_wdata),
        .table_ack            (table_ack),
        .table_rdata          (table_rdata),
        .lookup_access        (lookup_access),
        .channel_access       (channel_access)
    );

    // -------------------------------------------------------------------------
    // Regional gate enables
    // -------------------------------------------------------------------------

    // A push opens its channel's gate in the same cycle, so these terms
    // reach the gate latch combinationally from the crossbar registers.
    assign lookup_gate_en  = event_valid | fifo_busy | lookup_busy | lookup_access
                           | event_overflow_clear;
    assign channel_gate_en = push_valid | channel_busy | channel_access
                           | late_clear | conflict_clear | overflow_clear;

endmodule
