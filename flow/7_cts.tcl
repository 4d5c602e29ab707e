source flow/settings.tcl
source flow/test_controls.tcl
source flow/tdo_launch.tcl
set_thread_count $thread_count

foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc dbu {um} {
  return [ord::microns_to_dbu $um]
}
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
# A clock buffer at (x, y), fed from input_net, driving a new clock net named
# after it. New nets end in _net, since a net that shares its name with an
# instance makes the parasitics file ambiguous.
proc clock_buffer {master name x y input_net} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# CLOCK MUXES
# The two clock muxes drive the roots of whole trees. A mux2_1 took 0.65 ns
# at slow with a 0.78 ns output slew on the bus clock (run H), so both take
# the stronger cell of the same function. The swap comes ahead of the
# constraints, which disable one input of each mux by its timing arcs.
foreach mux {u_core.u_in_clock_mux.u_cell u_core.u_div4_clock_mux.u_cell} {
  [$block findInst $mux] swapMaster [$db findMaster sg13g2_mux2_2]
}

# MODES AND CORNERS
foreach mode $modes {
  read_sdc -mode $mode flow/sdc/$mode.sdc
}
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [$bterm getName]]
  }
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CORE CLOCK SINKS
# The core clock fans out from the pad to the flops, latches and SRAM BIST
# clocks that it drives directly, to the clock gates, and through them to the
# gated sinks. Every sink is grouped by its gate (or none) and by the tap
# region of a grid over the core that holds it.
set core_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set core [$block getCoreArea]
set region_size [expr {double([$core dx]) / $cts_tap_grid}]
proc region_of {iterm} {
  global core region_size cts_tap_grid
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($cts_tap_grid - 1, max(0, int(($x - [$core xMin]) / $region_size)))}]
  set row [expr {min($cts_tap_grid - 1, max(0, int(($y - [$core yMin]) / $region_size)))}]
  return [expr {$row * $cts_tap_grid + $column}]
}
proc clock_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  return [expr {$pin in {CLK GATE_N A_CLK B_CLK A_BIST_CLK B_BIST_CLK}}]
}

set groups {}
set gates {}
set fixed_loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master_name]} {
    lappend gates $inst
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      dict lappend groups [list [$inst getName] [region_of $sink]] $sink
    }
  } elseif {[clock_pin $iterm]} {
    dict lappend groups [list direct [region_of $iterm]] $iterm
  } else {
    lappend fixed_loads $iterm
  }
}

