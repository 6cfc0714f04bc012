# ============================================================================
# handoff_timing.tcl
# Top-level timing view of one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
source [file join $flow_dir $::env(LEVEL) setup.tcl]

# One corner a session, because with both loaded the fast view takes the
# slow corner's clock-to-output.
set corner [string tolower $::env(VIEW_CORNER)]
set out    $::env(HANDOFF_DIR)
set work   $::env(HANDOFF_WORK)

open_stage 5_finish
read_kit_libs $macro_libs $::env(VIEW_CORNER)
read_spef [file join $out ${design}_$corner.spef]
read_sdc [file join $work ${design}_views.sdc]

write_timing_model -library_name ${design}_$corner [file join $out ${design}_$corner.lib]
