# ------------------------------------------------------------------
# cholesky_precoder.toml : sign-off configuration of the block
# ------------------------------------------------------------------
include = ["signoff/cholesky_precoder.limits.toml", "signoff/cholesky_precoder.feed.toml"]
design  = "design.json"

# The layout judged: the database and GDS after the last ECO stage of
# the build folder. Another folder or stage is chosen while working, for
# example with -D flow=build/flow2 -D stage=8_final.
[vars]
flow  = "build/flow"
stage = "10_final"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/$stage.gds"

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

# Scan ports: 100 ps in and half a core period out in functional mode,
# where they carry nothing, and a quarter of the tester's period in
# shift mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Shift mode keeps the functional budgets of the data ports
[[timing.port]]
name      = "chan_*"
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "sym_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "sym_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Drive and load at every port, as the SDC sets them
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

# Scan is stitched after synthesis: flops are swapped for scan flops and
# chained by placement, and scan_out is driven by the chains' last flops
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# A lockup latch where a chain passes from cfg_clk to core_clk flops
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch between the two clock domains of a scan chain"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "only the ID word reaches these bits, and they are 0 in it"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than 24 bits"

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_reset_sync.*"]
reason = "asynchronous assertion, release through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["cfg_reset_sync.*"]
reason = "asynchronous assertion, release through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["bundle_req", "bundle_ack", "bundle_need", "port.status_req", "port.status_ack"]
reason = "four-phase handshake flags of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from   = ["bundle"]
reason = "configuration bundle, held while the request is up and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["port.status_word"]
reason = "status word, held while the request is up and taken on the synchronized request"

# ------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------

# make feed-points writes the feed points again from the power grid
[[rebuilt]]
committed = "signoff/cholesky_precoder.feed.toml"
built     = "build/feed_points.toml"
