source flow/settings.tcl
set_thread_count 4

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the next level.
set corner $::env(VIEW_CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# out_clk is a generated clock on its own output port, so the model would
# relate that port to itself, an arc that Liberty readers drop with a warning.
# The clock is removed here alone. The outputs launched by div4_clk get no arcs
# either way, since the model relates a clocked output only to a clock port.
delete_generated_clock [get_clocks out_clk]

report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name konya_dfe_func_$corner -cell_name konya_dfe $::env(VIEW_LIB)
