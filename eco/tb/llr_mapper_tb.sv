// ====================================================================
// llr_mapper_tb.sv   self-checking testbench of the LLR mapper
// ====================================================================

`timescale 1ns/1ps

module llr_mapper_tb;

  // ------------------------------------------------------------------
  // Limits
  // ------------------------------------------------------------------

  localparam int BLOCKS        = 288;
  localparam int RESET_CYCLES  = 4;
  localparam int SET_CYCLES    = 8;
  localparam int RANDOM_CYCLES = 20000;
  localparam int DRAIN_CYCLES  = 8;
  localparam int CYCLES        = 21000;
  localparam int BLOCK_WINDOW  = 4;
  localparam int MAX_REPORTS   = 40;
  localparam int TIMEOUT_NS    = 100000;

  // ------------------------------------------------------------------
  // Mapper under test
  // ------------------------------------------------------------------

  logic              clk           = 1'b0;
  logic              rst_n         = 1'b0;
  logic              req_valid     = 1'b0;
  logic              req_chan      = 1'b0;
  logic              req_buf       = 1'b0;
  logic [8:0]        req_block     = '0;
  logic              req_last      = 1'b0;
  logic              rsp_valid;
  logic [255:0]      rsp_data;
  logic [15:0]       bank_rd_en;
  logic [15:0][7:0]  bank_rd_addr;
  logic [15:0][63:0] bank_rd_data  = '1;
  logic [3:0]        readable      = '0;
  logic [3:0]        read_start;
  logic [3:0]        release_buf;
  logic              read_error;
  logic              range_error;
  logic [1:0]        set_req_valid = '0;
  logic [1:0]        set_req_ready;
  logic [1:0]        set_req_buf   = '0;
  logic [1:0][7:0]   set_req_group = '0;
  logic              table_ce;
  logic              table_we;
  logic [7:0]        table_addr;
  logic [31:0]       table_wdata;
  logic [31:0]       table_rdata   = '0;
  logic              bridge_ready;
  logic              bridge_rsp_valid;
  logic [31:0]       bridge_rsp_data;
  logic [1:0]        desc_ready;
  logic              cw_valid;
  logic [31:0]       cw_desc;

  always #0.5 clk = ~clk;

  llr_mapper u_mapper (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .req_valid        (req_valid),
    .req_chan         (req_chan),
    .req_buf          (req_buf),
    .req_block        (req_block),
    .req_last         (req_last),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_data     (bank_rd_data),
    .readable         (readable),
    .read_start       (read_start),
    .release_buf      (release_buf),
    .read_error       (read_error),
`ifndef MAPPER_REVISION_1
    .range_error      (range_error),
`endif
    .set_req_valid    (set_req_valid),
    .set_req_ready    (set_req_ready),
    .set_req_buf      (set_req_buf),
    .set_req_group    (set_req_group),
    .table_ce         (table_ce),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata),
    .bridge_valid     (1'b0),
    .bridge_ready     (bridge_ready),
    .bridge_write     (1'b0),
    .bridge_addr      (8'd0),
    .bridge_wdata     (32'd0),
    .bridge_rsp_valid (bridge_rsp_valid),
    .bridge_rsp_data  (bridge_rsp_data),
    .desc_valid       (2'b00),
    .desc_ready       (desc_ready),
    .desc_data        ('0),
    .cw_valid         (cw_valid),
    .cw_ready         (1'b0),
    .cw_desc          (cw_desc)
  );

`ifdef MAPPER_REVISION_1
  assign range_error = 1'b0;
