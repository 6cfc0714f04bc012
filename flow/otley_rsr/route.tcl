# ============================================================================
# route.tcl
# Top-level global and detailed routing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib backend.tcl]
source [file join $flow_dir otley_rsr setup.tcl]
source [file join $flow_dir otley_rsr backend.tcl]

open_stage 3_cts
read_top_corner_libs $partition_views $partition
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

set_routing_layers -signal $signal_layers
foreach port $clock_ports {
    keep_nets_on_layers [get_nets [trunk_nets $port $partition]] $clock_layers
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file [file join $layout_dir 4_route.congestion.rpt]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Global routes are longer than the placement estimates, so the test
# control trees are repaired again on them with a share of the limit kept.
global_route -start_incremental
repair_test_control_trees $test_controls $route_slew_margin
read_clocked_constraints

# Hold is repaired to its margin on the global routes, in both modes, on
# the ends that miss it.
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
route_marker_nets_again $drc_report 2

save_stage 4_route
report_stage 4_route
report_route_figures [file join $layout_dir 4_route.rpt] $drc_report
foreach port $clock_ports {
    report_trunk_layers [file join $layout_dir 4_route.trunk_$port.rpt] $port
}
