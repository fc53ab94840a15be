// ====================================================================
// scan_flops.sv   kit scan flops with a clock-to-output delay
// ====================================================================

// The kit's cell models switch in zero time, so a flop behind a clock
// gate would take the bit that its predecessor on the plain clock has
// just launched. The run script binds every SDFH of the netlist to these
// wrappers, which keep the kit model and delay QN by 50 ps.
//
// The shift mode's constraints cut hold on the D pins of scan flops,
// since with SE at 1 the cell takes SI whatever D does. Each wrapper
// counts the rising edges at which D differs from SI, and the edges
// after which QN is not the inverse of the SI just sampled; the bench
// requires the first count to be large and the second to be zero.

`timescale 1ns / 10ps

package scan_flop_counts;
  longint d_differs = 0;
  longint not_si    = 0;
endpackage

`define SCAN_FLOP(DRIVE)                                           \
module SDFH``DRIVE``_delayed (                                     \
  output QN,                                                       \
  input  D,                                                        \
  input  SE,                                                       \
  input  SI,                                                       \
  input  CLK                                                       \
);                                                                 \
  wire  qn;                                                        \
  logic si_taken;                                                  \
  SDFH``DRIVE``_ASAP7_75t_R u_cell (                               \
    .QN (qn), .D (D), .SE (SE), .SI (SI), .CLK (CLK)               \
  );                                                               \
  assign #0.05 QN = qn;                                            \
  always @(posedge CLK) begin                                      \
    si_taken = SI;                                                 \
    if (D !== SI) begin                                            \
      scan_flop_counts::d_differs++;                               \
    end                                                            \
    #0.1;                                                          \
    if (QN !== !si_taken) begin                                    \
      scan_flop_counts::not_si++;                                  \
    end                                                            \
  end                                                              \
endmodule

`SCAN_FLOP(x1)
`SCAN_FLOP(x2)
`SCAN_FLOP(x3)
`SCAN_FLOP(x4)
