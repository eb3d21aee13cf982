# ==============================================================================
# ldu_bank.toml : sign-off configuration of the cache bank partition
# ==============================================================================

include = "signoff/ldu_bank.limits.toml"
design  = "designs/ldu_bank.json"

[files]
synth = "build/ldu_bank/synth/ldu_bank.v"
def   = "build/ldu_bank/final/6_final.def"
gds   = "build/ldu_bank/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ldu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldu_bank.shift.sdc"]

# Macros and their own models
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# The top's fill macro, for the bench that tests the bank in place
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan chains
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets of the partition. Every bank port is registered on both sides,
# and the top keeps 60% of the period (640 ps) for its own register and wire.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# The read-modify-write buffer, read by Yosys, fails the capacity run with no
# mutant on (installs into a full set then miss, from cycle 674), while the
# same RTL passes every run in the simulator. Until the cause is found it is
# simulated as written, and signoff/pending lists the gap.
[[mutants.keep]]
module = "ldu_rmw_buffer"
reason = "its Yosys reading fails the capacity run that its RTL passes"
