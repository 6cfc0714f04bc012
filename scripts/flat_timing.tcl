# ============================================================================
# flat_timing.tcl
# Timing across the hierarchy from both levels' final views
# ============================================================================
#
# Environment: TOP_OUT and PARTITION_OUT are the folders of the levels' whole
# sign-off runs, CORNER is slow or fast, MODE is func or shift, REPORT is
# the file that gets the result lines, LONGLIFE_DIR the long-life set-up.

foreach name {TOP_OUT PARTITION_OUT CORNER MODE REPORT LONGLIFE_DIR} {
    if {![info exists ::env($name)]} {
        error "flat timing: $name is not set"
    }
}
set corner    $::env(CORNER)
set mode      $::env(MODE)
set top_out   $::env(TOP_OUT)
set part_out  $::env(PARTITION_OUT)
set report    $::env(REPORT)

proc need_file {path} {
    if {![file exists $path]} {
        error "flat timing: missing $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------

source [need_file [file join $::env(LONGLIFE_DIR) corners.tcl]]
switch $corner {
    slow    { set cell_libs $SLOW_CELL_LIBS; set spef_corner SS }
    fast    { set cell_libs $FAST_CELL_LIBS; set spef_corner FF }
    default { error "flat timing: unknown corner $corner" }
}
foreach lib [concat $cell_libs $MACRO_LIBS] {
    read_liberty [need_file $lib]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog [need_file [file join $part_out layout final.v]]
read_verilog [need_file [file join $top_out layout final.v]]
link_design otley_rsr

read_spef [need_file [file join $top_out parasitics $spef_corner.spef]]
set partitions [get_cells -filter "ref_name == rsr_channel" *]
if {[llength $partitions] != 8} {
    error "flat timing: [llength $partitions] partition instances, expected 8"
}
foreach partition $partitions {
    read_spef -path [get_full_name $partition] [need_file [file join $part_out parasitics $spef_corner.spef]]
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree is marked as built and the wires are
# read, so they come last.
set ::clock_tree_built 1
set sdc_mode $mode
read_sdc [need_file constraints/otley_rsr.sdc]
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------

set lines {}
foreach {check delay} {setup max hold min} {
    set slack [sta::worst_slack -$delay]
    set tns   [sta::total_negative_slack -$delay]
    if {![string is double -strict $slack]} {
        error "flat timing: no $check slack"
    }
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    lappend lines [format "%s flat-%s-%s-%s wns %.1f ps tns %.1f ps" \
        $verdict $corner $mode $check $slack $tns]
}
report_checks -path_delay max -group_path_count 5 -digits 1 \
    > [file rootname $report].setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 \
    > [file rootname $report].hold.rpt

set channel [open $report w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
