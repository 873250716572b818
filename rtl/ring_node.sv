// ============================================================================
// ring_node.sv
// Register ring node and ring-domain master registers
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        offer_valid,
  output logic [1:0]  offer_kind,
  output logic [7:0]  offer_index,
  output logic [25:0] offer_value,
  input  logic        offer_taken,
  input  logic        transfer_busy,
  input  logic        symbol_read_done,
  input  logic [7:0]  symbol_read_data,
  input  logic        reload_start,
  input  logic        reload_armed,
  input  logic        status_core_ready
);

  localparam logic [7:0] COMMAND_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_REGISTER_READ  = 8'h02;
  localparam logic [7:0] COMMAND_SYMBOL_WRITE   = 8'h03;
  localparam logic [7:0] COMMAND_SYMBOL_READ    = 8'h04;
  localparam logic [7:0] RESPONSE_REGISTER_READ = 8'h82;
  localparam logic [7:0] RESPONSE_SYMBOL_READ   = 8'h84;

  localparam logic [1:0] KIND_REGISTER     = 2'd0;
  localparam logic [1:0] KIND_SYMBOL_WRITE = 2'd1;
  localparam logic [1:0] KIND_SYMBOL_READ  = 2'd2;
  localparam logic [1:0] KIND_RELOAD_DONE  = 2'd3;

  localparam logic [7:0] ADDRESS_CONTROL    = 8'h00;
  localparam logic [7:0] ADDRESS_TABLE_BASE = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h0E;

  // CONTROL, TABLE_BASE and COUNT1..COUNT12 carry dirty flags
  localparam int REGISTERS = 14;

  localparam int DELAY_DEPTH = 8;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_OFFER,
    READ_WAIT,
    READ_READY,
    READ_SEND
  } read_state_t;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic       reset_seen;
  logic       aligned;
  logic [7:0] in_data;
  logic       in_frame;
  logic [2:0] in_position;

  // The input register is cleared on the first edge of a ring reset and runs
  // on through the rest of it. The synchroniser holds the node in reset for
  // two edges after ring_rst_n rises, so a frame that starts in the first
  // cycle after the release is already in this register, at position 0,
  // when the node leaves reset. The tail of a frame that was cut by the
  // reset never reaches position 0 and is ignored.
  always_ff @(posedge ring_clk) begin
    reset_seen <= !ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n & !reset_seen) begin
      aligned <= !ring_in_frame;
      in_data <= 8'd0;
      in_frame <= 1'b0;
      in_position <= 3'd0;
    end else begin
      aligned <= aligned | !ring_in_frame;
      in_data <= ring_in_data;
      in_frame <= ring_in_frame & aligned;
      if (in_frame & ring_in_frame & (in_position != 3'd7)) begin
        in_position <= in_position + 3'd1;
      end else if (!(in_frame & ring_in_frame)) begin
        in_position <= 3'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass or consume
  // --------------------------------------------------------------------------

  // The hop count alone cannot tell a request for this node from a
  // response, which also carries hop 0, so the choice waits for the
  // command byte at the ring input while byte 0 sits in the input register.
  logic       in_start;
  logic       next_is_response;
  logic       start_pass;
  logic       pass_frame;
  logic       consume_frame;
  logic       stream_frame;
  logic [7:0] stream_data;

  assign in_start = in_frame & (in_position == 3'd0);
  assign next_is_response = ring_in_frame & ring_in_data[7];
  assign start_pass = next_is_response | (in_data != 8'd0);

  always_comb begin
    stream_frame = in_frame & pass_frame;
    stream_data = in_data;
    if (in_start) begin
      stream_frame = start_pass;
      if (!next_is_response) begin
        stream_data = in_data - 8'd1;
      end
    end
    if (!stream_frame) begin
      stream_data = 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pass_frame <= 1'b0;
      consume_frame <= 1'b0;
    end else if (in_start) begin
      pass_frame <= start_pass;
      consume_frame <= !start_pass;
    end else if (!in_frame) begin
      pass_frame <= 1'b0;
      consume_frame <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Consumed frame fields
  // --------------------------------------------------------------------------

  logic [7:0]  frame_command;
  logic [7:0]  frame_address;
  logic [25:0] frame_value;
  logic [2:0]  frame_last;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_command <= 8'd0;
      frame_address <= 8'd0;
      frame_value <= 26'd0;
      frame_last <= 3'd0;
    end else if (in_start) begin
      frame_last <= 3'd0;
    end else if (consume_frame & in_frame) begin
      frame_last <= in_position;
      case (in_position)
        3'd1: frame_command <= in_data;
        3'd2: frame_address <= in_data;
        3'd3: frame_value[7:0] <= in_data;
        3'd4: frame_value[15:8] <= in_data;
        3'd5: frame_value[23:16] <= in_data;
        3'd6: frame_value[25:24] <= in_data[1:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  // A consumed frame is executed in the idle cycle after its last byte.
  logic execute;
  logic long_frame;
  logic short_frame;
  logic do_register_write;
  logic do_register_read;
  logic do_symbol_write;
  logic do_symbol_read;
  logic do_drop;

  assign execute = consume_frame & !in_frame;
  assign long_frame = (frame_last == 3'd6);
  assign short_frame = (frame_last == 3'd2);

  assign do_register_write = execute & long_frame & (frame_command == COMMAND_REGISTER_WRITE);
  assign do_register_read = execute & short_frame & (frame_command == COMMAND_REGISTER_READ);
  assign do_symbol_write = execute & long_frame & (frame_command == COMMAND_SYMBOL_WRITE);
  assign do_symbol_read = execute & short_frame & (frame_command == COMMAND_SYMBOL_READ);
  assign do_drop = execute & !(do_register_write | do_register_read | do_symbol_write | do_symbol_read);

  // --------------------------------------------------------------------------
  // Master registers
  // --------------------------------------------------------------------------

  logic                 control_enable;
  logic                 invalidate_pending;
  logic [25:0]          table_base;
  logic [8:0]           count [12];
  logic [REGISTERS-1:0] dirty;
  logic [2:0]           sticky;
  logic                 symbol_pending;
  logic [7:0]           symbol_index;
  logic [7:0]           symbol_value;
  logic                 reload_pending;
  read_state_t          read_state;
  logic                 response_symbol;
  logic [7:0]           response_address;
  logic [25:0]          response_data;

  logic                 write_hit;
  logic [3:0]           write_register;
  logic                 take_register;
  logic                 read_outstanding;

  assign write_hit = do_register_write & (frame_address < 8'(REGISTERS));
  assign write_register = frame_address[3:0];
  assign take_register = offer_taken & (offer_kind == KIND_REGISTER);
  assign read_outstanding = (read_state != READ_IDLE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_enable <= 1'b0;
      invalidate_pending <= 1'b0;
      table_base <= 26'd0;
      for (int i = 0; i < 12; i++) begin
        count[i] <= 9'd0;
      end
      dirty <= '1;
    end else begin
      // register writes
      if (write_hit & (frame_address == ADDRESS_CONTROL)) begin
        control_enable <= frame_value[0];
      end
      if (write_hit & (frame_address == ADDRESS_TABLE_BASE)) begin
        table_base <= frame_value;
      end
      for (int i = 0; i < 12; i++) begin
        if (write_hit & (write_register == 4'(i + 2))) begin
          count[i] <= frame_value[8:0];
        end
      end

      // invalidate all is sent once with the CONTROL value
      if (write_hit & (frame_address == ADDRESS_CONTROL) & frame_value[1]) begin
        invalidate_pending <= 1'b1;
      end else if (take_register & (offer_index == ADDRESS_CONTROL)) begin
        invalidate_pending <= 1'b0;
      end

      // dirty flags, a new write wins over a take in the same cycle
      for (int i = 0; i < REGISTERS; i++) begin
        if (reload_start | (write_hit & (write_register == 4'(i)))) begin
          dirty[i] <= 1'b1;
        end else if (take_register & (offer_index == 8'(i))) begin
          dirty[i] <= 1'b0;
        end
      end
    end
  end

  // reload round
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reload_pending <= 1'b0;
    end else if (reload_start) begin
      reload_pending <= 1'b1;
    end else if (!reload_armed | (offer_taken & (offer_kind == KIND_RELOAD_DONE))) begin
      reload_pending <= 1'b0;
    end
  end

  // pending symbol write
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      symbol_pending <= 1'b0;
      symbol_index <= 8'd0;
      symbol_value <= 8'd0;
    end else if (do_symbol_write & !symbol_pending) begin
      symbol_pending <= 1'b1;
      symbol_index <= frame_address;
      symbol_value <= frame_value[7:0];
    end else if (offer_taken & (offer_kind == KIND_SYMBOL_WRITE)) begin
      symbol_pending <= 1'b0;
    end
  end

  // sticky flags: symbol overrun, dropped frame, dropped read
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sticky <= 3'd0;
    end else if (do_register_write & (frame_address == ADDRESS_STATUS)) begin
      sticky <= sticky & ~frame_value[10:8];
    end else begin
      if (do_symbol_write & symbol_pending) begin
        sticky[0] <= 1'b1;
      end
      if (do_drop) begin
        sticky[1] <= 1'b1;
      end
      if ((do_register_read | do_symbol_read) & read_outstanding) begin
        sticky[2] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read view
  // --------------------------------------------------------------------------

  logic        config_pending;
  logic [25:0] register_view [16];

  assign config_pending = (|dirty) | symbol_pending | transfer_busy;

  always_comb begin
    register_view[0] = {25'd0, control_enable};
    register_view[1] = table_base;
    for (int i = 0; i < 12; i++) begin
      register_view[i + 2] = {17'd0, count[i]};
    end
    register_view[14] = {15'd0, sticky, 6'd0, config_pending, status_core_ready};
    register_view[15] = 26'd0;
  end

  // --------------------------------------------------------------------------
  // Transfer offer
  // --------------------------------------------------------------------------

  // A disable goes ahead of everything, and an enable waits behind the table
  // registers and a pending symbol, so the core never runs enabled on a table
  // that is still on its way.
  logic [3:0] dirty_index;
  logic       control_first;
  logic       table_dirty;

  assign control_first = dirty[0] & ~control_enable;
  assign table_dirty = |dirty[REGISTERS-1:1];

  always_comb begin
    dirty_index = 4'd0;
    for (int i = REGISTERS - 1; i >= 1; i--) begin
      if (dirty[i]) begin
        dirty_index = 4'(i);
      end
    end
    if (control_first) begin
      dirty_index = 4'd0;
    end
  end

  always_comb begin
    offer_valid = 1'b1;
    offer_kind = KIND_SYMBOL_READ;
    offer_index = response_address;
    offer_value = 26'd0;
    if (control_first | table_dirty) begin
      offer_kind = KIND_REGISTER;
      offer_index = {4'd0, dirty_index};
      offer_value = register_view[dirty_index];
      if (dirty_index == 4'd0) begin
        offer_value[1] = invalidate_pending;
      end
    end else if (symbol_pending) begin
      offer_kind = KIND_SYMBOL_WRITE;
      offer_index = symbol_index;
      offer_value = {18'd0, symbol_value};
    end else if (dirty[0]) begin
      offer_kind = KIND_REGISTER;
      offer_index = 8'd0;
      offer_value = register_view[0];
      offer_value[1] = invalidate_pending;
    end else if (reload_pending & reload_armed) begin
      offer_kind = KIND_RELOAD_DONE;
      offer_index = 8'd0;
    end else if (read_state != READ_OFFER) begin
      offer_valid = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reads and responses
  // --------------------------------------------------------------------------

  logic        start_send;
  logic [2:0]  send_position;
  logic        send_last;

  assign send_last = (read_state == READ_SEND) & (send_position == 3'd7);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_state <= READ_IDLE;
      response_symbol <= 1'b0;
      response_address <= 8'd0;
      response_data <= 26'd0;
      send_position <= 3'd0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (do_register_read) begin
            read_state <= READ_READY;
            response_symbol <= 1'b0;
            response_address <= frame_address;
            if (frame_address < 8'd16) begin
              response_data <= register_view[frame_address[3:0]];
            end else begin
              response_data <= 26'd0;
            end
          end else if (do_symbol_read) begin
            read_state <= READ_OFFER;
            response_symbol <= 1'b1;
            response_address <= frame_address;
          end
        end
        READ_OFFER: begin
          if (offer_taken & (offer_kind == KIND_SYMBOL_READ)) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (symbol_read_done) begin
            read_state <= READ_READY;
            response_data <= {18'd0, symbol_read_data};
          end
        end
        READ_READY: begin
          if (start_send) begin
            read_state <= READ_SEND;
            send_position <= 3'd1;
          end
        end
        default: begin
          send_position <= send_position + 3'd1;
          if (send_last) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Output and insertion buffer
  // --------------------------------------------------------------------------

  // A response goes out once the output has been idle for a cycle and the
  // buffer is empty. Bytes that pass meanwhile wait in the buffer, and runs
  // of idle cycles collapse to one there until the delay is worked off.
  // Eight entries cover the seven response bytes and the idle cycle after.
  logic [8:0] delay_entry [DELAY_DEPTH];
  logic [2:0] delay_head;
  logic [2:0] delay_tail;
  logic [3:0] delay_fill;
  logic       delay_tail_frame;
  logic       sending;
  logic       buffered;
  logic       delay_push;
  logic       delay_pop;
  logic [7:0] response_byte;

  assign start_send = (read_state == READ_READY) & (delay_fill == 4'd0) & !ring_out_frame;
  assign sending = start_send | (read_state == READ_SEND);
  assign buffered = sending | (delay_fill != 4'd0);
  assign delay_push = buffered & (stream_frame | delay_tail_frame);
  assign delay_pop = !sending & (delay_fill != 4'd0);

  always_comb begin
    case (send_position)
      3'd1: response_byte = response_symbol ? RESPONSE_SYMBOL_READ : RESPONSE_REGISTER_READ;
      3'd2: response_byte = response_address;
      3'd3: response_byte = response_data[7:0];
      3'd4: response_byte = response_data[15:8];
      3'd5: response_byte = response_data[23:16];
      3'd6: response_byte = {6'd0, response_data[25:24]};
      default: response_byte = 8'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < DELAY_DEPTH; i++) begin
        delay_entry[i] <= 9'd0;
      end
      delay_head <= 3'd0;
      delay_tail <= 3'd0;
      delay_fill <= 4'd0;
      delay_tail_frame <= 1'b0;
    end else begin
      if (delay_push) begin
        delay_entry[delay_tail] <= {stream_frame, stream_data};
        delay_tail <= delay_tail + 3'd1;
        delay_tail_frame <= stream_frame;
      end
      if (delay_pop) begin
        delay_head <= delay_head + 3'd1;
      end
      if (delay_push & !delay_pop) begin
        delay_fill <= delay_fill + 4'd1;
      end else if (delay_pop & !delay_push) begin
        delay_fill <= delay_fill - 4'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (start_send) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= 8'd0;
    end else if (read_state == READ_SEND) begin
      ring_out_frame <= !send_last;
      ring_out_data <= response_byte;
    end else if (delay_pop) begin
      ring_out_frame <= delay_entry[delay_head][8];
      ring_out_data <= delay_entry[delay_head][7:0];
    end else begin
      ring_out_frame <= stream_frame;
      ring_out_data <= stream_data;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n) begin
      delay_no_overflow: assert (!(delay_push && !delay_pop && (delay_fill == 4'(DELAY_DEPTH))));
    end
  end

endmodule
