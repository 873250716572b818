// ============================================================================
// offset_cache.sv
// Offset entry cache, record address and entry fetch
// ============================================================================

module offset_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [25:0]  cfg_table_base,

  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [2:0]   lookup_buffer,
  input  logic [20:0]  lookup_line,
  input  logic         lookup_beat,

  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [25:0]  fetch_addr,
  input  logic         entry_valid,
  input  logic [63:0]  entry_data,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [25:0]  record_addr,
  output logic [5:0]   record_bytes,
  output logic [2:0]   record_buffer,
  output logic         record_beat,

  output logic         entry_error_valid,
  output logic [2:0]   entry_error_buffer,

  input  logic         inv_all,
  output logic         sweep_busy,
  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    COMPARE,
    CALC_SUM,
    CALC_END
  } state_t;

  state_t      state;
  logic [2:0]  current_buffer;
  logic [20:0] current_line;
  logic        current_beat;

  logic        sweep_active;
  logic [7:0]  sweep_index;
  logic        fetch_pending;
  logic        arrived;
  logic        parked;
  logic [2:0]  parked_buffer;
  logic [20:0] parked_line;
  logic        parked_beat;
  logic [2:0]  owner_buffer;
  logic [20:0] owner_line;
  logic        owner_beat;
  logic        owner_way;
  logic [31:0] owner_word;

  logic        sweep_write;
  logic        install;
  logic        replay;
  logic        accept;
  logic        hit;
  logic        miss;
  logic        finish_wait;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // In IDLE the sweep goes first, then an arrived entry, then a parked
  // lookup, then a new one.
  assign sweep_write  = (state == IDLE) & sweep_active;
  assign install      = (state == IDLE) & ~sweep_active & arrived;
  assign replay       = (state == IDLE) & ~sweep_active & ~arrived & parked;
  assign lookup_ready = (state == IDLE) & ~sweep_active & ~arrived & ~parked;
  assign accept       = lookup_valid & lookup_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      current_buffer <= '0;
      current_line   <= '0;
      current_beat   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (install) begin
            state          <= READ;
            current_buffer <= owner_buffer;
            current_line   <= owner_line;
            current_beat   <= owner_beat;
          end else if (replay) begin
            state          <= READ;
            current_buffer <= parked_buffer;
            current_line   <= parked_line;
            current_beat   <= parked_beat;
          end else if (accept) begin
            state          <= READ;
            current_buffer <= lookup_buffer;
            current_line   <= lookup_line;
            current_beat   <= lookup_beat;
          end
        end
        READ: begin
          state <= COMPARE;
        end
        COMPARE: begin
          state <= hit ? CALC_SUM : IDLE;
        end
        CALC_SUM: begin
          state <= CALC_END;
        end
        default: begin
          if (!finish_wait) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Tag sweep
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else if (inv_all) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else if (sweep_write) begin
      sweep_active <= sweep_index != 8'hff;
      sweep_index  <= sweep_index + 8'd1;
    end
  end

  assign sweep_busy = sweep_active;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [7:0]  lookup_index;
  logic [7:0]  install_index;
  logic [10:0] owner_tag;
  logic [31:0] tag_word;
  logic [31:0] install_word;
  logic [1:0][63:0] way_data;
  logic [63:0] fetched;
  logic        read;

  assign read          = state == READ;
  assign lookup_index  = current_line[9:2];
  assign install_index = owner_line[9:2];
  assign owner_tag     = owner_line[20:10];
  assign install_word  = owner_way ? {5'b10000, owner_tag, owner_word[15:0]} : {owner_word[31:16], 5'b10000, owner_tag};

  sram_256x32 u_offset_tag_ram (
    .clk        (clk),
    .enable     (read | install | sweep_write),
    .write      (install | sweep_write),
    .address    (sweep_write ? sweep_index : (install ? install_index : lookup_index)),
    .write_data (sweep_write ? 32'd0 : install_word),
    .read_data  (tag_word)
  );

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic way_install;

    assign way_install = install & (owner_way == 1'(w));

    sram_256x64 u_offset_way_ram (
      .clk        (clk),
      .enable     (read | way_install),
      .write      (way_install),
      .address    (install ? install_index : lookup_index),
      .write_data (fetched),
      .read_data  (way_data[w])
    );
  end

  // --------------------------------------------------------------------------
  // Tag compare
  // --------------------------------------------------------------------------

  logic [1:0]  way_hit;
  logic [63:0] entry;
  logic        entry_clk;
  logic        victim;
  logic        chosen_way;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = tag_word[16*w+15] & (tag_word[16*w +: 11] == current_line[20:10]);
    end
  end

  assign hit  = (state == COMPARE) & (|way_hit);
  assign miss = (state == COMPARE) & ~(|way_hit);

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (hit),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= way_hit[1] ? way_data[1] : way_data[0];
  end

  // An invalid way first, else the way that the toggle names
  assign chosen_way = ~tag_word[15] ? 1'b0 : (~tag_word[31] ? 1'b1 : victim);

  // --------------------------------------------------------------------------
  // Entry fetch, one at a time
  // --------------------------------------------------------------------------

  logic fetched_clk;

  // The entry address is formed during every read while no fetch is out,
  // which keeps the adder apart from the tag compare.
  // A miss while a fetch is out waits in the parked register and is
  // replayed after the install, so two misses in one group share a fetch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_valid   <= 1'b0;
      fetch_addr    <= '0;
      arrived       <= 1'b0;
      parked        <= 1'b0;
      parked_buffer <= '0;
      parked_line   <= '0;
      parked_beat   <= 1'b0;
      owner_buffer  <= '0;
      owner_line    <= '0;
      owner_beat    <= 1'b0;
      owner_way     <= 1'b0;
      owner_word    <= '0;
      victim        <= 1'b0;
    end else begin
      if (read && !fetch_pending) begin
        fetch_addr <= cfg_table_base + 26'({current_line[20:2], 3'b000});
      end
      if (miss && !fetch_pending) begin
        fetch_pending <= 1'b1;
        fetch_valid   <= 1'b1;
        owner_buffer  <= current_buffer;
        owner_line    <= current_line;
        owner_beat    <= current_beat;
        owner_way     <= chosen_way;
        owner_word    <= tag_word;
      end else begin
        if (fetch_ready) begin
          fetch_valid <= 1'b0;
        end
        if (install) begin
          fetch_pending <= 1'b0;
          victim        <= ~victim;
        end
      end
      if (miss && fetch_pending) begin
        parked        <= 1'b1;
        parked_buffer <= current_buffer;
        parked_line   <= current_line;
        parked_beat   <= current_beat;
      end else if (replay) begin
        parked <= 1'b0;
      end
      if (entry_valid) begin
        arrived <= 1'b1;
      end else if (install) begin
        arrived <= 1'b0;
      end
    end
  end

  clock_gate u_fetched_gate (
    .clk       (clk),
    .enable    (entry_valid),
    .scan_en   (scan_en),
    .gated_clk (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched <= entry_data;
  end

  // --------------------------------------------------------------------------
  // Record address and checks
  // --------------------------------------------------------------------------

  logic [1:0]      line_in_group;
  logic [3:0][5:0] lengths;
  logic [7:0]      prefix_sum;
  logic [5:0]      line_bytes;
  logic [7:0]      prefix;
  logic [5:0]      length;
  logic [8:0]      span;
  logic [26:0]     start;
  logic [26:0]     finish;
  logic            record_ok;

  assign line_in_group = current_line[1:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lengths[k] = entry[26+6*k +: 6];
    end
  end

  assign prefix_sum = (line_in_group >= 2'd1 ? 8'(lengths[0]) : 8'd0)
                    + (line_in_group >= 2'd2 ? 8'(lengths[1]) : 8'd0)
                    + (line_in_group == 2'd3 ? 8'(lengths[2]) : 8'd0);
  assign line_bytes = lengths[line_in_group];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix <= '0;
      length <= '0;
      span   <= '0;
    end else if (state == CALC_SUM) begin
      prefix <= prefix_sum;
      length <= line_bytes;
      span   <= 9'(prefix_sum) + 9'(line_bytes);
    end
  end

  // The record must end at or below the top of the 26-bit space
  assign start     = {1'b0, entry[25:0]} + 27'(prefix);
  assign finish    = {1'b0, entry[25:0]} + 27'(span);
  assign record_ok = (length >= 6'd6) & (length <= 6'd34) & (~finish[26] | (finish[25:0] == 26'd0));

  assign finish_wait = record_valid & ~record_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid       <= 1'b0;
      record_addr        <= '0;
      record_bytes       <= '0;
      record_buffer      <= '0;
      record_beat        <= 1'b0;
      entry_error_valid  <= 1'b0;
      entry_error_buffer <= '0;
    end else begin
      entry_error_valid <= 1'b0;
      if (state == CALC_END && !finish_wait) begin
        record_valid       <= record_ok;
        record_addr        <= start[25:0];
        record_bytes       <= length;
        record_buffer      <= current_buffer;
        record_beat        <= current_beat;
        entry_error_valid  <= ~record_ok;
        entry_error_buffer <= current_buffer;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  assign busy = (state != IDLE) | fetch_pending | arrived | parked | record_valid | entry_error_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      entry_was_fetched: assert (!entry_valid || (fetch_pending && !arrived));
      park_once: assert (!(miss && fetch_pending && parked));
    end
  end

endmodule
