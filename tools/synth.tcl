# ============================================================================
# synth.tcl
# gatesyn synthesis of one level
# ============================================================================
#
# gatesyn tools/synth.tcl TOP OUTDIR SDC THREADS BLACKBOXES RTL...
# BLACKBOXES is a quoted list of modules kept as instances, possibly empty.

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

lassign $argv top outdir sdc threads blackboxes
set rtl_files [lrange $argv 5 end]
if {$top eq "" || [llength $rtl_files] == 0} {
    puts stderr "usage: gatesyn tools/synth.tcl TOP OUTDIR SDC THREADS BLACKBOXES RTL..."
    exit 2
}
set longlife_dir [file normalize build/longlife]
source [file join $longlife_dir corners.tcl]
file mkdir $outdir

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The corner lists hold RVT first, so flip-flops and clock buffers come from
# RVT. The macros' views come last because the first library sets the units.
read_liberty $SLOW_CELL_LIBS
read_liberty $MACRO_LIBS

# Scan flip-flops replace DFFHQN cells after the floorplan, so only flops with
# an SDFH twin of the same drive are mapped, and only in RVT. Clock gates stay
# as instantiated.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and values so that sign-off's RTL comparison and
# the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $top]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$rtl_files
link_design

set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir $longlife_dir -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes no tree depth on ports.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force [file join $outdir stages]
synthesize -stages [file join $outdir stages]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results > [file join $outdir results.txt]
report_estimate -path_count 4 > [file join $outdir estimate.txt]
report_checks -path_count 20 -digits 1 > [file join $outdir timing.txt]
report_wns -digits 1 >> [file join $outdir timing.txt]
report_tns -digits 1 >> [file join $outdir timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $outdir electrical.txt]
report_cell_usage -flat > [file join $outdir cell_usage.txt]
write_netlist [file join $outdir netlist.v]
