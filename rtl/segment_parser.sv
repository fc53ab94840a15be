// ====================================================================
// segment_parser.sv   page header check and segment dispatch
// ====================================================================

module segment_parser #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  scan_en,

  // Entries from ingress
  input  logic                  entry_valid,
  output logic                  entry_ready,
  input  logic [63:0]           entry_data,
  input  logic                  entry_start,
  input  logic                  entry_end,

  // Decode lanes
  input  logic [LANES-1:0][3:0] lane_free,
  input  logic [LANES-1:0]      lane_seg_room,
  output logic [LANES-1:0]      seg_push,
  output logic [1:0]            seg_kind,
  output logic [2:0]            seg_k,
  output logic [3:0]            seg_len,
  output logic                  seg_buf,
  output logic [6:0]            seg_index,
  output logic [LANES-1:0]      entry_push,
  output logic [63:0]           lane_entry,

  // Buffer control
  output logic                  claim_valid,
  input  logic                  claim_ready,
  output logic [7:0]            claim_group,
  output logic [15:0]           claim_tag,
  input  logic                  claim_buf,
  output logic                  page_flag_valid,
  output logic                  page_flag_buf,
  output logic                  page_flag_truncated,
  output logic                  page_flag_overlong,
  output logic                  header_error,
  output logic                  in_header
);

  // ------------------------------------------------------------------
  // Constants and state
  // ------------------------------------------------------------------

  localparam logic [31:0] SYNC         = 32'h4C4C_5253;
  localparam logic [7:0]  SEGMENTS     = 8'd108;
  localparam logic [6:0]  LAST_SEGMENT = 7'd107;
  localparam logic [4:0]  LAST_FIELDS  = 5'd27;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    HEADER = 3'd1,
    CLAIM  = 3'd2,
    DATA   = 3'd3,
    PAD    = 3'd4,
    VOID   = 3'd5
  } parse_state_t;

  parse_state_t     state;
  logic [4:0]       header_count;
  logic [6:0]       segment;
  logic             segment_open;
  logic [2:0]       remaining;
  logic [LANES-1:0] open_lane;
  logic             page_buf;

  // Descriptor of the current segment: {kind, k, length - 1}
  logic [6:0]       current_desc;

  // ------------------------------------------------------------------
  // Header checks
  // ------------------------------------------------------------------

  logic             first_bad;
  logic [3:0]       field_bad;
  logic [27:0]      field_desc;

  assign first_bad = entry_end
                   || entry_data[31:0] != SYNC
                   || entry_data[63:56] != SEGMENTS;

  for (genvar f = 0; f < 4; f++) begin : g_field
    logic       kind;
    logic [2:0] rice_k;
    logic [3:0] length;

    assign kind   = entry_data[16*f];
    assign rice_k = entry_data[16*f+1 +: 3];
    assign length = entry_data[16*f+4 +: 4];

    assign field_bad[f]         = length == 4'd0 || length > 4'd8 || (!kind && length != 4'd8);
    assign field_desc[7*f +: 7] = {kind, rice_k, length[2:0] - 3'd1};
  end

  // ------------------------------------------------------------------
  // Segment descriptor store
  // ------------------------------------------------------------------

  // Rows of four descriptors shift towards row 0. Header entry n enters
  // at the top, so after entry 27 row 0 holds segments 0 to 3. Dispatch
  // shifts once per four segments, so no wide read multiplexer is needed.
  logic              header_take;
  logic              row_done;
  logic              shift_enable;
  logic              shift_clk;
  logic [26:0][27:0] desc_rows;

  assign shift_enable = header_take || row_done;

  clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (shift_enable),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    desc_rows <= {field_desc, desc_rows[26:1]};
  end

  // ------------------------------------------------------------------
  // Lane choice
  // ------------------------------------------------------------------

  // A lane pushed in the last cycle has not yet counted that segment in
  // lane_free or lane_seg_room, so it is skipped for one cycle.
  logic [LANES-1:0] lane_fit;
  logic [LANES-1:0] lane_pick;
  logic             lane_found;

  for (genvar l = 0; l < LANES; l++) begin : g_fit
    assign lane_fit[l] = lane_seg_room[l]
                      && !seg_push[l]
                      && (state == VOID || lane_free[l] > {1'b0, current_desc[2:0]});
  end

  assign lane_pick  = lane_fit & (~lane_fit + 1'b1);
  assign lane_found = |lane_fit;

  // ------------------------------------------------------------------
  // Entry acceptance
  // ------------------------------------------------------------------

  logic take;

  always_comb begin
    case (state)
      IDLE:    entry_ready = 1'b1;
      HEADER:  entry_ready = !entry_start;
      DATA:    entry_ready = !entry_start && (segment_open || lane_found);
      default: entry_ready = 1'b0;
    endcase
  end

  assign take        = entry_valid && entry_ready;
  assign header_take = take && state == HEADER;

  // ------------------------------------------------------------------
  // Data entry bookkeeping
  // ------------------------------------------------------------------

  logic             data_take;
  logic             void_push;
  logic             segment_close;
  logic [2:0]       remaining_next;
  logic [LANES-1:0] data_lane;
  logic             page_last;

  assign data_take = take && state == DATA;
  assign void_push = state == VOID && lane_found;

  // Entries of the open segment still to come after this one
  assign remaining_next = segment_open ? remaining - 3'd1 : current_desc[2:0];
  assign segment_close  = remaining_next == 3'd0;
  assign data_lane      = segment_open ? open_lane : lane_pick;
  assign page_last      = segment == LAST_SEGMENT;

  // ------------------------------------------------------------------
  // Parser state
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state               <= IDLE;
      header_count        <= '0;
      segment             <= '0;
      segment_open        <= 1'b0;
      remaining           <= '0;
      open_lane           <= '0;
      page_buf            <= 1'b0;
      header_error        <= 1'b0;
      page_flag_valid     <= 1'b0;
      page_flag_truncated <= 1'b0;
      page_flag_overlong  <= 1'b0;
    end else begin
      header_error    <= 1'b0;
      page_flag_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (take && entry_start) begin
            if (first_bad) begin
              header_error <= 1'b1;
            end else begin
              state        <= HEADER;
              header_count <= 5'd1;
            end
          end
        end

        // A start flag inside the header is left for the next page
        HEADER: begin
          if (entry_valid && entry_start) begin
            header_error <= 1'b1;
            state        <= IDLE;
          end else if (take) begin
            if (entry_end || |field_bad) begin
              header_error <= 1'b1;
              state        <= IDLE;
            end else if (header_count == LAST_FIELDS) begin
              state <= CLAIM;
            end else begin
              header_count <= header_count + 5'd1;
            end
          end
        end

        CLAIM: begin
          if (claim_ready) begin
            state        <= DATA;
            page_buf     <= claim_buf;
            segment      <= '0;
            segment_open <= 1'b0;
          end
        end

        // A start flag in the data truncates the page and waits for the next
        DATA: begin
          if (entry_valid && entry_start) begin
            page_flag_valid     <= 1'b1;
            page_flag_truncated <= 1'b1;
            page_flag_overlong  <= 1'b0;
            if (segment_open) begin
              state <= PAD;
            end else begin
              state <= VOID;
            end
          end else if (take) begin
            segment_open <= !segment_close;
            remaining    <= remaining_next;
            if (!segment_open) begin
              open_lane <= lane_pick;
            end
            if (segment_close) begin
              segment <= segment + 7'd1;
            end

            if (segment_close && page_last) begin
              state <= IDLE;
              if (!entry_end) begin
                page_flag_valid     <= 1'b1;
                page_flag_truncated <= 1'b0;
                page_flag_overlong  <= 1'b1;
              end
            end else if (entry_end) begin
              page_flag_valid     <= 1'b1;
              page_flag_truncated <= 1'b1;
              page_flag_overlong  <= 1'b0;
              if (segment_close) begin
                state <= VOID;
              end else begin
                state <= PAD;
              end
            end
          end
        end

        PAD: begin
          remaining <= remaining - 3'd1;
          if (remaining == 3'd1) begin
            segment_open <= 1'b0;
            segment      <= segment + 7'd1;
            if (page_last) begin
              state <= IDLE;
            end else begin
              state <= VOID;
            end
          end
        end

        VOID: begin
          if (lane_found) begin
            segment <= segment + 7'd1;
            if (page_last) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign in_header     = state == HEADER || state == CLAIM;
  assign claim_valid   = state == CLAIM;
  assign page_flag_buf = page_buf;

  // ------------------------------------------------------------------
  // Current descriptor
  // ------------------------------------------------------------------

  // Row 1 is read at the edge where it moves into row 0
  logic       advance;
  logic [6:0] row_next_desc;

  assign advance       = (data_take && segment_close) || (state == PAD && remaining == 3'd1);
  assign row_done      = advance && segment[1:0] == 2'd3;
  assign row_next_desc = desc_rows[0][7*(segment[1:0] + 2'd1) +: 7];

  always_ff @(posedge clk) begin
    if (header_take && header_count == LAST_FIELDS) begin
      current_desc <= desc_rows[1][6:0];
    end else if (advance) begin
      current_desc <= row_done ? desc_rows[1][6:0] : row_next_desc;
    end
  end

  // ------------------------------------------------------------------
  // Page fields for the claim
  // ------------------------------------------------------------------

  logic page_enable;
  logic page_clk;

  assign page_enable = take && state == IDLE && entry_start;

  clock_gate u_page_gate (
    .clk     (clk),
    .enable  (page_enable),
    .scan_en (scan_en),
    .gclk    (page_clk)
  );

  always_ff @(posedge page_clk) begin
    claim_group <= entry_data[39:32];
    claim_tag   <= entry_data[55:40];
  end

  // ------------------------------------------------------------------
  // Lane outputs
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      seg_push   <= '0;
      entry_push <= '0;
    end else begin
      seg_push   <= (data_take && !segment_open) || void_push ? lane_pick : '0;
      entry_push <= data_take ? data_lane : (state == PAD ? open_lane : '0);
    end
  end

  always_ff @(posedge clk) begin
    if ((data_take && !segment_open) || void_push) begin
      seg_buf   <= page_buf;
      seg_index <= segment;
      if (state == VOID) begin
        seg_kind <= 2'd2;
        seg_k    <= 3'd0;
        seg_len  <= 4'd0;
      end else begin
        seg_kind <= {1'b0, current_desc[6]};
        seg_k    <= current_desc[5:3];
        seg_len  <= {1'b0, current_desc[2:0]} + 4'd1;
      end
    end
  end

  // Zero entries complete a segment cut short by the end of its page
  logic entry_enable;
  logic entry_clk;

  assign entry_enable = data_take || state == PAD;

  clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (entry_enable),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    lane_entry <= state == PAD ? '0 : entry_data;
  end

endmodule
