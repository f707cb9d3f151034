// =============================================================================
// xsim_tb.sv
// Four-state reset testbench of the control outputs
// =============================================================================

`timescale 1ns/1ps

module xsim_tb;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    localparam realtime EV_PERIOD   = 7.142;
    localparam realtime RX_PERIOD   = 7.142;
    localparam realtime REG_PERIOD  = 20.0;
    localparam realtime RX_MINIMUM  = 150.0;
    localparam realtime EV_MINIMUM  = 400.0;
    localparam realtime REG_MINIMUM = 400.0;

    logic        rx_clk  = 1'b0;
    logic        ev_clk  = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rx_rst_n;
    logic        ev_rst_n;
    logic        reg_rst_n;

    logic [15:0] link_data;
    logic [1:0]  link_k;
    logic        reg_req;
    logic        reg_wr;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_ack;
    logic        reg_irq;
    logic [7:0]  pulse_out;
    logic [15:0] scan_out;

    always #(EV_PERIOD / 2) ev_clk = ~ev_clk;
    always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

    // rx_clk a quarter period behind ev_clk
    initial begin
        #(RX_PERIOD / 4);
        forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
    end

    // Every reset asserted at the start and held for exactly its minimum
    initial begin
        rx_rst_n  = 1'b0;
        ev_rst_n  = 1'b0;
        reg_rst_n = 1'b0;
        fork
            #(RX_MINIMUM) rx_rst_n = 1'b1;
            #(EV_MINIMUM) ev_rst_n = 1'b1;
            #(REG_MINIMUM) reg_rst_n = 1'b1;
        join
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    sora_evr dut (
        .rx_clk    (rx_clk),
        .link_data (link_data),
        .link_k    (link_k),
        .ev_clk    (ev_clk),
        .scan_clk  (1'b0),
        .rx_rst_n  (rx_rst_n),
        .ev_rst_n  (ev_rst_n),
        .reg_rst_n (reg_rst_n),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (16'h0000),
        .scan_out  (scan_out),
        .pulse_out (pulse_out),
        .reg_clk   (reg_clk),
        .reg_req   (reg_req),
        .reg_wr    (reg_wr),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata),
        .reg_ack   (reg_ack),
        .reg_irq   (reg_irq)
    );

    // -------------------------------------------------------------------------
    // Unknown-value monitor
    // -------------------------------------------------------------------------

    localparam int OUTPUTS = 5;

    string   output_name [OUTPUTS] = '{"pulse_out", "reg_ack", "reg_irq", "scan_out", "reg_rdata"};
    int      samples     [OUTPUTS];
    int      unknowns    [OUTPUTS];
    realtime first_time  [OUTPUTS];
    string   first_value [OUTPUTS];
    bit      checking = 1'b0;
    int      write_samples = 0;
    int      write_unknowns = 0;

    task automatic record(input int index, input logic [31:0] value, input int width);
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknowns[index] == 0) begin
                first_time[index]  = $realtime;
                first_value[index] = "";
                for (int position = width - 1; position >= 0; position--) begin
                    first_value[index] = {first_value[index], $sformatf("%b", value[position])};
                end
            end
            unknowns[index]++;
        end
    endtask

    // Outputs are registered on rising edges, so each is sampled at every
    // falling edge of both output clocks. reg_rdata is defined only while a
    // read is acknowledged, and write acknowledges are counted apart.
    always @(negedge ev_clk or negedge reg_clk) begin
        if (checking) begin
            record(0, {24'h0, pulse_out}, 8);
            record(1, {31'h0, reg_ack}, 1);
            record(2, {31'h0, reg_irq}, 1);
            record(3, {16'h0, scan_out}, 16);
            if (reg_ack === 1'b1 && !reg_wr) begin
                record(4, reg_rdata, 32);
            end
            if (reg_ack === 1'b1 && reg_wr) begin
                write_samples++;
                write_unknowns += $isunknown(reg_rdata);
            end
        end
    end

    int pulse_rises [8];

    for (genvar k = 0; k < 8; k++) begin : gen_pulse_count
        always @(posedge pulse_out[k]) begin
            if (checking) begin
                pulse_rises[k]++;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Link words
    // -------------------------------------------------------------------------

    logic [7:0] event_code = 8'h00;

    always @(posedge rx_clk) begin
        link_data <= {event_code, 8'h5A};
        link_k    <= 2'b00;
    end

    task automatic send_event(input logic [7:0] code);
        @(posedge rx_clk);
        event_code <= code;
        @(posedge rx_clk);
        event_code <= 8'h00;
    endtask

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    int failures = 0;

    initial begin
        reg_req   = 1'b0;
        reg_wr    = 1'b0;
        reg_addr  = 16'h0000;
        reg_wdata = 32'h0;
    end

    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
        int cycles;

        @(posedge reg_clk);
        reg_wr    <= write;
        reg_addr  <= address;
        reg_wdata <= data;
        reg_req   <= 1'b1;

        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < 200);
        read_data = reg_rdata;
        if (reg_ack !== 1'b1) begin
            $display("no acknowledge of %s 0x%04h in 200 cycles, reg_ack %b",
                     write ? "write" : "read", address, reg_ack);
            failures++;
        end
        reg_req <= 1'b0;

        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b0 && cycles < 200);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, address, data, unused);
        $display("%10.1f ns  write 0x%04h  0x%08h", $realtime, address, data);
    endtask

    task automatic read_register(input logic [15:0] address, input string name);
        logic [31:0] data;
        access(1'b0, address, 32'h0, data);
        $display("%10.1f ns  read  0x%04h  0x%08h  %s", $realtime, address, data, name);
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    localparam logic [31:0] ACTION_LAST = 32'h8000_0000;

    task automatic traffic;
        // Straight after the release, then the tables and one event
        read_register(16'h0000, "ID");
        read_register(16'h0002, "STATUS");
        read_register(16'h0003, "FLAGS");
        write_register(16'h0110, 32'h0000_0100);
        write_register(16'h0200, ACTION_LAST | (32'd2 << 28) | (32'd4 << 20) | 32'd40);
        write_register(16'h0201, 32'h0);
        read_register(16'h0110, "MAP 0x10");
        read_register(16'h0200, "ACTION 0, half 0");
        write_register(16'h0004, 32'hFFFF_FF03);
        write_register(16'h0001, 32'h1);
        read_register(16'h0001, "CONTROL");

        send_event(8'h10);
        repeat (40) @(posedge reg_clk);

        read_register(16'h0012, "CH_STATUS 2");
        read_register(16'h0007, "SEQ_TIME");
        read_register(16'h0005, "SECONDS");
        read_register(16'h0006, "TICK");
        read_register(16'h0003, "FLAGS");
        write_register(16'h0003, 32'hFFFF_FF03);
        read_register(16'h0003, "FLAGS");
        read_register(16'h0002, "STATUS");
    endtask

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            samples[index]  = 0;
            unknowns[index] = 0;
        end

        wait (rx_rst_n && ev_rst_n && reg_rst_n);
        checking = 1'b1;
        $display("%10.1f ns  every reset released, outputs checked from here", $realtime);

        // A missing acknowledge ends the traffic, and the verdict follows
        fork
            traffic();
            wait (failures != 0);
        join_any
        disable fork;
        repeat (20) @(posedge reg_clk);

        // Verdict
        checking = 1'b0;
        $display("");
        $display("output      samples  unknown  first unknown");
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknowns[index] == 0) begin
                $display("%-10s  %7d  %7d", output_name[index], samples[index], 0);
            end else begin
                $display("%-10s  %7d  %7d  %.1f ns, %s", output_name[index], samples[index],
                         unknowns[index], first_time[index], first_value[index]);
                failures++;
            end
        end
        $display("reg_rdata on write acknowledges, not judged: %0d samples, %0d unknown",
                 write_samples, write_unknowns);
        $display("pulse rises on channels 7 to 0: %0d %0d %0d %0d %0d %0d %0d %0d",
                 pulse_rises[7], pulse_rises[6], pulse_rises[5], pulse_rises[4],
                 pulse_rises[3], pulse_rises[2], pulse_rises[1], pulse_rises[0]);
        if (samples[4] == 0) begin
            $display("no read was acknowledged, so reg_rdata went unchecked");
            failures++;
        end

        if (failures == 0) begin
            $display("XSIM PASS");
        end else begin
            $display("XSIM FAIL");
        end
        $finish;
    end

    initial begin
        #100us;
        $display("XSIM FAIL, watchdog");
        $finish;
    end

endmodule
