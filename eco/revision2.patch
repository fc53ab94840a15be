diff -ruN base/rtl/ahb_regs.sv src/rtl/ahb_regs.sv
--- base/rtl/ahb_regs.sv
+++ src/rtl/ahb_regs.sv
@@ -32,6 +32,7 @@
   input  logic [1:0][1:0] pages_dropped,
   input  logic [1:0]      header_error,
   input  logic            read_error,
+  input  logic            range_error,
   input  logic [1:0][3:0] buffer_state
 );
 
@@ -44,9 +45,9 @@
   localparam logic [9:0] ADDR_PAGE_COUNT   = 10'h105;
   localparam logic [9:0] ADDR_BUFFER_STATE = 10'h106;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B4C, 8'd1, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4B4C, 8'd2, 8'(LANES)};
 
-  localparam int STATUS_BITS = 5;
+  localparam int STATUS_BITS = 6;
 
   typedef enum logic [1:0] {
     HOST_IDLE  = 2'd0,
@@ -457,6 +458,7 @@
   assign status_set[2] = header_error[0];
   assign status_set[3] = header_error[1];
   assign status_set[4] = read_error;
+  assign status_set[5] = range_error;
 
   assign status_clear = bridge_state == BRIDGE_DECODE
                      && core_addr == {1'b1, ADDR_STATUS[7:0]}
diff -ruN base/rtl/kerikeri_llr.sv src/rtl/kerikeri_llr.sv
--- base/rtl/kerikeri_llr.sv
+++ src/rtl/kerikeri_llr.sv
@@ -391,6 +391,7 @@
   logic        bridge_rsp_valid;
   logic [31:0] bridge_rsp_data;
   logic        read_error;
+  logic        range_error;
 
   llr_mapper u_mapper (
     .clk              (clk),
@@ -410,6 +411,7 @@
     .read_start       (read_start),
     .release_buf      (release_buf),
     .read_error       (read_error),
+    .range_error      (range_error),
     .set_req_valid    (set_req_valid),
     .set_req_ready    (set_req_ready),
     .set_req_buf      (set_req_buf),
@@ -477,6 +479,7 @@
     .pages_dropped    (pages_dropped),
     .header_error     (header_error),
     .read_error       (read_error),
+    .range_error      (range_error),
     .buffer_state     (buffer_state)
   );
 
diff -ruN base/rtl/llr_mapper.sv src/rtl/llr_mapper.sv
--- base/rtl/llr_mapper.sv
+++ src/rtl/llr_mapper.sv
@@ -26,6 +26,7 @@
   output logic [3:0]        read_start,
   output logic [3:0]        release_buf,
   output logic              read_error,
+  output logic              range_error,
   input  logic [1:0]        set_req_valid,
   output logic [1:0]        set_req_ready,
   input  logic [1:0]        set_req_buf,
@@ -91,17 +92,27 @@
 
   logic [3:0]      capture_onehot;
   logic [3:0]      last_in_flight;
+  logic            capture_beyond;
+  logic            buffer_readable;
   logic            capture_readable;
   logic [2:0][7:0] plane_addr;
   logic [3:0][1:0] index_plane;
   logic [3:0][7:0] index_addr;
   logic [3:0]      index_used;
   logic [15:0]     bank_read;
+  logic [15:0]     bank_load;
   logic [3:0]      started;
 
   assign capture_onehot   = 4'b0001 << capture_buffer;
   assign last_in_flight   = issue_last_buffer | access_last_buffer | select_last_buffer | response_last_buffer;
-  assign capture_readable = capture_valid && |(capture_onehot & readable & ~last_in_flight);
+  assign buffer_readable  = capture_valid && |(capture_onehot & readable & ~last_in_flight);
+
+  // A block beyond the codeword (288 and up) is decided here from the
+  // capture register and not at the pins, so that the port registers and
+  // their hold stay as they are. The read enables have room for the two
+  // gates that it adds.
+  assign capture_beyond   = capture_block >= 9'd288;
+  assign capture_readable = buffer_readable && !capture_beyond;
 
   assign plane_addr[0] = {1'b0, capture_block[8:2]};
   assign plane_addr[1] = plane_addr[0] + 8'd72;
@@ -120,9 +131,14 @@
     end
   end
 
+  // The address registers load with any request for a readable buffer.
+  // An address loaded without a read is never used, and the range term
+  // then reaches the 16 read enables only.
   always_comb begin
-    for (int bank = 0; bank < 16; bank++)
-      bank_read[bank] = capture_readable && capture_onehot[bank / 4] && index_used[bank % 4];
+    for (int bank = 0; bank < 16; bank++) begin
+      bank_load[bank] = buffer_readable && capture_onehot[bank / 4] && index_used[bank % 4];
+      bank_read[bank] = bank_load[bank] && !capture_beyond;
+    end
   end
 
   logic       issue_valid;
@@ -139,6 +155,7 @@
       issue_readable    <= 1'b0;
       issue_last_buffer <= '0;
       read_error        <= 1'b0;
+      range_error       <= 1'b0;
       read_start        <= '0;
       started           <= '0;
     end else begin
@@ -146,18 +163,19 @@
       issue_valid       <= capture_valid;
       issue_readable    <= capture_readable;
       issue_last_buffer <= (capture_valid && capture_last) ? capture_onehot : 4'b0000;
-      read_error        <= capture_valid && !capture_readable;
+      read_error        <= capture_valid && !buffer_readable;
+      range_error       <= capture_valid && capture_beyond;
       read_start        <= capture_readable ? (capture_onehot & ~started) : 4'b0000;
       started           <= readable & (started | (capture_readable ? capture_onehot : 4'b0000));
     end
   end
 
   // Each bank keeps its own address register, placed near the bank. It
-  // loads only with its read, which also keeps synthesis from merging the
-  // copies of one bank index.
+  // loads only with a request for its buffer, which also keeps synthesis
+  // from merging the copies of one bank index.
   always_ff @(posedge clk) begin
     for (int bank = 0; bank < 16; bank++)
-      if (bank_read[bank])
+      if (bank_load[bank])
         bank_rd_addr[bank] <= index_addr[bank % 4];
     issue_buffer   <= capture_buffer;
     issue_rotation <= capture_block[1:0];
diff -ruN base/tb/kerikeri_llr_tb.sv src/tb/kerikeri_llr_tb.sv
--- base/tb/kerikeri_llr_tb.sv
+++ src/tb/kerikeri_llr_tb.sv
@@ -11,6 +11,7 @@
   // ------------------------------------------------------------------
 
   localparam int  BLOCKS          = 288;
+  localparam int  BLOCK_RANGE     = 512;
   localparam int  READ_LATENCY    = 5;
   localparam int  PHY_ALLOWANCE   = 8;
   localparam int  GROUPS          = 256;
@@ -54,6 +55,11 @@
   // The buffer bit of a descriptor is the block's own choice
   localparam logic [31:0] DESCRIPTOR_MASK = 32'hFDFF_FFFF;
 
+  localparam logic [7:0]  ID_VERSION     = 8'd2;
+  localparam logic [31:0] STATUS_MASK    = 32'h0000_003F;
+  localparam logic [31:0] READ_ERROR     = 32'h0000_0010;
+  localparam logic [31:0] BEYOND_ERROR   = 32'h0000_0020;
+
   localparam logic [1:0]  STATE_FREE     = 2'd0;
   localparam logic [1:0]  STATE_FILLING  = 2'd1;
   localparam logic [1:0]  STATE_READY    = 2'd2;
@@ -390,6 +396,7 @@
   // The core logic leaves reset four edges after the pin rises, so a
   // request is first accepted at the fifth edge (core_live).
   int unsigned core_edge       = 0;
+  real         core_edge_time  = 0.0;
   int          core_high_edges = 0;
   int          core_low_edges  = 0;
   bit          core_live       = 1'b0;
@@ -427,7 +434,10 @@
     logic [255:0] expected;
     if (due.zero) begin
       zero_beats++;
-      if (llr_rsp_data != '0) begin
+      if (llr_rsp_data != '0 && due.block >= BLOCKS) begin
+        fail($sformatf("beat of a request beyond the codeword (channel %0d block %0d) is %h, not zero", due.channel,
+                       due.block, llr_rsp_data));
+      end else if (llr_rsp_data != '0) begin
         fail($sformatf("beat of an unreadable request (channel %0d block %0d) is not zero", due.channel, due.block));
       end
       return;
@@ -519,6 +529,7 @@
   always @(posedge core_clk) begin
     expectation_t due;
     core_edge++;
+    core_edge_time = $realtime;
     if (core_rst_n) begin
       core_high_edges++;
       core_low_edges = 0;
@@ -591,19 +602,111 @@
   int            cw_ready_mode = 1;
   int            pages_read    [2]   = '{0, 0};
 
+  // Requests beyond the codeword, mixed into the reads at beyond_rate
+  // percent of the read cycles. Without beyond_anywhere they name only
+  // readable buffers, so that they set STATUS[5] and never STATUS[4].
+  int            beyond_rate      = 0;
+  bit            beyond_anywhere  = 1'b0;
+  bit            beyond_seen      = 1'b0;
+  longint        beyond_requests  = 0;
+  int            beyond_blocks    [5] = '{288, 291, 447, 448, 511};
+  int unsigned   blocked_until    [2][2];
+
   function automatic bit reads_idle();
     return job_queue.size() == 0 && !slot_busy[0] && !slot_busy[1] && special_queue.size() == 0;
   endfunction
 
+  function automatic bit buffer_blocked(int channel, int buffer);
+    return core_edge <= blocked_until[channel][buffer];
+  endfunction
+
+  // Beats of blocked buffers and of blocks beyond the codeword are zero
   function automatic void issue_request(read_request_t request);
     llr_req_valid   = 1'b1;
     llr_req_chan    = request.channel[0];
     llr_req_buf     = request.buffer[0];
     llr_req_block   = 9'(request.block);
     llr_req_last    = request.last;
-    request_zero    = request.zero;
+    request_zero    = request.zero || request.block >= BLOCKS || buffer_blocked(request.channel, request.buffer);
     request_channel = request.channel;
     request_key     = request.key;
+    if (request.in_reset) begin
+      return;
+    end
+
+    // Blocked for the next four cycles
+    if (request.last) begin
+      blocked_until[request.channel][request.buffer] = core_edge + 4;
+    end
+
+    if (request.block >= BLOCKS) begin
+      beyond_seen = 1'b1;
+      beyond_requests++;
+    end
+  endfunction
+
+  function automatic int beyond_block();
+    if ($urandom_range(3) != 0) begin
+      return beyond_blocks[$urandom_range($size(beyond_blocks) - 1)];
+    end
+    return $urandom_range(BLOCK_RANGE - 1, BLOCKS);
+  endfunction
+
+  // An in-range read of the same buffer may go right before or after, so
+  // only buffers being read by a slot are given one.
+  function automatic bit inject_beyond();
+    read_job_t     candidates [$];
+    int            slot_candidates;
+    int            pick;
+    read_job_t     target;
+    read_request_t request;
+    read_request_t neighbour;
+
+    for (int index = 0; index < 2; index++) begin
+      if (slot_busy[index] && !reader_hold[slot[index].channel]
+          && !buffer_blocked(slot[index].channel, slot[index].buffer)) begin
+        candidates.push_back(slot[index]);
+      end
+    end
+    slot_candidates = candidates.size();
+    foreach (job_queue[index]) begin
+      if (!buffer_blocked(job_queue[index].channel, job_queue[index].buffer)) begin
+        candidates.push_back(job_queue[index]);
+      end
+    end
+
+    request = '{channel: $urandom_range(1), buffer: $urandom_range(1), block: beyond_block(),
+                last: $urandom_range(2) == 0, zero: 1'b1, key: 0, in_reset: 1'b0};
+    if (beyond_anywhere && (candidates.size() == 0 || $urandom_range(2) == 0)) begin
+      issue_request(request);
+      return 1'b1;
+    end
+    if (candidates.size() == 0) begin
+      return 1'b0;
+    end
+    pick            = $urandom_range(candidates.size() - 1);
+    target          = candidates[pick];
+    request.channel = target.channel;
+    request.buffer  = target.buffer;
+    if (pick >= slot_candidates || request.last || $urandom_range(2) != 0) begin
+      issue_request(request);
+      return 1'b1;
+    end
+
+    // Neighbouring in-range read, block 287 next to block 288
+    neighbour = '{channel: target.channel, buffer: target.buffer, block: $urandom_range(BLOCKS - 1), last: 1'b0,
+                  zero: 1'b0, key: target.key, in_reset: 1'b0};
+    if (request.block == BLOCKS) begin
+      neighbour.block = BLOCKS - 1;
+    end
+    if ($urandom_range(1) == 0) begin
+      issue_request(neighbour);
+      special_queue.push_back(request);
+    end else begin
+      issue_request(request);
+      special_queue.push_back(neighbour);
+    end
+    return 1'b1;
   endfunction
 
   function automatic void fill_slots();
@@ -656,11 +759,15 @@
 
     // Round robin over the two buffers being read
     fill_slots();
+    if (beyond_rate != 0 && $urandom_range(99) < beyond_rate && inject_beyond()) begin
+      return;
+    end
     chosen = -1;
     for (int step = 0; step < 2; step++) begin
       int index;
       index = (slot_turn + step) % 2;
-      if (slot_busy[index] && !reader_hold[slot[index].channel]) begin
+      if (slot_busy[index] && !reader_hold[slot[index].channel]
+          && !buffer_blocked(slot[index].channel, slot[index].buffer)) begin
         chosen = index;
         break;
       end
@@ -715,7 +822,8 @@
   function automatic void forget_core_state();
     job_queue.delete();
     special_queue.delete();
-    slot_busy = '{1'b0, 1'b0};
+    slot_busy   = '{1'b0, 1'b0};
+    beyond_seen = 1'b0;
     for (int channel = 0; channel < 2; channel++) begin
       expected_pages[channel].delete();
       reader_hold[channel] = 1'b0;
@@ -723,6 +831,7 @@
       for (int buffer = 0; buffer < 2; buffer++) begin
         buffer_held[channel][buffer]    = 1'b0;
         buffer_preread[channel][buffer] = 1'b0;
+        blocked_until[channel][buffer]  = 0;
       end
     end
   endfunction
@@ -749,6 +858,27 @@
                               zero: 1'b1, key: 0, in_reset: 1'b0});
   endfunction
 
+  // Requests issued back to back, one a cycle, in the order queued
+  function automatic void queue_read(int channel, int buffer, int block, bit last, bit zero, int key = 0);
+    special_queue.push_back('{channel: channel, buffer: buffer, block: block, last: last, zero: zero, key: key,
+                              in_reset: 1'b0});
+  endfunction
+
+  longint beyond_mark = 0;
+
+  function automatic void beyond_start(int rate, bit anywhere);
+    beyond_rate     = rate;
+    beyond_anywhere = anywhere;
+    beyond_mark     = beyond_requests;
+  endfunction
+
+  function automatic void beyond_stop(string what);
+    beyond_rate = 0;
+    if (beyond_requests == beyond_mark) begin
+      fail($sformatf("%s: no read beyond the codeword was made", what));
+    end
+  endfunction
+
   // ------------------------------------------------------------------
   // PHY models
   // ------------------------------------------------------------------
@@ -1146,6 +1276,41 @@
     fail($sformatf("irq is not %0d %s", level, reason));
   endtask
 
+  task automatic expect_irq_low(int cycles, string reason);
+    repeat (cycles) begin
+      @(posedge hclk);
+      if (irq) begin
+        fail($sformatf("irq is high %s", reason));
+        return;
+      end
+    end
+  endtask
+
+  // The status bit is taken to be set by the time of the beat, and irq
+  // must follow it within four hclk cycles.
+  task automatic expect_irq_timed(int channel, int buffer, int block, string reason);
+    real limit;
+    if (irq) begin
+      fail($sformatf("irq is already high before the request %s", reason));
+      return;
+    end
+    queue_read(channel, buffer, block, 1'b0, 1'b1);
+    while (special_queue.size() != 0) begin
+      @(posedge core_clk);
+    end
+    limit = $realtime + READ_LATENCY * core_period + 4.0 * AHB_PERIOD;
+    forever begin
+      @(posedge hclk);
+      if (irq) begin
+        return;
+      end
+      if ($realtime > limit) begin
+        fail($sformatf("irq did not rise within four hclk cycles of the beat %s", reason));
+        return;
+      end
+    end
+  endtask
+
   function automatic logic [31:0] buffer_state_word(logic [1:0] states [2][2]);
     logic [31:0] word;
     word = '0;
@@ -1175,6 +1340,13 @@
     repeat (cycles) @(posedge core_clk);
   endtask
 
+  task automatic wait_specials();
+    while (special_queue.size() != 0) begin
+      @(posedge core_clk);
+    end
+    wait_core(READ_LATENCY + 5);
+  endtask
+
   task automatic wait_drained(real limit_us, string what);
     real limit;
     limit = $realtime + limit_us * 1000.0;
@@ -1286,7 +1458,7 @@
   // The request in the last cycle of reset must go unanswered, and the
   // one in the first cycle after it gets a zero beat, since every buffer
   // is free.
-  task automatic pulse_core_reset(int cycles);
+  task automatic pulse_core_reset(int cycles, int first_block, bit first_last);
     @(posedge core_clk);
     #(EAST_DELAY);
     core_rst_n = 1'b0;
@@ -1297,7 +1469,8 @@
       flush_armed[channel]   = 1'b0;
     end
     special_queue.push_back('{channel: 0, buffer: 1, block: 17, last: 1'b1, zero: 1'b1, key: 0, in_reset: 1'b1});
-    special_queue.push_back('{channel: 1, buffer: 0, block: 3, last: 1'b0, zero: 1'b1, key: 0, in_reset: 1'b0});
+    special_queue.push_back('{channel: 1, buffer: 0, block: first_block, last: first_last, zero: 1'b1, key: 0,
+                              in_reset: 1'b0});
     repeat (cycles) @(posedge core_clk);
     #(EAST_DELAY);
     core_rst_n = 1'b1;
@@ -1355,6 +1528,41 @@
     return 0;
   endfunction
 
+  // The channel's job, paused before its last block, ends here with a
+  // readable llr_req_last in cycle c. The request for the same buffer in
+  // cycle c+5 is judged in cycle c+6, when the buffer is already free.
+  task automatic read_after_release(int channel, int block, logic [31:0] status, string what);
+    int        position;
+    read_job_t job;
+
+    position = -1;
+    foreach (job_queue[index]) begin
+      if (job_queue[index].channel == channel && job_queue[index].paused) begin
+        position = index;
+      end
+    end
+    if (position < 0 || job_queue[position].issued != BLOCKS - 1) begin
+      fail($sformatf("%s: no job of channel %0d waits before its last block", what, channel));
+      return;
+    end
+    job = job_queue[position];
+    job_queue.delete(position);
+    register_write(STATUS_ADDRESS, STATUS_MASK);
+
+    // Cycles c and c+5
+    @(posedge core_clk);
+    queue_read(channel, job.buffer, (job.offset + job.issued * job.stride) % BLOCKS, 1'b1, 1'b0, job.key);
+    repeat (READ_LATENCY) @(posedge core_clk);
+    queue_read(channel, job.buffer, block, 1'b0, 1'b1);
+    buffer_held[channel][job.buffer]    = 1'b0;
+    buffer_covered[channel][job.buffer] = 1'b1;
+    pages_read[channel]++;
+    wait_specials();
+
+    register_check(STATUS_ADDRESS, status, STATUS_MASK, what);
+    register_write(STATUS_ADDRESS, STATUS_MASK);
+  endtask
+
   // ------------------------------------------------------------------
   // Test: registers, table and basic pages
   // ------------------------------------------------------------------
@@ -1362,22 +1570,24 @@
   task automatic test_basic();
     logic [31:0] value;
     logic [1:0]  states [2][2];
+    logic [31:0] status_value;
     int          buffer;
+    int          key;
     int          group;
     logic [31:0] expected_words [13];
-    logic [31:0] read_masks     [13] = '{'1, '1, 32'h1F, '1, 32'h1F, '1, '1, '1, '1, '1, '1, 32'h1F, '1};
+    logic [31:0] read_masks     [13] = '{'1, '1, STATUS_MASK, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1};
 
     load_scenario("basic");
     power_up();
 
     // Reset values
     register_read(ID_ADDRESS, value);
-    if (value[31:16] != 16'h4B4C || value[15:8] != 8'd1 || value[7:0] < 8'd3 || value[7:0] > 8'd6) begin
+    if (value[31:16] != 16'h4B4C || value[15:8] != ID_VERSION || value[7:0] < 8'd3 || value[7:0] > 8'd6) begin
       fail($sformatf("ID reads %h", value));
     end
     register_check({ID_ADDRESS[11:2], 2'b10}, value, '1, "ID at an unaligned address");
-    register_check(STATUS_ADDRESS, '0, 32'h1F, "STATUS after reset");
-    register_check(IRQ_ENABLE_ADDRESS, '0, 32'h1F, "IRQ_ENABLE after reset");
+    register_check(STATUS_ADDRESS, '0, STATUS_MASK, "STATUS after reset");
+    register_check(IRQ_ENABLE_ADDRESS, '0, '1, "IRQ_ENABLE after reset");
     counters_check(0, 0, 0, 0, 0, 0);
     all_buffers_free("after reset");
     if (irq) begin
@@ -1394,7 +1604,7 @@
     expect_bus_error(1'b1, 12'h41C, HSIZE_WORD, "write of an unmapped address");
     expect_bus_error(1'b0, 12'h800, HSIZE_WORD, "read of an unmapped address");
     expect_bus_error(1'b1, 12'hFFC, HSIZE_WORD, "write of an unmapped address");
-    register_check(IRQ_ENABLE_ADDRESS, '0, 32'h1F, "IRQ_ENABLE after a halfword write");
+    register_check(IRQ_ENABLE_ADDRESS, '0, '1, "IRQ_ENABLE after a halfword write");
 
     // Read-only registers ignore writes
     register_write(ID_ADDRESS, 32'h0);
@@ -1406,9 +1616,9 @@
 
     // Enable register
     register_write(IRQ_ENABLE_ADDRESS, 32'h0000_0015);
-    register_check(IRQ_ENABLE_ADDRESS, 32'h15, 32'h1F, "IRQ_ENABLE");
+    register_check(IRQ_ENABLE_ADDRESS, 32'h15, '1, "IRQ_ENABLE");
     register_write(IRQ_ENABLE_ADDRESS, 32'h0000_000A);
-    register_check(IRQ_ENABLE_ADDRESS, 32'h0A, 32'h1F, "IRQ_ENABLE");
+    register_check(IRQ_ENABLE_ADDRESS, 32'h0A, '1, "IRQ_ENABLE");
 
     // LLR table, loaded back to back and read back
     table_load();
@@ -1453,17 +1663,50 @@
       end
     end
     wait_core(20);
-    register_check(STATUS_ADDRESS, 32'h10, 32'h1F, "STATUS after reads of free buffers");
+    register_check(STATUS_ADDRESS, 32'h10, STATUS_MASK, "STATUS after reads of free buffers");
     if (irq) begin
       fail("irq is high with STATUS[4] disabled");
     end
     register_write(IRQ_ENABLE_ADDRESS, 32'h10);
     expect_irq(1'b1, "with STATUS[4] enabled");
     register_write(STATUS_ADDRESS, 32'h0F);
-    register_check(STATUS_ADDRESS, 32'h10, 32'h1F, "STATUS after clearing other bits");
+    register_check(STATUS_ADDRESS, 32'h10, STATUS_MASK, "STATUS after clearing other bits");
     register_write(STATUS_ADDRESS, 32'h10);
     expect_irq(1'b0, "after STATUS[4] was cleared");
-    register_check(STATUS_ADDRESS, 32'h00, 32'h1F, "STATUS after clearing");
+    register_check(STATUS_ADDRESS, 32'h00, STATUS_MASK, "STATUS after clearing");
+
+    // Beyond the codeword on a free buffer, both error bits
+    register_write(IRQ_ENABLE_ADDRESS, 32'h1F);
+    queue_read(1, 0, 511, 1'b1, 1'b1);
+    wait_specials();
+    register_check(STATUS_ADDRESS, READ_ERROR | BEYOND_ERROR, STATUS_MASK,
+                   "STATUS after a read beyond the codeword of a free buffer");
+    expect_irq(1'b1, "with STATUS[4] enabled");
+    register_write(STATUS_ADDRESS, READ_ERROR);
+    register_check(STATUS_ADDRESS, BEYOND_ERROR, STATUS_MASK, "STATUS after clearing bit 4");
+    expect_irq(1'b0, "after STATUS[4] was cleared");
+    expect_irq_low(12, "with STATUS[5] set and not enabled");
+
+    // Zero in bit 5 and ones in bits 31:6 change nothing
+    register_read(STATUS_ADDRESS, status_value);
+    register_write(STATUS_ADDRESS, ~BEYOND_ERROR);
+    register_check(STATUS_ADDRESS, status_value, '1, "STATUS after a write of zero to bit 5 and ones to bits 31:6");
+
+    // Bits 31:6 of IRQ_ENABLE read zero
+    register_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFE0);
+    register_check(IRQ_ENABLE_ADDRESS, BEYOND_ERROR, '1, "IRQ_ENABLE after a write of ones to bits 31:5");
+    expect_irq(1'b1, "with STATUS[5] enabled");
+    register_write(STATUS_ADDRESS, BEYOND_ERROR);
+    expect_irq(1'b0, "after STATUS[5] was cleared");
+    register_check(STATUS_ADDRESS, 32'h00, STATUS_MASK, "STATUS after clearing bit 5");
+
+    // irq from STATUS[5] alone, timed from the request
+    expect_irq_timed(0, 1, 448, "beyond the codeword with only STATUS[5] enabled");
+    register_check(STATUS_ADDRESS, READ_ERROR | BEYOND_ERROR, STATUS_MASK,
+                   "STATUS after a read beyond the codeword of a free buffer");
+    register_write(STATUS_ADDRESS, STATUS_MASK);
+    expect_irq(1'b0, "after STATUS was cleared");
+    register_write(IRQ_ENABLE_ADDRESS, 32'h10);
 
     // One page on channel 0, its buffer checked ready, reading and free
     reader_hold[0]   = 1'b1;
@@ -1476,12 +1719,16 @@
     end
     read_free_buffer(0, 0);
     read_free_buffer(0, 1);
+    queue_read(0, 0, 291, 1'b0, 1'b1);
+    queue_read(0, 1, 447, 1'b1, 1'b1);
     wait_accepted(0, 1, 10.0, "first page");
     wait_core(10);
     buffer = -1;
+    key    = 0;
     foreach (job_queue[index]) begin
       if (job_queue[index].channel == 0) begin
         buffer = job_queue[index].buffer;
+        key    = job_queue[index].key;
       end
     end
     if (buffer < 0) begin
@@ -1491,8 +1738,51 @@
     states = '{'{STATE_FREE, STATE_FREE}, '{STATE_FREE, STATE_FREE}};
     states[0][buffer] = STATE_READY;
     register_check(BUFFER_STATE_ADDRESS, buffer_state_word(states), 32'hFF, "BUFFER_STATE with a page ready");
-    register_check(STATUS_ADDRESS, 32'h10, 32'h1F, "STATUS after reads of a filling buffer");
-    register_write(STATUS_ADDRESS, 32'h10);
+    register_check(STATUS_ADDRESS, READ_ERROR | BEYOND_ERROR, STATUS_MASK, "STATUS after reads of a filling buffer");
+    register_write(STATUS_ADDRESS, STATUS_MASK);
+
+    // Beyond the codeword on the ready buffer, which stays ready and sets
+    // STATUS[5] alone. The page's LLR set must map index 0 to a nonzero
+    // value, so that a bank read for these blocks gives a nonzero beat.
+    if (table_memory[descriptor_group(0, key)][3:0] == 4'h0) begin
+      fail("the first page's LLR set maps index 0 to zero, which could hide bank reads beyond the codeword");
+    end
+    queue_read(0, buffer, 288, 1'b0, 1'b1);
+    queue_read(0, buffer, 511, 1'b0, 1'b1);
+    queue_read(0, buffer, 447, 1'b0, 1'b1);
+    queue_read(0, buffer, 291, 1'b1, 1'b1);
+    wait_specials();
+    register_check(BUFFER_STATE_ADDRESS, buffer_state_word(states), 32'hFF,
+                   "BUFFER_STATE after reads beyond the codeword of a ready buffer");
+    register_check(STATUS_ADDRESS, BEYOND_ERROR, STATUS_MASK,
+                   "STATUS after reads beyond the codeword of a ready buffer");
+    register_write(STATUS_ADDRESS, BEYOND_ERROR);
+
+    // Blocked for four cycles by llr_req_last beyond the codeword, then
+    // read again with data
+    queue_read(0, buffer, 448, 1'b1, 1'b1);
+    queue_read(0, buffer, 287, 1'b0, 1'b1);
+    queue_read(1, 0, 5, 1'b0, 1'b1);
+    queue_read(0, buffer, 288, 1'b0, 1'b1);
+    queue_read(0, buffer, 0, 1'b0, 1'b1);
+    queue_read(0, buffer, 287, 1'b0, 1'b0, key);
+    queue_read(0, buffer, 288, 1'b0, 1'b1);
+    queue_read(0, buffer, 287, 1'b0, 1'b0, key);
+    queue_read(0, buffer, 511, 1'b1, 1'b1);
+    queue_read(0, 1 - buffer, 291, 1'b0, 1'b1);
+    queue_read(1, 1, 447, 1'b0, 1'b1);
+    queue_read(0, 1 - buffer, 3, 1'b0, 1'b1);
+    queue_read(1, 0, 511, 1'b0, 1'b1);
+    queue_read(0, buffer, 100, 1'b0, 1'b0, key);
+    queue_read(0, buffer, 448, 1'b0, 1'b1);
+    queue_read(0, buffer, 101, 1'b0, 1'b0, key);
+    wait_specials();
+    states[0][buffer] = STATE_READING;
+    register_check(BUFFER_STATE_ADDRESS, buffer_state_word(states), 32'hFF,
+                   "BUFFER_STATE after reads around llr_req_last beyond the codeword");
+    register_check(STATUS_ADDRESS, READ_ERROR | BEYOND_ERROR, STATUS_MASK,
+                   "STATUS after reads blocked by llr_req_last beyond the codeword");
+    register_write(STATUS_ADDRESS, STATUS_MASK);
 
     // A table write to the page's group must not change the page's LLRs
     group = int'(descriptor_group(0, 0));
@@ -1504,17 +1794,39 @@
     wait_core(10);
     states[0][buffer] = STATE_READING;
     register_check(BUFFER_STATE_ADDRESS, buffer_state_word(states), 32'hFF, "BUFFER_STATE while reading");
+
+    // In-range read five cycles after the page's release
+    foreach (job_queue[index]) begin
+      job_queue[index].pause_at = BLOCKS - 1;
+    end
     resume_reads(0);
+    while (!reads_paused(0)) begin
+      @(posedge core_clk);
+    end
+    read_after_release(0, BLOCKS - 1, READ_ERROR, "STATUS after an in-range read five cycles after a release");
     wait_drained(10.0, "first page");
     all_buffers_free("after the first page");
     register_write(12'(4 * group), table_memory[group]);
 
+    // Read beyond the codeword five cycles after the release of page 1
+    next_pause_at[0] = BLOCKS - 1;
+    send_page(0, 1);
+    wait_accepted(0, 2, 10.0, "second page");
+    while (!reads_paused(0)) begin
+      @(posedge core_clk);
+    end
+    read_after_release(0, 300, READ_ERROR | BEYOND_ERROR,
+                       "STATUS after a read beyond the codeword five cycles after a release");
+    wait_drained(10.0, "second page");
+    all_buffers_free("after the second page");
+
     // Every page on both channels, with idle cycles and cw_ready toggling
+    beyond_start(3, 1'b1);
     probe_after_last = 1'b1;
     reader_gap       = 20;
     cw_ready_mode    = 2;
     phy_gap          = '{0, 35};
-    for (int page = 1; page <= page_first[0].size(); page++) begin
+    for (int page = 2; page <= page_first[0].size(); page++) begin
       send_page(0, page);
     end
     for (int page = 0; page < page_first[1].size(); page++) begin
@@ -1525,11 +1837,12 @@
     table_check();
     table_check();
     wait_drained(60.0, "basic pages");
+    beyond_stop("basic pages");
 
     coverage_check();
     counters_check(page_first[0].size() + 1, page_first[1].size(), 0, 0, 0, 0);
     all_buffers_free("at the end");
-    register_check(STATUS_ADDRESS, 32'h10, 32'h1F, "STATUS after reads just after a release");
+    register_check(STATUS_ADDRESS, READ_ERROR | BEYOND_ERROR, STATUS_MASK, "STATUS after reads just after a release");
     expect_irq(1'b1, "after reads just after a release");
     test_mode_hold();
   endtask
@@ -1600,11 +1913,13 @@
 
     reader_gap    = 10;
     cw_ready_mode = 1;
+    beyond_start(2, 1'b0);
     if (gaps) begin
       phy_gap       = '{30, 20};
       reader_gap    = 40;
       cw_ready_mode = 2;
       next_pause_at = '{1, 1};
+      beyond_start(4, 1'b0);
     end
     send_stream(0);
     send_stream(1);
@@ -1622,6 +1937,7 @@
       end
     end
     wait_drained(100.0, "errors");
+    beyond_stop("errors");
 
     // Almost-full during words outside a page
     for (int channel = 0; channel < 2; channel++) begin
@@ -1633,11 +1949,18 @@
     note($sformatf("words outside a page %0d and %0d", stray_words[0], stray_words[1]));
 
     counters_check(descriptor_count[0], descriptor_count[1], 0, 0, header_errors[0], header_errors[1]);
-    register_check(STATUS_ADDRESS, 32'((header_errors[1] != 0) << 3 | (header_errors[0] != 0) << 2), 32'h1F,
-                   "STATUS after malformed pages");
+    register_check(STATUS_ADDRESS, BEYOND_ERROR | 32'((header_errors[1] != 0) << 3 | (header_errors[0] != 0) << 2),
+                   STATUS_MASK, "STATUS after malformed pages and reads beyond the codeword");
     expect_irq(header_errors[0] != 0 || header_errors[1] != 0, "after header errors");
     register_write(STATUS_ADDRESS, 32'h0C);
     expect_irq(1'b0, "after STATUS was cleared");
+
+    // STATUS[5] stays until a one is written to it
+    register_check(STATUS_ADDRESS, BEYOND_ERROR, STATUS_MASK, "STATUS after clearing bits 2 and 3");
+    register_write(IRQ_ENABLE_ADDRESS, 32'h2C);
+    expect_irq(1'b1, "with STATUS[5] enabled");
+    register_write(STATUS_ADDRESS, BEYOND_ERROR);
+    expect_irq(1'b0, "after STATUS[5] was cleared");
     all_buffers_free("at the end");
     note($sformatf("header errors %0d and %0d, descriptors %0d and %0d", header_errors[0], header_errors[1],
                    descriptor_count[0], descriptor_count[1]));
@@ -1659,6 +1982,7 @@
     power_up();
     table_load();
     probe_after_last = 1'b1;
+    beyond_start(4, 1'b1);
 
     // Both buffers of both channels ready, the next header waiting
     cw_ready_mode = 0;
@@ -1719,16 +2043,112 @@
     wait_accepted(other, 3, 10.0, "release with a header waiting");
     reader_hold[channel] = 1'b0;
     wait_drained(40.0, "back-pressure");
+    beyond_stop("back-pressure");
     counters_check(4, 4, 0, 0, 0, 0);
     all_buffers_free("at the end");
+    register_check(STATUS_ADDRESS, READ_ERROR | BEYOND_ERROR, STATUS_MASK, "STATUS at the end");
   endtask
 
   // ------------------------------------------------------------------
   // Test: read port
   // ------------------------------------------------------------------
 
+  // Each table write starts at an hclk edge, and the last read that frees
+  // a buffer follows it by meeting_delay core cycles. With meeting_early
+  // set, that hclk edge lies under half a period before a core edge.
+  localparam int MEETINGS = 6;
+
+  int meeting_delay [MEETINGS] = '{1, 1, 2, 2, 3, 3};
+  bit meeting_early [MEETINGS] = '{1, 0, 1, 0, 1, 0};
+
+  // The channel holds a page paused before its last block in one buffer
+  // and a later page in the other, and its next header waits. The last
+  // read, in cycle c, frees its buffer in cycle c+6, so the header claims
+  // it then and fetches its LLR set in cycle c+7. A table write reaches
+  // the table about nine core cycles after its first hclk edge, so with a
+  // delay near two the two requests meet.
+  task automatic write_at_fetch(int channel, int pages, int delay, bit early, int group, bit pause_next);
+    int          position;
+    read_job_t   job;
+    logic [7:0]  fetch_group;
+    logic [31:0] value;
+    real         lag;
+    string       what;
+
+    wait_accepted(channel, pages, 10.0, "table write at a set fetch");
+    wait_stalled(channel, 10.0, "table write at a set fetch");
+    position = -1;
+    while (position < 0) begin
+      foreach (job_queue[index]) begin
+        if (job_queue[index].channel == channel && job_queue[index].paused
+            && job_queue[index].issued == BLOCKS - 1) begin
+          position = index;
+        end
+      end
+      if (position < 0) begin
+        @(posedge core_clk);
+      end
+    end
+    if (expected_pages[channel].size() != 1) begin
+      fail($sformatf("channel %0d expects %0d pages, not only the waiting one", channel,
+                     expected_pages[channel].size()));
+      return;
+    end
+    job         = job_queue[position];
+    fetch_group = descriptor_group(channel, expected_pages[channel][0]);
+    value       = ~table_memory[fetch_group];
+    job_queue.delete(position);
+
+    // First hclk edge at the wanted lag
+    do begin
+      @(posedge hclk);
+      lag = core_edge_time + core_period - $realtime;
+    end while ((lag < core_period / 2.0) != early);
+    what = $sformatf("table write to group %0d at the set fetch of channel %0d group %0d (delay %0d, lag %0.2f ns)",
+                     group, channel, fetch_group, delay, lag);
+
+    // Write and release
+    ahb_list.delete();
+    ahb_list.push_back(transfer(1'b1, 12'(4 * group), value));
+    fork
+      ahb_run(1'b1);
+      begin
+        repeat (delay) @(posedge core_clk);
+        queue_read(channel, job.buffer, (job.offset + job.issued * job.stride) % BLOCKS, 1'b1, 1'b0, job.key);
+      end
+    join
+    if (!ahb_list[0].done || ahb_list[0].error) begin
+      fail({what, ": answered with ERROR"});
+    end
+    buffer_held[channel][job.buffer]    = 1'b0;
+    buffer_covered[channel][job.buffer] = 1'b1;
+    pages_read[channel]++;
+    if (pause_next) begin
+      next_pause_at[channel] = BLOCKS - 1;
+    end
+
+    // The write lands at its own group and the fetched group is unchanged
+    ahb_list.delete();
+    ahb_list.push_back(transfer(1'b0, 12'(4 * group), '0));
+    ahb_list.push_back(transfer(1'b0, 12'(4 * fetch_group), '0));
+    ahb_run();
+    if (!ahb_list[0].done || ahb_list[0].error || !ahb_list[1].done || ahb_list[1].error) begin
+      fail({what, ": read back with ERROR"});
+    end
+    if (ahb_list[0].data != value) begin
+      fail($sformatf("%s: group %0d reads %h, expected %h", what, group, ahb_list[0].data, value));
+    end
+    if (ahb_list[1].data != table_memory[fetch_group]) begin
+      fail($sformatf("%s: group %0d reads %h, expected %h", what, fetch_group, ahb_list[1].data,
+                     table_memory[fetch_group]));
+    end
+    table_memory[group] = value;
+  endtask
+
   task automatic test_readport();
     logic [1:0] states [2][2];
+    int         pages_before [2];
+    int         group;
 
     load_scenario("basic");
     power_up();
@@ -1745,12 +2165,13 @@
       end
     end
     wait_core(20);
-    register_check(STATUS_ADDRESS, 32'h10, 32'h1F, "STATUS after reads of free buffers");
+    register_check(STATUS_ADDRESS, 32'h10, STATUS_MASK, "STATUS after reads of free buffers");
     expect_irq(1'b1, "after reads of free buffers");
     register_write(STATUS_ADDRESS, 32'h10);
     expect_irq(1'b0, "after STATUS was cleared");
 
     // Both buffers taken and unread, so the third header waits
+    beyond_start(4, 1'b1);
     reader_hold = '{1'b1, 1'b1};
     for (int channel = 0; channel < 2; channel++) begin
       for (int page = 0; page < page_first[channel].size(); page++) begin
@@ -1767,6 +2188,7 @@
     // Each release hands its buffer to the waiting header
     reader_hold = '{1'b0, 1'b0};
     wait_drained(40.0, "read port");
+    beyond_stop("read port");
     coverage_check();
     counters_check(page_first[0].size(), page_first[1].size(), 0, 0, 0, 0);
     all_buffers_free("after every page was read");
@@ -1779,7 +2201,42 @@
       end
     end
     wait_core(20);
-    register_check(STATUS_ADDRESS, 32'h10, 32'h1F, "STATUS after reads of released buffers");
+    register_check(STATUS_ADDRESS, READ_ERROR | BEYOND_ERROR, STATUS_MASK, "STATUS after reads of released buffers");
+
+    // Table writes meet the LLR-set fetches of waiting headers. Each write
+    // goes to a group that no page uses, so a write steered to the fetched
+    // group changes both entries.
+    phy_gap     = '{0, 0};
+    reader_hold = '{1'b1, 1'b1};
+    for (int channel = 0; channel < 2; channel++) begin
+      pages_before[channel] = accepted[channel];
+      for (int page = 0; page < MEETINGS / 2 + 2; page++) begin
+        send_page(channel, page);
+      end
+    end
+    for (int channel = 0; channel < 2; channel++) begin
+      wait_accepted(channel, pages_before[channel] + 2, 10.0, "table writes at set fetches");
+    end
+    foreach (job_queue[index]) begin
+      job_queue[index].pause_at = BLOCKS - 1;
+    end
+    reader_hold = '{1'b0, 1'b0};
+    group       = GROUPS;
+    for (int meeting = 0; meeting < MEETINGS; meeting++) begin
+      group = unused_group(group);
+      write_at_fetch(meeting % 2, pages_before[meeting % 2] + 2 + meeting / 2, meeting_delay[meeting],
+                     meeting_early[meeting], group, meeting < MEETINGS - 2);
+    end
+
+    // Last pages read in full
+    for (int channel = 0; channel < 2; channel++) begin
+      while (!reads_paused(channel)) begin
+        @(posedge core_clk);
+      end
+      resume_reads(channel);
+    end
+    wait_drained(10.0, "table writes at set fetches");
+    all_buffers_free("after the table writes at set fetches");
   endtask
 
   // ------------------------------------------------------------------
@@ -1825,7 +2282,7 @@
     wait_flush_done(channel, 300.0, "channel reset");
     wait_accepted(channel, 2, 10.0, "page after the channel reset");
     register_check(DROP_COUNT_ADDRESS, 32'(1 << (16 * channel)), '1, "DROP_COUNT after a channel reset");
-    register_check(STATUS_ADDRESS, 32'(1 << channel), 32'h1F, "STATUS after a channel reset");
+    register_check(STATUS_ADDRESS, 32'(1 << channel), STATUS_MASK, "STATUS after a channel reset");
     expect_irq(1'b1, "after a dropped page");
     register_write(STATUS_ADDRESS, 32'(1 << channel));
     expect_irq(1'b0, "after STATUS was cleared");
@@ -1850,7 +2307,7 @@
       fail("ready buffers were not kept through a channel reset");
     end
     register_check(DROP_COUNT_ADDRESS, 32'(2 << (16 * channel)), '1, "DROP_COUNT after a stalled channel reset");
-    register_check(STATUS_ADDRESS, 32'(1 << channel), 32'h1F, "STATUS after a stalled channel reset");
+    register_check(STATUS_ADDRESS, 32'(1 << channel), STATUS_MASK, "STATUS after a stalled channel reset");
     expect_irq(1'b1, "after a page dropped while stalled");
     cw_ready_mode = 1;
     wait_drained(40.0, "channel reset");
@@ -1868,6 +2325,7 @@
       counters_check(12, 7, 0, 6, 0, 0);
     end
     all_buffers_free("at the end");
+    register_check(STATUS_ADDRESS, '0, STATUS_MASK, "STATUS at the end");
   endtask
 
   // The slow page is complete at the pins while its last segments still
@@ -1911,7 +2369,7 @@
     wait_accepted(channel, mark + 1, 10.0, "page after a reset with two pages");
     register_check(DROP_COUNT_ADDRESS, 32'((drops_before + 2) << (16 * channel)), '1,
                    "DROP_COUNT after a reset with two pages");
-    register_check(STATUS_ADDRESS, 32'(1 << channel), 32'h1F, "STATUS after a reset with two pages");
+    register_check(STATUS_ADDRESS, 32'(1 << channel), STATUS_MASK, "STATUS after a reset with two pages");
     register_write(STATUS_ADDRESS, 32'(1 << channel));
   endtask
 
@@ -1926,12 +2384,13 @@
     load_scenario("reset");
     power_up();
     table_load();
-    register_write(IRQ_ENABLE_ADDRESS, 32'h1F);
+    register_write(IRQ_ENABLE_ADDRESS, STATUS_MASK);
     group = unused_group();
 
     // Reset in free-running traffic, reads in flight
     reader_gap    = 10;
     cw_ready_mode = 2;
+    beyond_start(5, 1'b0);
     for (int page = 0; page < 6; page++) begin
       send_page(0, page);
       send_page(1, page + 1);
@@ -1939,8 +2398,11 @@
     while (words_sent[0] < longint'(page_first[0][2] + page_words(0, 2) / 2)) begin
       @(posedge core_clk);
     end
+    beyond_stop("before a core reset");
+
+    // The first request after the reset is beyond the codeword, with llr_req_last
     fork
-      pulse_core_reset(50);
+      pulse_core_reset(50, 511, 1'b1);
       begin
         cw_ready_mode = 1;
         @(negedge core_rst_n);
@@ -1949,19 +2411,23 @@
         expect_bus_error(1'b0, 12'(4 * group), HSIZE_WORD, "table read during a core reset");
         expect_bus_error(1'b1, 12'(4 * group), HSIZE_WORD, "table write during a core reset");
         expect_bus_error(1'b0, STATUS_ADDRESS, HSIZE_WORD, "STATUS read during a core reset");
-        register_check(ID_ADDRESS, 32'h4B4C_0100, 32'hFFFF_FF00, "ID during a core reset");
+        register_check(ID_ADDRESS, {16'h4B4C, ID_VERSION, 8'h00}, 32'hFFFF_FF00, "ID during a core reset");
       end
     join
     wait_core(20);
-    register_check(STATUS_ADDRESS, 32'h10, 32'h1F, "STATUS after a core reset and one unreadable read");
+    register_check(STATUS_ADDRESS, READ_ERROR | BEYOND_ERROR, STATUS_MASK,
+                   "STATUS after a core reset and one read beyond the codeword");
     counters_check(0, 0, 0, 0, 0, 0);
     all_buffers_free("after a core reset");
     register_check(12'(4 * group), table_memory[group], '1, "table entry written during a core reset");
-    register_write(STATUS_ADDRESS, 32'h1F);
+    register_write(STATUS_ADDRESS, STATUS_MASK);
+    beyond_start(3, 1'b0);
     wait_flush_done(0, 500.0, "core reset");
     wait_flush_done(1, 500.0, "core reset");
     wait_drained(60.0, "after a core reset");
+    beyond_stop("after a core reset");
     counters_check(accepted_since_mark(0), accepted_since_mark(1), 0, 0, 0, 0);
+    register_check(STATUS_ADDRESS, BEYOND_ERROR, STATUS_MASK, "STATUS after reads beyond the codeword");
 
     // Reset with channel 0 stopped by almost-full after its allowance
     cw_ready_mode       = 0;
@@ -1976,7 +2442,7 @@
     words = words_sent[0];
     send_page(0, 5);
     cw_ready_mode = 1;
-    pulse_core_reset(20);
+    pulse_core_reset(20, 3, 1'b0);
     wait_flush_done(0, 300.0, "stalled core reset");
     if (flush_done_words[0] != words) begin
       fail("almost-full fell only after the PHY sent a word");
@@ -1985,6 +2451,7 @@
     wait_drained(40.0, "after a stalled core reset");
     counters_check(accepted_since_mark(0), accepted_since_mark(1), 0, 0, 0, 0);
     all_buffers_free("at the end");
+    register_check(STATUS_ADDRESS, READ_ERROR, STATUS_MASK, "STATUS after a core reset and one unreadable read");
     if (accepted_since_mark(0) == 0) begin
       fail("no page on channel 0 after the stalled core reset");
     end
@@ -2007,10 +2474,10 @@
     group   = unused_group();
     written = ~table_memory[group];
 
-    // A status bit that the AHB reset must leave alone
-    register_write(IRQ_ENABLE_ADDRESS, 32'h10);
-    read_free_buffer(1, 1);
-    expect_irq(1'b1, "after a read of a free buffer");
+    // Status bits that the AHB reset must leave alone
+    register_write(IRQ_ENABLE_ADDRESS, READ_ERROR | BEYOND_ERROR);
+    queue_read(1, 1, 447, 1'b0, 1'b1);
+    expect_irq(1'b1, "after a read beyond the codeword of a free buffer");
 
     for (int page = 0; page < 5; page++) begin
       send_page(0, page);
@@ -2034,16 +2501,24 @@
     end else if (ahb_list[0].data != written) begin
       fail($sformatf("table write cut by the AHB reset left %h, expected %h", ahb_list[0].data, written));
     end
-    register_check(IRQ_ENABLE_ADDRESS, '0, 32'h1F, "IRQ_ENABLE after the AHB reset");
+    register_check(IRQ_ENABLE_ADDRESS, '0, '1, "IRQ_ENABLE after the AHB reset");
     if (irq) begin
       fail("irq is high after the AHB reset");
     end
-    register_check(STATUS_ADDRESS, 32'h10, 32'h1F, "STATUS after the AHB reset");
-    register_write(IRQ_ENABLE_ADDRESS, 32'h10);
-    expect_irq(1'b1, "after STATUS[4] was enabled again");
-    register_write(STATUS_ADDRESS, 32'h10);
+    register_check(STATUS_ADDRESS, READ_ERROR | BEYOND_ERROR, STATUS_MASK, "STATUS after the AHB reset");
+    register_write(IRQ_ENABLE_ADDRESS, BEYOND_ERROR);
+    expect_irq(1'b1, "after STATUS[5] was enabled again");
+    register_write(STATUS_ADDRESS, READ_ERROR);
+    register_check(STATUS_ADDRESS, BEYOND_ERROR, STATUS_MASK, "STATUS after clearing bit 4");
+    if (!irq) begin
+      fail("irq fell when STATUS[4] was cleared with STATUS[5] set and enabled");
+    end
+    register_write(STATUS_ADDRESS, BEYOND_ERROR);
     expect_irq(1'b0, "after STATUS was cleared");
 
+    // Reads beyond the codeword from here on
+    beyond_start(3, 1'b0);
+
     // Resets at other points of the access may lose the write, never corrupt it
     other_group = unused_group(group);
     previous    = table_memory[other_group];
@@ -2063,8 +2538,10 @@
     register_write(12'(4 * other_group), table_memory[other_group]);
 
     wait_drained(40.0, "AHB reset");
+    beyond_stop("AHB reset");
     counters_check(5, 5, 0, 0, 0, 0);
     all_buffers_free("at the end");
+    register_check(STATUS_ADDRESS, BEYOND_ERROR, STATUS_MASK, "STATUS after reads beyond the codeword");
     register_check(12'(4 * group), written, '1, "table entry after the AHB reset");
   endtask
 
@@ -2107,7 +2584,7 @@
     lanes = int'(value[7:0]);
     load_scenario($sformatf("workload_l%0d", lanes));
     table_load();
-    register_write(IRQ_ENABLE_ADDRESS, 32'h1F);
+    register_write(IRQ_ENABLE_ADDRESS, STATUS_MASK);
 
     read_stride   = 1;
     cw_ready_mode = 1;
@@ -2143,7 +2620,7 @@
     wait_drained(40.0, "workload");
     coverage_check();
     counters_check(WORKLOAD_PASSES * descriptor_count[0], WORKLOAD_PASSES * descriptor_count[1], 0, 0, 0, 0);
-    register_check(STATUS_ADDRESS, '0, 32'h1F, "STATUS after the workload");
+    register_check(STATUS_ADDRESS, '0, STATUS_MASK, "STATUS after the workload");
     all_buffers_free("at the end");
   endtask
 
@@ -2167,7 +2644,7 @@
     lanes = int'(value[7:0]);
     load_scenario($sformatf("long_segments_l%0d", lanes));
     table_load();
-    register_write(IRQ_ENABLE_ADDRESS, 32'h1F);
+    register_write(IRQ_ENABLE_ADDRESS, STATUS_MASK);
 
     cw_ready_mode = 1;
     for (int pass = 0; pass < LONG_PASSES; pass++) begin
@@ -2200,7 +2677,7 @@
     wait_drained(40.0, "long segments");
     coverage_check();
     counters_check(LONG_PASSES * descriptor_count[0], LONG_PASSES * descriptor_count[1], 0, 0, 0, 0);
-    register_check(STATUS_ADDRESS, '0, 32'h1F, "STATUS after the long segments");
+    register_check(STATUS_ADDRESS, '0, STATUS_MASK, "STATUS after the long segments");
     all_buffers_free("at the end");
   endtask
 
@@ -2228,8 +2705,8 @@
       "reset_ahb":     test_reset_ahb();
       default:         fail({"unknown test ", test_name});
     endcase
-    note($sformatf("%0d beats checked, %0d zero beats, pages read %0d and %0d", beats_checked, zero_beats,
-                   pages_read[0], pages_read[1]));
+    note($sformatf("%0d beats checked, %0d zero beats, %0d beyond the codeword, pages read %0d and %0d",
+                   beats_checked, zero_beats, beyond_requests, pages_read[0], pages_read[1]));
     finish_run();
   end
 
diff -ruN base/model/kerikeri_model.py src/model/kerikeri_model.py
--- base/model/kerikeri_model.py
+++ src/model/kerikeri_model.py
@@ -635,6 +635,8 @@
 
 
 def llr_beat(planes, block, llr_set):
+    if block >= PLANE_WORDS:
+        return 0
     hard = planes[0][block]
     soft1 = planes[1][block]
     soft2 = planes[2][block]
