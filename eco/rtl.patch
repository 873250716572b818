# ============================================================================
# rtl.patch
# Range invalidation change to the frozen RTL
# ============================================================================

diff -ruN a/rtl/cache_bank.sv b/rtl/cache_bank.sv
--- a/rtl/cache_bank.sv
+++ b/rtl/cache_bank.sv
@@ -3,7 +3,9 @@
 // One cache bank, tag copy and four data ways
 // ============================================================================
 
-module cache_bank (
+module cache_bank #(
+  parameter bit RANGE_COMPARE = 1'b0
+) (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
@@ -34,7 +36,18 @@
   output logic         inst_written,
 
   input  logic         inv_all,
-  output logic         sweep_busy
+  output logic         sweep_busy,
+
+  input  logic         range_pass_start,
+  input  logic [1:0][20:0] range_start,
+  input  logic [1:0][20:0] range_end,
+  input  logic [1:0]   range_enable,
+  input  logic [3:0]   clear_mask_in,
+  output logic [3:0]   clear_mask_out,
+  output logic         pass_busy,
+  output logic [7:0]   pass_set,
+  output logic         pass_read_valid,
+  output logic [63:0]  pass_read_word
 );
 
   localparam int WAYS = 4;
@@ -60,10 +73,11 @@
   logic [1:0]   install_counter;
   logic [127:0] install_data;
   logic         sweep_active;
+  logic         pass_active;
 
   // An install step gives way to waiting lookups for up to three cycles.
   // lookup_wanted is common to both banks, so they still step together.
-  assign accept_wanted = inst_valid & !sweep_active & !install_read & !install_compare & !install_held & !install_write;
+  assign accept_wanted = inst_valid & !sweep_active & !pass_active & !install_read & !install_compare & !install_held & !install_write;
   assign write_wanted  = install_compare | install_held;
   assign step_wanted   = accept_wanted | write_wanted;
   assign install_due   = install_wait == 2'd3;
@@ -106,7 +120,7 @@
   // Lookups are held off in the cycle before each install macro access.
   // Without a waiting lookup there is no grant to hold off, so only a due
   // step needs the bank, and the ready comes from registers alone.
-  assign request_ready = !sweep_active & !inv_all & !install_due;
+  assign request_ready = !sweep_active & !pass_active & !inv_all & !install_due;
 
   // --------------------------------------------------------------------------
   // Sweep
@@ -118,6 +132,8 @@
   assign sweep_write = sweep_active & !install_read & !install_write;
   assign sweep_busy  = sweep_active;
 
+  logic         pass_step;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sweep_active <= 1'b1;
@@ -128,6 +144,44 @@
     end else if (sweep_write) begin
       sweep_active <= sweep_index != 8'hff;
       sweep_index  <= sweep_index + 8'd1;
