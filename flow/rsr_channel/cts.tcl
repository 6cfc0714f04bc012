# ============================================================================
# cts.tcl
# Channel partition clock tree and repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib backend.tcl]
source [file join $flow_dir rsr_channel setup.tcl]

open_stage 2_place
read_corner_libs $macro_libs
read_constraints
set_clock_wire $clock_wire_layer
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

split_clock_gates $gate_sinks
size_clock_gates $clock_gate_master
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# The design repair here also buffers the enables of the gate copies.
buffer_test_controls $test_controls
read_constraints
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, and that costs hold buffers on every macro input.
set macro_clocks [detach_macro_clocks $macro_clock_pin]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster -max_skew $clock_max_skew

hang_macro_clocks $macro_clocks $macro_clock_pin
set trunk [trunk_nets $clock_port]
keep_nets_on_layers [get_nets $trunk] $clock_layers
puts "clock: [llength $trunk] trunk nets on $clock_layers"
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

read_clocked_constraints
estimate_parasitics -placement
report_clock_figures [file join $layout_dir 3_cts.clock_built.rpt] $macro_clock_pin \
    [concat $clock_port $test_controls] $port_clock_window

repair_timing -setup
detailed_placement
estimate_parasitics -placement
limit_slvt $slvt_share

repair_hold_by_mode $hold_modes $hold_margin $hold_cells $hold_over_setup
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Test control trees
# ----------------------------------------------------------------------------

# The timing repair takes the test controls for constants and takes out the
# buffers of their trees, which left the gate copies' test enables at up to
# 443 ps. The trees are built again once the repair is done.
repair_test_control_trees $test_controls
read_clocked_constraints
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_cts
report_stage 3_cts
report_worst_slack -min -digits 1 >> [file join $layout_dir 3_cts.rpt]
report_clock_figures [file join $layout_dir 3_cts.clock.rpt] $macro_clock_pin \
    [concat $clock_port $test_controls] $port_clock_window