`endif

  // ------------------------------------------------------------------
  // Bank and table models
  // ------------------------------------------------------------------

  function automatic logic [63:0] bank_word(int bank, int address);
    logic [63:0] word;
    word = (64'(bank) << 8 | 64'(address)) + 64'd1;
    word = word * 64'h9E37_79B9_7F4A_7C15;
    return word ^ (word >> 29);
  endfunction

  function automatic logic [31:0] table_entry(int group);
    logic [31:0] entry;
    entry = (32'(group) + 32'd7) * 32'h85EB_CA6B;
    return entry ^ (entry >> 13);
  endfunction

  function automatic int group_of(int buffer);
    return 17 + 61 * buffer;
  endfunction

  // A bank drives its word in the cycle after its read enable and holds
  // it otherwise
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++)
      if (bank_rd_en[bank])
        bank_rd_data[bank] <= bank_word(bank, int'(bank_rd_addr[bank]));
  end

  always_ff @(posedge clk) begin
    if (table_ce && !table_we)
      table_rdata <= table_entry(int'(table_addr));
  end

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int          cycle;
  int          first_cycle;
  int          failures;
  logic [31:0] random_state = 32'h6C07_8965;

  // Requests by the cycle they were on the pins
  bit          request_on     [CYCLES];
  int          request_buffer [CYCLES];
  int          request_block  [CYCLES];
  bit          request_last   [CYCLES];

  // Outcomes, judged in the cycle after the request
  bit          outcome_ready  [CYCLES];
  bit          outcome_read   [CYCLES];
  bit          outcome_start  [CYCLES];

  bit   [3:0]  buffer_started;
  logic [31:0] llr_set [4];
  logic [255:0] last_beat;

  // Coverage
  int          reads_in_range;
  int          beyond_readable;
  int          beyond_unreadable;
  int          beyond_last;
  int          beyond_then_read;
  int          unreadable_in_range;
  int          blocked_requests;
  int          edge_blocks [5];

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("ERROR at %0t, cycle %0d: %s", $time, cycle, message);
  endtask

  function automatic string describe(int request);
    if (!request_on[request])
      return $sformatf("no request in cycle %0d", request);
    return $sformatf("request of cycle %0d (buffer %0d, block %0d, last %0d)",
                     request, request_buffer[request], request_block[request],
                     request_last[request]);
  endfunction

  // ------------------------------------------------------------------
  // Expected values
  // ------------------------------------------------------------------

  // Plane p of block i is at bank index (i + p) mod 4, address 72*p + i/4
  function automatic int plane_bank(int buffer, int block, int plane);
    return 4 * buffer + (block + plane) % 4;
  endfunction

  function automatic int plane_address(int block, int plane);
    return 72 * plane + block / 4;
  endfunction

  function automatic logic [15:0] banks_of(int buffer, int block);
    logic [15:0] banks;
    banks = '0;
    for (int plane = 0; plane < 3; plane++)
      banks[plane_bank(buffer, block, plane)] = 1'b1;
    return banks;
  endfunction

  // Sense-region index x = 4*hard + 2*soft1 + soft2
  function automatic logic [255:0] expected_beat(int buffer, int block);
    logic [2:0][63:0] plane_word;
    logic [255:0]     beat;
    int               region;
    for (int plane = 0; plane < 3; plane++)
      plane_word[plane] = bank_word(plane_bank(buffer, block, plane), plane_address(block, plane));
    for (int position = 0; position < 64; position++) begin
      region = 4 * plane_word[0][position] + 2 * plane_word[1][position] + plane_word[2][position];
      beat[4*position +: 4] = llr_set[buffer][4*region +: 4];
    end
    return beat;
  endfunction

  // ------------------------------------------------------------------
  // Judgment in the cycle after the request
  // ------------------------------------------------------------------

  task automatic judge(int request);
    int buffer;
    bit blocked;
    bit beyond;

    // Started flags clear while a buffer is not readable
    buffer_started &= readable;
    if (request < 0 || !request_on[request])
      return;

    buffer  = request_buffer[request];
    beyond  = request_block[request] >= BLOCKS;
    blocked = 1'b0;
    for (int earlier = request - BLOCK_WINDOW; earlier < request; earlier++)
      if (earlier >= 0 && request_on[earlier] && request_last[earlier] && request_buffer[earlier] == buffer)
        blocked = 1'b1;

    outcome_ready[request] = readable[buffer] && !blocked;
    outcome_read[request]  = outcome_ready[request] && !beyond;
    outcome_start[request] = outcome_read[request] && !buffer_started[buffer];
    if (outcome_read[request])
      buffer_started[buffer] = 1'b1;

    // Coverage
    if (outcome_read[request])
      reads_in_range++;
    if (!beyond && !outcome_ready[request])
      unreadable_in_range++;
    if (blocked)
      blocked_requests++;
    if (beyond && outcome_ready[request])
      beyond_readable++;
    if (beyond && !outcome_ready[request])
      beyond_unreadable++;
    if (beyond && request_last[request])
      beyond_last++;
    if (!beyond && request > 0 && request_on[request - 1] && request_block[request - 1] >= BLOCKS
        && request_buffer[request - 1] == buffer && outcome_read[request])
      beyond_then_read++;
    if (beyond && outcome_ready[request])
      case (request_block[request])
        288:     edge_blocks[0]++;
        291:     edge_blocks[1]++;
        447:     edge_blocks[2]++;
        448:     edge_blocks[3]++;
        511:     edge_blocks[4]++;
        default: ;
      endcase
  endtask

  // ------------------------------------------------------------------
  // Checks, cycle c+2 and cycle c+5
  // ------------------------------------------------------------------

  task automatic check_issue(int request);
    logic [15:0] banks;
    logic [3:0]  start;
    bit          on;
    bit          beyond;
    int          buffer;
    int          block;

    on     = request_on[request];
    buffer = request_buffer[request];
    block  = request_block[request];
    beyond = on && block >= BLOCKS;
    banks  = (on && outcome_read[request]) ? banks_of(buffer, block) : 16'h0000;
    start  = (on && outcome_start[request]) ? 4'(1 << buffer) : 4'b0000;

    if (bank_rd_en != banks) begin
      if (beyond)
        fail($sformatf("%s beyond the codeword read banks, bank_rd_en %h", describe(request), bank_rd_en));
      else if (on && !outcome_ready[request])
        fail($sformatf("%s not readable read banks, bank_rd_en %h", describe(request), bank_rd_en));
      else
        fail($sformatf("%s bank_rd_en %h, expected %h", describe(request), bank_rd_en, banks));
    end

    for (int plane = 0; plane < 3; plane++)
      if (on && outcome_read[request]
          && int'(bank_rd_addr[plane_bank(buffer, block, plane)]) != plane_address(block, plane))
        fail($sformatf("%s plane %0d bank %0d address %0d, expected %0d", describe(request), plane,
                       plane_bank(buffer, block, plane), bank_rd_addr[plane_bank(buffer, block, plane)],
                       plane_address(block, plane)));

    if (read_start != start)
      fail($sformatf("%s read_start %b, expected %b", describe(request),
                     read_start, start));
    if (read_error != (on && !outcome_ready[request]))
      fail($sformatf("%s read_error %b, expected %b", describe(request),
                     read_error, on && !outcome_ready[request]));
`ifndef MAPPER_REVISION_1
    if (range_error != beyond)
      fail($sformatf("%s range_error %b, expected %b", describe(request),
                     range_error, beyond));
