// ============================================================================
// fill_engine.sv
// Miss handling, flash fetch and Huffman decode
// ============================================================================

module fill_engine #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bank0_miss_valid,
  input  logic [1:0]   bank0_miss_port,
  input  logic [2:0]   bank0_miss_slot,
  input  logic [20:0]  bank0_miss_line,
  input  logic         bank1_miss_valid,
  input  logic [1:0]   bank1_miss_port,
  input  logic [2:0]   bank1_miss_slot,
  input  logic [20:0]  bank1_miss_line,

  output logic         fwd_valid,
  output logic [1:0]   fwd_port,
  output logic [2:0]   fwd_slot,
  output logic [127:0] fwd_data,
  output logic         fwd_error,

  output logic         inst_valid,
  output logic [7:0]   inst_set,
  output logic [12:0]  inst_tag,
  output logic [255:0] inst_data,
  output logic [1:0]   replace_counter,
  input  logic         inst_accept,
  input  logic         inst_written,

  output logic         flash_req_valid,
  input  logic         flash_req_ready,
  output logic [25:0]  flash_req_addr,
  output logic [5:0]   flash_req_bytes,
  input  logic         flash_rsp_valid,
  output logic         flash_rsp_ready,
  input  logic [31:0]  flash_rsp_data,

  input  logic         cfg_enable,
  input  logic [25:0]  cfg_table_base,
  input  logic [107:0] cfg_counts,
  input  logic         cfg_counts_load,
  input  logic         sym_wr_valid,
  input  logic [7:0]   sym_wr_index,
  input  logic [7:0]   sym_wr_symbol,
  input  logic         sym_rd_valid,
  input  logic [7:0]   sym_rd_index,
  output logic         sym_rd_done,
  output logic [7:0]   sym_rd_symbol,
  input  logic         inv_all,
  output logic         sweep_busy,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  logic         lookup_valid;
  logic         lookup_ready;
  logic [2:0]   lookup_buffer;
  logic [20:0]  lookup_line;
  logic         lookup_beat;

  logic         fetch_valid;
  logic         fetch_ready;
  logic [25:0]  fetch_addr;
  logic         entry_valid;
  logic [63:0]  entry_data;

  logic         record_valid;
  logic         record_ready;
  logic [25:0]  record_addr;
  logic [5:0]   record_bytes;
  logic [2:0]   record_buffer;
  logic         record_beat;

  logic         entry_error_valid;
  logic [2:0]   entry_error_buffer;
  logic         record_error_valid;
  logic [2:0]   record_error_buffer;

  logic [1:0]   stage_valid;
  logic [7:0]   stage_words;
  logic [11:0]  stage_bytes;
  logic [5:0]   stage_buffer;
  logic [1:0]   stage_beat;
  logic [575:0] stage_data;
  logic [1:0]   stage_release;

  logic [155:0] limit_codes;
  logic [95:0]  index_offsets;
  logic         table_busy;
  logic         table_write;
  logic         table_read;
  logic [7:0]   table_address;
  logic [7:0]   table_symbol;
  logic [7:0]   table_read_symbol;

  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      lane_load;
  logic [95:0]           load_bits;
  logic [3:0]            load_bytes;
  logic                  load_raw;
  logic [2:0]            load_buffer;
  logic [1:0]            load_quarter;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_error;
  logic [LANES*3-1:0]    lane_buffer;
  logic [LANES*2-1:0]    lane_quarter;
  logic [LANES*64-1:0]   lane_data;
  logic [LANES-1:0]      lane_busy;
  logic [LANES*8-1:0]    lane_read_symbol;

  logic         miss_busy;
  logic         offset_busy;
  logic         flash_busy;
  logic         parser_busy;

  // --------------------------------------------------------------------------
  // Miss unit
  // --------------------------------------------------------------------------

  miss_unit #(
    .LANES (LANES)
  ) u_miss_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .bank0_miss_valid    (bank0_miss_valid),
    .bank0_miss_port     (bank0_miss_port),
    .bank0_miss_slot     (bank0_miss_slot),
    .bank0_miss_line     (bank0_miss_line),
    .bank1_miss_valid    (bank1_miss_valid),
    .bank1_miss_port     (bank1_miss_port),
    .bank1_miss_slot     (bank1_miss_slot),
    .bank1_miss_line     (bank1_miss_line),
    .fwd_valid           (fwd_valid),
    .fwd_port            (fwd_port),
    .fwd_slot            (fwd_slot),
    .fwd_data            (fwd_data),
    .fwd_error           (fwd_error),
    .inst_valid          (inst_valid),
    .inst_set            (inst_set),
    .inst_tag            (inst_tag),
    .inst_data           (inst_data),
    .replace_counter     (replace_counter),
    .inst_accept         (inst_accept),
    .inst_written        (inst_written),
    .lookup_valid        (lookup_valid),
    .lookup_ready        (lookup_ready),
    .lookup_buffer       (lookup_buffer),
    .lookup_line         (lookup_line),
    .lookup_beat         (lookup_beat),
    .entry_error_valid   (entry_error_valid),
    .entry_error_buffer  (entry_error_buffer),
    .record_error_valid  (record_error_valid),
    .record_error_buffer (record_error_buffer),
    .lane_valid          (lane_valid),
    .lane_error          (lane_error),
    .lane_buffer         (lane_buffer),
    .lane_quarter        (lane_quarter),
    .lane_data           (lane_data),
    .busy                (miss_busy)
  );

  // --------------------------------------------------------------------------
  // Offset cache
  // --------------------------------------------------------------------------

  offset_cache u_offset_cache (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_table_base     (cfg_table_base),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_buffer      (lookup_buffer),
    .lookup_line        (lookup_line),
    .lookup_beat        (lookup_beat),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_addr         (fetch_addr),
    .entry_valid        (entry_valid),
    .entry_data         (entry_data),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_addr        (record_addr),
    .record_bytes       (record_bytes),
    .record_buffer      (record_buffer),
    .record_beat        (record_beat),
    .entry_error_valid  (entry_error_valid),
    .entry_error_buffer (entry_error_buffer),
    .inv_all            (inv_all),
    .sweep_busy         (sweep_busy),
    .busy               (offset_busy)
  );

  // --------------------------------------------------------------------------
  // Flash interface
  // --------------------------------------------------------------------------

  flash_interface u_flash_interface (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_addr      (fetch_addr),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_addr     (record_addr),
    .record_bytes    (record_bytes),
    .record_buffer   (record_buffer),
    .record_beat     (record_beat),
    .flash_req_valid (flash_req_valid),
    .flash_req_ready (flash_req_ready),
    .flash_req_addr  (flash_req_addr),
    .flash_req_bytes (flash_req_bytes),
    .flash_rsp_valid (flash_rsp_valid),
    .flash_rsp_ready (flash_rsp_ready),
    .flash_rsp_data  (flash_rsp_data),
    .stage_valid     (stage_valid),
    .stage_words     (stage_words),
    .stage_bytes     (stage_bytes),
    .stage_buffer    (stage_buffer),
    .stage_beat      (stage_beat),
    .stage_data      (stage_data),
    .stage_release   (stage_release),
    .busy            (flash_busy)
  );

  // --------------------------------------------------------------------------
  // Record parser
  // --------------------------------------------------------------------------

  record_parser #(
    .LANES (LANES)
  ) u_record_parser (
    .clk                 (clk),
    .rst_n               (rst_n),
    .stage_valid         (stage_valid),
    .stage_words         (stage_words),
    .stage_bytes         (stage_bytes),
    .stage_buffer        (stage_buffer),
    .stage_beat          (stage_beat),
    .stage_data          (stage_data),
    .stage_release       (stage_release),
    .table_busy          (table_busy),
    .lane_ready          (lane_ready),
    .lane_load           (lane_load),
    .load_bits           (load_bits),
    .load_bytes          (load_bytes),
    .load_raw            (load_raw),
    .load_buffer         (load_buffer),
    .load_quarter        (load_quarter),
    .record_error_valid  (record_error_valid),
    .record_error_buffer (record_error_buffer),
    .busy                (parser_busy)
  );

  // --------------------------------------------------------------------------
  // Code table and decode lanes
  // --------------------------------------------------------------------------

  code_table u_code_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_counts        (cfg_counts),
    .cfg_counts_load   (cfg_counts_load),
    .sym_wr_valid      (sym_wr_valid),
    .sym_wr_index      (sym_wr_index),
    .sym_wr_symbol     (sym_wr_symbol),
    .sym_rd_valid      (sym_rd_valid),
    .sym_rd_index      (sym_rd_index),
    .sym_rd_done       (sym_rd_done),
    .sym_rd_symbol     (sym_rd_symbol),
    .limit_codes       (limit_codes),
    .index_offsets     (index_offsets),
    .building          (table_busy),
    .table_write       (table_write),
    .table_read        (table_read),
    .table_address     (table_address),
    .table_symbol      (table_symbol),
    .table_read_symbol (table_read_symbol)
  );

  assign table_read_symbol = lane_read_symbol[7:0];

  // Writes go to every lane's table, reads only to lane 0's
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    decode_lane u_decode_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .load              (lane_load[l]),
      .load_bits         (load_bits),
      .load_bytes        (load_bytes),
      .load_raw          (load_raw),
      .load_buffer       (load_buffer),
      .load_quarter      (load_quarter),
      .load_ready        (lane_ready[l]),
      .limit_codes       (limit_codes),
      .index_offsets     (index_offsets),
      .table_enable      (table_write | ((l == 0) & table_read)),
      .table_write       (table_write),
      .table_address     (table_address),
      .table_symbol      (table_symbol),
      .table_read_symbol (lane_read_symbol[8*l +: 8]),
      .result_valid      (lane_valid[l]),
      .result_error      (lane_error[l]),
      .result_buffer     (lane_buffer[3*l +: 3]),
      .result_quarter    (lane_quarter[2*l +: 2]),
      .result_data       (lane_data[64*l +: 64]),
      .busy              (lane_busy[l])
    );
  end

  assign busy = miss_busy | offset_busy | flash_busy | parser_busy | table_busy | (|lane_busy);

endmodule
