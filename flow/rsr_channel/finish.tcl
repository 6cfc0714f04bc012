# ============================================================================
# finish.tcl
# Channel partition repair on extracted wires, fill and final timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib backend.tcl]
source [file join $flow_dir rsr_channel setup.tcl]

open_stage 4_route
read_corner_libs $macro_libs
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

# The kit has one set of extraction rules, so both corners read one SPEF.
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
report_clock_figures [file join $layout_dir 5_finish.clock.rpt] $macro_clock_pin \
    [concat $clock_port $test_controls] $port_clock_window
report_trunk_layers [file join $layout_dir 5_finish.trunk.rpt] $clock_port $pin_access
