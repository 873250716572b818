// ============================================================================
// reset_xcheck_tb.sv
// Known control outputs after each reset, from X
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD       = 1.0;
  localparam real RING_PERIOD       = 10.0;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_RESET_CYCLES = 20;
  localparam int  OPEN_TIMEOUT      = 20000;
  localparam int  RUN_CYCLES        = 400;
  localparam int  SIGNALS           = 31;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         port0_arvalid = 1'b0;
  logic         port0_arready;
  logic [3:0]   port0_arid = 4'd0;
  logic [25:0]  port0_araddr = 26'h0000040;
  logic [7:0]   port0_arlen = 8'd3;
  logic [2:0]   port0_arsize = 3'd4;
  logic [1:0]   port0_arburst = 2'd1;
  logic         port0_rvalid;
  logic         port0_rready = 1'b1;
  logic [3:0]   port0_rid;
  logic [127:0] port0_rdata;
  logic [1:0]   port0_rresp;
  logic         port0_rlast;

  logic         port1_arvalid = 1'b0;
  logic         port1_arready;
  logic [3:0]   port1_arid = 4'd1;
  logic [25:0]  port1_araddr = 26'h0001040;
  logic [7:0]   port1_arlen = 8'd3;
  logic [2:0]   port1_arsize = 3'd4;
  logic [1:0]   port1_arburst = 2'd1;
  logic         port1_rvalid;
  logic         port1_rready = 1'b1;
  logic [3:0]   port1_rid;
  logic [127:0] port1_rdata;
  logic [1:0]   port1_rresp;
  logic         port1_rlast;

  logic         port2_arvalid = 1'b0;
  logic         port2_arready;
  logic [3:0]   port2_arid = 4'd2;
  logic [25:0]  port2_araddr = 26'h0002040;
  logic [7:0]   port2_arlen = 8'd3;
  logic [2:0]   port2_arsize = 3'd4;
  logic [1:0]   port2_arburst = 2'd1;
  logic         port2_rvalid;
  logic         port2_rready = 1'b1;
  logic [3:0]   port2_rid;
  logic [127:0] port2_rdata;
  logic [1:0]   port2_rresp;
  logic         port2_rlast;

  logic         port3_arvalid = 1'b0;
  logic         port3_arready;
  logic [3:0]   port3_arid = 4'd3;
  logic [25:0]  port3_araddr = 26'h0003040;
  logic [7:0]   port3_arlen = 8'd3;
  logic [2:0]   port3_arsize = 3'd4;
  logic [1:0]   port3_arburst = 2'd1;
  logic         port3_rvalid;
  logic         port3_rready = 1'b1;
  logic [3:0]   port3_rid;
  logic [127:0] port3_rdata;
  logic [1:0]   port3_rresp;
  logic         port3_rlast;

  logic         flash_req_valid;
  logic         flash_req_ready = 1'b1;
  logic [25:0]  flash_req_addr;
  logic [5:0]   flash_req_bytes;
  logic         flash_rsp_valid = 1'b0;
  logic         flash_rsp_ready;
  logic [31:0]  flash_rsp_data = '0;

  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  peach_xip dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Ring edges fall between core edges
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  string names [SIGNALS] = '{
    "port0_arready", "port0_rvalid", "port0_rid", "port0_rresp", "port0_rlast", "port0_rdata(rvalid)",
    "port1_arready", "port1_rvalid", "port1_rid", "port1_rresp", "port1_rlast", "port1_rdata(rvalid)",
    "port2_arready", "port2_rvalid", "port2_rid", "port2_rresp", "port2_rlast", "port2_rdata(rvalid)",
    "port3_arready", "port3_rvalid", "port3_rid", "port3_rresp", "port3_rlast", "port3_rdata(rvalid)",
    "flash_req_valid", "flash_req_addr", "flash_req_bytes", "flash_rsp_ready",
    "ring_out_data", "ring_out_frame", "scan_out"
  };

  bit  checking = 1'b0;
  bit  unknown [SIGNALS];
  int  unknown_count [SIGNALS];
  real first_unknown [SIGNALS];
  int  core_edges = 0;
  int  checked_edges = 0;

  // Values are sampled at the edge, before the edge's own updates
  always @(posedge core_clk) begin
    core_edges++;
    if (checking) begin
      checked_edges++;
      unknown = '{
        $isunknown(port0_arready), $isunknown(port0_rvalid), $isunknown(port0_rid), $isunknown(port0_rresp),
        $isunknown(port0_rlast), port0_rvalid === 1'b1 && $isunknown(port0_rdata),
        $isunknown(port1_arready), $isunknown(port1_rvalid), $isunknown(port1_rid), $isunknown(port1_rresp),
        $isunknown(port1_rlast), port1_rvalid === 1'b1 && $isunknown(port1_rdata),
        $isunknown(port2_arready), $isunknown(port2_rvalid), $isunknown(port2_rid), $isunknown(port2_rresp),
        $isunknown(port2_rlast), port2_rvalid === 1'b1 && $isunknown(port2_rdata),
        $isunknown(port3_arready), $isunknown(port3_rvalid), $isunknown(port3_rid), $isunknown(port3_rresp),
        $isunknown(port3_rlast), port3_rvalid === 1'b1 && $isunknown(port3_rdata),
        $isunknown(flash_req_valid), $isunknown(flash_req_addr), $isunknown(flash_req_bytes),
        $isunknown(flash_rsp_ready),
        $isunknown(ring_out_data), $isunknown(ring_out_frame), $isunknown(scan_out)
      };
      foreach (unknown[i]) begin
        if (unknown[i]) begin
          if (unknown_count[i] == 0)
            first_unknown[i] = $realtime;
          unknown_count[i]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  // Inputs change a quarter period after the core edge, away from it
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
  endtask

  task automatic wait_open(string after);
    int cycles = 0;
    while (port0_arready !== 1'b1 || port1_arready !== 1'b1 || port2_arready !== 1'b1 || port3_arready !== 1'b1) begin
      if (cycles == OPEN_TIMEOUT) begin
        $display("XCHECK CLOSED ports still closed %0d cycles after %s", OPEN_TIMEOUT, after);
        $error("reset_xcheck_tb: ports closed");
        finish_run();
      end
      core_cycles(1);
      cycles++;
    end
    $display("XCHECK PHASE ports open %0d cycles after %s, at %0.1f ns", cycles, after, $realtime);
  endtask

  // One four-beat burst on every port, then the first beat back
  task automatic send_bursts();
    int cycles = 0;
    port0_arvalid = 1'b1;
    port1_arvalid = 1'b1;
    port2_arvalid = 1'b1;
    port3_arvalid = 1'b1;
    while (port0_arvalid | port1_arvalid | port2_arvalid | port3_arvalid) begin
      @(posedge core_clk);
      if (port0_arready === 1'b1)
        port0_arvalid <= 1'b0;
      if (port1_arready === 1'b1)
        port1_arvalid <= 1'b0;
      if (port2_arready === 1'b1)
        port2_arvalid <= 1'b0;
      if (port3_arready === 1'b1)
        port3_arvalid <= 1'b0;
      #(CORE_PERIOD / 4.0);
      if (++cycles == OPEN_TIMEOUT) begin
        $error("reset_xcheck_tb: bursts not accepted");
        finish_run();
      end
    end
    cycles = 0;
    while (!(port0_rvalid | port1_rvalid | port2_rvalid | port3_rvalid)) begin
      core_cycles(1);
      if (++cycles == OPEN_TIMEOUT) begin
        $error("reset_xcheck_tb: no beat returned");
        finish_run();
      end
    end
    $display("XCHECK PHASE bursts accepted, first beat at %0.1f ns", $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  initial begin
    // Both resets go from X to low just after time zero, before any edge
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Checking starts once two edges of each clock have seen the resets
    repeat (2) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RING_RESET_CYCLES - 2) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("XCHECK PHASE both resets released at %0.1f ns", $realtime);
    core_cycles(RUN_CYCLES);
    wait_open("both resets");

    // Core reset alone, in traffic
    send_bursts();
    core_rst_n = 1'b0;
    $display("XCHECK PHASE core reset at %0.1f ns", $realtime);
    core_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    core_cycles(RUN_CYCLES);
    wait_open("the core reset");

    // Ring reset alone, in traffic
    send_bursts();
    ring_rst_n = 1'b0;
    $display("XCHECK PHASE ring reset at %0.1f ns", $realtime);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    core_cycles(RUN_CYCLES);
    wait_open("the ring reset");
    send_bursts();
    core_cycles(RUN_CYCLES);
    finish_run();
  end

  task automatic finish_run();
    int total = 0;
    foreach (names[i]) begin
      total += unknown_count[i];
      if (unknown_count[i] == 0)
        $display("XCHECK SIGNAL %s 0", names[i]);
      else
        $display("XCHECK SIGNAL %s %0d from %0.1f ns", names[i], unknown_count[i], first_unknown[i]);
    end
    $display("XCHECK EDGES %0d of %0d core edges checked", checked_edges, core_edges);
    if (total != 0)
      $error("reset_xcheck_tb: %0d unknown samples", total);
    $finish;
  endtask

endmodule
