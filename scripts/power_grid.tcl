proc inside {box outer} {
  return [expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
                [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}]
}

proc touches {one other} {
  return [expr {[$one xMin] <= [$other xMax] && [$other xMin] <= [$one xMax] &&
                [$one yMin] <= [$other yMax] && [$other yMin] <= [$one yMax]}]
}

# The drop analysis takes its sources from the supply pins of a rail. Each pin
# shape is given to the pad that holds it (the pad cell or the bond pad in
# front of it); shapes that no pad holds are counted as stray. The result is a
# dict: pads (number of pad cells of the master), fed (pad name to its pin
# shapes, each {layer xMin yMin xMax yMax} in database units), stray and pins.
proc supply_pad_sources {block net_name master_name} {
  set bond_pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "COVER"} {
      lappend bond_pads $inst
    }
  }
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    dict lappend areas [$inst getName] [$inst getBBox]
    foreach bond_pad $bond_pads {
      if {[touches [$bond_pad getBBox] [$inst getBBox]]} {
        dict lappend areas [$inst getName] [$bond_pad getBBox]
      }
    }
  }
  set fed {}
  set stray 0
  set pins 0
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        set owner ""
        dict for {pad boxes} $areas {
          foreach area $boxes {
            if {[inside $box $area]} {
              set owner $pad
            }
          }
        }
        if {$owner eq ""} {
          incr stray
        } else {
          dict lappend fed $owner [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [dict create pads [dict size $areas] fed $fed stray $stray pins $pins]
}

# The static drop of one rail, with the solver's files under stem. The result
# is a dict of the worst and average drop and the total power (V and W), and
# the worst instance terminal {drop instance x y}: lowest voltage on VDD,
# highest on VSS. An unsolved rail or an empty voltage file is an error.
proc rail_drop {net_name stem supply args} {
  set status [catch {
    tee -quiet -file $stem.log [list analyze_power_grid -net $net_name -voltage_file ${stem}_voltages.csv \
      -error_file ${stem}_errors.txt {*}$args]
  } message]
  set handle [open $stem.log]
  set text [read $handle]
  close $handle
  if {$status || ![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $text -> worst] ||
      ![regexp {Average IR drop\s*:\s*([0-9.eE+-]+)\s*V} $text -> average] ||
      ![regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} $text -> total]} {
    error "analyze_power_grid gave no drop: $message"
  }
  set point ""
  set handle [open ${stem}_voltages.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$point eq "" || $drop > [lindex $point 0]} {
      set point [list $drop $instance $x $y]
    }
  }
  close $handle
  if {$point eq ""} {
    error "no voltages in ${stem}_voltages.csv"
  }
  return [dict create worst $worst average $average total $total point $point]
}
