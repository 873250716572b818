// ----------------------------------------------------------------------------
// axi_host.sv: AXI4 read channel monitor and response checker
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module axi_host #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   arid,
  input  logic [25:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         armeasure,
  input  logic         rvalid,
  output logic         rready,
  input  logic [3:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  output logic [25:0]  check_address,
  input  logic [127:0] image0_data,
  input  logic [1:0]   image0_resp,
  input  logic [127:0] image1_data,
  input  logic [1:0]   image1_resp,
  input  logic [1:0]   early_variant,
  input  logic [1:0]   late_variant
);

  localparam int OUTSTANDING = 32;

  localparam logic [1:0] IMAGE0   = 2'd0;
  localparam logic [1:0] IMAGE1   = 2'd1;
  localparam logic [1:0] DISABLED = 2'd2;

  localparam logic [1:0] FIXED = 2'd0;
  localparam logic [1:0] INCR  = 2'd1;
  localparam logic [1:0] WRAP  = 2'd2;

  // ==========================================================================
  // Outstanding bursts, in AR order
  // ==========================================================================
  logic [25:0] burst_address [OUTSTANDING];
  logic [7:0]  burst_length  [OUTSTANDING];
  logic [2:0]  burst_size    [OUTSTANDING];
  logic [1:0]  burst_type    [OUTSTANDING];
  logic [3:0]  burst_id      [OUTSTANDING];
  int          burst_accept  [OUTSTANDING];
  bit          burst_measure [OUTSTANDING];
  bit          burst_illegal [OUTSTANDING];
  logic [1:0]  burst_early   [OUTSTANDING];
  logic [1:0]  burst_late    [OUTSTANDING];
  int unsigned out_head = 0;
  int unsigned out_tail = 0;
  int          beat = 0;
  int          decided = 0;

  // ==========================================================================
  // Controls and results, read and set by the top
  // ==========================================================================
  int          stall_percent = 0;
  int          errors = 0;
  int          beats = 0;
  int          bursts = 0;
  int          latency_max = 0;
  int          latency_min = 1 << 30;
  int          latency_count = 0;
  int          early_last = -1;
  int          late_first = 1 << 30;
  int          last_latency = -1;
  logic [31:0] random_state = 32'h2545_f491 + PORT * 32'h9e37_79b9;

  // Previous R sample, for the AXI stability rule
  bit          previous_valid = 0;
  logic        previous_rvalid = 0;
  logic        previous_rready = 0;
  logic [3:0]  previous_rid = '0;
  logic [127:0] previous_rdata = '0;
  logic [1:0]  previous_rresp = '0;
  logic        previous_rlast = 0;

  initial begin
    rready        = 1'b1;
    check_address = '0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit is_illegal(logic [25:0] address, logic [7:0] length, logic [2:0] size,
                                    logic [1:0] burst);
    if (burst == 2'd3 || size > 3'd4)
      return 1'b1;
    if (burst == WRAP) begin
      if (!(length == 8'd1 || length == 8'd3 || length == 8'd7 || length == 8'd15))
        return 1'b1;
      if ((address & ((26'd1 << size) - 26'd1)) != 26'd0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // AXI4 beat address, modulo the 26-bit window
  function automatic logic [25:0] beat_address(logic [25:0] address, logic [7:0] length,
                                               logic [2:0] size, logic [1:0] burst, int n);
    logic [25:0] bytes;
    logic [25:0] total;
    logic [25:0] lower;
    bytes = 26'd1 << size;
    if (burst == FIXED || n == 0 || size > 3'd4)
      return address;
    if (burst == WRAP) begin
      total = (26'(length) + 26'd1) * bytes;
      lower = address & ~(total - 26'd1);
      return lower + ((address - lower + 26'(n) * bytes) & (total - 26'd1));
    end
    return (address & ~(bytes - 26'd1)) + 26'(n) * bytes;
  endfunction

  // ==========================================================================
  // Tasks for the top
  // ==========================================================================
  function automatic void set_stall(input int percent);
    stall_percent = percent;
  endfunction

  function automatic void seed(input logic [31:0] value);
    random_state = value ^ (32'h9e37_79b9 * (PORT + 1));
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic void clear_latency();
    latency_max   = 0;
    latency_min   = 1 << 30;
    latency_count = 0;
  endfunction

  function automatic void clear_variants();
    early_last = -1;
    late_first = 1 << 30;
  endfunction

  function automatic bit idle();
    return out_tail == out_head;
  endfunction

  function automatic int outstanding();
    return int'(out_tail - out_head);
  endfunction

  // ==========================================================================
  // Beat check
  // ==========================================================================
  function automatic logic [129:0] expected(logic [1:0] variant, bit illegal);
    logic [1:0] response;
    if (illegal || variant == DISABLED)
      return {2'd2, 128'd0};
    response = (variant == IMAGE1) ? image1_resp : image0_resp;
    if (response != 2'd0)
      return {response, 128'd0};
    return {2'd0, (variant == IMAGE1) ? image1_data : image0_data};
  endfunction

  task automatic report(input string what, input int slot, input logic [129:0] wanted);
    errors = errors + 1;
    if (errors <= 8)
      $display("ERROR cycle %0d port%0d %s: burst addr %h len %0d size %0d type %0d id %h, beat %0d at %h, got resp %0d id %h last %0d data %h, expected resp %0d data %h",
               cycle, PORT, what, burst_address[slot], burst_length[slot], burst_size[slot],
               burst_type[slot], burst_id[slot], beat,
               beat_address(burst_address[slot], burst_length[slot], burst_size[slot], burst_type[slot], beat),
               rresp, rid, rlast, rdata, wanted[129:128], wanted[127:0]);
  endtask

  task automatic check_beat();
    int          slot;
    logic [129:0] early_value;
    logic [129:0] late_value;
    bit          early_match;
    bit          late_match;
    slot = int'(out_head % OUTSTANDING);
    early_value = expected(burst_early[slot], burst_illegal[slot]);
    late_value  = expected(burst_late[slot], burst_illegal[slot]);
    early_match = ({rresp, rdata} == early_value);
    late_match  = ({rresp, rdata} == late_value);
    if ($isunknown({rid, rresp, rlast, rdata}))
      report("unknown R payload", slot, early_value);
    if (rid != burst_id[slot])
      report("rid differs from arid", slot, early_value);
    if (rlast != (beat == int'(burst_length[slot])))
      report("rlast misplaced", slot, early_value);
    if (burst_early[slot] == burst_late[slot] || decided == 1) begin
      if (!early_match)
        report("data or response", slot, early_value);
    end else if (decided == 2) begin
      if (!late_match)
        report("data or response (new configuration)", slot, late_value);
    end else if (!early_match && !late_match) begin
      report("data or response (neither configuration)", slot, early_value);
    end else if (early_match && !late_match) begin
      decided = 1;
    end else if (late_match && !early_match) begin
      decided = 2;
    end
    if (beat == 0) begin
      last_latency = int'(cycle) - burst_accept[slot];
      if (burst_measure[slot]) begin
        if (last_latency > latency_max)
          latency_max = last_latency;
        if (last_latency < latency_min)
          latency_min = last_latency;
        latency_count = latency_count + 1;
      end
    end
    beats = beats + 1;
    if (beat == int'(burst_length[slot])) begin
      if (decided == 1 && burst_accept[slot] > early_last)
        early_last = burst_accept[slot];
      if (decided == 2 && burst_accept[slot] < late_first)
        late_first = burst_accept[slot];
      bursts   = bursts + 1;
      out_head = out_head + 1;
      beat     = 0;
      decided  = 0;
    end else begin
      beat = beat + 1;
    end
  endtask

  // ==========================================================================
  // Port process
  // ==========================================================================
  always @(posedge clk) begin
    int slot;

    // R channel, sampled before the edge
    if (!rst_n) begin
      out_head       = out_tail;
      beat           = 0;
      decided        = 0;
      previous_valid = 0;
    end else begin
      if (previous_valid && previous_rvalid && !previous_rready) begin
        if (!rvalid)
          report("rvalid dropped before rready", int'(out_head % OUTSTANDING), '0);
        else if ({rid, rdata, rresp, rlast} != {previous_rid, previous_rdata, previous_rresp, previous_rlast})
          report("R payload changed before rready", int'(out_head % OUTSTANDING), '0);
      end
      if (rvalid && rready) begin
        if (out_head == out_tail) begin
          errors = errors + 1;
          $display("ERROR cycle %0d port%0d R beat with no burst outstanding: id %h resp %0d last %0d",
                   cycle, PORT, rid, rresp, rlast);
        end else begin
          check_beat();
        end
      end
      previous_valid  = 1;
      previous_rvalid = rvalid;
      previous_rready = rready;
      previous_rid    = rid;
      previous_rdata  = rdata;
      previous_rresp  = rresp;
      previous_rlast  = rlast;
    end

    // AR handshake
    if (arvalid && arready) begin
      if (!rst_n) begin
        errors = errors + 1;
        $display("ERROR cycle %0d port%0d AR accepted while core reset is asserted", cycle, PORT);
      end else if (out_tail - out_head >= OUTSTANDING) begin
        errors = errors + 1;
        $display("ERROR cycle %0d port%0d more than %0d bursts outstanding", cycle, PORT, OUTSTANDING);
      end else begin
        slot = int'(out_tail % OUTSTANDING);
        burst_address[slot] = araddr;
        burst_length[slot]  = arlen;
        burst_size[slot]    = arsize;
        burst_type[slot]    = arburst;
        burst_id[slot]      = arid;
        burst_accept[slot]  = int'(cycle);
        burst_measure[slot] = armeasure;
        burst_illegal[slot] = is_illegal(araddr, arlen, arsize, arburst);
        burst_early[slot]   = early_variant;
        burst_late[slot]    = late_variant;
        out_tail            = out_tail + 1;
      end
    end

    // R backpressure
    if (stall_percent <= 0)
      rready <= 1'b1;
    else
      rready <= (next_random() % 100) >= stall_percent;

    // Address of the next expected beat
    if (out_head != out_tail) begin
      slot = int'(out_head % OUTSTANDING);
      check_address <= beat_address(burst_address[slot], burst_length[slot], burst_size[slot],
                                    burst_type[slot], beat);
    end
  end

endmodule
