// ----------------------------------------------------------------------------
// config_sync_bounds.sv: read-back symbol held under the acknowledge
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// The ring takes the read-back symbol as a word under its synchronised
// acknowledge, so the symbol must hold from the edge that raises the
// acknowledge through the edge that clears it, a core reset included. It has
// no reset and is X before the first read, so it is compared only there.
module config_sync_bounds (
  input  logic       core_clk,
  input  logic       acknowledge,
  input  logic [7:0] response_payload_symbol
);

  logic       acknowledge_last = 1'b0;
  logic [7:0] symbol_last;

  always @(posedge core_clk) begin
    if (acknowledge_last === 1'b1 || acknowledge === 1'b1)
      read_symbol_held: assert (response_payload_symbol === symbol_last)
        else $error("read-back symbol changed from %h to %h with the acknowledge %0s", symbol_last,
                    response_payload_symbol, acknowledge_last === 1'b1 ? "high" : "rising");
    acknowledge_last = acknowledge;
    symbol_last = response_payload_symbol;
  end

endmodule

bind config_sync config_sync_bounds u_bounds (.*);
