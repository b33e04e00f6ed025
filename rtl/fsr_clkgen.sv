// Divided clocks, core reset synchronizer and core run flag.
module fsr_clkgen (
    input  logic       clk_core,
    input  logic       rst_core_n,
    input  logic       scan_en,
    input  logic       test_mode,
    output logic       clk_div2,
    output logic       clk_div4,
    output logic       rst,
    output logic [1:0] phase,
    output logic       core_run
);

    logic rst_core_n_sync;
    logic div2_enable;
    logic div4_enable;

    // RESET SYNCHRONIZER
    fsr_sync #(
        .WIDTH (1)
    ) u_reset_sync (
        .clk (clk_core),
        .d   (rst_core_n),
        .q   (rst_core_n_sync)
    );

    // In test mode the reset pin drives every flop directly, so scan can control it.
    assign rst = test_mode ? ~rst_core_n : ~rst_core_n_sync;

    // PHASE COUNTER
    always_ff @(posedge clk_core) begin
        if (rst) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // DIVIDER GATES
    // Both gates stay open in reset so that every divided-clock flop sees the synchronous reset.
    assign div2_enable = rst | phase[0];
    assign div4_enable = rst | (phase == 2'd3);

    fsr_icg u_div2_gate (
        .clk     (clk_core),
        .en      (div2_enable),
        .test_en (scan_en),
        .gclk    (clk_div2)
    );

    fsr_icg u_div4_gate (
        .clk     (clk_core),
        .en      (div4_enable),
        .test_en (scan_en),
        .gclk    (clk_div4)
    );

    // RUN FLAG
    always_ff @(posedge clk_core) begin
        if (rst) begin
            core_run <= 1'b0;
        end else begin
            core_run <= 1'b1;
        end
    end

endmodule
