# ============================================================================
# cts.tcl
# Top-level clock trees and repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib backend.tcl]
source [file join $flow_dir otley_rsr setup.tcl]
source [file join $flow_dir otley_rsr backend.tcl]

open_stage 2_place
read_top_corner_libs $partition_views $partition
read_constraints
set_clock_wire $clock_wire_layer
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Repair keeps the synthesized logic and its price, as in placement.
keep_repaired_logic 1 1
set_repair_price $area_price 1

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

buffer_test_controls $test_controls
read_constraints
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set insertion [view_insertion [file join $partition_views ${partition}_slow.lib] $partition_pin]
puts [format "clock: partition insertion %.1f ps from its slow view" $insertion]

# Large clock gates are copied by location first, so that each copy drives
# a short subtree and the gated registers come out near the others.
split_clock_gates $gate_sinks
size_clock_gates $clock_gate_master
detailed_placement

source [file join $flow_dir otley_rsr trunk.tcl]
detailed_placement

# The tree builder grows only the leaf trees under the trunk's leaf roots.
# It would otherwise pad every leaf tree with delay chains to the latest
# of them, so the trunk's own delay is left out of its balance. The clock
# gates' own delay stays in it: left out, the gated registers came up to
# 120 ps after the free ones on the placement estimates (run R27).
set skipped [list [$port_net getName]]
foreach net $trunk_wires {
    if {[$net getName] ni $trunk_leaf_nets} {
        lappend skipped [$net getName]
    }
}
set_cts_config -skip_nets $skipped
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster -sink_clustering_max_diameter $clock_diameter \
    -max_skew $clock_max_skew

set trunk {}
foreach port $clock_ports {
    set trunk [concat $trunk [trunk_nets $port $partition]]
}
keep_nets_on_layers [get_nets $trunk] $clock_layers
puts "clock: [llength $trunk] trunk nets on $clock_layers"
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set skip_ports [concat $clock_ports $test_controls rst_n]

read_clocked_constraints
estimate_parasitics -placement
report_top_clocks [file join $layout_dir 3_cts.clock_built.rpt] $clock_ports $partition_clock \
    $partition_pin $insertion $skip_ports $port_clock_window

repair_timing -setup
detailed_placement
estimate_parasitics -placement
limit_slvt $slvt_share

# The setup repair and the SLVT swap left about 6,700 pins over the
# transition limit, so the design repair runs again ahead of hold.
repair_design
detailed_placement
estimate_parasitics -placement

repair_hold_by_mode $hold_modes $tree_hold_margin $hold_cells
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Test control trees
# ----------------------------------------------------------------------------

# The tree stage copies clock gates onto the test enable nets after their
# trees are built, and timing repair takes the test controls for constants.
# The gate copies' test enables reached 443 ps at sign-off (run R27), so the
# trees are built again once the repair is done.
repair_test_control_trees $test_controls
read_clocked_constraints
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_cts
report_stage 3_cts
report_worst_slack -min -digits 1 >> [file join $layout_dir 3_cts.rpt]
report_top_clocks [file join $layout_dir 3_cts.clock.rpt] $clock_ports $partition_clock \
    $partition_pin $insertion $skip_ports $port_clock_window
