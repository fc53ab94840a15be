# ------------------------------------------------------------------
# kerikeri_llr.toml   sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/kerikeri_llr.limits.toml"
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
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
