diff -ruN a/tb/flash_model.sv b/tb/flash_model.sv
--- a/tb/flash_model.sv
+++ b/tb/flash_model.sv
@@ -101,6 +101,15 @@
       image[20'(address + 26'(k))] = value[8*k +: 8];
   endfunction
 
+  // A field update: only the bytes that the file lists change.
+  task automatic write_file(input string path);
+    $readmemh(path, image);
+  endtask
+
+  function automatic void write_byte(input logic [25:0] address, input logic [7:0] value);
+    image[address[19:0]] = value;
+  endfunction
+
   // Rate in core cycles between return words, chosen uniformly from low to high
   function automatic void set_rate(input int low, input int high, input int first_word, input int stall);
     gap_min             = low;
diff -ruN a/tb/peach_xip_tb.sv b/tb/peach_xip_tb.sv
--- a/tb/peach_xip_tb.sv
+++ b/tb/peach_xip_tb.sv
@@ -306,6 +306,7 @@
   logic [11:0] code [268];
   int          window_bytes = 0;
   int          window_lines = 0;
+  int          window1_bytes = 0;
   logic [25:0] table_base = '0;
   int          code_count = 0;
   string       case_name = "program";
@@ -326,7 +327,7 @@
     int           base;
     if (high_alias)
       address[25] = 1'b0;
