// ----------------------------------------------------------------------------
// peach_xip_tb.sv: self-checking top-level testbench of peach_xip
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module peach_xip_tb;

  localparam int WINDOW_MAX = 1 << 17;
  localparam int LINES_MAX  = WINDOW_MAX / 32;

  localparam logic [1:0] IMAGE0   = 2'd0;
  localparam logic [1:0] IMAGE1   = 2'd1;
  localparam logic [1:0] DISABLED = 2'd2;

  localparam logic [1:0] FIXED = 2'd0;
  localparam logic [1:0] INCR  = 2'd1;
  localparam logic [1:0] WRAP  = 2'd2;

  localparam logic [7:0] CONTROL    = 8'h00;
  localparam logic [7:0] TABLE_BASE = 8'h01;
  localparam logic [7:0] COUNT1     = 8'h02;
  localparam logic [7:0] STATUS     = 8'h0e;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real         period_ns = 1.0;
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [31:0] cycle = '0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Both resets fall just after time zero, so that the asynchronous resets
  // see an edge before the first clock.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // The ring clock starts 3.3 ns late, so its edges never meet the core's.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         arvalid [4];
  logic         arready [4];
  logic [3:0]   arid    [4];
  logic [25:0]  araddr  [4];
  logic [7:0]   arlen   [4];
  logic [2:0]   arsize  [4];
  logic [1:0]   arburst [4];
  logic         rvalid  [4];
  logic         rready  [4];
  logic [3:0]   rid     [4];
  logic [127:0] rdata   [4];
  logic [1:0]   rresp   [4];
  logic         rlast   [4];

  logic         flash_req_valid;
  logic         flash_req_ready;
  logic [25:0]  flash_req_addr;
  logic [5:0]   flash_req_bytes;
  logic         flash_rsp_valid;
  logic         flash_rsp_ready;
  logic [31:0]  flash_rsp_data;

  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   scan_out;

  peach_xip dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .port0_arvalid   (arvalid[0]),
    .port0_arready   (arready[0]),
    .port0_arid      (arid[0]),
    .port0_araddr    (araddr[0]),
    .port0_arlen     (arlen[0]),
    .port0_arsize    (arsize[0]),
    .port0_arburst   (arburst[0]),
    .port0_rvalid    (rvalid[0]),
    .port0_rready    (rready[0]),
    .port0_rid       (rid[0]),
    .port0_rdata     (rdata[0]),
    .port0_rresp     (rresp[0]),
    .port0_rlast     (rlast[0]),
    .port1_arvalid   (arvalid[1]),
    .port1_arready   (arready[1]),
    .port1_arid      (arid[1]),
    .port1_araddr    (araddr[1]),
    .port1_arlen     (arlen[1]),
    .port1_arsize    (arsize[1]),
    .port1_arburst   (arburst[1]),
    .port1_rvalid    (rvalid[1]),
    .port1_rready    (rready[1]),
    .port1_rid       (rid[1]),
    .port1_rdata     (rdata[1]),
    .port1_rresp     (rresp[1]),
    .port1_rlast     (rlast[1]),
    .port2_arvalid   (arvalid[2]),
    .port2_arready   (arready[2]),
    .port2_arid      (arid[2]),
    .port2_araddr    (araddr[2]),
    .port2_arlen     (arlen[2]),
    .port2_arsize    (arsize[2]),
    .port2_arburst   (arburst[2]),
    .port2_rvalid    (rvalid[2]),
    .port2_rready    (rready[2]),
    .port2_rid       (rid[2]),
    .port2_rdata     (rdata[2]),
    .port2_rresp     (rresp[2]),
    .port2_rlast     (rlast[2]),
    .port3_arvalid   (arvalid[3]),
    .port3_arready   (arready[3]),
    .port3_arid      (arid[3]),
    .port3_araddr    (araddr[3]),
    .port3_arlen     (arlen[3]),
    .port3_arsize    (arsize[3]),
    .port3_arburst   (arburst[3]),
    .port3_rvalid    (rvalid[3]),
    .port3_rready    (rready[3]),
    .port3_rid       (rid[3]),
    .port3_rdata     (rdata[3]),
    .port3_rresp     (rresp[3]),
    .port3_rlast     (rlast[3]),
    .flash_req_valid (flash_req_valid),
    .flash_req_ready (flash_req_ready),
    .flash_req_addr  (flash_req_addr),
    .flash_req_bytes (flash_req_bytes),
    .flash_rsp_valid (flash_rsp_valid),
    .flash_rsp_ready (flash_rsp_ready),
    .flash_rsp_data  (flash_rsp_data),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame)
  );

  // ==========================================================================
  // Hosts, flash and ring
  // ==========================================================================
  logic [25:0]  check_address [4];
  logic [127:0] image0_data   [4];
  logic [1:0]   image0_resp   [4];
  logic [127:0] image1_data   [4];
  logic [1:0]   image1_resp   [4];
  logic [1:0]   early_variant = IMAGE0;
  logic [1:0]   late_variant  = IMAGE0;
  logic         armeasure     [4];

  axi_host #(.PORT(0)) u_host0 (
    .clk (core_clk), .rst_n (core_rst_n), .cycle (cycle),
    .arvalid (arvalid[0]), .arready (arready[0]), .arid (arid[0]), .araddr (araddr[0]),
    .arlen (arlen[0]), .arsize (arsize[0]), .arburst (arburst[0]), .armeasure (armeasure[0]),
    .rvalid (rvalid[0]), .rready (rready[0]), .rid (rid[0]), .rdata (rdata[0]),
    .rresp (rresp[0]), .rlast (rlast[0]),
    .check_address (check_address[0]),
    .image0_data (image0_data[0]), .image0_resp (image0_resp[0]),
    .image1_data (image1_data[0]), .image1_resp (image1_resp[0]),
    .early_variant (early_variant), .late_variant (late_variant)
  );

  axi_host #(.PORT(1)) u_host1 (
    .clk (core_clk), .rst_n (core_rst_n), .cycle (cycle),
    .arvalid (arvalid[1]), .arready (arready[1]), .arid (arid[1]), .araddr (araddr[1]),
    .arlen (arlen[1]), .arsize (arsize[1]), .arburst (arburst[1]), .armeasure (armeasure[1]),
    .rvalid (rvalid[1]), .rready (rready[1]), .rid (rid[1]), .rdata (rdata[1]),
    .rresp (rresp[1]), .rlast (rlast[1]),
    .check_address (check_address[1]),
    .image0_data (image0_data[1]), .image0_resp (image0_resp[1]),
    .image1_data (image1_data[1]), .image1_resp (image1_resp[1]),
    .early_variant (early_variant), .late_variant (late_variant)
  );

  axi_host #(.PORT(2)) u_host2 (
    .clk (core_clk), .rst_n (core_rst_n), .cycle (cycle),
    .arvalid (arvalid[2]), .arready (arready[2]), .arid (arid[2]), .araddr (araddr[2]),
    .arlen (arlen[2]), .arsize (arsize[2]), .arburst (arburst[2]), .armeasure (armeasure[2]),
    .rvalid (rvalid[2]), .rready (rready[2]), .rid (rid[2]), .rdata (rdata[2]),
    .rresp (rresp[2]), .rlast (rlast[2]),
    .check_address (check_address[2]),
    .image0_data (image0_data[2]), .image0_resp (image0_resp[2]),
    .image1_data (image1_data[2]), .image1_resp (image1_resp[2]),
    .early_variant (early_variant), .late_variant (late_variant)
  );

  axi_host #(.PORT(3)) u_host3 (
    .clk (core_clk), .rst_n (core_rst_n), .cycle (cycle),
    .arvalid (arvalid[3]), .arready (arready[3]), .arid (arid[3]), .araddr (araddr[3]),
    .arlen (arlen[3]), .arsize (arsize[3]), .arburst (arburst[3]), .armeasure (armeasure[3]),
    .rvalid (rvalid[3]), .rready (rready[3]), .rid (rid[3]), .rdata (rdata[3]),
    .rresp (rresp[3]), .rlast (rlast[3]),
    .check_address (check_address[3]),
    .image0_data (image0_data[3]), .image0_resp (image0_resp[3]),
    .image1_data (image1_data[3]), .image1_resp (image1_resp[3]),
    .early_variant (early_variant), .late_variant (late_variant)
  );

  flash_model u_flash (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .cycle     (cycle),
    .req_valid (flash_req_valid),
    .req_ready (flash_req_ready),
    .req_addr  (flash_req_addr),
    .req_bytes (flash_req_bytes),
    .rsp_valid (flash_rsp_valid),
    .rsp_ready (flash_rsp_ready),
    .rsp_data  (flash_rsp_data)
  );

  ring_driver u_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_data   (ring_in_data),
    .in_frame  (ring_in_frame),
    .out_data  (ring_out_data),
    .out_frame (ring_out_frame)
  );

  // ==========================================================================
  // AR issue queues, one per port
  // ==========================================================================
  localparam int QUEUE = 1024;

  // Entry: measure, gap, id, burst, size, length, address
  logic [63:0] queue_entry [4][QUEUE];
  logic [31:0] queue_head    [4];
  logic [31:0] queue_tail    [4];
  int          gap_count     [4];
  bit          presenting    [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      queue_head[p] = 0;
      queue_tail[p] = 0;
      gap_count[p]  = 0;
      presenting[p] = 0;
      arvalid[p]    = 1'b0;
      arid[p]       = '0;
      araddr[p]     = '0;
      arlen[p]      = '0;
      arsize[p]     = '0;
      arburst[p]    = '0;
      armeasure[p]  = 1'b0;
    end
  end

  // An AR stays valid until it is taken, through a core reset too. An entry
  // waits GAP cycles at the head of its queue before it is presented.
  always @(posedge core_clk) begin
    logic [63:0] entry;
    for (int p = 0; p < 4; p++) begin
      if (queue_tail[p] - queue_head[p] > QUEUE)
        abort($sformatf("port%0d issue queue overflow", p));
      if (presenting[p] && arready[p])
        presenting[p] = 0;
      if (!presenting[p] && queue_head[p] != queue_tail[p]) begin
        entry = queue_entry[p][queue_head[p][9:0]];
        if (gap_count[p] >= int'(entry[58:43])) begin
          araddr[p]     <= entry[25:0];
          arlen[p]      <= entry[33:26];
          arsize[p]     <= entry[36:34];
          arburst[p]    <= entry[38:37];
          arid[p]       <= entry[42:39];
          armeasure[p]  <= entry[59];
          presenting[p]  = 1;
          gap_count[p]   = 0;
          queue_head[p]  = queue_head[p] + 1;
        end else begin
          gap_count[p] = gap_count[p] + 1;
        end
      end
      arvalid[p] <= presenting[p];
    end
  end

  // ==========================================================================
  // Test case image
  // ==========================================================================
  logic [7:0]  image0 [WINDOW_MAX];
  logic [7:0]  image1 [WINDOW_MAX];
  logic [7:0]  status0 [LINES_MAX];
  logic [7:0]  status1 [LINES_MAX];
  logic [31:0] params [3];
  logic [11:0] code [268];
  int          window_bytes = 0;
  int          window_lines = 0;
  logic [25:0] table_base = '0;
  int          code_count = 0;
  string       case_name = "program";

  // Loop counts kept in variables stay rolled in the build. With constant
  // bounds the simulator copies the loop body once per pass, which made the
  // build several times larger.
  int code_lengths = 12;
  int hit_probes = 64;
  int collision_delays = 64;

  // While set, a line with address bit 25 set reads as its twin below it
  bit high_alias = 0;

  function automatic logic [129:0] lookup(input bit second, input logic [25:0] address);
    logic [127:0] data;
    logic [1:0]   response;
    int           base;
    if (high_alias)
      address[25] = 1'b0;
    if (int'(address) >= window_bytes)
      return {2'd2, 128'd0};
    base = int'(address) & ~15;
    for (int k = 0; k < 16; k++)
      data[8*k +: 8] = second ? image1[base + k] : image0[base + k];
    response = second ? status1[int'(address) >> 5][4 * address[4] +: 2] : status0[int'(address) >> 5][4 * address[4] +: 2];
    return {response, data};
  endfunction

  // Expected blocks for each port's next beat, ready by the next rising edge
  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      {image0_resp[p], image0_data[p]} <= lookup(1'b0, check_address[p]);
      {image1_resp[p], image1_data[p]} <= lookup(1'b1, check_address[p]);
    end
  end

  // ==========================================================================
  // Verdict and messages
  // ==========================================================================
  int    errors = 0;
  int    watchdog_cycles = 400000;
  string test_name = "";
  logic [31:0] random_state = 32'h1f12_3bb5;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(input string what);
    errors = errors + 1;
    if (errors <= 16)
      $display("ERROR cycle %0d %s", cycle, what);
  endfunction

  function automatic int total_errors();
    return errors + u_host0.errors + u_host1.errors + u_host2.errors + u_host3.errors +
           u_flash.errors + u_ring.errors;
  endfunction

  // Every run ends here, once, when the test is done or aborted.
  bit finish_request = 0;

  always @(posedge core_clk) begin
    if (cycle > 32'(watchdog_cycles) && !finish_request) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
      finish_request = 1;
    end
    if (cycle[9:0] == 10'd0 && total_errors() > 40 && !finish_request) begin
      fail("too many errors");
      finish_request = 1;
    end
    if (finish_request) begin
      $display("NOTE %s: %0d core cycles, beats %0d %0d %0d %0d, flash requests %0d (%0d entries, %0d records)",
               test_name, cycle, u_host0.beats, u_host1.beats, u_host2.beats, u_host3.beats, u_flash.requests,
               u_flash.entry_requests, u_flash.record_requests);
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("NOTE %0d errors", total_errors());
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

  function automatic void abort(input string what);
    fail(what);
    finish_request = 1;
  endfunction

  // ==========================================================================
  // Reset and interface assertions
  // ==========================================================================
  int  core_reset_edges = 0;
  bit  core_reset_seen = 0;
  int  beats_now = 0;
  int  beats_total = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 32'd1;
    if (!core_rst_n) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= 2)
        core_reset_seen = 1;
      for (int p = 0; p < 4; p++) begin
        if (arready[p] !== 1'b0)
          fail($sformatf("port%0d arready not low at an edge with core reset asserted", p));
        if (core_reset_edges >= 2 && rvalid[p] !== 1'b0)
          fail($sformatf("port%0d rvalid not low during core reset", p));
      end
      if (flash_rsp_ready !== 1'b0)
        fail("flash_rsp_ready not low at an edge with core reset asserted");
      if (core_reset_edges >= 2 && flash_req_valid !== 1'b0)
        fail("flash_req_valid not low during core reset");
    end else begin
      core_reset_edges = 0;
      if (core_reset_seen) begin
        for (int p = 0; p < 4; p++)
          if ($isunknown({arready[p], rvalid[p]}))
            fail($sformatf("port%0d arready or rvalid unknown after reset", p));
        if ($isunknown({flash_req_valid, flash_rsp_ready}))
          fail("flash_req_valid or flash_rsp_ready unknown after reset");
        if (scan_out !== 8'h00)
          fail("scan_out not low with scan_mode low");
      end
    end
  end

  // ==========================================================================
  // Beat counting and the fill rate window
  // ==========================================================================
  // The fill rate is taken at the ports. In the fill run every beat belongs
  // to a line that was cold when it was asked for, and the flash returns a
  // word every cycle, more than the lanes can expand, so the beats delivered
  // follow the lanes' output. Each R beat is 16 line bytes. Beats are summed
  // over a sliding window of 1024 core cycles, and the busiest window lying
  // wholly inside the fill phase gives the peak. Lines decoded before a
  // window and forwarded inside it can overstate the rate by at most six
  // fill buffers of 32 bytes, 0.19 bytes per cycle at this window.
  localparam int FILL_WINDOW = 1024;

  int  window_history [FILL_WINDOW];
  int  window_sum = 0;
  int  window_cycles = 0;
  int  window_peak = 0;
  bit  window_enable = 0;

  always @(posedge core_clk) begin
    int index;
    beats_now = 0;
    if (core_rst_n)
      for (int p = 0; p < 4; p++)
        if (rvalid[p] && rready[p])
          beats_now = beats_now + 1;
    beats_total = beats_total + beats_now;
    if (window_enable) begin
      index = window_cycles % FILL_WINDOW;
      window_sum = window_sum + beats_now - window_history[index];
      window_history[index] = beats_now;
      window_cycles = window_cycles + 1;
      if (window_cycles >= FILL_WINDOW && window_sum > window_peak)
        window_peak = window_sum;
    end
  end

  task automatic start_window();
    for (int k = 0; k < FILL_WINDOW; k++)
      window_history[k] = 0;
    window_sum    = 0;
    window_cycles = 0;
    window_peak   = 0;
    window_enable = 1;
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================
  task automatic load_case(input string name);
    string folder;
    bit    halves;
    logic [63:0] entry;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    params[0] = '0;
    params[1] = '0;
    params[2] = '0;
    $readmemh({folder, "params.memh"}, params);
    table_base   = params[0][25:0];
    window_bytes = int'(params[1]);
    code_count   = int'(params[2]);
    window_lines = window_bytes / 32;
    if (window_bytes <= 0 || window_bytes > WINDOW_MAX || window_bytes % 128 != 0 || code_count > 256)
      abort($sformatf("case %s: unusable params.memh (window %0d bytes, %0d codes)", name,
                      window_bytes, code_count));
    for (int a = 0; a < WINDOW_MAX; a++)
      image0[a] = 8'h00;
    for (int l = 0; l < LINES_MAX; l++)
      status0[l] = 8'hff;
    for (int k = 0; k < 268; k++)
      code[k] = 12'hfff;
    $readmemh({folder, "window.memh"}, image0, 0, window_bytes - 1);
    $readmemh({folder, "lines.memh"}, status0, 0, window_lines - 1);
    $readmemh({folder, "code.memh"}, code);

    // lines.memh holds the response of the bank 0 beat in the low digit and
    // of the bank 1 beat in the high one. A file with no high digit at all is
    // taken as the older form, one digit for the whole line.
    halves = 0;
    for (int l = 0; l < window_lines; l++) begin
      if ((status0[l][3:0] != 4'd0 && status0[l][3:0] != 4'd2) ||
          (status0[l][7:4] != 4'd0 && status0[l][7:4] != 4'd2))
        abort($sformatf("case %s: line %0d has status %h in lines.memh", name, l, status0[l]));
      if (status0[l][7:4] != 4'd0)
        halves = 1;
    end
    if (!halves)
      for (int l = 0; l < window_lines; l++)
        status0[l][7:4] = status0[l][3:0];
    for (int k = 0; k < 268; k++)
      if (code[k] == 12'hfff)
        abort($sformatf("case %s: code.memh is short", name));
    for (int a = 0; a < WINDOW_MAX; a++)
      image1[a] = image0[a];
    for (int l = 0; l < LINES_MAX; l++)
      status1[l] = status0[l];
    u_flash.load({folder, "flash.memh"});
    u_flash.map_records(table_base, window_bytes / 128);

    // Entries past the window must be erased, as the bench expects SLVERR there.
    for (int g = window_bytes / 128; g < window_bytes / 128 + 4; g++) begin
      entry = u_flash.flash_entry(table_base + 26'(8 * g));
      if (entry != 64'hffff_ffff_ffff_ffff)
        abort($sformatf("case %s: table entry %0d past the window is not erased", name, g));
    end
    $display("NOTE case %s: window %0d bytes, table base %h, %0d codes", name, window_bytes,
             table_base, code_count);
  endtask

  // Record of a line from the table entry now in flash: {valid, length, start}
  function automatic logic [32:0] record_of(input int line);
    logic [63:0] entry;
    logic [26:0] start;
    int          length;
    entry = u_flash.flash_entry(table_base + 26'(8 * (line >> 2)));
    start = {1'b0, entry[25:0]};
    for (int k = 0; k < (line & 3); k++)
      start = start + 27'(entry[26 + 6*k +: 6]);
    length = int'(entry[26 + 6*(line & 3) +: 6]);
    return {(length >= 6 && length <= 34 && start + 27'(length) <= 27'h400_0000), 6'(length), start[25:0]};
  endfunction

  // ==========================================================================
  // Host helpers
  // ==========================================================================
  // A full queue is caught by the AR driver, which keeps this body small.
  function automatic void issue(input int port, input logic [25:0] address, input logic [7:0] length,
                                input logic [2:0] size, input logic [1:0] burst, input int gap, input bit measure);
    queue_entry[port[1:0]][queue_tail[port[1:0]][9:0]] = {4'd0, measure, 16'(gap), queue_tail[port[1:0]][3:0],
                                                          burst, size, length, address};
    queue_tail[port[1:0]] = queue_tail[port[1:0]] + 1;
  endfunction

  function automatic void read_line(input int port, input int line, input int gap);
    issue(port, 26'(line * 32), 8'd1, 3'd4, INCR, gap, 1'b0);
  endfunction

  function automatic int outstanding(input int port);
    case (port)
      0: return u_host0.outstanding();
      1: return u_host1.outstanding();
      2: return u_host2.outstanding();
      default: return u_host3.outstanding();
    endcase
  endfunction

  function automatic int host_pending(input int port);
    return int'(queue_tail[port] - queue_head[port]) + int'(presenting[port]) + outstanding(port);
  endfunction

  function automatic bit port_idle(input int port);
    return host_pending(port) == 0;
  endfunction

  function automatic bit hosts_idle();
    return port_idle(0) && port_idle(1) && port_idle(2) && port_idle(3);
  endfunction

  function automatic int host_beats(input int port);
    case (port)
      0: return u_host0.beats;
      1: return u_host1.beats;
      2: return u_host2.beats;
      default: return u_host3.beats;
    endcase
  endfunction

  function automatic int latency_max_all();
    int value;
    value = u_host0.latency_max;
    if (u_host1.latency_max > value) value = u_host1.latency_max;
    if (u_host2.latency_max > value) value = u_host2.latency_max;
    if (u_host3.latency_max > value) value = u_host3.latency_max;
    return value;
  endfunction

  function automatic int latency_count_all();
    return u_host0.latency_count + u_host1.latency_count + u_host2.latency_count + u_host3.latency_count;
  endfunction

  function automatic void clear_latency();
    u_host0.clear_latency();
    u_host1.clear_latency();
    u_host2.clear_latency();
    u_host3.clear_latency();
  endfunction

  function automatic void set_stall(input int percent);
    u_host0.set_stall(percent);
    u_host1.set_stall(percent);
    u_host2.set_stall(percent);
    u_host3.set_stall(percent);
  endfunction

  function automatic void set_expect(input logic [1:0] early, input logic [1:0] late);
    early_variant = early;
    late_variant  = late;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_beats(input int port, input int count);
    int target;
    int waited;
    target = host_beats(port) + count;
    waited = 0;
    while (host_beats(port) < target) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > 100000)
        abort($sformatf("port%0d delivered no beats for 100000 cycles", port));
    end
  endtask

  // Drain every port and the flash, then let installs finish.
  // ALL_IDLE is taken at the falling edge, so it lags an issue by up to one
  // cycle: the wait starts two edges later.
  bit all_idle = 0;

  always @(negedge core_clk)
    all_idle <= hosts_idle() && u_flash.idle() && !flash_req_valid;

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    wait_cycles(2);
    while (!all_idle && !finish_request) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited == limit)
        abort($sformatf("ports still busy after %0d cycles", limit));
    end
    wait_cycles(64);
  endtask

  // Every burst that chose the old configuration was accepted before every
  // burst that chose the new one, on all ports together.
  task automatic check_order(input string what);
    int early_last;
    int late_first;
    early_last = u_host0.early_last;
    if (u_host1.early_last > early_last) early_last = u_host1.early_last;
    if (u_host2.early_last > early_last) early_last = u_host2.early_last;
    if (u_host3.early_last > early_last) early_last = u_host3.early_last;
    late_first = u_host0.late_first;
    if (u_host1.late_first < late_first) late_first = u_host1.late_first;
    if (u_host2.late_first < late_first) late_first = u_host2.late_first;
    if (u_host3.late_first < late_first) late_first = u_host3.late_first;
    if (early_last >= late_first)
      fail($sformatf("%s: a burst accepted at cycle %0d saw the old state after one accepted at %0d saw the new",
                     what, early_last, late_first));
    $display("NOTE %s: last old-state burst accepted at %0d, first new-state burst at %0d", what,
             early_last, late_first);
    u_host0.clear_variants();
    u_host1.clear_variants();
    u_host2.clear_variants();
    u_host3.clear_variants();
  endtask

  // ==========================================================================
  // Ring helpers
  // ==========================================================================
  task automatic ring_read(input logic [7:0] command, input logic [7:0] address, output logic [31:0] value);
    int waited;
    u_ring.read(command, address);
    ring_drain();
    waited = 0;
    while (!u_ring.response_seen && waited < 4000) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    value = u_ring.response_value();
  endtask

  task automatic ring_drain();
    while (!u_ring.sent())
      @(posedge ring_clk);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    ring_read(8'h02, address, value);
    if (value !== wanted)
      fail($sformatf("register %h reads %h, expected %h", address, value, wanted));
  endtask

  task automatic expect_symbol(input int index);
    logic [31:0] value;
    ring_read(8'h04, 8'(index), value);
    if (value[7:0] !== code[12 + index][7:0])
      fail($sformatf("symbol %0d reads %h, expected %h", index, value[7:0], code[12 + index][7:0]));
  endtask

  // Poll STATUS until the core is ready and holds no pending write.
  task automatic wait_ready();
    logic [31:0] value;
    int          polls;
    polls = 0;
    value = '0;
    while (polls < 400) begin
      ring_read(8'h02, STATUS, value);
      if (value[0] && !value[1])
        break;
      polls = polls + 1;
    end
    if (!(value[0] && !value[1]))
      abort($sformatf("STATUS %h: core not ready or write still pending after %0d polls", value, polls));
    if (value[10:8] != 3'd0)
      fail($sformatf("STATUS %h: overrun, dropped frame or dropped read flagged", value));
  endtask

  function automatic void write_counts();
    for (int l = 0; l < code_lengths; l++)
      u_ring.write_register(COUNT1 + 8'(l), 32'(code[l]));
  endfunction

  function automatic void write_symbols(input int first, input int last, input int gap);
    for (int i = first; i <= last && i < code_count; i++)
      u_ring.write_symbol(8'(i), code[12 + i][7:0], gap);
  endfunction

  // Symbol frames go out 7 + SYMBOL_GAP ring cycles apart.
  int symbol_gap = 3;

  // Symbol writes keep their spacing only once the core is out of its reset
  // sweep and reload, so the load waits for STATUS first.
  task automatic boot(input bit enable);
    wait_ready();
    write_counts();
    write_symbols(0, 255, symbol_gap);
    u_ring.write_register(TABLE_BASE, 32'(table_base));
    u_ring.write_register(CONTROL, {31'd0, enable});
    wait_ready();
  endtask

  task automatic power_on();
    wait_cycles(20);
    #0.2 ring_rst_n = 1'b1;
    wait_cycles(7);
    #0.2 core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Flash rates
  // ==========================================================================
  function automatic void flash_fast();
    u_flash.set_rate(1, 1, 2, 0);
  endfunction

  // One 32-bit word every five core cycles on average, as the xSPI
  // controller delivers from two octal DDR devices at 200 MHz.
  function automatic void flash_slow();
    u_flash.set_rate(3, 7, 6, 10);
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================
  bit stream_on [4];
  int stream_depth [4];
  int stream_region_base  [4];
  int stream_region_lines [4];
  int stream_gap_max [4];
  int stream_kind [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      stream_region_base[p]  = 0;
      stream_region_lines[p] = 64;
      stream_gap_max[p]      = 0;
      stream_kind[p]         = 0;
      stream_depth[p]        = 6;
      stream_on[p]           = 0;
    end
  end

  // Kinds: 0 line reads, 1 random legal bursts, 2 16-beat INCR, 3 single
  // beats, 4 and 5 16-beat FIXED on bank 0 and bank 1
  function automatic void random_burst(input int port, input int kind, input int base, input int lines, input int gap);
    logic [25:0] address;
    int          choice;
    address = 26'(base * 32 + random_range(0, lines - 1) * 32);
    case (kind)
      0: issue(port, address, 8'd1, 3'd4, INCR, gap, 1'b0);
      2: issue(port, address & ~26'hff, 8'd15, 3'd4, INCR, gap, 1'b0);
      3: issue(port, address + 26'(random_range(0, 31)), 8'd0, 3'(random_range(0, 4)), INCR, gap, 1'b0);
      4: issue(port, address + 26'(random_range(0, 15)), 8'd15, 3'd4, FIXED, gap, 1'b0);
      5: issue(port, address + 26'(16 + random_range(0, 15)), 8'd15, 3'd4, FIXED, gap, 1'b0);
      default: begin
        choice = random_range(0, 9);
        case (choice)
          0, 1, 2: issue(port, address + 26'(16 * random_range(0, 1)), 8'(random_range(0, 7)), 3'd4, INCR, gap, 1'b0);
          3:       issue(port, address + 26'(random_range(0, 31)), 8'(random_range(0, 15)), 3'(random_range(0, 3)), INCR, gap, 1'b0);
          4, 5:    issue(port, address + 26'(16 * random_range(0, 1)), 8'd1, 3'd4, WRAP, gap, 1'b0);
          6:       issue(port, address & ~26'h3f, 8'd3, 3'd4, WRAP, gap, 1'b0);
          7:       issue(port, address + 26'(4 * random_range(0, 7)), 8'd7, 3'd2, WRAP, gap, 1'b0);
          8:       issue(port, address + 26'(random_range(0, 31)), 8'(random_range(0, 3)), 3'(random_range(0, 4)), FIXED, gap, 1'b0);
          default: issue(port, address, 8'd0, 3'd4, INCR, gap, 1'b0);
        endcase
      end
    endcase
  endfunction

  // One burst per port whenever its stream is on and few bursts are pending
  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++)
      if (stream_on[p] && core_rst_n && host_pending(p) <= stream_depth[p])
        random_burst(p, stream_kind[p], stream_region_base[p], stream_region_lines[p],
                     random_range(0, stream_gap_max[p]));
  end

  function automatic void stream_start(input logic [3:0] mask);
    for (int p = 0; p < 4; p++)
      stream_on[p] = mask[p];
  endfunction

  function automatic void stream_stop();
    for (int p = 0; p < 4; p++)
      stream_on[p] = 0;
  endfunction

  task automatic stream_all(input int cycles);
    stream_start(4'b1111);
    wait_cycles(cycles);
    stream_stop();
  endtask

  function automatic void stream_set(input int port, input int kind, input int base, input int lines,
                                     input int gap_max);
    stream_kind[port]         = kind;
    stream_region_base[port]  = base;
    stream_region_lines[port] = lines;
    stream_gap_max[port]      = gap_max;
  endfunction

  // Read lines first..last once, both beats, spread over the ports.
  function automatic void sweep_lines(input int first, input int last, input int gap);
    for (int l = first; l <= last; l++)
      read_line(l % 4, l, gap);
  endfunction

  // ==========================================================================
  // Test: uncontended hit latency
  // ==========================================================================
  task automatic test_hits();
    int requests;
    int latency;
    logic [25:0] address;

    // An AR held through reset on a disabled cache
    set_expect(DISABLED, DISABLED);
    issue(1, 26'h0000a0, 8'd0, 3'd4, INCR, 0, 1'b0);
    power_on();
    wait_idle(20000);
    if (u_flash.requests != 0)
      fail("the disabled cache made a flash request");
    if (u_host1.bursts != 1)
      fail("the AR held through reset was not answered");

    set_expect(IMAGE0, IMAGE0);
    flash_fast();
    boot(1'b1);
    sweep_lines(0, 63, 0);
    wait_idle(20000);

    requests = u_flash.requests;
    clear_latency();
    for (int i = 0; i < hit_probes; i++) begin
      address = 26'(random_range(0, 61) * 32 + random_range(0, 31));
      case ((i / 4) % 4)
        0: issue(i % 4, address, 8'd0, 3'd4, INCR, 0, 1'b1);
        1: issue(i % 4, address & ~26'hf, 8'd3, 3'd4, INCR, 0, 1'b1);
        2: issue(i % 4, address, 8'd0, 3'(random_range(0, 3)), FIXED, 0, 1'b1);
        default: issue(i % 4, address & ~26'hf, 8'd1, 3'd4, WRAP, 0, 1'b1);
      endcase
      wait_idle(2000);
    end
    if (u_flash.requests != requests)
      fail($sformatf("hits made %0d flash requests", u_flash.requests - requests));
    latency = latency_max_all();
    if (latency_count_all() != hit_probes)
      fail($sformatf("measured %0d of %0d hits", latency_count_all(), hit_probes));
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency > 6)
      fail($sformatf("hit latency %0d cycles, above the bound of 6", latency));
  endtask

  // ==========================================================================
  // Test: hit streaming, one beat per bank per cycle
  // ==========================================================================
  task automatic measure_rate(input int settle, input int window, input int wanted, input string what);
    int earlier;
    wait_cycles(settle);
    earlier = beats_total;
    wait_cycles(window);
    $display("NOTE %s: %0d beats in %0d cycles", what, beats_total - earlier, window);
    if (beats_total - earlier < wanted)
      fail($sformatf("%s: %0d beats in %0d cycles, at least %0d expected", what, beats_total - earlier,
                     window, wanted));
  endtask

  task automatic test_stream();
    int requests;
    power_on();
    flash_fast();
    boot(1'b1);
    sweep_lines(0, 255, 0);
    wait_idle(20000);
    requests = u_flash.requests;

    // Four ports, 16-beat INCR bursts alternating banks
    for (int p = 0; p < 4; p++)
      stream_set(p, 2, 0, 256, 0);
    fork
      stream_all(1400);
      measure_rate(300, 1000, 2 * 1000 - 4, "four ports streaming hits");
    join
    wait_idle(5000);

    // Two ports, one bank each
    stream_set(0, 4, 0, 256, 0);
    stream_set(1, 5, 0, 256, 0);
    stream_start(4'b0011);
    measure_rate(100, 500, 2 * 500 - 4, "two ports on separate banks");
    stream_stop();
    wait_idle(5000);

    // One port alone is held to one beat per cycle by its R channel.
    stream_set(2, 2, 0, 256, 0);
    stream_start(4'b0100);
    measure_rate(100, 500, 500 - 4, "one port streaming hits");
    stream_stop();
    wait_idle(5000);

    // Random bursts with R stalls
    // Bursts reach at most four lines past their start line.
    set_stall(25);
    for (int p = 0; p < 4; p++)
      stream_set(p, 1, 0, 252, 2);
    stream_all(2000);
    wait_idle(20000);
    if (u_flash.requests != requests)
      fail($sformatf("hits made %0d flash requests", u_flash.requests - requests));
  endtask

  // ==========================================================================
  // Test: misses and fills with a fast flash
  // ==========================================================================
  task automatic test_fill();
    int start;
    int bytes;
    real peak;
    logic [32:0] record;
    power_on();
    flash_fast();
    boot(1'b1);
    u_flash.refetch_check = 1;

    start = cycle;
    bytes = beats_total;
    start_window();
    fork
      for (int i = 0; i < 256; i++) read_line(0, i, 0);
      for (int i = 0; i < 256; i++) read_line(1, 256 + i, 0);
      for (int i = 0; i < 256; i++) read_line(2, 512 + i, 0);
      for (int i = 0; i < 256; i++) read_line(3, 768 + i, 0);
    join
    while (!hosts_idle())
      @(posedge core_clk);
    window_enable = 0;
    bytes = 16 * (beats_total - bytes);
    peak = 16.0 * real'(window_peak) / real'(FILL_WINDOW);
    $display("NOTE fill: %0d line bytes in %0d cycles, %0.2f bytes per cycle on average", bytes,
             cycle - start, real'(bytes) / real'(cycle - start));
    $display("FIGURE fill_peak_bytes_per_cycle %0.2f", peak);
    if (peak < 1.3)
      fail($sformatf("peak fill rate %0.2f bytes per cycle, below 1.3", peak));
    wait_idle(20000);

    // Every record and entry once
    for (int l = 0; l < 1024; l++) begin
      record = record_of(l);
      if (record[32] && u_flash.record_fetches(record[25:0], int'(record[31:26])) != 1)
        fail($sformatf("line %0d record fetched %0d times", l,
                       u_flash.record_fetches(record[25:0], int'(record[31:26]))));
    end
    for (int g = 0; g < 256; g++)
      if (u_flash.entry_fetches(table_base + 26'(8 * g)) != 1)
        fail($sformatf("group %0d entry fetched %0d times", g, u_flash.entry_fetches(table_base + 26'(8 * g))));
  endtask

  // ==========================================================================
  // Test: burst types, lengths and sizes
  // ==========================================================================
  task automatic test_bursts();
    int sizes [] = '{0, 1, 2, 3, 4};
    int lengths [] = '{0, 1, 2, 3, 7, 15, 31, 63, 255};
    int wraps [] = '{1, 3, 7, 15};
    int port;
    logic [25:0] address;
    power_on();
    flash_fast();
    boot(1'b1);
    set_stall(20);
    port = 0;

    // INCR, every size and length class
    foreach (sizes[s])
      foreach (lengths[n]) begin
        address = 26'(random_range(0, 32'h0000_efff));
        issue(port, address, 8'(lengths[n]), 3'(sizes[s]), INCR, random_range(0, 3), 1'b0);
        port = (port + 1) % 4;
      end

    // WRAP of 2, 4, 8 and 16 beats, every size, three starts each
    foreach (sizes[s])
      foreach (wraps[n])
        foreach (wraps[o]) begin
          if (o == 3)
            continue;
          address = 26'(random_range(0, 32'h0000_efff)) & ~26'((1 << sizes[s]) - 1);
          issue(port, address, 8'(wraps[n]), 3'(sizes[s]), WRAP, random_range(0, 3), 1'b0);
          port = (port + 1) % 4;
        end

    // FIXED, including one longer than AXI4 allows
    foreach (sizes[s])
      foreach (wraps[n]) begin
        issue(port, 26'(random_range(0, 32'h0000_efff)), 8'(wraps[n]), 3'(sizes[s]), FIXED, 0, 1'b0);
        port = (port + 1) % 4;
      end
    issue(port, 26'h001234, 8'd31, 3'd4, FIXED, 0, 1'b0);

    // Unaligned narrow INCR and line crossings
    foreach (sizes[s]) begin
      issue(0, 26'h000203 + 26'(sizes[s]), 8'd4, 3'(sizes[s]), INCR, 0, 1'b0);
      issue(1, 26'h000410 + 26'(sizes[s]), 8'd2, 3'd4, INCR, 0, 1'b0);
      issue(2, 26'h00061c, 8'd3, 3'(sizes[s]), INCR, 0, 1'b0);
    end

    // Illegal bursts, SLVERR on every beat
    issue(0, 26'h000100, 8'd0, 3'd4, 2'd3, 0, 1'b0);
    issue(1, 26'h000100, 8'd3, 3'd2, 2'd3, 0, 1'b0);
    issue(2, 26'h000100, 8'd1, 3'd5, INCR, 0, 1'b0);
    issue(3, 26'h000100, 8'd2, 3'd6, FIXED, 0, 1'b0);
    issue(0, 26'h000100, 8'd0, 3'd7, WRAP, 0, 1'b0);
    issue(1, 26'h000100, 8'd0, 3'd4, WRAP, 0, 1'b0);
    issue(2, 26'h000100, 8'd2, 3'd4, WRAP, 0, 1'b0);
    issue(3, 26'h000100, 8'd5, 3'd2, WRAP, 0, 1'b0);
    issue(0, 26'h000100, 8'd31, 3'd0, WRAP, 0, 1'b0);
    issue(1, 26'h000102, 8'd3, 3'd2, WRAP, 0, 1'b0);
    issue(2, 26'h000108, 8'd1, 3'd4, WRAP, 0, 1'b0);
    issue(3, 26'h000101, 8'd7, 3'd1, WRAP, 0, 1'b0);

    // Window edges: past the covered window and across the top of the space
    issue(0, 26'(window_bytes - 64), 8'd7, 3'd4, INCR, 0, 1'b0);
    issue(1, 26'h3ffffe0, 8'd3, 3'd4, INCR, 0, 1'b0);
    issue(2, 26'h3fffff0, 8'd2, 3'd4, FIXED, 0, 1'b0);
    issue(3, 26'h3ffffe8, 8'd3, 3'd3, WRAP, 0, 1'b0);
    wait_idle(100000);

    // Random mix on every port
    for (int p = 0; p < 4; p++)
      stream_set(p, 1, 0, window_lines, 3);
    stream_all(6000);
    wait_idle(100000);
  endtask

  // ==========================================================================
  // Test: corrupt records and table entries, disabled cache
  // ==========================================================================
  task automatic disabled_bursts(input string what);
    int requests;
    set_expect(DISABLED, DISABLED);
    requests = u_flash.requests;
    for (int i = 0; i < 40; i++)
      random_burst(i % 4, 1, 0, window_lines + 8, 0);
    wait_idle(20000);
    if (u_flash.requests != requests)
      fail($sformatf("%s: the disabled cache made %0d flash requests", what, u_flash.requests - requests));
    set_expect(IMAGE0, IMAGE0);
  endtask

  task automatic test_corrupt();
    int order [LINES_MAX];
    int swap;
    int other;
    int bad;
    logic [32:0] record;
    load_case("corrupt");
    power_on();
    flash_fast();
    boot(1'b0);
    disabled_bursts("before enable");
    u_ring.write_register(CONTROL, 32'd1);
    wait_ready();

    // Every line once, in random order
    for (int l = 0; l < window_lines; l++)
      order[l] = l;
    for (int l = window_lines - 1; l > 0; l--) begin
      other = random_range(0, l);
      swap = order[l];
      order[l] = order[other];
      order[other] = swap;
    end
    set_stall(10);
    for (int l = 0; l < window_lines; l++)
      read_line(l % 4, order[l], random_range(0, 3));
    for (int l = 0; l < 8; l++)
      read_line(l % 4, window_lines + 4 * l, 0);
    wait_idle(100000);

    // Each SLVERR line again, then a good line on the same port
    bad = 0;
    for (int l = 0; l < window_lines; l++)
      if (status0[l] != 8'd0) begin
        read_line(bad % 4, l, 0);
        read_line(bad % 4, (l + 5) % window_lines, 0);
        bad = bad + 1;
      end
    wait_idle(100000);
    $display("NOTE corrupt: %0d SLVERR lines of %0d", bad, window_lines);
    if (bad == 0)
      fail("the corrupt case has no SLVERR line");

    // Entries are installed even when they fail, records only when good.
    for (int g = 0; g < window_bytes / 128; g++)
      if (u_flash.entry_fetches(table_base + 26'(8 * g)) != 1)
        fail($sformatf("group %0d entry fetched %0d times", g, u_flash.entry_fetches(table_base + 26'(8 * g))));
    for (int l = 0; l < window_lines; l++) begin
      record = record_of(l);
      if (record[32] && status0[l] == 8'd0 &&
          u_flash.record_fetches(record[25:0], int'(record[31:26])) != 1)
        fail($sformatf("good line %0d record fetched %0d times", l,
                       u_flash.record_fetches(record[25:0], int'(record[31:26]))));
      if (record[32] && status0[l] != 8'd0 &&
          u_flash.record_fetches(record[25:0], int'(record[31:26])) != 2)
        fail($sformatf("failing line %0d record fetched %0d times over two accesses, 2 expected", l,
                       u_flash.record_fetches(record[25:0], int'(record[31:26]))));
    end

    // Disabled again after traffic
    u_ring.write_register(CONTROL, 32'd0);
    wait_ready();
    disabled_bursts("after disable");
    u_ring.write_register(CONTROL, 32'd1);
    wait_ready();
    sweep_lines(0, 31, 0);
    wait_idle(20000);
  endtask

  // ==========================================================================
  // Test: ring frames, STATUS and configuration writes under traffic
  // ==========================================================================
  task automatic clear_flags();
    u_ring.write_register(STATUS, 32'h0000_0700);
    expect_register(STATUS, 32'h0000_0001);
  endtask

  task automatic test_config();
    logic [31:0] value;
    int          good_gap;
    int          requests;
    power_on();
    flash_slow();
    boot(1'b0);

    // Registers read back, unused bits read 0
    expect_register(CONTROL, 32'd0);
    expect_register(TABLE_BASE, 32'(table_base));
    for (int l = 0; l < code_lengths; l++)
      expect_register(COUNT1 + 8'(l), 32'(code[l]));
    u_ring.write_register(TABLE_BASE, 32'hfc00_0000 | 32'(table_base));
    expect_register(TABLE_BASE, 32'(table_base));
    u_ring.write_register(COUNT1 + 8'd11, 32'hffff_fe00 | 32'(code[11]));
    expect_register(COUNT1 + 8'd11, 32'(code[11]));
    u_ring.write_register(CONTROL, 32'hffff_fffc);
    expect_register(CONTROL, 32'd0);
    for (int a = 8'h10; a <= 8'h17; a++) begin
      u_ring.write_register(8'(a), 32'hffff_ffff);
      expect_register(8'(a), 32'd0);
    end
    expect_register(STATUS, 32'h0000_0001);

    // Frames for other nodes pass with the hop count decremented, responses unchanged.
    u_ring.enqueue({32'h0012_3456, TABLE_BASE, 8'h01, 8'h01}, 7, 1'b1, 1);
    u_ring.enqueue({32'h0000_0000, CONTROL, 8'h02, 8'h02}, 3, 1'b1, 1);
    u_ring.enqueue({32'hdead_beef, STATUS, 8'h82, 8'h00}, 7, 1'b1, 1);
    u_ring.enqueue({32'h0000_0011, 8'h05, 8'h03, 8'h03}, 7, 1'b1, 1);
    u_ring.enqueue({32'h0000_0001, CONTROL, 8'h01, 8'hff}, 7, 1'b1, 1);
    expect_register(TABLE_BASE, 32'(table_base));
    expect_register(CONTROL, 32'd0);
    if (u_ring.frames_passed != 5)
      fail($sformatf("%0d of 5 frames passed on", u_ring.frames_passed));

    // Symbols read back from lane 0
    for (int i = 0; i < 24; i++)
      expect_symbol((i * 37) % code_count);

    // Malformed frames are dropped and flagged.
    u_ring.enqueue({32'h0, 8'h01, 8'h01, 8'h00}, 4, 1'b0, 1);
    expect_register(TABLE_BASE, 32'(table_base));
    expect_register(STATUS, 32'h0000_0201);
    clear_flags();
    u_ring.enqueue({32'h0, 8'h00, 8'h55, 8'h00}, 3, 1'b0, 1);
    expect_register(STATUS, 32'h0000_0201);
    clear_flags();
    u_ring.enqueue({32'h1, CONTROL, 8'h02, 8'h00}, 7, 1'b0, 1);
    expect_register(STATUS, 32'h0000_0201);
    clear_flags();

    // A second read right behind a symbol read is either dropped and
    // flagged, or answered because the first response already went out.
    u_ring.accept_extra = 1;
    u_ring.extra_responses = 0;
    u_ring.read(8'h04, 8'd5);
    u_ring.enqueue({32'h0, STATUS, 8'h02, 8'h00}, 3, 1'b0, 1);
    while (!u_ring.response_seen && u_ring.ring_cycle < 1 << 30)
      @(posedge ring_clk);
    value = u_ring.response_value();
    if (value[7:0] !== code[12 + 5][7:0])
      fail($sformatf("symbol 5 reads %h, expected %h", value[7:0], code[12 + 5][7:0]));
    repeat (100) @(posedge ring_clk);
    u_ring.accept_extra = 0;
    ring_read(8'h02, STATUS, value);
    $display("NOTE read behind a symbol read: %s", u_ring.extra_responses == 0 ? "dropped" : "answered");
    if (value[10] != (u_ring.extra_responses == 0))
      fail($sformatf("STATUS %h after a read behind a read, %0d extra responses", value, u_ring.extra_responses));
    clear_flags();

    // Shortest spacing of symbol writes with no overrun, same values rewritten
    good_gap = -1;
    for (int gap = 12; gap >= 1; gap--) begin
      write_symbols(0, 23, gap);
      ring_read(8'h02, STATUS, value);
      if (value[8]) begin
        clear_flags();
        break;
      end
      good_gap = gap;
    end
    $display("NOTE symbol writes accepted at a spacing of %0d ring cycles (frame of 7 plus %0d idle)",
             7 + good_gap, good_gap);
    if (good_gap < 0 || good_gap > symbol_gap)
      fail($sformatf("symbol writes overrun at the boot spacing of %0d idle cycles", symbol_gap));
    wait_ready();

    u_ring.write_register(CONTROL, 32'd1);
    wait_ready();
    sweep_lines(0, 127, 0);
    wait_idle(50000);

    // A long miss burst, then a burst of writes while it runs. CONTROL flips
    // and ends enabled, so no write may be lost.
    set_stall(10);
    issue(2, 26'h004000, 8'd255, 3'd4, INCR, 0, 1'b0);
    stream_set(0, 1, 0, 512, 4);
    stream_set(1, 0, 0, 128, 4);
    stream_set(3, 3, 256, 256, 4);
    stream_start(4'b1011);
    wait_beats(2, 16);
    set_expect(IMAGE0, DISABLED);
    write_counts();
    u_ring.write_register(TABLE_BASE, 32'(table_base));
    u_ring.write_register(CONTROL, 32'd1);
    u_ring.write_register(CONTROL, 32'd0);
    u_ring.write_register(CONTROL, 32'd1);
    u_ring.write_register(CONTROL, 32'd0);
    u_ring.write_register(CONTROL, 32'd1);
    wait_ready();
    set_expect(IMAGE0, IMAGE0);
    wait_cycles(800);
    stream_stop();
    wait_idle(100000);
    u_host0.clear_variants();
    u_host1.clear_variants();
    u_host2.clear_variants();
    u_host3.clear_variants();
    expect_register(CONTROL, 32'd1);

    // Disable while a long burst still misses: it completes with the old state.
    issue(2, 26'h006000, 8'd255, 3'd4, INCR, 0, 1'b0);
    stream_start(4'b1011);
    wait_beats(2, 16);
    set_expect(IMAGE0, DISABLED);
    u_ring.write_register(CONTROL, 32'd0);
    wait_ready();
    set_expect(DISABLED, DISABLED);
    requests = u_flash.requests;
    wait_cycles(600);
    stream_stop();
    wait_idle(100000);
    if (u_flash.requests != requests)
      fail($sformatf("%0d flash requests after the disable was applied", u_flash.requests - requests));
    check_order("disable during a miss burst");

    u_ring.write_register(CONTROL, 32'd1);
    wait_ready();
    set_expect(IMAGE0, IMAGE0);
    sweep_lines(0, 63, 0);
    wait_idle(50000);
    expect_register(STATUS, 32'h0000_0001);

    // A new image with a new code table: disable, load, invalidate, enable.
    // The lengths case has one code of every length from 1 to 12.
    u_ring.write_register(CONTROL, 32'd0);
    wait_ready();
    load_case("lengths");
    write_counts();
    write_symbols(0, 255, symbol_gap);
    u_ring.write_register(TABLE_BASE, 32'(table_base));
    u_ring.write_register(CONTROL, 32'd3);
    wait_ready();
    flash_fast();
    sweep_lines(0, window_lines - 1, 0);
    wait_idle(50000);
    expect_register(CONTROL, 32'd1);
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  // Reset asserts 0.3 ns after the edge that presents an AR on PORT, so the
  // next edge must find arready low.
  task automatic core_reset_on_ar(input int port, input int length);
    logic ready_before;
    case (port)
      0: @(posedge arvalid[0]);
      1: @(posedge arvalid[1]);
      2: @(posedge arvalid[2]);
      default: @(posedge arvalid[3]);
    endcase
    #0.2 ready_before = arready[port];
    #0.1 core_rst_n = 1'b0;
    $display("NOTE core reset asserted at cycle %0d with port%0d AR valid, arready was %0d", cycle, port,
             ready_before);
    wait_cycles(length);
    #0.2 core_rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int          part;
    int          reset_cycle;
    int          line;
    logic [32:0] record;

    // Boot with a core reset three times in the symbol load, 0, 12 and 24
    // cycles after a symbol frame, so that its transfer is still in flight.
    // An AR presented on the edge before the first reset is held through it.
    set_expect(DISABLED, DISABLED);
    power_on();
    flash_fast();
    wait_ready();
    write_counts();
    part = code_count / 4;
    for (int k = 0; k < 3; k++) begin
      write_symbols(k * part, (k + 1) * part - 2, symbol_gap);
      write_symbols((k + 1) * part - 1, (k + 1) * part - 1, 1);
      ring_drain();
      @(negedge core_clk);
      if (k == 0)
        issue(3, 26'h000040, 8'd1, 3'd4, INCR, 0, 1'b0);
      @(posedge core_clk);
      wait_cycles(12 * k);
      #0.3 core_rst_n = 1'b0;
      wait_cycles(8);
      #0.2 core_rst_n = 1'b1;
      wait_ready();
      expect_symbol((k + 1) * part - 1);
    end
    write_symbols(3 * part, 255, symbol_gap);
    u_ring.write_register(TABLE_BASE, 32'(table_base));
    u_ring.write_register(CONTROL, 32'd1);
    wait_ready();
    if (u_host3.bursts != 1)
      fail("the AR held through the boot reset was not answered");

    // Every line decodes with the reloaded table.
    set_expect(IMAGE0, IMAGE0);
    sweep_lines(0, window_lines - 1, 0);
    wait_idle(200000);

    // Core reset in mid-traffic, twice
    for (int round = 0; round < 2; round++) begin
      set_stall(15);
      stream_set(0, 1, 0, 1024, 3);
      stream_set(1, 1, 0, 1024, 3);
      stream_set(2, 0, 1024, 1024, 3);
      stream_set(3, 3, 0, 1024, 3);
      stream_start(4'b1110);
      wait_cycles(1500 + 700 * round);
      line = random_range(0, 255);
      issue(0, 26'(line * 32), 8'd1, 3'd4, INCR, 0, 1'b0);
      reset_cycle = cycle;
      core_reset_on_ar(0, round == 0 ? 10 : 3);
      stream_stop();
      wait_idle(100000);
      record = record_of(line);
      if (record[32] && u_flash.record_fetched_at(record[25:0], int'(record[31:26])) <= reset_cycle)
        fail($sformatf("line %0d was not fetched again after the core reset", line));
    end
    set_stall(0);
    sweep_lines(0, 127, 0);
    wait_idle(50000);
  endtask

  // ==========================================================================
  // Ring reset in the middle of a configuration transfer
  // ==========================================================================
  // A second offset table maps group g to the records of group g + 256, and
  // the symbol write replaces SYM[0], so the lines read while the ring is in
  // reset show which configuration the core holds.
  localparam logic [25:0] SECOND_BASE = 26'h008_0000;
  localparam int          HOT_LINE    = 2047;
  localparam int          TEST_LINES  = 6;

  localparam int HELD         = 0;
  localparam int APPLIED      = 1;
  localparam int ACKNOWLEDGED = 2;

  int transfer_lines [TEST_LINES];

  function automatic void write_second_table();
    int groups;
    groups = window_bytes / 128;
    for (int g = 0; g < groups; g++)
      u_flash.write_entry(SECOND_BASE + 26'(8 * g),
                          u_flash.flash_entry(table_base + 26'(8 * ((g + groups / 2) % groups))));
  endfunction

  // Lines of six groups, each read through the second table's entry
  function automatic void table_lines();
    int line;
    int other;
    for (int a = 0; a < WINDOW_MAX; a++)
      image1[a] = image0[a];
    for (int l = 0; l < LINES_MAX; l++)
      status1[l] = status0[l];
    for (int k = 0; k < TEST_LINES; k++) begin
      line  = 4 * (40 + 7 * k) + k % 4;
      other = (line + window_lines / 2) % window_lines;
      transfer_lines[k] = line;
      for (int b = 0; b < 32; b++)
        image1[32 * line + b] = image0[32 * other + b];
      status1[line] = status0[other];
    end
  endfunction

  // Coded lines that hold OLD in every quarter, so that every lane decodes it
  function automatic void symbol_lines(input logic [7:0] old, input logic [7:0] replacement);
    logic [32:0] record;
    bit          raw;
    bit          every;
    bit          found;
    int          count;
    for (int a = 0; a < WINDOW_MAX; a++)
      image1[a] = image0[a];
    for (int l = 0; l < LINES_MAX; l++)
      status1[l] = status0[l];
    count = 0;
    for (int l = 0; l < window_lines && count < TEST_LINES; l++) begin
      record = record_of(l);
      raw = u_flash.flash_byte(record[25:0] + 26'd1) >= 8'h80;
      if (!record[32] || raw || status0[l] != 8'd0 || l == HOT_LINE)
        continue;
      every = 1;
      for (int q = 0; q < 4; q++) begin
        found = 0;
        for (int b = 8 * q; b < 8 * q + 8; b++)
          if (image0[32 * l + b] == old)
            found = 1;
        every = every & found;
      end
      if (!every)
        continue;
      transfer_lines[count] = l;
      for (int b = 0; b < 32; b++)
        if (image0[32 * l + b] == old)
          image1[32 * l + b] = replacement;
      count = count + 1;
    end
    if (count < TEST_LINES)
      abort($sformatf("only %0d coded lines hold symbol %h in every quarter", count, old));
  endfunction

  // Idle port 0 shows cfg_hold. Its arready falls when the core captures an
  // item and rises when the core releases it. Sampling just after each edge
  // returns at the edge that made the change.
  task automatic wait_arready(input logic level, input string what);
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      #0.1;
      waited = waited + 1;
    end while (arready[0] !== level && waited < 4000);
    if (arready[0] !== level)
      abort($sformatf("%s: port0 arready not %0d after 4000 cycles", what, level));
  endtask

  // Every phase starts with no line or entry cached but the hot line.
  task automatic invalidate_all();
    u_ring.write_register(CONTROL, 32'd3);
    wait_ready();
    set_expect(IMAGE0, IMAGE0);
    read_line(0, HOT_LINE, 0);
    wait_idle(20000);
  endtask

  task automatic transfer_reset(input bit symbol, input int phase);
    string       what;
    logic [7:0]  old_symbol;
    logic [7:0]  new_symbol;
    logic [1:0]  variant;
    logic [31:0] value;
    int          group;

    invalidate_all();
    what = symbol ? "ring reset, symbol write " : "ring reset, TABLE_BASE write ";
    if (phase == HELD)
      what = {what, "held by a busy core"};
    else if (phase == APPLIED)
      what = {what, "applied, acknowledge not at the ring"};
    else
      what = {what, "acknowledged, request still high"};
    old_symbol = code[12][7:0];
    new_symbol = ~old_symbol;
    if (symbol)
      symbol_lines(old_symbol, new_symbol);
    else
      table_lines();

    // Port 2 holds its beats, so the core stays busy and cannot apply.
    if (phase == HELD) begin
      u_host2.set_stall(100);
      read_line(2, HOT_LINE, 0);
      while (outstanding(2) == 0)
        @(posedge core_clk);
    end

    if (symbol)
      u_ring.write_symbol(8'd0, new_symbol, 1);
    else
      u_ring.write_register(TABLE_BASE, 32'(SECOND_BASE));
    wait_arready(1'b0, {what, ", capture"});

    // The ports reopen at the edge that raises the acknowledge. The reset
    // comes before the ring's first sample of it, or after its second sample
    // and before the request falls.
    case (phase)
      HELD: begin
        wait_cycles(40);
        if (arready[0] !== 1'b0)
          fail({what, ": the core applied the item while port 2 was busy"});
      end
      APPLIED: begin
        wait_arready(1'b1, {what, ", apply"});
        #0.2;
      end
      default: begin
        wait_arready(1'b1, {what, ", apply"});
        repeat (2) @(posedge ring_clk);
        #2.0;
      end
    endcase
    ring_rst_n = 1'b0;
    $display("NOTE %s: ring reset asserted at cycle %0d", what, cycle);

    // Lines read while the ring is in reset decode with the core's shadows.
    variant = (phase == HELD) ? IMAGE0 : IMAGE1;
    set_expect(variant, variant);
    for (int k = 0; k < TEST_LINES; k++)
      read_line(k % 2 == 0 ? 0 : (k % 4 == 1 ? 1 : 3), transfer_lines[k], 0);
    repeat (24) @(posedge ring_clk);
    for (int p = 0; p < 4; p++)
      if (p != 2 && (queue_head[p] != queue_tail[p] || presenting[p]))
        fail($sformatf("%s: port%0d AR not accepted while the ring was in reset", what, p));

    // An AR in the first cycle after the release
    @(negedge core_clk);
    issue(1, 26'(HOT_LINE * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    @(posedge core_clk);
    #0.2 ring_rst_n = 1'b1;
    @(posedge core_clk);
    if (!(arvalid[1] && arready[1]))
      fail({what, ": port1 AR not accepted in the first cycle after the ring reset"});
    if (phase == HELD)
      u_host2.set_stall(0);

    // The reset values reach the core, and the cache is disabled. Frames
    // start a few ring cycles after the release, because one in the first
    // cycle is the subject of test=ring_release.
    repeat (4) @(posedge ring_clk);
    wait_ready();
    wait_idle(20000);
    expect_register(CONTROL, 32'd0);
    expect_register(TABLE_BASE, 32'd0);
    expect_register(STATUS, 32'h0000_0001);
    set_expect(DISABLED, DISABLED);
    read_line(0, transfer_lines[0], 0);
    wait_idle(20000);

    // The item is either gone or complete, never in part.
    if (symbol) begin
      ring_read(8'h04, 8'd0, value);
      if (value[7:0] !== (phase == HELD ? old_symbol : new_symbol))
        fail($sformatf("%s: SYM[0] reads %h, expected %h", what, value[7:0],
                       phase == HELD ? old_symbol : new_symbol));
      if (phase != HELD)
        u_ring.write_symbol(8'd0, old_symbol, 1);
    end else begin
      for (int k = 0; k < TEST_LINES; k++) begin
        group = transfer_lines[k] / 4;
        if ((u_flash.entry_fetches(SECOND_BASE + 26'(8 * group)) != 0) != (phase != HELD))
          fail($sformatf("%s: group %0d entry fetched %0d times from the second table", what, group,
                         u_flash.entry_fetches(SECOND_BASE + 26'(8 * group))));
      end
      u_flash.clear_counts();
    end

    // Reload and invalidate, then the lines decode as before.
    write_counts();
    u_ring.write_register(TABLE_BASE, 32'(table_base));
    invalidate_all();
    for (int k = 0; k < TEST_LINES; k++)
      read_line(k % 4, transfer_lines[k], 0);
    wait_idle(20000);
  endtask

  // The core is kept busy with an invalidate all captured, then let go
  // OFFSET core cycles after a ring edge, while the ring reset clears the
  // request at the third ring edge. Across the offsets the request falls
  // before the core applies the item, while it applies it, and after it has
  // acknowledged it. The probe lines must then be all cached or all gone.
  localparam int PROBE_LINES = 16;

  task automatic invalidate_reset(input int offset, output bit swept);
    int fetched;

    invalidate_all();
    for (int k = 0; k < PROBE_LINES; k++)
      read_line(k % 4, 64 + 17 * k, 0);
    wait_idle(20000);
    u_flash.clear_counts();

    u_host2.set_stall(100);
    read_line(2, HOT_LINE, 0);
    while (outstanding(2) == 0)
      @(posedge core_clk);
    u_ring.write_register(CONTROL, 32'd3);
    wait_arready(1'b0, "ring reset, invalidate all, capture");
    wait_cycles(20);

    @(posedge ring_clk);
    fork
      begin
        wait_cycles(offset);
        u_host2.set_stall(0);
      end
      begin
        repeat (2) @(posedge ring_clk);
        #1.0 ring_rst_n = 1'b0;
      end
    join
    repeat (10) @(posedge ring_clk);
    #0.2 ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_ready();
    write_counts();
    u_ring.write_register(TABLE_BASE, 32'(table_base));
    u_ring.write_register(CONTROL, 32'd1);
    wait_ready();

    for (int k = 0; k < PROBE_LINES; k++)
      read_line(k % 4, 64 + 17 * k, 0);
    wait_idle(20000);
    fetched = 0;
    for (int k = 0; k < PROBE_LINES; k++)
      if (record_count(64 + 17 * k) != 0)
        fetched = fetched + 1;
    swept = (fetched == PROBE_LINES);
    $display("NOTE ring reset, invalidate all, core let go %0d cycles after a ring edge: %0d of %0d lines fetched again",
             offset, fetched, PROBE_LINES);
    if (fetched != 0 && fetched != PROBE_LINES)
      fail($sformatf("ring reset, invalidate all: %0d of %0d lines were invalidated", fetched, PROBE_LINES));
  endtask

  task automatic transfer_resets();
    bit swept;
    int applied;
    write_second_table();
    flash_fast();
    set_stall(0);
    for (int symbol = 0; symbol < 2; symbol++)
      for (int phase = HELD; phase <= ACKNOWLEDGED; phase++)
        transfer_reset(symbol[0], phase);

    // The offsets must reach both outcomes, or they missed the window.
    applied = 0;
    for (int offset = 20; offset < 28; offset++) begin
      invalidate_reset(offset, swept);
      applied = applied + int'(swept);
    end
    if (applied == 0 || applied == 8)
      fail($sformatf("ring reset, invalidate all: %0d of 8 reset times found the sweep applied", applied));
  endtask

  // ==========================================================================
  // Test: ring reset alone
  // ==========================================================================
  task automatic test_ring_reset();
    int requests;
    power_on();
    flash_fast();
    boot(1'b1);
    sweep_lines(0, 255, 0);
    wait_idle(50000);
    flash_slow();

    set_stall(10);
    issue(2, 26'h006000, 8'd255, 3'd4, INCR, 0, 1'b0);
    stream_set(1, 1, 0, 512, 4);
    stream_set(3, 3, 0, 256, 4);
    stream_start(4'b1010);
    wait_beats(2, 16);
    set_expect(IMAGE0, DISABLED);
    @(posedge ring_clk);
    #2.7 ring_rst_n = 1'b0;
    $display("NOTE ring reset asserted at cycle %0d", cycle);
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk);
    issue(0, 26'h000020, 8'd1, 3'd4, INCR, 0, 1'b0);
    @(posedge core_clk);
    #0.2 ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_ready();
    set_expect(DISABLED, DISABLED);
    requests = u_flash.requests;
    wait_cycles(600);
    stream_stop();
    wait_idle(100000);
    if (u_flash.requests != requests)
      fail($sformatf("%0d flash requests after the ring reset was applied", u_flash.requests - requests));
    check_order("ring reset during a miss burst");

    // Master registers back at reset values, core still ready
    expect_register(CONTROL, 32'd0);
    expect_register(TABLE_BASE, 32'd0);
    expect_register(COUNT1, 32'd0);
    expect_register(STATUS, 32'h0000_0001);
    disabled_bursts("after ring reset");

    // Symbols survive in the core: counts and base alone bring decoding back.
    write_counts();
    u_ring.write_register(TABLE_BASE, 32'(table_base));
    u_ring.write_register(CONTROL, 32'd1);
    wait_ready();
    flash_fast();
    set_stall(0);
    sweep_lines(1024, 1279, 0);
    sweep_lines(0, 63, 0);
    wait_idle(50000);

    transfer_resets();
  endtask

  // ==========================================================================
  // Test: ring frames in the first cycle after a ring reset
  // ==========================================================================
  // The driver sends a queued frame at the first ring edge that finds
  // ring_rst_n high, so its first byte is on ring_in in the first ring cycle
  // after the release. A read and then a write are sent that way.
  task automatic test_ring_release();
    logic [31:0] value;
    int          waited;
    power_on();
    wait_ready();
    for (int round = 0; round < 2; round++) begin
      @(posedge ring_clk);
      #2.7 ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      if (round == 0)
        u_ring.read(8'h02, CONTROL);
      else
        u_ring.write_register(COUNT1 + 8'd11, 32'h0000_005a);
      #2.7 ring_rst_n = 1'b1;
      $display("NOTE ring reset released at %0.1f ns, 7.3 ns before the next ring edge", $realtime);
      if (round == 0) begin
        waited = 0;
        while (!u_ring.response_seen && waited < 200) begin
          @(posedge ring_clk);
          waited = waited + 1;
        end
        value = u_ring.response_value();
        if (u_ring.response_seen && value !== 32'd0)
          fail($sformatf("CONTROL read in the first ring cycle after the reset gives %h", value));
      end else begin
        wait_ready();
        expect_register(COUNT1 + 8'd11, 32'h0000_005a);
      end
    end
  endtask

  // ==========================================================================
  // Test: core reset around a symbol read's acknowledge
  // ==========================================================================
  // Port 2 holds an SLVERR beat, so the core keeps a captured symbol read
  // until the beat is let go PHASE core cycles after a ring edge. This moves
  // the acknowledge through the ring cycle. The core reset acts at the edge
  // OFFSET core cycles after the one that raises the acknowledge, or would
  // have raised it.
  logic [7:0] reset_symbols [4] = '{8'ha5, 8'h5a, 8'hff, 8'h10};
  logic [7:0] reset_indices [4] = '{8'h17, 8'h6c, 8'hb3, 8'hf0};
  int         acknowledge_cycles [10];
  int         answer_cycles [10];
  int         answers_first = 0;
  int         answers_again = 0;
  int         reset_offset_first = -4;
  int         reset_offset_last = 40;
  int         reset_phases = 10;

  task automatic symbol_read_reset(input int slot, input int phase, input int offset, input int length,
                                   input bit calibrate);
    logic [7:0]  index;
    logic [7:0]  symbol;
    logic [31:0] value;
    int          released;
    int          answered;
    string       what;

    index  = reset_indices[slot];
    symbol = reset_symbols[slot];
    what   = $sformatf("SYM[%0d] = %h, phase %0d", index, symbol, phase);
    if (!calibrate)
      what = $sformatf("%s, core reset at %0d for %0d cycles", what, offset, length);

    u_host2.set_stall(100);
    issue(2, 26'h000000, 8'd0, 3'd4, INCR, 0, 1'b0);
    while (outstanding(2) == 0)
      @(posedge core_clk);
    u_ring.read(8'h04, index);
    wait_arready(1'b0, {what, ", capture"});
    @(posedge ring_clk);
    wait_cycles(phase);
    #0.1 u_host2.set_stall(0);

    // Idle port 0 reopens at the edge that raises the acknowledge.
    fork
      begin
        released = 0;
        if (calibrate) begin
          do begin
            @(posedge core_clk);
            #0.1;
            released = released + 1;
          end while (arready[0] !== 1'b1 && released < 400);
          if (arready[0] !== 1'b1)
            abort({what, ": port0 did not reopen"});
          acknowledge_cycles[phase] = released;
        end else begin
          wait_cycles(acknowledge_cycles[phase] + offset - 1);
          #0.3 core_rst_n = 1'b0;
          wait_cycles(length);
          #0.2 core_rst_n = 1'b1;
        end
      end
      begin
        answered = 0;
        while (!u_ring.response_seen && answered < 20000) begin
          @(posedge core_clk);
          answered = answered + 1;
        end
      end
    join
    value = u_ring.response_value();
    if (u_ring.response_bytes[23:16] !== index || value !== {24'd0, symbol})
      fail($sformatf("%s: response %h, expected address %h and data %h", what, u_ring.response_bytes, index,
                     symbol));

    // An answer taken at the first acknowledge keeps its time, and a read
    // sent again comes later. An acknowledge that stays high for a ring
    // period is always sampled, and one that never rose never is.
    if (calibrate) begin
      answer_cycles[phase] = answered;
    end else if (answered == answer_cycles[phase]) begin
      answers_first = answers_first + 1;
      if (offset <= 0)
        fail({what, ": answered before the acknowledge rose"});
    end else begin
      answers_again = answers_again + 1;
      if (offset >= 10)
        fail({what, ": read sent again after the ring had sampled the acknowledge"});
    end

    wait_ready();
    @(posedge core_clk);
    #0.1;
    if (arready[0] !== 1'b1)
      fail({what, ": port0 closed after the core came back"});
  endtask

  task automatic test_symbol_reset();
    int round;
    watchdog_cycles = 1000000;
    power_on();
    set_expect(DISABLED, DISABLED);
    wait_ready();
    for (int slot = 0; slot < 4; slot++)
      u_ring.write_symbol(reset_indices[slot], reset_symbols[slot], symbol_gap);
    wait_ready();
    for (int phase = 0; phase < reset_phases; phase++) begin
      symbol_read_reset(phase % 4, phase, 0, 0, 1'b1);
      $display("NOTE symbol read, phase %0d: acknowledge %0d and answer %0d core cycles after the release", phase,
               acknowledge_cycles[phase], answer_cycles[phase]);
    end

    round = 0;
    for (int offset = reset_offset_first; offset <= reset_offset_last; offset++)
      for (int phase = 0; phase < reset_phases; phase++) begin
        symbol_read_reset(round % 4, phase, offset, 2 + round % 4, 1'b0);
        round = round + 1;
      end
    $display("NOTE symbol read under core reset: %0d rounds answered at the first acknowledge, %0d again",
             answers_first, answers_again);
  endtask

  // ==========================================================================
  // Test: invalidate all under traffic
  // ==========================================================================
  // Groups 0..31 are pointed at the records of groups 256..287 in flash, so a
  // line fetched before the invalidation holds data that is now stale.
  task automatic test_invalidate();
    int          stale;
    int          sent;
    logic [63:0] entry;
    logic [32:0] record;
    power_on();
    flash_fast();
    boot(1'b1);
    sweep_lines(0, 511, 0);
    wait_idle(50000);

    stale = window_bytes / 2048;
    for (int g = 0; g < stale; g++) begin
      entry = u_flash.flash_entry(table_base + 26'(8 * (256 + g)));
      u_flash.write_entry(table_base + 26'(8 * g), entry);
      for (int b = 0; b < 128; b++)
        image1[128 * g + b] = image0[128 * (256 + g) + b];
      for (int k = 0; k < 4; k++)
        status1[4 * g + k] = status0[4 * (256 + g) + k];
    end
    set_expect(IMAGE0, IMAGE1);
    set_stall(10);
    for (int p = 0; p < 4; p++)
      stream_set(p, p == 3 ? 3 : 1, 0, 512, 3);
    stream_start(4'b1111);
    wait_cycles(500);
    sent = cycle;
    u_ring.write_register(CONTROL, 32'd3);
    wait_ready();
    set_expect(IMAGE1, IMAGE1);
    wait_cycles(1500);
    stream_stop();
    wait_idle(100000);
    check_order("invalidate all under traffic");
    expect_register(CONTROL, 32'd1);

    sweep_lines(0, 511, 0);
    wait_idle(50000);
    for (int l = 0; l < 512; l++) begin
      record = record_of(l);
      if (record[32] && u_flash.record_fetched_at(record[25:0], int'(record[31:26])) <= sent)
        fail($sformatf("line %0d not fetched again after invalidate all", l));
    end
    for (int g = 0; g < 128; g++)
      if (u_flash.entry_fetched_at(table_base + 26'(8 * g)) <= sent)
        fail($sformatf("group %0d entry not fetched again after invalidate all", g));
  endtask

  // ==========================================================================
  // Test: review cases R1 to R4
  // ==========================================================================
  task automatic probe_line(input int line, input bit must_hit, output bit hit0, output bit hit1);
    int requests;
    requests = u_flash.requests;
    @(negedge core_clk);
    issue(0, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    issue(1, 26'(line * 32 + 16), 8'd0, 3'd4, INCR, 0, 1'b0);
    wait_idle(5000);
    hit0 = (u_host0.last_latency <= 6);
    hit1 = (u_host1.last_latency <= 6);
    if (hit0 != hit1)
      fail($sformatf("line %0d: bank 0 %s but bank 1 %s (latencies %0d, %0d)", line, hit0 ? "hits" : "misses",
                     hit1 ? "hits" : "misses", u_host0.last_latency, u_host1.last_latency));
    if (must_hit && (!hit0 || !hit1 || u_flash.requests != requests))
      fail($sformatf("line %0d installed under contention does not hit in both banks", line));
  endtask

  task automatic test_review();
    int  base;
    int  line;
    int  misses;
    int  set_misses;
    bit  hit0;
    bit  hit1;

    power_on();
    flash_fast();
    boot(1'b1);

    // R2: every fill buffer busy, then other ports miss on lines in fill
    flash_slow();
    u_flash.refetch_check = 1;
    for (int round = 0; round < 4; round++) begin
      base = 2048 / 4 + 64 * round;
      fork
        begin read_line(0, base + 0, 0); read_line(0, base + 4, 0); read_line(0, base + 24, 0); end
        begin read_line(1, base + 8, 0); read_line(1, base + 12, 0); end
        begin read_line(2, base + 16, 0); read_line(2, base + 20, 0); end
        begin
          wait_cycles(10 + 12 * round);
          read_line(3, base + 24, 0);
          read_line(3, base + 0, 0);
          issue(1, 26'((base + 24) * 32 + 16), 8'd0, 3'd4, INCR, 0, 1'b0);
          read_line(2, base + 12, 0);
        end
      join
      wait_idle(50000);
    end

    // R3: one port streams misses while another's hits keep their latency
    flash_fast();
    sweep_lines(0, 127, 0);
    wait_idle(20000);
    // For comparison, the same hits against a stream of hits on port 3
    stream_set(3, 2, 0, 128, 0);
    stream_start(4'b1000);
    clear_latency();
    for (int i = 0; i < 30; i++) begin
      issue(0, 26'(random_range(0, 127) * 32 + 16 * random_range(0, 1)), 8'd0, 3'd4, INCR, 0, 1'b1);
      wait_cycles(24);
    end
    stream_stop();
    wait_idle(20000);
    $display("NOTE R3: port0 hit latency %0d to %0d while port3 streams hits", u_host0.latency_min,
             u_host0.latency_max);

    flash_slow();
    clear_latency();
    fork
      for (int i = 0; i < 96; i++) read_line(3, 1024 + 128 + i, 0);
      for (int i = 0; i < 240; i++) begin
        issue(0, 26'(random_range(0, 127) * 32 + 16 * random_range(0, 1)), 8'd0, 3'd4, INCR, 0, 1'b1);
        wait_cycles(random_range(7, 10));
      end
    join
    wait_idle(100000);
    $display("NOTE R3: port0 hit latency %0d to %0d over %0d hits during a miss stream", u_host0.latency_min,
             u_host0.latency_max, u_host0.latency_count);
    if (u_host0.latency_max > 6)
      fail($sformatf("R3: a hit took %0d cycles while another port streamed misses", u_host0.latency_max));
    u_flash.refetch_check = 0;

    // R4: a burst that starts in a line waiting for install, then hits
    flash_fast();
    for (int i = 0; i < 48; i++) begin
      line = 1536 + 4 * i;
      read_line(2, line + 1, 0);
      read_line(3, line + 2, 0);
    end
    wait_idle(50000);
    for (int i = 0; i < 48; i++) begin
      line = 1536 + 4 * i;
      @(negedge core_clk);
      read_line(0, line, 0);
      wait_cycles(i / 2);
      issue(1, 26'(line * 32 + 16 * (i % 2)), 8'd5 - 8'(i % 2), 3'd4, INCR, 0, 1'b0);
      wait_idle(5000);
    end

    // R1: installs under hit contention, then both tag copies agree. Sets
    // 224..254 (even) hold lines of tags 0..3 and get a tag 4 line each while
    // ports 0 and 1 keep both banks busy with hits on lines 0..127.
    for (int j = 0; j < 16; j++)
      for (int t = 0; t < 4; t++)
        read_line(t, 256 * t + 224 + 2 * j, 0);
    wait_idle(20000);
    stream_set(0, 0, 0, 128, 0);
    stream_set(1, 0, 0, 128, 0);
    stream_start(4'b0011);
    for (int j = 0; j < 16; j++)
      read_line(2, 1024 + 224 + 2 * j, 5);
    for (int j = 15; j >= 0; j--)
      read_line(3, 1024 + 224 + 2 * j, 7);
    while (!(port_idle(2) && port_idle(3)))
      @(posedge core_clk);
    stream_stop();
    wait_idle(20000);
    misses = 0;
    for (int j = 0; j < 16; j++) begin
      set_misses = 0;
      probe_line(1024 + 224 + 2 * j, 1'b1, hit0, hit1);
      for (int t = 0; t < 4; t++) begin
        probe_line(256 * t + 224 + 2 * j, 1'b0, hit0, hit1);
        if (!hit0)
          set_misses = set_misses + 1;
      end
      if (set_misses == 0)
        fail($sformatf("set %0d: a fifth line was installed but all four older lines still hit", 224 + 2 * j));
      misses = misses + set_misses;
    end
    $display("NOTE R1: %0d of 64 older lines missed in both banks after 16 installs", misses);
  endtask

  // ==========================================================================
  // Test: cases from the protocol models
  // ==========================================================================
  // Two or three ports meet on one line with a delay swept from zero past
  // the install and the release of its fill buffer (P2 among them). No line
  // is evicted between its accesses, so a second fetch is an error.
  task automatic collide(input int line, input int delay, input int variant);
    @(negedge core_clk);
    case (variant)
      0: begin
        issue(0, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
        issue(1, 26'(line * 32 + 16), 8'd0, 3'd4, INCR, delay, 1'b0);
      end
      1: begin
        issue(0, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
        issue(1, 26'(line * 32 + 4), 8'd1, 3'd4, WRAP, delay, 1'b0);
      end
      2: begin
        issue(0, 26'(line * 32), 8'd1, 3'd4, INCR, 0, 1'b0);
        issue(1, 26'((line + 1) * 32 + 16), 8'd0, 3'd4, INCR, delay, 1'b0);
      end
      default: begin
        issue(0, 26'(line * 32 + 16), 8'd0, 3'd4, INCR, 0, 1'b0);
        issue(1, 26'(line * 32), 8'd1, 3'd4, INCR, delay, 1'b0);
        issue(2, 26'(line * 32 + 16), 8'd0, 3'd4, FIXED, 2 * delay, 1'b0);
      end
    endcase
    wait_idle(20000);
  endtask

  function automatic int record_count(input int line);
    logic [32:0] record;
    record = record_of(line);
    return u_flash.record_fetches(record[25:0], int'(record[31:26]));
  endfunction

  function automatic void expect_fetches(input string what, input int line, input int wanted);
    if (record_count(line) != wanted)
      fail($sformatf("%s: line %0d record fetched %0d times, %0d expected", what, line, record_count(line), wanted));
  endfunction

  // Line of tag TAG in set SET
  function automatic int set_line(input int set, input int tag);
    return 256 * tag + set;
  endfunction

  // Return slots are taken in turn, one per beat, so a port that has
  // delivered all its beats uses slot (beats mod 8) next. Hits on LINE,
  // which must be cached, bring ports 0 to 2 to slot 0 and port 3 to SLOT3.
  task automatic align_slots(input int line, input int slot3);
    int count;
    for (int p = 0; p < 4; p++) begin
      count = ((p == 3 ? slot3 : 0) - host_beats(p) % 8 + 8) % 8;
      for (int k = 0; k < count; k++)
        issue(p, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    end
    wait_idle(20000);
  endtask

  // A complete line Y, past its install, keeps one beat of port 3 slot 6
  // attached while other lines' beats hold the forward path and misses wait
  // for every buffer. The miss unit forwards in turn over port and slot, and
  // each pass starts behind a forward to port 3 slot 7. Y's beats from ports
  // 0 and 1 therefore go first, W's from port 2 and Z's from port 3 slots 0
  // to 5 next, and Y's slot 6 last. W is allocated between Y and Z and is
  // done before Z's beats go out. Ports 0 to 2 start at slot 0, and port 3
  // at slot 0, or at 8 - HELD when HELD lines from group + 3 miss on port 3
  // first. These take the lowest buffers, so Y's buffer is number HELD.
  task automatic release_race(input int group, input int delay, input int held);
    int y;
    int w;
    int z;
    int half;
    y = 4 * group;
    w = y + 1;
    z = y + 2;
    half = 16 * (group % 2);
    @(negedge core_clk);
    for (int k = 0; k < held; k++)
      issue(3, 26'((y + 12 + k) * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    for (int k = 0; k < 8; k++) begin
      issue(0, 26'(y * 32 + half), 8'd0, 3'd4, INCR, k == 0 ? held : 0, 1'b0);
      issue(1, 26'(y * 32 + half), 8'd0, 3'd4, INCR, k == 0 ? held : 0, 1'b0);
      issue(2, 26'(w * 32 + 16 * (k % 2)), 8'd0, 3'd4, INCR, k == 0 ? 3 + held : 0, 1'b0);
    end
    for (int k = 0; k < 6; k++)
      issue(3, 26'(z * 32 + 16 * (k % 2)), 8'd0, 3'd4, INCR, k == 0 ? delay : 0, 1'b0);
    issue(3, 26'(y * 32 + half), 8'd0, 3'd4, INCR, 0, 1'b0);

    // Slot 7 misses long after the rest, so the next pass starts behind its forward.
    issue(3, 26'((y + 3) * 32), 8'd0, 3'd4, INCR, 120, 1'b0);

    // Eight new lines on port 0 as its slots drain: three take the free
    // buffers and the rest wait for the next one released.
    for (int k = 0; k < 8; k++)
      issue(0, 26'((y + 4 + k) * 32 + 16 * (k % 2)), 8'd0, 3'd4, INCR, 0, 1'b0);
    wait_idle(20000);
    for (int k = 0; k < 12 + held; k++)
      expect_fetches("release", y + k, 1);
  endtask

  // The same race moved nine entries on, so that Y's last beat is port 0
  // slot 7 and Y takes buffer 1. Line O misses on port 1 slot 0 first, takes
  // buffer 0, and its forward starts the pass at port 1 slot 1. Y's beats
  // from port 1 slots 1 to 7, port 2 and port 3 slot 0 go first, W's from
  // port 3 slots 1 to 7 and port 0 slot 0 next, then Z's from port 0 slots 1
  // to 6, and Y's port 0 slot 7 last. The new lines follow port 2's beats.
  // Every port starts and ends at slot 0.
  task automatic release_race_port0(input int group, input int delay);
    int y;
    int w;
    int z;
    int half;
    y = 4 * group;
    w = y + 1;
    z = y + 2;
    half = 16 * (group % 2);
    @(negedge core_clk);
    issue(1, 26'((y + 12) * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    for (int k = 0; k < 7; k++)
      issue(1, 26'(y * 32 + half), 8'd0, 3'd4, INCR, k == 0 ? 1 : 0, 1'b0);
    for (int k = 0; k < 8; k++)
      issue(2, 26'(y * 32 + half), 8'd0, 3'd4, INCR, k == 0 ? 2 : 0, 1'b0);
    issue(3, 26'(y * 32 + half), 8'd0, 3'd4, INCR, 2, 1'b0);
    for (int k = 0; k < 7; k++)
      issue(3, 26'(w * 32 + 16 * (k % 2)), 8'd0, 3'd4, INCR, k == 0 ? 3 : 0, 1'b0);
    issue(0, 26'(w * 32 + 16), 8'd0, 3'd4, INCR, 6, 1'b0);
    for (int k = 0; k < 6; k++)
      issue(0, 26'(z * 32 + 16 * (k % 2)), 8'd0, 3'd4, INCR, k == 0 ? delay : 0, 1'b0);
    issue(0, 26'(y * 32 + half), 8'd0, 3'd4, INCR, 0, 1'b0);
    for (int k = 0; k < 8; k++)
      issue(2, 26'((y + 4 + k) * 32 + 16 * (k % 2)), 8'd0, 3'd4, INCR, 0, 1'b0);
    wait_idle(20000);
    for (int k = 0; k < 13; k++)
      if (k != 3)
        expect_fetches("release on port 0", y + k, 1);
  endtask

  task automatic test_protocol();
    int  line;
    int  set;
    bit  hit0;
    bit  hit1;
    int  misses;
    power_on();
    flash_fast();
    boot(1'b1);
    sweep_lines(0, 127, 0);
    wait_idle(20000);

    // Cases M1 to M5 and P1 to P6 of the miss path models follow.

    // M1: six lines of one set fill every buffer, then both beats of a
    // seventh line miss and wait; its record is fetched once.
    flash_slow();
    set = 200;
    for (int t = 0; t < 6; t++)
      read_line(t % 3, set_line(set, t), 0);
    wait_cycles(8);
    issue(3, 26'(set_line(set, 6) * 32), 8'd1, 3'd4, INCR, 0, 1'b0);
    wait_idle(20000);
    for (int t = 0; t < 7; t++)
      expect_fetches("M1", set_line(set, t), 1);

    // M2: a second port misses on the other beat while the line is fetched.
    for (int delay = 2; delay < 40; delay += 6) begin
      line = set_line(201 + delay / 6, 0);
      @(negedge core_clk);
      issue(0, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
      issue(1, 26'(line * 32 + 16), 8'd0, 3'd4, INCR, delay, 1'b0);
      wait_idle(20000);
      expect_fetches("M2", line, 1);
    end

    // M3: two ports miss on one line in the same cycle in the two banks. It
    // takes one way, so three more lines fill the set with nothing evicted.
    flash_fast();
    set = 210;
    line = set_line(set, 0);
    @(negedge core_clk);
    issue(0, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    issue(1, 26'(line * 32 + 16), 8'd0, 3'd4, INCR, 0, 1'b0);
    wait_idle(20000);
    probe_line(line, 1'b1, hit0, hit1);
    for (int t = 1; t < 4; t++)
      read_line(t, set_line(set, t), 0);
    wait_idle(20000);
    for (int t = 0; t < 4; t++)
      probe_line(set_line(set, t), 1'b1, hit0, hit1);
    expect_fetches("M3", line, 1);

    // M4: two installs back to back meet lookups in bank 0 only; the set is
    // then filled and overfilled, and both banks must agree on every line.
    set = 220;
    stream_set(1, 4, 0, 128, 0);
    stream_set(2, 4, 0, 128, 0);
    stream_start(4'b0110);
    wait_cycles(20);
    issue(0, 26'(set_line(set, 0) * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    issue(0, 26'(set_line(set, 1) * 32 + 16), 8'd0, 3'd4, INCR, 0, 1'b0);
    while (!port_idle(0))
      @(posedge core_clk);
    wait_cycles(40);
    stream_stop();
    wait_idle(20000);
    read_line(2, set_line(set, 2), 0);
    read_line(3, set_line(set, 3), 0);
    wait_idle(20000);
    expect_fetches("M4", set_line(set, 0), 1);
    expect_fetches("M4", set_line(set, 1), 1);
    read_line(0, set_line(set, 4), 0);
    wait_idle(20000);
    misses = 0;
    for (int t = 0; t < 5; t++) begin
      probe_line(set_line(set, t), 1'b0, hit0, hit1);
      if (!hit0)
        misses = misses + 1;
    end
    if (misses == 0)
      fail("M4: five lines in a set of four ways all hit");

    // M5 and P4: beat 1 of a line issued behind beat 0 on the same port,
    // swept across the forward of beat 0 and the install
    for (int delay = 0; delay < collision_delays; delay++) begin
      line = set_line(224 + delay % 32, 1 + delay / 32);
      @(negedge core_clk);
      issue(1, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
      issue(1, 26'(line * 32 + 16), 8'd0, 3'd4, INCR, delay, 1'b0);
      wait_idle(20000);
      expect_fetches("M5", line, 1);
    end

    // P3: a hit behind a miss on the same port waits for it.
    flash_slow();
    @(negedge core_clk);
    issue(1, 26'(140 * 32 + 16), 8'd0, 3'd4, INCR, 0, 1'b0);
    issue(1, 26'(5 * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    wait_idle(20000);
    expect_fetches("P3", 140, 1);

    // P5: all four ports stream hits on both banks while misses on other
    // lines of the same sets fill and install.
    flash_fast();
    for (int p = 0; p < 4; p++)
      stream_set(p, 0, 0, 128, 0);
    stream_start(4'b1111);
    for (int i = 0; i < 64; i++) begin
      read_line(2 + i % 2, 512 + i, 0);
      wait_cycles(12);
    end
    stream_stop();
    wait_idle(20000);

    // P1: a late lookup of Y in bank 1 meets the end of Y's fill while the
    // forward path is busy with X and new misses reuse the buffers.
    for (int delay = 0; delay < 32; delay++) begin
      line = 1600 + 6 * delay;
      @(negedge core_clk);
      issue(0, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
      issue(0, 26'((line + 1) * 32 + 16), 8'd0, 3'd4, INCR, 0, 1'b0);
      issue(1, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
      issue(1, 26'(line * 32 + 16), 8'd0, 3'd4, INCR, delay, 1'b0);
      issue(2, 26'((line + 2) * 32), 8'd1, 3'd4, INCR, delay + 2, 1'b0);
      issue(2, 26'((line + 3) * 32), 8'd1, 3'd4, INCR, 0, 1'b0);
      issue(3, 26'((line + 4) * 32), 8'd1, 3'd4, INCR, delay + 2, 1'b0);
      issue(3, 26'((line + 5) * 32), 8'd1, 3'd4, INCR, 0, 1'b0);
      wait_idle(20000);
      for (int k = 0; k < 6; k++)
        expect_fetches("P1", line + k, 1);
    end

    // P6: every port and slot misses on Y around its install, then misses
    // on eight new lines need every buffer.
    for (int delay = 0; delay < 24; delay++) begin
      line = 1792 + 9 * delay;
      @(negedge core_clk);
      issue(0, 26'(line * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 8; k++)
          issue(p, 26'(line * 32 + 16 * ((p + k) % 2)), 8'd0, 3'd4, INCR, (p == 0 && k == 0) ? delay : 0, 1'b0);
      for (int k = 1; k < 9; k++)
        read_line(k % 4, line + k, 0);
      wait_idle(20000);
      for (int k = 0; k < 9; k++)
        expect_fetches("P6", line + k, 1);
    end

    // Collisions of two and three ports swept over the same window
    u_flash.refetch_check = 1;
    u_flash.clear_counts();
    line = 1024;
    for (int delay = 0; delay < collision_delays; delay++)
      for (int variant = 0; variant < 4; variant++) begin
        collide(line, delay, variant);
        line = line + 2;
      end
    flash_slow();
    for (int delay = 0; delay < 300; delay += 10) begin
      collide(line, delay, 0);
      line = line + 2;
    end
    $display("NOTE protocol: %0d collisions", (line - 1024) / 2);

    // Buffer release under load, over groups 192 to 239, which no earlier
    // case reads, after a miss to port 3 slot 7 from group 240
    flash_fast();
    issue(3, 26'(960 * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    wait_idle(20000);
    align_slots(960, 7);
    issue(3, 26'(961 * 32), 8'd0, 3'd4, INCR, 0, 1'b0);
    wait_idle(20000);
    for (int delay = 8; delay < 24; delay++)
      release_race(192 + 3 * (delay - 8), delay, 0);

    // The release condition is formed for each buffer on its own, so the
    // race is repeated with Y in buffer 3 and in buffer 1, over groups 64
    // to 111.
    for (int round = 0; round < 6; round++) begin
      align_slots(960, 5);
      release_race(64 + 4 * round, 8 + 3 * round, 3);
    end
    align_slots(960, 0);
    for (int round = 0; round < 6; round++)
      release_race_port0(88 + 4 * round, 8 + 3 * round);
  endtask

  // ==========================================================================
  // Test: corner cases of the fill path
  // ==========================================================================
  // Line LINE + HIGH_LINES has address bit 25 set. With TABLE_BASE moved
  // down by 2 MB it reads the offset entry of LINE, so it holds LINE's data.
  localparam int          HIGH_LINES = 1 << 20;
  localparam logic [25:0] HIGH_SHIFT = 26'h020_0000;

  task automatic wait_rvalid(input int port, input int limit, input string what);
    int waited;
    waited = 0;
    while (rvalid[port] !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (rvalid[port] !== 1'b1)
      abort($sformatf("%s: no beat on port%0d after %0d cycles", what, port, limit));
  endtask

  // First good line from FIRST on that is outside set SKIP
  function automatic int cold_line(input int first, input int skip);
    logic [32:0] record;
    for (int l = first; l < window_lines; l++) begin
      record = record_of(l);
      if (status0[l] == 8'd0 && record[32] && l % 256 != skip)
        return l;
    end
    abort("corners: out of good lines");
    return 0;
  endfunction

  task automatic test_corners();
    int          set;
    int          failed;
    int          other;
    int          fetches;
    int          requests;
    int          waited;
    int          cursor;
    int          buffer;
    int          port;
    int          host;
    logic [7:0]  old_symbol;
    logic [7:0]  new_symbol;
    logic [32:0] record;
    logic [32:0] record_high;

    load_case("corrupt");
    power_on();
    flash_fast();
    boot(1'b1);
    set_expect(IMAGE0, IMAGE0);

    // A symbol write is captured while a beat waits in R and the rest of its
    // line is still on the way from the flash. The write waits for the whole
    // fill, so the other half is cached with the old symbol.
    old_symbol = code[12][7:0];
    new_symbol = ~old_symbol;
    symbol_lines(old_symbol, new_symbol);
    u_flash.set_rate(30, 30, 2, 0);
    u_host0.set_stall(100);
    issue(0, 26'(32 * transfer_lines[0]), 8'd0, 3'd4, INCR, 0, 1'b0);
    while (outstanding(0) == 0)
      @(posedge core_clk);
    u_ring.write_symbol(8'd0, new_symbol, 1);
    wait_arready(1'b0, "corners, symbol write capture");
    wait_rvalid(0, 20000, "corners, symbol write");
    if (u_flash.idle())
      fail($sformatf("corners: line %0d was complete before its first beat was taken, so the case was not set up",
                     transfer_lines[0]));
    u_host0.set_stall(0);
    wait_ready();
    issue(0, 26'(32 * transfer_lines[0] + 16), 8'd0, 3'd4, INCR, 0, 1'b0);
    wait_idle(20000);
    if (u_host0.last_latency > 6)
      fail($sformatf("corners: line %0d half 1 took %0d cycles, a hit was expected", transfer_lines[0],
                     u_host0.last_latency));

    // Lines fetched after the write decode with the new symbol.
    set_expect(IMAGE1, IMAGE1);
    read_line(1, transfer_lines[1], 0);
    wait_idle(50000);

    // Old symbol back, then invalidate all
    u_ring.write_symbol(8'd0, old_symbol, 1);
    u_ring.write_register(CONTROL, 32'd3);
    wait_ready();
    set_expect(IMAGE0, IMAGE0);
    flash_fast();

    // Four lines of one set with tags 0, 1, 0x1000 and 0x1001, installed in
    // that order, so the last one takes way 3 with tag bit 12 set.
    set = -1;
    for (int s = 0; s < 256 && set < 0; s++) begin
      record      = record_of(s);
      record_high = record_of(256 + s);
      if (status0[s] == 8'd0 && status0[256 + s] == 8'd0 && record[32] && record_high[32])
        set = s;
    end
    if (set < 0)
      abort("corners: no set with two good lines");
    read_line(0, set, 0);
    wait_idle(20000);
    read_line(0, 256 + set, 0);
    wait_idle(20000);
    u_ring.write_register(TABLE_BASE, 32'(table_base - HIGH_SHIFT));
    wait_ready();
    high_alias = 1;
    read_line(0, HIGH_LINES + set, 0);
    wait_idle(20000);
    read_line(0, HIGH_LINES + 256 + set, 0);
    wait_idle(20000);

    // All four hit in both banks, with no flash request.
    requests = u_flash.requests;
    for (int t = 0; t < 4; t++) begin
      other = (t >= 2 ? HIGH_LINES : 0) + 256 * (t % 2) + set;
      for (int half = 0; half < 2; half++) begin
        issue(0, 26'(32 * other + 16 * half), 8'd0, 3'd4, INCR, 0, 1'b0);
        wait_idle(5000);
        if (u_host0.last_latency > 6)
          fail($sformatf("corners: line %h half %0d took %0d cycles, a hit was expected", other, half,
                         u_host0.last_latency));
      end
    end
    if (u_flash.requests != requests)
      fail($sformatf("corners: hits in set %0d made %0d flash requests", set, u_flash.requests - requests));
    u_ring.write_register(TABLE_BASE, 32'(table_base));
    wait_ready();
    high_alias = 0;

    // A failing line is read again while another line still fills. Its
    // buffer is released once its own beats are answered, so the second read
    // fetches the record again. Each round holds BUFFER lines in flight first,
    // so the failing line takes buffer BUFFER, and then eight beats of the
    // other line wait in every slot of PORT. The rounds take every buffer and
    // port.
    failed = -1;
    for (int l = 0; l < window_lines && failed < 0; l++) begin
      record = record_of(l);
      if (status0[l] == 8'h22 && record[32])
        failed = l;
    end
    if (failed < 0)
      abort("corners: no failing line");
    cursor = 0;
    u_flash.set_rate(16, 16, 2, 0);

    // Its offset entry is cached first, so its record is asked for ahead of
    // the other line's.
    read_line(0, failed, 0);
    wait_idle(20000);
    for (int round = 0; round < 24; round++) begin
      buffer = round % 6;
      port   = round / 6;
      host   = (port + 1) % 4;

      // Hits on the cached line bring PORT to slot 0
      for (int k = (8 - host_beats(port) % 8) % 8; k > 0; k--)
        issue(port, 26'(32 * set), 8'd0, 3'd4, INCR, 0, 1'b0);
      wait_idle(5000);

      // Lines in flight, the failing line, then the other line's beats
      for (int k = 0; k < buffer; k++) begin
        cursor = cold_line(cursor, set);
        read_line((port + 2 + k % 2) % 4, cursor, 0);
        cursor = cursor + 1;
      end
      wait_cycles(16);
      fetches = record_count(failed);
      read_line(host, failed, 0);
      wait_cycles(16);
      other = cold_line(cursor, set);
      cursor = other + 1;
      issue(port, 26'(32 * other), 8'd7, 3'd4, FIXED, 0, 1'b0);
      waited = 0;
      while (!port_idle(host) && waited < 20000) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (port_idle(port))
        fail($sformatf("corners: line %0d was complete before line %0d was answered, so the case was not set up",
                       other, failed));
      read_line(host, failed, 0);
      wait_idle(50000);
      if (record_count(failed) - fetches != 2)
        fail($sformatf("corners, buffer %0d, port%0d: failing line %0d record fetched %0d times over two reads, 2 expected",
                       buffer, port, failed, record_count(failed) - fetches));
    end
    flash_fast();
  endtask

  // ==========================================================================
  // Test: sustained workload at the flash rate
  // ==========================================================================
  task automatic test_workload();
    int start;
    int beats;
    power_on();
    flash_fast();
    boot(1'b1);
    flash_slow();
    set_stall(10);

    // Instruction fetch, data and 2D engine work in 4 KB each, and the
    // display streams through 16 KB that share their sets, so the hot lines
    // are evicted now and then.
    stream_set(0, 0, 0, 128, 2);
    stream_set(1, 3, 128, 128, 3);
    stream_set(2, 1, 256, 124, 4);
    stream_set(3, 2, 1024, 512, 20);
    start = cycle;
    beats = beats_total;
    stream_all(30000);
    wait_idle(100000);
    $display("FIGURE workload_beats %0d", beats_total - beats);
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "hits";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        random_state = 32'(seed) ^ 32'h1f12_3bb5;
        u_host0.seed(32'(seed));
        u_host1.seed(32'(seed));
        u_host2.seed(32'(seed));
        u_host3.seed(32'(seed));
      end
    end
    load_case("program");
    $display("NOTE test %s, core period %0.3f ns", test_name, period_ns);
    case (test_name)
      "hits":         test_hits();
      "stream":       test_stream();
      "fill":         test_fill();
      "bursts":       test_bursts();
      "corrupt":      test_corrupt();
      "config":       test_config();
      "core_reset":   test_core_reset();
      "ring_reset": begin
        test_ring_reset();
        test_ring_release();
      end
      "ring_release": test_ring_release();
      "symbol_reset": test_symbol_reset();
      "invalidate":   test_invalidate();
      "review":       test_review();
      "protocol":     test_protocol();
      "corners":      test_corners();
      "workload":     test_workload();
      default:        abort({"unknown test ", test_name});
    endcase
    wait_idle(100000);
    finish_request = 1;
  end

endmodule
