# ------------------------------------------------------------------
# otley_rsr.limits.toml
# Top-level sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000

[limits]
ir_drop_pct   = 2.4
clock_slew_ps = 40

[timing]
max_slew_ns = 0.060

# main clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.6897
uncertainty_ns = [0.008, 0.020]

# fabric clock
[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# engine channels
[[timing.port]]
name      = "eng*"
modes     = ["func"]
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# dispatcher link
[[timing.port]]
name      = "dsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# mesh ports
[[timing.port]]
name      = "msh*"
modes     = ["func"]
input_ns  = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# AHB-Lite
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# fabric reset, released synchronously to fab_clk
[[timing.port]]
name      = "fab_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# interrupt
[[timing.port]]
name      = "fab_irq"
modes     = ["func"]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# sustained drain
[[goal]]
figure = "bench_dat_flits_per_kcycle"
min    = 3900

# header bound, largest over the eight channels
[[goal]]
figure = "bench_header_cycles"
max    = 10

# outline at the partitions' 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 433000
