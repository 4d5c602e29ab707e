source flow/settings.tcl
set_thread_count 4

set scale 1.25                         ;# the drop target holds at 1.25 times the virus power
set limit_mv 24.0                      ;# 2% of 1.2 V per rail
set out_dir $::env(IR_OUT)
file mkdir $out_dir

set passed 0
set failed 0
proc report {status item detail} {
  global passed failed
  if {$status eq "ok"} {
    incr passed
  } else {
    incr failed
  }
  puts "ir_margin: $status $item: $detail"
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
set power_table [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : ""}]
foreach path [concat [list $::env(IR_DB) $::env(IR_SAIF)] $spef $power_table] {
  if {![file exists $path]} {
    report FAIL inputs "missing $path"
    finish
  }
}
foreach lib [dict get $corner_libs typ] {
  read_liberty $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
read_sdc flow/sdc/func.sdc
if {$spef eq ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "wire loads estimated from placement"
} else {
  read_spef $spef
  set wires "wires from $spef"
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "ir_margin: [$block getName] from $::env(IR_DB), [expr {$routed ? "routed" : "placed, not routed"}], $wires"

# SOURCES
# The drop analysis takes its sources from the supply pins of each rail,
# which must lie on the six supply pads of that rail (the pad cell or the
# bond pad in front of it) and nowhere else.
proc inside {box outer} {
  return [expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
                [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}]
}
proc touches {one other} {
  return [expr {[$one xMin] <= [$other xMax] && [$other xMin] <= [$one xMax] &&
                [$one yMin] <= [$other yMax] && [$other yMin] <= [$one yMax]}]
}
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    lappend bond_pads $inst
  }
}
foreach {net_name master_name} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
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
  set bterm [$block findBTerm $net_name]
  set fed {}
  set stray 0
  set pins 0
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
        } elseif {$owner ni $fed} {
          lappend fed $owner
        }
      }
    }
  }
  set detail "$pins pin shapes on [llength $fed] of [dict size $areas] $master_name pads, $stray elsewhere"
  if {[dict size $areas] == 6 && [llength $fed] == 6 && $stray == 0} {
    report ok "$net_name sources" $detail
  } else {
    report FAIL "$net_name sources" $detail
  }
}

# VIRUS POWER PER INSTANCE
# The activity must come from a simulation of this database's netlist: a
# file from another netlist leaves the cells it lacks (the clock tree, hold
# buffers) without activity. Only outputs that drive nothing and the pad
# pins off the chip may lack one.
read_saif -scope power_tb/bench/dut $::env(IR_SAIF)
sta::with_output_to_variable annotation {
  report_activity_annotation -report_unannotated
}
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    incr unannotated
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![string match */pad $name] && $net ni {"" NULL} &&
        [get_pins -quiet -of_objects $net -filter "direction==input"] ne ""} {
      lappend loaded $name
    }
  }
}
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
set pins [expr {$annotated + $unannotated}]
set detail [format "%d of %d pins annotated from %s (%.2f%%), %d without activity drive loads" $annotated $pins \
  $::env(IR_SAIF) [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}] [llength $loaded]]
if {$annotated == 0 || $loaded ne ""} {
  report FAIL activity "$detail[expr {$loaded eq "" ? "" : ", for example [lindex $loaded 0]"}]"
} else {
  report ok activity $detail
}
set scene [sta::cmd_scene]
set core_power 0.0
set pad_power 0.0
set instances 0
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} continue
  set total [lindex [sta::instance_power $inst $scene] 3]
  # A pad's Liberty power is mostly its driver on IOVDD, so pads draw nothing from the core rails here.
  if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
    set pad_power [expr {$pad_power + $total}]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power 0.0
    continue
  }
  set core_power [expr {$core_power + $total}]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$scale * $total}]
  incr instances
}
puts [format "ir_margin: virus core power %.2f mW over %d instances (pads %.2f mW, set to zero), analysed at %.2f mW" \
  [expr {1000 * $core_power}] $instances [expr {1000 * $pad_power}] [expr {1000 * $scale * $core_power}]]

# The core power must be the one that the power runs reported for the virus.
if {$power_table ne ""} {
  set handle [open $power_table]
  set table [read $handle]
  close $handle
  if {![regexp -line {^virus ([0-9.]+) } $table -> reported]} {
    report FAIL "virus power" "$power_table has no virus row"
  } else {
    set detail [format "%.2f mW here, %.2f mW in %s" [expr {1000 * $core_power}] $reported $power_table]
    if {abs(1000 * $core_power - $reported) > 0.01 * $reported} {
      report FAIL "virus power" "$detail, more than 1% apart"
    } else {
      report ok "virus power" $detail
    }
  }
}

# DROP PER RAIL
foreach net_name {VDD VSS} {
  set log $out_dir/ir_$net_name.log
  set result [catch {
    tee -quiet -file $log [list analyze_power_grid -net $net_name \
      -error_file $out_dir/ir_${net_name}_errors.txt -voltage_file $out_dir/ir_${net_name}_voltages.csv]
  } message]
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {$result || ![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $text -> drop]} {
    report FAIL "$net_name drop" "analyze_power_grid gave no worst drop: $message"
    continue
  }
  set drop_mv [expr {1000.0 * $drop}]
  regexp {Average IR drop\s*:\s*([0-9.eE+-]+)\s*V} $text -> average

  # Worst instance: lowest voltage on VDD, highest on VSS.
  set worst ""
  set handle [open $out_dir/ir_${net_name}_voltages.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set key [expr {$net_name eq "VDD" ? -$voltage : $voltage}]
    if {$worst eq "" || $key > [lindex $worst 0]} {
      set worst [list $key $instance $x $y]
    }
  }
  close $handle
  set detail [format "worst %.2f mV at %s (%.0f, %.0f um), average %.2f mV, limit %.1f mV" $drop_mv \
    [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] [expr {1000.0 * $average}] $limit_mv]
  if {$drop_mv > $limit_mv} {
    report FAIL "$net_name drop" $detail
  } else {
    report ok "$net_name drop" $detail
  }
}
finish
