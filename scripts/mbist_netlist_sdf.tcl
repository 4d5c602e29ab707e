source flow/settings.tcl
set_thread_count 4

set corner $::env(MBIST_CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(MBIST_DB)

set ::clock_tree_built 1
read_sdc flow/sdc/mbist.sdc
set_propagated_clock [all_clocks]

read_spef $::env(MBIST_SPEF)
report_parasitic_annotation

write_sdf -divider / -digits 4 -no_timestamp $::env(MBIST_SDF)
puts "mbist_netlist_sdf: $corner delays of [llength [get_cells *]] instances written to $::env(MBIST_SDF)"
