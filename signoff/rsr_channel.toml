# ============================================================================
# rsr_channel.toml
# Channel partition sign-off configuration
# ============================================================================

include = "signoff/rsr_channel.limits.toml"
design  = "designs/rsr_channel.json"

# The partition places about 150,000 cells, where the checks' own time-outs
# are set for far smaller blocks.
patience = 3

# The router's database cannot be read by the open tools, so the layout is
# given as its final DEF.
[files]
synth = "build/rsr_channel/synth/netlist.v"
def   = "build/rsr_channel/final.def"
gds   = "build/rsr_channel/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rsr_channel.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsr_channel_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Loads are the least that the generated loads file gives each group's
# outputs (constraints/rsr_channel_loads.sdc), rounded down to 0.1 fF.

# engine channel and job opens, through the column A feedthrough
[[timing.port]]
name      = "eng_*"
modes     = ["func"]
input_ns  = [0.050, 0.370]
output_ns = [0.0, 0.440]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.1

[[timing.port]]
name      = "job_*"
modes     = ["func"]
input_ns  = [0.050, 0.370]
output_ns = [0.0, 0.440]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.2

# crossbar lanes, through the column B feedthrough
[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.3

# configuration bus and reset from the top
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 1.9

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# scan ports, half the period
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.3448]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.3448]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 1.4

# scan shift keeps the functional budgets
[[timing.port]]
name      = "eng_*"
modes     = ["shift"]
input_ns  = [0.050, 0.370]
output_ns = [0.0, 0.440]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.1

[[timing.port]]
name      = "job_*"
modes     = ["shift"]
input_ns  = [0.050, 0.370]
output_ns = [0.0, 0.440]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.2

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.3

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 1.9

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# scan ports, half the shift period
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 1.4

# every other port, feedthrough, clock and test ports included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 0.9

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
