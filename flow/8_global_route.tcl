source flow/settings.tcl
source flow/test_controls.tcl
set_thread_count $thread_count

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode flow/sdc/$mode.sdc
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty [dict get $corner_libs slow]
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  set_propagated_clock [all_clocks]
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [$bterm getName]]
  }
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SRAM ANTENNA DIODES
# The SRAM abstract carries no antenna values, so the router cannot see the
# gate area behind its inputs. A diode goes beside every SRAM input that logic
# drives and beside every gate that an SRAM output drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set driver [$net getFirstOutput]
    if {[$iterm isInputSignal]} {
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "placed $diodes antenna diodes at the SRAM pins"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Metal2 and Metal3 get most of the adjustment, which keeps the detailed
# router out of the crowded lower layers and shortens its run.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/congestion.rpt -verbose

# CONGESTION PICTURE
# Wire demand of the route guides in tiles of 60 um, over the tracks that the
# adjusted layers offer there, for the picture of the run.
set tile [ord::microns_to_dbu 60.0]
set die [$block getDieArea]
set columns [expr {[$die dx] / $tile + 1}]
set rows [expr {[$die dy] / $tile + 1}]
set tracks 0.0
foreach {layer adjustment} $route_adjustments {
  set pitch [expr {$layer in {Metal2 Metal4} ? $track_pitch_x : $track_pitch_y}]
  set tracks [expr {$tracks + (1.0 - $adjustment) / $pitch}]
}
array set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set column [expr {[$box xMin] / $tile}]} {$column <= [$box xMax] / $tile} {incr column} {
      for {set row [expr {[$box yMin] / $tile}]} {$row <= [$box yMax] / $tile} {incr row} {
        set x0 [expr {max([$box xMin], $column * $tile)}]
        set x1 [expr {min([$box xMax], ($column + 1) * $tile)}]
        set y0 [expr {max([$box yMin], $row * $tile)}]
        set y1 [expr {min([$box yMax], ($row + 1) * $tile)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        set key $column,$row
        set demand($key) [expr {[info exists demand($key)] ? $demand($key) + $length : $length}]
      }
    }
  }
}
set capacity [expr {$tracks * [ord::dbu_to_microns $tile] * $tile}]
set table [open $reports/congestion.csv w]
puts $table "x0_um,y0_um,x1_um,y1_um,usage_pct"
foreach key [array names demand] {
  lassign [split $key ,] column row
  puts $table [format "%.1f,%.1f,%.1f,%.1f,%.1f" [ord::dbu_to_microns [expr {$column * $tile}]] \
    [ord::dbu_to_microns [expr {$row * $tile}]] [ord::dbu_to_microns [expr {($column + 1) * $tile}]] \
    [ord::dbu_to_microns [expr {($row + 1) * $tile}]] [expr {100.0 * $demand($key) / $capacity}]]
}
close $table

# ANTENNAS
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
global_route -start_incremental
repair_test_controls
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# FILL CELLS
filler_placement $fill_cells
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUTPUT)