# A group too small for its own gate or leaf buffer joins the nearest group
# of the same gate. Groups are a dict keyed by {owner region}.
proc merge_small_groups {groups} {
  global cts_min_group
  set merged 1
  while {$merged} {
    set merged 0
    foreach key [dict keys $groups] {
      set sinks [dict get $groups $key]
      if {[llength $sinks] >= $cts_min_group} continue
      lassign [centroid $sinks] x y
      set best ""
      set best_distance 0
      foreach other [dict keys $groups] {
        if {$other eq $key || [lindex $other 0] ne [lindex $key 0]} continue
        lassign [centroid [dict get $groups $other]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      dict set groups $best [concat [dict get $groups $best] $sinks]
      dict unset groups $key
      set merged 1
      break
    }
  }
  return $groups
}
set groups [merge_small_groups $groups]

# A clock gate keeps its name in the region of its largest group (the first
# in sorted order among equals) and is copied into the others, with the same
# enable and test enable; the copy takes the group's sinks on a net of its
# own. Returns the gate or its copy.
proc gate_for_group {groups key} {
  global block
  lassign $key owner region
  set gate [$block findInst $owner]
  set largest [lindex [lsort [lmap other [dict keys $groups] {
    if {[lindex $other 0] ne $owner} continue
    set other
  }]] 0]
  foreach other [dict keys $groups] {
    if {[lindex $other 0] eq $owner && [llength [dict get $groups $other]] > [llength [dict get $groups $largest]]} {
      set largest $other
    }
  }
  if {[lindex $largest 1] == $region} {
    return $gate
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set copy [odb::dbInst_create $block [$gate getMaster] ${owner}_$region]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$gate_net getName]_$region]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach sink [dict get $groups $key] {
    $sink disconnect
    $sink connect $copy_net
  }
  return $copy
}

# TAPS
# Each region gets one tap buffer at the centre of its sinks, fed from the
# pad net. The tap drives a copy of every clock gate that has sinks in the
# region and one leaf buffer for the ungated sinks, which stands in for the
# gate's delay.
set tap_master [$db findMaster $cts_tap_buffer]
set leaf_master [$db findMaster $cts_leaf_buffer]
set regions [lsort -integer -unique [lmap key [dict keys $groups] {lindex $key 1}]]
set taps {}
foreach region $regions {
  set sinks {}
  dict for {key members} $groups {
    if {[lindex $key 1] == $region} {
      lappend sinks {*}$members
    }
  }
  set tap [clock_buffer $tap_master clock_tap_$region {*}[centroid $sinks] $core_net]
  dict set taps $region [[$tap findITerm X] getNet]
}

# Each group is balanced at its gate or leaf buffer, and each SRAM clock pin
# on its own, since the tree reaches macro pins by a shorter way than flops.
set roots {}
proc add_roots {root sinks} {
  global roots
  set flops {}
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] getType] eq "BLOCK"} {
      lappend roots $sink [list $sink]
    } else {
      lappend flops $sink
    }
  }
  if {[llength $flops]} {
    lappend roots $root $flops
  }
}
foreach key [lsort [dict keys $groups]] {
  lassign $key owner region
  set sinks [dict get $groups $key]
  set tap_net [dict get $taps $region]
  lassign [centroid $sinks] x y
  if {$owner eq "direct"} {
    set leaf [clock_buffer $leaf_master clock_leaf_$region $x $y $tap_net]
    set leaf_net [[$leaf findITerm X] getNet]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $leaf_net
    }
    add_roots [$leaf findITerm A] $sinks
    continue
  }
  set copy [gate_for_group $groups $key]
  set clock_pin [$copy findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  place_at $copy $x $y
  $clock_pin connect $tap_net
  add_roots $clock_pin $sinks
}
# BUS TREE
# In test_mode the bus tree hangs on core_clk through its clock mux. Its
# write gates are copied into the tap regions of their sinks, each gate and
# copy with a drive buffer of its own on the bus clock, and its ungated sinks
# get one leaf buffer, so that all can be brought to the core tree's latency
# in shift.
set bus_net [[[$block findInst u_core.u_in_clock_mux.u_cell] findITerm X] getNet]
set bus_direct {}
set bus_roots {}
set write_gates {}
set write_drive_nets {}
# Each write gate is copied into every tap region that holds enough of its
# sinks, as the core gates are. In run I one leaf of deskew 1's write gate
# reached four registers 514 um from the rest, behind a long-leaf split, and
# they were the latest sinks of the die in shift (3.04 ns at slow).
set write_groups {}
foreach iterm [$bus_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    $iterm disconnect
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      dict lappend write_groups [list [$inst getName] [region_of $sink]] $sink
    }
  } else {
    lappend bus_direct $iterm
  }
}
set write_groups [merge_small_groups $write_groups]
foreach key [lsort [dict keys $write_groups]] {
  set sinks [dict get $write_groups $key]
  set inst [gate_for_group $write_groups $key]
  # The write gates lie far apart in their quadrants, so each gets a buffer
  # of its own beside it, which keeps the edge at its clock pin sharp. The
  # tree builder moves a clock gate to the centre of its sinks' bounding
  # box, so the gate is put there first and its buffer beside it.
  set xs [lmap sink $sinks {lindex [$sink getAvgXY] 1}]
  set ys [lmap sink $sinks {lindex [$sink getAvgXY] 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  place_at $inst $x $y
  set drive [clock_buffer $leaf_master [$inst getName]_drive $x $y $bus_net]
  set drive_net [[$drive findITerm X] getNet]
  dict set write_drive_nets [$drive_net getName] 1
  [$inst findITerm CLK] connect $drive_net
  add_roots [$inst findITerm CLK] $sinks
  dict set bus_roots [$inst findITerm CLK] 1
  lappend write_gates $inst
  foreach sink $sinks {
    dict set bus_roots $sink 1
  }
}
puts "[llength $write_gates] bus write gates and copies over [dict size $write_groups] groups"
set leaf [clock_buffer $leaf_master clock_leaf_bus {*}[centroid $bus_direct] $bus_net]
set leaf_net [[$leaf findITerm X] getNet]
# The falling-edge capture bank of the input bus sits behind an inverter and
# is clocked by the falling edge of the input clock pad, which the pad's
# Liberty gives 1.1 ns (slow) to 0.45 ns (fast) more delay than the rising
# edge at a 1 ns input transition. Hung below the balanced leaf tree with the
# rising bank, the falling bank reached its registers 1.3 ns after the mean of
# the bus clock (the port registers' limit is 0.625 ns). Its inverter stays on
# the bus clock net, ahead of the leaf buffer and its delay cells, and is not
# balanced with the leaf group, so that the shorter tree makes up for the
# slower pad edge at every corner.
set bus_sinks {}
set fall_banks 0
foreach iterm $bus_direct {
  if {[clock_pin $iterm]} {
    $iterm disconnect
    $iterm connect $leaf_net
    lappend bus_sinks $iterm
    continue
  }
  set output [[$iterm getInst] findITerm Y]
  if {$output eq "NULL"} {
    $iterm disconnect
    $iterm connect $leaf_net
    continue
  }
  incr fall_banks
}
if {$fall_banks != 1} {
  error "expected one inverter ahead of the falling-edge bus capture bank on the bus clock, found $fall_banks"
}
add_roots [$leaf findITerm A] $bus_sinks
dict set bus_roots [$leaf findITerm A] 1

# DIVIDED CLOCK
# In shift the falling-edge output bank is clocked by the pad's falling edge,
# 1.15 ns slower than its rising edge at slow, and with the divided clock's
# delay cells ahead of its mux it reached 4.01 ns (run H). As on the bus
# clock, the bank's inverter and the forwarded clock pad stay on the mux
# output, and the rising-edge sinks get a leaf buffer of their own, which
# takes the delay cells that bring them up to the core tree. In func those
# cells delay the rising-edge sinks alone, which hand on to the falling bank
# half a period later.
set div4_net [[[$block findInst u_core.u_div4_clock_mux.u_cell] findITerm X] getNet]
set div4_sinks {}
set fall_banks 0
foreach iterm [$div4_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[clock_pin $iterm]} {
    lappend div4_sinks $iterm
  } elseif {[[$iterm getInst] findITerm Y] ne "NULL"} {
    incr fall_banks
  }
}
if {$fall_banks != 1 || [llength $div4_sinks] == 0} {
  error "expected one inverter and some clock pins on [$div4_net getName], found $fall_banks and [llength $div4_sinks]"
}
set leaf [clock_buffer $leaf_master clock_leaf_div4 {*}[centroid $div4_sinks] $div4_net]
set leaf_net [[$leaf findITerm X] getNet]
foreach sink $div4_sinks {
  $sink disconnect
  $sink connect $leaf_net
}
add_roots [$leaf findITerm A] $div4_sinks

global_connect
detailed_placement
puts "[dict size $taps] taps, [expr {[llength $roots] / 2}] leaf groups, [llength $fixed_loads] other loads on the pad net"

# CLOCK TREES
# Every net that drives two or more clock pins gets its own tree, the pad net
# a tree to the taps. Liberty's fanout limit of 8 binds the tree too, so leaf
# clusters hold eight sinks at most.
set clock_nets [list [$core_net getName] [$bus_net getName]]
foreach net [$block getNets] {
  set pins 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_pin $iterm]} {
      incr pins
    }
  }
  if {$pins >= 2 && ![string match clock_tap_* [$net getName]]} {
    lappend clock_nets [$net getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none \
  -clk_nets $clock_nets
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  set_propagated_clock [all_clocks]
}

# The tree builder moves clock gates towards their sinks: in run F the deskew
# 2 write gate went 690 um from where its drive buffer had been put, and its
# clock pin read 201 ps of slew at typical. Each bus write gate's drive
# buffer is put beside its gate again, should the builder have moved it.
foreach drive_net [dict keys $write_drive_nets] {
  set net [$block findNet $drive_net]
  set drive [[$net getFirstOutput] getInst]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    error "$drive_net drives [llength $loads] pins, expected the clock pin of one gate"
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  lassign [$drive getLocation] drive_x drive_y
  puts [format "%s: gate %.1f um from its drive buffer after the tree builder" [$drive getName] \
    [um [expr {abs($x - $drive_x) + abs($y - $drive_y)}]]]
  place_at $drive $x $y
}
detailed_placement

# WRITE GATE TREES
# The tree builder roots the registers below each bus write gate at a buffer
# beside the gate that drives only the top buffer of their tree, a stage that
# put deskew 1's write registers 0.23 ns later at slow. That buffer is taken
# out, and the top buffer hangs on the gate.
set collapsed 0
foreach gate $write_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set inputs [lmap iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  foreach input $inputs {
    set buffer [$input getInst]
    set output [$buffer findITerm X]
    set output_net [$output getNet]
    set loads [lmap iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set load [lindex $loads 0]
    $load disconnect
    $output disconnect
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    $load connect $gate_net
    incr collapsed
  }
}
puts "$collapsed single-load buffers taken out below the bus write gates"

# Each write gate drives the roots of its register and SRAM trees, which the
# builder puts at their own sinks, and its output edge took 0.39 ns at slow
# with a 0.40 ns slew on that wire. A strong buffer beside the gate drives
# them instead.
foreach gate $write_gates {
  set pins [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $cts_tap_buffer -load_pins $pins -location [list [um $x] [um $y]] \
    -buffer_name [$gate getName]_out -net_name [$gate getName]_out_net
}

# The bus trunk from the mux to the write gates' drive buffers crosses the
# core, so its buffers take the tap buffer's size.
proc trunk_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match clkbuf_* [$inst getName]]} continue
    lappend found $inst {*}[trunk_buffers [[$inst findITerm X] getNet]]
  }
  return $found
}
set trunk [trunk_buffers $bus_net]
foreach buffer $trunk {
  $buffer swapMaster [$db findMaster $cts_tap_buffer]
}
puts "[llength $trunk] bus trunk buffers resized to $cts_tap_buffer"

