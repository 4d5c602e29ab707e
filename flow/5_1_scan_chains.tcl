source flow/settings.tcl
set_thread_count $thread_count

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set chain_count 4

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# CLOCK TREE OF EACH SCAN FLOP
# The tree is found by walking from the clock pin back through buffers,
# inverters and clock gates to the pad or clock mux that roots it. An odd
# number of inverters on the way makes a falling-edge flop.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$driver findITerm A] getNet]
      }
      sg13g2_buf_* {
        set net [[$driver findITerm A] getNet]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [[$driver findITerm CLK] getNet]
      }
      default {
        return [list [plain_name [$driver getName]] $inverted]
      }
    }
  }
  error "no clock root found for [$inst getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_root $inst] root inverted
  lassign [$inst getLocation] x y
  dict set flops $inst [dict create root $root falling $inverted x $x y $y \
    stage1 [string match *stage1* [$inst getName]]]
}
set roots [lsort -unique [lmap {inst info} $flops {dict get $info root}]]
puts "[dict size $flops] scan flops on clock roots: $roots"
if {[llength $roots] > 3} {
  error "scan flops hang on more than three clock trees: $roots"
}

# CHAIN ENDS
set heads {}
set tails {}
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_scan_gate\.g_chain\\?\[([0-9])\\?\]\.u_(in|out)_gate$} [$inst getName] -> chain kind]} continue
  if {$kind eq "in"} {
    dict set heads $chain $inst
  } else {
    dict set tails $chain $inst
  }
}
if {[dict size $heads] != $chain_count || [dict size $tails] != $chain_count} {
  error "found [dict size $heads] chain input gates and [dict size $tails] output gates"
}

# The output gates' B inputs still hang on tie cells from synthesis.
foreach chain [dict keys $tails] {
  set pin [[dict get $tails $chain] findITerm B]
  set net [$pin getNet]
  set tie [driver_inst $net]
  if {$tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
    $pin disconnect
    odb::dbInst_destroy $tie
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  } elseif {$tie ne "NULL"} {
    error "chain $chain output gate B is driven by [$tie getName], not a tie cell"
  }
}

# REGIONS
# The flops are split at the median x and then at each half's median y, so
# the four chains cover four quadrants and differ by one flop at most.
proc sort_by {flops key} {
  return [lsort -integer -index 1 [lmap inst [dict keys $flops] {list $inst [dict get $flops $inst $key]}]]
}
proc take {flops entries} {
  set part {}
  foreach entry $entries {
    set inst [lindex $entry 0]
    dict set part $inst [dict get $flops $inst]
  }
  return $part
}
set by_x [sort_by $flops x]
set half [expr {[llength $by_x] / 2}]
set regions {}
foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
  set side_flops [take $flops $side]
  set by_y [sort_by $side_flops y]
  set quarter [expr {[llength $by_y] / 2}]
  lappend regions [take $side_flops [lrange $by_y 0 [expr {$quarter - 1}]]]
  lappend regions [take $side_flops [lrange $by_y $quarter end]]
}

# ORDER INSIDE A REGION
# Each clock tree's flops are walked in columns 40 um wide, down one column
# and up the next, so that a segment starts and ends at the top of its
# region. The walk runs east or west, whichever starts nearer the previous
# element.
set column_width [ord::microns_to_dbu 40.0]
proc serpentine {flops from_x from_y} {
  global column_width
  if {[dict size $flops] == 0} {
    return {}
  }
  set xs [lmap inst [dict keys $flops] {dict get $flops $inst x}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * int(ceil(($x1 - $x0 + 1) / (2.0 * $column_width))))}]
  set width [expr {($x1 - $x0 + 1) / double($columns)}]
  set best {}
  set best_jump 0
  foreach direction {east west} {
    set keyed {}
    foreach inst [dict keys $flops] {
      set column [expr {int(([dict get $flops $inst x] - $x0) / $width)}]
      if {$direction eq "west"} {
        set column [expr {$columns - 1 - $column}]
      }
      set y [dict get $flops $inst y]
      set y_key [expr {$column % 2 == 0 ? -$y : $y}]
      lappend keyed [list $inst $column $y_key]
    }
    set sorted [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    set order [lmap entry $sorted {lindex $entry 0}]
    set first [lindex $order 0]
    set jump [expr {abs([dict get $flops $first x] - $from_x) + abs([dict get $flops $first y] - $from_y)}]
    if {$best eq "" || $jump < $best_jump} {
      set best $order
      set best_jump $jump
    }
  }
  return $best
}

# A synchronizer's first stage must not end a segment, since its output would
# then feed a lockup latch or the scan output gate besides the second stage.
proc keep_stage1_inside {order flops} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict get $flops [lindex $order $index] stage1]} break
  }
  if {$index < 0} {
    error "a chain segment holds only synchronizer first stages"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }
  return $order
}

