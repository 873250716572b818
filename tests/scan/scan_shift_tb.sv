// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  DEPTH       = 1 << 16;
  localparam int  MODE_CYCLES = 4;
  localparam real PERIOD      = 10.0;

  // The ring clock trails the core clock by a quarter period. The last
  // chain crosses into the ring domain there, and only its lockup latch
  // keeps the ring flops from taking the core bit of the same edge.
  localparam real RING_LAG    = 2.5;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         port0_arvalid = 1'b0;
  logic         port0_arready;
  logic [3:0]   port0_arid = '0;
  logic [25:0]  port0_araddr = '0;
  logic [7:0]   port0_arlen = '0;
  logic [2:0]   port0_arsize = '0;
  logic [1:0]   port0_arburst = '0;
  logic         port0_rvalid;
  logic         port0_rready = 1'b0;
  logic [3:0]   port0_rid;
  logic [127:0] port0_rdata;
  logic [1:0]   port0_rresp;
  logic         port0_rlast;

  logic         port1_arvalid = 1'b0;
  logic         port1_arready;
  logic [3:0]   port1_arid = '0;
  logic [25:0]  port1_araddr = '0;
  logic [7:0]   port1_arlen = '0;
  logic [2:0]   port1_arsize = '0;
  logic [1:0]   port1_arburst = '0;
  logic         port1_rvalid;
  logic         port1_rready = 1'b0;
  logic [3:0]   port1_rid;
  logic [127:0] port1_rdata;
  logic [1:0]   port1_rresp;
  logic         port1_rlast;

  logic         port2_arvalid = 1'b0;
  logic         port2_arready;
  logic [3:0]   port2_arid = '0;
  logic [25:0]  port2_araddr = '0;
  logic [7:0]   port2_arlen = '0;
  logic [2:0]   port2_arsize = '0;
  logic [1:0]   port2_arburst = '0;
  logic         port2_rvalid;
  logic         port2_rready = 1'b0;
  logic [3:0]   port2_rid;
  logic [127:0] port2_rdata;
  logic [1:0]   port2_rresp;
  logic         port2_rlast;

  logic         port3_arvalid = 1'b0;
  logic         port3_arready;
  logic [3:0]   port3_arid = '0;
  logic [25:0]  port3_araddr = '0;
  logic [7:0]   port3_arlen = '0;
  logic [2:0]   port3_arsize = '0;
  logic [1:0]   port3_arburst = '0;
  logic         port3_rvalid;
  logic         port3_rready = 1'b0;
  logic [3:0]   port3_rid;
  logic [127:0] port3_rdata;
  logic [1:0]   port3_rresp;
  logic         port3_rlast;

  logic         flash_req_valid;
  logic         flash_req_ready = 1'b0;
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
  // Shift clocks
  // --------------------------------------------------------------------------

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_LAG);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Shift and record
  // --------------------------------------------------------------------------

  logic [7:0] stimulus [DEPTH];
  string      stimulus_file;
  string      observed_file;
  int         cycles;
  int         observed;

  // scan_in changes and scan_out is recorded at the falling core edge,
  // half a period away from every edge that shifts.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_shift_tb: +stimulus, +observed and +cycles are required");
    if (cycles < 1 || cycles > DEPTH)
      $fatal(1, "scan_shift_tb: %0d cycles, at most %0d", cycles, DEPTH);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", observed_file);

    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fwrite(observed, "shift %0d %b\n", cycle, scan_out);
      if (cycle + 1 < cycles)
        scan_in = stimulus[cycle + 1];
    end

    // Functional mode, first still shifting, then capturing
    scan_mode = 1'b0;
    repeat (MODE_CYCLES) begin
      @(negedge core_clk);
      $fwrite(observed, "mode0 %b\n", scan_out);
    end
    scan_en = 1'b0;
    repeat (MODE_CYCLES) begin
      @(negedge core_clk);
      $fwrite(observed, "mode0 %b\n", scan_out);
    end

    $fwrite(observed, "end %0d\n", cycles);
    $fclose(observed);
    $finish;
  end

endmodule