# FANOUT
# The tree builder lets the top buffer of a small subtree drive up to 32
# others, and Liberty's limit of 8 binds clock nets too. Such loads are split
# in order of place into groups of eight, each behind a buffer of its own.
# A group of loads, each {iterm x y}, goes behind a sink buffer of its own at
# the group's centre, on a new clock net.
proc buffer_group {group name net_name} {
  global cts_sink_buffer
  set pins [lmap entry $group {
    set iterm [lindex $entry 0]
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
  insert_buffer -buffer_cell $cts_sink_buffer -load_pins $pins -location [list [um $x] [um $y]] \
    -buffer_name $name -net_name $net_name
  [[lindex $group 0 0] getNet] setSigType CLOCK
}
set fanout_split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match clkbuf_* [[$driver getInst] getName]])} continue
  while 1 {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      list $iterm $x $y
    }]
    if {[llength $loads] <= $cts_cluster_size} break
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
      set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
      buffer_group $group clock_split_$fanout_split clock_split_$fanout_split
      incr fanout_split
    }
  }
}
puts "$fanout_split buffers split clock nets over a fanout of $cts_cluster_size"

# LONG LEAF NETS
# Some leaf nets of the tree builder reach sinks far apart: in run E one
# buf_8 drove two registers of deskew 1's write side at y = 1,600 um and four
# at y = 1,060 um, and the far clock pins saw 285 ps of slew at slow (run B:
# 157 ps at typical, limit 150 ps). The clock pins of a leaf net that span
# more than $cts_long_leaf_span um (half-perimeter) are cut at the widest gap
# along the longer side into two groups, each behind a leaf buffer of its own
# at its centre, and the new nets are cut again while they still span more.
# The tree builder's dummy loads (clkload*) stay on the old net.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[clock_pin $iterm]} {
      lappend sinks $iterm
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      return {}
    }
  }
  return $sinks
}
set split_leaves 0
for {set pass 0} {$pass < 3} {incr pass} {
  set cut 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 2} continue
    set points [lmap iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[um [expr {$dx + $dy}]] <= $cts_long_leaf_span} continue
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set widest 0
    set gap -1
    for {set i 1} {$i < [llength $points]} {incr i} {
      set step [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set widest $i
      }
    }
    foreach group [list [lrange $points 0 [expr {$widest - 1}]] [lrange $points $widest end]] {
      buffer_group $group clock_leaf_split_$split_leaves clock_leaf_split_${split_leaves}_net
      incr split_leaves
    }
    incr cut
  }
  puts "long leaf nets, pass $pass: $cut cut in two"
  if {$cut == 0} break
}
detailed_placement

