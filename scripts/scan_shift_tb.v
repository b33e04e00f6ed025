`timescale 1ns/10ps

module scan_shift_tb;

    reg         clk_core = 1'b0;
    reg         hclk = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    reg  [7:0]  pattern [0:65535];
    integer     cycles;
    integer     cycle;

    // SHIFT MODE
    // Every functional input is held at 0 and both resets are released.
    fsr dut (
        .clk_core     (clk_core),
        .hclk         (hclk),
        .rst_core_n   (1'b1),
        .hresetn      (1'b1),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .in_valid     (1'b0),
        .in_start     (1'b0),
        .in_data      (128'd0),
        .in_parity    (8'd0),
        .in_ready     (),
        .eg_req_valid (1'b0),
        .eg_req_pos   (8'd0),
        .eg_valid     (),
        .eg_first     (),
        .eg_data      (),
        .ahb_hsel     (1'b0),
        .ahb_hready   (1'b1),
        .ahb_htrans   (2'd0),
        .ahb_hwrite   (1'b0),
        .ahb_hsize    (3'd0),
        .ahb_hburst   (3'd0),
        .ahb_hprot    (4'd0),
        .ahb_haddr    (12'd0),
        .ahb_hwdata   (32'd0),
        .ahb_hreadyout(),
        .ahb_hresp    (),
        .ahb_hrdata   (),
        .irq          ()
    );

    // CLOCKS
    // Both shift clocks run at 10 ns. hclk lags by a quarter period, so that a chain
    // that crossed between the two domains would lose or gain a bit.
    always #5 clk_core = ~clk_core;

    initial begin
        #2.5;
        forever #5 hclk = ~hclk;
    end

    // SHIFT
    // Outputs are sampled and the next input bit is applied at the falling edge of clk_core,
    // away from both rising edges.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN FAIL no +cycles");
            $finish;
        end
        $readmemh("pattern.hex", pattern);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk_core);
            $display("OUT %0d %b", cycle, scan_out);
            scan_in = pattern[cycle];
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
