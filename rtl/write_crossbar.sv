// ====================================================================
// write_crossbar.sv   lane plane words to the four bank indices
// ====================================================================

module write_crossbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   scan_en,

  // Lanes
  input  logic [LANES-1:0]       lane_word_valid,
  output logic [LANES-1:0]       lane_word_ready,
  input  logic [LANES-1:0][63:0] lane_word_data,
  input  logic [LANES-1:0]       lane_word_buf,
  input  logic [LANES-1:0][6:0]  lane_word_seg,
  input  logic [LANES-1:0][2:0]  lane_word_index,

  // Banks, index b of the buffer in bank_wr_buf
  output logic [3:0]             bank_wr_en,
  output logic [3:0]             bank_wr_buf,
  output logic [3:0][7:0]        bank_wr_addr,
  output logic [3:0][63:0]       bank_wr_data
);

  // ------------------------------------------------------------------
  // Bank index and address of each lane word
  // ------------------------------------------------------------------

  // The address 72*p + 2*(s mod 36) + (w >> 2) equals 2*s + w[2],
  // because 72*p is 2*(s - s mod 36).
  logic [LANES-1:0][1:0] lane_bank;
  logic [LANES-1:0][7:0] lane_addr;
  logic [3:0][LANES-1:0] request;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0] plane;

    assign plane        = lane_word_seg[l] >= 7'd72 ? 2'd2
                        : lane_word_seg[l] >= 7'd36 ? 2'd1
                        : 2'd0;
    assign lane_bank[l] = lane_word_index[l][1:0] + plane;
    assign lane_addr[l] = {lane_word_seg[l], lane_word_index[l][2]};

    for (genvar b = 0; b < 4; b++) begin : g_request
      assign request[b][l] = lane_word_valid[l] && lane_bank[l] == 2'(b);
    end
  end

  // ------------------------------------------------------------------
  // Rotating priority per bank index
  // ------------------------------------------------------------------

  logic [3:0][LANES-1:0] grant;

  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    logic [LANES-1:0] above;
    logic [LANES-1:0] masked;
    logic [LANES-1:0] first_masked;
    logic [LANES-1:0] first_any;

    // Lanes above the last winner go first
    assign masked       = request[b] & above;
    assign first_masked = masked & (~masked + 1'b1);
    assign first_any    = request[b] & (~request[b] + 1'b1);
    assign grant[b]     = |masked ? first_masked : first_any;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        above <= '0;
      end else if (|request[b]) begin
        above <= ~(grant[b] | (grant[b] - 1'b1));
      end
    end
  end

  always_comb begin
    lane_word_ready = '0;
    for (int b = 0; b < 4; b++) begin
      lane_word_ready = lane_word_ready | grant[b];
    end
  end

  // ------------------------------------------------------------------
  // Route and bank write stages
  // ------------------------------------------------------------------

  // The route stage sits by the lanes and the write stage by the banks,
  // so the long wire east gets a cycle of its own. A bank write never
  // waits, so both stages move every cycle and no lane waits on them.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        route_valid;
    logic        route_buf;
    logic [7:0]  route_addr;
    logic [63:0] route_data;
    logic        route_enable;
    logic        route_clk;
    logic        write_clk;
    logic        write_buf;
    logic [7:0]  write_addr;
    logic [63:0] write_data;
    logic        pick_buf;
    logic [7:0]  pick_addr;
    logic [63:0] pick_data;

    assign route_enable = |request[b];

    always_comb begin
      pick_buf  = 1'b0;
      pick_addr = '0;
      pick_data = '0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[b][l]) begin
          pick_buf  = pick_buf | lane_word_buf[l];
          pick_addr = pick_addr | lane_addr[l];
          pick_data = pick_data | lane_word_data[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        route_valid   <= 1'b0;
        bank_wr_en[b] <= 1'b0;
      end else begin
        route_valid   <= route_enable;
        bank_wr_en[b] <= route_valid;
      end
    end

    clock_gate u_route_gate (
      .clk     (clk),
      .enable  (route_enable),
      .scan_en (scan_en),
      .gclk    (route_clk)
    );

    always_ff @(posedge route_clk) begin
      route_buf  <= pick_buf;
      route_addr <= pick_addr;
      route_data <= pick_data;
    end

    clock_gate u_write_gate (
      .clk     (clk),
      .enable  (route_valid),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_buf  <= route_buf;
      write_addr <= route_addr;
      write_data <= route_data;
    end

    assign bank_wr_buf[b]  = write_buf;
    assign bank_wr_addr[b] = write_addr;
    assign bank_wr_data[b] = write_data;
  end

endmodule
