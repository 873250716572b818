// ----------------------------------------------------------------------------
// miss_unit_bounds.sv: fill buffer numbers stay below BUFFERS
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// The buffer arrays are read through views padded to eight entries, so a
// number of 6 or 7 reads an empty buffer instead of an unknown. Each number
// is checked in every cycle in which the value it selects is used.
module miss_unit_bounds #(
  parameter int BUFFERS = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [31:0]     entry_valid,
  input  logic [31:0]     entry_attached,
  input  logic [31:0][2:0] entry_buffer,
  input  logic            select_valid,
  input  logic [2:0]      select_buffer,
  input  logic            install_busy,
  input  logic [2:0]      install_buffer,
  input  logic            lookup_valid,
  input  logic [2:0]      lookup_buffer
);

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 32; e++)
        if (entry_valid[e] && entry_attached[e])
          forward_buffer_in_range: assert (int'(entry_buffer[e]) < BUFFERS)
            else $error("miss entry %0d attached to buffer %0d of %0d", e, entry_buffer[e], BUFFERS);

      if (select_valid)
        select_buffer_in_range: assert (int'(select_buffer) < BUFFERS)
          else $error("forward selects buffer %0d of %0d", select_buffer, BUFFERS);

      if (install_busy)
        install_buffer_in_range: assert (int'(install_buffer) < BUFFERS)
          else $error("install reads buffer %0d of %0d", install_buffer, BUFFERS);

      if (lookup_valid)
        lookup_buffer_in_range: assert (int'(lookup_buffer) < BUFFERS)
          else $error("offset lookup names buffer %0d of %0d", lookup_buffer, BUFFERS);
    end
  end

endmodule

bind miss_unit miss_unit_bounds #(.BUFFERS(BUFFERS)) u_bounds (.*);
