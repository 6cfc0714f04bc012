# ============================================================================
# flat_timing_faults.tcl
# Slows one path inside a partition for flat timing
# ============================================================================

# The net into the worst register-to-register setup endpoint gets 20 ns
# more delay, which is longer than the period of either mode. In shift
# mode, where flat setup passes, it must then fail.
set path     [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                  -path_delay max -group_path_count 1] 0]
set endpoint [get_property $path endpoint]
set net      [get_nets -of_objects $endpoint]
set driver   [get_pins -of_objects $net -filter "direction == output"]
if {[llength $driver] != 1} {
    error "flat timing case: no single driver on [get_full_name $net]"
}
set_assigned_delay -net -max -from $driver -to $endpoint 20000
puts "case: 20 ns on [get_full_name $driver] to [get_full_name $endpoint]"
