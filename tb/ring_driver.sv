// ----------------------------------------------------------------------------
// ring_driver.sv: register ring frame source and monitor
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ring_driver (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] in_data,
  output logic       in_frame,
  input  logic [7:0] out_data,
  input  logic       out_frame
);

  localparam int EXPECTED = 16;

  int          gap = 1;
  int          errors = 0;
  int          ring_cycle = 0;
  int          frames_passed = 0;
  int          reset_edges = 0;

  // A node tells a hop-0 response from a request for itself only at the
  // command byte, so every frame passes through in two ring cycles.
  localparam int PASS_CYCLES = 2;

  // Frames that must come out two cycles after they went in
  logic [55:0] expect_bytes  [EXPECTED];
  int          expect_length [EXPECTED];
  int          expect_start  [EXPECTED];
  int unsigned expect_head = 0;
  int unsigned expect_tail = 0;

  // Read response. With ACCEPT_EXTRA set, a response nobody waits for is
  // counted instead of flagged.
  bit          accept_extra = 0;
  int          extra_responses = 0;
  bit          response_wanted = 0;
  logic [7:0]  response_command = '0;
  bit          response_seen = 0;
  logic [55:0] response_bytes = '0;
  int          response_length = 0;

  // Frame on ring_out
  logic [55:0] frame_bytes = '0;
  int          frame_length = 0;
  int          frame_start = 0;

  initial begin
    in_data  = '0;
    in_frame = 1'b0;
  end

  function automatic void fail(input string what);
    errors = errors + 1;
    if (errors <= 8)
      $display("ERROR ring cycle %0d %s", ring_cycle, what);
  endfunction

  // ==========================================================================
  // Frame queue
  // ==========================================================================
  // Bytes go out in order from bits 7:0 up, then GAP idle cycles. A passed
  // frame leaves with its hop count decremented, a response frame unchanged.
  localparam int FRAMES = 512;

  // Entry: passed, idle cycles (1 to 15), length, bytes
  logic [63:0] queue_frame [FRAMES];
  logic [31:0] queue_head = '0;
  logic [31:0] queue_tail = '0;

  logic [55:0] send_bytes = '0;
  int          send_length = 0;
  int          send_index = 0;
  int          send_gap = 0;
  int          send_idle = 0;

  // A full queue is caught by the sender, which keeps this body small.
  function automatic void enqueue(input logic [55:0] bytes, input int length, input bit passed,
                                  input int idle_cycles);
    queue_frame[queue_tail[8:0]] = {passed, 4'(idle_cycles), 3'(length), bytes};
    queue_tail = queue_tail + 1;
  endfunction

  function automatic void write_register(input logic [7:0] address, input logic [31:0] value);
    enqueue({value, address, 8'h01, 8'h00}, 7, 1'b0, gap);
  endfunction

  function automatic void write_symbol(input logic [7:0] index, input logic [7:0] symbol, input int idle_cycles);
    enqueue({24'h0, symbol, index, 8'h03, 8'h00}, 7, 1'b0, idle_cycles);
  endfunction

  // A read frame; the monitor takes the next response frame.
  function automatic void read(input logic [7:0] command, input logic [7:0] address);
    response_wanted  = 1;
    response_seen    = 0;
    response_command = command | 8'h80;
    enqueue({32'h0, address, command, 8'h00}, 3, 1'b0, gap);
  endfunction

  function automatic bit sent();
    return (queue_head == queue_tail) && send_index >= send_length && send_idle >= send_gap;
  endfunction

  function automatic logic [31:0] response_value();
    response_wanted = 0;
    if (!response_seen)
      fail("no response to a read");
    return response_bytes[55:24];
  endfunction

  always @(posedge clk) begin
    if (queue_tail - queue_head > FRAMES)
      fail("frame queue overflow");
    if (!rst_n) begin
      in_frame <= 1'b0;
      in_data  <= '0;
    end else if (send_index < send_length) begin
      in_data    <= send_bytes[8*send_index +: 8];
      in_frame   <= 1'b1;
      send_index  = send_index + 1;
    end else if (send_idle < send_gap) begin
      in_frame  <= 1'b0;
      in_data   <= '0;
      send_idle  = send_idle + 1;
    end else if (queue_head != queue_tail) begin
      send_bytes  = queue_frame[queue_head[8:0]][55:0];
      send_length = int'(queue_frame[queue_head[8:0]][58:56]);
      send_gap    = int'(queue_frame[queue_head[8:0]][62:59]);
      if (send_gap < 1)
        send_gap = 1;
      if (queue_frame[queue_head[8:0]][63]) begin
        expect_bytes[expect_tail % EXPECTED]  = (send_bytes[15] == 1'b1) ? send_bytes : send_bytes - 56'd1;
        expect_length[expect_tail % EXPECTED] = send_length;
        expect_start[expect_tail % EXPECTED]  = ring_cycle + 1 + PASS_CYCLES;
        expect_tail = expect_tail + 1;
      end
      queue_head = queue_head + 1;
      in_data   <= send_bytes[7:0];
      in_frame  <= 1'b1;
      send_index = 1;
      send_idle  = 0;
    end else begin
      in_frame <= 1'b0;
      in_data  <= '0;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  always @(posedge clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!rst_n) begin
      reset_edges = reset_edges + 1;
      if (reset_edges >= 2 && out_frame !== 1'b0)
        fail("ring_out_frame not low during ring reset");
      frame_length = 0;
      expect_head  = expect_tail;
    end else begin
      reset_edges = 0;
      if ($isunknown(out_frame) || (out_frame && $isunknown(out_data)))
        fail("unknown ring_out");
      if (out_frame) begin
        if (frame_length == 0)
          frame_start = ring_cycle;
        if (frame_length < 7)
          frame_bytes[8*frame_length +: 8] = out_data;
        frame_length = frame_length + 1;
      end else if (frame_length > 0) begin
        if (expect_head != expect_tail && expect_start[expect_head % EXPECTED] == frame_start) begin
          if (frame_length != expect_length[expect_head % EXPECTED] ||
              (frame_bytes & ((56'd1 << (8 * frame_length)) - 56'd1)) != expect_bytes[expect_head % EXPECTED])
            fail($sformatf("passed frame %h (length %0d), expected %h (length %0d)", frame_bytes,
                           frame_length, expect_bytes[expect_head % EXPECTED],
                           expect_length[expect_head % EXPECTED]));
          expect_head   = expect_head + 1;
          frames_passed = frames_passed + 1;
        end else if (response_wanted && !response_seen && frame_bytes[15] == 1'b1) begin
          response_bytes  = frame_bytes;
          response_length = frame_length;
          response_seen   = 1;
          if (frame_bytes[15:8] != response_command || frame_length != 7 || frame_bytes[7:0] != 8'h00)
            fail($sformatf("bad response frame %h (length %0d) to command %h", frame_bytes, frame_length,
                           response_command & 8'h7f));
        end else if (accept_extra && frame_bytes[15] == 1'b1) begin
          extra_responses = extra_responses + 1;
        end else begin
          fail($sformatf("unexpected frame %h (length %0d) on ring_out", frame_bytes, frame_length));
        end
        frame_length = 0;
        frame_bytes  = '0;
      end
      if (expect_head != expect_tail && expect_start[expect_head % EXPECTED] < ring_cycle - 2 &&
          frame_length == 0) begin
        fail("a frame to be passed on did not appear two ring cycles later");
        expect_head = expect_head + 1;
      end
    end
  end

endmodule
