// ====================================================================
// decode_lane.sv   Rice decode lane, one code per cycle
// ====================================================================

module decode_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,

  // Segments and entries from the parser
  output logic [3:0]  free,
  output logic        seg_room,
  input  logic        seg_push,
  input  logic [1:0]  seg_kind,
  input  logic [2:0]  seg_k,
  input  logic [3:0]  seg_len,
  input  logic        seg_buf,
  input  logic [6:0]  seg_index,
  input  logic        entry_push,
  input  logic [63:0] entry_data,

  // Plane words to the crossbar
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_buf,
  output logic [6:0]  word_seg,
  output logic [2:0]  word_index,
  output logic        done_valid,
  output logic        done_buf,
  output logic        done_error
);

  localparam logic [1:0] KIND_RAW    = 2'd0;
  localparam logic [1:0] KIND_RICE   = 2'd1;
  localparam logic [1:0] KIND_VOID   = 2'd2;

  localparam logic [1:0] OP_RUN      = 2'd0;
  localparam logic [1:0] OP_ESCAPE   = 2'd1;
  localparam logic [1:0] OP_WORD     = 2'd2;
  localparam logic [1:0] OP_END      = 2'd3;

  localparam logic [1:0] MODE_DECODE = 2'd0;
  localparam logic [1:0] MODE_FILL   = 2'd1;
  localparam logic [1:0] MODE_SKIP   = 2'd2;

  localparam int QUEUE_SLOTS         = 6;

  function automatic logic [2:0] wrap_slot(input logic [3:0] value);
    return (value >= 4'(QUEUE_SLOTS)) ? 3'(value - 4'(QUEUE_SLOTS)) : value[2:0];
  endfunction

  logic clear;

  assign clear = !rst_n || flush;

  // ==================================================================
  // Stage 1 state
  // ==================================================================

  // Active segment
  logic       active_valid;
  logic [1:0] active_kind;
  logic [2:0] active_k;
  logic       active_buf;
  logic [6:0] active_seg;
  logic       active_started;
  logic [3:0] active_queued;
  logic [3:0] active_missing;
  logic [9:0] code_count;
  logic       stopped;

  // Next segment
  logic       next_valid;
  logic [1:0] next_kind;
  logic [2:0] next_k;
  logic [3:0] next_len;
  logic       next_buf;
  logic [6:0] next_seg;
  logic [3:0] next_arrived;
  logic [1:0] next_entry_valid;
  logic [1:0][63:0] next_entry;

  // Input queue
  logic [QUEUE_SLOTS-1:0][63:0] queue_entry;
  logic [2:0]  queue_head;
  logic [2:0]  queue_count;
  logic [2:0]  queue_tail;
  logic [63:0] queue_out;
  logic [3:0]  discard;

  // Window
  logic [1:0]  window_valid;
  logic [63:0] window_low;
  logic [63:0] window_high;
  logic [5:0]  bit_pointer;
  logic [5:0]  data_pointer;
  logic [1:0][7:0] byte_select;
  logic [1:0][7:0] bit_select;

  // Code queue occupancy
  logic        capture_valid;
  logic        head_valid;
  logic        tail_valid;

  // ==================================================================
  // Entry arrival
  // ==================================================================

  // Entries arrive in stream order, so each belongs to the oldest
  // segment that still expects one.
  logic       arrive_pad;
  logic       arrive_active;
  logic       arrive_next;
  logic [1:0] arrive_staged;
  logic       arrive_queued_next;
  logic       queue_write;

  assign arrive_pad         = entry_push && discard != 4'd0;
  assign arrive_active      = entry_push && discard == 4'd0 && active_missing != 4'd0;
  assign arrive_next        = entry_push && discard == 4'd0 && active_missing == 4'd0;
  assign arrive_staged[0]   = arrive_next && next_arrived == 4'd0;
  assign arrive_staged[1]   = arrive_next && next_arrived == 4'd1;
  assign arrive_queued_next = arrive_next && next_arrived[3:1] != 3'd0;
  assign queue_write        = arrive_active || arrive_queued_next;

  // ==================================================================
  // Input queue and next-segment staging
  // ==================================================================

  assign queue_tail = wrap_slot({1'b0, queue_head} + {1'b0, queue_count});
  assign queue_out  = queue_entry[queue_head];

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_queue
    logic        slot_gclk;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_write && queue_tail == 3'(slot)),
      .scan_en (scan_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      entry <= entry_data;
    end

    assign queue_entry[slot] = entry;
  end

  // The first two entries of the next segment bypass the queue, so that
  // the window can take them in the cycle the active segment ends.
  for (genvar slot = 0; slot < 2; slot++) begin : g_next_entry
    logic        stage_gclk;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (arrive_staged[slot]),
      .scan_en (scan_en),
      .gclk    (stage_gclk)
    );

    always_ff @(posedge stage_gclk) begin
      entry <= entry_data;
    end

    assign next_entry[slot] = entry;
  end

  // ==================================================================
  // Stage 1 decode loop
  // ==================================================================

  // Leading ones at the pointer
  logic [127:0] window_bits;
  logic [21:0]  field;
  logic         escape;
  logic         ones_sixteen;
  logic [4:0]   escape_count;

  assign window_bits = {window_high, window_low};

  // Field select, bytes then bits. Each copy of the one-hot selects
  // serves half of the field.
  logic [1:0][28:0] field_bytes;

  always_comb begin
    field_bytes = '0;
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 29; j++) begin
        for (int b = 0; b < 8; b++) begin
          field_bytes[c][j] = field_bytes[c][j] | (byte_select[c][b] & window_bits[8*b + j]);
        end
      end
    end
  end

  always_comb begin
    field = '0;
    for (int i = 0; i < 22; i++) begin
      for (int s = 0; s < 8; s++) begin
        field[i] = field[i] | (bit_select[i / 11][s] & field_bytes[i / 11][s + i]);
      end
    end
  end

  assign escape       = &field[14:0] && !field[15];
  assign ones_sixteen = &field[15:0];
  assign escape_count = field[20:16];

  // Code end, one candidate per quotient
  logic [6:0]  run_base;
  logic [6:0]  escape_base;
  logic [6:0]  run_end;
  logic [6:0]  escape_end;
  logic [6:0]  code_end;
  logic        code_carry;
  logic        run_past;
  logic        escape_past;

  assign run_base    = 7'(bit_pointer) + 7'(active_k) + 7'd1;
  assign escape_base = 7'(bit_pointer) + 7'd22;

  // The run end is picked by halving the quotient range, a group taking
  // its upper half when its lower half is all ones. Each candidate also
  // carries its past-the-end test, so that the test is no later than
  // the code end itself.
  logic [4:0][15:0][7:0] pick;
  logic [4:0][15:0]      ones;

  always_comb begin
    pick = '0;
    ones = '0;
    for (int q = 0; q < 15; q++) begin
      pick[0][q] = {run_base + 7'(q) > 7'd64, run_base + 7'(q)};
    end
    ones[0] = field[15:0];
    for (int level = 1; level < 5; level++) begin
      for (int g = 0; g < (16 >> level); g++) begin
        pick[level][g] = ones[level-1][2*g] ? pick[level-1][2*g+1] : pick[level-1][2*g];
        ones[level][g] = ones[level-1][2*g] && ones[level-1][2*g+1];
      end
    end
  end

  assign run_end  = pick[4][0][6:0];
  assign run_past = pick[4][0][7];

  assign escape_end  = escape_base + 7'(escape_count);
  assign escape_past = escape_base > 7'd64 || 7'(escape_count) > 7'd64 - escape_base;
  assign code_end    = escape ? escape_end : run_end;
  assign code_carry  = code_end[6];

  // Code bits for the capture stage, off the loop
  logic [63:0] code_bits;

  assign code_bits = 64'(window_bits >> data_pointer);

  // ==================================================================
  // Stage 1 control
  // ==================================================================

  logic active_rest_empty;
  logic window_ready;
  logic exhausted;
  logic last_in_low;
  logic count_zero;
  logic count_one;
  logic decode_rice;
  logic decode_raw;
  logic end_void;
  logic end_error;
  logic decode_error;
  logic take_next;
  logic act;
  logic op_room;
  logic go;
  logic switch_segment;
  logic shift;
  logic fill_low;
  logic fill_high;
  logic shift_read;
  logic fill_read;

  assign active_rest_empty = active_queued == 4'd0 && active_missing == 4'd0;
  assign window_ready      = window_valid[0] && (window_valid[1] || active_rest_empty);
  assign exhausted         = !window_valid[0] && active_rest_empty;
  assign last_in_low       = !window_valid[1] && active_rest_empty;
  assign count_zero        = code_count == 10'd0;
  assign count_one         = code_count == 10'd1;

  assign decode_rice = active_valid && !stopped && active_kind == KIND_RICE && active_started
                       && !count_zero && window_ready;
  assign decode_raw  = active_valid && !stopped && active_kind == KIND_RAW && window_ready;
  assign end_void    = active_valid && !stopped && active_kind == KIND_VOID;
  assign end_error   = active_valid && !stopped && active_kind != KIND_VOID && active_started
                       && (active_kind == KIND_RICE && count_zero && window_ready
                           || !count_zero && exhausted);

  // A code that runs past the last entry of its segment, or that starts
  // with sixteen ones, stops the segment.
  assign decode_error = ones_sixteen || last_in_low && (escape ? escape_past : run_past);

  // Set when anything stage 1 does this cycle ends the active segment.
  // It comes from registers only and selects the window data.
  assign take_next = !active_valid || stopped || end_void || end_error
                     || active_started && count_one && (decode_rice || decode_raw);

  // Room is judged from registers only, which keeps stage 2 off the
  // loop. Stage 1 then waits a cycle after each stage 2 stall, while
  // stage 2 still has a code in hand, so no cycle is lost.
  assign op_room        = !capture_valid || !tail_valid;
  assign act            = decode_rice || decode_raw || end_void || end_error;
  assign go             = act && op_room;
  assign switch_segment = take_next && (go || stopped || !active_valid && next_valid);
  assign shift          = go && !take_next && (decode_raw || decode_rice && code_carry);
  assign fill_low       = !take_next && !window_valid[0] && active_queued != 4'd0;
  assign fill_high      = !take_next && window_valid[0] && !window_valid[1]
                          && active_queued != 4'd0;
  assign shift_read     = shift && active_queued != 4'd0;
  assign fill_read      = fill_low || fill_high;

  // ------------------------------------------------------------------
  // Segment switch bookkeeping
  // ------------------------------------------------------------------

  logic [3:0] skip_count;
  logic [1:0] staged_ready;
  logic [3:0] moved_count;
  logic [3:0] next_total;
  logic [3:0] next_queued;
  logic [3:0] switch_release;

  assign skip_count      = active_queued + 4'(arrive_active);
  assign staged_ready[0] = next_valid && (next_entry_valid[0] || arrive_staged[0]);
  assign staged_ready[1] = next_valid && (next_entry_valid[1] || arrive_staged[1]);
  assign moved_count     = 4'(staged_ready[0]) + 4'(staged_ready[1]);
  assign next_total      = next_arrived + 4'(arrive_next);
  assign next_queued     = (next_total > 4'd2) ? next_total - 4'd2 : 4'd0;

  // Entries that an ended segment has still to receive stay reserved
  // until they arrive and are dropped, so the switch releases only
  // those already in the lane.
  assign switch_release  = skip_count + moved_count;

  // Reads taken on a shift are added last, because the shift comes
  // from the end of the loop.
  logic [3:0] read_early;
  logic [3:0] queued_early;
  logic [2:0] head_early;
  logic [2:0] count_early;
  logic [3:0] free_early;

  assign read_early   = switch_segment ? skip_count : 4'(fill_read);
  assign queued_early = active_queued + 4'(arrive_active) - 4'(fill_read);
  assign head_early   = wrap_slot({1'b0, queue_head} + read_early);
  assign count_early  = 3'(queue_count + 3'(queue_write) - read_early);
  assign free_early   = free - (seg_push ? seg_len : 4'd0) + 4'(arrive_pad)
                        + (switch_segment ? switch_release : 4'(fill_read));

  // ------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------

  logic window_low_gclk;
  logic window_high_gclk;

  clock_gate u_window_low_gate (
    .clk     (clk),
    .enable  (clear || switch_segment || fill_low || shift),
    .scan_en (scan_en),
    .gclk    (window_low_gclk)
  );

  clock_gate u_window_high_gate (
    .clk     (clk),
    .enable  (clear || switch_segment || fill_high || shift && window_valid[1]),
    .scan_en (scan_en),
    .gclk    (window_high_gclk)
  );

  // An entry that is not loaded is held at zero, because the loop reads
  // past the last entry of a segment before it flags a code that runs
  // past it.
  always_ff @(posedge window_low_gclk) begin
    if (clear) begin
      window_low <= '0;
    end else if (take_next) begin
      if (next_entry_valid[0]) begin
        window_low <= next_entry[0];
      end else if (staged_ready[0]) begin
        window_low <= entry_data;
      end else begin
        window_low <= '0;
      end
    end else if (window_valid[1]) begin
      window_low <= window_high;
    end else if (active_queued != 4'd0) begin
      window_low <= queue_out;
    end else begin
      window_low <= '0;
    end
  end

  always_ff @(posedge window_high_gclk) begin
    if (clear) begin
      window_high <= '0;
    end else if (take_next) begin
      if (next_entry_valid[1]) begin
        window_high <= next_entry[1];
      end else if (staged_ready[1]) begin
        window_high <= entry_data;
      end else begin
        window_high <= '0;
      end
    end else if (active_queued != 4'd0) begin
      window_high <= queue_out;
    end else begin
      window_high <= '0;
    end
  end

  // Pointer and its copies
  logic [5:0] start_pointer;

  assign start_pointer = (next_kind == KIND_RICE) ? 6'd10 : 6'd0;

  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      bit_pointer <= '0;
    end else if (switch_segment) begin
      bit_pointer <= start_pointer;
    end else if (go && decode_rice) begin
      bit_pointer <= code_end[5:0];
    end
  end

  // Every copy carries keep, because synthesis would otherwise merge
  // identical flops and put the whole select back on one net.
  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      data_pointer <= '0;
    end else if (switch_segment) begin
      data_pointer <= start_pointer;
    end else if (go && decode_rice) begin
      data_pointer <= code_end[5:0];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (clear) begin
        byte_select[c] <= 8'd1;
        bit_select[c]  <= 8'd1;
      end else if (switch_segment) begin
        byte_select[c] <= 8'd1 << start_pointer[5:3];
        bit_select[c]  <= 8'd1 << start_pointer[2:0];
      end else if (go && decode_rice) begin
        byte_select[c] <= 8'd1 << code_end[5:3];
        bit_select[c]  <= 8'd1 << code_end[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      window_valid <= '0;
    end else if (switch_segment) begin
      window_valid <= staged_ready;
    end else begin
      if (fill_low) begin
        window_valid[0] <= 1'b1;
      end else if (fill_high) begin
        window_valid[1] <= 1'b1;
      end else if (shift && window_valid[1]) begin
        window_valid[1] <= active_queued != 4'd0;
      end else if (shift) begin
        window_valid[0] <= active_queued != 4'd0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Segments, counts and queue pointers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear) begin
      active_valid   <= 1'b0;
      active_kind    <= KIND_VOID;
      active_k       <= '0;
      active_buf     <= 1'b0;
      active_seg     <= '0;
      active_started <= 1'b0;
      active_queued  <= '0;
      active_missing <= '0;
      code_count     <= '0;
      stopped        <= 1'b0;
    end else if (switch_segment) begin
      active_valid   <= next_valid;
      active_kind    <= next_kind;
      active_k       <= next_k;
      active_buf     <= next_buf;
      active_seg     <= next_seg;
      active_started <= next_kind != KIND_RICE || staged_ready[0];
      active_queued  <= next_valid ? next_queued : 4'd0;
      active_missing <= next_valid ? next_len - next_arrived - 4'(arrive_next) : 4'd0;
      stopped        <= 1'b0;
      if (next_kind == KIND_RAW) begin
        code_count <= 10'd8;
      end else if (next_entry_valid[0]) begin
        code_count <= next_entry[0][9:0];
      end else begin
        code_count <= entry_data[9:0];
      end
    end else begin
      active_queued  <= shift_read ? queued_early - 4'd1 : queued_early;
      active_missing <= active_missing - 4'(arrive_active);
      if (go && decode_rice && decode_error) begin
        stopped <= 1'b1;
      end
      if (fill_low && !active_started) begin
        active_started <= 1'b1;
        code_count     <= queue_out[9:0];
      end else if (go) begin
        code_count <= code_count - 10'd1;
      end
    end
  end

  // A segment is pushed only while the slot is empty, so its fields
  // load on the push alone and stay off the switch.
  always_ff @(posedge clk) begin
    if (clear) begin
      next_kind <= KIND_VOID;
      next_k    <= '0;
      next_len  <= '0;
      next_buf  <= 1'b0;
      next_seg  <= '0;
    end else if (seg_push) begin
      next_kind <= seg_kind;
      next_k    <= seg_k;
      next_len  <= seg_len;
      next_buf  <= seg_buf;
      next_seg  <= seg_index;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      next_valid       <= 1'b0;
      next_arrived     <= '0;
      next_entry_valid <= '0;
    end else if (switch_segment && next_valid) begin
      next_valid       <= 1'b0;
      next_arrived     <= '0;
      next_entry_valid <= '0;
    end else begin
      if (seg_push) begin
        next_valid <= 1'b1;
      end
      next_arrived     <= next_arrived + 4'(arrive_next);
      next_entry_valid <= next_entry_valid | arrive_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head  <= '0;
      queue_count <= '0;
      discard     <= '0;
      free        <= 4'd8;
    end else begin
      queue_head  <= shift_read ? wrap_slot({1'b0, head_early} + 4'd1) : head_early;
      queue_count <= shift_read ? count_early - 3'd1 : count_early;
      free        <= shift_read ? free_early + 4'd1 : free_early;
      if (switch_segment) begin
        discard <= discard - 4'(arrive_pad) + active_missing - 4'(arrive_active);
      end else begin
        discard <= discard - 4'(arrive_pad);
      end
    end
  end

  assign seg_room = !next_valid;

  // ==================================================================
  // Capture stage
  // ==================================================================

  // Each code leaves the loop as its raw bits and flags, and is decoded
  // into an operation from these registers in the next cycle.
  logic        capture_raw;
  logic        capture_end;
  logic        capture_last;
  logic        capture_error;
  logic [2:0]  capture_k;
  logic        capture_buf;
  logic [6:0]  capture_seg;
  logic [63:0] capture_bits;
  logic        capture_gclk;
  logic        enter;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (go),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    capture_raw   <= decode_raw;
    capture_end   <= end_void || end_error;
    capture_last  <= take_next || decode_rice && decode_error;
    capture_error <= end_error || decode_rice && decode_error;
    capture_k     <= active_k;
    capture_buf   <= active_buf;
    capture_seg   <= active_seg;
    capture_bits  <= code_bits;
  end

  assign enter = capture_valid && !tail_valid;

  // Operation decode
  logic [15:0] capture_zero;
  logic        capture_escape;
  logic [4:0]  capture_count;
  logic [6:0]  k_mask;
  logic [10:0] run_zeros;

  always_comb begin
    logic ones_so_far;
    ones_so_far = 1'b1;
    for (int i = 0; i < 16; i++) begin
      capture_zero[i] = ones_so_far && !capture_bits[i];
      ones_so_far     = ones_so_far && capture_bits[i];
    end
  end

  assign capture_escape = capture_zero[15];
  assign capture_count  = capture_bits[20:16];
  assign k_mask         = 7'((8'd1 << capture_k) - 8'd1);

  always_comb begin
    run_zeros = '0;
    for (int q = 0; q < 15; q++) begin
      if (capture_zero[q]) begin
        run_zeros = run_zeros | (11'(q) << capture_k) | 11'(capture_bits[q+1 +: 7] & k_mask);
      end
    end
  end

  // last_cell is the cell count less one, so that stage 2 needs no
  // adder ahead of its compares.
  logic [1:0]  op_kind;
  logic        op_last;
  logic        op_error;
  logic [10:0] op_last_cell;
  logic [63:0] op_data;

  always_comb begin
    if (capture_raw) begin
      op_kind = OP_WORD;
    end else if (capture_end) begin
      op_kind = OP_END;
    end else if (capture_escape) begin
      op_kind = OP_ESCAPE;
    end else begin
      op_kind = OP_RUN;
    end
  end

  always_comb begin
    if (capture_raw) begin
      op_last_cell = 11'd63;
    end else if (capture_escape) begin
      op_last_cell = 11'(capture_count);
    end else begin
      op_last_cell = run_zeros;
    end
  end

  // A raw segment never moves the pointer from zero, so its captured
  // bits are the low entry itself.
  assign op_last  = capture_last;
  assign op_error = capture_error;
  assign op_data  = capture_raw ? capture_bits
                                : {32'd0, capture_bits[52:21] & ~(32'hFFFF_FFFE << capture_count)};

  // ==================================================================
  // Code queue
  // ==================================================================

  // Head and tail registers
  logic        code_pop;
  logic        head_load;
  logic        tail_load;
  logic [1:0]  head_kind;
  logic        head_last;
  logic        head_error;
  logic [63:0] head_data;
  logic        head_buf;
  logic [6:0]  head_seg;
  logic [1:0]  tail_kind;
  logic        tail_last;
  logic        tail_error;
  logic [10:0] tail_last_cell;
  logic [63:0] tail_data;
  logic        tail_buf;
  logic [6:0]  tail_seg;
  logic        head_gclk;
  logic        tail_gclk;

  assign head_load = enter && (!head_valid || code_pop) || code_pop && tail_valid;
  assign tail_load = enter && head_valid && !code_pop;

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_load),
    .scan_en (scan_en),
    .gclk    (tail_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (tail_valid) begin
      head_kind      <= tail_kind;
      head_last      <= tail_last;
      head_error     <= tail_error;
      head_data      <= tail_data;
      head_buf       <= tail_buf;
      head_seg       <= tail_seg;
    end else begin
      head_kind      <= op_kind;
      head_last      <= op_last;
      head_error     <= op_error;
      head_data      <= op_data;
      head_buf       <= capture_buf;
      head_seg       <= capture_seg;
    end
  end

  always_ff @(posedge tail_gclk) begin
    tail_kind      <= op_kind;
    tail_last      <= op_last;
    tail_error     <= op_error;
    tail_last_cell <= op_last_cell;
    tail_data      <= op_data;
    tail_buf       <= capture_buf;
    tail_seg       <= capture_seg;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      capture_valid <= 1'b0;
      head_valid    <= 1'b0;
      tail_valid    <= 1'b0;
    end else begin
      capture_valid <= go || capture_valid && !enter;
      head_valid    <= enter || tail_valid || head_valid && !code_pop;
      tail_valid    <= tail_load || tail_valid && !code_pop;
    end
  end

  // ==================================================================
  // Stage 2 assembly
  // ==================================================================

  // The frame holds the current plane word in bits 63:0 and the next in
  // bits 127:64. Cells are written from frame_fill upwards. A finished
  // low word moves to the output register in the cycle it completes, so
  // that a code can finish one word and run on into the next without a
  // stall. The low word waits in the frame only while the output
  // register is held by the crossbar.
  //
  // The two halves are stored in place, and frame_base names the one
  // that holds bits 63:0. Moving the low word out flips frame_base and
  // marks its half stale, so that it reads as zero until written. The
  // late move and write decisions then reach only the gate enables and
  // a few flags, not the 128 frame flops.
  logic [1:0][63:0] frame_half;
  logic             frame_base;
  logic [1:0]       half_stale;
  logic [7:0]   frame_fill;
  logic [2:0]   fill_word;
  logic [1:0]   mode;
  logic         seg_error;
  logic         fill_buf;
  logic [6:0]   fill_seg;

  // Output word and its tags
  logic         output_valid;
  logic [63:0]  output_word;
  logic         output_buf;
  logic [6:0]   output_seg;
  logic [2:0]   output_index;
  logic         output_last;
  logic         output_error;

  // Word tags of the two frame halves
  logic [1:0]       half_buf;
  logic [1:0][6:0]  half_seg;
  logic [1:0][2:0]  half_index;
  logic [1:0]       half_error;

  // Room left in the frame and in the segment
  logic        fill_in_low;
  logic        limit_low;
  logic [7:0]  limit;
  logic [7:0]  room;
  logic        limit_is_end;
  logic [5:0]  to_low;
  logic [6:0]  to_high;
  logic [10:0] last_cell;
  logic        has_cells;
  logic        fits;
  logic        reach_low;
  logic        reach_high;

  assign fill_in_low  = frame_fill[7:6] == 2'b00;
  assign limit_low    = fill_in_low && fill_word == 3'd7;
  assign limit        = limit_low ? 8'd64 : 8'd128;
  assign room         = limit - frame_fill;
  assign limit_is_end = fill_in_low && fill_word[2:1] == 2'b11
                        || frame_fill[7:6] == 2'b01 && fill_word == 3'd7;
  assign to_low       = 6'd63 - frame_fill[5:0];
  assign to_high      = 7'd127 - frame_fill[6:0];
  assign has_cells    = head_kind != OP_END && !head_error;
  assign fits         = last_cell < 11'(room);
  assign reach_low    = last_cell >= 11'(to_low);
  assign reach_high   = last_cell == 11'(to_high);

  // Step decision
  logic decode_step;
  logic place;
  logic stretch;
  logic consume;
  logic partial;
  logic low_done;
  logic high_done;
  logic seg_done;
  logic overrun;
  logic accept;
  logic low_full;
  logic output_load;

  assign decode_step = mode == MODE_DECODE && head_valid;
  assign place       = decode_step && has_cells && fits;
  assign stretch     = mode == MODE_FILL
                       || decode_step && has_cells && !fits
                          && (limit_is_end || head_kind == OP_RUN);
  assign consume     = decode_step && (!has_cells || fits || limit_is_end);
  assign partial     = decode_step && has_cells && head_kind == OP_RUN && !fits && !limit_is_end;
  assign low_done    = fill_in_low && (stretch || place && reach_low);
  assign high_done   = !frame_fill[7] && (stretch && !limit_low || place && reach_high);
  assign seg_done    = fill_word == 3'd7 && (low_done || high_done)
                       || fill_word == 3'd6 && low_done && high_done;
  assign overrun     = consume && seg_done && !head_last;
  assign accept      = word_valid && word_ready;
  assign low_full    = !fill_in_low || low_done;
  assign output_load = low_full && (!output_valid || word_ready);
  assign code_pop    = head_valid && (mode == MODE_SKIP || consume);

  logic [7:0] new_fill;

  always_comb begin
    if (place) begin
      new_fill = frame_fill + 8'(last_cell) + 8'd1;
    end else if (stretch) begin
      new_fill = limit;
    end else begin
      new_fill = frame_fill;
    end
  end

  // Cells left in the head code, less one. A run that spills past the
  // frame keeps its remainder here until it is placed.
  logic [10:0] last_cell_next;

  assign last_cell_next = partial ? last_cell - 11'(room)
                                  : (tail_valid ? tail_last_cell : op_last_cell);

  (* keep *)
  always_ff @(posedge clk) begin
    if (partial || head_load) begin
      last_cell <= last_cell_next;
    end
  end

  // The cell writes take their own copies of the fill and of the cell
  // count. The originals carry keep as well, so that the compares stay
  // on their own flops.
  logic [6:0] fill_position;
  logic [6:0] cell_offset;

  (* keep *)
  always_ff @(posedge clk) begin
    if (partial || head_load) begin
      cell_offset <= last_cell_next[6:0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      fill_position <= '0;
    end else begin
      fill_position <= 7'(output_load ? new_fill - 8'd64 : new_fill);
    end
  end

  // Cells of the head code, written when it is placed. An escape is
  // also written when it is clipped at the segment end.
  logic [6:0]   one_position;
  logic [127:0] code_cells;
  logic         write_cells;

  assign one_position = fill_position + cell_offset;

  always_comb begin
    code_cells = '0;
    case (head_kind)
      OP_RUN: begin
        code_cells = 128'd1 << one_position;
      end
      OP_ESCAPE: begin
        code_cells = {96'd0, head_data[31:0]} << fill_position;
        if (limit_low) begin
          code_cells[127:64] = '0;
        end
      end
      OP_WORD: begin
        code_cells = fill_position[6] ? {head_data, 64'd0} : {64'd0, head_data};
      end
      default: begin
        code_cells = '0;
      end
    endcase
  end

  assign write_cells = place || stretch && decode_step && head_kind == OP_ESCAPE;

  // Frame halves in place
  logic [1:0][63:0] half_data;
  logic [63:0]      low_word;
  logic             frame_gclk;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_data[h] = half_stale[h] ? 64'd0 : frame_half[h];
    end
  end

  assign low_word = half_data[frame_base] | (write_cells ? code_cells[63:0] : 64'd0);

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (write_cells),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    for (int h = 0; h < 2; h++) begin
      if (h == int'(frame_base)) begin
        frame_half[h] <= half_data[h] | code_cells[63:0];
      end else begin
        frame_half[h] <= half_data[h] | code_cells[127:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_base <= 1'b0;
      half_stale <= '1;
    end else begin
      if (output_load) begin
        frame_base <= !frame_base;
      end
      for (int h = 0; h < 2; h++) begin
        if (output_load && h == int'(frame_base)) begin
          half_stale[h] <= 1'b1;
        end else if (write_cells) begin
          half_stale[h] <= 1'b0;
        end
      end
    end
  end

  // Output register
  logic output_gclk;

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    output_word <= low_word;
  end

  // ------------------------------------------------------------------
  // Stage 2 state
  // ------------------------------------------------------------------

  logic       word_error;
  logic       tag_buf;
  logic [6:0] tag_seg;
  logic [2:0] high_word;
  logic [2:0] words_done;

  assign word_error = (mode == MODE_FILL) ? seg_error : overrun;
  assign tag_buf    = (mode == MODE_FILL) ? fill_buf : head_buf;
  assign tag_seg    = (mode == MODE_FILL) ? fill_seg : head_seg;
  assign high_word  = fill_in_low ? fill_word + 3'd1 : fill_word;
  assign words_done = 3'(low_done) + 3'(high_done);

  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      frame_fill <= '0;
      fill_word  <= '0;
      mode       <= MODE_DECODE;
      seg_error  <= 1'b0;
      fill_buf   <= 1'b0;
      fill_seg   <= '0;
    end else begin
      frame_fill <= output_load ? new_fill - 8'd64 : new_fill;
      fill_word  <= fill_word + words_done;

      if (consume) begin
        fill_buf <= head_buf;
        fill_seg <= head_seg;
      end

      case (mode)
        MODE_DECODE: begin
          if (overrun) begin
            mode <= MODE_SKIP;
          end else if (consume && head_last && !seg_done) begin
            mode      <= MODE_FILL;
            seg_error <= head_error || has_cells;
          end
        end
        MODE_FILL: begin
          if (seg_done) begin
            mode      <= MODE_DECODE;
            seg_error <= 1'b0;
          end
        end
        default: begin
          if (head_valid && head_last) begin
            mode <= MODE_DECODE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      output_valid <= 1'b0;
      output_buf   <= 1'b0;
      output_seg   <= '0;
      output_index <= '0;
      output_last  <= 1'b0;
      output_error <= 1'b0;
    end else begin
      output_valid <= output_load || output_valid && !accept;

      if (output_load && low_done) begin
        output_buf   <= tag_buf;
        output_seg   <= tag_seg;
        output_index <= fill_word;
        output_last  <= fill_word == 3'd7;
        output_error <= word_error;
      end else if (output_load) begin
        output_buf   <= half_buf[frame_base];
        output_seg   <= half_seg[frame_base];
        output_index <= half_index[frame_base];
        output_last  <= half_index[frame_base] == 3'd7;
        output_error <= half_error[frame_base];
      end
    end
  end

  // Tags stay with their frame half
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (h == int'(frame_base) ? low_done : high_done) begin
        half_buf[h]   <= tag_buf;
        half_seg[h]   <= tag_seg;
        half_index[h] <= (h == int'(frame_base)) ? fill_word : high_word;
        half_error[h] <= word_error;
      end
    end
  end

  // ==================================================================
  // Outputs
  // ==================================================================

  assign word_valid = output_valid;
  assign word_data  = output_word;
  assign word_buf   = output_buf;
  assign word_seg   = output_seg;
  assign word_index = output_index;
  assign done_valid = accept && output_last;
  assign done_buf   = output_buf;
  assign done_error = output_error;

endmodule
