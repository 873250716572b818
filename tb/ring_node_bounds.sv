// ----------------------------------------------------------------------------
// ring_node_bounds.sv: read state and response byte stay on named codes
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// The default arm of the read state case serves READ_SEND, and codes 5 to 7
// would take it too. The default of the response byte case gives 0, which
// is used only at position 7, after the last byte, where the frame ends.
module ring_node_bounds (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [2:0] read_state,
  input  logic [2:0] send_position
);

  localparam logic [2:0] READ_SEND = 3'd4;

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      read_state_named: assert (read_state <= READ_SEND)
        else $error("ring node read state code %0d", read_state);

      if (read_state == READ_SEND)
        send_position_named: assert (send_position != 3'd0)
          else $error("response byte sent from position 0");
    end
  end

endmodule

bind ring_node ring_node_bounds u_bounds (.*);
