// Simulation model of the fakeram7_64x28 macro with a plain write and a read-first output.
module fakeram7_64x28 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [27:0] rd_out;
  input      [5:0]  addr_in;
  input             we_in;
  input      [27:0] wd_in;
  input             clk;
  input             ce_in;

  reg [27:0] mem [0:63];

  // The output is unknown after a clock edge with ce_in low, as in the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
