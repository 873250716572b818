// ============================================================================
// flash_interface.sv
// Flash request queue, return steering and record staging
// ============================================================================

module flash_interface (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [25:0]  fetch_addr,
  output logic         entry_valid,
  output logic [63:0]  entry_data,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [25:0]  record_addr,
  input  logic [5:0]   record_bytes,
  input  logic [2:0]   record_buffer,
  input  logic         record_beat,

  output logic         flash_req_valid,
  input  logic         flash_req_ready,
  output logic [25:0]  flash_req_addr,
  output logic [5:0]   flash_req_bytes,
  input  logic         flash_rsp_valid,
  output logic         flash_rsp_ready,
  input  logic [31:0]  flash_rsp_data,

  output logic [1:0]   stage_valid,
  output logic [7:0]   stage_words,
  output logic [11:0]  stage_bytes,
  output logic [5:0]   stage_buffer,
  output logic [1:0]   stage_beat,
  output logic [575:0] stage_data,
  input  logic [1:0]   stage_release,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic       fill_slot;
  logic       take_fetch;
  logic       take_record;
  logic       load_request;

  logic       request_held;

  // Loading only into an empty register keeps flash_req_ready off the
  // arbitration, at one idle cycle between requests.
  assign fetch_ready  = ~request_held;
  assign record_ready = ~request_held & ~fetch_valid & ~stage_valid[fill_slot];
  assign take_fetch   = fetch_valid & fetch_ready;
  assign take_record  = record_valid & record_ready;
  assign load_request = take_fetch | take_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held    <= 1'b0;
      flash_req_addr  <= '0;
      flash_req_bytes <= '0;
    end else if (load_request) begin
      request_held    <= 1'b1;
      flash_req_addr  <= take_fetch ? fetch_addr : record_addr;
      flash_req_bytes <= take_fetch ? 6'd8 : record_bytes;
    end else if (flash_req_ready) begin
      request_held <= 1'b0;
    end
  end

  // The synchroniser output asserts at once, so no request is handed over
  // on the edge at which a core reset begins.
  assign flash_req_valid = request_held & rst_n;

  // --------------------------------------------------------------------------
  // Transfers in flight, oldest first
  // --------------------------------------------------------------------------

  logic [3:0] pending_record;
  logic [3:0][3:0] pending_words;
  logic [1:0] push_pointer;
  logic [1:0] pop_pointer;
  logic [2:0] pending_count;
  logic       word_last;
  logic       word_accept;
  logic       pop;
  logic [3:0] word_count;
  logic [5:0] words_rounded;

  assign words_rounded = record_bytes + 6'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_record <= '0;
      pending_words  <= '0;
      push_pointer   <= '0;
    end else if (load_request) begin
      pending_record[push_pointer] <= take_record;
      pending_words[push_pointer]  <= take_fetch ? 4'd2 : words_rounded[5:2];
      push_pointer                 <= push_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pointer   <= '0;
      pending_count <= '0;
    end else begin
      if (pop) begin
        pop_pointer <= pop_pointer + 2'd1;
      end
      pending_count <= pending_count + 3'(load_request) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Return word register
  // --------------------------------------------------------------------------

  logic        response_valid;
  logic [31:0] response_data;
  logic        response_clk;

  // Every request has its place reserved, so the return never stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flash_rsp_ready <= 1'b0;
      response_valid  <= 1'b0;
    end else begin
      flash_rsp_ready <= 1'b1;
      response_valid  <= flash_rsp_valid & flash_rsp_ready;
    end
  end

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (flash_rsp_valid & flash_rsp_ready),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= flash_rsp_data;
  end

  // --------------------------------------------------------------------------
  // Return steering
  // --------------------------------------------------------------------------

  logic       word_record;
  logic       receive_slot;
  logic       entry_low_enable;
  logic       entry_low_clk;
  logic [31:0] entry_low;

  assign word_accept = response_valid & (pending_count != 3'd0);
  assign word_record = pending_record[pop_pointer];
  assign word_last   = word_count == pending_words[pop_pointer] - 4'd1;
  assign pop         = word_accept & word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count   <= '0;
      receive_slot <= 1'b0;
    end else if (word_accept) begin
      word_count <= word_last ? 4'd0 : word_count + 4'd1;
      if (word_last && word_record) begin
        receive_slot <= ~receive_slot;
      end
    end
  end

  // Entry words, low word first
  assign entry_low_enable = word_accept & ~word_record & ~word_last;

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_low_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_low_clk)
  );

  always_ff @(posedge entry_low_clk) begin
    entry_low <= response_data;
  end

  assign entry_valid = word_accept & ~word_record & word_last;
  assign entry_data  = {response_data, entry_low};

  // --------------------------------------------------------------------------
  // Record staging buffers
  // --------------------------------------------------------------------------

  logic [1:0][3:0] words;
  logic [1:0][5:0] bytes;
  logic [1:0][2:0] buffer;
  logic [1:0]      beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot   <= 1'b0;
      stage_valid <= '0;
      words       <= '0;
      bytes       <= '0;
      buffer      <= '0;
      beat        <= '0;
    end else begin
      if (take_record) begin
        fill_slot <= ~fill_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (take_record && fill_slot == 1'(s)) begin
          stage_valid[s] <= 1'b1;
          words[s]       <= '0;
          bytes[s]       <= record_bytes;
          buffer[s]      <= record_buffer;
          beat[s]        <= record_beat;
        end else begin
          if (stage_release[s]) begin
            stage_valid[s] <= 1'b0;
          end
          if (word_accept && word_record && receive_slot == 1'(s)) begin
            words[s] <= words[s] + 4'd1;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stage
    for (genvar w = 0; w < 9; w++) begin : g_word
      logic        word_enable;
      logic        word_clk;
      logic [31:0] word;

      assign word_enable = word_accept & word_record & (receive_slot == 1'(s)) & (word_count == 4'(w));

      clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_enable),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= response_data;
      end

      assign stage_data[288*s + 32*w +: 32] = word;
    end

    assign stage_words[4*s +: 4]  = words[s];
    assign stage_bytes[6*s +: 6]  = bytes[s];
    assign stage_buffer[3*s +: 3] = buffer[s];
    assign stage_beat[s]          = beat[s];
  end

  assign busy = request_held | (pending_count != 3'd0) | response_valid | (|stage_valid);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      return_expected: assert (!response_valid || pending_count != 3'd0);
      pending_fits: assert (!load_request || pending_count != 3'd4);
      release_of_held_slot: assert ((stage_release & ~stage_valid) == 2'b00);
    end
  end

endmodule
