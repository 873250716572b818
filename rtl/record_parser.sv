// ============================================================================
// record_parser.sv
// Record header check and quarter dispatch to lanes
// ============================================================================

module record_parser #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       stage_valid,
  input  logic [7:0]       stage_words,
  input  logic [11:0]      stage_bytes,
  input  logic [5:0]       stage_buffer,
  input  logic [1:0]       stage_beat,
  input  logic [575:0]     stage_data,
  output logic [1:0]       stage_release,

  input  logic             table_busy,

  input  logic [LANES-1:0] lane_ready,
  output logic [LANES-1:0] lane_load,
  output logic [95:0]      load_bits,
  output logic [3:0]       load_bytes,
  output logic             load_raw,
  output logic [2:0]       load_buffer,
  output logic [1:0]       load_quarter,

  output logic             record_error_valid,
  output logic [2:0]       record_error_buffer,

  output logic             busy
);

  // --------------------------------------------------------------------------
  // Current record
  // --------------------------------------------------------------------------

  logic            current;
  logic            header_done;
  logic            header_failed;
  logic [3:0]      dispatched;
  logic            raw;
  logic            beat_first;
  logic [2:0]      buffer;
  logic [3:0][5:0] start;
  logic [3:0][3:0] quarter_bytes;
  logic [3:0][3:0] need_words;

  logic [3:0]      words;
  logic [5:0]      record_bytes;
  logic [15:0]     header;
  logic [5:0]      total_rounded;
  logic            release_record;
  logic            header_arrived;

  assign words          = stage_words[4*current +: 4];
  assign record_bytes   = stage_bytes[6*current +: 6];
  assign header         = stage_data[288*current +: 16];
  assign total_rounded  = record_bytes + 6'd3;
  assign header_arrived = ~header_done & stage_valid[current] & (words != 4'd0);

  // --------------------------------------------------------------------------
  // Header check
  // --------------------------------------------------------------------------

  logic [3:0][3:0] coded_bytes;
  logic [3:0][5:0] coded_start;
  logic [7:0]      last_bytes;
  logic            coded_fits;
  logic            header_raw;
  logic            header_ok;

  assign header_raw     = header[15];
  assign coded_bytes[0] = header[3:0];
  assign coded_bytes[1] = header[7:4];
  assign coded_bytes[2] = header[11:8];
  assign coded_start[0] = 6'd2;
  assign coded_start[1] = coded_start[0] + 6'(coded_bytes[0]);
  assign coded_start[2] = coded_start[1] + 6'(coded_bytes[1]);
  assign coded_start[3] = coded_start[2] + 6'(coded_bytes[2]);

  // Quarter 3 takes the rest and may come out negative
  assign last_bytes     = 8'(record_bytes) - 8'(coded_start[3]);
  assign coded_bytes[3] = last_bytes[3:0];

  always_comb begin
    coded_fits = (record_bytes >= 6'd6) & (record_bytes <= 6'd33);
    coded_fits = coded_fits & (last_bytes >= 8'd1) & (last_bytes <= 8'd12);
    for (int q = 0; q < 3; q++) begin
      coded_fits = coded_fits & (coded_bytes[q] != 4'd0) & (coded_bytes[q] <= 4'd12);
    end
  end

  assign header_ok = header_raw ? (record_bytes == 6'd34) : coded_fits;

  // A quarter's last byte is the byte before the next quarter's start
  logic [3:0][3:0] coded_need;

  for (genvar q = 0; q < 3; q++) begin : g_need
    logic [5:0] rounded;

    assign rounded       = coded_start[q+1] + 6'd3;
    assign coded_need[q] = rounded[5:2];
  end

  assign coded_need[3] = total_rounded[5:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current       <= 1'b0;
      header_done   <= 1'b0;
      header_failed <= 1'b0;
      raw           <= 1'b0;
      beat_first    <= 1'b0;
      buffer        <= '0;
      start         <= '0;
      quarter_bytes <= '0;
      need_words    <= '0;
    end else if (release_record) begin
      current     <= ~current;
      header_done <= 1'b0;
    end else if (header_arrived) begin
      header_done   <= 1'b1;
      header_failed <= ~header_ok;
      raw           <= header_raw;
      beat_first    <= stage_beat[current];
      buffer        <= stage_buffer[3*current +: 3];
      for (int q = 0; q < 4; q++) begin
        start[q]         <= header_raw ? 6'(2 + 8*q) : coded_start[q];
        quarter_bytes[q] <= header_raw ? 4'd8 : coded_bytes[q];
        need_words[q]    <= header_raw ? 4'((2 + 8*q + 8 + 3) / 4) : coded_need[q];
      end
    end
  end

  // A failed header is answered at once and its bytes are drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_error_valid  <= 1'b0;
      record_error_buffer <= '0;
    end else begin
      record_error_valid  <= header_arrived & ~header_ok;
      record_error_buffer <= stage_buffer[3*current +: 3];
    end
  end

  // --------------------------------------------------------------------------
  // Quarter choice
  // --------------------------------------------------------------------------

  logic             dispatch_valid;
  logic             dispatch_slot;
  logic [LANES-1:0] dispatch_lane;
  logic [1:0]       dispatch_quarter;
  logic [5:0]       dispatch_start;
  logic [3:0]       dispatch_bytes;
  logic             dispatch_raw;
  logic [2:0]       dispatch_buffer;

  logic [3:0]       arrived;
  logic [3:0]       blocked;
  logic [3:0]       eligible;
  logic [1:0]       swap;
  logic             chosen_valid;
  logic [1:0]       chosen;
  logic [LANES-1:0] chosen_lane;

  function automatic int lane_of(input int q);
    return q % LANES;
  endfunction

  // With fewer than four lanes the requested beat's quarters rank first,
  // and a lane takes its quarters in rank order.
  assign swap = {(LANES < 4) & beat_first, 1'b0};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      arrived[q] = words >= need_words[q];
      blocked[q] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other != q && lane_of(other) == lane_of(q)) begin
          blocked[q] = blocked[q] | (~dispatched[other] & ((2'(other) ^ swap) < (2'(q) ^ swap)));
        end
      end
      eligible[q] = header_done & ~header_failed & ~table_busy & ~dispatched[q] & arrived[q] & ~blocked[q] & lane_ready[lane_of(q)];
    end
  end

  always_comb begin
    chosen_valid = 1'b0;
    chosen       = '0;
    chosen_lane  = '0;
    for (int rank = 0; rank < 4; rank++) begin
      for (int q = 0; q < 4; q++) begin
        if (!chosen_valid && (2'(q) ^ swap) == 2'(rank) && eligible[q]) begin
          chosen_valid = 1'b1;
          chosen       = 2'(q);
          chosen_lane  = LANES'(1) << lane_of(q);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched       <= '0;
      dispatch_valid   <= 1'b0;
      dispatch_slot    <= 1'b0;
      dispatch_lane    <= '0;
      dispatch_quarter <= '0;
      dispatch_start   <= '0;
      dispatch_bytes   <= '0;
      dispatch_raw     <= 1'b0;
      dispatch_buffer  <= '0;
    end else begin
      dispatch_valid <= chosen_valid;
      if (release_record) begin
        dispatched <= '0;
      end else if (chosen_valid) begin
        dispatched[chosen] <= 1'b1;
      end
      if (chosen_valid) begin
        dispatch_slot    <= current;
        dispatch_lane    <= chosen_lane;
        dispatch_quarter <= chosen;
        dispatch_start   <= start[chosen];
        dispatch_bytes   <= quarter_bytes[chosen];
        dispatch_raw     <= raw;
        dispatch_buffer  <= buffer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quarter extraction
  // --------------------------------------------------------------------------

  logic [287:0] record_data;
  logic [287:0] from_start;

  assign record_data = stage_data[288*dispatch_slot +: 288];
  assign from_start  = record_data >> {dispatch_start, 3'b000};

  // The lane reads bits from the top, first byte first
  for (genvar b = 0; b < 12; b++) begin : g_byte
    assign load_bits[95-8*b -: 8] = from_start[8*b +: 8];
  end

  assign lane_load    = dispatch_valid ? dispatch_lane : '0;
  assign load_bytes   = dispatch_bytes;
  assign load_raw     = dispatch_raw;
  assign load_buffer  = dispatch_buffer;
  assign load_quarter = dispatch_quarter;

  // --------------------------------------------------------------------------
  // Release of the staging buffer
  // --------------------------------------------------------------------------

  assign release_record = header_done & (header_failed ? (words == total_rounded[5:2]) : (dispatched == 4'b1111) & ~dispatch_valid);

  always_comb begin
    stage_release          = '0;
    stage_release[current] = release_record;
  end

  assign busy = header_done | dispatch_valid | record_error_valid;

endmodule
