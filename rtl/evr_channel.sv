// =============================================================================
// evr_channel.sv
// One output channel: FIFO, queue engine, pulse
// =============================================================================

module evr_channel #(
    parameter int FIFO_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [23:0] seq_time,

    input  logic        push_valid,
    input  logic [23:0] push_time,
    input  logic [7:0]  push_width,
    output logic [3:0]  pop_gray,

    output logic        busy,
    output logic        pulse,
    output logic        late,
    output logic        conflict,
    output logic        overflow,
    input  logic        late_clear,
    input  logic        conflict_clear,
    input  logic        overflow_clear,
    output logic [8:0]  entry_count
);

    // -------------------------------------------------------------------------
    // Insertion FIFO
    // -------------------------------------------------------------------------

    logic        action_valid;
    logic [31:0] action_word;
    logic        action_pop;

    evr_insert_fifo #(
        .DEPTH (FIFO_DEPTH)
    ) u_insert_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push_valid),
        .push_word ({push_time, push_width}),
        .pop       (action_pop),
        .valid     (action_valid),
        .head_word (action_word),
        .pop_gray  (pop_gray)
    );

    // -------------------------------------------------------------------------
    // Queue engine and queue SRAM
    // -------------------------------------------------------------------------

    logic        write_enable;
    logic [7:0]  write_addr;
    logic [31:0] write_data;
    logic        read_enable;
    logic [7:0]  read_addr;
    logic [31:0] read_data;
    logic        fire;
    logic [7:0]  fire_width;
    logic        late_set;
    logic        conflict_set;
    logic        overflow_set;
    logic        engine_active;

    evr_queue_engine u_queue_engine (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .seq_time     (seq_time),
        .action_valid (action_valid),
        .action_word  (action_word),
        .action_pop   (action_pop),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data),
        .fire         (fire),
        .fire_width   (fire_width),
        .late_set     (late_set),
        .conflict_set (conflict_set),
        .overflow_set (overflow_set),
        .entry_count  (entry_count),
        .active       (engine_active)
    );

    evr_sram_queue u_queue_ram (
        .clk          (clk),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data)
    );

    // -------------------------------------------------------------------------
    // Pulse output
    // -------------------------------------------------------------------------

    evr_pulse_gen u_pulse_gen (
        .clk   (clk),
        .rst_n (rst_n),
        .fire  (fire),
        .width (fire_width),
        .pulse (pulse)
    );

    // -------------------------------------------------------------------------
    // Sticky flags and gate request
    // -------------------------------------------------------------------------

    // A new event in the cycle of a clear keeps its flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late     <= 1'b0;
            conflict <= 1'b0;
            overflow <= 1'b0;
        end else begin
            late     <= late_set     || (late     && !late_clear);
            conflict <= conflict_set || (conflict && !conflict_clear);
            overflow <= overflow_set || (overflow && !overflow_clear);
        end
    end

    // The gate stays open one cycle after the last activity, so every state
    // change and the falling pulse edge are clocked
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b0;
        else
            busy <= push_valid || action_valid || engine_active || pulse;
    end

endmodule
