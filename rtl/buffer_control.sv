// ====================================================================
// buffer_control.sv   buffer states, write counts and descriptors
// ====================================================================

module buffer_control #(
  parameter int LANES   = 4,
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             scan_en,

  // Parser
  input  logic             claim_valid,
  output logic             claim_ready,
  input  logic [7:0]       claim_group,
  input  logic [15:0]      claim_tag,
  output logic             claim_buf,
  input  logic             page_flag_valid,
  input  logic             page_flag_buf,
  input  logic             page_flag_truncated,
  input  logic             page_flag_overlong,
  input  logic             in_header,

  // Lanes and crossbar
  input  logic [LANES-1:0] done_valid,
  input  logic [LANES-1:0] done_buf,
  input  logic [LANES-1:0] done_error,
  input  logic [3:0]       bank_wr_en,
  input  logic [3:0]       bank_wr_buf,

  // Mapper
  output logic             set_req_valid,
  input  logic             set_req_ready,
  output logic             set_req_buf,
  output logic [7:0]       set_req_group,
  output logic [1:0]       readable,
  input  logic [1:0]       read_start,
  input  logic [1:0]       release_buf,
  output logic             desc_valid,
  input  logic             desc_ready,
  output logic [31:0]      desc_data,

  // Status
  output logic             page_done,
  output logic [1:0]       pages_dropped,
  output logic [3:0]       state
);

  // ------------------------------------------------------------------
  // Buffer states
  // ------------------------------------------------------------------

  localparam logic [1:0] FREE       = 2'd0;
  localparam logic [1:0] FILLING    = 2'd1;
  localparam logic [1:0] READY      = 2'd2;
  localparam logic [1:0] READING    = 2'd3;
  localparam logic [9:0] PAGE_WORDS = 10'd864;

  logic [1:0][1:0] buf_state;
  logic [1:0][9:0] word_count;
  logic [1:0]      set_wait;
  logic [1:0]      desc_wait;
  logic [1:0]      release_wait;
  logic [1:0]      decode_error;
  logic [1:0]      truncated;
  logic [1:0]      overlong;
  logic [1:0]      filling;
  logic            last_claim;
  logic            desc_head;
  logic            flush_seen;

  for (genvar b = 0; b < 2; b++) begin : g_state
    assign filling[b]  = buf_state[b] == FILLING;
    assign readable[b] = buf_state[b] == READY || buf_state[b] == READING;
  end

  assign state = {buf_state[1], buf_state[0]};

  // ------------------------------------------------------------------
  // Claim
  // ------------------------------------------------------------------

  logic [1:0] free;
  logic       claim_take;
  logic [1:0] claim_mask;

  assign free[0] = buf_state[0] == FREE;
  assign free[1] = buf_state[1] == FREE;

  assign claim_ready = !flush && |free;
  assign claim_buf   = &free ? !last_claim : free[1];
  assign claim_take  = claim_valid && claim_ready;
  assign claim_mask  = claim_take ? (claim_buf ? 2'b10 : 2'b01) : 2'b00;

  // ------------------------------------------------------------------
  // LLR set request
  // ------------------------------------------------------------------

  // When both buffers wait, the older claim is served first and the
  // choice holds until it is granted.
  logic [1:0] set_grant;

  assign set_req_valid = |set_wait;
  assign set_req_buf   = set_wait[!last_claim] ? !last_claim : last_claim;
  assign set_grant     = set_req_valid && set_req_ready ? (set_req_buf ? 2'b10 : 2'b01) : 2'b00;

  // ------------------------------------------------------------------
  // Write counts and completion
  // ------------------------------------------------------------------

  logic [1:0][2:0] write_step;
  logic [1:0]      full;
  logic [1:0]      complete;

  always_comb begin
    write_step = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4; i++) begin
        write_step[b] = write_step[b] + 3'(bank_wr_en[i] && bank_wr_buf[i] == 1'(b));
      end
    end
  end

  // A full buffer waits for its LLR set grant. Only one buffer completes
  // in a cycle, the older claim first, so page_done counts every page.
  assign full[0] = filling[0] && word_count[0] == PAGE_WORDS && !set_wait[0] && !flush;
  assign full[1] = filling[1] && word_count[1] == PAGE_WORDS && !set_wait[1] && !flush;

  assign complete[0] = full[0] && !(full[1] && !last_claim);
  assign complete[1] = full[1] && !(full[0] && last_claim);

  // ------------------------------------------------------------------
  // Descriptor queue
  // ------------------------------------------------------------------

  logic       desc_take;
  logic [1:0] accept_mask;
  logic [1:0] desc_left;

  assign desc_valid  = |desc_wait;
  assign desc_take   = desc_valid && desc_ready;
  assign accept_mask = desc_take ? (desc_head ? 2'b10 : 2'b01) : 2'b00;
  assign desc_left   = desc_wait & ~accept_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_head <= 1'b0;
    end else if (desc_left == 2'b01) begin
      desc_head <= 1'b0;
    end else if (desc_left == 2'b10) begin
      desc_head <= 1'b1;
    end else if (desc_left == 2'b00) begin
      desc_head <= complete[1];
    end
  end

  // ------------------------------------------------------------------
  // Per-buffer control
  // ------------------------------------------------------------------

  logic [1:0] lane_error;

  always_comb begin
    lane_error = '0;
    for (int l = 0; l < LANES; l++) begin
      if (done_valid[l] && done_error[l]) begin
        lane_error[done_buf[l]] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic released;
    logic release_later;

    // A release waits for the buffer's descriptor to be accepted
    assign released      = (release_buf[b] && readable[b] && (!desc_wait[b] || accept_mask[b]))
                        || (release_wait[b] && accept_mask[b]);
    assign release_later = release_buf[b] && readable[b] && desc_wait[b] && !accept_mask[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buf_state[b] <= FREE;
      end else if (flush && filling[b]) begin
        buf_state[b] <= FREE;
      end else if (claim_mask[b]) begin
        buf_state[b] <= FILLING;
      end else if (complete[b]) begin
        buf_state[b] <= READY;
      end else if (released) begin
        buf_state[b] <= FREE;
      end else if (read_start[b] && buf_state[b] == READY) begin
        buf_state[b] <= READING;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_count[b]   <= '0;
        set_wait[b]     <= 1'b0;
        desc_wait[b]    <= 1'b0;
        release_wait[b] <= 1'b0;
        decode_error[b] <= 1'b0;
        truncated[b]    <= 1'b0;
        overlong[b]     <= 1'b0;
      end else begin
        if (claim_mask[b]) begin
          word_count[b]   <= '0;
          decode_error[b] <= 1'b0;
          truncated[b]    <= 1'b0;
          overlong[b]     <= 1'b0;
        end else if (filling[b] && !flush) begin
          word_count[b] <= word_count[b] + 10'(write_step[b]);
          if (lane_error[b]) begin
            decode_error[b] <= 1'b1;
          end
          if (page_flag_valid && page_flag_buf == 1'(b)) begin
            truncated[b] <= truncated[b] || page_flag_truncated;
            overlong[b]  <= overlong[b] || page_flag_overlong;
          end
        end

        if (claim_mask[b]) begin
          set_wait[b] <= 1'b1;
        end else if (set_grant[b] || (flush && filling[b])) begin
          set_wait[b] <= 1'b0;
        end

        if (complete[b]) begin
          desc_wait[b] <= 1'b1;
        end else if (accept_mask[b]) begin
          desc_wait[b] <= 1'b0;
        end

        if (release_later) begin
          release_wait[b] <= 1'b1;
        end else if (accept_mask[b]) begin
          release_wait[b] <= 1'b0;
        end
      end
    end
  end

  // After reset buffer 1 counts as claimed last, so buffer 0 goes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_claim <= 1'b1;
      page_done  <= 1'b0;
      flush_seen <= 1'b1;
    end else begin
      if (claim_take) begin
        last_claim <= claim_buf;
      end
      page_done  <= |complete;
      flush_seen <= flush;
    end
  end

  // ------------------------------------------------------------------
  // Page fields
  // ------------------------------------------------------------------

  logic [1:0][7:0]  group;
  logic [1:0][15:0] tag;

  for (genvar b = 0; b < 2; b++) begin : g_page
    logic        page_clk;
    logic [7:0]  page_group;
    logic [15:0] page_tag;

    clock_gate u_page_gate (
      .clk     (clk),
      .enable  (claim_mask[b]),
      .scan_en (scan_en),
      .gclk    (page_clk)
    );

    always_ff @(posedge page_clk) begin
      page_group <= claim_group;
      page_tag   <= claim_tag;
    end

    assign group[b] = page_group;
    assign tag[b]   = page_tag;
  end

  assign set_req_group = group[set_req_buf];

  assign desc_data = {3'b000,
                      overlong[desc_head],
                      truncated[desc_head],
                      decode_error[desc_head],
                      desc_head,
                      1'(CHANNEL),
                      group[desc_head],
                      tag[desc_head]};

  // ------------------------------------------------------------------
  // Flush count
  // ------------------------------------------------------------------

  // Counted in the first cycle of flush, before the filling buffers are
  // freed and the parser is cleared.
  assign pages_dropped = flush && !flush_seen
                       ? 2'(filling[0]) + 2'(filling[1]) + 2'(in_header)
                       : 2'd0;

endmodule
