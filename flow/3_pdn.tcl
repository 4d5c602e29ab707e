source flow/settings.tcl
set_thread_count $thread_count

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID REGIONS
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set west_sram_x1 1e9
set east_sram_x0 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[um [$box xMin]] < ($core_x0 + $core_x1) / 2} {
    set west_sram_x1 [expr {min($west_sram_x1, [um [$box xMax]])}]
  } else {
    set east_sram_x0 [expr {max($east_sram_x0, [um [$box xMin]])}]
  }
}
set spine_x0 [expr {$west_sram_x1 + $macro_halo}]
set spine_x1 [expr {$east_sram_x0 - $macro_halo}]
set dense_x0 [expr {$spine_x0 - $ffe_end_width}]
set dense_x1 [expr {$spine_x1 + $ffe_end_width}]

# TopMetal2 stops at the SRAM halos. Temporary obstructions over each SRAM
# and its halo make the grid generator cut those straps, and go again after.
# They end at the core edge, so the ring outside it stays whole.
set topmetal2 [$tech findLayer TopMetal2]
set halo [dbu $macro_halo]
set obstructions {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend obstructions [odb::dbObstruction_create $block $topmetal2 \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}

# STRAP SIZING
# Per rail at the virus power (60 mW at 1.2 V, so 50 mA) the budget is
# 19.2 mV, fed from six pads of each rail. First-order drops:
#   pad strap, TopMetal2 13 um by 60 um, 8.3 mA per pad          0.5 mV
#   ring, 14 um (TopMetal2 1.04 mohm/um), 15 mA between the two
#     supply pads of a side 1100 um apart, fed from both ends   2.1 mV
#   TopMetal1 strap, 6 um every 100 um per rail, fed from both
#     ring ends: I * Rs * (pitch / width) / 8
#     = 50 mA * 0.021 * 16.7 / 8                                 2.2 mV
#   Metal1 followpin, 100 um between straps at three times the
#     mean 0.09 uA/um, and its via stack to TopMetal1 (9 ohm)     0.3 mV
# That leaves room for the current crowding in the channels. The TopMetal1
# pitch is halved over the spine and the FFE ends of the channels, where the
# lanes draw most of it, and the TopMetal2 straps (8 um every 60 um per rail)
# tie the east and west ring sides through the channels and the spine.
# Over the SRAMs, Metal5 straps (2 um every 24 um per rail) cross every
# Metal4 supply pin and carry about 0.5 mA per macro up to TopMetal1.
set strap1_offset [expr {$strap1_pitch / 2.0}]
set dense_offset [expr {$strap1_offset + $strap1_pitch / 4.0}]
set dense_first [expr {$core_x0 + $dense_offset + ceil(($dense_x0 - $core_x0 - $dense_offset) / $strap1_pitch) * $strap1_pitch}]
set dense_count [expr {int(floor(($dense_x1 - $dense_first) / $strap1_pitch)) + 1}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap1_width -pitch $strap1_pitch \
  -offset $strap1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap1_width -pitch $strap1_pitch \
  -offset [expr {$dense_first - $core_x0}] -number_of_straps $dense_count -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap2_width -pitch $strap2_pitch \
  -offset [expr {$strap2_pitch / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The grid generator ties the ring to the supply bars of every pad cell. Only
# the core supply pads keep their straps, so that the core is fed from them.
set foreign_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]] && [$master getName] ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    lappend foreign_pads [$inst getBBox]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      foreach pad_box $foreign_pads {
        if {[$sbox xMin] < [$pad_box xMax] && [$pad_box xMin] < [$sbox xMax] &&
            [$sbox yMin] < [$pad_box yMax] && [$pad_box yMin] < [$sbox yMax]} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "removed $removed grid shapes over pads other than core supply pads"

# VDD PAD STRAPS
# In the kit's core supply pads the rail nearest the core is vss; the vdd rail
# lies behind it, under the pad's own TopMetal2 bar. The grid generator ties
# the ring to the nearest rail only, which left every VDD pad without a strap
# of its own and the VDD ring fed through the pad ring's rails (31 mV of drop
# at the ring at 1.25 times the virus power, against 11 mV on VSS). Each VDD
# pad gets a TopMetal2 strap as wide as its bar, from the bar across the VDD
# ring. Where the ring side runs on TopMetal1 (east and west), arrays of the
# grid's own TopVia2 via join them, one per strip.
proc ring_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "RING"} {
        lappend boxes $sbox
      }
    }
  }
  return $boxes
}
# A supply pad's bar or rail: the shape of its pin on the layer that is over
# 500 um2.
proc pad_shape {inst pin layer_name} {
  set found NULL
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq $layer_name && [um [$rect dx]] * [um [$rect dy]] > 500.0} {
      set found $rect
    }
  }
  if {$found eq "NULL"} {
    error "[$inst getName] has no $layer_name $pin shape over 500 um2"
  }
  return $found
}
# TopMetal2 or TopMetal1 wider than 30 um needs slits (Slt.c.TM2), so a strap
# across lo to hi is cut into strips of at most $pad_strap_max_width um,
# $pad_strap_gap um apart (TopMetal2 lines wider than 5 um that run side by
# side over 50 um need 5 um, TM2.bR), on the 10 nm grid; {lo hi} of each.
proc strips_across {lo hi} {
  global pad_strap_gap pad_strap_max_width
  set strip_gap [dbu $pad_strap_gap]
  set strips [expr {int(ceil(double($hi - $lo + $strip_gap) / ([dbu $pad_strap_max_width] + $strip_gap)))}]
  set strip_width [expr {(($hi - $lo - ($strips - 1) * $strip_gap) / $strips) / 10 * 10}]
  set strip_pitch [expr {$strips > 1 ? ($hi - $lo - $strip_width) / ($strips - 1) : 0}]
  set result {}
  for {set i 0} {$i < $strips} {incr i} {
    set strip_lo [expr {$lo + $i * $strip_pitch}]
    lappend result [list $strip_lo [expr {$strip_lo + $strip_width}]]
  }
  return $result
}
set vdd_net [$block findNet VDD]
set ring_boxes [ring_boxes $vdd_net]
# The via is the grid's own TopVia2 array as wide as the ring, the tallest
# that fits a strip.
set ring_via NULL
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2" ||
      [$box getDX] != [dbu $ring_width] || [$box getDY] > [dbu $pad_strap_max_width]} continue
  if {$ring_via eq "NULL" || [$box getDY] > [[$ring_via getBBox] getDY]} {
    set ring_via $via
  }
}
if {$ring_via eq "NULL"} {
  error "the grid has no TopVia2 via as wide as the ring ($ring_width um) to join the VDD pad straps to it"
}
puts "VDD pad straps join the ring by [$ring_via getName]"
set core_box [$block getCoreArea]
set strap_wire [odb::dbSWire_create $vdd_net ROUTED]
set vdd_straps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} continue
  set bar [pad_shape $inst vdd TopMetal2]
  set pad_box [$inst getBBox]
  if {[$pad_box xMax] <= [$core_box xMin]} {
    set side west
  } elseif {[$pad_box xMin] >= [$core_box xMax]} {
    set side east
  } elseif {[$pad_box yMax] <= [$core_box yMin]} {
    set side south
  } else {
    set side north
  }
  # The ring segment on this side is the one between the pad and the core.
  set segment NULL
  foreach sbox $ring_boxes {
    set horizontal [expr {[$sbox getDX] > [$sbox getDY]}]
    switch $side {
      west  {set fits [expr {!$horizontal && [$sbox xMax] <= [$core_box xMin] && [$sbox xMin] >= [$pad_box xMax]}]}
      east  {set fits [expr {!$horizontal && [$sbox xMin] >= [$core_box xMax] && [$sbox xMax] <= [$pad_box xMin]}]}
      south {set fits [expr {$horizontal && [$sbox yMax] <= [$core_box yMin] && [$sbox yMin] >= [$pad_box yMax]}]}
      north {set fits [expr {$horizontal && [$sbox yMin] >= [$core_box yMax] && [$sbox yMax] <= [$pad_box yMin]}]}
    }
    if {$fits} {
      set segment $sbox
    }
  }
  if {$segment eq "NULL"} {
    error "no VDD ring segment between [$inst getName] and the core"
  }
  switch $side {
    west  {set strap [list [$bar xMin] [$bar yMin] [$segment xMax] [$bar yMax]]}
    east  {set strap [list [$segment xMin] [$bar yMin] [$bar xMax] [$bar yMax]]}
    south {set strap [list [$bar xMin] [$bar yMin] [$bar xMax] [$segment yMax]]}
    north {set strap [list [$bar xMin] [$segment yMin] [$bar xMax] [$bar yMax]]}
  }
  # The grid generator also tied the VSS ring to the vss rail of this pad,
  # with a TopMetal2 strap that the VDD strap would short. VSS enters at its
  # own pads, so that strap and its TopVia2 vias go.
  set vss_wires {}
  foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2" &&
          [$sbox xMin] < [lindex $strap 2] && [lindex $strap 0] < [$sbox xMax] &&
          [$sbox yMin] < [lindex $strap 3] && [lindex $strap 1] < [$sbox yMax]} {
        lappend vss_wires $sbox
      }
    }
  }
  foreach wire $vss_wires {
    set x0 [$wire xMin]
    set y0 [$wire yMin]
    set x1 [$wire xMax]
    set y1 [$wire yMax]
    foreach swire [[$block findNet VSS] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMin] < $x0 || [$sbox xMax] > $x1 || [$sbox yMin] < $y0 || [$sbox yMax] > $y1} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
    odb::dbSBox_destroy $wire
  }
  # The strap is cut along its length into strips (Slt.c.TM2).
  if {$side in {west east}} {
    set across [list [lindex $strap 1] [lindex $strap 3]]
  } else {
    set across [list [lindex $strap 0] [lindex $strap 2]]
  }
  foreach strip [strips_across {*}$across] {
    lassign $strip lo hi
    if {$side in {west east}} {
      odb::dbSBox_create $strap_wire $topmetal2 [lindex $strap 0] $lo [lindex $strap 2] $hi STRIPE
      # One of the grid's TopVia2 vias joins each strip to the TopMetal1 ring.
      set via_x [expr {([$segment xMin] + [$segment xMax]) / 2}]
      odb::dbSBox_create $strap_wire $ring_via $via_x [expr {($lo + $hi) / 2}] STRIPE
    } else {
      odb::dbSBox_create $strap_wire $topmetal2 $lo [lindex $strap 1] $hi [lindex $strap 3] STRIPE
    }
  }
  incr vdd_straps
}
puts "VDD straps on $vdd_straps pads"
if {$vdd_straps != 6} {
  error "VDD straps on $vdd_straps pads, expected 6"
}

