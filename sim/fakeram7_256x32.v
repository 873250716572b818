// ============================================================================
// fakeram7_256x32.v
// Behavioural model of the fakeram7_256x32 RAM macro
// ============================================================================

module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [31:0]  wd_in,
  output reg [31:0]  rd_out
);

  reg [31:0] memory [0:255];

  // A write stores the word and the read port returns the old one.
  // Without an access the read port is unknown for the next cycle.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
