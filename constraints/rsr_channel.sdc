# ============================================================================
# rsr_channel.sdc
# Channel partition constraints, functional and shift modes
# ============================================================================
#
# Times in ps, loads in fF. The mode is sdc_mode (func or shift), else
# SIGNOFF_MODE, else func. rsr_channel_shift.sdc sets shift and reads this
# file. A session that writes the partition's timing views sets
# sdc_views to 1, which leaves out the input drivers.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {![info exists sdc_mode]} {
    if {[info exists SIGNOFF_MODE]} {
        set sdc_mode $SIGNOFF_MODE
    } elseif {[info exists ::env(SIGNOFF_MODE)]} {
        set sdc_mode $::env(SIGNOFF_MODE)
    } else {
        set sdc_mode func
    }
}
if {$sdc_mode ni {func shift}} {
    error "rsr_channel.sdc: unknown mode $sdc_mode"
}
set sdc_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
    set clk_period 689.66
} else {
    set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift holds both test controls high, functional use holds them low.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {![info exists sdc_views] || !$sdc_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Each output drives the largest load that the top's routed nets give its
# pin over the eight instances, from a file written by partition_loads.tcl.
source [file join $sdc_dir rsr_channel_loads.sdc]

# ----------------------------------------------------------------------------
# Long-life derates and transition limits
# ----------------------------------------------------------------------------

source [file join $sdc_dir .. build longlife longlife.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set own_inputs  [get_ports {eng_tvalid eng_tdata eng_tkeep eng_tid eng_tlast
                            job_valid job_tag job_entry eng_tuser}]
set own_ready   [get_ports {eng_tready job_ready}]
set lane_outputs [get_ports {out_req_valid out_req_port out_req_flit
                             out_dat_valid out_dat_port out_dat_flit}]
set lane_credits [get_ports {out_req_crd out_dat_crd}]
set cfg_inputs  [get_ports {rst_n cfg_valid cfg_write cfg_addr cfg_wdata}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata cfg_irq}]

# The partition's own timing launches a port path at the late mean arrival
# and captures it at an early one, so it charges the clock term of every
# boundary path itself. No budget below holds that term.

# engine channel and job opens, from the slice and dispatcher registers
# through the column A feedthrough. The inputs change 50 ps after the mean
# arrival at the earliest, which the slice and dispatcher registers give by
# their clock-to-output and wire, for column B with the feedthrough and
# where short with hold cells in the west strip. With 0 ps the partition
# needed 2,748 hold cells at the ingress, which crowded the channel beside
# the first staging pair until global routing failed (run R27), and the
# same delay took up to 160 ps of the slow corner's input path (run R19).
set_input_delay  {*}$outside -max 370 $own_inputs
set_input_delay  {*}$outside -min 50  $own_inputs
set_output_delay {*}$outside -max 440 $own_ready
set_output_delay {*}$outside -min 0   $own_ready

# crossbar lanes, through the column B feedthrough
set_output_delay {*}$outside -max 450 $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs
set_input_delay  {*}$outside -max 420 $lane_credits
set_input_delay  {*}$outside -min 0   $lane_credits

# configuration bus and reset
set_input_delay  {*}$outside -max 400 $cfg_inputs
set_input_delay  {*}$outside -min 0   $cfg_inputs
set_output_delay {*}$outside -max 400 $cfg_outputs
set_output_delay {*}$outside -min 0   $cfg_outputs

# scan ports
set scan_budget [expr {$clk_period / 2.0}]
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay  {*}$outside -min 0            [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0            [get_ports scan_out]

# ----------------------------------------------------------------------------
# Feedthrough
# ----------------------------------------------------------------------------

# The feedthrough carries the neighbour's bundles through this partition
# without a register, so its pin-to-pin delay is bounded instead of clocked.
# The 250 ps are its share of the neighbour's boundary paths.
set_max_delay 250 -from [get_ports thru_fwd_in] -to [get_ports thru_fwd_out]
# The backward bits are bounded like the forward ones.
set_max_delay 250 -from [get_ports thru_bwd_in] -to [get_ports thru_bwd_out]
