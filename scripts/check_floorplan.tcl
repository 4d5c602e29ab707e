set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings_file
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set passed 0
set failures {}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc dbu {um} {
  return [ord::microns_to_dbu $um]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc fail {check detail} {
  global failures
  lappend failures $check
  puts "check_floorplan: FAIL $check: $detail"
}
proc pass {check detail} {
  global passed
  incr passed
  puts "check_floorplan: ok $check: $detail"
}

set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]
set die [box_of [$block getDieArea]]
set die_mid [expr {([lindex $die 1] + [lindex $die 3]) / 2.0}]

set srams {}
set std_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set std_area [expr {$std_area + $area}]
  }
}

# UTILIZATION
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {100.0 * ($std_area + $sram_area) / $core_area}]
set detail [format "%.2f%% of the core (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.1f%%" \
  $utilization $std_area $sram_area $core_area $utilization_target]
if {$utilization > $utilization_target || $utilization < $utilization_target - $utilization_band} {
  fail utilization "$detail, allowed [expr {$utilization_target - $utilization_band}] to $utilization_target"
} else {
  pass utilization $detail
}

# SRAM HALOS
set halo [dbu $macro_halo]
set halo_boxes {}
set halo_faults {}
foreach inst $srams {
  set box [box_of [$inst getBBox]]
  set inst_halo [$inst getHalo]
  if {$inst_halo eq "NULL"} {
    lappend halo_faults "[$inst getName] has no halo"
  } elseif {[$inst_halo xMin] < $halo || [$inst_halo yMin] < $halo || [$inst_halo xMax] < $halo || [$inst_halo yMax] < $halo} {
    lappend halo_faults "[$inst getName] halo below $macro_halo um"
  }
  lassign $box x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
foreach row [$block getRows] {
  set row_box [box_of [$row getBBox]]
  foreach halo_box $halo_boxes {
    if {[overlaps $row_box $halo_box]} {
      lappend halo_faults "row [$row getName] enters a halo"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
  set box [box_of [$inst getBBox]]
  foreach halo_box $halo_boxes {
    if {[overlaps $box $halo_box]} {
      lappend halo_faults "cell [$inst getName] sits in a halo"
      break
    }
  }
}
if {[llength $srams] != 8} {
  lappend halo_faults "[llength $srams] SRAMs, expected 8"
}
if {[llength $halo_faults]} {
  fail halos "[llength $halo_faults] faults, first: [lindex $halo_faults 0]"
} else {
  pass halos "8 SRAMs with $macro_halo um keep-outs, no rows or cells inside"
}

# PAD SIDES
proc pad_of {item} {
  set block [ord::get_db_block]
  set port [$block findBTerm $item]
  if {$port eq "NULL"} {
    return [$block findInst $item]
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}
set pad_faults {}
set planned {}
foreach {side items} [list west $west_pads east $east_pads south $south_pads north $north_pads] {
  set last -1e12
  foreach item $items {
    set inst [pad_of $item]
    if {$inst eq "NULL"} {
      lappend pad_faults "$item has no pad"
      continue
    }
    lappend planned [$inst getName]
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    switch $side {
      west {set on_side [expr {$x1 <= $core_x0}]; set position $y0}
      east {set on_side [expr {$x0 >= $core_x1}]; set position $y0}
      south {set on_side [expr {$y1 <= $core_y0}]; set position $x0}
      north {set on_side [expr {$y0 >= $core_y1}]; set position $x0}
    }
    if {!$on_side || ![$inst isPlaced]} {
      lappend pad_faults "$item is not on the $side side"
    }
    if {$position <= $last} {
      lappend pad_faults "$item is out of order on the $side side"
    }
    set last $position
    if {$item in $east_south_pads && [um [expr {($y0 + $y1) / 2}]] >= $die_mid} {
      lappend pad_faults "$item is not on the south half of the east side"
    }
  }
}
set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
    if {[$inst getName] ni $planned} {
      lappend pad_faults "pad [$inst getName] is in no side's plan"
    }
  }
}
if {$pad_count != 60} {
  lappend pad_faults "$pad_count pads, expected 60"
}
if {[llength $pad_faults]} {
  fail pads "[llength $pad_faults] faults, first: [lindex $pad_faults 0]"
} else {
  pass pads "60 pads on their planned sides in the planned order"
}

# SRAM ORIENTATION
# Pins sit on the macro's y = 0 edge: south outer and north centre-line rows
# are MX so that every pin edge faces its branch channel.
set branch_quadrant {0 {west south} 1 {west north} 2 {east north} 3 {east south}}
set orientation_faults {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {^u_core\.u_deskew_([0-3])\.u_sram_([01])\.u_macro$} $name -> branch macro]} {
    lappend orientation_faults "$name is not a branch macro"
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set column [expr {($x0 + $x1) / 2 < $core_mid_x ? "west" : "east"}]
  set half [expr {($y0 + $y1) / 2 < $core_mid_y ? "south" : "north"}]
  if {[list $column $half] ne [dict get $branch_quadrant $branch]} {
    lappend orientation_faults "$name lies $half-$column, planned [join [lreverse [dict get $branch_quadrant $branch]] -]"
    continue
  }
  set outer [expr {$half eq "south" ? abs($y0 - $core_y0) < abs($y1 - $core_mid_y) : abs($y1 - $core_y1) < abs($y0 - $core_mid_y)}]
  if {$half eq "south"} {
    set wanted [expr {$outer ? "MX" : "R0"}]
  } else {
    set wanted [expr {$outer ? "R0" : "MX"}]
  }
  set row [expr {$outer ? "outer" : "centre-line"}]
  if {[$inst getOrient] ne $wanted} {
    lappend orientation_faults "$name on the $half $row row has orientation [$inst getOrient], needs $wanted"
  }
}
if {[llength $orientation_faults]} {
  foreach fault $orientation_faults {
    puts "check_floorplan: $fault"
  }
  fail sram_orientation "[llength $orientation_faults] SRAMs with the wrong orientation or quadrant"
} else {
  pass sram_orientation "every SRAM in its branch quadrant, pins facing the channel"
}

# TOPMETAL2 OVER SRAMS
set topmetal2 [$tech findLayer TopMetal2]
set over 0
set first ""
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[$via getTopLayer] ne $topmetal2} continue
      } elseif {[$sbox getTechLayer] ne $topmetal2} {
        continue
      }
      set box [box_of $sbox]
      foreach inst $srams {
        if {[overlaps $box [box_of [$inst getBBox]]]} {
          incr over
          if {$first eq ""} {
            set first "[$net getName] at [um [lindex $box 0]] [um [lindex $box 1]] over [$inst getName]"
          }
        }
      }
    }
  }
}
if {$over} {
  fail topmetal2 "$over TopMetal2 shapes over SRAMs, first: $first"
} else {
  pass topmetal2 "no TopMetal2 strap or via over an SRAM"
}