`endif
  endtask

  task automatic check_response(int request);
    logic [255:0] beat;
    logic [3:0]   release_expected;
    bit           on;
    int           buffer;

    on     = request_on[request];
    buffer = request_buffer[request];
    release_expected = (on && outcome_read[request] && request_last[request]) ? 4'(1 << buffer) : 4'b0000;

    if (rsp_valid != on)
      fail($sformatf("%s rsp_valid %b, expected %b", describe(request),
                     rsp_valid, on));
    if (release_buf != release_expected)
      fail($sformatf("%s release_buf %b, expected %b", describe(request),
                     release_buf, release_expected));

    // Data holds the last beat while rsp_valid is low
    if (on)
      beat = outcome_read[request] ? expected_beat(buffer, request_block[request]) : '0;
    else
      beat = last_beat;
    if (rsp_data != beat) begin
      if (on && !outcome_read[request])
        fail($sformatf("%s beat not all zero, rsp_data %h", describe(request), rsp_data));
      else
        fail($sformatf("%s rsp_data %h, expected %h", describe(request),
                       rsp_data, beat));
    end
    last_beat = rsp_data;
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  task automatic request(int buffer, int block, bit last);
    req_valid = 1'b1;
    req_chan  = buffer[1];
    req_buf   = buffer[0];
    req_block = 9'(block);
    req_last  = last;
  endtask

  task automatic idle();
    req_valid = 1'b0;
    req_chan  = 1'(next_random());
    req_buf   = 1'(next_random());
    req_block = 9'(next_random());
    req_last  = 1'(next_random());
  endtask

  function automatic int random_block();
    int unsigned draw;
    draw = next_random() % 100;
    if (draw < 12)
      case (next_random() % 5)
        0:       return 288;
        1:       return 291;
        2:       return 447;
        3:       return 448;
        default: return 511;
      endcase
    if (draw < 35)
      return BLOCKS + int'(next_random() % (512 - BLOCKS));
    if (draw < 42)
      return (next_random() % 2) ? int'(next_random() % 4) : BLOCKS - 1 - int'(next_random() % 4);
    return int'(next_random() % BLOCKS);
  endfunction

  // Directed opening: buffer 3 starts not readable
  int directed [30][4] = '{
    '{1, 0,  10, 0}, '{1, 0, 288, 0}, '{1, 0,  11, 0}, '{1, 0, 511, 1}, '{1, 0,  12, 0},
    '{1, 0, 447, 0}, '{0, 0,   0, 0}, '{0, 0,   0, 0}, '{1, 0,  13, 0}, '{1, 1, 291, 0},
    '{1, 1,  14, 0}, '{1, 2, 448, 1}, '{1, 2, 100, 0}, '{1, 1, 287, 0}, '{1, 3, 288, 0},
    '{1, 3,   5, 0}, '{1, 3, 511, 1}, '{1, 0, 447, 1}, '{1, 1, 448, 0}, '{1, 2, 101, 0},
    '{1, 0, 448, 0}, '{1, 1, 288, 1}, '{1, 1,   0, 0}, '{1, 0, 291, 0}, '{1, 0, 287, 1},
    '{1, 0, 288, 0}, '{1, 2, 291, 0}, '{1, 2,   7, 1}, '{1, 1, 511, 0}, '{1, 1,   3, 0}
  };

  task automatic step();
    @(negedge clk);
    if (cycle - 2 >= first_cycle)
      check_issue(cycle - 2);
    if (cycle - 5 >= first_cycle)
      check_response(cycle - 5);
  endtask

  task automatic record(int now);
    request_on[now]     = req_valid;
    request_buffer[now] = {req_chan, req_buf};
    request_block[now]  = int'(req_block);
    request_last[now]   = req_last;
    judge(now - 1);
  endtask

  initial begin
    #(TIMEOUT_NS);
    $display("BENCH FAIL watchdog at %0t, cycle %0d", $time, cycle);
    $finish;
  end

  initial begin
    int buffer;
    int previous;
    int toggled;

    $timeformat(-9, 1, " ns", 0);

    // Reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    first_cycle = cycle;
    last_beat   = '0;

    // One LLR set per buffer
    for (buffer = 0; buffer < 4; buffer++) begin
      set_req_valid                 = '0;
      set_req_valid[buffer / 2]     = 1'b1;
      set_req_buf[buffer / 2]       = 1'(buffer % 2);
      set_req_group[buffer / 2]     = 8'(group_of(buffer));
      llr_set[buffer]               = table_entry(group_of(buffer));
      step();
      record(cycle);
    end
    set_req_valid = '0;
    repeat (SET_CYCLES) begin
      step();
      record(cycle);
    end

    // Directed requests
    readable = 4'b0111;
    foreach (directed[line]) begin
      step();
      if (directed[line][0] != 0)
        request(directed[line][1], directed[line][2], directed[line][3] != 0);
      else
        idle();
      record(cycle);
    end

    // Random traffic, half the requests to the last buffer
    previous = 0;
    repeat (RANDOM_CYCLES) begin
      step();
      // Buffers are readable about three quarters of the time
      if (next_random() % 48 == 0) begin
        toggled           = int'(next_random() % 4);
        readable[toggled] = next_random() % 4 != 0;
      end
      if (next_random() % 100 < 85) begin
        buffer = (next_random() % 2) ? previous : int'(next_random() % 4);
        request(buffer, random_block(), next_random() % 100 < 6);
        previous = buffer;
      end else begin
        idle();
      end
      record(cycle);
    end

    repeat (DRAIN_CYCLES) begin
      step();
      idle();
      record(cycle);
    end

    // Coverage
    $display("reads in range %0d, in range not readable %0d, blocked %0d", reads_in_range,
             unreadable_in_range, blocked_requests);
    $display("beyond: readable %0d, not readable %0d, with last %0d, read next %0d", beyond_readable,
             beyond_unreadable, beyond_last, beyond_then_read);
    $display("beyond on readable buffers: 288 %0d, 291 %0d, 447 %0d, 448 %0d, 511 %0d",
             edge_blocks[0], edge_blocks[1], edge_blocks[2], edge_blocks[3], edge_blocks[4]);
    if (reads_in_range == 0 || unreadable_in_range == 0 || blocked_requests == 0 || beyond_readable == 0
        || beyond_unreadable == 0 || beyond_last == 0 || beyond_then_read == 0)
      fail("a request case was not covered");
    foreach (edge_blocks[index])
      if (edge_blocks[index] == 0)
        fail($sformatf("edge block %0d not covered", index));

    if (failures == 0)
      $display("BENCH PASS %0d cycles, %0d reads in range, %0d beyond the codeword", cycle,
               reads_in_range, beyond_readable + beyond_unreadable);
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

endmodule
