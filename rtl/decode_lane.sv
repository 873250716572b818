// ============================================================================
// decode_lane.sv
// Huffman decode lane, one byte per cycle
// ============================================================================

module decode_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [95:0]  load_bits,
  input  logic [3:0]   load_bytes,
  input  logic         load_raw,
  input  logic [2:0]   load_buffer,
  input  logic [1:0]   load_quarter,
  output logic         load_ready,

  input  logic [155:0] limit_codes,
  input  logic [95:0]  index_offsets,

  input  logic         table_enable,
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [7:0]   table_symbol,
  output logic [7:0]   table_read_symbol,

  output logic         result_valid,
  output logic         result_error,
  output logic [2:0]   result_buffer,
  output logic [1:0]   result_quarter,
  output logic [63:0]  result_data,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Bit-position loop
  // --------------------------------------------------------------------------

  logic [95:0] bits;
  logic        active;
  logic [2:0]  count;
  logic        raw;
  logic [3:0]  quarter_bytes;
  logic [2:0]  buffer;
  logic [1:0]  quarter;

  logic [11:0] window;
  logic [12:1] match;
  logic [12:1] shortest;
  logic [12:1] length_select;
  logic        no_match;
  logic        code_error;
  logic        last_code;
  logic [95:0] bits_shifted;
  logic        bits_enable;
  logic        bits_clk;

  assign window = bits[95:84];

  // Each limit is held as first code plus count, so the top l bits of the
  // window are compared with it, which is the 12-bit limit test unshifted.
  for (genvar l = 1; l <= 12; l++) begin : g_match
    assign match[l] = {1'b0, window[11 -: l]} < limit_codes[13*(l-1) +: l+1];
  end

  assign shortest[1] = match[1];
  for (genvar l = 2; l <= 12; l++) begin : g_shortest
    assign shortest[l] = match[l] & ~(|match[l-1:1]);
  end

  // Raw quarters advance one byte a cycle and skip the table
  assign length_select = raw ? 12'b0000_1000_0000 : shortest;
  assign no_match      = ~(|match);
  assign code_error    = ~raw & no_match;
  assign last_code     = count == 3'd7;

  always_comb begin
    bits_shifted = '0;
    for (int l = 1; l <= 12; l++) begin
      bits_shifted = bits_shifted | ({96{length_select[l]}} & (bits << l));
    end
  end

  // --------------------------------------------------------------------------
  // Next quarter
  // --------------------------------------------------------------------------

  logic        pending;
  logic [95:0] pending_bits;
  logic [3:0]  pending_bytes;
  logic        pending_raw;
  logic [2:0]  pending_buffer;
  logic [1:0]  pending_quarter;
  logic        pending_clk;
  logic        start;

  // The next quarter waits here, so the loop goes on without a gap
  assign start      = pending & (~active | last_code);
  assign load_ready = ~pending & ~load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (load) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_bits    <= load_bits;
    pending_bytes   <= load_bytes;
    pending_raw     <= load_raw;
    pending_buffer  <= load_buffer;
    pending_quarter <= load_quarter;
  end

  // --------------------------------------------------------------------------
  // Loop state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= '0;
      raw    <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      count  <= '0;
      raw    <= pending_raw;
    end else if (active) begin
      active <= ~last_code & ~code_error;
      count  <= count + 3'd1;
    end
  end

  assign bits_enable = start | active;

  clock_gate u_bits_gate (
    .clk       (clk),
    .enable    (bits_enable),
    .scan_en   (scan_en),
    .gated_clk (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    if (start) begin
      bits          <= pending_bits;
      quarter_bytes <= pending_bytes;
      buffer        <= pending_buffer;
      quarter       <= pending_quarter;
    end else begin
      bits          <= bits_shifted;
    end
  end

  // --------------------------------------------------------------------------
  // Index stage
  // --------------------------------------------------------------------------

  logic        index_valid;
  logic        index_first;
  logic        index_last;
  logic        index_error;
  logic        index_raw;
  logic [11:0] index_window;
  logic [12:1] index_length;
  logic [3:0]  index_bytes;
  logic [2:0]  index_buffer;
  logic [1:0]  index_quarter;
  logic        index_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_first <= 1'b0;
      index_last  <= 1'b0;
      index_error <= 1'b0;
      index_raw   <= 1'b0;
    end else begin
      index_valid <= active;
      index_first <= count == 3'd0;
      index_last  <= last_code | code_error;
      index_error <= code_error;
      index_raw   <= raw;
    end
  end

  clock_gate u_index_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_window   <= window;
    index_length   <= length_select;
    index_bytes    <= quarter_bytes;
    index_buffer   <= buffer;
    index_quarter  <= quarter;
  end

  logic [7:0] code_value;
  logic [7:0] code_offset;
  logic [7:0] symbol_index;
  logic [3:0] length;
  logic [6:0] consumed_start;
  logic [6:0] consumed;

  // Canonical index is the code value plus base minus first code, modulo 256
  always_comb begin
    code_value  = '0;
    code_offset = '0;
    length      = '0;
    for (int l = 1; l <= 12; l++) begin
      code_value  = code_value | ({8{index_length[l]}} & 8'(index_window >> (12 - l)));
      code_offset = code_offset | ({8{index_length[l]}} & index_offsets[8*(l-1) +: 8]);
      length      = length | ({4{index_length[l]}} & 4'(l));
    end
  end

  assign symbol_index = index_raw ? index_window[11:4] : code_value + code_offset;

  // Bits used by the quarter so far, counted here to keep the adder off the loop
  assign consumed_start = index_first ? 7'd0 : consumed;

  // --------------------------------------------------------------------------
  // Symbol table stage
  // --------------------------------------------------------------------------

  logic       read_valid;
  logic       read_last;
  logic       read_error;
  logic       read_raw;
  logic [7:0] read_index;
  logic [3:0] read_bytes;
  logic [6:0] rounded_bits;
  logic       end_error;
  logic [2:0] read_buffer;
  logic [1:0] read_quarter;
  logic       read_clk;
  logic       ram_read;
  logic [31:0] ram_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last  <= 1'b0;
      read_error <= 1'b0;
      read_raw   <= 1'b0;
    end else begin
      read_valid <= index_valid;
      read_last  <= index_last;
      read_error <= index_error;
      read_raw   <= index_raw;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (index_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index   <= symbol_index;
    consumed     <= consumed_start + 7'(length);
    read_bytes   <= index_bytes;
    read_buffer  <= index_buffer;
    read_quarter <= index_quarter;
  end

  // The eighth code must end in the quarter's last byte
  assign rounded_bits = consumed + 7'd7;
  assign end_error    = read_last & (rounded_bits[6:3] != read_bytes);

  // The code table owns the port only while the lane is idle
  assign ram_read = read_valid & ~read_raw & ~read_error;

  sram_256x32 u_symbol_ram (
    .clk        (clk),
    .enable     (ram_read | table_enable),
    .write      (table_enable & table_write),
    .address    (table_enable ? table_address : read_index),
    .write_data ({24'd0, table_symbol}),
    .read_data  (ram_data)
  );

  assign table_read_symbol = ram_data[7:0];

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic       byte_valid;
  logic       byte_last;
  logic       byte_error;
  logic       byte_raw;
  logic [7:0] raw_byte;
  logic [2:0] byte_buffer;
  logic [1:0] byte_quarter;
  logic       byte_clk;
  logic [7:0] out_byte;
  logic       shift_enable;
  logic       shift_clk;
  logic       result_enable;
  logic       result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_last  <= 1'b0;
      byte_error <= 1'b0;
      byte_raw   <= 1'b0;
    end else begin
      byte_valid <= read_valid;
      byte_last  <= read_last;
      byte_error <= read_error | end_error;
      byte_raw   <= read_raw;
    end
  end

  clock_gate u_byte_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    raw_byte     <= read_index;
    byte_buffer  <= read_buffer;
    byte_quarter <= read_quarter;
  end

  assign out_byte     = byte_raw ? raw_byte : ram_data[7:0];
  assign shift_enable = byte_valid & ~byte_error;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift_enable),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  // First byte of the quarter ends in bits 7:0
  always_ff @(posedge shift_clk) begin
    result_data <= {out_byte, result_data[63:8]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_error <= 1'b0;
    end else begin
      result_valid <= byte_valid & byte_last;
      result_error <= byte_valid & byte_last & byte_error;
    end
  end

  assign result_enable = byte_valid & byte_last;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_buffer  <= byte_buffer;
    result_quarter <= byte_quarter;
  end

  assign busy = pending | active | index_valid | read_valid | byte_valid | result_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      load_when_empty: assert (!load || !pending);
      table_while_idle: assert (!table_enable || !ram_read);
    end
  end

endmodule
