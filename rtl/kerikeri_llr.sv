// ====================================================================
// kerikeri_llr.sv   soft-read decompressor and LLR mapper, top level
// ====================================================================

module kerikeri_llr #(
  parameter int LANES = 3
) (
  // West, channel 0
  input  logic         ch0_rclk,
  input  logic         ch0_rst_n,
  input  logic         ch0_valid,
  input  logic         ch0_sop,
  input  logic         ch0_eop,
  input  logic [31:0]  ch0_data,
  output logic         ch0_almost_full,

  // West, channel 1
  input  logic         ch1_rclk,
  input  logic         ch1_rst_n,
  input  logic         ch1_valid,
  input  logic         ch1_sop,
  input  logic         ch1_eop,
  input  logic [31:0]  ch1_data,
  output logic         ch1_almost_full,

  // East, LDPC read port and descriptors
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         llr_req_valid,
  input  logic         llr_req_chan,
  input  logic         llr_req_buf,
  input  logic [8:0]   llr_req_block,
  input  logic         llr_req_last,
  output logic         llr_rsp_valid,
  output logic [255:0] llr_rsp_data,
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic [31:0]  cw_desc,

  // North, AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // South, test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ------------------------------------------------------------------
  // Clock roots and resets
  // ------------------------------------------------------------------

  logic clk;
  logic hclk_root;
  logic rst_n;
  logic hrst_n;
  logic [1:0] rclk;
  logic [1:0] rclk_rst_n;

  clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  clock_mux u_ch0_clk_mux (
    .func_clk  (ch0_rclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rclk[0])
  );

  clock_mux u_ch1_clk_mux (
    .func_clk  (ch1_rclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rclk[1])
  );

  clock_mux u_hclk_mux (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  reset_sync u_core_rst (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  reset_sync u_ch0_rst (
    .clk       (rclk[0]),
    .arst_n    (ch0_rst_n),
    .test_mode (test_mode),
    .rst_n     (rclk_rst_n[0])
  );

  reset_sync u_ch1_rst (
    .clk       (rclk[1]),
    .arst_n    (ch1_rst_n),
    .test_mode (test_mode),
    .rst_n     (rclk_rst_n[1])
  );

  reset_sync u_h_rst (
    .clk       (hclk_root),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (hrst_n)
  );

  // ------------------------------------------------------------------
  // Channel and mapper connections
  // ------------------------------------------------------------------

  logic [1:0]        phy_valid;
  logic [1:0]        phy_sop;
  logic [1:0]        phy_eop;
  logic [1:0][31:0]  phy_data;
  logic [1:0]        almost_full;

  assign phy_valid = {ch1_valid, ch0_valid};
  assign phy_sop   = {ch1_sop, ch0_sop};
  assign phy_eop   = {ch1_eop, ch0_eop};
  assign phy_data  = {ch1_data, ch0_data};

  assign ch0_almost_full = almost_full[0];
  assign ch1_almost_full = almost_full[1];

  // Bank n is channel n[3], buffer n[2], bank index n[1:0]
  logic [15:0]       bank_rd_en;
  logic [15:0][7:0]  bank_rd_addr;
  logic [15:0][63:0] bank_rd_data;

  logic [3:0]        readable;
  logic [3:0]        read_start;
  logic [3:0]        release_buf;

  logic [1:0]        set_req_valid;
  logic [1:0]        set_req_ready;
  logic [1:0]        set_req_buf;
  logic [1:0][7:0]   set_req_group;

  logic [1:0]        desc_valid;
  logic [1:0]        desc_ready;
  logic [1:0][31:0]  desc_data;

  logic [1:0]        page_done;
  logic [1:0][1:0]   pages_dropped;
  logic [1:0]        header_error;
  logic [1:0][3:0]   buffer_state;

  // ------------------------------------------------------------------
  // Channels
  // ------------------------------------------------------------------

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel

    logic              entry_valid;
    logic              entry_ready;
    logic [63:0]       entry_data;
    logic              entry_start;
    logic              entry_end;
    logic              flush;

    logic [LANES-1:0][3:0] lane_free;
    logic [LANES-1:0]      lane_seg_room;
    logic [LANES-1:0]      seg_push;
    logic [1:0]            seg_kind;
    logic [2:0]            seg_k;
    logic [3:0]            seg_len;
    logic                  seg_buf;
    logic [6:0]            seg_index;
    logic [LANES-1:0]      entry_push;
    logic [63:0]           lane_entry;

    logic [LANES-1:0]       word_valid;
    logic [LANES-1:0]       word_ready;
    logic [LANES-1:0][63:0] word_data;
    logic [LANES-1:0]       word_buf;
    logic [LANES-1:0][6:0]  word_seg;
    logic [LANES-1:0][2:0]  word_index;
    logic [LANES-1:0]       done_valid;
    logic [LANES-1:0]       done_buf;
    logic [LANES-1:0]       done_error;

    logic              claim_valid;
    logic              claim_ready;
    logic [7:0]        claim_group;
    logic [15:0]       claim_tag;
    logic              claim_buf;
    logic              page_flag_valid;
    logic              page_flag_buf;
    logic              page_flag_truncated;
    logic              page_flag_overlong;
    logic              in_header;

    logic [3:0]        bank_wr_en;
    logic [3:0]        bank_wr_buf;
    logic [3:0][7:0]   bank_wr_addr;
    logic [3:0][63:0]  bank_wr_data;

    ingress u_ingress (
      .rclk        (rclk[ch]),
      .rclk_rst_n  (rclk_rst_n[ch]),
      .phy_valid   (phy_valid[ch]),
      .phy_sop     (phy_sop[ch]),
      .phy_eop     (phy_eop[ch]),
      .phy_data    (phy_data[ch]),
      .almost_full (almost_full[ch]),
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .entry_valid (entry_valid),
      .entry_ready (entry_ready),
      .entry_data  (entry_data),
      .entry_start (entry_start),
      .entry_end   (entry_end),
      .flush       (flush)
    );

    segment_parser #(
      .LANES (LANES)
    ) u_parser (
      .clk                 (clk),
      .rst_n               (rst_n),
      .flush               (flush),
      .scan_en             (scan_en),
      .entry_valid         (entry_valid),
      .entry_ready         (entry_ready),
      .entry_data          (entry_data),
      .entry_start         (entry_start),
      .entry_end           (entry_end),
      .lane_free           (lane_free),
      .lane_seg_room       (lane_seg_room),
      .seg_push            (seg_push),
      .seg_kind            (seg_kind),
      .seg_k               (seg_k),
      .seg_len             (seg_len),
      .seg_buf             (seg_buf),
      .seg_index           (seg_index),
      .entry_push          (entry_push),
      .lane_entry          (lane_entry),
      .claim_valid         (claim_valid),
      .claim_ready         (claim_ready),
      .claim_group         (claim_group),
      .claim_tag           (claim_tag),
      .claim_buf           (claim_buf),
      .page_flag_valid     (page_flag_valid),
      .page_flag_buf       (page_flag_buf),
      .page_flag_truncated (page_flag_truncated),
      .page_flag_overlong  (page_flag_overlong),
      .header_error        (header_error[ch]),
      .in_header           (in_header)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      decode_lane u_lane (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush),
        .scan_en    (scan_en),
        .free       (lane_free[lane]),
        .seg_room   (lane_seg_room[lane]),
        .seg_push   (seg_push[lane]),
        .seg_kind   (seg_kind),
        .seg_k      (seg_k),
        .seg_len    (seg_len),
        .seg_buf    (seg_buf),
        .seg_index  (seg_index),
        .entry_push (entry_push[lane]),
        .entry_data (lane_entry),
        .word_valid (word_valid[lane]),
        .word_ready (word_ready[lane]),
        .word_data  (word_data[lane]),
        .word_buf   (word_buf[lane]),
        .word_seg   (word_seg[lane]),
        .word_index (word_index[lane]),
        .done_valid (done_valid[lane]),
        .done_buf   (done_buf[lane]),
        .done_error (done_error[lane])
      );
    end

    write_crossbar #(
      .LANES (LANES)
    ) u_crossbar (
      .clk              (clk),
      .rst_n            (rst_n),
      .flush            (flush),
      .scan_en          (scan_en),
      .lane_word_valid  (word_valid),
      .lane_word_ready  (word_ready),
      .lane_word_data   (word_data),
      .lane_word_buf    (word_buf),
      .lane_word_seg    (word_seg),
      .lane_word_index  (word_index),
      .bank_wr_en       (bank_wr_en),
      .bank_wr_buf      (bank_wr_buf),
      .bank_wr_addr     (bank_wr_addr),
      .bank_wr_data     (bank_wr_data)
    );

    buffer_control #(
      .LANES   (LANES),
      .CHANNEL (ch)
    ) u_buffers (
      .clk                 (clk),
      .rst_n               (rst_n),
      .flush               (flush),
      .scan_en             (scan_en),
      .claim_valid         (claim_valid),
      .claim_ready         (claim_ready),
      .claim_group         (claim_group),
      .claim_tag           (claim_tag),
      .claim_buf           (claim_buf),
      .page_flag_valid     (page_flag_valid),
      .page_flag_buf       (page_flag_buf),
      .page_flag_truncated (page_flag_truncated),
      .page_flag_overlong  (page_flag_overlong),
      .in_header           (in_header),
      .done_valid          (done_valid),
      .done_buf            (done_buf),
      .done_error          (done_error),
      .bank_wr_en          (bank_wr_en),
      .bank_wr_buf         (bank_wr_buf),
      .set_req_valid       (set_req_valid[ch]),
      .set_req_ready       (set_req_ready[ch]),
      .set_req_buf         (set_req_buf[ch]),
      .set_req_group       (set_req_group[ch]),
      .readable            (readable[2*ch +: 2]),
      .read_start          (read_start[2*ch +: 2]),
      .release_buf         (release_buf[2*ch +: 2]),
      .desc_valid          (desc_valid[ch]),
      .desc_ready          (desc_ready[ch]),
      .desc_data           (desc_data[ch]),
      .page_done           (page_done[ch]),
      .pages_dropped       (pages_dropped[ch]),
      .state               (buffer_state[ch])
    );

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      bank_ram u_bank (
        .clk     (clk),
        .wr_en   (bank_wr_en[bank % 4] && bank_wr_buf[bank % 4] == 1'(bank / 4)),
        .wr_addr (bank_wr_addr[bank % 4]),
        .wr_data (bank_wr_data[bank % 4]),
        .rd_en   (bank_rd_en[8*ch + bank]),
        .rd_addr (bank_rd_addr[8*ch + bank]),
        .rd_data (bank_rd_data[8*ch + bank])
      );
    end

  end

  // ------------------------------------------------------------------
  // Read port, LLR table and descriptors
  // ------------------------------------------------------------------

  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  logic        bridge_valid;
  logic        bridge_ready;
  logic        bridge_write;
  logic [7:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_rsp_valid;
  logic [31:0] bridge_rsp_data;
  logic        read_error;

  llr_mapper u_mapper (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .req_valid        (llr_req_valid),
    .req_chan         (llr_req_chan),
    .req_buf          (llr_req_buf),
    .req_block        (llr_req_block),
    .req_last         (llr_req_last),
    .rsp_valid        (llr_rsp_valid),
    .rsp_data         (llr_rsp_data),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_data     (bank_rd_data),
    .readable         (readable),
    .read_start       (read_start),
    .release_buf      (release_buf),
    .read_error       (read_error),
    .set_req_valid    (set_req_valid),
    .set_req_ready    (set_req_ready),
    .set_req_buf      (set_req_buf),
    .set_req_group    (set_req_group),
    .table_ce         (table_ce),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata),
    .bridge_valid     (bridge_valid),
    .bridge_ready     (bridge_ready),
    .bridge_write     (bridge_write),
    .bridge_addr      (bridge_addr),
    .bridge_wdata     (bridge_wdata),
    .bridge_rsp_valid (bridge_rsp_valid),
    .bridge_rsp_data  (bridge_rsp_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .cw_valid         (cw_valid),
    .cw_ready         (cw_ready),
    .cw_desc          (cw_desc)
  );

  table_ram u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // ------------------------------------------------------------------
  // AHB slave and status
  // ------------------------------------------------------------------

  ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk             (hclk_root),
    .hrst_n           (hrst_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bridge_valid     (bridge_valid),
    .bridge_ready     (bridge_ready),
    .bridge_write     (bridge_write),
    .bridge_addr      (bridge_addr),
    .bridge_wdata     (bridge_wdata),
    .bridge_rsp_valid (bridge_rsp_valid),
    .bridge_rsp_data  (bridge_rsp_data),
    .page_done        (page_done),
    .pages_dropped    (pages_dropped),
    .header_error     (header_error),
    .read_error       (read_error),
    .buffer_state     (buffer_state)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
