# ============================================================================
# finish.tcl
# Top-level fill, final timing and reports
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib backend.tcl]
source [file join $flow_dir otley_rsr setup.tcl]
source [file join $flow_dir otley_rsr backend.tcl]

open_stage 4_route
read_top_corner_libs $partition_views $partition
read_clocked_constraints
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

repair_extracted_timing $extraction_rules 0.0 $hold_margin $extracted_rounds

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 5_finish
set level_dir [file dirname $layout_dir]
write_def [file join $level_dir final.def]
write_verilog [file join $level_dir final.v]

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

set spef [file join $layout_dir 5_finish.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

report_stage 5_finish
report_route_figures [file join $layout_dir 5_finish.rpt] ""
read_mode_constraints shift
report_global_timing [file join $layout_dir 5_finish.shift.rpt] "shift mode"
read_mode_constraints func

set insertion [view_insertion [file join $partition_views ${partition}_slow.lib] $partition_pin]
report_top_clocks [file join $layout_dir 5_finish.clock.rpt] $clock_ports $partition_clock \
    $partition_pin $insertion [concat $clock_ports $test_controls rst_n] $port_clock_window
foreach port $clock_ports {
    report_trunk_layers [file join $layout_dir 5_finish.trunk_$port.rpt] $port
}
