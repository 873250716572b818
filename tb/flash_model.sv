// ----------------------------------------------------------------------------
// flash_model.sv: in-order flash behind the xSPI controller
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module flash_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cycle,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [25:0] req_addr,
  input  logic [5:0]  req_bytes,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  localparam int IMAGE_BYTES = 1 << 20;
  localparam int WORDS       = 256;
  localparam int WORD_LIMIT  = 64;

  logic [7:0] image [IMAGE_BYTES];

  // ==========================================================================
  // Settings
  // ==========================================================================
  int          gap_min = 1;
  int          gap_max = 1;
  int          latency = 2;
  int          ready_stall_percent = 0;
  bit          refetch_check = 0;
  logic [25:0] table_base = '0;

  // ==========================================================================
  // Counters
  // ==========================================================================
  int errors = 0;
  int requests = 0;
  int entry_requests = 0;
  int record_requests = 0;
  int entry_count [int];
  int entry_last [int];
  int record_count [int];
  int record_last [int];
  int record_known [int];

  // ==========================================================================
  // Return words, in request order
  // ==========================================================================
  logic [31:0] word_data  [WORDS];
  int          word_ready [WORDS];
  int unsigned word_head = 0;
  int unsigned word_tail = 0;
  bit          showing = 0;
  int          next_present = 0;
  logic [31:0] random_state = 32'h6d2b_79f5;

  // Previous request, for the valid/ready stability rule
  bit          previous_stalled = 0;
  logic [25:0] previous_addr = '0;
  logic [5:0]  previous_bytes = '0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data  = '0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [7:0] flash_byte(logic [25:0] address);
    if (address < 26'(IMAGE_BYTES))
      return image[address[19:0]];
    return 8'hff;
  endfunction

  function automatic logic [63:0] flash_entry(logic [25:0] address);
    logic [63:0] value;
    for (int k = 0; k < 8; k++)
      value[8*k +: 8] = flash_byte(address + 26'(k));
    return value;
  endfunction

  // ==========================================================================
  // Tasks for the top
  // ==========================================================================
  task automatic load(input string path);
    for (int a = 0; a < IMAGE_BYTES; a++)
      image[a] = 8'hff;
    $readmemh(path, image);
  endtask

  function automatic void write_entry(input logic [25:0] address, input logic [63:0] value);
    for (int k = 0; k < 8; k++)
      image[20'(address + 26'(k))] = value[8*k +: 8];
  endfunction

  // Rate in core cycles between return words, chosen uniformly from low to high
  function automatic void set_rate(input int low, input int high, input int first_word, input int stall);
    gap_min             = low;
    gap_max             = high;
    latency             = first_word;
    ready_stall_percent = stall;
  endfunction

  // Known records of the offset table, for the request check
  task automatic map_records(input logic [25:0] base, input int groups);
    logic [63:0] entry;
    logic [26:0] start;
    int          length;
    table_base = base;
    for (int g = 0; g < groups; g++) begin
      entry = flash_entry(base + 26'(8 * g));
      start = {1'b0, entry[25:0]};
      for (int k = 0; k < 4; k++) begin
        length = int'(entry[26 + 6*k +: 6]);
        if (length >= 6 && length <= 34 && start + 27'(length) <= 27'h400_0000)
          record_known[{length[5:0], start[25:0]}] = 4 * g + k;
        start = start + 27'(length);
      end
    end
  endtask

  function automatic void clear_counts();
    entry_count.delete();
    record_count.delete();
  endfunction

  function automatic bit idle();
    return (word_head == word_tail) && !showing;
  endfunction

  function automatic int record_fetches(input logic [25:0] start, input int length);
    int key;
    key = {length[5:0], start};
    return record_count.exists(key) ? record_count[key] : 0;
  endfunction

  function automatic int record_fetched_at(input logic [25:0] start, input int length);
    int key;
    key = {length[5:0], start};
    return record_last.exists(key) ? record_last[key] : -1;
  endfunction

  function automatic int entry_fetches(input logic [25:0] address);
    return entry_count.exists(address) ? entry_count[address] : 0;
  endfunction

  function automatic int entry_fetched_at(input logic [25:0] address);
    return entry_last.exists(address) ? entry_last[address] : -1;
  endfunction

  function automatic void fail(input string what);
    errors = errors + 1;
    if (errors <= 8)
      $display("ERROR cycle %0d flash %s: addr %h bytes %0d", cycle, what, req_addr, req_bytes);
  endfunction

  // ==========================================================================
  // Request side
  // ==========================================================================
  task automatic accept_request();
    int          key;
    int          words;
    logic [26:0] finish;
    logic [31:0] word;
    logic [25:0] offset;
    requests     = requests + 1;
    finish       = {1'b0, req_addr} + 27'(req_bytes);
    key          = {req_bytes, req_addr};
    offset       = req_addr - table_base;
    if ($isunknown({req_addr, req_bytes})) begin
      fail("request with unknown address or count");
      return;
    end
    if (req_bytes == 6'd0)
      fail("request of zero bytes");
    if (finish > 27'h400_0000)
      fail("request past the top of the flash space");
    if (record_known.exists(key)) begin
      record_requests = record_requests + 1;
      record_count[key] = record_count.exists(key) ? record_count[key] + 1 : 1;
      record_last[key]  = int'(cycle);
      if (refetch_check && record_count[key] > 1)
        fail("second fetch of a record with no eviction possible");
    end else if (req_bytes == 6'd8 && offset[2:0] == 3'd0) begin
      entry_requests = entry_requests + 1;
      entry_count[int'(req_addr)] = entry_count.exists(int'(req_addr)) ? entry_count[int'(req_addr)] + 1 : 1;
      entry_last[int'(req_addr)]  = int'(cycle);
      if (refetch_check && entry_count[int'(req_addr)] > 1)
        fail("second fetch of a table entry with no eviction possible");
    end else begin
      fail("request is neither a table entry nor a record of the image");
    end

    // Bytes past the count in the last word are junk on purpose.
    words = (int'(req_bytes) + 3) / 4;
    for (int w = 0; w < words; w++) begin
      word = next_random();
      for (int k = 0; k < 4; k++)
        if (4 * w + k < int'(req_bytes))
          word[8*k +: 8] = flash_byte(req_addr + 26'(4 * w + k));
      word_data[word_tail % WORDS]  = word;
      word_ready[word_tail % WORDS] = int'(cycle) + latency;
      word_tail = word_tail + 1;
    end
  endtask

  // ==========================================================================
  // Flash process
  // ==========================================================================
  always @(posedge clk) begin
    int gap;
    if (!rst_n) begin
      if (rsp_valid && rsp_ready)
        fail("return word taken during core reset");
      if (req_valid && req_ready)
        fail("request handshake during core reset");
      word_head        = word_tail;
      showing          = 0;
      previous_stalled = 0;
      rsp_valid       <= 1'b0;
      req_ready       <= 1'b0;
    end else begin
      if ($isunknown({req_valid, rsp_ready}))
        fail("unknown flash_req_valid or flash_rsp_ready");

      // Return handshake
      if (showing && rsp_ready) begin
        showing    = 0;
        word_head  = word_head + 1;
        gap = gap_min + ((gap_max > gap_min) ? int'(next_random() % (gap_max - gap_min + 1)) : 0);
        next_present = int'(cycle) + gap - 1;
      end

      // Request handshake and the stability rule
      if (previous_stalled && (!req_valid || req_addr != previous_addr || req_bytes != previous_bytes))
        fail("request changed or withdrawn before flash_req_ready");
      if (req_valid && req_ready)
        accept_request();
      previous_stalled = req_valid && !req_ready;
      previous_addr    = req_addr;
      previous_bytes   = req_bytes;

      if (word_tail - word_head <= WORD_LIMIT && (ready_stall_percent == 0 ||
          int'(next_random() % 100) >= ready_stall_percent))
        req_ready <= 1'b1;
      else
        req_ready <= 1'b0;

      // Next return word
      if (!showing && word_head != word_tail && word_ready[word_head % WORDS] <= int'(cycle)
          && int'(cycle) >= next_present) begin
        showing   = 1;
        rsp_data <= word_data[word_head % WORDS];
      end
      rsp_valid <= showing;
    end
  end

endmodule