-    if (int'(address) >= window_bytes)
+    if (int'(address) >= (second ? window1_bytes : window_bytes))
       return {2'd2, 128'd0};
     base = int'(address) & ~15;
     for (int k = 0; k < 16; k++)
@@ -505,6 +506,7 @@
     window_bytes = int'(params[1]);
     code_count   = int'(params[2]);
     window_lines = window_bytes / 32;
+    window1_bytes = window_bytes;
     if (window_bytes <= 0 || window_bytes > WINDOW_MAX || window_bytes % 128 != 0 || code_count > 256)
       abort($sformatf("case %s: unusable params.memh (window %0d bytes, %0d codes)", name,
                       window_bytes, code_count));
@@ -1225,9 +1227,11 @@
     expect_register(COUNT1 + 8'd11, 32'(code[11]));
     u_ring.write_register(CONTROL, 32'hffff_fffc);
     expect_register(CONTROL, 32'd0);
+    // Range registers keep their defined bits. The all-ones arm covers line
+    // 0x1fffff alone, which is never cached.
     for (int a = 8'h10; a <= 8'h17; a++) begin
       u_ring.write_register(8'(a), 32'hffff_ffff);
-      expect_register(8'(a), 32'd0);
+      expect_register(8'(a), a < 8'h14 ? 32'h03ff_ffe0 : (a == 8'h14 ? 32'd3 : 32'd0));
     end
     expect_register(STATUS, 32'h0000_0001);
 
@@ -2707,6 +2711,642 @@
   endtask
 
   // ==========================================================================
+  // Range invalidation: case files and monitors
+  // ==========================================================================
+  localparam logic [7:0] RANGE0_START  = 8'h10;
+  localparam logic [7:0] RANGE0_END    = 8'h11;
+  localparam logic [7:0] RANGE1_START  = 8'h12;
+  localparam logic [7:0] RANGE1_END    = 8'h13;
+  localparam logic [7:0] RANGE_CONTROL = 8'h14;
+  localparam int         STEPS         = 1024;
+  localparam int         PASS_MIN      = 512;
+  localparam int         PASS_MAX      = 530;
+  localparam int         REOPEN_MAX    = 2800;
+  localparam int         RELOAD_MAX    = 1800;
+
+  localparam logic [7:0] OP_END        = 8'h00;
+  localparam logic [7:0] OP_WRITE      = 8'h01;
+  localparam logic [7:0] OP_SETTLE     = 8'h02;
+  localparam logic [7:0] OP_READ       = 8'h03;
+  localparam logic [7:0] OP_UPDATE     = 8'h04;
+  localparam logic [7:0] OP_EXPECT     = 8'h05;
+  localparam logic [7:0] OP_CORE_RESET = 8'h06;
+  localparam logic [7:0] OP_RING_RESET = 8'h07;
+  localparam logic [7:0] OP_CONFIGURE  = 8'h08;
+
+  string       update_folder = "tests/cases/eco/update/";
+  string       range_name = "";
+  logic [63:0] script [STEPS];
+  logic [32:0] record_before [LINES_MAX];
+  bit          in_place [LINES_MAX];
+  bit          probe_miss [LINES_MAX];
+  int          probe_count [LINES_MAX];
+  int          pass_closed_max = 0;
+
+  // Stretches in which every port holds arready low, out of core reset
+  int closed_run = 0;
+  int closed_longest = 0;
+  int closed_longest_end = 0;
+  bit closed_start_busy = 0;
+  int open_run = 0;
+  int open_after_pass = -1;
+  bit after_pass = 0;
+
+  // OPEN_AFTER_PASS is the length of the open stretch that follows a
+  // closed one of pass length.
+  always @(posedge core_clk) begin
+    if (core_rst_n && arready[0] === 1'b0 && arready[1] === 1'b0 && arready[2] === 1'b0 &&
+        arready[3] === 1'b0) begin
+      if (closed_run == 0)
+        closed_start_busy = !port_idle(0);
+      if (after_pass && open_run > 0) begin
+        open_after_pass = open_run;
+        after_pass      = 0;
+      end
+      open_run   = 0;
+      closed_run = closed_run + 1;
+    end else begin
+      if (closed_run > closed_longest) begin
+        closed_longest     = closed_run;
+        closed_longest_end = int'(cycle);
+      end
+      if (closed_run >= PASS_MIN)
+        after_pass = 1;
+      closed_run = 0;
+      open_run   = open_run + 1;
+    end
+  end
+
+  function automatic void clear_closed();
+    closed_longest     = 0;
+    closed_longest_end = 0;
+    open_after_pass    = -1;
+    after_pass         = 0;
+  endfunction
+
+  task automatic wait_pass_running(input int cycles, input string what);
+    int waited;
+    waited = 0;
+    while (closed_run < cycles && waited < 20000) begin
+      @(posedge core_clk);
+      waited = waited + 1;
+    end
+    if (closed_run < cycles)
+      abort($sformatf("%s: the ports never stayed closed for %0d cycles after the arm", what, cycles));
+  endtask
+
+  task automatic load_update();
+    logic [31:0] update_params [3];
+    update_params[0] = '0;
+    update_params[1] = '0;
+    update_params[2] = '0;
+    $readmemh({update_folder, "params.memh"}, update_params);
+    window1_bytes = int'(update_params[1]);
+    if (update_params[0][25:0] != table_base || window1_bytes < window_bytes || window1_bytes > WINDOW_MAX ||
+        int'(update_params[2]) != code_count)
+      abort("the update case does not extend the program case");
+    for (int a = 0; a < WINDOW_MAX; a++)
+      image1[a] = 8'h00;
+    for (int l = 0; l < LINES_MAX; l++)
+      status1[l] = 8'hff;
+    $readmemh({update_folder, "window.memh"}, image1, 0, window1_bytes - 1);
+    $readmemh({update_folder, "lines.memh"}, status1, 0, window1_bytes / 32 - 1);
+    for (int l = 0; l < window1_bytes / 32; l++)
+      if (status1[l] != 8'h00 && status1[l] != 8'h02 && status1[l] != 8'h20 && status1[l] != 8'h22)
+        abort($sformatf("update line %0d has status %h", l, status1[l]));
+    for (int k = 0; k < STEPS; k++)
+      script[k] = '1;
+    $readmemh({update_folder, "script.memh"}, script);
+  endtask
+
+  function automatic bit line_changed(input int line);
+    for (int k = 0; k < 32; k++)
+      if (image0[32 * line + k] != image1[32 * line + k])
+        return 1;
+    return status0[line] != status1[line];
+  endfunction
+
+  // Program the new records and entries; a changed line whose record stays
+  // where it was is rewritten in place.
+  task automatic program_update();
+    for (int l = 0; l < window_lines; l++)
+      record_before[l] = record_of(l);
+    u_flash.write_file({update_folder, "update.memh"});
+    u_flash.map_records(table_base, window1_bytes / 128);
+    for (int l = 0; l < window_lines; l++)
+      in_place[l] = record_before[l][32] && record_of(l) == record_before[l] && line_changed(l);
+  endtask
+
+  // Old bytes back into a raw record that was rewritten in place
+  function automatic void revert_line(input int line);
+    logic [32:0] record;
+    record = record_of(line);
+    for (int k = 0; k < 32; k++)
+      u_flash.write_byte(record[25:0] + 26'(2 + k), image0[32 * line + k]);
+  endfunction
+
+  function automatic void restore_line(input int line);
+    logic [32:0] record;
+    record = record_of(line);
+    for (int k = 0; k < 32; k++)
+      u_flash.write_byte(record[25:0] + 26'(2 + k), image1[32 * line + k]);
+  endfunction
+
+  function automatic bit covers(input int line, input int start0, input int end0, input int start1,
+                                input int end1, input logic [1:0] enables);
+    return (enables[0] && start0 <= line && line <= end0) || (enables[1] && start1 <= line && line <= end1);
+  endfunction
+
+  function automatic void write_range1(input int start1, input int end1, input logic [1:0] enables);
+    u_ring.write_register(RANGE1_START, 32'(start1 * 32));
+    u_ring.write_register(RANGE1_END, 32'(end1 * 32));
+    u_ring.write_register(RANGE_CONTROL, 32'(enables));
+  endfunction
+
+  task automatic write_ranges(input int start0, input int end0, input int start1, input int end1);
+    u_ring.write_register(RANGE0_START, 32'(start0 * 32));
+    u_ring.write_register(RANGE0_END, 32'(end0 * 32));
+    u_ring.write_register(RANGE1_START, 32'(start1 * 32));
+    u_ring.write_register(RANGE1_END, 32'(end1 * 32));
+  endtask
+
+  function automatic int host_latency(input int port);
+    case (port)
+      0: return u_host0.last_latency;
+      1: return u_host1.last_latency;
+      2: return u_host2.last_latency;
+      default: return u_host3.last_latency;
+    endcase
+  endfunction
+
+  function automatic int host_bursts(input int port);
+    case (port)
+      0: return u_host0.bursts;
+      1: return u_host1.bursts;
+      2: return u_host2.bursts;
+      default: return u_host3.bursts;
+    endcase
+  endfunction
+
+  function automatic void clear_all_variants();
+    u_host0.clear_variants();
+    u_host1.clear_variants();
+    u_host2.clear_variants();
+    u_host3.clear_variants();
+  endfunction
+
+  // Read lines first..last once and compare each record fetch with
+  // probe_miss: a line that must miss is fetched once, any other not at all.
+  task automatic probe_lines(input int first, input int last, input string what);
+    logic [32:0] record;
+    int          count;
+    for (int l = first; l <= last; l++)
+      probe_count[l] = record_count(l);
+    for (int l = first; l <= last; l++)
+      read_line(l % 4, l, 0);
+    wait_idle(50000);
+    for (int l = first; l <= last; l++) begin
+      record = record_of(l);
+      count = record_count(l) - probe_count[l];
+      if (record[32] && count != int'(probe_miss[l]))
+        fail($sformatf("%s: line %0d record fetched %0d times by its probe, %0d expected", what, l, count,
+                       int'(probe_miss[l])));
+    end
+  endtask
+
+  // A fresh start on the program case, with the update loaded and, if asked
+  // for, already in flash.
+  task automatic range_begin(input bit updated);
+    stream_stop();
+    set_stall(0);
+    flash_fast();
+    u_flash.refetch_check = 0;
+    wait_idle(100000);
+    load_case("program");
+    load_update();
+    u_flash.clear_counts();
+    write_counts();
+    u_ring.write_register(TABLE_BASE, 32'(table_base));
+    u_ring.write_register(CONTROL, 32'd3);
+    wait_ready();
+    wait_idle(20000);
+    if (updated) begin
+      program_update();
+      set_expect(IMAGE1, IMAGE1);
+    end else begin
+      set_expect(IMAGE0, IMAGE0);
+    end
+    clear_all_variants();
+    clear_closed();
+  endtask
+
+  // ==========================================================================
+  // Range test: directed steps with the model's outcomes
+  // ==========================================================================
+  task automatic script_read(input int step, input int line, input logic [7:0] flags);
+    int          records;
+    int          entries;
+    int          port;
+    bit          hit;
+    logic [1:0]  variant;
+    variant = flags[4] ? DISABLED : (flags[2] ? IMAGE1 : IMAGE0);
+    set_expect(variant, variant);
+    records = u_flash.record_requests;
+    entries = u_flash.entry_requests;
+    port = step % 4;
+    @(negedge core_clk);
+    issue(port, 26'(line * 32), 8'd1, 3'd4, INCR, 0, flags[3]);
+    wait_idle(20000);
+    hit = host_latency(port) <= 6;
+    if (u_flash.record_requests - records != int'(flags[0]) || u_flash.entry_requests - entries != int'(flags[1]) ||
+        (!flags[4] && hit != flags[3]))
+      fail($sformatf("step %0d: line %0d made %0d record and %0d entry requests with latency %0d, the model expects %0d, %0d and a %s",
+                     step, line, u_flash.record_requests - records, u_flash.entry_requests - entries,
+                     host_latency(port), flags[0], flags[1], flags[3] ? "hit" : "miss"));
+  endtask
+
+  task automatic script_settle(input int step, input logic [7:0] flags);
+    wait_ready();
+    wait_idle(20000);
+    if (flags[0] && (closed_longest < PASS_MIN || closed_longest > PASS_MAX))
+      fail($sformatf("step %0d: an arm on the idle block closed the ports for %0d cycles, not %0d to %0d", step,
+                     closed_longest, PASS_MIN, PASS_MAX));
+    if (flags[1] && closed_longest >= PASS_MIN)
+      fail($sformatf("step %0d: ports closed for %0d cycles where no pass runs", step, closed_longest));
+    if (flags[0] && closed_longest > pass_closed_max)
+      pass_closed_max = closed_longest;
+    clear_closed();
+  endtask
+
+  task automatic test_range_directed();
+    logic [63:0] step;
+    int          steps;
+    int          latency;
+    int          armed;
+    range_begin(1'b0);
+    steps = 0;
+    for (int k = 0; k < STEPS; k++) begin
+      step = script[k];
+      if (step[63:56] == OP_END || finish_request)
+        break;
+      case (step[63:56])
+        OP_WRITE:  u_ring.write_register(step[47:40], step[31:0]);
+        OP_SETTLE: script_settle(k, step[55:48]);
+        OP_READ:   script_read(k, int'(step[31:0]), step[55:48]);
+        OP_UPDATE: program_update();
+        OP_EXPECT: expect_register(step[47:40], step[31:0]);
+        OP_CORE_RESET: begin
+          @(posedge core_clk);
+          #0.3 core_rst_n = 1'b0;
+          wait_cycles(8);
+          #0.2 core_rst_n = 1'b1;
+          wait_ready();
+          wait_idle(20000);
+          clear_closed();
+        end
+        OP_RING_RESET: begin
+          @(posedge ring_clk);
+          #2.7 ring_rst_n = 1'b0;
+          repeat (4) @(posedge ring_clk);
+          @(posedge core_clk);
+          #0.2 ring_rst_n = 1'b1;
+          repeat (4) @(posedge ring_clk);
+          wait_ready();
+          wait_idle(20000);
+          clear_closed();
+        end
+        OP_CONFIGURE: begin
+          write_counts();
+          u_ring.write_register(TABLE_BASE, 32'(table_base));
+          u_ring.write_register(CONTROL, 32'd1);
+          wait_ready();
+        end
+        default: abort($sformatf("script step %0d has unknown operation %h", k, step[63:56]));
+      endcase
+      steps = steps + 1;
+    end
+    if (steps < 100)
+      fail($sformatf("the range script ran only %0d steps", steps));
+
+    // An empty range whose bounds lie in one group (START line 401, END line
+    // 400) clears nothing, so group 100 keeps its offset entry for a miss.
+    set_expect(IMAGE1, IMAGE1);
+    read_line(0, 400, 0);
+    wait_idle(20000);
+    write_ranges(401, 400, 0, 0);
+    wait_ready();
+    clear_closed();
+    armed = int'(cycle);
+    u_ring.write_register(RANGE_CONTROL, 32'd1);
+    wait_ready();
+    wait_idle(20000);
+    if (closed_longest < PASS_MIN)
+      fail($sformatf("the arm of an empty range closed the ports for %0d cycles, the pass takes %0d",
+                     closed_longest, PASS_MIN));
+    read_line(1, 402, 0);
+    wait_idle(20000);
+    if (u_flash.entry_fetched_at(table_base + 26'(8 * 100)) >= armed)
+      fail("an empty range with both bounds in group 100 cleared the group's offset entry");
+    probe_miss[400] = 0;
+    probe_lines(400, 400, "empty range in one group");
+
+    // The hits of the frozen run and of the script together
+    latency = latency_max_all();
+    $display("NOTE range script: %0d steps, %0d hits measured", steps, latency_count_all());
+    $display("FIGURE range_pass_closed_cycles %0d", pass_closed_max);
+    $display("FIGURE hit_latency_cycles %0d", latency);
+    if (latency_count_all() == 0)
+      fail("no hit was measured");
+    if (latency > 6)
+      fail($sformatf("hit latency %0d cycles, above the bound of 6", latency));
+  endtask
+
+  // ==========================================================================
+  // Range test: arms under traffic and during a miss
+  // ==========================================================================
+  task automatic test_range_traffic();
+    int start0 = 64;
+    int end0 = 127;
+    int start1 = 100;
+    int end1 = 319;
+    int armed;
+    int reopened;
+    int line;
+    int fetches;
+    logic [32:0] record;
+    range_begin(1'b0);
+
+    // Every line cached, then the flash changes under the hosts.
+    sweep_lines(0, 511, 0);
+    wait_idle(50000);
+    program_update();
+    for (int l = 0; l < 512; l++)
+      if (line_changed(l) && !covers(l, start0, end0, start1, end1, 2'b11))
+        abort($sformatf("changed line %0d lies outside the armed ranges", l));
+
+    // Overlapping ranges armed while every port streams
+    set_expect(IMAGE0, IMAGE1);
+    set_stall(10);
+    for (int p = 0; p < 4; p++)
+      stream_set(p, p == 3 ? 3 : 1, 0, 508, 3);
+    stream_start(4'b1111);
+    wait_cycles(600);
+    write_ranges(start0, end0, start1, end1);
+    wait_cycles(400);
+    clear_closed();
+    armed = cycle;
+    u_ring.write_register(RANGE_CONTROL, 32'd3);
+    wait_ready();
+    reopened = closed_longest_end;
+    set_expect(IMAGE1, IMAGE1);
+    wait_cycles(1500);
+    stream_stop();
+    wait_idle(100000);
+    check_order("ranges armed under traffic");
+    $display("NOTE traffic arm: written at %0d, ports closed %0d cycles up to %0d", armed, closed_longest, reopened);
+    if (closed_longest < PASS_MIN)
+      fail($sformatf("arm under traffic closed the ports for only %0d cycles", closed_longest));
+
+    // A covered line not read since the pass misses once, any other line hits.
+    for (int l = 0; l < 512; l++) begin
+      record = record_of(l);
+      probe_miss[l] = covers(l, start0, end0, start1, end1, 2'b11) &&
+                      u_flash.record_fetched_at(record[25:0], int'(record[31:26])) < reopened;
+    end
+    probe_lines(0, 511, "after the arm under traffic");
+    for (int g = 0; g < 128; g++) begin
+      fetches = u_flash.entry_fetched_at(table_base + 26'(8 * g));
+      if (covers(4 * g, start0, end0, start1, end1, 2'b11) || covers(4 * g + 3, start0, end0, start1, end1, 2'b11)) begin
+        if (fetches < reopened)
+          fail($sformatf("covered group %0d entry not fetched again after the pass", g));
+      end else if (fetches >= armed) begin
+        fail($sformatf("group %0d outside the ranges fetched its entry again at %0d", g, fetches));
+      end
+    end
+
+    // Arm during an outstanding miss to a covered line: the fill returns the
+    // bytes that it read, then the pass clears the installed line. The
+    // record is put back to its old bytes while the fill is out, so a line
+    // left valid would return the new ones.
+    line = -1;
+    for (int l = 0; l < 512 && line < 0; l++)
+      if (in_place[l])
+        line = l;
+    if (line < 0)
+      abort("the update rewrites no record in place");
+    u_ring.write_register(CONTROL, 32'd3);
+    write_ranges(line, line, 0, 0);
+    wait_ready();
+    wait_idle(20000);
+    clear_closed();
+    set_stall(0);
+    u_flash.set_rate(20, 30, 40, 0);
+    set_expect(IMAGE1, IMAGE1);
+    fetches = record_count(line);
+    @(negedge core_clk);
+    issue(0, 26'(line * 32), 8'd1, 3'd4, INCR, 0, 1'b0);
+    while (record_count(line) == fetches && !finish_request)
+      @(posedge core_clk);
+    revert_line(line);
+    u_ring.write_register(RANGE_CONTROL, 32'd1);
+    wait_ready();
+    wait_idle(20000);
+    if (!closed_start_busy)
+      fail("the arm closed the ports only after the miss had been answered");
+    set_expect(IMAGE0, IMAGE0);
+    flash_fast();
+    read_line(1, line, 0);
+    wait_idle(20000);
+    expect_fetches("arm during a miss", line, fetches + 2);
+    restore_line(line);
+    $display("NOTE arm during a miss to line %0d: ports closed %0d cycles", line, closed_longest);
+  endtask
+
+  // ==========================================================================
+  // Range test: core reset alone with ranges armed
+  // ==========================================================================
+  // Round 0 resets the core during a pass, with a second arm written while
+  // the pass runs. Round 1 resets it while a bound item waits for a stalled
+  // burst and an arm waits behind it, not yet sent. The first repeats one
+  // pass after the sweep, the second runs none, and in both every line is
+  // invalid afterwards with the registers kept.
+  task automatic test_range_core_reset();
+    int released;
+    int opened;
+    int bursts;
+    int limit;
+    range_begin(1'b1);
+    for (int round = 0; round < 2; round++) begin
+      set_stall(0);
+      sweep_lines(0, 255, 0);
+      wait_idle(50000);
+      if (round == 0) begin
+        write_ranges(64, 95, 200, 199);
+        wait_ready();
+        u_ring.write_register(RANGE_CONTROL, 32'd3);
+        wait_pass_running(200, "core reset during a pass");
+        u_ring.write_register(RANGE_CONTROL, 32'd3);
+        ring_drain();
+        repeat (2) @(posedge ring_clk);
+        limit = REOPEN_MAX;
+      end else begin
+        set_stall(95);
+        issue(2, 26'h000000, 8'd255, 3'd4, INCR, 0, 1'b0);
+        wait_beats(2, 2);
+        u_ring.write_register(RANGE1_START, 32'(201 * 32));
+        u_ring.write_register(RANGE_CONTROL, 32'd3);
+        ring_drain();
+        repeat (2) @(posedge ring_clk);
+        if (port_idle(2))
+          abort("core reset round 1: the stalled burst ended before the reset");
+        limit = RELOAD_MAX;
+      end
+      @(posedge core_clk);
+      #0.3 core_rst_n = 1'b0;
+      wait_cycles(8);
+      set_stall(0);
+
+      // The AR is valid from the first cycle after the reset ends.
+      bursts = host_bursts(round);
+      @(negedge core_clk);
+      issue(round, 26'(70 * 32), 8'd1, 3'd4, INCR, 0, 1'b0);
+      @(posedge core_clk);
+      #0.2 core_rst_n = 1'b1;
+      released = cycle;
+      while (arready[round] !== 1'b1 && int'(cycle) - released < 2 * REOPEN_MAX)
+        @(posedge core_clk);
+      opened = int'(cycle) - released;
+      $display("NOTE core reset round %0d: ports open %0d cycles after release", round, opened);
+      if (opened > limit)
+        fail($sformatf("core reset round %0d: ports opened %0d cycles after release, over %0d", round, opened,
+                       limit));
+      wait_ready();
+      wait_idle(20000);
+      if (host_bursts(round) != bursts + 1)
+        fail($sformatf("core reset round %0d: the AR after release was not answered", round));
+      expect_register(RANGE0_START, 32'(64 * 32));
+      expect_register(RANGE0_END, 32'(95 * 32));
+      expect_register(RANGE1_START, 32'((200 + round) * 32));
+      expect_register(RANGE1_END, 32'(199 * 32));
+      expect_register(RANGE_CONTROL, 32'd3);
+      expect_register(STATUS, 32'h0000_0001);
+
+      // The sweep cleared everything but line 70, which the AR refilled.
+      for (int l = 0; l < 256; l++)
+        probe_miss[l] = (l != 70);
+      probe_lines(0, 255, $sformatf("core reset round %0d", round));
+    end
+  endtask
+
+  // ==========================================================================
+  // Range test: ring reset alone during a pass
+  // ==========================================================================
+  // The range writes start RELEASE_GAP ring cycles after the ring reset
+  // ends. At 0 they are queued during the reset, so the first frame starts
+  // in the first ring cycle after the release.
+  task automatic test_range_ring_reset(input int release_gap);
+    logic [31:0] value;
+    int          first;
+    range_begin(1'b1);
+    sweep_lines(0, 255, 0);
+    wait_idle(50000);
+    write_ranges(64, 95, 0, 0);
+    wait_ready();
+    clear_closed();
+    u_ring.write_register(RANGE_CONTROL, 32'd1);
+
+    // STATUS and a range register read while the pass runs
+    wait_pass_running(40, "ring reset");
+    ring_read(8'h02, STATUS, value);
+    if (closed_run == 0)
+      fail("the pass ended before STATUS was read");
+    if (value[1:0] != 2'b10)
+      fail($sformatf("STATUS %h during a pass, core ready clear and configuration pending expected", value));
+    expect_register(RANGE0_END, 32'(95 * 32));
+
+    // A ring reset in the pass, an AR held from its release and the range
+    // writes after it
+    set_expect(IMAGE1, DISABLED);
+    @(posedge ring_clk);
+    #2.7 ring_rst_n = 1'b0;
+    $display("NOTE ring reset asserted at cycle %0d, %0d cycles into the closed ports", cycle, closed_run);
+    if (closed_run == 0)
+      fail("the pass ended before the ring reset");
+    repeat (3) @(posedge ring_clk);
+    if (release_gap == 0)
+      write_range1(160, 170, 2'd2);
+    @(negedge core_clk);
+    issue(1, 26'(200 * 32), 8'd1, 3'd4, INCR, 0, 1'b0);
+    @(posedge core_clk);
+    #0.2 ring_rst_n = 1'b1;
+    $display("NOTE ring reset released after ring cycle %0d, range writes start %0d ring cycles later",
+             u_ring.ring_cycle, release_gap);
+    if (release_gap > 0) begin
+      repeat (release_gap) @(posedge ring_clk);
+      write_range1(160, 170, 2'd2);
+    end
+    repeat (4) @(posedge ring_clk);
+    wait_ready();
+    wait_idle(20000);
+    check_order("ring reset during a pass");
+    $display("NOTE ring reset during a pass: ports closed %0d cycles, then open %0d", closed_longest,
+             open_after_pass);
+    if (closed_longest < PASS_MIN)
+      fail($sformatf("ports closed for %0d cycles around the ring reset, the pass takes %0d", closed_longest,
+                     PASS_MIN));
+    if (open_after_pass < 0 || open_after_pass > 1)
+      fail($sformatf("ports open %0d cycles between the pass and CONTROL = 0, at most 1 expected",
+                     open_after_pass));
+    expect_register(CONTROL, 32'd0);
+    expect_register(RANGE0_START, 32'd0);
+    expect_register(RANGE0_END, 32'd0);
+    ring_read(8'h02, RANGE1_START, value);
+    if (value != 32'(160 * 32))
+      fail($sformatf("RANGE1_START reads %h: its write, %0d ring cycles after the ring reset, was not taken",
+                     value, release_gap));
+    first = int'(value[25:5]);
+    expect_register(RANGE1_END, 32'(170 * 32));
+    expect_register(RANGE_CONTROL, 32'd2);
+    expect_register(STATUS, 32'h0000_0001);
+
+    // CONTROL = 0 is in force on cached lines too.
+    set_expect(DISABLED, DISABLED);
+    read_line(2, 10, 0);
+    read_line(3, 200, 0);
+    wait_idle(20000);
+
+    // The pass under way ran to its end, and the write after the reset armed
+    // its own.
+    write_counts();
+    u_ring.write_register(TABLE_BASE, 32'(table_base));
+    u_ring.write_register(CONTROL, 32'd1);
+    wait_ready();
+    set_expect(IMAGE1, IMAGE1);
+    for (int l = 0; l < 256; l++)
+      probe_miss[l] = covers(l, 64, 95, first, 170, 2'b11);
+    probe_lines(0, 255, "ring reset during a pass");
+  endtask
+
+  task automatic run_range(input string name);
+    $display("NOTE range test %s", name);
+    case (name)
+      "directed":     test_range_directed();
+      "traffic":      test_range_traffic();
+      "core_reset":   test_range_core_reset();
+      "ring_reset": begin
+        test_range_ring_reset(4);
+        test_range_ring_reset(0);
+      end
+      "ring_release": begin
+        // The frozen ring_release test loads no symbols.
+        boot(1'b1);
+        test_range_ring_reset(0);
+      end
+      default:        abort({"unknown range test ", name});
+    endcase
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
   initial begin
@@ -2745,6 +3385,8 @@
       "workload":     test_workload();
       default:        abort({"unknown test ", test_name});
     endcase
+    if ($value$plusargs("range=%s", range_name))
+      run_range(range_name);
     wait_idle(100000);
     finish_request = 1;
   end
