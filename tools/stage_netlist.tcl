# ============================================================================
# stage_netlist.tcl
# Verilog netlist of a layout stage for laypnr
# ============================================================================
#
# Environment: STAGE_DEF, NETLIST_OUT, LEF_FILES (technology LEF first).

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# Taps, fill and decaps have no function and no Liberty view
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]]
            || [string match DECAP* [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