+    end else if (pass_step) begin
+      sweep_index  <= sweep_index + 8'd2;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Invalidation pass
+  // --------------------------------------------------------------------------
+
+  // Sets go in pairs over four cycles: read even, read odd, write even,
+  // write odd. The sweep's counter, which every sweep and pass leaves at 0,
+  // holds the even set of the pair.
+  logic [1:0]   pass_phase;
+  logic         pass_capture;
+  logic         pass_write;
+  logic [7:0]   pass_address;
+  logic [7:0]   sweep_address;
+  logic [3:0]   applied_mask;
+  logic [63:0]  clear_word;
+
+  assign pass_capture  = pass_active & (pass_phase[0] ^ pass_phase[1]);
+  assign pass_write    = pass_active & pass_phase[1];
+  assign pass_step     = pass_active & (pass_phase == 2'd3);
+  assign pass_address  = {sweep_index[7:1], pass_phase[0]};
+  assign sweep_address = pass_active ? pass_address : sweep_index;
+  assign pass_busy     = pass_active;
+  assign pass_set      = pass_address;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pass_active <= 1'b0;
+      pass_phase  <= '0;
+    end else if (range_pass_start) begin
+      pass_active <= 1'b1;
+      pass_phase  <= '0;
+    end else if (pass_active) begin
+      pass_active <= !(pass_step & (sweep_index == 8'hfe));
+      pass_phase  <= pass_phase + 2'd1;
     end
   end
 
@@ -187,10 +241,10 @@
   logic [7:0]   data_address;
   logic [127:0] way_data [WAYS];
 
-  assign tag_enable     = lookup_valid | install_read | install_write | sweep_write;
-  assign tag_write      = install_write | sweep_write;
-  assign tag_address    = (install_read | install_write) ? install_set : (sweep_active ? sweep_index : lookup_set);
-  assign tag_write_data = {64{install_write}} & written_word;
+  assign tag_enable     = lookup_valid | install_read | install_write | sweep_write | pass_active;
+  assign tag_write      = install_write | sweep_write | pass_write;
+  assign tag_address    = (install_read | install_write) ? install_set : ((sweep_active | pass_active) ? sweep_address : lookup_set);
+  assign tag_write_data = {64{install_write | pass_write}} & written_word & ~clear_word;
 
   sram_256x64 u_tag_ram (
     .clk        (clk),
@@ -261,19 +315,72 @@
     end
   end
 
+  // The pass holds its word in the install's register, which is idle then
   clock_gate u_write_gate (
     .clk       (clk),
-    .enable    (install_compare),
+    .enable    (install_compare | pass_capture),
     .scan_en   (scan_en),
     .gated_clk (write_clk)
   );
 
   always_ff @(posedge write_clk) begin
-    written_word <= chosen_word;
+    written_word <= pass_capture ? tag_word : chosen_word;
     written_way  <= chosen_way;
   end
 
   // --------------------------------------------------------------------------
+  // Range compare and clear mask
+  // --------------------------------------------------------------------------
+
+  // Both tag copies hold the same line in the same way, so bank 0 alone
+  // compares, and bank 1 clears the ways that bank 0's mask names.
+  if (RANGE_COMPARE) begin : g_range_compare
+    logic [WAYS-1:0] covered;
+    logic [WAYS-1:0] clear_mask;
+    logic [20:0]     line_address [WAYS];
+    logic [7:0]      read_set;
+
+    assign read_set = {sweep_index[7:1], pass_phase[1]};
+
+    always_comb begin
+      for (int w = 0; w < WAYS; w++) begin
+        line_address[w] = {tag_word[16*w +: 13], read_set};
+        covered[w]      = 1'b0;
+        for (int n = 0; n < 2; n++) begin
+          if (range_enable[n] && (line_address[w] >= range_start[n]) && (line_address[w] <= range_end[n])) begin
+            covered[w] = 1'b1;
+          end
+        end
+        covered[w] = covered[w] & tag_word[16*w+15];
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        clear_mask <= '0;
+      end else if (pass_capture) begin
+        clear_mask <= covered;
+      end
+    end
+
+    assign applied_mask   = clear_mask;
+    assign clear_mask_out = clear_mask;
+  end else begin : g_range_follow
+    assign applied_mask   = clear_mask_in;
+    assign clear_mask_out = '0;
+  end
+
+  always_comb begin
+    clear_word = '0;
+    for (int w = 0; w < WAYS; w++) begin
+      clear_word[16*w+15] = pass_write & applied_mask[w];
+    end
+  end
+
+  assign pass_read_valid = pass_capture;
+  assign pass_read_word  = tag_word;
+
+  // --------------------------------------------------------------------------
   // Tag compare and output register
   // --------------------------------------------------------------------------
 
@@ -316,4 +423,15 @@
 
   assign miss_slot = result_slot;
 
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      pass_from_set_zero: assert (!(range_pass_start && (sweep_index != 8'd0)));
+      pass_alone: assert (!(pass_active && (sweep_active || lookup_valid || install_read || install_compare || install_held || install_write || inst_valid)));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -24,6 +24,10 @@
   output logic [25:0]  cfg_table_base,
   output logic [107:0] cfg_counts,
   output logic         cfg_counts_load,
+  output logic [1:0][20:0] cfg_range_start,
+  output logic [1:0][20:0] cfg_range_end,
+  output logic [1:0]   cfg_range_enable,
+  output logic         range_pass_start,
   output logic         sym_wr_valid,
   output logic [7:0]   sym_wr_index,
   output logic [7:0]   sym_wr_symbol,
@@ -35,7 +39,8 @@
   output logic         cfg_hold,
   output logic         core_ready,
   input  logic         core_busy,
-  input  logic         sweep_busy
+  input  logic         sweep_busy,
+  input  logic         pass_busy
 );
 
   localparam logic [1:0] KIND_REGISTER     = 2'd0;
@@ -43,6 +48,8 @@
   localparam logic [1:0] KIND_SYMBOL_READ  = 2'd2;
   localparam logic [1:0] KIND_RELOAD_DONE  = 2'd3;
 
+  localparam logic [7:0] ADDRESS_RANGE_CONTROL = 8'h14;
+
   typedef enum logic [1:0] {
     CORE_IDLE,
     CORE_HOLD,
@@ -169,6 +176,8 @@
   logic        request_lost;
   logic        apply_now;
   logic        apply_invalidate;
+  logic        apply_arm;
+  logic        pass_waiting;
   logic        apply_complete;
 
   // A write is applied after four samples of core_busy low in a row, taken
@@ -179,13 +188,19 @@
   // aborts the write.
   assign apply_now = (core_state == CORE_HOLD) & request_synced & !busy_sampled & (hold_quiet == 2'd3);
   assign apply_invalidate = (capture_kind == KIND_REGISTER) & (capture_index == 8'd0) & capture_value[1];
+  assign apply_arm = (capture_kind == KIND_REGISTER) & (capture_index == ADDRESS_RANGE_CONTROL) & capture_value[2] & (|capture_value[1:0]);
 
+  // An arm item completes only when its pass has ended. The pass busy rises
+  // in the cycle after the start pulse, so the pulse and the wait before it
+  // keep the item open until then.
   always_comb begin
     apply_complete = 1'b1;
     if (capture_kind == KIND_SYMBOL_READ) begin
       apply_complete = sym_rd_done;
     end else if (apply_invalidate) begin
       apply_complete = sweep_busy;
+    end else if (apply_arm) begin
+      apply_complete = !pass_waiting & !range_pass_start & !pass_busy;
     end
   end
 
@@ -276,6 +291,9 @@
       cfg_table_base <= 26'd0;
       cfg_counts <= 108'd0;
       cfg_counts_load <= 1'b0;
+      cfg_range_start <= '0;
+      cfg_range_end <= '0;
+      cfg_range_enable <= 2'd0;
       sym_wr_valid <= 1'b0;
       sym_rd_valid <= 1'b0;
       inv_all <= 1'b0;
@@ -292,6 +310,17 @@
         end
       end
       cfg_counts_load <= apply_register & (capture_index >= 8'd2) & (capture_index <= 8'd13);
+      for (int n = 0; n < 2; n++) begin
+        if (apply_register & (capture_index == 8'(16 + 2 * n))) begin
+          cfg_range_start[n] <= capture_value[25:5];
+        end
+        if (apply_register & (capture_index == 8'(17 + 2 * n))) begin
+          cfg_range_end[n] <= capture_value[25:5];
+        end
+      end
+      if (apply_register & (capture_index == ADDRESS_RANGE_CONTROL)) begin
+        cfg_range_enable <= capture_value[1:0];
+      end
       sym_wr_valid <= apply_now & (capture_kind == KIND_SYMBOL_WRITE);
       sym_rd_valid <= apply_now & (capture_kind == KIND_SYMBOL_READ);
       inv_all <= apply_register & apply_invalidate;
@@ -312,6 +341,26 @@
   assign sym_rd_index = capture_index;
 
   // --------------------------------------------------------------------------
+  // Pass start
+  // --------------------------------------------------------------------------
+
+  // A pass waits for a running sweep, which only a core reset or an
+  // invalidate all can have started.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      pass_waiting <= 1'b0;
+      range_pass_start <= 1'b0;
+    end else begin
+      range_pass_start <= pass_waiting & !sweep_busy;
+      if (apply_register & apply_arm) begin
+        pass_waiting <= 1'b1;
+      end else if (!sweep_busy) begin
+        pass_waiting <= 1'b0;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Reload after reset
   // --------------------------------------------------------------------------
 
@@ -336,7 +385,18 @@
       end else if ((settle == 2'd3) & !core_ready & !reload_echo_synced) begin
         reload_request <= 1'b1;
       end
-      status_ready <= core_ready & !sweep_busy;
+      status_ready <= core_ready & !sweep_busy & !pass_busy;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst_n) begin
+      pass_not_in_sweep: assert (!(range_pass_start && sweep_busy));
+      pass_item_open: assert (!(pass_busy && (core_state != CORE_APPLY)));
     end
   end
 
diff -ruN a/rtl/fill_engine.sv b/rtl/fill_engine.sv
--- a/rtl/fill_engine.sv
+++ b/rtl/fill_engine.sv
@@ -54,7 +54,14 @@
   output logic [7:0]   sym_rd_symbol,
   input  logic         inv_all,
   output logic         sweep_busy,
-  output logic         busy
+  output logic         busy,
+
+  input  logic         range_pass_start,
+  input  logic [1:0][20:0] range_start,
+  input  logic [1:0][20:0] range_end,
+  input  logic [1:0]   range_enable,
+  output logic         pass_busy,
+  output logic [7:0]   pass_set
 );
 
   // --------------------------------------------------------------------------
@@ -198,7 +205,13 @@
     .entry_error_buffer (entry_error_buffer),
     .inv_all            (inv_all),
     .sweep_busy         (sweep_busy),
-    .busy               (offset_busy)
+    .busy               (offset_busy),
+    .range_pass_start   (range_pass_start),
+    .range_start        (range_start),
+    .range_end          (range_end),
+    .range_enable       (range_enable),
+    .pass_busy          (pass_busy),
+    .pass_set           (pass_set)
   );
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/offset_cache.sv b/rtl/offset_cache.sv
--- a/rtl/offset_cache.sv
+++ b/rtl/offset_cache.sv
@@ -34,7 +34,14 @@
 
   input  logic         inv_all,
   output logic         sweep_busy,
-  output logic         busy
+  output logic         busy,
+
+  input  logic         range_pass_start,
+  input  logic [1:0][20:0] range_start,
+  input  logic [1:0][20:0] range_end,
+  input  logic [1:0]   range_enable,
+  output logic         pass_busy,
+  output logic [7:0]   pass_set
 );
 
   typedef enum logic [2:0] {
@@ -52,6 +59,11 @@
 
   logic        sweep_active;
   logic [7:0]  sweep_index;
+  logic        pass_active;
+  logic [1:0]  pass_phase;
+  logic        pass_capture;
+  logic        pass_write;
+  logic        pass_step;
   logic        fetch_pending;
   logic        arrived;
   logic        parked;
@@ -79,9 +91,9 @@
   // In IDLE the sweep goes first, then an arrived entry, then a parked
   // lookup, then a new one.
   assign sweep_write  = (state == IDLE) & sweep_active;
-  assign install      = (state == IDLE) & ~sweep_active & arrived;
-  assign replay       = (state == IDLE) & ~sweep_active & ~arrived & parked;
-  assign lookup_ready = (state == IDLE) & ~sweep_active & ~arrived & ~parked;
+  assign install      = (state == IDLE) & ~sweep_active & ~pass_active & arrived;
+  assign replay       = (state == IDLE) & ~sweep_active & ~pass_active & ~arrived & parked;
+  assign lookup_ready = (state == IDLE) & ~sweep_active & ~pass_active & ~arrived & ~parked;
   assign accept       = lookup_valid & lookup_ready;
 
   always_ff @(posedge clk) begin
@@ -142,12 +154,44 @@
     end else if (sweep_write) begin
       sweep_active <= sweep_index != 8'hff;
       sweep_index  <= sweep_index + 8'd1;
+    end else if (pass_step) begin
+      sweep_index  <= sweep_index + 8'd2;
     end
   end
 
   assign sweep_busy = sweep_active;
 
   // --------------------------------------------------------------------------
+  // Invalidation pass
+  // --------------------------------------------------------------------------
+
+  // The pass runs in lock step with the banks' passes, in the same order of
+  // read even, read odd, write even, write odd set.
+  logic [7:0] pass_address;
+  logic [7:0] read_set;
+
+  assign pass_capture = pass_active & (pass_phase[0] ^ pass_phase[1]);
+  assign pass_write   = pass_active & pass_phase[1];
+  assign pass_step    = pass_active & (pass_phase == 2'd3);
+  assign pass_address = {sweep_index[7:1], pass_phase[0]};
+  assign read_set     = {sweep_index[7:1], pass_phase[1]};
+  assign pass_busy    = pass_active;
+  assign pass_set     = pass_address;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pass_active <= 1'b0;
+      pass_phase  <= '0;
+    end else if (range_pass_start) begin
+      pass_active <= 1'b1;
+      pass_phase  <= '0;
+    end else if (pass_active) begin
+      pass_active <= !(pass_step & (sweep_index == 8'hfe));
+      pass_phase  <= pass_phase + 2'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Macros
   // --------------------------------------------------------------------------
 
@@ -166,12 +210,18 @@
   assign owner_tag     = owner_line[20:10];
   assign install_word  = owner_way ? {5'b10000, owner_tag, owner_word[15:0]} : {owner_word[31:16], 5'b10000, owner_tag};
 
+  logic [31:0] pass_word;
+  logic [31:0] clear_word;
+  logic [31:0] cleared_word;
+
+  assign cleared_word = pass_word & ~clear_word;
+
   sram_256x32 u_offset_tag_ram (
     .clk        (clk),
-    .enable     (read | install | sweep_write),
-    .write      (install | sweep_write),
-    .address    (sweep_write ? sweep_index : (install ? install_index : lookup_index)),
-    .write_data (sweep_write ? 32'd0 : install_word),
+    .enable     (read | install | sweep_write | pass_active),
+    .write      (install | sweep_write | pass_write),
+    .address    (sweep_write ? sweep_index : (pass_active ? pass_address : (install ? install_index : lookup_index))),
+    .write_data (sweep_write ? 32'd0 : (pass_write ? cleared_word : install_word)),
     .read_data  (tag_word)
   );
 
@@ -224,6 +274,63 @@
   assign chosen_way = ~tag_word[15] ? 1'b0 : (~tag_word[31] ? 1'b1 : victim);
 
   // --------------------------------------------------------------------------
+  // Group compare and clear mask
+  // --------------------------------------------------------------------------
+
+  // An empty range whose bounds lie in one group would still match that
+  // group, so each range also needs start <= end.
+  logic [1:0]  range_filled;
+  logic [1:0]  covered;
+  logic [1:0]  clear_mask;
+  logic [18:0] group [2];
+  logic        pass_clk;
+
+  always_comb begin
+    for (int n = 0; n < 2; n++) begin
+      range_filled[n] = range_enable[n] & (range_start[n] <= range_end[n]);
+    end
+  end
+
+  always_comb begin
+    for (int w = 0; w < 2; w++) begin
+      group[w]   = {tag_word[16*w +: 11], read_set};
+      covered[w] = 1'b0;
+      for (int n = 0; n < 2; n++) begin
+        if (range_filled[n] && (group[w] >= range_start[n][20:2]) && (group[w] <= range_end[n][20:2])) begin
+          covered[w] = 1'b1;
+        end
+      end
+      covered[w] = covered[w] & tag_word[16*w+15];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_mask <= '0;
+    end else if (pass_capture) begin
+      clear_mask <= covered;
+    end
+  end
+
+  always_comb begin
+    clear_word = '0;
+    for (int w = 0; w < 2; w++) begin
+      clear_word[16*w+15] = clear_mask[w];
+    end
+  end
+
+  clock_gate u_pass_gate (
+    .clk       (clk),
+    .enable    (pass_capture),
+    .scan_en   (scan_en),
+    .gated_clk (pass_clk)
+  );
+
+  always_ff @(posedge pass_clk) begin
+    pass_word <= tag_word;
+  end
+
+  // --------------------------------------------------------------------------
   // Entry fetch, one at a time
   // --------------------------------------------------------------------------
 
@@ -379,6 +486,8 @@
     if (rst_n) begin
       entry_was_fetched: assert (!entry_valid || (fetch_pending && !arrived));
       park_once: assert (!(miss && fetch_pending && parked));
+      pass_alone: assert (!(pass_active && ((state != IDLE) || sweep_active || fetch_pending || arrived || parked)));
+      pass_from_set_zero: assert (!(range_pass_start && (sweep_index != 8'd0)));
     end
   end
 
diff -ruN a/rtl/peach_xip.sv b/rtl/peach_xip.sv
--- a/rtl/peach_xip.sv
+++ b/rtl/peach_xip.sv
@@ -130,6 +130,12 @@
   logic         core_busy;
   logic         sweep_busy;
 
+  logic [1:0][20:0] cfg_range_start;
+  logic [1:0][20:0] cfg_range_end;
+  logic [1:0]   cfg_range_enable;
+  logic         range_pass_start;
+  logic         pass_busy;
+
   // --------------------------------------------------------------------------
   // Top glue
   // --------------------------------------------------------------------------
@@ -138,13 +144,16 @@
   logic [1:0]   bank_sweep_busy;
   logic         fill_sweep_busy;
   logic         fill_busy;
+  logic [1:0]   bank_pass_busy;
+  logic         fill_pass_busy;
   logic         accept_open;
 
   assign sweep_busy = (|bank_sweep_busy) | fill_sweep_busy;
+  assign pass_busy  = (|bank_pass_busy) | fill_pass_busy;
   assign core_busy  = (|port_busy) | fill_busy;
 
   // The ready flops see this one cycle late, so the invalidate pulse closes the ports too
-  assign accept_open = core_ready & !sweep_busy & !cfg_hold & !inv_all;
+  assign accept_open = core_ready & !sweep_busy & !pass_busy & !cfg_hold & !inv_all;
 
   // --------------------------------------------------------------------------
   // Host ports
@@ -341,6 +350,10 @@
   logic [1:0]         replace_counter;
   logic [1:0]         bank_inst_accept;
   logic [1:0]         bank_inst_written;
+  logic [3:0]         clear_mask;
+  logic [1:0][7:0]    bank_pass_set;
+  logic [1:0]         bank_pass_read_valid;
+  logic [1:0][63:0]   bank_pass_read_word;
 
   bank_crossbar u_crossbar (
     .clk                 (core_clk),
@@ -364,7 +377,9 @@
     .result_data         (result_data)
   );
 
-  cache_bank u_bank0 (
+  cache_bank #(
+    .RANGE_COMPARE (1'b1)
+  ) u_bank0 (
     .clk             (core_clk),
     .rst_n           (core_rst_sync_n),
     .scan_en         (scan_en),
@@ -390,7 +405,17 @@
     .inst_accept     (bank_inst_accept[0]),
     .inst_written    (bank_inst_written[0]),
     .inv_all         (inv_all),
-    .sweep_busy      (bank_sweep_busy[0])
+    .sweep_busy      (bank_sweep_busy[0]),
+    .range_pass_start(range_pass_start),
+    .range_start     (cfg_range_start),
+    .range_end       (cfg_range_end),
+    .range_enable    (cfg_range_enable),
+    .clear_mask_in   (4'd0),
+    .clear_mask_out  (clear_mask),
+    .pass_busy       (bank_pass_busy[0]),
+    .pass_set        (bank_pass_set[0]),
+    .pass_read_valid (bank_pass_read_valid[0]),
+    .pass_read_word  (bank_pass_read_word[0])
   );
 
   cache_bank u_bank1 (
@@ -419,18 +444,35 @@
     .inst_accept     (bank_inst_accept[1]),
     .inst_written    (bank_inst_written[1]),
     .inv_all         (inv_all),
-    .sweep_busy      (bank_sweep_busy[1])
+    .sweep_busy      (bank_sweep_busy[1]),
+    .range_pass_start(range_pass_start),
+    .range_start     ('0),
+    .range_end       ('0),
+    .range_enable    (2'd0),
+    .clear_mask_in   (clear_mask),
+    .clear_mask_out  (),
+    .pass_busy       (bank_pass_busy[1]),
+    .pass_set        (bank_pass_set[1]),
+    .pass_read_valid (bank_pass_read_valid[1]),
+    .pass_read_word  (bank_pass_read_word[1])
   );
 
   // Both banks see the same installs and sweeps, so bank 0 speaks for the pair
   assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) bank_inst_accept[0] == bank_inst_accept[1]);
   assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) bank_inst_written[0] == bank_inst_written[1]);
 
+  // The pass runs on both tag copies and the offset tags in lock step, with the block idle
+  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) (bank_pass_busy[0] == bank_pass_busy[1]) && (bank_pass_busy[0] == fill_pass_busy));
+  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) !pass_busy || ((bank_pass_set[0] == bank_pass_set[1]) && (bank_pass_set[0] == fill_pass_set)));
+  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) !bank_pass_read_valid[0] || (bank_pass_read_valid[1] && (bank_pass_read_word[0] == bank_pass_read_word[1])));
+  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) !(pass_busy && (core_busy || sweep_busy)));
+
   // --------------------------------------------------------------------------
   // Fill engine
   // --------------------------------------------------------------------------
 
-  logic fill_flash_rsp_ready;
+  logic       fill_flash_rsp_ready;
+  logic [7:0] fill_pass_set;
 
   fill_engine #(
     .LANES (LANES)
@@ -478,7 +520,13 @@
     .sym_rd_symbol    (sym_rd_symbol),
     .inv_all          (inv_all),
     .sweep_busy       (fill_sweep_busy),
-    .busy             (fill_busy)
+    .busy             (fill_busy),
+    .range_pass_start (range_pass_start),
+    .range_start      (cfg_range_start),
+    .range_end        (cfg_range_end),
+    .range_enable     (cfg_range_enable),
+    .pass_busy        (fill_pass_busy),
+    .pass_set         (fill_pass_set)
   );
 
   // No flash word is taken on the edge at which a core reset asserts
@@ -540,6 +588,10 @@
     .cfg_table_base       (cfg_table_base),
     .cfg_counts           (cfg_counts),
     .cfg_counts_load      (cfg_counts_load),
+    .cfg_range_start      (cfg_range_start),
+    .cfg_range_end        (cfg_range_end),
+    .cfg_range_enable     (cfg_range_enable),
+    .range_pass_start     (range_pass_start),
     .sym_wr_valid         (sym_wr_valid),
     .sym_wr_index         (sym_wr_index),
     .sym_wr_symbol        (sym_wr_symbol),
@@ -551,7 +603,8 @@
     .cfg_hold             (cfg_hold),
     .core_ready           (core_ready),
     .core_busy            (core_busy),
-    .sweep_busy           (sweep_busy)
+    .sweep_busy           (sweep_busy),
+    .pass_busy            (pass_busy)
   );
 
 endmodule
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -40,6 +40,8 @@
   localparam logic [7:0] ADDRESS_CONTROL    = 8'h00;
   localparam logic [7:0] ADDRESS_TABLE_BASE = 8'h01;
   localparam logic [7:0] ADDRESS_STATUS     = 8'h0E;
+  localparam logic [7:0] ADDRESS_RANGE      = 8'h10;
+  localparam logic [7:0] ADDRESS_RANGE_LAST = 8'h14;
 
   // CONTROL, TABLE_BASE and COUNT1..COUNT12 carry dirty flags
   localparam int REGISTERS = 14;
@@ -289,6 +291,61 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Range registers
+  // --------------------------------------------------------------------------
+
+  logic [1:0][20:0] range_start;
+  logic [1:0][20:0] range_end;
+  logic [1:0]       range_enable;
+  logic             range_arm;
+  logic [4:0]       range_dirty;
+  logic             range_write;
+  logic [2:0]       range_register;
+  logic             take_range_control;
+
+  assign range_write = do_register_write & (frame_address >= ADDRESS_RANGE) & (frame_address <= ADDRESS_RANGE_LAST);
+  assign range_register = frame_address[2:0];
+  assign take_range_control = take_register & (offer_index == ADDRESS_RANGE_LAST);
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      range_start <= '0;
+      range_end <= '0;
+      range_enable <= 2'd0;
+      range_arm <= 1'b0;
+      range_dirty <= '1;
+    end else begin
+      for (int n = 0; n < 2; n++) begin
+        if (range_write & (range_register == 3'(2 * n))) begin
+          range_start[n] <= frame_value[25:5];
+        end
+        if (range_write & (range_register == 3'(2 * n + 1))) begin
+          range_end[n] <= frame_value[25:5];
+        end
+      end
+      if (range_write & (range_register == 3'd4)) begin
+        range_enable <= frame_value[1:0];
+      end
+
+      // An arm not yet sent when a reload begins is dropped, because the
+      // core's reset sweep has already cleared every line and entry.
+      if (range_write & (range_register == 3'd4) & (|frame_value[1:0])) begin
+        range_arm <= 1'b1;
+      end else if (take_range_control | reload_start) begin
+        range_arm <= 1'b0;
+      end
+
+      for (int i = 0; i < 5; i++) begin
+        if (reload_start | (range_write & (range_register == 3'(i)))) begin
+          range_dirty[i] <= 1'b1;
+        end else if (take_register & (offer_index == ADDRESS_RANGE + 8'(i))) begin
+          range_dirty[i] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // sticky flags: symbol overrun, dropped frame, dropped read
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -314,8 +371,9 @@
 
   logic        config_pending;
   logic [25:0] register_view [16];
+  logic [25:0] range_view;
 
-  assign config_pending = (|dirty) | symbol_pending | transfer_busy;
+  assign config_pending = (|dirty) | (|range_dirty) | symbol_pending | transfer_busy;
 
   always_comb begin
     register_view[0] = {25'd0, control_enable};
@@ -327,6 +385,17 @@
     register_view[15] = 26'd0;
   end
 
+  always_comb begin
+    case (frame_address[2:0])
+      3'd0: range_view = {range_start[0], 5'd0};
+      3'd1: range_view = {range_end[0], 5'd0};
+      3'd2: range_view = {range_start[1], 5'd0};
+      3'd3: range_view = {range_end[1], 5'd0};
+      3'd4: range_view = {24'd0, range_enable};
+      default: range_view = 26'd0;
+    endcase
+  end
+
   // --------------------------------------------------------------------------
   // Transfer offer
   // --------------------------------------------------------------------------
@@ -337,6 +406,9 @@
   logic [3:0] dirty_index;
   logic       control_first;
   logic       table_dirty;
+  logic [2:0] range_index;
+
+  logic [25:0] range_value;
 
   assign control_first = dirty[0] & ~control_enable;
   assign table_dirty = |dirty[REGISTERS-1:1];
@@ -353,6 +425,28 @@
     end
   end
 
+  // The range registers follow COUNT12 in address order, so the bounds
+  // always reach the core ahead of RANGE_CONTROL and its arm flag.
+  always_comb begin
+    range_index = 3'd0;
+    for (int i = 4; i >= 0; i--) begin
+      if (range_dirty[i]) begin
+        range_index = 3'(i);
+      end
+    end
+  end
+
+  always_comb begin
+    case (range_index)
+      3'd0: range_value = {range_start[0], 5'd0};
+      3'd1: range_value = {range_end[0], 5'd0};
+      3'd2: range_value = {range_start[1], 5'd0};
+      3'd3: range_value = {range_end[1], 5'd0};
+      3'd4: range_value = {23'd0, range_arm, range_enable};
+      default: range_value = 26'd0;
+    endcase
+  end
+
   always_comb begin
     offer_valid = 1'b1;
     offer_kind = KIND_SYMBOL_READ;
@@ -365,6 +459,10 @@
       if (dirty_index == 4'd0) begin
         offer_value[1] = invalidate_pending;
       end
+    end else if (|range_dirty) begin
+      offer_kind = KIND_REGISTER;
+      offer_index = ADDRESS_RANGE + 8'(range_index);
+      offer_value = range_value;
     end else if (symbol_pending) begin
       offer_kind = KIND_SYMBOL_WRITE;
       offer_index = symbol_index;
@@ -408,6 +506,8 @@
             response_address <= frame_address;
             if (frame_address < 8'd16) begin
               response_data <= register_view[frame_address[3:0]];
+            end else if (frame_address[7:3] == ADDRESS_RANGE[7:3]) begin
+              response_data <= range_view;
             end else begin
               response_data <= 26'd0;
             end
