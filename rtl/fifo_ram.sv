// ====================================================================
// fifo_ram.sv   two-clock 64-entry FIFO around the register file
// ====================================================================

module fifo_ram (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic        wr_clear,
  input  logic [63:0] wr_data,
  input  logic [1:0]  wr_flags,
  output logic [6:0]  wr_level,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic        rd_clear,
  output logic        rd_empty,
  output logic [63:0] rd_data,
  output logic [1:0]  rd_flags
);

  localparam int DEPTH = 64;

  logic [6:0]            wr_bin;
  logic [6:0]            wr_bin_next;
  logic [6:0]            wr_gray;
  logic [6:0]            wr_gray_seen;

  logic [6:0]            rd_bin;
  logic [6:0]            rd_bin_next;
  logic [6:0]            rd_gray;
  logic [6:0]            rd_gray_seen;
  logic [6:0]            rd_bin_seen;
  logic [6:0]            rd_bin_decoded;

  logic [1:0]            flags [DEPTH];

  // ------------------------------------------------------------------
  // Write pointer
  // ------------------------------------------------------------------

  assign wr_bin_next = wr_bin + 7'd1;

  // No reset here. A channel reset must not move the pointer that the
  // core reads against, so the pointer is cleared only by wr_clear while
  // the core side holds its read pointer clear.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // ------------------------------------------------------------------
  // Read pointer as the write side sees it
  // ------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_rd_gray_sync
    sync_cell u_sync (
      .clk (wr_clk),
      .d   (rd_gray[bit_index]),
      .q   (rd_gray_seen[bit_index])
    );

    assign rd_bin_decoded[bit_index] = ^rd_gray_seen[6:bit_index];
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_bin_seen <= '0;
    end else begin
      rd_bin_seen <= rd_bin_decoded;
    end
  end

  assign wr_level = wr_bin - rd_bin_seen;

  // ------------------------------------------------------------------
  // Flag array
  // ------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_flag
    logic       flag_clk;
    logic [1:0] entry_flags;

    clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (wr_en && wr_bin[5:0] == 6'(entry)),
      .scan_en (scan_en),
      .gclk    (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      entry_flags <= wr_flags;
    end

    assign flags[entry] = entry_flags;
  end

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  fakeregfile_64x64 u_ram (
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_bin[5:0]),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_bin[5:0]),
    .rdata_out (rd_data)
  );

  // ------------------------------------------------------------------
  // Read pointer
  // ------------------------------------------------------------------

  assign rd_bin_next = rd_bin + 7'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) begin
      rd_flags <= flags[rd_bin[5:0]];
    end
  end

  // ------------------------------------------------------------------
  // Write pointer as the read side sees it
  // ------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_wr_gray_sync
    sync_cell u_sync (
      .clk (rd_clk),
      .d   (wr_gray[bit_index]),
      .q   (wr_gray_seen[bit_index])
    );
  end

  assign rd_empty = rd_gray == wr_gray_seen;

endmodule