# TEST CLOCK INPUTS OF THE CLOCK MUXES
# In test_mode the bus and divided trees hang below their muxes, a whole tree
# deeper than the core sinks. Each mux's test input is fed straight from the
# pad net, ahead of the core tree, by a buffer of its own, and balancing then
# brings both trees up to the core tree. Both buffers sit beside the bus mux
# at the core centre, so that the pad net gains no second long branch. In
# func that input is disabled, so neither tree changes.
set root_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set bus_mux_location [[$block findInst u_core.u_in_clock_mux.u_cell] getLocation]
foreach mux {u_core.u_in_clock_mux.u_cell u_core.u_div4_clock_mux.u_cell} {
  set inst [$block findInst $mux]
  set pin [$inst findITerm A1]
  set feed [clock_buffer [$db findMaster $cts_tap_buffer] ${mux}_test_feed {*}$bus_mux_location $root_net]
  $pin disconnect
  $pin connect [[$feed findITerm X] getNet]
}
detailed_placement

# TDO LAUNCH CLOCK
# The tdo flop's clock inverter takes tck from the pad net ahead of the tree,
# since the tdo pad leaves little of the half period. The flop then launches
# a tree's insertion earlier than the TAP registers that feed it, which have
# half a period to reach it. A tree buffer left without loads goes too.
set tck_root [[[$block findInst u_pad_tck] findITerm p2c] getNet]
lassign [tdo_launch_cells $block] tdo_flop tdo_inverter
set pin [$tdo_inverter findITerm A]
set net [$pin getNet]
$pin disconnect
$pin connect $tck_root

