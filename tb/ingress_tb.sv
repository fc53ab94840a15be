// ====================================================================
// ingress_tb.sv   self-checking testbench of the channel ingress
// ====================================================================

`timescale 1ns/1ps

module ingress_tb;

  // ------------------------------------------------------------------
  // Limits
  // ------------------------------------------------------------------

  localparam int  PAGE_WORDS      = 640;
  localparam int  SHORT_WORDS     = 9;
  localparam int  WORDS           = PAGE_WORDS + SHORT_WORDS;
  localparam int  ENTRIES         = PAGE_WORDS / 2 + (SHORT_WORDS + 1) / 2;
  localparam int  RESET_CYCLES    = 8;
  localparam int  HANDSHAKE_LIMIT = 40;
  localparam int  STAGED          = 2;
  localparam int  ALMOST_FULL     = 56;
  localparam int  FILL_LIMIT      = 62;
  localparam int  PHY_ALLOWANCE   = 8;
  localparam int  SETTLE_CYCLES   = 20;
  localparam int  IDLE_CYCLES     = 50;
  localparam int  WATCHDOG        = 2000;
  localparam int  TIMEOUT         = 20000;
  localparam int  MAX_REPORTS     = 20;

  localparam real RCLK_HALF       = 0.625;
  localparam real CLK_HALF        = 0.5;
  localparam real CLK_OFFSET      = 0.173;

  // An entry counts as visible to the core side 8 ns after its last word
  // is captured. That covers the pair and pointer registers, the two
  // synchronizer stages and the staging read, with margin.
  localparam real VISIBLE_DELAY   = 8.0;

  // ------------------------------------------------------------------
  // Unit under test
  // ------------------------------------------------------------------

  logic        rclk        = 1'b0;
  logic        rclk_rst_n  = 1'b0;
  logic        phy_valid   = 1'b0;
  logic        phy_sop     = 1'b0;
  logic        phy_eop     = 1'b0;
  logic [31:0] phy_data    = '0;
  logic        almost_full;
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        entry_valid;
  logic        entry_ready = 1'b0;
  logic [63:0] entry_data;
  logic        entry_start;
  logic        entry_end;
  logic        flush;

  // The core clock is offset so that no core edge meets a channel edge
  always #(RCLK_HALF) rclk = ~rclk;

  initial begin
    #(CLK_OFFSET);
    forever #(CLK_HALF) clk = ~clk;
  end

  ingress u_ingress (
    .rclk        (rclk),
    .rclk_rst_n  (rclk_rst_n),
    .phy_valid   (phy_valid),
    .phy_sop     (phy_sop),
    .phy_eop     (phy_eop),
    .phy_data    (phy_data),
    .almost_full (almost_full),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .entry_valid (entry_valid),
    .entry_ready (entry_ready),
    .entry_data  (entry_data),
    .entry_start (entry_start),
    .entry_end   (entry_end),
    .flush       (flush)
  );

  // ------------------------------------------------------------------
  // Pages and expected entries
  // ------------------------------------------------------------------

  logic [31:0] word_data    [WORDS];
  logic        word_sop     [WORDS];
  logic        word_eop     [WORDS];
  bit          word_closes  [WORDS];
  int          word_entry   [WORDS];

  logic [63:0] expected_data  [ENTRIES];
  logic        expected_start [ENTRIES];
  logic        expected_end   [ENTRIES];
  realtime     visible_time   [ENTRIES];

  // A long page to fill the FIFO, then a short odd one whose last word
  // goes alone into the low half of an entry
  task automatic build_pages();
    int word;
    int entry;
    int length;

    word  = 0;
    entry = 0;
    for (int page = 0; page < 2; page++) begin
      length = page == 0 ? PAGE_WORDS : SHORT_WORDS;
      for (int index = 0; index < length; index++) begin
        word_data[word]   = 32'(word + 1) * 32'h9E37_79B1;
        word_sop[word]    = index == 0;
        word_eop[word]    = index == length - 1;
        word_closes[word] = index % 2 == 1 || index == length - 1;
        word_entry[word]  = entry;

        if (index % 2 == 0) begin
          expected_data[entry]  = {32'd0, word_data[word]};
          expected_start[entry] = index == 0;
        end else begin
          expected_data[entry][63:32] = word_data[word];
        end
        expected_end[entry] = index == length - 1;

        if (word_closes[word]) begin
          visible_time[entry] = 1.0e9;
          entry++;
        end
        word++;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int          failures;
  int          cycle;
  int          last_progress;

  bit          phy_enable;
  bit          filling;
  bit          draining;

  int          next_word;
  int          sent_after_full;
  bit          full_seen;
  int          completed;
  int          completed_history [4];
  int          rise_level = -1;
  int          peak_level;

  int          delivered;
  int          visible;
  int          ready_left;
  int          stalls;
  bit          ready_before;
  bit          transfer_before;
  int          pending_before;

  bit          measuring;
  int          resume_cycle;
  int          resume_transfers;
  int          resumes_measured;
  int          slowest_resume;

  logic [31:0] random_state = 32'h6C8E_9CF5;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // ------------------------------------------------------------------
  // Channel PHY
  // ------------------------------------------------------------------

  // Almost-full follows the entries completed three channel cycles
  // earlier: one to capture the last word, one to write the entry and one
  // for the flag register. The stalled core side holds two of them.
  task automatic check_almost_full();
    int level;
    bit expected;

    level    = completed_history[3] - STAGED;
    expected = level >= ALMOST_FULL;
    if (level > peak_level) begin
      peak_level = level;
    end
    if (almost_full && rise_level < 0) begin
      rise_level = level;
    end
    if (almost_full != expected) begin
      fail($sformatf("almost_full %0d with %0d entries in the FIFO, expected %0d",
                     almost_full, level, expected));
    end
  endtask

  // The PHY sees almost-full one cycle after the block launches it, and
  // then sends at most its allowance of words.
  always @(negedge rclk) begin
    phy_valid = 1'b0;
    phy_sop   = 1'b0;
    phy_eop   = 1'b0;

    if (!full_seen) begin
      sent_after_full = 0;
    end

    if (phy_enable && next_word < WORDS && (!full_seen || sent_after_full < PHY_ALLOWANCE)) begin
      phy_valid = 1'b1;
      phy_sop   = word_sop[next_word];
      phy_eop   = word_eop[next_word];
      phy_data  = word_data[next_word];
      if (full_seen) begin
        sent_after_full++;
      end
      if (word_closes[next_word]) begin
        visible_time[word_entry[next_word]] = $realtime + RCLK_HALF + VISIBLE_DELAY;
        completed++;
      end
      next_word++;
    end

    for (int age = 3; age > 0; age--) begin
      completed_history[age] = completed_history[age - 1];
    end
    completed_history[0] = completed;

    if (filling) begin
      check_almost_full();
    end
    full_seen = almost_full;
  end

  // ------------------------------------------------------------------
  // Parser side
  // ------------------------------------------------------------------

  task automatic check_entry();
    if (delivered >= ENTRIES) begin
      fail($sformatf("entry %016h beyond the %0d sent", entry_data, ENTRIES));
      return;
    end
    if (entry_data != expected_data[delivered]
        || entry_start != expected_start[delivered]
        || entry_end != expected_end[delivered]) begin
      fail($sformatf("entry %0d: data %016h start %0d end %0d, expected %016h %0d %0d",
                     delivered, entry_data, entry_start, entry_end,
                     expected_data[delivered], expected_start[delivered],
                     expected_end[delivered]));
    end
    delivered++;
    last_progress = cycle;
  endtask

  // Stalls of 1 to 8 cycles between bursts of 1 to 4, now and then 12
  task automatic drive_ready();
    int unsigned longest;

    if (!draining) begin
      entry_ready = 1'b0;
    end else if (ready_left > 0) begin
      ready_left--;
    end else if (entry_ready) begin
      entry_ready = 1'b0;
      ready_left  = int'(next_random() % 8);
      stalls++;
    end else begin
      longest     = next_random() % 8 == 0 ? 12 : 4;
      entry_ready = 1'b1;
      ready_left  = int'(next_random() % longest);
    end
  endtask

  // Resume to second entry
  task automatic measure_resume(bit transfer, int pending);
    if (entry_ready && !ready_before && pending >= 2) begin
      measuring        = 1'b1;
      resume_cycle     = cycle;
      resume_transfers = 0;
    end
    if (!measuring) begin
      return;
    end

    if (!entry_ready) begin
      measuring = 1'b0;
    end else if (transfer) begin
      resume_transfers++;
      if (resume_transfers == 2) begin
        resumes_measured++;
        if (cycle - resume_cycle > slowest_resume) begin
          slowest_resume = cycle - resume_cycle;
        end
        if (cycle - resume_cycle != 1) begin
          fail($sformatf("entry %0d came %0d cycles after the resume, expected 1",
                         delivered, cycle - resume_cycle));
        end
        measuring = 1'b0;
      end
    end
  endtask

  // Ready is driven at the falling edge and the cycle judged there, half
  // a cycle before the rising edge where its transfer takes place
  always @(negedge clk) begin
    bit transfer;
    int pending;

    cycle++;
    drive_ready();

    if (rst_n && flush && entry_valid) begin
      fail("entry_valid during flush");
    end

    while (visible < ENTRIES && visible_time[visible] <= $realtime) begin
      visible++;
    end
    pending  = visible - delivered;
    transfer = entry_valid && entry_ready;

    if (transfer_before && pending_before >= 2 && !entry_valid) begin
      fail($sformatf("no entry in the cycle after entry %0d, %0d were waiting",
                     delivered - 1, pending_before - 1));
    end
    measure_resume(transfer, pending);

    if (transfer) begin
      check_entry();
    end

    if (draining && delivered < ENTRIES && cycle - last_progress > WATCHDOG) begin
      $display("BENCH FAIL watchdog: no entry for %0d cycles, %0d of %0d delivered",
               WATCHDOG, delivered, ENTRIES);
      $finish;
    end
    if (cycle > TIMEOUT) begin
      $display("BENCH FAIL timeout after %0d cycles, %0d of %0d entries delivered",
               cycle, delivered, ENTRIES);
      $finish;
    end

    ready_before    = entry_ready;
    transfer_before = transfer;
    pending_before  = pending;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    int handshake_cycles;

    build_pages();

    // Both resets with clocks running
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        if (!flush || entry_valid) begin
          fail($sformatf("core reset: flush %0d entry_valid %0d", flush, entry_valid));
        end
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge rclk);
        if (!almost_full) begin
          fail("channel reset: almost_full low");
        end
        rclk_rst_n = 1'b1;
      end
    join

    // Flush handshake
    handshake_cycles = 0;
    while (flush || almost_full) begin
      @(negedge clk);
      handshake_cycles++;
      if (handshake_cycles > HANDSHAKE_LIMIT) begin
        $display("BENCH FAIL handshake not done in %0d cycles: flush %0d almost_full %0d",
                 HANDSHAKE_LIMIT, flush, almost_full);
        $finish;
      end
    end
    $display("ingress handshake: done %0d core cycles after reset", handshake_cycles);

    // Fill with the parser stalled
    @(negedge rclk);
    filling    = 1'b1;
    phy_enable = 1'b1;
    wait (full_seen && sent_after_full == PHY_ALLOWANCE);
    repeat (SETTLE_CYCLES) @(negedge rclk);
    filling = 1'b0;

    if (rise_level != ALMOST_FULL) begin
      fail($sformatf("almost_full rose at %0d entries, expected %0d", rise_level, ALMOST_FULL));
    end
    if (peak_level > FILL_LIMIT) begin
      fail($sformatf("FIFO reached %0d entries, more than %0d", peak_level, FILL_LIMIT));
    end
    if (!entry_valid) begin
      fail("entry_valid low with a full FIFO");
    end
    $display("ingress fill: almost_full rose at %0d entries, FIFO peak %0d entries",
             rise_level, peak_level);

    // Stalls and resumes until every entry is in
    @(negedge clk);
    draining      = 1'b1;
    last_progress = cycle;
    wait (delivered == ENTRIES);

    draining = 1'b0;
    repeat (IDLE_CYCLES) @(negedge clk);
    if (entry_valid || next_word != WORDS) begin
      fail($sformatf("at the end: entry_valid %0d, %0d of %0d words sent",
                     entry_valid, next_word, WORDS));
    end
    $display("ingress drain: %0d stalls, %0d resumes, second entry at most %0d cycles after one",
             stalls, resumes_measured, slowest_resume);

    if (resumes_measured == 0) begin
      fail("no resume with two entries waiting");
    end
    if (failures == 0) begin
      $display("BENCH PASS %0d entries, %0d core cycles", delivered, cycle);
    end else begin
      $display("BENCH FAIL %0d failures in %0d entries", failures, delivered);
    end
    $finish;
  end

endmodule
