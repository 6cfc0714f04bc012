# ============================================================================
# rsr_channel_shift.sdc
# Channel partition constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [file normalize [info script]]] rsr_channel.sdc]
