// ====================================================================
// scan_flops.sv   kit scan flops with a clock-to-output delay
// ====================================================================

// The kit's cell models switch in zero time, so a flop behind a clock
// gate would take the bit that its predecessor on the plain clock has
// just launched. The run script binds every SDFH of the netlist to these
// wrappers, which keep the kit model and delay QN by 50 ps.

`timescale 1ns / 10ps

`define SCAN_FLOP(DRIVE)                                           \
module SDFH``DRIVE``_delayed (                                     \
  output QN,                                                       \
  input  D,                                                        \
  input  SE,                                                       \
  input  SI,                                                       \
  input  CLK                                                       \
);                                                                 \
  wire qn;                                                         \
  SDFH``DRIVE``_ASAP7_75t_R u_cell (                               \
    .QN (qn), .D (D), .SE (SE), .SI (SI), .CLK (CLK)               \
  );                                                               \
  assign #0.05 QN = qn;                                            \
endmodule

`SCAN_FLOP(x1)
`SCAN_FLOP(x2)
`SCAN_FLOP(x3)
`SCAN_FLOP(x4)
