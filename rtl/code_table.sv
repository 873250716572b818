// ============================================================================
// code_table.sv
// Canonical code limits and symbol table access
// ============================================================================

module code_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [107:0] cfg_counts,
  input  logic         cfg_counts_load,

  input  logic         sym_wr_valid,
  input  logic [7:0]   sym_wr_index,
  input  logic [7:0]   sym_wr_symbol,
  input  logic         sym_rd_valid,
  input  logic [7:0]   sym_rd_index,
  output logic         sym_rd_done,
  output logic [7:0]   sym_rd_symbol,

  output logic [155:0] limit_codes,
  output logic [95:0]  index_offsets,
  output logic         building,

  output logic         table_write,
  output logic         table_read,
  output logic [7:0]   table_address,
  output logic [7:0]   table_symbol,
  input  logic [7:0]   table_read_symbol
);

  // --------------------------------------------------------------------------
  // Per-length build, one length a cycle
  // --------------------------------------------------------------------------

  logic [3:0]   step;
  logic [143:0] count_table;
  logic [12:0]  first_code;
  logic [8:0]   first_index;
  logic [8:0]   step_count;
  logic [12:0]  code_end;

  // Counts by step, padded to sixteen steps. Steps 0 and 13 to 15 never
  // occur and read zero.
  assign count_table = {27'd0, cfg_counts, 9'd0};
  assign step_count  = count_table[9*step +: 9];
  assign code_end    = first_code + 13'(step_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building    <= 1'b0;
      step        <= 4'd1;
      first_code  <= '0;
      first_index <= '0;
    end else if (cfg_counts_load) begin
      building    <= 1'b1;
      step        <= 4'd1;
      first_code  <= '0;
      first_index <= '0;
    end else if (building) begin
      building    <= step != 4'd12;
      first_code  <= {code_end[11:0], 1'b0};
      first_index <= first_index + step_count;
      if (step != 4'd12) begin
        step <= step + 4'd1;
      end
    end
  end

  // Length L keeps code plus count in L+1 bits, which is exact for any
  // code whose Kraft sum is at most 1.
  for (genvar l = 1; l <= 12; l++) begin : g_length
    logic [l:0] limit;
    logic [7:0] offset;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        limit  <= '0;
        offset <= '0;
      end else if (building && step == 4'(l)) begin
        limit  <= code_end[l:0];
        offset <= first_index[7:0] - first_code[7:0];
      end
    end

    assign limit_codes[13*(l-1) +: 13] = 13'(limit);
    assign index_offsets[8*(l-1) +: 8] = offset;
  end

  // --------------------------------------------------------------------------
  // Symbol writes to every lane, reads from lane 0
  // --------------------------------------------------------------------------

  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write   <= 1'b0;
      table_read    <= 1'b0;
      table_address <= '0;
      table_symbol  <= '0;
      read_pending  <= 1'b0;
      sym_rd_done   <= 1'b0;
      sym_rd_symbol <= '0;
    end else begin
      table_write  <= sym_wr_valid;
      table_read   <= sym_rd_valid;
      read_pending <= table_read;
      sym_rd_done  <= read_pending;
      if (sym_wr_valid) begin
        table_address <= sym_wr_index;
        table_symbol  <= sym_wr_symbol;
      end else if (sym_rd_valid) begin
        table_address <= sym_rd_index;
      end
      if (read_pending) begin
        sym_rd_symbol <= table_read_symbol;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_symbol_access: assert (!(sym_wr_valid && sym_rd_valid));
    end
  end

endmodule
