// ====================================================================
// reset_sync.sv   reset synchronizer with retimed assertion
// ====================================================================

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic async_n;
  logic stage1_qn;
  logic stage2_qn;
  logic retime1;
  logic retime2;

  assign async_n = arst_n | test_mode;

  // First two stages clear asynchronously and are left out of scan.
  // Stage 1 presets QN high in reset; stage 2 clears QN low, so its QN
  // is the released reset without an inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (async_n),
    .QN     (stage2_qn)
  );

  // Retiming stages: assertion reaches the logic on a clock edge too
  always_ff @(posedge clk) begin
    retime1 <= stage2_qn;
    retime2 <= retime1;
  end

  assign rst_n = retime2 | test_mode;

endmodule
