source flow/settings.tcl
source flow/tdo_launch.tcl
set_thread_count $thread_count

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# MODES
# Every mode is loaded as its own scene at the slow corner, so that repair
# sees the shift-mode reset bound as well as the functional paths.
foreach mode $modes {
  read_sdc -mode $mode flow/sdc/$mode.sdc
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty [dict get $corner_libs slow]
}

# Before the tree the small divided domain and its forwarded copy are timed
# through their real wires and pads, so that the out_clk pad delay counts
# against the output bus as it will once the tree is built.
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  foreach clock {div4_clk out_clk} {
    if {[llength [get_clocks -quiet $clock]]} {
      set_propagated_clock [get_clocks $clock]
    }
  }
}

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment

# The bond nets between pads and ports carry the 5 pF board load, which is
# the pads' own to drive, so repair leaves them alone and keeps the pad types.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [$bterm getName]]
  }
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
set placement_args [list -density $place_density -pad_left 1 -pad_right 1]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# TDO LAUNCH
# The tdo pad takes 3.4 ns of the 5 ns between the falling edge of tck and the
# next rising edge, on which the next device samples tdo. Its flop and clock
# inverter go between the tck and tdo pads, and the clock tree stage feeds the
# inverter from the pad ahead of the tree.
lassign [tdo_launch_cells $block] tdo_flop tdo_inverter
lassign [tdo_launch_location $block] x y
$tdo_inverter setLocation $x $y
$tdo_flop setLocation $x $y

# DESIGN REPAIR
# Synthesis leaves one tie cell per constant; each load gets its own near it.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design {*}$repair_design_args
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# MACROS
# Every SRAM stays fixed where the floorplan put it, inside the core, on the
# manufacturing grid and clear of every other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are on no net"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# SUMMARY
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUTPUT)
