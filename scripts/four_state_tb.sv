`timescale 1ns/1ps

module four_state_tb;

    logic         clk_core = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         hresetn = 1'b0;
    logic         in_ready;
    logic         eg_valid;
    logic         eg_first;
    logic [131:0] eg_data;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         irq;
    logic [7:0]   scan_out;
    logic         checking = 1'b0;
    integer       unknown = 0;

    // IDLE INPUTS
    fsr dut (
        .clk_core     (clk_core),
        .hclk         (hclk),
        .rst_core_n   (rst_core_n),
        .hresetn      (hresetn),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .in_valid     (1'b0),
        .in_start     (1'b0),
        .in_data      (128'd0),
        .in_parity    (8'd0),
        .in_ready     (in_ready),
        .eg_req_valid (1'b0),
        .eg_req_pos   (8'd0),
        .eg_valid     (eg_valid),
        .eg_first     (eg_first),
        .eg_data      (eg_data),
        .ahb_hsel     (1'b0),
        .ahb_hready   (1'b1),
        .ahb_htrans   (2'd0),
        .ahb_hwrite   (1'b0),
        .ahb_hsize    (3'd2),
        .ahb_hburst   (3'd0),
        .ahb_hprot    (4'd0),
        .ahb_haddr    (12'd0),
        .ahb_hwdata   (32'd0),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp    (ahb_hresp),
        .ahb_hrdata   (ahb_hrdata),
        .irq          (irq)
    );

    // CLOCKS
    always #0.5 clk_core = ~clk_core;
    always #2.5 hclk = ~hclk;

    // RESET
    // Both resets are held for 40 ns, which is eight hclk cycles and covers the reset
    // synchronizers of both domains. Checking starts there, while reset is still asserted,
    // and runs for 2 us after release, which is several scheduler passes.
    initial begin
        $timeformat(-9, 1, " ns", 1);
        #40;
        checking = 1'b1;
        #20;
        @(negedge hclk);
        rst_core_n = 1'b1;
        hresetn = 1'b1;
        #2000;
        $display("final values: in_ready %b eg_valid %b eg_first %b ahb_hreadyout %b ahb_hresp %b irq %b",
                 in_ready, eg_valid, eg_first, ahb_hreadyout, ahb_hresp, irq);
        $display("final values: eg_data %h ahb_hrdata %h scan_out %h", eg_data, ahb_hrdata, scan_out);
        $display("FOUR STATE %0d unknown samples", unknown);
        if (unknown == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("FOUR STATE FAIL");
        end
        $finish;
    end

    // CHECK
    // Outputs are sampled at every falling edge of clk_core, which lies between the rising
    // edges of both clocks. Each signal is reported at its first unknown sample and at the
    // first known sample after that.
    task automatic check(input string name, input logic [131:0] value, input integer width, inout logic bad);
        logic [131:0] mask;
        logic now_bad;
        mask = (width == 132) ? {132{1'b1}} : ((132'd1 << width) - 1);
        now_bad = ((^(value & mask)) === 1'bx);
        if (now_bad) begin
            unknown = unknown + 1;
        end
        if (now_bad && !bad) begin
            $display("%t %s is unknown: %0h", $realtime, name, value & mask);
        end
        if (!now_bad && bad) begin
            $display("%t %s is known again: %0h", $realtime, name, value & mask);
        end
        bad = now_bad;
    endtask

    logic bad_in_ready = 1'b0;
    logic bad_eg_valid = 1'b0;
    logic bad_eg_first = 1'b0;
    logic bad_eg_data = 1'b0;
    logic bad_hreadyout = 1'b0;
    logic bad_hresp = 1'b0;
    logic bad_hrdata = 1'b0;
    logic bad_irq = 1'b0;
    logic bad_scan_out = 1'b0;

    always @(negedge clk_core) begin
        if (checking) begin
            check("in_ready", in_ready, 1, bad_in_ready);
            check("eg_valid", eg_valid, 1, bad_eg_valid);
            check("eg_first", eg_first, 1, bad_eg_first);
            check("eg_data", eg_data, 132, bad_eg_data);
            check("ahb_hreadyout", ahb_hreadyout, 1, bad_hreadyout);
            check("ahb_hresp", ahb_hresp, 1, bad_hresp);
            check("ahb_hrdata", ahb_hrdata, 32, bad_hrdata);
            check("irq", irq, 1, bad_irq);
            check("scan_out", scan_out, 8, bad_scan_out);
        end
    end

endmodule
