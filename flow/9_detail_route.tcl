source flow/settings.tcl
set_thread_count $thread_count

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set reports $::env(REPORT_DIR)

# DETAILED ROUTE
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
detailed_route \
  -droute_end_iter $route_end_iteration -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS
# A net that still breaks a ratio gets a diode and is routed again.
check_antennas -report_file $reports/antenna.rpt
set violations [ant::antenna_violation_count]
puts "antenna violations after routing: $violations"
if {$violations > 0} {
  # The diodes need room in the rows, so the fill cells go out for the repair
  # and come back before the nets are routed again.
  remove_fillers
  repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route \
    -droute_end_iter $route_end_iteration -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/antenna.rpt
  puts "antenna violations after repair: [ant::antenna_violation_count]"
}

global_connect
write_db $::env(STAGE_OUTPUT)