# Falling-edge flops lead their chain, so each takes its bit half a cycle
# after the previous element and no lockup is needed behind it. The rising
# flops follow tree by tree, starting on the tree of the falling ones. The
# scan data inputs are timed in every mode, and the bus and divided trees are
# unrelated in func, so the core tree always lies between those two.
proc chain_order {flops head_x head_y} {
  global roots
  set core_root [lsearch -inline -glob $roots *core_clk*]
  set other_roots [lsearch -all -inline -not -exact $roots $core_root]
  set falling_roots [lsort -unique [lmap {inst info} $flops {
    if {![dict get $info falling]} continue
    dict get $info root}]]
  if {[llength $falling_roots] > 1 || [llength $other_roots] > 2} {
    error "a chain would join the unrelated trees $falling_roots $other_roots"
  }
  if {[llength $falling_roots]} {
    set first [lindex $falling_roots 0]
    set other_roots [concat [list $first] [lsearch -all -inline -not -exact $other_roots $first]]
  }
  set rising_roots [linsert $other_roots 1 $core_root]

  set segments {}
  set x $head_x
  set y $head_y
  foreach falling {1 0} trees [list $falling_roots $rising_roots] {
    foreach root $trees {
      set part [dict filter $flops script {inst info} {
        expr {[dict get $info root] eq $root && [dict get $info falling] == $falling}}]
      if {[dict size $part] == 0} continue
      if {[llength $segments] && $root ne $core_root && [lindex $segments end 0] ne $core_root &&
          [lindex $segments end 0] ne $root} {
        error "chain segments on $root and [lindex $segments end 0] would meet"
      }
      set order [keep_stage1_inside [serpentine $part $x $y] $part]
      lappend segments [list $root $falling $order]
      set last [lindex $order end]
      set x [dict get $flops $last x]
      set y [dict get $flops $last y]
    }
  }
  return $segments
}

# CHAIN ASSIGNMENT
# Every pairing of regions with chains is tried, and the one with the
# shortest wires from the input gates and to the output gates is kept.
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
set region_orders {}
set region_cost {}
foreach chain [lsort -integer [dict keys $heads]] {
  lassign [[dict get $heads $chain] getLocation] head_x head_y
  lassign [[dict get $tails $chain] getLocation] tail_x tail_y
  foreach index {0 1 2 3} {
    set region [lindex $regions $index]
    set segments [chain_order $region $head_x $head_y]
    set first [lindex $segments 0 2 0]
    set last [lindex $segments end 2 end]
    set cost [expr {abs([dict get $region $first x] - $head_x) + abs([dict get $region $first y] - $head_y) +
                    abs([dict get $region $last x] - $tail_x) + abs([dict get $region $last y] - $tail_y)}]
    dict set region_orders $chain $index $segments
    dict set region_cost $chain $index $cost
  }
}
set best_cost -1
foreach assignment [permutations {0 1 2 3}] {
  set cost 0
  foreach chain {0 1 2 3} index $assignment {
    incr cost [dict get $region_cost $chain $index]
  }
  if {$best_cost < 0 || $cost < $best_cost} {
    set best_cost $cost
    set best_assignment $assignment
  }
}

# STITCHING
# Where a chain passes from one clock tree to another between two rising (or
# two falling) flops, a lockup latch clocked by the launching flop's own clock
# net holds the bit through the high phase. In test_mode the bus and divided
# trees are core_clk through the clock muxes, so every chain shifts on one
# clock, but their insertion delays are balanced against the core tree in no
# mode, and the latch gives the crossing half a period of hold margin.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups {}
set report_lines {}
set lockup_count 0
foreach chain {0 1 2 3} index $best_assignment {
  set region [lindex $regions $index]
  set segments [dict get $region_orders $chain $index]
  set previous_net [[[dict get $heads $chain] findITerm X] getNet]
  set previous_inst ""
  set position 0
  set lockup_index 0
  foreach segment $segments {
    lassign $segment root falling order
    if {$previous_inst ne "" && $root ne [dict get $flops $previous_inst root] &&
        $falling == [dict get $flops $previous_inst falling]} {
      set name scan_lockup_${chain}_${lockup_index}
      incr lockup_index
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      lassign [$previous_inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block ${name}_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous_net
      lappend lockups [list $chain $name [plain_name [$previous_inst getName]]]
      incr lockup_count
    }
    foreach inst $order {
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous_net
      set previous_net [[$inst findITerm Q] getNet]
      set previous_inst $inst
      set edge [expr {[dict get $flops $inst falling] ? "fall" : "rise"}]
      lappend report_lines [format "%d %d %s %s %s" $chain $position [plain_name [$inst getName]] $edge $root]
      incr position
    }
  }
  [[dict get $tails $chain] findITerm B] connect $previous_net
  puts [format "chain %d: %d flops, %d lockup latches, region %d" $chain $position $lockup_index $index]
  dict set chain_lengths $chain $position
}
global_connect

set lengths [dict values $chain_lengths]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains are not balanced: $lengths"
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report "# chain position instance edge clock_root"
puts $report [join $report_lines "\n"]
close $report
set report [open $::env(REPORT_DIR)/scan_lockups.txt w]
puts $report "# chain latch after_instance"
foreach lockup $lockups {
  puts $report [join $lockup " "]
}
close $report

# LEGALIZATION AND REPAIR
# The lockups join the rows next to their flops. Case analysis holds scan_en
# and test_mode constant in every mode, and repair skips constant nets, so
# both are released while the new chain wires, the 7,400-load scan enable and
# the test_mode net are buffered.
detailed_placement

foreach mode $modes {
  read_sdc -mode $mode flow/sdc/$mode.sdc
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty [dict get $corner_libs slow]
}
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  unset_case_analysis [get_ports {scan_en test_mode}]
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [$bterm getName]]
  }
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement
optimize_mirroring
check_placement -verbose

# SUMMARY
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  set value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $value [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUTPUT)
