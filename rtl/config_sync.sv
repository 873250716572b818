// ============================================================================
// config_sync.sv
// Ring to core configuration handshake and core shadows
// ============================================================================

module config_sync (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         offer_valid,
  input  logic [1:0]   offer_kind,
  input  logic [7:0]   offer_index,
  input  logic [25:0]  offer_value,
  output logic         offer_taken,
  output logic         transfer_busy,
  output logic         symbol_read_done,
  output logic [7:0]   symbol_read_data,
  output logic         reload_start,
  output logic         reload_armed,
  output logic         status_core_ready,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         cfg_enable,
  output logic [25:0]  cfg_table_base,
  output logic [107:0] cfg_counts,
  output logic         cfg_counts_load,
  output logic         sym_wr_valid,
  output logic [7:0]   sym_wr_index,
  output logic [7:0]   sym_wr_symbol,
  output logic         sym_rd_valid,
  output logic [7:0]   sym_rd_index,
  input  logic         sym_rd_done,
  input  logic [7:0]   sym_rd_symbol,
  output logic         inv_all,
  output logic         cfg_hold,
  output logic         core_ready,
  input  logic         core_busy,
  input  logic         sweep_busy
);

  localparam logic [1:0] KIND_REGISTER     = 2'd0;
  localparam logic [1:0] KIND_SYMBOL_WRITE = 2'd1;
  localparam logic [1:0] KIND_SYMBOL_READ  = 2'd2;
  localparam logic [1:0] KIND_RELOAD_DONE  = 2'd3;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_HOLD,
    CORE_APPLY,
    CORE_ACK
  } core_state_t;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic        request;
  logic [1:0]  request_payload_kind;
  logic [7:0]  request_payload_index;
  logic [25:0] request_payload_value;
  logic        acknowledge_synced;
  logic        acknowledge_synced_last;
  logic        reload_request_synced;
  logic        reload_seen;
  logic        read_done;
  logic [7:0]  read_symbol;
  logic        acknowledge;
  logic        reload_request;
  logic        status_ready;
  logic [7:0]  response_payload_symbol;

  bit_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  bit_sync u_reload_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload_request),
    .q     (reload_request_synced)
  );

  bit_sync u_status_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_ready),
    .q     (status_core_ready)
  );

  // A request starts only after the acknowledge has been seen low in two
  // cycles in a row. After a core reset the core can acknowledge the same
  // request a second time, one sample behind a low one, and that late
  // acknowledge must not be taken as the answer to the next request.
  assign offer_taken = offer_valid & !request & !acknowledge_synced & !acknowledge_synced_last;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      request_payload_kind <= 2'd0;
      request_payload_index <= 8'd0;
      request_payload_value <= 26'd0;
      read_done <= 1'b0;
      read_symbol <= 8'd0;
      reload_seen <= 1'b0;
      acknowledge_synced_last <= 1'b0;
    end else begin
      read_done <= 1'b0;
      acknowledge_synced_last <= acknowledge_synced;
      if (offer_taken) begin
        request <= 1'b1;
        request_payload_kind <= offer_kind;
        request_payload_index <= offer_index;
        request_payload_value <= offer_value;
      end else if (request & acknowledge_synced) begin
        request <= 1'b0;
        // The read answer is taken as a word under the synchronised
        // acknowledge. The core holds it from a cycle before the
        // acknowledge rises, through a core reset too.
        if (request_payload_kind == KIND_SYMBOL_READ) begin
          read_done <= 1'b1;
          read_symbol <= response_payload_symbol;
        end
      end
      reload_seen <= reload_request_synced;
    end
  end

  assign transfer_busy = request;
  assign symbol_read_done = read_done;
  assign symbol_read_data = read_symbol;
  assign reload_start = reload_request_synced & !reload_seen;
  assign reload_armed = reload_request_synced;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic        request_synced;
  logic        reload_echo_synced;

  bit_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  bit_sync u_reload_echo_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reload_seen),
    .q     (reload_echo_synced)
  );

  // --------------------------------------------------------------------------
  // Capture and hold
  // --------------------------------------------------------------------------

  core_state_t core_state;
  logic [1:0]  capture_kind;
  logic [7:0]  capture_index;
  logic [25:0] capture_value;
  logic        capture_armed;
  logic        busy_sampled;
  logic [1:0]  hold_quiet;
  logic        request_lost;
  logic        apply_now;
  logic        apply_invalidate;
  logic        apply_complete;

  // A write is applied after four samples of core_busy low in a row, taken
  // from the cycle after cfg_hold rises. This covers an AR accepted in the
  // cycle that cfg_hold rose, whose busy reaches busy_sampled two cycles
  // later, and it keeps the request high for three cycles after the
  // payload capture, so a ring reset that clears the payload in that window
  // aborts the write.
  assign apply_now = (core_state == CORE_HOLD) & request_synced & !busy_sampled & (hold_quiet == 2'd3);
  assign apply_invalidate = (capture_kind == KIND_REGISTER) & (capture_index == 8'd0) & capture_value[1];

  always_comb begin
    apply_complete = 1'b1;
    if (capture_kind == KIND_SYMBOL_READ) begin
      apply_complete = sym_rd_done;
    end else if (apply_invalidate) begin
      apply_complete = sweep_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_sampled <= 1'b0;
    end else begin
      busy_sampled <= core_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      capture_kind <= 2'd0;
      capture_index <= 8'd0;
      capture_value <= 26'd0;
      capture_armed <= 1'b0;
      hold_quiet <= 2'd0;
      request_lost <= 1'b0;
      cfg_hold <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            core_state <= CORE_HOLD;
            capture_kind <= request_payload_kind;
            capture_index <= request_payload_index;
            capture_value <= request_payload_value;
            capture_armed <= reload_request;
            hold_quiet <= 2'd0;
            cfg_hold <= 1'b1;
          end
        end
        CORE_HOLD: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
            cfg_hold <= 1'b0;
          end else if (busy_sampled) begin
            hold_quiet <= 2'd0;
          end else if (hold_quiet != 2'd3) begin
            hold_quiet <= hold_quiet + 2'd1;
          end else begin
            core_state <= CORE_APPLY;
            request_lost <= 1'b0;
          end
        end
        // Once applied, a write is finished even if the ring resets, but
        // it is not acknowledged when the request fell meanwhile.
        CORE_APPLY: begin
          if (!request_synced) begin
            request_lost <= 1'b1;
          end
          if (apply_complete) begin
            cfg_hold <= 1'b0;
            if (request_synced & !request_lost) begin
              core_state <= CORE_ACK;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        // The acknowledge rises a cycle after the read answer is stored.
        default: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end else begin
            acknowledge <= 1'b1;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Shadows and pulses
  // --------------------------------------------------------------------------

  logic apply_register;

  assign apply_register = apply_now & (capture_kind == KIND_REGISTER);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_table_base <= 26'd0;
      cfg_counts <= 108'd0;
      cfg_counts_load <= 1'b0;
      sym_wr_valid <= 1'b0;
      sym_rd_valid <= 1'b0;
      inv_all <= 1'b0;
    end else begin
      if (apply_register & (capture_index == 8'd0)) begin
        cfg_enable <= capture_value[0];
      end
      if (apply_register & (capture_index == 8'd1)) begin
        cfg_table_base <= capture_value;
      end
      for (int i = 0; i < 12; i++) begin
        if (apply_register & (capture_index == 8'(i + 2))) begin
          cfg_counts[9 * i +: 9] <= capture_value[8:0];
        end
      end
      cfg_counts_load <= apply_register & (capture_index >= 8'd2) & (capture_index <= 8'd13);
      sym_wr_valid <= apply_now & (capture_kind == KIND_SYMBOL_WRITE);
      sym_rd_valid <= apply_now & (capture_kind == KIND_SYMBOL_READ);
      inv_all <= apply_register & apply_invalidate;
    end
  end

  // Read answer, left out of the core reset so that a reset during its
  // acknowledge cannot change it under the ring's capture. It is read only
  // under the acknowledge, which a read raises only after writing it.
  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_APPLY) & (capture_kind == KIND_SYMBOL_READ) & sym_rd_done) begin
      response_payload_symbol <= sym_rd_symbol;
    end
  end

  assign sym_wr_index = capture_index;
  assign sym_wr_symbol = capture_value[7:0];
  assign sym_rd_index = capture_index;

  // --------------------------------------------------------------------------
  // Reload after reset
  // --------------------------------------------------------------------------

  // The request waits until both synchronisers into the core have settled
  // and the ring has seen it low. A reload done that the ring sent before
  // it saw the low is then captured with capture_armed clear and ignored.
  logic [1:0] settle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= 2'd0;
      reload_request <= 1'b0;
      core_ready <= 1'b0;
      status_ready <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (apply_now & (capture_kind == KIND_RELOAD_DONE) & capture_armed) begin
        reload_request <= 1'b0;
        core_ready <= 1'b1;
      end else if ((settle == 2'd3) & !core_ready & !reload_echo_synced) begin
        reload_request <= 1'b1;
      end
      status_ready <= core_ready & !sweep_busy;
    end
  end

endmodule
