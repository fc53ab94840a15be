// ====================================================================
// ICGx1_ASAP7_75t_R.sv   four-state model of the kit clock gate
// ====================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enabled = ENA | SE;
    end else if (CLK !== 1'b1 && enabled !== (ENA | SE)) begin
      enabled = 1'bx;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
