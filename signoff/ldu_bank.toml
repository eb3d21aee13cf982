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
input_ns  = [0.025, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# The bank's own testbench drives the partition at its ports, where request
# fields reach it that the top never sends, such as sizes 6 and 7
[[extra_bench]]
top      = "ldu_bank_tb"
files    = ["tb/ldu_bank_tb_pkg.sv", "tb/ldu_bank_tb.sv"]
plusargs = ["+test=sizes", "+test=writes", "+test=random +seed=1"]

# Yosys reads the install's tag-row update, a 16-bit part-select at 16 times
# the victim way, as a shift whose Verilog text selects 64 bits of the 16-bit
# row from a base of minus 16 times the way. Verilator takes the bits of such
# a select from base 0, so every install into ways 1 to 3 clears that way's
# row, and the capacity and conflicts runs miss. The RTL itself is read
# correctly, so the buffer is simulated as written. make check-part-select
# repeats the fault on the update alone, and signoff/pending keeps it as a
# tool row.
[[mutants.keep]]
module = "ldu_rmw_buffer"
reason = "the mutant flow's Verilog of its tag-row part-select has a negative base, which Verilator misreads, so installs into ways 1 to 3 are lost"
