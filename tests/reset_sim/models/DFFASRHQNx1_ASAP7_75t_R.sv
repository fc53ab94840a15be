// ====================================================================
// DFFASRHQNx1_ASAP7_75t_R.sv   four-state model of the kit flop
// ====================================================================

// SETN wins when both asynchronous pins are low, as in the kit's own
// model. An unknown asynchronous pin makes QN unknown, and so does an
// unknown clock edge unless QN already holds the value of !D.
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic clock_before;

  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0) begin
      QN <= 1'b0;
    end else if (RESETN === 1'b0 && SETN === 1'b1) begin
      QN <= 1'b1;
    end else if (SETN !== 1'b1 || RESETN !== 1'b1) begin
      QN <= 1'bx;
    end else if (clock_before === 1'b0 && CLK === 1'b1) begin
      QN <= !D;
    end else if (clock_before !== CLK && clock_before !== 1'b1 && CLK !== 1'b0 && QN !== !D) begin
      QN <= 1'bx;
    end
    clock_before = CLK;
  end

endmodule
