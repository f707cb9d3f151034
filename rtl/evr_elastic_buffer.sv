// =============================================================================
// evr_elastic_buffer.sv
// Link word elastic buffer, rx_clk to ev_clk
// =============================================================================

module evr_elastic_buffer (
    input  logic        rx_clk,
    input  logic        rx_rst_n,
    input  logic        ev_rst_n_rx,
    input  logic [17:0] rx_word,
    input  logic        ev_clk,
    input  logic        ev_rst_n,
    input  logic        rx_rst_n_ev,
    output logic [17:0] ev_word,
    output logic        ev_word_valid,
    output logic        link_running,
    output logic        link_error
);

    // Fill as seen by the reader, behind the pointer synchronizer
    localparam logic [3:0] START_FILL    = 4'd2;
    localparam logic [3:0] OVERFLOW_FILL = 4'd5;

    function automatic logic [3:0] to_gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] from_gray(input logic [3:0] value);
        logic [3:0] result;
        result[3] = value[3];
        result[2] = result[3] ^ value[2];
        result[1] = result[2] ^ value[1];
        result[0] = result[1] ^ value[0];
        return result;
    endfunction

    // -------------------------------------------------------------------------
    // Writer, rx_clk
    // -------------------------------------------------------------------------

    logic        write_reset_n;
    logic        write_enable;
    logic [3:0]  write_pointer;
    logic [3:0]  write_gray;
    logic [17:0] storage [8];

    // rx_rst_n asserts between edges. It is synchronized again so that the
    // write pointer only changes on an edge, and clears after the reader has
    // already been stopped by rx_rst_n_ev.
    evr_sync u_write_reset_sync (
        .clk   (rx_clk),
        .rst_n (1'b1),
        .d     (rx_rst_n),
        .q     (write_reset_n)
    );

    assign write_enable = write_reset_n & ev_rst_n_rx;

    always_ff @(posedge rx_clk) begin
        if (!write_enable) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else begin
            write_pointer <= write_pointer + 4'd1;
            write_gray    <= to_gray(write_pointer + 4'd1);
        end
    end

    always_ff @(posedge rx_clk) begin
        if (write_enable) begin
            storage[write_pointer[2:0]] <= rx_word;
        end
    end

    // -------------------------------------------------------------------------
    // Reader, ev_clk
    // -------------------------------------------------------------------------

    logic [3:0] write_gray_ev;
    logic [3:0] write_pointer_ev;
    logic [3:0] read_pointer;
    logic [3:0] fill;
    logic       fill_empty;
    logic       fill_over;
    logic       fill_start;
    logic       read;

    evr_sync #(
        .WIDTH (4)
    ) u_write_gray_sync (
        .clk   (ev_clk),
        .rst_n (1'b1),
        .d     (write_gray),
        .q     (write_gray_ev)
    );

    assign write_pointer_ev = from_gray(write_gray_ev);
    assign fill             = write_pointer_ev - read_pointer;
    assign fill_empty       = fill == 4'd0;
    assign fill_over        = fill >= OVERFLOW_FILL;
    assign fill_start       = fill >= START_FILL;
    assign read             = rx_rst_n_ev & ~fill_over & (link_running ? ~fill_empty : fill_start);

    // rx_rst_n_ev is synchronous here, so a link reset stops the reader on an
    // edge and never disturbs a word that the decoder is sampling.
    always_ff @(posedge ev_clk or negedge ev_rst_n) begin
        if (!ev_rst_n) begin
            read_pointer  <= '0;
            link_running  <= 1'b0;
            ev_word_valid <= 1'b0;
            link_error    <= 1'b0;
        end else if (!rx_rst_n_ev) begin
            read_pointer  <= '0;
            link_running  <= 1'b0;
            ev_word_valid <= 1'b0;
            link_error    <= 1'b0;
        end else begin
            if (fill_over) begin
                read_pointer <= write_pointer_ev;
            end else if (read) begin
                read_pointer <= read_pointer + 4'd1;
            end
            link_running  <= read;
            ev_word_valid <= read;
            link_error    <= link_running & (fill_empty | fill_over);
        end
    end

    // Held word, loaded only behind the synchronized pointer
    always_ff @(posedge ev_clk) begin
        if (read) begin
            ev_word <= storage[read_pointer[2:0]];
        end
    end

endmodule
