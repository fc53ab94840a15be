# ------------------------------------------------------------------
# kerikeri_llr_eco1.toml   sign-off of revision 2, an ECO on release 1.2
# ------------------------------------------------------------------

# The same limits as the release. The frozen table is written by the
# ECO's edit stage into the third file: it keeps placement, pins, pin
# order, outline, clock tree and ports of release 1.2's final database,
# with the added registers and removed cells as exceptions. It keeps
# neither logic nor netlist, since revision 2 changes the function.
include = ["signoff/kerikeri_llr.limits.toml", "signoff/kerikeri_llr.power.toml",
           "signoff/kerikeri_llr_eco1.frozen.toml"]
design  = "build/eco1/design.json"
patience = 3

[vars]
stage_db = "build/eco1/final/kerikeri_llr.odb"

# files.synth is the netlist of the patched RTL, synthesized by the
# release's own script, which the equivalence check holds the edited
# database to
[files]
synth = "build/eco1/synth/kerikeri_llr.v"
odb   = "$stage_db"
gds   = "build/eco1/final/kerikeri_llr.gds"

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# From the difference of the two synthesized netlists (eco/cones.py):
# 206 cells of new cones and 9 registers are added, and 146 cells that
# only the old cones used are removed. The repair of the touched nets
# may add a delay or slew cell on each new scan hop, new D pin and
# changed D pin (9 + 9 + 65) and a few buffers on the nets that gain
# loads, so the bound on added cells is 215 + 83 = 298, rounded to 310.
# No cell of the release is moved: every one is locked while the new
# cells are legalized. The edit changes the pins of 538 nets; the
# incremental route may take up the nets of cells beside a pin that it
# cannot reach, as the release's own ECO stage does, so the bound is
# 538 and as many again.
[[goal]]
figure = "cells_added"
max    = 310

[[goal]]
figure = "cells_removed"
max    = 146

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1076

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Drivers and loads of the controller top, as the interface
# specification gives them
[[timing.port]]
name   = ["core_clk", "ch0_rclk", "ch1_rclk", "hclk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The controller leaves scan_out unread in function, and the SDC times it
# on core_clk like the east outputs
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

# Tester timing of the scan ports
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.5, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco1/src/constraints/shift.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and lockup latches are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the next"

# ------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst[*]", "hprot[*]"]
reason = "AHB-Lite signals that the register file does not use: only word accesses are accepted, SEQ and NONSEQ transfers are taken alike as single transfers, and protection is not checked"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_channel[*].u_ingress.ack", "g_channel[*].u_ingress.cmd", "g_channel[*].u_ingress.req",
          "g_channel[*].u_ingress.u_fifo.g_rd_gray_sync[*].u_sync.d",
          "g_channel[*].u_ingress.u_fifo.g_wr_gray_sync[*].u_sync.d",
          "u_regs.ack", "u_regs.req", "u_regs.g_status_sync[*].u_sync.d", "u_core_rst.retime2"]
reason = "four-phase handshakes, Gray FIFO pointers, level status bits and the core reset state, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["g_channel[*].u_ingress.u_fifo.flags"]
to     = ["g_channel[*].u_ingress.u_fifo.rd_flags"]
reason = "FIFO word flags, read only at an address that the synchronized Gray write pointer shows as written"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.host_addr", "u_regs.host_wdata", "u_regs.host_write"]
to     = ["u_regs.bridge_addr", "u_regs.bridge_wdata", "u_regs.bridge_write", "u_regs.core_addr"]
reason = "bridge request, loaded on hclk while request and acknowledge are low, and captured on core_clk by a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_data"]
to     = ["u_regs.hrdata"]
reason = "bridge read data, loaded on core_clk before the acknowledge is raised, and taken on hclk by a clock gate that the synchronized acknowledge opens"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_regs.host_state", "u_regs.hreadyout", "u_regs.hresp", "u_regs.req", "u_regs.enable_write",
          "u_regs.irq_enable", "u_regs.irq"]
modes  = ["func"]
reason = "hresetn releases the AHB slave's synchronous reset on the hclk edge after which AHB-Lite lets it rise, and asserts it only through u_h_rst (hrst_n | hresetn), so the pin never changes these registers between edges"

[[crossing]]
scheme = "reset"
from   = ["ch0_rst_n", "ch1_rst_n", "core_rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous reset pins into the two asynchronous stages of each reset_sync"

[[crossing]]
scheme = "other"
from   = ["g_channel[*].u_ingress.held_data"]
to     = ["scan_out"]
modes  = ["func"]
reason = "a scan chain ends on a channel flop, and the controller leaves scan_out unread outside scan shift"
