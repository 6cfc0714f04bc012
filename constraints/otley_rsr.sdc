# ============================================================================
# otley_rsr.sdc
# Top-level constraints, functional and shift modes
# ============================================================================
#
# Times in ps, loads in fF. The mode is sdc_mode (func or shift), else
# SIGNOFF_MODE, else func. otley_rsr_shift.sdc sets shift and reads this file.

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
    error "otley_rsr.sdc: unknown mode $sdc_mode"
}
set sdc_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
    set clk_period     689.66
    set fab_clk_period 1250.0
} else {
    set clk_period     10000.0
    set fab_clk_period 10000.0
}
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name fab_clk -period $fab_clk_period [get_ports fab_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk fab_clk}]
set_clock_uncertainty -hold 8   [get_clocks {clk fab_clk}]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Long-life derates and transition limits
# ----------------------------------------------------------------------------

source [file join $sdc_dir .. build longlife longlife.sdc]

# ----------------------------------------------------------------------------
# Main clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]

set engine_inputs  {}
set engine_outputs {}
for {set channel 0} {$channel < 8} {incr channel} {
    foreach name {tvalid tdata tkeep tid tlast} {
        lappend engine_inputs eng${channel}_$name
    }
    lappend engine_outputs eng${channel}_tready
}
set mesh_inputs  {}
set mesh_outputs {}
for {set port 0} {$port < 4} {incr port} {
    foreach name {req_crd dat_crd} {
        lappend mesh_inputs msh${port}_$name
    }
    foreach name {link_up req_valid req_flit dat_valid dat_flit} {
        lappend mesh_outputs msh${port}_$name
    }
}

# engine channels and dispatcher link, west edge
set west_inputs  [get_ports [concat $engine_inputs dsp_valid dsp_data]]
set west_outputs [get_ports [concat $engine_outputs dsp_ready]]
set_input_delay  {*}$main_clock -max 310 $west_inputs
set_input_delay  {*}$main_clock -min 0   $west_inputs
set_output_delay {*}$main_clock -max 310 $west_outputs
set_output_delay {*}$main_clock -min 0   $west_outputs

# mesh ports, east edge
set east_inputs  [get_ports $mesh_inputs]
set east_outputs [get_ports $mesh_outputs]
set_input_delay  {*}$main_clock -max 345 $east_inputs
set_input_delay  {*}$main_clock -min 0   $east_inputs
set_output_delay {*}$main_clock -max 345 $east_outputs
set_output_delay {*}$main_clock -min 0   $east_outputs

# scan chains 0 to 31
set main_scan_in  {}
set main_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend main_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend main_scan_out [get_ports "scan_out\[$chain\]"]
}
set main_scan_budget [expr {$clk_period / 2.0}]
set_input_delay  {*}$main_clock -max $main_scan_budget $main_scan_in
set_input_delay  {*}$main_clock -min 0                 $main_scan_in
set_output_delay {*}$main_clock -max $main_scan_budget $main_scan_out
set_output_delay {*}$main_clock -min 0                 $main_scan_out

# ----------------------------------------------------------------------------
# Fabric clock ports
# ----------------------------------------------------------------------------

set fabric_clock [at_mean_arrival fab_clk]

# AHB-Lite and interrupt, north edge
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize
                            ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata fab_irq}]
set_input_delay  {*}$fabric_clock -max 625 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0   $ahb_inputs
set_output_delay {*}$fabric_clock -max 625 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0   $ahb_outputs

# fabric reset, released synchronously to fab_clk and timed like the bus
set_input_delay  {*}$fabric_clock -max 625 [get_ports fab_rst_n]
set_input_delay  {*}$fabric_clock -min 0   [get_ports fab_rst_n]

# scan chain 32
set fabric_scan_budget [expr {$fab_clk_period / 2.0}]
set_input_delay  {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_in[32]}]
set_input_delay  {*}$fabric_clock -min 0                   [get_ports {scan_in[32]}]
set_output_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_out[32]}]
set_output_delay {*}$fabric_clock -min 0                   [get_ports {scan_out[32]}]

# ----------------------------------------------------------------------------
# Main reset
# ----------------------------------------------------------------------------

# rst_n is asserted at any time and enters the reset synchronizers as data,
# so it has no input delay. Its wire to the first stage is bounded to one
# main clock period to keep the release within the synchronizer's window.
set_max_delay 689.66 -ignore_clock_latency -from [get_ports rst_n]
# The first stage samples rst_n asynchronously, so there is no hold relation.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The register handshake crosses between clk and fab_clk through two-stage
# synchronizers. Held data must settle within one main clock period, so the
# crossing is bounded rather than cut.
set_max_delay 689.66 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
# The same bound applies from the fabric side into the main domain.
set_max_delay 689.66 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# The clocks have no phase relation, so hold across the crossing is not timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
# The same holds from the fabric side into the main domain.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
