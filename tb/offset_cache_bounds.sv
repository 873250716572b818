// ----------------------------------------------------------------------------
// offset_cache_bounds.sv: lookup state stays on a named code
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// The default arm of the state case serves CALC_END, and codes 5 to 7 would
// take it too.
module offset_cache_bounds (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] state
);

  localparam logic [2:0] CALC_END = 3'd4;

  always @(posedge clk) begin
    if (rst_n)
      lookup_state_named: assert (state <= CALC_END)
        else $error("offset cache state code %0d", state);
  end

endmodule

bind offset_cache offset_cache_bounds u_bounds (.*);
