// ====================================================================
// reset_sim_tb.sv   four-state reset simulation of the top level
// ====================================================================

`timescale 1ps / 1ps

module reset_sim_tb;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  localparam int RESET_CYCLES   = 8;
  localparam int CHECK_CYCLES   = 1000;
  localparam int OUTPUTS        = 7;

  // Release falls between clock edges, away from every domain's edge
  localparam int RELEASE_OFFSET = 137;

  // ------------------------------------------------------------------
  // Design ports
  // ------------------------------------------------------------------

  logic         ch0_rclk      = 1'b0;
  logic         ch0_rst_n     = 1'b0;
  logic         ch0_valid     = 1'b0;
  logic         ch0_sop       = 1'b0;
  logic         ch0_eop       = 1'b0;
  logic [31:0]  ch0_data      = '0;
  logic         ch0_almost_full;

  logic         ch1_rclk      = 1'b0;
  logic         ch1_rst_n     = 1'b0;
  logic         ch1_valid     = 1'b0;
  logic         ch1_sop       = 1'b0;
  logic         ch1_eop       = 1'b0;
  logic [31:0]  ch1_data      = '0;
  logic         ch1_almost_full;

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         llr_req_valid = 1'b0;
  logic         llr_req_chan  = 1'b0;
  logic         llr_req_buf   = 1'b0;
  logic [8:0]   llr_req_block = '0;
  logic         llr_req_last  = 1'b0;
  logic         llr_rsp_valid;
  logic [255:0] llr_rsp_data;
  logic         cw_valid;
  logic         cw_ready      = 1'b0;
  logic [31:0]  cw_desc;

  // The bus is idle with no slave selected, so hready is high
  logic         hclk          = 1'b0;
  logic         hresetn       = 1'b0;
  logic         hsel          = 1'b0;
  logic [11:0]  haddr         = '0;
  logic [1:0]   htrans        = '0;
  logic         hwrite        = 1'b0;
  logic [2:0]   hsize         = '0;
  logic [2:0]   hburst        = '0;
  logic [3:0]   hprot         = '0;
  logic [31:0]  hwdata        = '0;
  logic         hready        = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  logic         scan_clk      = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  kerikeri_llr dut (
    .ch0_rclk        (ch0_rclk),
    .ch0_rst_n       (ch0_rst_n),
    .ch0_valid       (ch0_valid),
    .ch0_sop         (ch0_sop),
    .ch0_eop         (ch0_eop),
    .ch0_data        (ch0_data),
    .ch0_almost_full (ch0_almost_full),
    .ch1_rclk        (ch1_rclk),
    .ch1_rst_n       (ch1_rst_n),
    .ch1_valid       (ch1_valid),
    .ch1_sop         (ch1_sop),
    .ch1_eop         (ch1_eop),
    .ch1_data        (ch1_data),
    .ch1_almost_full (ch1_almost_full),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .llr_req_valid   (llr_req_valid),
    .llr_req_chan    (llr_req_chan),
    .llr_req_buf     (llr_req_buf),
    .llr_req_block   (llr_req_block),
    .llr_req_last    (llr_req_last),
    .llr_rsp_valid   (llr_rsp_valid),
    .llr_rsp_data    (llr_rsp_data),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_desc         (cw_desc),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // The start offsets are chosen so that no edges of two domains ever
  // fall in the same picosecond, which would make each release and
  // sample a race in a zero-delay simulation.
  always #500 core_clk = ~core_clk;

  initial begin
    #170;
    forever #625 ch0_rclk = ~ch0_rclk;
  end

  initial begin
    #390;
    forever #625 ch1_rclk = ~ch1_rclk;
  end

  initial begin
    #60;
    forever #1250 hclk = ~hclk;
  end

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  int core_edges = 0;
  int ch0_edges  = 0;
  int ch1_edges  = 0;
  int hclk_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge ch0_rclk) ch0_edges++;
  always @(posedge ch1_rclk) ch1_edges++;
  always @(posedge hclk)     hclk_edges++;

  logic checking = 1'b0;

  initial begin
    wait (core_edges >= RESET_CYCLES && ch0_edges >= RESET_CYCLES &&
          ch1_edges >= RESET_CYCLES && hclk_edges >= RESET_CYCLES);
    #RELEASE_OFFSET;
    core_rst_n = 1'b1;
    ch0_rst_n  = 1'b1;
    ch1_rst_n  = 1'b1;
    hresetn    = 1'b1;
    checking   = 1'b1;
    $display("reset_sim: resets released at %0d ps after %0d core_clk, %0d ch0_rclk, %0d ch1_rclk, %0d hclk edges",
             $time, core_edges, ch0_edges, ch1_edges, hclk_edges);
  end

  // ------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------

  // Outputs of every domain change only on rising edges, and no period
  // is shorter than core_clk's, so a sample at each falling edge of
  // core_clk sees every value that they take. scan_out is left out,
  // since in a stitched netlist it carries the last flop of each chain,
  // which holds data and has no reset.
  string names [OUTPUTS] = '{"ch0_almost_full", "ch1_almost_full", "llr_rsp_valid", "cw_valid",
                              "hreadyout", "hresp", "irq"};

  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] reported = '0;
  int                 cycles   = 0;
  int                 failures = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      unknown = {$isunknown(irq), $isunknown(hresp), $isunknown(hreadyout),
                 $isunknown(cw_valid), $isunknown(llr_rsp_valid), $isunknown(ch1_almost_full),
                 $isunknown(ch0_almost_full)};
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          failures++;
          if (!reported[i]) begin
            $display("reset_sim: %s unknown at %0d ps, core_clk cycle %0d after release",
                     names[i], $time, cycles);
            reported[i] = 1'b1;
          end
        end
      end
      cycles++;
      if (cycles == CHECK_CYCLES) begin
        if (failures == 0) begin
          $display("reset_sim: PASS, %0d control outputs known in all %0d core_clk cycles after release",
                   OUTPUTS, CHECK_CYCLES);
          $finish;
        end
        $display("reset_sim: FAIL, %0d unknown samples of %0d outputs in %0d core_clk cycles",
                 failures, $countones(reported), CHECK_CYCLES);
        $fatal(1);
      end
    end
  end

endmodule
