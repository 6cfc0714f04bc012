# ------------------------------------------------------------------
# rsr_channel.limits.toml
# Channel partition sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 74000

[limits]
ir_drop_pct   = 0.6
clock_slew_ps = 40

[timing]
max_slew_ns = 0.060

# main clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.6897
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# burst acceptance
[[goal]]
figure = "bench_accept_beats_per_kcycle"
min    = 990

# outline at 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 39500
