// ============================================================================
// cache_bank.sv
// One cache bank, tag copy and four data ways
// ============================================================================

module cache_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request_valid,
  input  logic [7:0]   request_set,
  input  logic [12:0]  request_tag,
  input  logic [1:0]   request_port,
  input  logic [2:0]   request_slot,
  output logic         request_ready,
  input  logic         lookup_wanted,

  output logic [3:0]   result_target,
  output logic [2:0]   result_slot,
  output logic [127:0] result_data,

  output logic         miss_valid,
  output logic [1:0]   miss_port,
  output logic [2:0]   miss_slot,
  output logic [20:0]  miss_line,

  input  logic         inst_valid,
  input  logic [7:0]   inst_set,
  input  logic [12:0]  inst_tag,
  input  logic [127:0] inst_data,
  input  logic [1:0]   replace_counter,
  output logic         inst_accept,
  output logic         inst_written,

  input  logic         inv_all,
  output logic         sweep_busy
);

  localparam int WAYS = 4;

  // --------------------------------------------------------------------------
  // Install sequence
  // --------------------------------------------------------------------------

  logic         install_read;
  logic         install_compare;
  logic         install_held;
  logic         install_write;
  logic [1:0]   install_wait;
  logic         install_due;
  logic         accept_wanted;
  logic         write_wanted;
  logic         step_wanted;
  logic         step_allowed;
  logic         write_next;
  logic         install_clk;
  logic [7:0]   install_set;
  logic [12:0]  install_tag;
  logic [1:0]   install_counter;
  logic [127:0] install_data;
  logic         sweep_active;

  // An install step gives way to waiting lookups for up to three cycles.
  // lookup_wanted is common to both banks, so they still step together.
  assign accept_wanted = inst_valid & !sweep_active & !install_read & !install_compare & !install_held & !install_write;
  assign write_wanted  = install_compare | install_held;
  assign step_wanted   = accept_wanted | write_wanted;
  assign install_due   = install_wait == 2'd3;
  assign step_allowed  = !lookup_wanted | install_due;
  assign write_next    = write_wanted & step_allowed;

  assign inst_accept  = accept_wanted & step_allowed;
  assign inst_written = install_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_read    <= 1'b0;
      install_compare <= 1'b0;
      install_held    <= 1'b0;
      install_write   <= 1'b0;
      install_wait    <= '0;
    end else begin
      install_read    <= inst_accept;
      install_compare <= install_read;
      install_held    <= write_wanted & !step_allowed;
      install_write   <= write_next;
      install_wait    <= (step_wanted & !step_allowed) ? install_wait + 2'd1 : 2'd0;
    end
  end

  clock_gate u_install_gate (
    .clk       (clk),
    .enable    (inst_accept),
    .scan_en   (scan_en),
    .gated_clk (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_set     <= inst_set;
    install_tag     <= inst_tag;
    install_counter <= replace_counter;
    install_data    <= inst_data;
  end

  // Lookups are held off in the cycle before each install macro access.
  // Without a waiting lookup there is no grant to hold off, so only a due
  // step needs the bank, and the ready comes from registers alone.
  assign request_ready = !sweep_active & !inv_all & !install_due;

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  logic         sweep_write;
  logic [7:0]   sweep_index;

  assign sweep_write = sweep_active & !install_read & !install_write;
  assign sweep_busy  = sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else if (inv_all) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else if (sweep_write) begin
      sweep_active <= sweep_index != 8'hff;
      sweep_index  <= sweep_index + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Request register and compare stage
  // --------------------------------------------------------------------------

  logic         lookup_valid;
  logic [7:0]   lookup_set;
  logic [12:0]  lookup_tag;
  logic [1:0]   lookup_port;
  logic [2:0]   lookup_slot;

  logic         compare_valid;
  logic [7:0]   compare_set;
  logic [12:0]  compare_tag;
  logic [1:0]   compare_port;
  logic [2:0]   compare_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      lookup_set    <= '0;
      lookup_tag    <= '0;
      lookup_port   <= '0;
      lookup_slot   <= '0;
      compare_valid <= 1'b0;
      compare_set   <= '0;
      compare_tag   <= '0;
      compare_port  <= '0;
      compare_slot  <= '0;
    end else begin
      lookup_valid  <= request_valid;
      lookup_set    <= request_set;
      lookup_tag    <= request_tag;
      lookup_port   <= request_port;
      lookup_slot   <= request_slot;
      compare_valid <= lookup_valid;
      compare_set   <= lookup_set;
      compare_tag   <= lookup_tag;
      compare_port  <= lookup_port;
      compare_slot  <= lookup_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [63:0]  tag_write_data;
  logic [63:0]  tag_word;
  logic [63:0]  written_word;
  logic [WAYS-1:0] written_way;
  logic [7:0]   data_address;
  logic [127:0] way_data [WAYS];

  assign tag_enable     = lookup_valid | install_read | install_write | sweep_write;
  assign tag_write      = install_write | sweep_write;
  assign tag_address    = (install_read | install_write) ? install_set : (sweep_active ? sweep_index : lookup_set);
  assign tag_write_data = {64{install_write}} & written_word;

  sram_256x64 u_tag_ram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_word)
  );

  assign data_address = install_write ? install_set : lookup_set;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_256x128 u_data_ram (
      .clk        (clk),
      .enable     (lookup_valid | (install_write & written_way[w])),
      .write      (install_write & written_way[w]),
      .address    (data_address),
      .write_data (install_data),
      .read_data  (way_data[w])
    );
  end

  // --------------------------------------------------------------------------
  // Way choice for an install
  // --------------------------------------------------------------------------

  logic [WAYS-1:0] install_match;
  logic [WAYS-1:0] way_invalid;
  logic [WAYS-1:0] chosen_way;
  logic [WAYS-1:0] first_invalid;
  logic            any_invalid;
  logic [63:0]     chosen_word;
  logic            write_clk;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_invalid[w]   = !tag_word[16*w+15];
      install_match[w] = tag_word[16*w+15] & (tag_word[16*w +: 13] == install_tag);
    end
  end

  always_comb begin
    first_invalid = '0;
    any_invalid   = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_invalid[w] && !any_invalid) begin
        first_invalid[w] = 1'b1;
        any_invalid      = 1'b1;
      end
    end
  end

  // A line already present keeps its way, else the lowest invalid way, else the counter
  always_comb begin
    if (|install_match) begin
      chosen_way = install_match;
    end else if (any_invalid) begin
      chosen_way = first_invalid;
    end else begin
      chosen_way = 4'b0001 << install_counter;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      chosen_word[16*w +: 16] = chosen_way[w] ? {3'b100, install_tag} : tag_word[16*w +: 16];
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (install_compare),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    written_word <= chosen_word;
    written_way  <= chosen_way;
  end

  // --------------------------------------------------------------------------
  // Tag compare and output register
  // --------------------------------------------------------------------------

  logic [WAYS-1:0] hit_way;
  logic [127:0]    hit_data;
  logic            output_clk;

  always_comb begin
    hit_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way[w] = tag_word[16*w+15] & (tag_word[16*w +: 13] == compare_tag);
      hit_data   = hit_data | ({128{hit_way[w]}} & way_data[w]);
    end
  end

  // A hit is flagged per port, so the return path needs no port decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_target <= '0;
      miss_valid    <= 1'b0;
    end else begin
      result_target <= {4{compare_valid & (|hit_way)}} & (4'b0001 << compare_port);
      miss_valid    <= compare_valid & !(|hit_way);
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    result_data <= hit_data;
    miss_port   <= compare_port;
    result_slot <= compare_slot;
    miss_line   <= {compare_tag, compare_set};
  end

  assign miss_slot = result_slot;

endmodule
