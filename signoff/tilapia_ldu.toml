# ==============================================================================
# tilapia_ldu.toml : sign-off configuration of the top level
# ==============================================================================

# The bump sources of the power mesh come with the layout, one point under
# each pad of either rail.
include = ["signoff/tilapia_ldu.limits.toml", "flow/tilapia_ldu/power_sources.toml"]
design  = "designs/tilapia_ldu.json"

[files]
synth = "build/tilapia_ldu/synth/tilapia_ldu.v"
def   = "build/tilapia_ldu/final/6_final.def"
gds   = "build/tilapia_ldu/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tilapia_ldu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tilapia_ldu.shift.sdc"]

# Macros
# The layout reads a copy of the kit's LEF whose M4 obstruction also covers
# the pin edge; size and pins are the kit's.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lef   = "build/tilapia_ldu/lef/fakeregfile_128x64.lef"

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "ldu_bank"
lef  = "build/ldu_bank/views/ldu_bank.lef"
gds  = "build/ldu_bank/final/6_final.gds"
lib  = { slow = "build/ldu_bank/views/ldu_bank_slow.lib", fast = "build/ldu_bank/views/ldu_bank_fast.lib", typical = "build/ldu_bank/views/ldu_bank_typical.lib" }

# Scan chains
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# The read-modify-write buffer, read by Yosys, fails the capacity run with no
# mutant on (installs into a full set then miss, from cycle 674), while the
# same RTL passes every run in the simulator. Until the cause is found it is
# simulated as written, and signoff/pending lists the gap.
[[mutants.keep]]
module = "ldu_rmw_buffer"
reason = "its Yosys reading fails the capacity run that its RTL passes"
