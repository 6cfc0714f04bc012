# ============================================================================
# handoff_level.tcl
# Netlists, parasitics, abstract and constraints of a level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
source [file join $flow_dir lib backend.tcl]
source [file join $flow_dir $::env(LEVEL) setup.tcl]
if {$design eq "otley_rsr"} {
    source [file join $flow_dir otley_rsr backend.tcl]
}

set out  $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

open_stage 5_finish

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[is_tap_or_fill $master]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog [file join $out ${design}_physical.v]
write_verilog -remove_cells $physical [file join $out $design.v]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The partition's abstract is the one that the top was built on, so only
# the top writes its own here.
if {$design eq "otley_rsr"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $design.lef]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners take the same
# extraction.
if {$design eq "otley_rsr"} {
    read_top_corner_libs $partition_views $partition
} else {
    read_corner_libs $macro_libs
}
set spef_slow [file join $out ${design}_slow.spef]
set spef_fast [file join $out ${design}_fast.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_slow
file copy -force $spef_slow $spef_fast
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# With both corners loaded the writer names the slow library in every
# driving cell, which a session of the fast corner alone cannot read, so the
# library is taken out again as the constraints give it.
proc write_mode_sdc {path} {
    write_sdc $path
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $text
}

# Both corners are loaded, as in the flow, so the port budgets count from
# the register nearest the mean clock arrival at both.
read_mode_constraints shift
write_mode_sdc [file join $out ${design}_shift.sdc]
read_mode_constraints func
set text [write_mode_sdc [file join $out ${design}_func.sdc]]

# The timing views are written from the functional constraints without the
# input drivers, because a driver on the clock port would be counted into
# every arc of the view.
set lines [split $text \n]
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
set channel [open [file join $work ${design}_views.sdc] w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "handoff: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out of ${design}_views.sdc"
