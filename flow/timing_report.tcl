source flow/settings.tcl
source flow/board_load.tcl
set_thread_count $thread_count

# One corner a session, since a generated clock's latency mixes the corners
# when several are loaded.
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set reports $::env(REPORT_DIR)

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode flow/sdc/$mode.sdc
}
set parasitics {}
if {$::env(REPORT_PARASITICS) eq "spef"} {
  read_spef -name $::env(REPORT_SPEF) $::env(REPORT_SPEF)
  set parasitics [list -spef $::env(REPORT_SPEF)]
}
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] {*}$parasitics
  sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
  set_propagated_clock [all_clocks]
  set_board_load
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top

# PARASITICS
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  spef {}
}

# SLACK BY MODE
set summary [open $reports/${stage}_timing_$corner.txt w]
foreach mode $modes {
  set scene ${mode}_$corner
  set line [format "%-6s %-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $mode $corner \
    [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
    [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  puts $line
  puts $summary $line
}
close $summary

foreach mode $modes {
  set scene [sta::find_scene ${mode}_$corner]
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${stage}_paths_${mode}_$corner.txt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
    >> $reports/${stage}_paths_${mode}_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_$corner.txt
