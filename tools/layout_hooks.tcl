# ============================================================================
# layout_hooks.tcl
# laypnr commands behind the flow's hook procedures
# ============================================================================

# Routing layers of single nets, which the global and detailed routers keep
# to and the placement estimates take their wire values from
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Area that one percent of period is worth to the timing repair, and whether
# the repair goes on to close the ends within reach once the worst end stops
proc set_repair_price {area_per_period close_reachable} {
    set_opt_config -area_per_period $area_per_period -close_reachable $close_reachable
}

# Whether the timing repair keeps the synthesized logic rather than
# rebuilding cones, and whether it goes on past ends out of its reach
proc keep_repaired_logic {keep_logic close_reachable} {
    set_opt_config -keep_logic $keep_logic -close_reachable $close_reachable
}

# Upper bound on the wire length of one net, held by global and detailed
# routing alike
proc limit_net_length {net length} {
    set_net_routing -max_length $length [get_nets $net]
}

# Setup, hold and limit repair on extracted parasitics, with routing and
# extraction again after each round
proc repair_extracted_timing {rules setup_margin hold_margin rounds} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Hold repair that may break setup checks where hold cannot be met otherwise
proc repair_hold_over_setup {margin} {
    repair_timing -hold -hold_margin $margin -allow_setup_violations
}

# Hold repair of the ends that miss the margin, leaving the ends that meet
# it without the router's own padding for coupling and variation
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair that changes only the cells of failing paths, without the
# sizing of every cell for slack and area that the repair does by default
# before detailed routing
proc repair_failing_paths {} {
    repair_timing -setup -few_cells
}

# Opens, dead ends and rings in the routed metal
proc count_wiring_faults {} {
    return [check_wiring]
}

# Runs a measure inside a trial that is then taken back, so that the
# design keeps its wiring, the router's patches among it
proc measure_and_undo {script} {
    begin_trial
    set result [uplevel 1 $script]
    end_trial -undo
    return $result
}

# The detailed router's rule check of the wiring as it stands, without
# routing
proc check_routed_rules {report} {
    detailed_route -check_only -output_drc $report
}

# Cell edits on a routed database: the router places the changed cells,
# routes the changed nets, detailed routing included, and extracts them for
# timing; the incremental session is closed once all edits are done
proc open_cell_edits {} {
    follow_edits
}

proc route_cell_edits {rules spef} {
    follow_edits -detailed -extract_args [list -ext_model_file $rules]
}

proc close_cell_edits {} {
    global_route -end_incremental
}