# ROUTING LAYERS
set layer_faults {}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach setting {signal_layer_bottom signal_layer_top} {
  if {[set $setting] ni $signal_layers} {
    lappend layer_faults "$setting is [set $setting], outside Metal1 to Metal5"
  }
}
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code ni $path_codes} continue
    set layer [[$decoder getLayer] getName]
    if {$layer ni $signal_layers} {
      lappend layer_faults "net [$net getName] routes on $layer"
      break
    }
  }
}
if {[llength $layer_faults]} {
  fail routing_layers "[llength $layer_faults] faults, first: [lindex $layer_faults 0]"
} else {
  pass routing_layers "signals on $signal_layer_bottom to $signal_layer_top"
}

# SCAN FLOPS
# Every flop outside the tck domain (the TAP and its reset synchronizer) is a
# scan twin whose SCE reaches the scan_en pad, through repair buffers at most.
proc pad_core_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side ne "NULL"} {
      return [$core_side getNet]
    }
  }
  return NULL
}
set scan_en_net [pad_core_net scan_en]
set tck_net [pad_core_net tck]
proc driver_inst {net} {
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}
proc reaches {net target} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $target} {
      return 1
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The clock root of a flop or latch is the pad or clock mux behind its clock
# pin, through buffers, delay cells, inverters and clock gates. The second
# element is 1 when an odd number of inverters lies between.
proc clock_root {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$driver findITerm A] getNet]
      }
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$driver findITerm A] getNet]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [[$driver findITerm CLK] getNet]
      }
      default {
        return [list [$driver getName] $inverted]
      }
    }
  }
  return [list unknown $inverted]
}

set scan_faults {}
set scan_flops {}
set tck_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sg13g2_dfrbp* $master_name]} {
    if {[string match u_core.u_tap.* $name] || [reaches [[$inst findITerm CLK] getNet] $tck_net]} {
      incr tck_count
    } else {
      lappend scan_faults "$name is a plain flop"
    }
  } elseif {[string match sg13g2_sdf* $master_name]} {
    lappend scan_flops $inst
    if {![reaches [[$inst findITerm SCE] getNet] $scan_en_net]} {
      lappend scan_faults "SCE of $name does not reach scan_en"
    }
  }
}
if {[llength $scan_flops] == 0} {
  lappend scan_faults "no scan flops"
}
if {[llength $scan_faults]} {
  fail scan_flops "[llength $scan_faults] faults, first: [lindex $scan_faults 0]"
} else {
  pass scan_flops "[llength $scan_flops] scan flops on scan_en, $tck_count tck-domain flops left plain"
}

