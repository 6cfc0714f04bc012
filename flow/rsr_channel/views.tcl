# ============================================================================
# views.tcl
# Channel partition abstract and timing view
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir rsr_channel setup.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set stage  $::env(VIEWS_FROM)

open_stage $stage
read_kit_libs $macro_libs $corner

# The views leave out the input drivers, whose delay the top counts itself.
# A stage behind the tree counts the port budgets from its mean arrival.
set ::sdc_views 1
set spef [file join $layout_dir $stage.spef]
if {[file exists $spef]} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    read_constraints
    estimate_parasitics -placement

    # Without routed parasitics the clock stays ideal, and a view without
    # insertion delay puts the registers at the clock pin, where the top
    # then balances and budgets against them. The routed tree's insertion
    # of run R27, early and late in ps, stands in.
    set placement_insertion {
        SLOW    {247 297}
        TYPICAL {193 231}
        FAST    {164 197}
    }
    lassign [dict get $placement_insertion $corner] early late
    set_clock_latency -min $early [all_clocks]
    set_clock_latency -max $late  [all_clocks]
}

if {$corner eq "SLOW"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
write_timing_model -library_name ${design}_[string tolower $corner] \
    [file join $views ${design}_[string tolower $corner].lib]
