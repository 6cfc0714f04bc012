# ============================================================================
# views.tcl
# Channel partition abstract and timing view
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir rsr_channel setup.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)

open_stage $::env(VIEWS_FROM)
read_kit_libs $macro_libs $corner

# The views leave out the input drivers, whose delay the top counts itself.
set ::sdc_views 1
read_constraints
estimate_parasitics -placement

if {$corner eq "SLOW"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
write_timing_model -library_name ${design}_[string tolower $corner] \
    [file join $views ${design}_[string tolower $corner].lib]
