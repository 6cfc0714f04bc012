# ============================================================================
# eco.tcl
# Channel partition closure on the routed database
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib backend.tcl]
source [file join $flow_dir rsr_channel setup.tcl]

open_stage 4_route
read_corner_libs $macro_libs
read_clocked_constraints
set_routing_layers -signal $signal_layers

# The clock trunks keep their layers when their nets are routed again. The
# planned feedthrough is dont_touch, so the repair leaves its nets alone.
keep_nets_on_layers [get_nets [trunk_nets $clock_port]] $clock_layers

# ----------------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------------

set spef         [file join $layout_dir 4_eco.spef]
set before       [measure_and_undo {extracted_figures $extraction_rules $hold_modes $spef}]
set before_cells [dict get [design_figures] cells]

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# Leaf nets whose far sinks slew over the aim at the slow corner are split
# before the repair, so that the repair sees the clock arrivals that stay.
# The hold misses that the splits make are repaired with them.
set clock_slew [split_slow_clock_nets $clock_slew_aim $clock_split_rounds $extraction_rules $spef \
    $hold_modes $hold_margin $hold_cells]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Sizing, buffers and hold cells on extracted wires, with the changed nets
# routed again after each round. Hold takes the hold cells, as at the clock
# tree.
set eco_rounds 3
unset_dont_use $hold_cells
repair_extracted_timing $extraction_rules 0.0 $hold_margin $eco_rounds
set_flow_dont_use
global_connect

# Nets that the repair routed again and that the router left with a marker
# are routed once more on their own
set eco_drc [file join $layout_dir 4_eco.drc.rpt]
check_routed_rules $eco_drc
route_marker_nets_again $eco_drc 2

# The database is written, and the wiring checked, before extraction,
# which drops the router's patches.
save_stage 4_eco
check_routed_rules [file join $layout_dir 4_eco.drc.rpt]

# ----------------------------------------------------------------------------
# Figures after
# ----------------------------------------------------------------------------

set after [extracted_figures $extraction_rules $hold_modes $spef]
write_eco_summary [file join $layout_dir 4_eco.summary.rpt] \
    "rsr_channel ECO on the routed database, rounds of repair at most: $eco_rounds" \
    $before $after $before_cells [dict get [design_figures] cells]
set channel [open [file join $layout_dir 4_eco.summary.rpt] a]
lassign $clock_slew clock_before clock_split clock_splits
puts $channel [format "%-6s %-24s %8d %8d" "" "clock pins over $clock_slew_aim ps" \
    $clock_before [clock_pins_over $clock_slew_aim]]
puts $channel [format "%-6s %-24s %8s %8d" "" "clock nets split" "" $clock_splits]
close $channel
report_stage 4_eco
report_route_figures [file join $layout_dir 4_eco.rpt] [file join $layout_dir 4_eco.drc.rpt]