# SCAN CHAINS
# Each chain is traced from its input gate through scan data inputs, lockup
# latches and the buffers that repair put on the way, to its output gate.
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {([string match sg13g2_sdf* $master_name] && $pin eq "SCD") ||
                ([string match sg13g2_dl* $master_name] && $pin eq "D") ||
                ([string match *u_out_gate [$inst getName]] && $pin eq "B")} {
        lappend loads $inst
      }
    }
  }
  return $loads
}

set chain_faults {}
set chained {}
set lengths {}
set chain_lines {}
for {set chain 0} {$chain < 4} {incr chain} {
  set head NULL
  set tail NULL
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq "u_core.u_scan_gate.g_chain\[$chain\].u_in_gate"} {
      set head $inst
    } elseif {$plain eq "u_core.u_scan_gate.g_chain\[$chain\].u_out_gate"} {
      set tail $inst
    }
  }
  if {$head eq "NULL" || $tail eq "NULL"} {
    lappend chain_faults "chain $chain has no input or output gate"
    continue
  }
  set net [[$head findITerm X] getNet]
  set previous NULL
  set previous_root ""
  set lockup NULL
  set seen_rising 0
  set length 0
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain forks or breaks after [expr {$previous eq "NULL" ? "its input gate" : [$previous getName]}] ([llength $loads] scan loads)"
      break
    }
    set inst [lindex $loads 0]
    set master_name [[$inst getMaster] getName]
    if {$inst eq $tail || [string match sg13g2_dl* $master_name]} {
      if {$previous ne "NULL" && [string match *stage1* [$previous getName]]} {
        lappend chain_faults "chain $chain ends a segment on the synchronizer stage [$previous getName]"
      }
    }
    if {$inst eq $tail} {
      break
    }
    if {[string match sg13g2_dl* $master_name]} {
      if {[[$inst findITerm RESET_B] getNet] eq "NULL" || [[[driver_inst [[$inst findITerm RESET_B] getNet]] getMaster] getName] ne "sg13g2_tiehi"} {
        lappend chain_faults "lockup [$inst getName] has RESET_B not tied high"
      }
      set latch_root [clock_root $inst GATE_N]
      if {$previous eq "NULL" || $latch_root ne $previous_root} {
        lappend chain_faults "lockup [$inst getName] is not clocked by the flop before it"
      }
      set lockup $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $chained $inst]} {
      lappend chain_faults "[$inst getName] is in two chains or a loop"
      break
    }
    dict set chained $inst $chain
    set root [clock_root $inst CLK]
    lassign $root tree falling
    if {$falling && $seen_rising} {
      lappend chain_faults "falling-edge flop [$inst getName] follows a rising-edge flop in chain $chain"
    }
    if {!$falling} {
      set seen_rising 1
    }
    if {$previous ne "NULL" && $tree ne [lindex $previous_root 0] && $falling == [lindex $previous_root 1] && $lockup eq "NULL"} {
      lappend chain_faults "chain $chain passes from [lindex $previous_root 0] to $tree without a lockup latch"
    }
    lappend chain_lines "$chain $length [string map {\\ {}} [$inst getName]]"
    set previous $inst
    set previous_root $root
    set lockup NULL
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained} {
  lappend chain_faults "$unchained scan flops are in no chain"
}
if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "chain lengths $lengths are not balanced"
}

# The order written for the shift simulation must be the order traced here.
if {[info exists ::env(CHECK_CHAINS)]} {
  set listed {}
  set file [open $::env(CHECK_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend listed [join [lrange [split $line " "] 0 2] " "]
  }
  close $file
  if {$listed ne $chain_lines} {
    lappend chain_faults "the chain report $::env(CHECK_CHAINS) differs from the traced chains"
  }
}
if {[llength $chain_faults]} {
  foreach fault [lrange $chain_faults 0 9] {
    puts "check_floorplan: $fault"
  }
  fail scan_chains "[llength $chain_faults] faults, first: [lindex $chain_faults 0]"
} else {
  pass scan_chains "4 chains of [join $lengths {, }] flops from scan_in to scan_out, lockups at tree crossings"
}

puts "check_floorplan: $passed passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
