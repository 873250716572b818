// ============================================================================
// peach_xip.sv
// Compressed execute-in-place flash cache, top level
// ============================================================================

module peach_xip #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         port0_arvalid,
  output logic         port0_arready,
  input  logic [3:0]   port0_arid,
  input  logic [25:0]  port0_araddr,
  input  logic [7:0]   port0_arlen,
  input  logic [2:0]   port0_arsize,
  input  logic [1:0]   port0_arburst,
  output logic         port0_rvalid,
  input  logic         port0_rready,
  output logic [3:0]   port0_rid,
  output logic [127:0] port0_rdata,
  output logic [1:0]   port0_rresp,
  output logic         port0_rlast,

  input  logic         port1_arvalid,
  output logic         port1_arready,
  input  logic [3:0]   port1_arid,
  input  logic [25:0]  port1_araddr,
  input  logic [7:0]   port1_arlen,
  input  logic [2:0]   port1_arsize,
  input  logic [1:0]   port1_arburst,
  output logic         port1_rvalid,
  input  logic         port1_rready,
  output logic [3:0]   port1_rid,
  output logic [127:0] port1_rdata,
  output logic [1:0]   port1_rresp,
  output logic         port1_rlast,

  input  logic         port2_arvalid,
  output logic         port2_arready,
  input  logic [3:0]   port2_arid,
  input  logic [25:0]  port2_araddr,
  input  logic [7:0]   port2_arlen,
  input  logic [2:0]   port2_arsize,
  input  logic [1:0]   port2_arburst,
  output logic         port2_rvalid,
  input  logic         port2_rready,
  output logic [3:0]   port2_rid,
  output logic [127:0] port2_rdata,
  output logic [1:0]   port2_rresp,
  output logic         port2_rlast,

  input  logic         port3_arvalid,
  output logic         port3_arready,
  input  logic [3:0]   port3_arid,
  input  logic [25:0]  port3_araddr,
  input  logic [7:0]   port3_arlen,
  input  logic [2:0]   port3_arsize,
  input  logic [1:0]   port3_arburst,
  output logic         port3_rvalid,
  input  logic         port3_rready,
  output logic [3:0]   port3_rid,
  output logic [127:0] port3_rdata,
  output logic [1:0]   port3_rresp,
  output logic         port3_rlast,

  output logic         flash_req_valid,
  input  logic         flash_req_ready,
  output logic [25:0]  flash_req_addr,
  output logic [5:0]   flash_req_bytes,
  input  logic         flash_rsp_valid,
  output logic         flash_rsp_ready,
  input  logic [31:0]  flash_rsp_data,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (ring_rst_sync_n)
  );

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Core-side configuration
  // --------------------------------------------------------------------------

  logic         cfg_enable;
  logic [25:0]  cfg_table_base;
  logic [107:0] cfg_counts;
  logic         cfg_counts_load;
  logic         sym_wr_valid;
  logic [7:0]   sym_wr_index;
  logic [7:0]   sym_wr_symbol;
  logic         sym_rd_valid;
  logic [7:0]   sym_rd_index;
  logic         sym_rd_done;
  logic [7:0]   sym_rd_symbol;
  logic         inv_all;
  logic         cfg_hold;
  logic         core_ready;
  logic         core_busy;
  logic         sweep_busy;

  // --------------------------------------------------------------------------
  // Top glue
  // --------------------------------------------------------------------------

  logic [3:0]   port_busy;
  logic [1:0]   bank_sweep_busy;
  logic         fill_sweep_busy;
  logic         fill_busy;
  logic         accept_open;

  assign sweep_busy = (|bank_sweep_busy) | fill_sweep_busy;
  assign core_busy  = (|port_busy) | fill_busy;

  // The ready flops see this one cycle late, so the invalidate pulse closes the ports too
  assign accept_open = core_ready & !sweep_busy & !cfg_hold & !inv_all;

  // --------------------------------------------------------------------------
  // Host ports
  // --------------------------------------------------------------------------

  logic [3:0]         port_arready;
  logic [3:0]         lookup_valid;
  logic [3:0]         lookup_ready;
  logic [3:0][21:0]   lookup_beat;
  logic [3:0][2:0]    lookup_slot;
  logic [3:0]         result_valid;
  logic [3:0][2:0]    result_slot;
  logic [3:0][127:0]  result_data;

  logic               fwd_valid;
  logic [1:0]         fwd_port;
  logic [2:0]         fwd_slot;
  logic [127:0]       fwd_data;
  logic               fwd_error;

  host_port #(
    .PORT (0)
  ) u_port0 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .accept_open  (accept_open),
    .cfg_enable   (cfg_enable),
    .arvalid      (port0_arvalid),
    .arready      (port_arready[0]),
    .arid         (port0_arid),
    .araddr       (port0_araddr),
    .arlen        (port0_arlen),
    .arsize       (port0_arsize),
    .arburst      (port0_arburst),
    .rvalid       (port0_rvalid),
    .rready       (port0_rready),
    .rid          (port0_rid),
    .rdata        (port0_rdata),
    .rresp        (port0_rresp),
    .rlast        (port0_rlast),
    .lookup_valid (lookup_valid[0]),
    .lookup_ready (lookup_ready[0]),
    .lookup_beat  (lookup_beat[0]),
    .lookup_slot  (lookup_slot[0]),
    .result_valid (result_valid[0]),
    .result_slot  (result_slot[0]),
    .result_data  (result_data[0]),
    .fwd_valid    (fwd_valid),
    .fwd_port     (fwd_port),
    .fwd_slot     (fwd_slot),
    .fwd_data     (fwd_data),
    .fwd_error    (fwd_error),
    .busy         (port_busy[0])
  );

  host_port #(
    .PORT (1)
  ) u_port1 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .accept_open  (accept_open),
    .cfg_enable   (cfg_enable),
    .arvalid      (port1_arvalid),
    .arready      (port_arready[1]),
    .arid         (port1_arid),
    .araddr       (port1_araddr),
    .arlen        (port1_arlen),
    .arsize       (port1_arsize),
    .arburst      (port1_arburst),
    .rvalid       (port1_rvalid),
    .rready       (port1_rready),
    .rid          (port1_rid),
    .rdata        (port1_rdata),
    .rresp        (port1_rresp),
    .rlast        (port1_rlast),
    .lookup_valid (lookup_valid[1]),
    .lookup_ready (lookup_ready[1]),
    .lookup_beat  (lookup_beat[1]),
    .lookup_slot  (lookup_slot[1]),
    .result_valid (result_valid[1]),
    .result_slot  (result_slot[1]),
    .result_data  (result_data[1]),
    .fwd_valid    (fwd_valid),
    .fwd_port     (fwd_port),
    .fwd_slot     (fwd_slot),
    .fwd_data     (fwd_data),
    .fwd_error    (fwd_error),
    .busy         (port_busy[1])
  );

  host_port #(
    .PORT (2)
  ) u_port2 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .accept_open  (accept_open),
    .cfg_enable   (cfg_enable),
    .arvalid      (port2_arvalid),
    .arready      (port_arready[2]),
    .arid         (port2_arid),
    .araddr       (port2_araddr),
    .arlen        (port2_arlen),
    .arsize       (port2_arsize),
    .arburst      (port2_arburst),
    .rvalid       (port2_rvalid),
    .rready       (port2_rready),
    .rid          (port2_rid),
    .rdata        (port2_rdata),
    .rresp        (port2_rresp),
    .rlast        (port2_rlast),
    .lookup_valid (lookup_valid[2]),
    .lookup_ready (lookup_ready[2]),
    .lookup_beat  (lookup_beat[2]),
    .lookup_slot  (lookup_slot[2]),
    .result_valid (result_valid[2]),
    .result_slot  (result_slot[2]),
    .result_data  (result_data[2]),
    .fwd_valid    (fwd_valid),
    .fwd_port     (fwd_port),
    .fwd_slot     (fwd_slot),
    .fwd_data     (fwd_data),
    .fwd_error    (fwd_error),
    .busy         (port_busy[2])
  );

  host_port #(
    .PORT (3)
  ) u_port3 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .accept_open  (accept_open),
    .cfg_enable   (cfg_enable),
    .arvalid      (port3_arvalid),
    .arready      (port_arready[3]),
    .arid         (port3_arid),
    .araddr       (port3_araddr),
    .arlen        (port3_arlen),
    .arsize       (port3_arsize),
    .arburst      (port3_arburst),
    .rvalid       (port3_rvalid),
    .rready       (port3_rready),
    .rid          (port3_rid),
    .rdata        (port3_rdata),
    .rresp        (port3_rresp),
    .rlast        (port3_rlast),
    .lookup_valid (lookup_valid[3]),
    .lookup_ready (lookup_ready[3]),
    .lookup_beat  (lookup_beat[3]),
    .lookup_slot  (lookup_slot[3]),
    .result_valid (result_valid[3]),
    .result_slot  (result_slot[3]),
    .result_data  (result_data[3]),
    .fwd_valid    (fwd_valid),
    .fwd_port     (fwd_port),
    .fwd_slot     (fwd_slot),
    .fwd_data     (fwd_data),
    .fwd_error    (fwd_error),
    .busy         (port_busy[3])
  );

  // No AR is taken on the edge at which a core reset asserts
  assign port0_arready = port_arready[0] & core_rst_sync_n;
  assign port1_arready = port_arready[1] & core_rst_sync_n;
  assign port2_arready = port_arready[2] & core_rst_sync_n;
  assign port3_arready = port_arready[3] & core_rst_sync_n;

  // --------------------------------------------------------------------------
  // Crossbar and banks
  // --------------------------------------------------------------------------

  logic               lookup_pending;
  logic [1:0]         bank_ready;
  logic [1:0]         request_valid;
  logic [1:0][7:0]    request_set;
  logic [1:0][12:0]   request_tag;
  logic [1:0][1:0]    request_port;
  logic [1:0][2:0]    request_slot;
  logic [1:0][3:0]    bank_result_target;
  logic [1:0][2:0]    bank_result_slot;
  logic [1:0][127:0]  bank_result_data;
  logic [1:0]         bank_miss_valid;
  logic [1:0][1:0]    bank_miss_port;
  logic [1:0][2:0]    bank_miss_slot;
  logic [1:0][20:0]   bank_miss_line;

  logic               inst_valid;
  logic [7:0]         inst_set;
  logic [12:0]        inst_tag;
  logic [255:0]       inst_data;
  logic [1:0]         replace_counter;
  logic [1:0]         bank_inst_accept;
  logic [1:0]         bank_inst_written;

  bank_crossbar u_crossbar (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .lookup_valid        (lookup_valid),
    .lookup_ready        (lookup_ready),
    .lookup_pending      (lookup_pending),
    .lookup_beat         (lookup_beat),
    .lookup_slot         (lookup_slot),
    .bank_ready          (bank_ready),
    .request_valid       (request_valid),
    .request_set         (request_set),
    .request_tag         (request_tag),
    .request_port        (request_port),
    .request_slot        (request_slot),
    .bank_result_target  (bank_result_target),
    .bank_result_slot    (bank_result_slot),
    .bank_result_data    (bank_result_data),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .result_data         (result_data)
  );

  cache_bank u_bank0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid[0]),
    .request_set     (request_set[0]),
    .request_tag     (request_tag[0]),
    .request_port    (request_port[0]),
    .request_slot    (request_slot[0]),
    .request_ready   (bank_ready[0]),
    .lookup_wanted   (lookup_pending),
    .result_target   (bank_result_target[0]),
    .result_slot     (bank_result_slot[0]),
    .result_data     (bank_result_data[0]),
    .miss_valid      (bank_miss_valid[0]),
    .miss_port       (bank_miss_port[0]),
    .miss_slot       (bank_miss_slot[0]),
    .miss_line       (bank_miss_line[0]),
    .inst_valid      (inst_valid),
    .inst_set        (inst_set),
    .inst_tag        (inst_tag),
    .inst_data       (inst_data[127:0]),
    .replace_counter (replace_counter),
    .inst_accept     (bank_inst_accept[0]),
    .inst_written    (bank_inst_written[0]),
    .inv_all         (inv_all),
    .sweep_busy      (bank_sweep_busy[0])
  );

  cache_bank u_bank1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid[1]),
    .request_set     (request_set[1]),
    .request_tag     (request_tag[1]),
    .request_port    (request_port[1]),
    .request_slot    (request_slot[1]),
    .request_ready   (bank_ready[1]),
    .lookup_wanted   (lookup_pending),
    .result_target   (bank_result_target[1]),
    .result_slot     (bank_result_slot[1]),
    .result_data     (bank_result_data[1]),
    .miss_valid      (bank_miss_valid[1]),
    .miss_port       (bank_miss_port[1]),
    .miss_slot       (bank_miss_slot[1]),
    .miss_line       (bank_miss_line[1]),
    .inst_valid      (inst_valid),
    .inst_set        (inst_set),
    .inst_tag        (inst_tag),
    .inst_data       (inst_data[255:128]),
    .replace_counter (replace_counter),
    .inst_accept     (bank_inst_accept[1]),
    .inst_written    (bank_inst_written[1]),
    .inv_all         (inv_all),
    .sweep_busy      (bank_sweep_busy[1])
  );

  // Both banks see the same installs and sweeps, so bank 0 speaks for the pair
  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) bank_inst_accept[0] == bank_inst_accept[1]);
  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) bank_inst_written[0] == bank_inst_written[1]);

  // --------------------------------------------------------------------------
  // Fill engine
  // --------------------------------------------------------------------------

  logic fill_flash_rsp_ready;

  fill_engine #(
    .LANES (LANES)
  ) u_fill_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .bank0_miss_valid (bank_miss_valid[0]),
    .bank0_miss_port  (bank_miss_port[0]),
    .bank0_miss_slot  (bank_miss_slot[0]),
    .bank0_miss_line  (bank_miss_line[0]),
    .bank1_miss_valid (bank_miss_valid[1]),
    .bank1_miss_port  (bank_miss_port[1]),
    .bank1_miss_slot  (bank_miss_slot[1]),
    .bank1_miss_line  (bank_miss_line[1]),
    .fwd_valid        (fwd_valid),
    .fwd_port         (fwd_port),
    .fwd_slot         (fwd_slot),
    .fwd_data         (fwd_data),
    .fwd_error        (fwd_error),
    .inst_valid       (inst_valid),
    .inst_set         (inst_set),
    .inst_tag         (inst_tag),
    .inst_data        (inst_data),
    .replace_counter  (replace_counter),
    .inst_accept      (bank_inst_accept[0]),
    .inst_written     (bank_inst_written[0]),
    .flash_req_valid  (flash_req_valid),
    .flash_req_ready  (flash_req_ready),
    .flash_req_addr   (flash_req_addr),
    .flash_req_bytes  (flash_req_bytes),
    .flash_rsp_valid  (flash_rsp_valid),
    .flash_rsp_ready  (fill_flash_rsp_ready),
    .flash_rsp_data   (flash_rsp_data),
    .cfg_enable       (cfg_enable),
    .cfg_table_base   (cfg_table_base),
    .cfg_counts       (cfg_counts),
    .cfg_counts_load  (cfg_counts_load),
    .sym_wr_valid     (sym_wr_valid),
    .sym_wr_index     (sym_wr_index),
    .sym_wr_symbol    (sym_wr_symbol),
    .sym_rd_valid     (sym_rd_valid),
    .sym_rd_index     (sym_rd_index),
    .sym_rd_done      (sym_rd_done),
    .sym_rd_symbol    (sym_rd_symbol),
    .inv_all          (inv_all),
    .sweep_busy       (fill_sweep_busy),
    .busy             (fill_busy)
  );

  // No flash word is taken on the edge at which a core reset asserts
  assign flash_rsp_ready = fill_flash_rsp_ready & core_rst_sync_n;

  // --------------------------------------------------------------------------
  // Ring node and configuration transfer
  // --------------------------------------------------------------------------

  logic        transfer_offer_valid;
  logic [1:0]  transfer_offer_kind;
  logic [7:0]  transfer_offer_index;
  logic [25:0] transfer_offer_value;
  logic        transfer_offer_taken;
  logic        transfer_busy;
  logic        symbol_read_done;
  logic [7:0]  symbol_read_data;
  logic        reload_start;
  logic        reload_armed;
  logic        status_core_ready;

  ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_sync_n),
    .ring_in_data         (ring_in_data),
    .ring_in_frame        (ring_in_frame),
    .ring_out_data        (ring_out_data),
    .ring_out_frame       (ring_out_frame),
    .offer_valid          (transfer_offer_valid),
    .offer_kind           (transfer_offer_kind),
    .offer_index          (transfer_offer_index),
    .offer_value          (transfer_offer_value),
    .offer_taken          (transfer_offer_taken),
    .transfer_busy        (transfer_busy),
    .symbol_read_done     (symbol_read_done),
    .symbol_read_data     (symbol_read_data),
    .reload_start         (reload_start),
    .reload_armed         (reload_armed),
    .status_core_ready    (status_core_ready)
  );

  config_sync u_config_sync (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_sync_n),
    .offer_valid          (transfer_offer_valid),
    .offer_kind           (transfer_offer_kind),
    .offer_index          (transfer_offer_index),
    .offer_value          (transfer_offer_value),
    .offer_taken          (transfer_offer_taken),
    .transfer_busy        (transfer_busy),
    .symbol_read_done     (symbol_read_done),
    .symbol_read_data     (symbol_read_data),
    .reload_start         (reload_start),
    .reload_armed         (reload_armed),
    .status_core_ready    (status_core_ready),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .cfg_enable           (cfg_enable),
    .cfg_table_base       (cfg_table_base),
    .cfg_counts           (cfg_counts),
    .cfg_counts_load      (cfg_counts_load),
    .sym_wr_valid         (sym_wr_valid),
    .sym_wr_index         (sym_wr_index),
    .sym_wr_symbol        (sym_wr_symbol),
    .sym_rd_valid         (sym_rd_valid),
    .sym_rd_index         (sym_rd_index),
    .sym_rd_done          (sym_rd_done),
    .sym_rd_symbol        (sym_rd_symbol),
    .inv_all              (inv_all),
    .cfg_hold             (cfg_hold),
    .core_ready           (core_ready),
    .core_busy            (core_busy),
    .sweep_busy           (sweep_busy)
  );

endmodule
