# ============================================================================
# route.tcl
# Channel partition global and detailed routing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib backend.tcl]
source [file join $flow_dir rsr_channel setup.tcl]

open_stage 3_cts
read_corner_libs $macro_libs
read_clocked_constraints
set_clock_wire $clock_wire_layer

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The floorplan's supply rules reached only the cells of that time, so the
# repeaters, clock gate copies and scan cells added since are joined here.
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The clock trunks and the planned feedthrough keep their layers.
set_routing_layers -signal $signal_layers
keep_nets_on_layers [get_nets [trunk_nets $clock_port]] $clock_layers
keep_nets_on_layers [get_nets [planned_nets]] $thru_layers

# The stretches after the climb run level. On M5 and M6 the router sent
# some of them up and down by 30 um or more, up to 200 um of wire for a
# span of 123 um, which cost such a bit 85 ps. Held to M6 they keep their
# track, and only the ways into the repeater pins leave it.
set level_stretches {}
foreach name [planned_nets] {
    if {[regexp {_repeater[0-9]+_[1-9][0-9]*_out$} $name]} {
        lappend level_stretches $name
    }
}
keep_nets_on_layers [get_nets $level_stretches] M6
limit_planned_lengths [planned_nets] $planned_allowance $planned_extra
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file [file join $layout_dir 4_route.congestion.rpt]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The test control trees are repaired again on the routes, and drivers of
# other nets over the limits are sized.
global_route -start_incremental
repair_test_control_trees $test_controls $route_slew_margin
read_clocked_constraints

# The clock tree stage meets setup on the placement estimates within a few
# ps, and the global routes missed it by 120 ps on the drains and reads of
# the staging macros, whose wires go round the macros. Setup is repaired
# on the routes too, ahead of the hold repair.
estimate_parasitics -global_routing
repair_timing -setup

# That repair takes SLVT freely, and one build with 4 threads came out at
# 25.8% of the cells against the 25% share, so the share is held again.
limit_slvt $slvt_share
estimate_parasitics -global_routing

# Scan paths between flip-flops on different clock-gate branches met hold
# on the placement estimates and missed it by 1.7 ps at the fast corner
# once routed, because the routed clock wires moved the two branches apart
# by up to 47 ps. The ends that miss the margin on the global routes are
# repaired in both modes. Padding every end near the margin as well took
# 2,477 buffers on a trial layout, against 180 for the misses alone.
estimate_parasitics -global_routing
foreach mode $hold_modes {
    read_mode_constraints $mode
    unset_dont_use $hold_cells
    repair_hold_misses $hold_margin
}
read_mode_constraints [lindex $hold_modes 0]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $layout_dir 4_route.congestion.rpt]
estimate_parasitics -global_routing
report_global_timing [file join $layout_dir 4_route.global.rpt] "global route"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and its library no diode,
# so the check is kept for the record and nothing can be repaired.
set antenna_nets [check_antennas]
puts "antennas: $antenna_nets nets in violation"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report [file join $layout_dir 4_route.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# A few vias on the feedthrough repeaters beside the first staging pair can
# keep a cut spacing marker after the router's own rounds. Those nets are
# routed again on their own.
route_marker_nets_again $drc_report 2

save_stage 4_route
report_stage 4_route
report_route_figures [file join $layout_dir 4_route.rpt] $drc_report
report_trunk_layers [file join $layout_dir 4_route.trunk.rpt] $clock_port $pin_access
