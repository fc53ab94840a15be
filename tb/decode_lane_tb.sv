// ====================================================================
// decode_lane_tb.sv   self-checking testbench of one decode lane
// ====================================================================

`timescale 1ns/1ps

module decode_lane_tb;

  // ------------------------------------------------------------------
  // Limits
  // ------------------------------------------------------------------

  localparam int LINES        = 1 << 16;
  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_RUNS     = 64;
  localparam int MAX_REPORTS  = 20;
  localparam int WATCHDOG     = 5000;
  localparam int TIMEOUT      = 2000000;
  localparam int DONE_LATENCY = 1;
  localparam int FILL_CYCLES  = 24;
  localparam int FLUSH_AFTER  = 5;
  localparam int FLUSH_CYCLES = 3;

  localparam int MODE_TRICKLE  = 1;
  localparam int MODE_PRESSURE = 2;
  localparam int MODE_FLUSH    = 4;
  localparam int MODE_MEASURE  = 16;

  // ------------------------------------------------------------------
  // Lane under test
  // ------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        flush      = 1'b0;
  logic [3:0]  free;
  logic        seg_room;
  logic        seg_push   = 1'b0;
  logic [1:0]  seg_kind   = '0;
  logic [2:0]  seg_k      = '0;
  logic [3:0]  seg_len    = '0;
  logic        seg_buf    = 1'b0;
  logic [6:0]  seg_index  = '0;
  logic        entry_push = 1'b0;
  logic [63:0] entry_data = '0;
  logic        word_valid;
  logic        word_ready = 1'b1;
  logic [63:0] word_data;
  logic        word_buf;
  logic [6:0]  word_seg;
  logic [2:0]  word_index;
  logic        done_valid;
  logic        done_buf;
  logic        done_error;

  always #0.5 clk = ~clk;

  decode_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .scan_en    (1'b0),
    .free       (free),
    .seg_room   (seg_room),
    .seg_push   (seg_push),
    .seg_kind   (seg_kind),
    .seg_k      (seg_k),
    .seg_len    (seg_len),
    .seg_buf    (seg_buf),
    .seg_index  (seg_index),
    .entry_push (entry_push),
    .entry_data (entry_data),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_buf   (word_buf),
    .word_seg   (word_seg),
    .word_index (word_index),
    .done_valid (done_valid),
    .done_buf   (done_buf),
    .done_error (done_error)
  );

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------

  logic [63:0] vectors [LINES];
  int          segment_line [MAX_SEGMENTS];
  int          run_first    [MAX_RUNS];
  int          run_count    [MAX_RUNS];
  int          run_mode     [MAX_RUNS];
  int          runs;
  int          segments;

  function automatic logic [63:0] record(int segment);
    return vectors[segment_line[segment]];
  endfunction

  function automatic int length_of(int segment);
    return int'(record(segment)[51:48]);
  endfunction

  function automatic logic [63:0] expected_word(int segment, int word);
    return vectors[segment_line[segment] + 1 + length_of(segment) + word];
  endfunction

  task automatic load_vectors();
    string path;
    int    line;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lane_vectors.hex";
    end
    for (int index = 0; index < LINES; index++) begin
      vectors[index] = '1;
    end
    $readmemh(path, vectors);

    line     = 0;
    runs     = 0;
    segments = 0;
    while (vectors[line][63:60] != 4'hF) begin
      if (vectors[line][63:60] == 4'h1) begin
        run_mode[runs]  = int'(vectors[line][15:0]);
        run_count[runs] = int'(vectors[line][47:32]);
        run_first[runs] = segments;
        runs++;
        line++;
      end else if (vectors[line][63:60] == 4'h2) begin
        segment_line[segments] = line;
        segments++;
        line += 1 + int'(vectors[line][51:48]) + 8;
      end else begin
        $display("BENCH FAIL bad record at line %0d of %s", line, path);
        $finish;
      end
    end
    $display("lane vectors: %0d runs, %0d segments from %s", runs, segments, path);
  endtask

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int          cycle;
  int          failures;
  int          last_progress;

  int          run;
  int          run_end;
  int          next_push;
  int          entries_left;
  int          entry_line;
  int          entry_gap;
  int          segment_gap;
  int          stall_left;
  int          run_words;
  int          words_checked;
  int          free_reported = -1;
  bit          flushed;

  int          expect_queue [MAX_SEGMENTS];
  int          expect_head;
  int          expect_tail;
  int          expect_word;

  int          done_segment  [MAX_SEGMENTS];
  int          done_deadline [MAX_SEGMENTS];
  int          done_head;
  int          done_tail;

  int          measure_start;
  int          measure_end;

  logic [31:0] random_state = 32'h2545_F491;
  bit          trace;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int gap();
    int unsigned draw;
    draw = next_random() % 16;
    if (draw < 8) begin
      return 0;
    end
    if (draw < 14) begin
      return int'(next_random() % 4);
    end
    return int'(next_random() % 24);
  endfunction

  function automatic bit mode_has(int flag);
    return (run_mode[run] & flag) != 0;
  endfunction

  function automatic string describe(int segment);
    logic [63:0] fields;
    fields = record(segment);
    return $sformatf("run %0d segment %0d (kind %0d, k %0d, %0d entries, error %0d)",
                     run, segment - run_first[run], fields[57:56], fields[54:52],
                     fields[51:48], fields[32]);
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // ------------------------------------------------------------------
  // Checker
  // ------------------------------------------------------------------

  task automatic check_word();
    int          segment;
    logic [63:0] fields;
    logic [63:0] expected;

    if (expect_head == expect_tail) begin
      fail($sformatf("word %0d accepted with no segment outstanding", word_index));
      return;
    end

    segment  = expect_queue[expect_head];
    fields   = record(segment);
    expected = expected_word(segment, expect_word);

    if (word_buf != fields[44] || word_seg != fields[42:36] || int'(word_index) != expect_word) begin
      fail($sformatf("%s word %0d: tags buf %0d seg %0d index %0d, expected %0d %0d %0d",
                     describe(segment), expect_word, word_buf, word_seg, word_index,
                     fields[44], fields[42:36], expect_word));
    end
    if (fields[24 + expect_word] && word_data != expected) begin
      fail($sformatf("%s word %0d: data %016h, expected %016h",
                     describe(segment), expect_word, word_data, expected));
    end

    if (trace) begin
      $display("trace %0d word %0d of run %0d segment %0d", cycle, expect_word, run,
               segment - run_first[run]);
    end
    last_progress = cycle;
    words_checked++;
    run_words++;
    expect_word++;
    if (expect_word == 8) begin
      done_segment[done_tail]  = segment;
      done_deadline[done_tail] = cycle + DONE_LATENCY;
      done_tail++;
      expect_head++;
      expect_word = 0;
      measure_end = cycle;
      if (trace) begin
        $display("trace %0d last word %s", cycle, describe(segment));
      end
    end
  endtask

  task automatic check_done();
    int          segment;
    logic [63:0] fields;

    if (done_head == done_tail) begin
      fail("done with no segment whose last word was accepted");
      return;
    end

    segment = done_segment[done_head];
    fields  = record(segment);
    if (done_buf != fields[44] || done_error != fields[32]) begin
      fail($sformatf("%s: done buf %0d error %0d, expected %0d %0d",
                     describe(segment), done_buf, done_error, fields[44], fields[32]));
    end
    done_head++;
  endtask

  always @(posedge clk) begin
    if (rst_n && !flush) begin
      if (word_valid && expect_head == expect_tail) begin
        fail("word_valid with no segment outstanding");
      end else if (word_valid && word_ready) begin
        check_word();
      end
      if (done_valid) begin
        check_done();
      end
      if (done_head != done_tail && done_deadline[done_head] < cycle) begin
        fail($sformatf("%s: no done within %0d cycles of its last word",
                       describe(done_segment[done_head]), DONE_LATENCY));
        done_head++;
      end
    end

    if (expect_head != expect_tail && cycle - last_progress > WATCHDOG) begin
      $display("BENCH FAIL watchdog: no word for %0d cycles, %s word %0d",
               WATCHDOG, describe(expect_queue[expect_head]), expect_word);
      $finish;
    end
    if (cycle > TIMEOUT) begin
      $display("BENCH FAIL timeout after %0d cycles", cycle);
      $finish;
    end
    cycle++;
  end

  // ------------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------------

  task automatic push_segment();
    logic [63:0] fields;
    fields = record(next_push);

    seg_push   = 1'b1;
    seg_kind   = fields[57:56];
    seg_k      = fields[54:52];
    seg_len    = fields[51:48];
    seg_buf    = fields[44];
    seg_index  = fields[42:36];

    if (next_push == run_first[run]) begin
      measure_start = cycle;
    end
    if (trace) begin
      $display("trace %0d push %s free %0d", cycle, describe(next_push), free);
    end
    expect_queue[expect_tail] = next_push;
    expect_tail++;

    entries_left = int'(fields[51:48]);
    entry_line   = segment_line[next_push] + 1;
    entry_gap    = mode_has(MODE_TRICKLE) ? gap() : 0;
    segment_gap  = mode_has(MODE_TRICKLE) ? gap() : 0;
    next_push++;
  endtask

  task automatic drive_ready();
    if (!mode_has(MODE_PRESSURE)) begin
      word_ready = 1'b1;
    end else if (stall_left > 0) begin
      word_ready = 1'b0;
      stall_left--;
    end else begin
      word_ready = (next_random() % 8) >= 3;
      if (next_random() % 64 == 0) begin
        stall_left = int'(next_random() % 30);
      end
    end
  endtask

  task automatic flush_lane();
    flush      = 1'b1;
    word_ready = 1'b0;
    repeat (FLUSH_CYCLES) begin
      @(negedge clk);
      if (word_valid || done_valid || free != 4'd8 || !seg_room) begin
        fail($sformatf("lane not clear in flush: word_valid %0d done_valid %0d free %0d seg_room %0d",
                       word_valid, done_valid, free, seg_room));
      end
    end
    flush        = 1'b0;
    flushed      = 1'b1;
    expect_head  = expect_tail;
    expect_word  = 0;
    done_head    = done_tail;
    entries_left = 0;
    next_push    = run_end;
  endtask

  task automatic drive_cycle();
    seg_push   = 1'b0;
    entry_push = 1'b0;

    // Entries still to come are reserved, so they can never be free
    if (int'(free) > 8 - entries_left && free_reported != next_push) begin
      fail($sformatf("free %0d with %0d entries of %s still to be pushed",
                     free, entries_left, describe(next_push - 1)));
      free_reported = next_push;
    end

    if (mode_has(MODE_FLUSH) && !flushed && run_words >= FLUSH_AFTER) begin
      flush_lane();
      return;
    end

    drive_ready();

    if (entries_left > 0) begin
      if (entry_gap > 0) begin
        entry_gap--;
      end else begin
        entry_push = 1'b1;
        entry_data = vectors[entry_line];
        entry_line++;
        entries_left--;
        entry_gap = mode_has(MODE_TRICKLE) ? gap() : 0;
      end
    end else if (next_push < run_end) begin
      if (segment_gap > 0) begin
        segment_gap--;
      end else if (seg_room && int'(free) >= length_of(next_push)) begin
        push_segment();
      end
    end
  endtask

  function automatic bit run_complete();
    return next_push == run_end && entries_left == 0 && expect_head == expect_tail
           && done_head == done_tail;
  endfunction

  task automatic finish_run();
    int codes;
    int model_cycles;
    int measured;

    // The lane must release every entry, padding and skipped codes included
    repeat (8) begin
      if (free == 4'd8 && seg_room) begin
        break;
      end
      @(negedge clk);
    end
    if (free != 4'd8 || !seg_room) begin
      fail($sformatf("run %0d: lane idle with free %0d seg_room %0d", run, free, seg_room));
    end

    if (!mode_has(MODE_MEASURE)) begin
      return;
    end

    codes        = 0;
    model_cycles = 0;
    for (int segment = run_first[run]; segment < run_end; segment++) begin
      codes        += int'(record(segment)[11:0]);
      model_cycles += int'(record(segment)[23:12]);
    end
    measured = measure_end - measure_start + 1;
    $display("lane run %0d: %0d segments, %0d codes, %0d cycles, model %0d cycles",
             run, run_count[run], codes, measured, model_cycles);
    $display("FIGURE lane_cycles_per_code %0.4f", real'(measured) / real'(codes));
    $display("FIGURE lane_model_cycles_per_code %0.4f", real'(model_cycles) / real'(codes));
    if (measured > model_cycles + FILL_CYCLES) begin
      fail($sformatf("run %0d took %0d cycles, more than one code a cycle allows (%0d + %0d)",
                     run, measured, model_cycles, FILL_CYCLES));
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    trace = $test$plusargs("trace");
    load_vectors();

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (free != 4'd8 || !seg_room || word_valid || done_valid) begin
      fail($sformatf("after reset: free %0d seg_room %0d word_valid %0d done_valid %0d",
                     free, seg_room, word_valid, done_valid));
    end

    for (run = 0; run < runs; run++) begin
      run_end       = run_first[run] + run_count[run];
      next_push     = run_first[run];
      run_words     = 0;
      flushed       = 1'b0;
      stall_left    = 0;
      segment_gap   = 0;
      last_progress = cycle;
      while (!run_complete()) begin
        @(negedge clk);
        drive_cycle();
      end
      @(negedge clk);
      seg_push   = 1'b0;
      entry_push = 1'b0;
      word_ready = 1'b1;
      finish_run();
    end

    repeat (20) @(negedge clk);
    if (failures == 0) begin
      $display("BENCH PASS %0d runs, %0d segments, %0d words, %0d cycles",
               runs, segments, words_checked, cycle);
    end else begin
      $display("BENCH FAIL %0d failures in %0d words", failures, words_checked);
    end
    $finish;
  end

endmodule
