// ----------------------------------------------------------------------------
// code_table_bounds.sv: table build steps stay within lengths 1 to 12
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Steps 0 and 13 to 15 read the zero padding of the count table, which
// would build the limits from a count of 0.
module code_table_bounds (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       building,
  input  logic [3:0] step
);

  always @(posedge clk) begin
    if (rst_n && building)
      build_step_in_range: assert (step >= 4'd1 && step <= 4'd12)
        else $error("code table builds at step %0d", step);
  end

endmodule

bind code_table code_table_bounds u_bounds (.*);