# VSS PAD STRAPS
# A core supply pad's vss rail, nearest the core, is on TopMetal1 and lower
# metals only. On the north and south sides both rings run on TopMetal2 with
# VDD outside, so the grid generator could not reach the VSS ring from the
# VSS pads there, and the VSS ring was fed from the east and west VSS pads
# alone (own drop check on run E: VSS 33.9 mV at 1.25 times the virus power,
# limit 24 mV). Each north and south VSS pad gets TopMetal1 strips from its
# vss rail, under the VDD ring, to the far edge of the VSS ring, in the gaps
# that the VDD TopMetal1 straps leave ($pad_strap_space um from them), each at
# most $pad_strap_max_width um wide and $pad_strap_gap um apart, and joined to
# the ring by the grid's own TopVia2 vias, as wide as a TopMetal1 strap and as
# tall as the ring, $pad_strap_via_pitch um apart and 2 um clear of the grid's
# own vias there.
set topmetal1 [$tech findLayer TopMetal1]
set vss_net [$block findNet VSS]
set vss_ring_boxes [ring_boxes $vss_net]
set strip_via NULL
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2" &&
      [$box getDX] == [dbu $strap1_width] && [$box getDY] == [dbu $ring_width]} {
    set strip_via $via
  }
}
if {$strip_via eq "NULL"} {
  error "the grid has no $strap1_width by $ring_width um TopVia2 via to join the VSS pad strips to the ring"
}
# TopMetal1 shapes of VDD, which the strips keep clear of.
set vdd_topmetal1 {}
foreach swire [$vdd_net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
      lappend vdd_topmetal1 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
# The grid's own TopVia2 vias on VSS, which a strip's vias keep clear of.
set vss_topvia2 {}
foreach swire [$vss_net getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getTopLayer] getName] eq "TopMetal2"} {
      lappend vss_topvia2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set via_clearance [dbu 2.0]
set space [dbu $pad_strap_space]
set via_pitch [dbu $pad_strap_via_pitch]
set half_x [expr {[[$strip_via getBBox] getDX] / 2}]
set half_y [expr {[[$strip_via getBBox] getDY] / 2}]
set vss_wire [odb::dbSWire_create $vss_net ROUTED]
set vss_strapped 0
set vss_strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVss"} continue
  set pad_box [$inst getBBox]
  if {[$pad_box yMax] <= [$core_box yMin]} {
    set side south
  } elseif {[$pad_box yMin] >= [$core_box yMax]} {
    set side north
  } else {
    continue
  }
  set rail [pad_shape $inst vss TopMetal1]
  set segment NULL
  foreach sbox $vss_ring_boxes {
    if {[$sbox getDX] <= [$sbox getDY]} continue
    if {($side eq "south" && [$sbox yMax] <= [$core_box yMin] && [$sbox yMin] >= [$pad_box yMax]) ||
        ($side eq "north" && [$sbox yMin] >= [$core_box yMax] && [$sbox yMax] <= [$pad_box yMin])} {
      set segment $sbox
    }
  }
  if {$segment eq "NULL"} {
    error "no VSS ring segment between [$inst getName] and the core"
  }
  if {$side eq "south"} {
    set y0 [$rail yMin]
    set y1 [$segment yMax]
  } else {
    set y0 [$segment yMin]
    set y1 [$rail yMax]
  }
  # Free spans across the rail, clear of every VDD TopMetal1 shape that
  # reaches the strips' height.
  set spans [list [list [$rail xMin] [$rail xMax]]]
  foreach box $vdd_topmetal1 {
    lassign $box bx0 by0 bx1 by1
    if {$by1 + $space <= $y0 || $by0 - $space >= $y1} continue
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$bx1 + $space <= $sx0 || $bx0 - $space >= $sx1} {
        lappend cut $span
        continue
      }
      if {$bx0 - $space > $sx0} {
        lappend cut [list $sx0 [expr {$bx0 - $space}]]
      }
      if {$bx1 + $space < $sx1} {
        lappend cut [list [expr {$bx1 + $space}] $sx1]
      }
    }
    set spans $cut
  }
  set strips_here 0
  foreach span $spans {
    lassign $span sx0 sx1
    if {$sx1 - $sx0 < [dbu $strap1_width]} continue
    set via_y [expr {([$segment yMin] + [$segment yMax]) / 2}]
    foreach strip [strips_across $sx0 $sx1] {
      lassign $strip lo hi
      odb::dbSBox_create $vss_wire $topmetal1 $lo $y0 $hi $y1 STRIPE
      # Vias across the strip, centred, where it lies under the ring.
      set vias [expr {int(floor(double($hi - $lo - [dbu $strap1_width]) / $via_pitch)) + 1}]
      set via_x0 [expr {($lo + $hi) / 2 - ($vias - 1) * $via_pitch / 2}]
      for {set v 0} {$v < $vias} {incr v} {
        set via_x [expr {$via_x0 + $v * $via_pitch}]
        set clear 1
        foreach box $vss_topvia2 {
          lassign $box bx0 by0 bx1 by1
          if {$via_x - $half_x - $via_clearance < $bx1 && $bx0 < $via_x + $half_x + $via_clearance &&
              $via_y - $half_y - $via_clearance < $by1 && $by0 < $via_y + $half_y + $via_clearance} {
            set clear 0
          }
        }
        if {$clear} {
          odb::dbSBox_create $vss_wire $strip_via $via_x $via_y STRIPE
        }
      }
      incr strips_here
    }
  }
  if {$strips_here == 0} {
    error "no room for a VSS strip at [$inst getName]"
  }
  incr vss_strips $strips_here
  incr vss_strapped
}
puts "VSS strips: $vss_strips on $vss_strapped north and south pads"
if {$vss_strapped != 4} {
  error "VSS strips on $vss_strapped north and south pads, expected 4"
}

# SUPPLY PINS
# VDD and VSS enter only at the core supply pads, on each pad's supply bar on
# its highest layer, so a drop analysis is fed from those pads alone.
foreach {net_name pin_name master_name} {VDD vdd sg13g2_IOPadVdd VSS vss sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    # The pin's thin bond-side strip is left out; its core-facing bars on the
    # highest layer are where the ring straps land.
    set iterm [$inst findITerm $pin_name]
    set top_level -1
    set top_shapes {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getType] ne "ROUTING"} continue
      if {[um [$rect dx]] * [um [$rect dy]] < 500.0} continue
      set level [$layer getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set top_shapes {}
      }
      if {$level == $top_level} {
        lappend top_shapes $shape
      }
    }
    foreach shape $top_shapes {
      lassign $shape layer rect
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $bpin setPlacementStatus FIRM
    }
    incr pads
  }
  puts "$net_name pins on $pads pads"
  if {$pads != 6} {
    error "$net_name has supply pins on $pads pads, expected 6"
  }
}

# CHECKS
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

write_db $::env(STAGE_OUTPUT)
