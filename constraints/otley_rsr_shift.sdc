# ============================================================================
# otley_rsr_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [file normalize [info script]]] otley_rsr.sdc]
