# ============================================================================
# rsr_channel.sdc
# Channel partition constraints, functional and shift modes
# ============================================================================
#
# Times in ps, loads in fF. The mode is sdc_mode (func or shift), else
# SIGNOFF_MODE, else func. rsr_channel_shift.sdc sets shift and reads this
# file. A session that writes the partition's timing views sets
# sdc_views to 1, which leaves out the input drivers.
#
# Boundary budget split (689.66 ps, 20 ps setup uncertainty)
#
#   own inputs, eng_ and job_ (column B is the worst case)
#     top pin budget                          310
#     column A feedthrough (thru bound)       185
#     west strip and channel wire              20
#     input delay at the partition pin        515
#     left inside to the ingress register     154.66
#   and 50 at the earliest, which the top gives (see Port budgets).
#   eng_tready and job_ready back to the west pins take the same 515.
#   The placed feedthrough has taken 167 to 183 ps, as its repeaters fall
#   between the macro groups.
#
#   own outputs, cycle 4 output register to cycle 5 crossbar input register
#     clock to output and the path to the pin, inside      249.66
#     output delay: channel, column B feedthrough,
#       crossbar strip wire and the input register setup   420
#   out_req_crd and out_dat_crd come back the same way, input delay 420.
#
#   cfg_ bus, cfg_ack, cfg_rdata, cfg_irq and rst_n run between the
#   partition's south edge and the registers at the top, 400 each way.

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
                            job_valid job_tag job_entry}]
set own_ready   [get_ports {eng_tready job_ready}]
set lane_outputs [get_ports {out_req_valid out_req_port out_req_flit
                             out_dat_valid out_dat_port out_dat_flit}]
set lane_credits [get_ports {out_req_crd out_dat_crd}]
set cfg_inputs  [get_ports {rst_n cfg_valid cfg_write cfg_addr cfg_wdata}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata cfg_irq}]

# engine channel and job opens. The inputs change 50 ps after the mean
# arrival at the earliest, so that the partition needs no hold delay on
# them: 50 ps covers the derates' spread on the tree at the fast corner
# (about 30 ps), the hold uncertainty and the flip-flops' hold time, less
# the input buffer and one gate. The top gives the 50 ps, for column B by
# the column A feedthrough and for column A by delay in the west strip,
# where the 185 ps share of the feedthrough is unused. With 0 ps, the hold
# delay inside took up to 160 ps of the 155 ps that the slow corner leaves
# to these paths (run R19).
set_input_delay  {*}$outside -max 515 $own_inputs
set_input_delay  {*}$outside -min 50  $own_inputs
set_output_delay {*}$outside -max 515 $own_ready
set_output_delay {*}$outside -min 0   $own_ready

# crossbar lanes
set_output_delay {*}$outside -max 420 $lane_outputs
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
# The 185 ps are the share of the neighbour's budgets above.
set_max_delay 185 -from [get_ports thru_fwd_in] -to [get_ports thru_fwd_out]
# The backward bits are bounded like the forward ones.
set_max_delay 185 -from [get_ports thru_bwd_in] -to [get_ports thru_bwd_out]
