# ------------------------------------------------------------------
# cholesky_precoder.toml : sign-off configuration of the block
# ------------------------------------------------------------------
include = "signoff/cholesky_precoder.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/8_final.odb"
gds   = "build/flow/8_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Drive and load at every port, as the SDC sets them
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10
