# ============================================================================
# otley_rsr.toml
# Top-level sign-off configuration
# ============================================================================

include = "signoff/otley_rsr.limits.toml"
design  = "designs/otley_rsr.json"

# Reading the whole top through the mutation front end takes over 15 minutes.
patience = 4

# The router's database cannot be read by the open tools, so the layout is
# given as its final DEF, written before extraction.
[files]
synth = "build/otley_rsr/synth/netlist.v"
def   = "build/otley_rsr/final.def"
gds   = "build/otley_rsr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/otley_rsr.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/otley_rsr_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# scan ports, half the faster clock's period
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
load_ff   = 4

# scan shift keeps the functional budgets
[[timing.port]]
name      = "eng*"
modes     = ["shift"]
input_ns  = [0.0, 0.31]
output_ns = [0.0, 0.31]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "dsp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.31]
output_ns = [0.0, 0.31]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "msh*"
modes     = ["shift"]
input_ns  = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "fab_irq"
modes     = ["shift"]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "fab_rst_n"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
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
load_ff   = 4

# clocks, resets and test controls
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------------
# Hardened partition and macros
# ----------------------------------------------------------------------------

[[macro]]
name = "rsr_channel"
lef  = "build/rsr_channel/views/rsr_channel.lef"
gds  = "build/rsr_channel/final.gds"
lib  = { slow = "build/rsr_channel/views/rsr_channel_slow.lib", typical = "build/rsr_channel/views/rsr_channel_typical.lib", fast = "build/rsr_channel/views/rsr_channel_fast.lib" }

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
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and enters the reset synchronizer as data"

# ----------------------------------------------------------------------------
# Register handshake between clk and fab_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_subordinate.request_q"]
reason = "four-phase request of a main-domain register access, fabric to main, dropped without its acknowledge only in a fabric reset with the main domain seen in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_subordinate.address_q", "u_regs.u_subordinate.write_q", "u_regs.u_subordinate.wdata_q"]
reason = "held from the request until the acknowledge has fallen, and read after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_config.ack_q"]
reason = "four-phase acknowledge of a register access, main to fabric, held through a main reset until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_config.error_q", "u_regs.u_config.rdata_q"]
reason = "set no later than the acknowledge and held until the request falls, through a main reset too, and read after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_config.running_q"]
reason = "main domain out of reset, a level read by the fabric side for STATUS and the error responses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_config.irq_any_q"]
reason = "interrupt summary, a level that drives fab_irq"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_chan*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, which joins the partitions' scan inputs, tied low in the RTL, to the chains"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between a top segment and a partition, added with the stitching"

# ----------------------------------------------------------------------------
# Unused inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every register access is a single word-aligned transfer, so the byte address, burst, protection and the sequential bit of htrans are not used"

[[allow]]
what   = "unread_input"
names  = ["dsp_data[68]", "dsp_data[69]", "dsp_data[70]", "dsp_data[71]", "dsp_data[72]", "dsp_data[73]", "dsp_data[74]", "dsp_data[75]", "dsp_data[76]", "dsp_data[77]", "dsp_data[78]", "dsp_data[79]", "dsp_data[80]", "dsp_data[81]", "dsp_data[82]", "dsp_data[83]", "dsp_data[84]", "dsp_data[85]", "dsp_data[86]", "dsp_data[87]", "dsp_data[88]", "dsp_data[89]", "dsp_data[90]", "dsp_data[91]", "dsp_data[92]", "dsp_data[93]", "dsp_data[94]", "dsp_data[95]"]
reason = "reserved bits of the job open word, which are ignored"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# burst acceptance with two channels on each port, as the partition's own
# goal asks of a channel alone on its port
[[goal]]
figure = "bench_accept_beats_per_kcycle"
min    = 990
