// ====================================================================
// scan_shift_tb.sv   flush test through every scan chain
// ====================================================================

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 10.0;

  // Inputs change 2 ns after the rising edge, inside the tester's 0.5 to
  // 4.0 ns input delay, and outputs are strobed just before the next edge.
  localparam real DRIVE  = 2.0;
  localparam real STROBE = 9.5;

  // ------------------------------------------------------------------
  // Netlist in shift mode
  // ------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // The functional inputs, resets among them, change at random with the
  // scan inputs: in shift they reach only D pins, and test_mode holds
  // every reset released. The functional clocks stay low.
  localparam int FUNCTIONAL = 147;
  logic [FUNCTIONAL-1:0] functional = '0;

  kerikeri_llr dut (
    .ch0_rclk        (1'b0),
    .ch0_rst_n       (functional[0]),
    .ch0_valid       (functional[1]),
    .ch0_sop         (functional[2]),
    .ch0_eop         (functional[3]),
    .ch0_data        (functional[35:4]),
    .ch0_almost_full (),
    .ch1_rclk        (1'b0),
    .ch1_rst_n       (functional[36]),
    .ch1_valid       (functional[37]),
    .ch1_sop         (functional[38]),
    .ch1_eop         (functional[39]),
    .ch1_data        (functional[71:40]),
    .ch1_almost_full (),
    .core_clk        (1'b0),
    .core_rst_n      (functional[72]),
    .llr_req_valid   (functional[73]),
    .llr_req_chan    (functional[74]),
    .llr_req_buf     (functional[75]),
    .llr_req_block   (functional[84:76]),
    .llr_req_last    (functional[85]),
    .llr_rsp_valid   (),
    .llr_rsp_data    (),
    .cw_valid        (),
    .cw_ready        (functional[86]),
    .cw_desc         (),
    .hclk            (1'b0),
    .hresetn         (functional[87]),
    .hsel            (functional[88]),
    .haddr           (functional[100:89]),
    .htrans          (functional[102:101]),
    .hwrite          (functional[103]),
    .hsize           (functional[106:104]),
    .hburst          (functional[109:107]),
    .hprot           (functional[113:110]),
    .hwdata          (functional[145:114]),
    .hready          (functional[146]),
    .hreadyout       (),
    .hresp           (),
    .hrdata          (),
    .irq             (),
    .scan_clk        (scan_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // ------------------------------------------------------------------
  // Chains and pattern
  // ------------------------------------------------------------------

  int length     [CHAINS];
  int inversions [CHAINS];
  int longest;
  int flops;
  int cycles;

  // Runs of 0 and 1, each 1 to 8 bits long as a 16-bit LFSR picks, seeded
  // by the chain so that no two chains carry the same stream
  logic pattern [CHAINS][$];

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    count;
    int    qn_stages;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d\n", chain, count, qn_stages) != 3 || chain != i) begin
        $fatal(1, "%s: no line for chain %0d", path, i);
      end
      length[i]     = count;
      inversions[i] = qn_stages;
    end
    $fclose(file);

    longest = 0;
    flops   = 0;
    foreach (length[i]) begin
      longest = length[i] > longest ? length[i] : longest;
      flops  += length[i];
    end
    cycles = 2 * longest;
  endtask

  task automatic make_patterns();
    logic [15:0] lfsr;
    logic        value;

    for (int i = 0; i < CHAINS; i++) begin
      lfsr  = 16'hACE1 ^ 16'(i * 16'h1F35);
      value = i[0];
      while (pattern[i].size() < cycles) begin
        repeat (1 + lfsr[2:0]) begin
          pattern[i].push_back(value);
        end
        lfsr  = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        value = ~value;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------

  // Every SDFH stage gives out QN, so a bit leaves chain c inverted when
  // the chain has an odd number of stages. The lockup latches do not
  // invert. The first length[c] bits out are the flops' start state.
  int mismatches [CHAINS];
  int checked    [CHAINS];
  int first_miss [CHAINS];

  initial begin
    logic expected;
    int   failed;

    read_chains();
    make_patterns();
    foreach (mismatches[i]) begin
      mismatches[i] = 0;
      checked[i]    = 0;
      first_miss[i] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      #(DRIVE);
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][cycle];
      end
      for (int i = 0; i < FUNCTIONAL; i++) begin
        functional[i] = 1'($urandom);
      end
      #(STROBE - DRIVE);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          expected = pattern[i][cycle - length[i]] ^ inversions[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (first_miss[i] < 0) begin
              first_miss[i] = cycle;
            end
          end
        end
      end
    end

    // Results
    failed = 0;
    $display("%-6s %7s %11s %8s %11s %11s", "chain", "length", "inversions", "checked", "mismatches", "first_miss");
    for (int i = 0; i < CHAINS; i++) begin
      $display("%-6d %7d %11d %8d %11d %11d", i, length[i], inversions[i], checked[i], mismatches[i], first_miss[i]);
      if (mismatches[i] != 0 || checked[i] < longest) begin
        failed++;
      end
    end
    // Every flop took SI at every edge, and D differed from SI at a
    // tenth of the edges or more, so shift does not rest on D's timing
    $display("flop edges with D other than SI: %0d; flop edges after which QN was not the inverse of SI: %0d",
             scan_flop_counts::d_differs, scan_flop_counts::not_si);
    if (scan_flop_counts::not_si != 0 || scan_flop_counts::d_differs * 10 < longint'(cycles) * flops) begin
      $display("flop check failed: %0d flops seen", flops);
      failed++;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %.0f MHz", CHAINS, cycles, 1000.0 / PERIOD);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
