source flow/settings.tcl
set_thread_count 4

set mode $::env(VIEW_MODE)
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)
