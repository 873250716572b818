// ============================================================================
// host_port.sv
// AXI4 read port with burst sequencer and return slots
// ============================================================================

module host_port #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         accept_open,
  input  logic         cfg_enable,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [25:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [21:0]  lookup_beat,
  output logic [2:0]   lookup_slot,

  input  logic         result_valid,
  input  logic [2:0]   result_slot,
  input  logic [127:0] result_data,

  input  logic         fwd_valid,
  input  logic [1:0]   fwd_port,
  input  logic [2:0]   fwd_slot,
  input  logic [127:0] fwd_data,
  input  logic         fwd_error,

  output logic         busy
);

  localparam int SLOTS = 8;

  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;

  // --------------------------------------------------------------------------
  // AR skid register
  // --------------------------------------------------------------------------

  logic         arready_q;
  logic         ar_handshake;
  logic         skid_full;
  logic         skid_full_next;
  logic         skid_clk;
  logic [3:0]   skid_id;
  logic [25:0]  skid_address;
  logic [7:0]   skid_length;
  logic [2:0]   skid_size;
  logic [1:0]   skid_burst;

  assign ar_handshake = arvalid & arready_q;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (ar_handshake),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id      <= arid;
    skid_address <= araddr;
    skid_length  <= arlen;
    skid_size    <= arsize;
    skid_burst   <= arburst;
  end

  // Incoming burst decode
  logic [3:0]   incoming_id;
  logic [25:0]  incoming_address;
  logic [7:0]   incoming_length;
  logic [2:0]   incoming_size;
  logic [1:0]   incoming_burst;
  logic         incoming_wrap_length;
  logic         incoming_misaligned;
  logic         incoming_wrap_bad;
  logic         incoming_illegal;
  logic [3:0]   incoming_size_mask;
  logic [4:0]   incoming_step;
  logic [7:0]   incoming_wrap_mask;
  logic [7:0]   incoming_mask;
  logic         incoming_carry;

  assign incoming_id      = skid_full ? skid_id : arid;
  assign incoming_address = skid_full ? skid_address : araddr;
  assign incoming_length  = skid_full ? skid_length : arlen;
  assign incoming_size    = skid_full ? skid_size : arsize;
  assign incoming_burst   = skid_full ? skid_burst : arburst;

  assign incoming_step        = 5'(1) << incoming_size;
  assign incoming_size_mask   = 4'(incoming_step - 5'd1);
  assign incoming_misaligned  = |(incoming_address[3:0] & incoming_size_mask);
  assign incoming_wrap_length = (incoming_length[7:4] == 4'd0) & (incoming_length[3:0] inside {4'd1, 4'd3, 4'd7, 4'd15});
  assign incoming_wrap_bad    = (incoming_burst == BURST_WRAP) & (!incoming_wrap_length | incoming_misaligned);
  assign incoming_illegal     = (incoming_burst == 2'd3) | (incoming_size > 3'd4) | incoming_wrap_bad;

  // Wrap span in bytes minus one, (arlen + 1) << arsize - 1 for the legal lengths
  assign incoming_wrap_mask = 8'((12'({incoming_length[3:0], 4'hf}) << incoming_size) >> 4);

  always_comb begin
    case (incoming_burst)
      BURST_INCR: begin
        incoming_mask  = 8'hff;
        incoming_carry = 1'b1;
      end
      BURST_WRAP: begin
        incoming_mask  = incoming_wrap_mask;
        incoming_carry = 1'b0;
      end
      // FIXED and the reserved code hold the address
      default: begin
        incoming_mask  = 8'h00;
        incoming_carry = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Burst sequencer
  // --------------------------------------------------------------------------

  logic         burst_active;
  logic         burst_error;
  logic [3:0]   burst_id;
  logic [25:0]  burst_address;
  logic [7:0]   burst_remaining;
  logic [4:0]   burst_step;
  logic [7:0]   burst_mask;
  logic         burst_carry;

  logic         slots_full;
  logic         issue;
  logic         burst_last;
  logic         burst_finish;
  logic         burst_free;
  logic         load_burst;
  logic [4:0]   low_sum;
  logic [21:0]  beat_plus;
  logic [25:0]  sum_address;
  logic [25:0]  next_address;

  assign burst_last   = burst_remaining == 8'd0;
  assign lookup_valid = burst_active & !burst_error & !slots_full;
  assign issue        = burst_active & !slots_full & (burst_error | lookup_ready);
  assign burst_finish = issue & burst_last;
  assign burst_free   = !burst_active | burst_finish;
  assign load_burst   = burst_free & (skid_full | ar_handshake);

  assign lookup_beat = burst_address[25:4];

  // Next beat address, FIXED holds, INCR adds, WRAP adds inside the mask.
  // The beat number is incremented beside the low sum and picked by its carry.
  assign low_sum            = {1'b0, burst_address[3:0] & ~4'(burst_step - 5'd1)} + burst_step;
  assign beat_plus          = burst_address[25:4] + 22'd1;
  assign sum_address        = {low_sum[4] ? beat_plus : burst_address[25:4], low_sum[3:0]};
  assign next_address[7:0]  = (sum_address[7:0] & burst_mask) | (burst_address[7:0] & ~burst_mask);
  assign next_address[25:8] = burst_carry ? sum_address[25:8] : burst_address[25:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else begin
      burst_active <= load_burst | (burst_active & !burst_finish);
    end
  end

  // A free burst register takes the incoming fields whether or not a burst
  // arrives, which keeps arvalid off the select of these wide multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_error     <= 1'b0;
      burst_id        <= '0;
      burst_address   <= '0;
      burst_remaining <= '0;
      burst_step      <= '0;
      burst_mask      <= '0;
      burst_carry     <= 1'b0;
    end else if (burst_free) begin
      burst_error     <= incoming_illegal | !cfg_enable;
      burst_id        <= incoming_id;
      burst_address   <= incoming_address;
      burst_remaining <= incoming_length;
      burst_step      <= incoming_step;
      burst_mask      <= incoming_mask;
      burst_carry     <= incoming_carry;
    end else if (issue) begin
      burst_address   <= next_address;
      burst_remaining <= burst_remaining - 8'd1;
    end
  end

  // Skid state and registered ready
  assign skid_full_next = (skid_full & !load_burst) | (ar_handshake & (skid_full | !load_burst));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      skid_full <= skid_full_next;
      arready_q <= accept_open & !skid_full_next;
    end
  end

  assign arready = arready_q;

  // --------------------------------------------------------------------------
  // Return slots
  // --------------------------------------------------------------------------

  logic [3:0]   slot_count;
  logic [2:0]   slot_head;
  logic [2:0]   slot_tail;
  logic [SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] slot_error;
  logic [SLOTS-1:0] slot_last;
  logic [3:0]   slot_id [SLOTS];
  logic [127:0] slot_data [SLOTS];
  logic [SLOTS-1:0] slot_clk;
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_from_fwd;
  logic [SLOTS-1:0] slot_from_result;

  logic         fwd_mine;
  logic         r_free;
  logic         head_filled;
  logic         result_to_head;
  logic         fwd_to_head;
  logic         r_load;

  assign slots_full = slot_count[3];

  assign fwd_mine       = fwd_valid & (fwd_port == 2'(PORT));
  assign r_free         = !rvalid | rready;
  assign head_filled    = slot_filled[slot_head];
  assign result_to_head = result_valid & (result_slot == slot_head);
  assign fwd_to_head    = fwd_mine & (fwd_slot == slot_head);
  assign r_load         = r_free & (head_filled | result_to_head | fwd_to_head);

  // A result for the head slot goes straight to R when R is free, and is not written
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_from_fwd[s]    = fwd_mine & (fwd_slot == 3'(s));
      slot_from_result[s] = result_valid & (result_slot == 3'(s));
      slot_write[s]       = (slot_from_fwd[s] | slot_from_result[s]) & !(r_free & (slot_head == 3'(s)));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    logic [127:0] data;

    always_ff @(posedge slot_clk[s]) begin
      data <= slot_from_fwd[s] ? fwd_data : result_data;
    end

    assign slot_data[s] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_filled[s] <= 1'b0;
        slot_error[s]  <= 1'b0;
        slot_last[s]   <= 1'b0;
        slot_id[s]     <= '0;
      end else if (issue & (slot_tail == 3'(s))) begin
        slot_filled[s] <= burst_error;
        slot_error[s]  <= burst_error;
        slot_last[s]   <= burst_last;
        slot_id[s]     <= burst_id;
      end else if (slot_write[s]) begin
        slot_filled[s] <= 1'b1;
        slot_error[s]  <= slot_from_fwd[s] & fwd_error;
      end else if (r_load & (slot_head == 3'(s))) begin
        slot_filled[s] <= 1'b0;
      end
    end
  end

  // r_load arrives late, so it selects among precomputed counts
  logic [3:0]   slot_count_next;

  always_comb begin
    case ({issue, r_load})
      2'b10:   slot_count_next = slot_count + 4'd1;
      2'b01:   slot_count_next = slot_count - 4'd1;
      default: slot_count_next = slot_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_head  <= '0;
      slot_tail  <= '0;
    end else begin
      slot_count <= slot_count_next;
      if (r_load) begin
        slot_head <= slot_head + 3'd1;
      end
      if (issue) begin
        slot_tail <= slot_tail + 3'd1;
      end
    end
  end

  assign lookup_slot = slot_tail;

  // --------------------------------------------------------------------------
  // R output register
  // --------------------------------------------------------------------------

  logic         r_clk;
  logic         take_slot;
  logic         take_result;
  logic         take_fwd;
  logic         head_error;

  assign head_error  = head_filled ? slot_error[slot_head] : (fwd_to_head & fwd_error);
  assign take_slot   = head_filled & !slot_error[slot_head];
  assign take_result = !head_filled & result_to_head;
  assign take_fwd    = !head_filled & fwd_to_head & !fwd_error;

  clock_gate u_r_gate (
    .clk       (clk),
    .enable    (r_load),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  logic [127:0] head_data;

  assign head_data = slot_data[slot_head];

  // Error beats select no source, so their data is zero
  always_ff @(posedge r_clk) begin
    rdata <= ({128{take_slot}} & head_data) | ({128{take_result}} & result_data) | ({128{take_fwd}} & fwd_data);
  end

  logic         r_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid  <= 1'b0;
      rid     <= '0;
      r_error <= 1'b0;
      rlast   <= 1'b0;
    end else if (r_load) begin
      rvalid  <= 1'b1;
      rid     <= slot_id[slot_head];
      r_error <= head_error;
      rlast   <= slot_last[slot_head];
    end else if (rready) begin
      rvalid  <= 1'b0;
    end
  end

  // SLVERR is 2 and OKAY is 0
  assign rresp = {r_error, 1'b0};

  assign busy = skid_full | burst_active | (slot_count != 4'd0) | rvalid;

endmodule