# The input pad's falling edge slows with its load (1.44 ns at slow on the
# tree's root wire in run M, 1.1 ns unloaded), so the rest of the tck tree
# moves behind a buffer at the pad.
set box [[[$block findInst u_pad_tck] findITerm p2c] getBBox]
set tck_buffer [clock_buffer [$db findMaster $cts_leaf_buffer] tck_pad_buffer \
  [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin] $tck_root]
foreach iterm [$tck_root getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] in [list $tdo_inverter $tck_buffer]} continue
  $iterm disconnect
  $iterm connect [[$tck_buffer findITerm X] getNet]
}
while {$net ne $tck_root && [llength [$net getITerms]] == 1} {
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  puts "removed [$driver getName], which drove only the tdo flop's clock"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $input
}
lassign [tdo_launch_location $block] x y
place_at $tdo_inverter $x $y
place_at $tdo_flop $x $y
detailed_placement

# LATENCY BALANCING
# The pad tree reaches the taps, and the leaf trees below them reach their
# sinks, at somewhat different times. A chain of delay cells ahead of each
# early leaf group moves its latest sink up towards the latest sink of all.
# Each round adds at most one cell to a group, counted at a little more than
# its slow-corner delay, so that the groups approach the target from below.
# The target is the latest group at the first round of each phase and stays
# there: a cell whose delay on its load came out above its count took a group
# past the latest, and chasing it raised the latest SRAM pin from 3.20 to
# 3.43 ns in twelve rounds.
# Latencies are those of the rising edge of core_clk in shift, where the bus
# tree hangs on it too.
proc group_latency {sinks} {
  set latest 0.0
  set earliest 1e9
  foreach sink $sinks {
    set pin [get_pins [string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName]]
    sta::redirect_string_begin
    sta::report_arrival -scene shift_slow -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp -line {^\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} continue
    if {[string is double -strict $rise_late]} {
      set early $rise_early
      set late $rise_late
    } else {
      set early $fall_early
      set late $fall_late
    }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
  return [list $earliest $latest]
}
# SRAM clock pins hang below the group roots, so the groups are balanced
# first and the pins after them. The core tree alone sets the target: the bus
# tree, reached through its mux in shift only, is raised to it where it is
# early and left as it is where it is late.
proc measure {} {
  global roots
  estimate_parasitics -placement
  set latencies {}
  foreach {root sinks} $roots {
    lappend latencies [group_latency $sinks]
  }
  return $latencies
}
proc pin_root {root sinks} {
  return [expr {[llength $sinks] == 1 && [lindex $sinks 0] eq $root}]
}
# A delay cell with a reach goes no farther than that from its driver, on the
# line to the group's root pin, so that its small input gate does not end a
# long tap wire. At the root pin three such cells broke the Metal3 antenna
# ratio, and their diodes took clock_tap_6 to nine loads (run K).
proc delay_location {cell root} {
  global cts_delay_reach
  set box [$root getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set driver [[$root getNet] getFirstOutput]
  if {[dict exists $cts_delay_reach $cell] && $driver ne "NULL"} {
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set reach [dbu [dict get $cts_delay_reach $cell]]
    if {$distance > $reach} {
      set x [expr {$x0 + ($x - $x0) * $reach / $distance}]
      set y [expr {$y0 + ($y - $y0) * $reach / $distance}]
    }
  }
  return [list [um [expr {int($x)}]] [um [expr {int($y)}]]]
}
# A cell that takes its group past the target by more than
# cts_balance_overshoot comes out again, and the group then takes only
# smaller cells.
proc remove_delay_cell {name} {
  global block
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach load [$output_net getITerms] {
    $load disconnect
    $load connect $input_net
  }
  odb::dbNet_destroy $output_net
}
set delay_cells {}
set delay_count 0
foreach phase {groups pins} {
  set target ""
  set added {}
  set ceiling {}
  for {set round 0} {$round <= $cts_balance_rounds} {incr round} {
    set latencies [measure]
    set removed 0
    foreach {root sinks} $roots latency $latencies {
      if {![dict exists $added $root] || [lindex $latency 1] <= $target + $cts_balance_overshoot} continue
      lassign [dict get $added $root] name delay
      remove_delay_cell $name
      set delay_cells [lsearch -all -inline -not -exact $delay_cells $name]
      dict set ceiling $root $delay
      incr removed
    }
    if {$removed > 0} {
      set latencies [measure]
    }
    set added {}
    set latest_all 0.0
    set earliest_all 1e9
    foreach {root sinks} $roots latency $latencies {
      if {$phase eq "groups" && [pin_root $root $sinks]} continue
      if {[dict exists $bus_roots $root]} continue
      set latest_all [expr {max($latest_all, [lindex $latency 1])}]
      set earliest_all [expr {min($earliest_all, [lindex $latency 0])}]
    }
    if {$target eq ""} {
      set target $latest_all
    }
    if {$round == $cts_balance_rounds} break
    foreach {root sinks} $roots latency $latencies {
      if {[pin_root $root $sinks] != ($phase eq "pins")} continue
      set missing [expr {$target - [lindex $latency 1]}]
      set root_pin [string map {\\ {}} [[$root getInst] getName]]/[[$root getMTerm] getName]
      foreach {cell delay} $cts_delay_cells {
        if {$missing < $delay} continue
        if {[dict exists $ceiling $root] && $delay >= [dict get $ceiling $root]} continue
        set name clock_delay_$delay_count
        insert_buffer -buffer_cell $cell -load_pins [get_pins $root_pin] -location [delay_location $cell $root] \
          -buffer_name $name -net_name $name
        set name [[[[$root getNet] getFirstOutput] getInst] getName]
        lappend delay_cells $name
        dict set added $root [list $name $delay]
        incr delay_count
        break
      }
    }
    puts [format "balance %s round %d: target %.3f ns, sinks %.3f to %.3f ns, %d delay cells removed, %d added" \
      $phase $round $target $earliest_all $latest_all $removed [dict size $added]]
    if {[dict size $added] == 0} break
    detailed_placement
  }
}
set latencies [measure]
puts [format "balanced: sinks %.3f to %.3f ns with %d delay cells" \
  [tcl::mathfunc::min {*}[lmap latency $latencies {lindex $latency 0}]] \
  [tcl::mathfunc::max {*}[lmap latency $latencies {lindex $latency 1}]] [llength $delay_cells]]

# TIMING REPAIR
# The constraints are read again with the tree in place and every clock
# propagated, then setup and hold are repaired against both corners.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode flow/sdc/$mode.sdc
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
repair_test_controls
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# With both corners loaded, the fast scenes give div4_clk and out_clk the slow
# latency up to the divider, and ask for about 2 ns of hold delay on their
# paths that sign-off, one corner at a time, does not see. Their hold is left
# out here and repaired in the next stage with one corner loaded.
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  foreach clock {div4_clk out_clk} {
    if {[llength [get_clocks -quiet $clock]]} {
      set_false_path -hold -from [get_clocks $clock]
      set_false_path -hold -to [get_clocks $clock]
    }
  }
}
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# SUMMARY
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUTPUT)
