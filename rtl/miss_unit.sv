// ============================================================================
// miss_unit.sv
// Miss table, fill buffers, forward and install
// ============================================================================

module miss_unit #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               bank0_miss_valid,
  input  logic [1:0]         bank0_miss_port,
  input  logic [2:0]         bank0_miss_slot,
  input  logic [20:0]        bank0_miss_line,
  input  logic               bank1_miss_valid,
  input  logic [1:0]         bank1_miss_port,
  input  logic [2:0]         bank1_miss_slot,
  input  logic [20:0]        bank1_miss_line,

  output logic               fwd_valid,
  output logic [1:0]         fwd_port,
  output logic [2:0]         fwd_slot,
  output logic [127:0]       fwd_data,
  output logic               fwd_error,

  output logic               inst_valid,
  output logic [7:0]         inst_set,
  output logic [12:0]        inst_tag,
  output logic [255:0]       inst_data,
  output logic [1:0]         replace_counter,
  input  logic               inst_accept,
  input  logic               inst_written,

  output logic               lookup_valid,
  input  logic               lookup_ready,
  output logic [2:0]         lookup_buffer,
  output logic [20:0]        lookup_line,
  output logic               lookup_beat,

  input  logic               entry_error_valid,
  input  logic [2:0]         entry_error_buffer,
  input  logic               record_error_valid,
  input  logic [2:0]         record_error_buffer,

  input  logic [LANES-1:0]   lane_valid,
  input  logic [LANES-1:0]   lane_error,
  input  logic [LANES*3-1:0] lane_buffer,
  input  logic [LANES*2-1:0] lane_quarter,
  input  logic [LANES*64-1:0] lane_data,

  output logic               busy
);

  localparam int ENTRIES = 32;
  localparam int BUFFERS = 6;

  typedef enum logic [2:0] {
    FREE,
    LOOKUP,
    FETCH,
    INSTALL,
    HOLD_FIRST,
    HOLD_SECOND,
    HOLD_THIRD,
    DRAIN
  } buffer_state_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0]             entry_attached;
  logic [ENTRIES-1:0][2:0]        entry_buffer;
  logic [ENTRIES-1:0]             entry_beat;
  logic [ENTRIES-1:0][20:0]       entry_line;

  buffer_state_t [BUFFERS-1:0]    state;
  logic [BUFFERS-1:0][20:0]       buffer_line;
  logic [BUFFERS-1:0]             buffer_beat;
  logic [BUFFERS-1:0][3:0]        decoded;
  logic [BUFFERS-1:0][1:0]        failed;
  logic [BUFFERS-1:0][3:0][63:0]  quarter_data;

  logic [BUFFERS-1:0]             free;
  logic [BUFFERS-1:0]             matching;
  logic [ENTRIES-1:0]             waiting;
  logic                           any_waiting;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      free[b]     = state[b] == FREE;
      matching[b] = (state[b] != FREE) & (state[b] != DRAIN);
    end
  end

  // Buffer numbers are three bits wide, so the two numbers past the last
  // buffer read as an empty, error-free buffer.
  logic [7:0][20:0]      line_view;
  logic [7:0][1:0]       failed_view;
  logic [7:0][3:0][63:0] data_view;

  assign line_view   = {{(8-BUFFERS)*21{1'b0}}, buffer_line};
  assign failed_view = {{(8-BUFFERS)*2{1'b0}}, failed};
  assign data_view   = {{(8-BUFFERS)*256{1'b0}}, quarter_data};

  assign waiting     = entry_valid & ~entry_attached;
  assign any_waiting = |waiting;

  // --------------------------------------------------------------------------
  // Buffer choice
  // --------------------------------------------------------------------------

  logic [BUFFERS-1:0] first_free;
  logic [BUFFERS-1:0] second_free;
  logic               any_free;
  logic               two_free;

  always_comb begin
    first_free  = '0;
    second_free = '0;
    any_free    = 1'b0;
    two_free    = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (free[b] && any_free && !two_free) begin
        second_free[b] = 1'b1;
        two_free       = 1'b1;
      end
      if (free[b] && !any_free) begin
        first_free[b] = 1'b1;
        any_free      = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retry of a waiting miss
  // --------------------------------------------------------------------------

  logic               retry_valid;
  logic [4:0]         retry_entry;
  logic [20:0]        retry_line;
  logic               retry_allocate;
  logic [4:0]         retry_last;
  logic [ENTRIES-1:0] retry_after;
  logic               retry_found;
  logic [4:0]         retry_next;

  // Waiting misses take freed buffers one at a time, in turn from the last one served
  assign retry_allocate = retry_valid & any_free;

  always_comb begin
    retry_found = 1'b0;
    retry_next  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      retry_after[e] = waiting[e] & (5'(e) > retry_last);
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (waiting[e]) begin
        retry_found = 1'b1;
        retry_next  = 5'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (retry_after[e]) begin
        retry_next = 5'(e);
      end
    end
  end

  // A new candidate is taken only in a cycle without a retry allocation,
  // so it cannot be one that attaches in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_entry <= '0;
      retry_line  <= '0;
      retry_last  <= '0;
    end else if (retry_allocate) begin
      retry_valid <= 1'b0;
      retry_last  <= retry_entry;
    end else if (!retry_valid && retry_found) begin
      retry_valid <= 1'b1;
      retry_entry <= retry_next;
      retry_line  <= entry_line[retry_next];
    end
  end

  // --------------------------------------------------------------------------
  // Misses from the banks
  // --------------------------------------------------------------------------

  logic [1:0]              miss_valid;
  logic [1:0][4:0]         miss_entry;
  logic [1:0][20:0]        miss_line;
  logic [1:0][BUFFERS-1:0] miss_match;
  logic [1:0]              miss_found;
  logic [1:0]              miss_retry;
  logic [1:0]              miss_allocate;
  logic [1:0]              miss_attach;
  logic [1:0][BUFFERS-1:0] miss_target;
  logic                    same_line;
  logic                    bank_allocation;

  logic [1:0]              bank_miss_valid;
  logic [1:0][4:0]         bank_miss_entry;
  logic [1:0][20:0]        bank_miss_line;

  assign bank_miss_valid    = {bank1_miss_valid, bank0_miss_valid};
  assign bank_miss_entry[0] = {bank0_miss_port, bank0_miss_slot};
  assign bank_miss_entry[1] = {bank1_miss_port, bank1_miss_slot};
  assign bank_miss_line[0]  = bank0_miss_line;
  assign bank_miss_line[1]  = bank1_miss_line;

  // Misses are registered on entry, which keeps the wire from the banks off
  // the match. A buffer therefore matches one cycle past w + 2 internally,
  // which covers exactly the misses presented up to w + 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= '0;
    end else begin
      miss_valid <= bank_miss_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic        miss_clk;
    logic [4:0]  entry;
    logic [20:0] line;

    clock_gate u_miss_gate (
      .clk       (clk),
      .enable    (bank_miss_valid[k]),
      .scan_en   (scan_en),
      .gated_clk (miss_clk)
    );

    always_ff @(posedge miss_clk) begin
      entry <= bank_miss_entry[k];
      line  <= bank_miss_line[k];
    end

    assign miss_entry[k] = entry;
    assign miss_line[k]  = line;
  end

  assign same_line = miss_line[0] == miss_line[1];

  // Banks allocate only while nothing waits, so waiting misses keep their turn
  assign bank_allocation = ~any_waiting;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < BUFFERS; b++) begin
        miss_match[k][b] = matching[b] & (buffer_line[b] == miss_line[k]);
      end
      miss_found[k] = miss_valid[k] & (|miss_match[k]);
      miss_retry[k] = miss_valid[k] & ~miss_found[k] & retry_allocate & (miss_line[k] == retry_line);
    end
  end

  // Bank 1 shares the buffer that bank 0 allocates for the same line
  always_comb begin
    miss_allocate[0] = miss_valid[0] & ~miss_found[0] & bank_allocation & any_free;
    miss_target[0]   = miss_found[0] ? miss_match[0] : first_free;
    miss_attach[0]   = miss_found[0] | miss_retry[0] | miss_allocate[0];
    if (miss_retry[0]) begin
      miss_target[0] = first_free;
    end

    miss_allocate[1] = miss_valid[1] & ~miss_found[1] & bank_allocation & ~(miss_valid[0] & same_line)
                     & (miss_allocate[0] ? two_free : any_free);
    miss_target[1]   = miss_found[1] ? miss_match[1] : (miss_allocate[0] ? second_free : first_free);
    miss_attach[1]   = miss_found[1] | miss_retry[1] | miss_allocate[1];
    if (miss_valid[1] && !miss_found[1] && miss_allocate[0] && same_line) begin
      miss_target[1] = first_free;
      miss_attach[1] = 1'b1;
    end
    if (miss_retry[1]) begin
      miss_target[1] = first_free;
    end
  end

  // --------------------------------------------------------------------------
  // Miss table
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] retry_match;
  logic [ENTRIES-1:0] forward_clear;
  logic [2:0]         first_free_index;

  always_comb begin
    first_free_index = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (first_free[b]) begin
        first_free_index = 3'(b);
      end
    end
  end

  function automatic logic [2:0] index_of(input logic [BUFFERS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      index = index | ({3{one_hot[b]}} & 3'(b));
    end
    return index;
  endfunction

  // Every waiting miss of the retried line attaches to the new buffer
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retry_match[e] = retry_allocate & waiting[e] & (entry_line[e] == retry_line);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_attached <= '0;
      entry_buffer   <= '0;
      entry_beat     <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (retry_match[e]) begin
          entry_attached[e] <= 1'b1;
          entry_buffer[e]   <= first_free_index;
        end
        if (forward_clear[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (miss_valid[k]) begin
          entry_valid[miss_entry[k]]    <= 1'b1;
          entry_attached[miss_entry[k]] <= miss_attach[k];
          entry_buffer[miss_entry[k]]   <= index_of(miss_target[k]);
          entry_beat[miss_entry[k]]     <= 1'(k);
        end
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        line_enable;
    logic        line_clk;
    logic [20:0] line;

    assign line_enable = (miss_valid[0] & (miss_entry[0] == 5'(e))) | (miss_valid[1] & (miss_entry[1] == 5'(e)));

    clock_gate u_line_gate (
      .clk       (clk),
      .enable    (line_enable),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= (miss_valid[1] & (miss_entry[1] == 5'(e))) ? miss_line[1] : miss_line[0];
    end

    assign entry_line[e] = line;
  end

  // --------------------------------------------------------------------------
  // Forward
  // --------------------------------------------------------------------------

  logic [7:0][1:0]         beat_ready;
  logic [ENTRIES-1:0]      forward_ready;
  logic [ENTRIES-1:0]      forward_after;
  logic [4:0]              forward_last;
  logic                    forward_found;
  logic [4:0]              forward_next;

  logic                    select_valid;
  logic [4:0]              select_entry;
  logic [2:0]              select_buffer;
  logic                    select_beat;
  logic                    select_clk;
  logic [127:0]            select_data;

  // A beat is ready once its two quarters are in, or at once if its half failed
  always_comb begin
    beat_ready = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int k = 0; k < 2; k++) begin
        beat_ready[b][k] = failed[b][k] | (decoded[b][2*k] & decoded[b][2*k+1]);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      forward_ready[e] = entry_valid[e] & entry_attached[e] & beat_ready[entry_buffer[e]][entry_beat[e]];
      forward_after[e] = forward_ready[e] & (5'(e) > forward_last);
    end
  end

  always_comb begin
    forward_found = 1'b0;
    forward_next  = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (forward_ready[e]) begin
        forward_found = 1'b1;
        forward_next  = 5'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (forward_after[e]) begin
        forward_next = 5'(e);
      end
    end
  end

  always_comb begin
    forward_clear               = '0;
    forward_clear[forward_next] = forward_found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      select_entry  <= '0;
      select_buffer <= '0;
      select_beat   <= 1'b0;
      forward_last  <= '0;
    end else begin
      select_valid <= forward_found;
      if (forward_found) begin
        select_entry  <= forward_next;
        select_buffer <= entry_buffer[forward_next];
        select_beat   <= entry_beat[forward_next];
        forward_last  <= forward_next;
      end
    end
  end

  assign select_data = data_view[select_buffer][2*select_beat +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_port  <= '0;
      fwd_slot  <= '0;
      fwd_error <= 1'b0;
    end else begin
      fwd_valid <= select_valid;
      if (select_valid) begin
        fwd_port  <= select_entry[4:3];
        fwd_slot  <= select_entry[2:0];
        fwd_error <= failed_view[select_buffer][select_beat];
      end
    end
  end

  clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    fwd_data <= failed_view[select_buffer][select_beat] ? 128'd0 : select_data;
  end

  // --------------------------------------------------------------------------
  // Offset lookup request
  // --------------------------------------------------------------------------

  logic [BUFFERS-1:0] lookup_wanted;
  logic [BUFFERS-1:0] lookup_after;
  logic [2:0]         lookup_last;
  logic               lookup_taken;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      lookup_wanted[b] = state[b] == LOOKUP;
      lookup_after[b]  = lookup_wanted[b] & (3'(b) > lookup_last);
    end
  end

  always_comb begin
    lookup_buffer = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (lookup_wanted[b]) begin
        lookup_buffer = 3'(b);
      end
    end
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (lookup_after[b]) begin
        lookup_buffer = 3'(b);
      end
    end
  end

  // Select by compare, not by index, so that no buffer number past the last
  // reads an undefined line.
  always_comb begin
    lookup_line = '0;
    lookup_beat = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      lookup_line = lookup_line | ({21{lookup_buffer == 3'(b)}} & buffer_line[b]);
      lookup_beat = lookup_beat | ((lookup_buffer == 3'(b)) & buffer_beat[b]);
    end
  end

  assign lookup_valid = |lookup_wanted;
  assign lookup_taken = lookup_valid & lookup_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_last <= '0;
    end else if (lookup_taken) begin
      lookup_last <= lookup_buffer;
    end
  end

  // --------------------------------------------------------------------------
  // Install, one line at a time
  // --------------------------------------------------------------------------

  logic [BUFFERS-1:0] install_wanted;
  logic               install_busy;
  logic [2:0]         install_buffer;
  logic [2:0]         install_next;

  always_comb begin
    install_next = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      install_wanted[b] = state[b] == INSTALL;
      if (install_wanted[b]) begin
        install_next = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_busy    <= 1'b0;
      inst_valid      <= 1'b0;
      install_buffer  <= '0;
      replace_counter <= '0;
    end else begin
      replace_counter <= replace_counter + 2'd1;
      if (!install_busy && (|install_wanted)) begin
        install_busy   <= 1'b1;
        inst_valid     <= 1'b1;
        install_buffer <= install_next;
      end else begin
        if (inst_accept) begin
          inst_valid <= 1'b0;
        end
        if (inst_written) begin
          install_busy <= 1'b0;
        end
      end
    end
  end

  // The banks take set, tag and data at inst_accept, and the buffer holds them
  assign inst_set  = line_view[install_buffer][7:0];
  assign inst_tag  = line_view[install_buffer][20:8];
  assign inst_data = data_view[install_buffer];

  // --------------------------------------------------------------------------
  // Fill buffers
  // --------------------------------------------------------------------------

  logic [BUFFERS-1:0] referenced;
  logic [BUFFERS-1:0] attaching;
  logic [BUFFERS-1:0] allocated;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      referenced[b] = select_valid & (select_buffer == 3'(b));
      attaching[b]  = (retry_allocate & first_free[b])
                    | (miss_attach[0] & miss_target[0][b])
                    | (miss_attach[1] & miss_target[1][b]);
      allocated[b]  = free[b] & attaching[b];
      for (int e = 0; e < ENTRIES; e++) begin
        referenced[b] = referenced[b] | (entry_valid[e] & entry_attached[e] & (entry_buffer[e] == 3'(b)));
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic [3:0]  reported;
    logic [1:0]  error_now;
    logic        line_clk;
    logic [20:0] line;

    // Quarters reported by the lanes, with or without error. An entry or
    // header fault fails both halves, a quarter only its own half.
    always_comb begin
      reported  = '0;
      error_now = {2{(entry_error_valid & (entry_error_buffer == 3'(b)))
                   | (record_error_valid & (record_error_buffer == 3'(b)))}};
      for (int q = 0; q < 4; q++) begin
        reported[q]      = lane_valid[q % LANES] & (lane_buffer[3*(q % LANES) +: 3] == 3'(b))
                         & (lane_quarter[2*(q % LANES) +: 2] == 2'(q));
        error_now[q / 2] = error_now[q / 2] | (reported[q] & lane_error[q % LANES]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[b]       <= FREE;
        decoded[b]     <= '0;
        failed[b]      <= '0;
        buffer_beat[b] <= 1'b0;
      end else begin
        case (state[b])
          FREE: begin
            if (allocated[b]) begin
              state[b]       <= LOOKUP;
              decoded[b]     <= '0;
              failed[b]      <= '0;
              buffer_beat[b] <= (retry_allocate & first_free[b]) ? entry_beat[retry_entry] : (miss_allocate[1] & miss_target[1][b]);
            end
          end
          LOOKUP: begin
            if (lookup_taken && lookup_buffer == 3'(b)) begin
              state[b] <= FETCH;
            end
          end
          FETCH: begin
            decoded[b] <= decoded[b] | reported;
            failed[b]  <= failed[b] | error_now;
            // An entry or header failure dispatches no quarter
            if ((entry_error_valid && entry_error_buffer == 3'(b)) || (record_error_valid && record_error_buffer == 3'(b))) begin
              decoded[b] <= 4'b1111;
            end
            if (decoded[b] == 4'b1111 && failed[b] == 2'b00) begin
              state[b] <= INSTALL;
            end
            if (decoded[b] == 4'b1111 && failed[b] != 2'b00 && !referenced[b] && !attaching[b]) begin
              state[b] <= FREE;
            end
          end
          INSTALL: begin
            if (install_busy && install_buffer == 3'(b) && inst_written) begin
              state[b] <= HOLD_FIRST;
            end
          end
          HOLD_FIRST: begin
            state[b] <= HOLD_SECOND;
          end
          HOLD_SECOND: begin
            state[b] <= HOLD_THIRD;
          end
          HOLD_THIRD: begin
            state[b] <= (referenced[b] | attaching[b]) ? DRAIN : FREE;
          end
          default: begin
            if (!referenced[b]) begin
              state[b] <= FREE;
            end
          end
        endcase
      end
    end

    clock_gate u_line_gate (
      .clk       (clk),
      .enable    (allocated[b]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= (retry_allocate & first_free[b]) ? retry_line : ((miss_allocate[1] & miss_target[1][b]) ? miss_line[1] : miss_line[0]);
    end

    assign buffer_line[b] = line;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        result_in_fetch: assert (!(|reported) || state[b] == FETCH);
      end
    end

    // Quarter q is written only by lane q mod LANES
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic        quarter_clk;
      logic [63:0] data;

      clock_gate u_quarter_gate (
        .clk       (clk),
        .enable    (reported[q]),
        .scan_en   (scan_en),
        .gated_clk (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        data <= lane_data[64*(q % LANES) +: 64];
      end

      assign quarter_data[b][q] = data;
    end
  end

  assign busy = (|miss_valid) | (|entry_valid) | (|(~free)) | select_valid | fwd_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      miss_in_free_entry_0: assert (!miss_valid[0] || !entry_valid[miss_entry[0]]);
      miss_in_free_entry_1: assert (!miss_valid[1] || !entry_valid[miss_entry[1]]);
      two_misses_two_entries: assert (!(miss_valid[0] && miss_valid[1]) || miss_entry[0] != miss_entry[1]);
      install_accept_while_offered: assert (!inst_accept || inst_valid);
      install_written_while_busy: assert (!inst_written || install_busy);
      install_without_error: assert (!inst_valid || failed_view[install_buffer] == 2'b00);
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_check
    logic [ENTRIES-1:0] waiting_line;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        waiting_line[e] = waiting[e] & (entry_line[e] == buffer_line[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        waiting_matches_no_buffer: assert (!matching[b] || waiting_line == '0);
      end
    end

    for (genvar c = b + 1; c < BUFFERS; c++) begin : g_pair
      always_ff @(posedge clk) begin
        if (rst_n) begin
          one_buffer_per_line: assert (!(matching[b] && matching[c] && buffer_line[b] == buffer_line[c]));
        end
      end
    end
  end

endmodule
