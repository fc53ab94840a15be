# ------------------------------------------------------------------
# kerikeri_llr.toml   sign-off configuration of the block
# ------------------------------------------------------------------

include = ["signoff/kerikeri_llr.limits.toml", "signoff/kerikeri_llr.power.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/kerikeri_llr.v"
odb   = "build/flow/final/kerikeri_llr.odb"
gds   = "build/flow/final/kerikeri_llr.gds"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
