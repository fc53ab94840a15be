// ====================================================================
// ingress.sv   channel word pairing, flush handshake, FIFO staging
// ====================================================================

module ingress (
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic        phy_valid,
  input  logic        phy_sop,
  input  logic        phy_eop,
  input  logic [31:0] phy_data,
  output logic        almost_full,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [63:0] entry_data,
  output logic        entry_start,
  output logic        entry_end,
  output logic        flush
);

  // Flags of an entry in the FIFO
  localparam int START = 0;
  localparam int END   = 1;

  typedef enum logic [1:0] {
    WRITE_RUN     = 2'd0,
    WRITE_REQUEST = 2'd1,
    WRITE_CLOSE   = 2'd2,
    WRITE_DISCARD = 2'd3
  } write_state_t;

  // Bit 0 is ack and bit 1 is cmd, so both cross straight from flops
  typedef enum logic [1:0] {
    CORE_RUN         = 2'b00,
    CORE_ACKNOWLEDGE = 2'b01,
    CORE_PRIMED      = 2'b10
  } core_state_t;

  // Write side
  logic         word_valid;
  logic         word_sop;
  logic         word_eop;
  logic [31:0]  word_data;

  write_state_t write_state;
  write_state_t write_next;
  logic         req;
  logic         ack_seen;
  logic         cmd_seen;

  logic         live;
  logic         held_valid;
  logic         held_start;
  logic         held_end;
  logic [31:0]  held_data;
  logic         held_load;
  logic         held_clk;
  logic         join_word;

  logic         pair_write;
  logic [63:0]  pair_data;
  logic [1:0]   pair_flags;

  logic         wr_en;
  logic         wr_clear;
  logic [6:0]   wr_level;
  logic         full;
  logic         level_high;

  // Core side
  core_state_t  core_state;
  core_state_t  core_next;
  logic         ack;
  logic         cmd;
  logic         req_seen;
  logic         clear_next;

  logic         rd_en;
  logic         rd_empty;
  logic [63:0]  rd_data;
  logic [1:0]   rd_flags;
  logic         in_flight;

  logic         pop;
  logic         slot0_valid;
  logic         slot1_valid;
  logic         slot0_load;
  logic         slot1_load;
  logic         slot0_clk;
  logic         slot1_clk;
  logic [63:0]  slot0_data;
  logic [63:0]  slot1_data;
  logic [1:0]   slot0_flags;
  logic [1:0]   slot1_flags;

  // ==================================================================
  // Write side, chN_rclk
  // ==================================================================

  // ------------------------------------------------------------------
  // Pin capture
  // ------------------------------------------------------------------

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= phy_valid;
    end
  end

  always_ff @(posedge rclk) begin
    word_sop  <= phy_sop;
    word_eop  <= phy_eop;
    word_data <= phy_data;
  end

  // ------------------------------------------------------------------
  // Handshake from the core side
  // ------------------------------------------------------------------

  sync_cell u_ack_sync (
    .clk (rclk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_cell u_cmd_sync (
    .clk (rclk),
    .d   (cmd),
    .q   (cmd_seen)
  );

  // ------------------------------------------------------------------
  // Write state
  // ------------------------------------------------------------------

  always_comb begin
    write_next = write_state;
    case (write_state)
      WRITE_RUN: begin
        if (cmd_seen) begin
          write_next = WRITE_REQUEST;
        end
      end
      WRITE_REQUEST: begin
        if (ack_seen && req) begin
          write_next = WRITE_CLOSE;
        end
      end
      WRITE_CLOSE: begin
        if (!ack_seen) begin
          write_next = WRITE_DISCARD;
        end
      end
      WRITE_DISCARD: begin
        if (cmd_seen) begin
          write_next = WRITE_REQUEST;
        end else if (word_valid && word_sop) begin
          write_next = WRITE_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      write_state <= WRITE_REQUEST;
    end else begin
      write_state <= write_next;
    end
  end

  // Req follows the state one cycle late, so the cleared write pointer
  // is launched one cycle before req falls.
  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      req <= 1'b1;
    end else begin
      req <= write_state == WRITE_REQUEST;
    end
  end

  assign wr_clear = write_state == WRITE_REQUEST && ack_seen && req;

  // ------------------------------------------------------------------
  // Word pairing
  // ------------------------------------------------------------------

  // Words are taken in run, and in discard from the first start of page
  assign live = !cmd_seen
             && (write_state == WRITE_RUN
                 || (write_state == WRITE_DISCARD && word_valid && word_sop));

  // A held word with its end flag is written alone in the next cycle. This
  // arises only when a one-word page arrives while a first half waits.
  assign join_word  = held_valid && !held_end && word_valid && !word_sop;

  assign pair_write = live
                   && (held_valid ? (held_end || word_valid)
                                  : (word_valid && word_eop));

  assign held_load  = live
                   && word_valid
                   && (held_valid ? (held_end || word_sop) : !word_eop);

  assign pair_data[31:0]  = held_valid ? held_data : word_data;
  assign pair_data[63:32] = join_word ? word_data : 32'd0;

  assign pair_flags[START] = held_valid ? held_start : word_sop;
  assign pair_flags[END]   = held_valid ? (held_end || (join_word && word_eop))
                                        : 1'b1;

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= live && (held_load || (held_valid && !held_end && !word_valid));
    end
  end

  clock_gate u_held_gate (
    .clk     (rclk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data  <= word_data;
    held_start <= word_sop;
    held_end   <= word_eop;
  end

  // ------------------------------------------------------------------
  // FIFO write and almost-full
  // ------------------------------------------------------------------

  assign full       = wr_level[6];
  assign level_high = wr_level[6] || wr_level[5:3] == 3'b111;
  assign wr_en      = pair_write && !full;

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      almost_full <= 1'b1;
    end else begin
      almost_full <= write_next == WRITE_REQUEST
                  || write_next == WRITE_CLOSE
                  || level_high;
    end
  end

  // ==================================================================
  // FIFO
  // ==================================================================

  fifo_ram u_fifo (
    .wr_clk   (rclk),
    .wr_rst_n (rclk_rst_n),
    .wr_en    (wr_en),
    .wr_clear (wr_clear),
    .wr_data  (pair_data),
    .wr_flags (pair_flags),
    .wr_level (wr_level),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .scan_en  (scan_en),
    .rd_en    (rd_en),
    .rd_clear (flush),
    .rd_empty (rd_empty),
    .rd_data  (rd_data),
    .rd_flags (rd_flags)
  );

  // ==================================================================
  // Core side, core_clk
  // ==================================================================

  // ------------------------------------------------------------------
  // Flush state
  // ------------------------------------------------------------------

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  always_comb begin
    core_next = core_state;
    case (core_state)
      CORE_RUN: begin
        if (req_seen) begin
          core_next = CORE_ACKNOWLEDGE;
        end
      end
      CORE_ACKNOWLEDGE: begin
        if (!req_seen) begin
          core_next = CORE_RUN;
        end
      end
      CORE_PRIMED: begin
        if (req_seen) begin
          core_next = CORE_ACKNOWLEDGE;
        end
      end
      default: begin
        core_next = CORE_PRIMED;
      end
    endcase
  end

  assign clear_next = core_next != CORE_RUN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_PRIMED;
      flush      <= 1'b1;
    end else begin
      core_state <= core_next;
      flush      <= clear_next;
    end
  end

  assign ack = core_state[0];
  assign cmd = core_state[1];

  // ------------------------------------------------------------------
  // FIFO read
  // ------------------------------------------------------------------

  // An entry read now lands in the staging one cycle later, so the read
  // is issued only if the staging can still take it then. The parser's
  // entry_ready therefore reaches the FIFO read enable in the same cycle.
  assign pop   = slot0_valid && entry_ready;
  assign rd_en = !flush
              && !rd_empty
              && (!slot0_valid
                  || (!in_flight && (!slot1_valid || pop))
                  || (!slot1_valid && pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= rd_en && !clear_next;
    end
  end

  // ------------------------------------------------------------------
  // Staging
  // ------------------------------------------------------------------

  assign slot0_load = (!slot0_valid || pop) && (slot1_valid || in_flight);
  assign slot1_load = in_flight && slot0_valid && (slot1_valid || !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else if (clear_next) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      slot0_valid <= slot0_valid ? (!pop || slot1_valid || in_flight) : in_flight;
      slot1_valid <= slot1_valid ? (!pop || in_flight) : (in_flight && slot0_valid && !pop);
    end
  end

  clock_gate u_slot0_gate (
    .clk     (clk),
    .enable  (slot0_load),
    .scan_en (scan_en),
    .gclk    (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk     (clk),
    .enable  (slot1_load),
    .scan_en (scan_en),
    .gclk    (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_data  <= slot1_valid ? slot1_data : rd_data;
    slot0_flags <= slot1_valid ? slot1_flags : rd_flags;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_data  <= rd_data;
    slot1_flags <= rd_flags;
  end

  assign entry_valid = slot0_valid;
  assign entry_data  = slot0_data;
  assign entry_start = slot0_flags[START];
  assign entry_end   = slot0_flags[END];

endmodule
