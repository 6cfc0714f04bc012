# ============================================================================
# place.tcl
# Channel partition placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir rsr_channel setup.tcl]

open_stage 1_floorplan
read_kit_libs $macro_libs
read_constraints

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A first placement gives the flops their places. Each chain takes a quarter
# of the flops by x and snakes up and back down it, so that both of its ends
# lie near its pins on the south edge.
global_placement -skip_io -density $place_density

set groups [split_by_x [scan_flops] $scan_chains]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [serpentine [lindex $groups $chain] $scan_band 1]
    set flops [keep_sync_off_end $flops $sync_first_stage]
    set elements {}
    foreach flop $flops {
        lappend elements [list flop $flop]
    }
    stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
    puts "scan: chain $chain has [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

place_and_repair $place_density

save_stage 2_place
report_stage 2_place
estimate_congestion 2_place
