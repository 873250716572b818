// ============================================================================
// bank_crossbar.sv
// Round-robin lookup crossbar, four ports to two banks
// ============================================================================

module bank_crossbar (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [3:0]              lookup_valid,
  output logic [3:0]              lookup_ready,
  output logic                    lookup_pending,
  input  logic [3:0][21:0]        lookup_beat,
  input  logic [3:0][2:0]         lookup_slot,

  input  logic [1:0]              bank_ready,
  output logic [1:0]              request_valid,
  output logic [1:0][7:0]         request_set,
  output logic [1:0][12:0]        request_tag,
  output logic [1:0][1:0]         request_port,
  output logic [1:0][2:0]         request_slot,

  input  logic [1:0][3:0]         bank_result_target,
  input  logic [1:0][2:0]         bank_result_slot,
  input  logic [1:0][127:0]       bank_result_data,

  output logic [3:0]              result_valid,
  output logic [3:0][2:0]         result_slot,
  output logic [3:0][127:0]       result_data
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic [1:0][3:0] wanted;
  logic [1:0][3:0] grant;
  logic [1:0][1:0] last_grant;
  logic [1:0][1:0] next_grant;
  logic [1:0]      found;
  logic [1:0]      candidate;

  // Bit 0 of the beat address is address bit 4, which selects the bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 4; p++) begin
        wanted[b][p] = lookup_valid[p] & (lookup_beat[p][0] == 1'(b));
      end
    end
  end

  // The port after the last one granted has the highest priority
  always_comb begin
    grant      = '0;
    next_grant = last_grant;
    found      = '0;
    candidate  = '0;
    for (int b = 0; b < 2; b++) begin
      for (int offset = 1; offset <= 4; offset++) begin
        candidate = 2'(last_grant[b] + 2'(offset));
        if (!found[b] && wanted[b][candidate]) begin
          found[b]      = 1'b1;
          next_grant[b] = candidate;
        end
      end
      if (found[b] && bank_ready[b]) begin
        grant[b][next_grant[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (request_valid[b]) begin
          last_grant[b] <= next_grant[b];
        end
      end
    end
  end

  assign lookup_ready   = grant[0] | grant[1];
  assign lookup_pending = |lookup_valid;

  // --------------------------------------------------------------------------
  // Request multiplexers
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      request_valid[b] = |grant[b];
      request_set[b]   = '0;
      request_tag[b]   = '0;
      request_port[b]  = '0;
      request_slot[b]  = '0;
      for (int p = 0; p < 4; p++) begin
        request_set[b]  = request_set[b] | ({8{grant[b][p]}} & lookup_beat[p][8:1]);
        request_tag[b]  = request_tag[b] | ({13{grant[b][p]}} & lookup_beat[p][21:9]);
        request_port[b] = request_port[b] | ({2{grant[b][p]}} & 2'(p));
        request_slot[b] = request_slot[b] | ({3{grant[b][p]}} & lookup_slot[p]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return routing
  // --------------------------------------------------------------------------

  logic [3:0][1:0] from_bank;

  // A port issues one beat a cycle, so at most one bank returns to it in a cycle
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      result_slot[p] = '0;
      result_data[p] = '0;
      for (int b = 0; b < 2; b++) begin
        from_bank[p][b] = bank_result_target[b][p];
        result_slot[p]  = result_slot[p] | ({3{from_bank[p][b]}} & bank_result_slot[b]);
        result_data[p]  = result_data[p] | ({128{from_bank[p][b]}} & bank_result_data[b]);
      end
      result_valid[p] = |from_bank[p];
    end
  end

endmodule
