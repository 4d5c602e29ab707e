source flow/settings.tcl
set_thread_count 4
source scripts/power_grid.tcl

set out_dir $::env(IR_REPORT_DIR)
set supply 1.2
set limit_mv 24.0                      ;# per rail at 1.25 times the virus power
set power_file $out_dir/instance_power.txt
set breakdown_file $out_dir/power_breakdown.txt

set problems {}
foreach path [list $::env(IR_REPORT_DB) $power_file $breakdown_file] {
  if {![file exists $path]} {
    puts "ir_report: FAIL missing $path"
    exit 1
  }
}

proc sum {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return $total
}

# The grid is solved in a session without Liberty. With Liberty and activity
# loaded, analyze_power_grid adds the timer's own instance power to the power
# set here, which doubled the load (5.14 mV on VDD with every set power zero).
read_db $::env(IR_REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [open $out_dir/ir_report.txt w]
puts $report "Virus IR drop of [$block getName], written by scripts/ir_report.tcl"
puts $report "database $::env(IR_REPORT_DB)"
puts $report "instance power from scripts/virus_power.tcl ($power_file)"
puts $report "sources: the supply pins of each rail, which must lie on its six core supply pads only"

# SOURCES
set sources {}
foreach {net_name master_name} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set result [supply_pad_sources $block $net_name $master_name]
  set fed [dict get $result fed]
  set detail "[dict get $result pins] pin shapes on [dict size $fed] of [dict get $result pads] $master_name pads, [dict get $result stray] elsewhere"
  puts $report "$net_name sources: $detail"
  if {[dict get $result pads] != 6 || [dict size $fed] != 6 || [dict get $result stray] != 0} {
    lappend problems "$net_name sources: $detail"
  }
  dict set sources $net_name $fed
}

# POWER BREAKDOWN
puts $report "\nPOWER BREAKDOWN (report_power)"
set handle [open $breakdown_file]
set text [read $handle]
close $handle
puts $report [string trim $text]
if {[regexp -line {^FAIL} $text] || ![regexp -line {^Total\s} $text]} {
  lappend problems "power breakdown incomplete"
}

# INSTANCE POWER
set instance_power {}
set handle [open $power_file]
while {[gets $handle line] >= 0} {
  lassign $line name power
  dict set instance_power $name $power
}
close $handle
if {[dict size $instance_power] == 0} {
  lappend problems "no instance power in $power_file"
}

# Current from each pad: the sum over the grid resistors that leave the
# footprint of its source shapes, on any layer. The current file lists no
# resistor between a source shape and the pad ring layers below it, so the
# footprint also takes in current that passes along the ring through a pad.
# The report shows how far the sum is from the load.
proc pad_currents {em_file fed dbu} {
  set currents {}
  set areas {}
  dict for {pad boxes} $fed {
    dict set currents $pad 0.0
    foreach box $boxes {
      lassign $box layer xmin ymin xmax ymax
      dict lappend areas $pad [list [expr {double($xmin) / $dbu}] [expr {double($ymin) / $dbu}] \
        [expr {double($xmax) / $dbu}] [expr {double($ymax) / $dbu}]]
    }
  }
  set handle [open $em_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    dict for {pad boxes} $areas {
      set in0 0
      set in1 0
      foreach box $boxes {
        lassign $box xmin ymin xmax ymax
        if {$x0 >= $xmin && $x0 <= $xmax && $y0 >= $ymin && $y0 <= $ymax} {
          set in0 1
        }
        if {$x1 >= $xmin && $x1 <= $xmax && $y1 >= $ymin && $y1 <= $ymax} {
          set in1 1
        }
      }
      if {$in0 != $in1} {
        dict set currents $pad [expr {[dict get $currents $pad] + $current}]
      }
    }
  }
  close $handle
  return $currents
}

# DROP PER RAIL
set results {}
foreach {load scale} {virus 1.0 scaled 1.25} {
  dict for {name power} $instance_power {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  }
  foreach net_name {VDD VSS} {
    set stem $out_dir/ir_${net_name}_$load
    if {[catch {rail_drop $net_name $stem $supply -enable_em -em_outfile ${stem}_currents.csv} rail]} {
      lappend problems "$net_name $load: $rail"
      continue
    }
    dict with rail {}
    set worst_point $point

    set currents [pad_currents ${stem}_currents.csv [dict get $sources $net_name] $dbu]
    set pad_sum [sum [dict values $currents]]
    set expected [expr {$total / $supply}]
    set closure [expr {100.0 * ($pad_sum - $expected) / $expected}]
    if {abs($closure) > 3.0} {
      lappend problems [format "%s %s: pad currents add up to %.2f mA, the load draws %.2f mA" \
        $net_name $load [expr {1000 * $pad_sum}] [expr {1000 * $expected}]]
    }
    dict set results $net_name $load [dict create worst [expr {1000.0 * $worst}] average [expr {1000.0 * $average}] \
      power [expr {1000.0 * $total}] point $worst_point currents $currents closure $closure]
  }
}

puts $report "\nSTATIC DROP (mV; limit $limit_mv mV per rail at 1.25 times the virus power, the specification's)"
puts $report [format "%-4s %-7s %9s %9s %9s  %s" rail load power_mW worst_mV average_mV result]
dict for {net_name loads} $results {
  dict for {load values} $loads {
    set result ""
    if {$load eq "scaled"} {
      set result [expr {[dict get $values worst] <= $limit_mv ? "within the limit" : "over the limit"}]
    }
    puts $report [format "%-4s %-7s %9.2f %9.2f %9.2f  %s" $net_name $load [dict get $values power] \
      [dict get $values worst] [dict get $values average] $result]
  }
}
puts $report "(virus: the virus power; scaled: 1.25 times it)"

# WORST POINT
# The worst instance terminal at 1.25 times, the cells whose outline holds
# it, the nearest SRAM, and the cells that draw most within 20 um.
puts $report "\nWORST POINT AT 1.25 TIMES THE VIRUS POWER"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
dict for {net_name loads} $results {
  if {![dict exists $loads scaled]} continue
  lassign [dict get $loads scaled point] drop instance x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  puts $report [format "%s: %.2f mV at (%.1f, %.1f) um, pin of %s" $net_name [expr {1000.0 * $drop}] $x $y $instance]
  set under {}
  set near {}
  set radius [expr {20 * $dbu}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
      lappend under "[$inst getName] ([[$inst getMaster] getName])"
    }
    set dx [expr {max([$box xMin] - $px, $px - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $py, $py - [$box yMax], 0)}]
    if {hypot($dx, $dy) <= $radius && [dict exists $instance_power [$inst getName]]} {
      lappend near [list [dict get $instance_power [$inst getName]] [$inst getName] [[$inst getMaster] getName]]
    }
  }
  puts $report "  under it: [join $under {, }]"
  set nearest ""
  foreach macro $macros {
    set box [$macro getBBox]
    set dx [expr {max([$box xMin] - $px, $px - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $py, $py - [$box yMax], 0)}]
    set distance [expr {hypot($dx, $dy) / $dbu}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$macro getName]]
    }
  }
  puts $report [format "  nearest SRAM: %s, %.1f um away" [lindex $nearest 1] [lindex $nearest 0]]
  set near_power 0.0
  foreach item $near {
    set near_power [expr {$near_power + [lindex $item 0]}]
  }
  puts $report [format "  %d cells within 20 um draw %.3f mW at the virus power; the largest:" [llength $near] [expr {1000.0 * $near_power}]]
  foreach item [lrange [lsort -real -decreasing -index 0 $near] 0 4] {
    lassign $item power name master
    puts $report [format "    %-60s %-22s %.4f mW" $name $master [expr {1000.0 * $power}]]
  }
}

# PAD CURRENTS
puts $report "\nCURRENT FROM EACH CORE SUPPLY PAD (mA)"
puts $report [format "%-4s %-20s %12s %9s %9s" rail pad centre_um virus scaled]
dict for {net_name loads} $results {
  if {![dict exists $loads virus] || ![dict exists $loads scaled]} continue
  set virus [dict get $loads virus currents]
  set scaled [dict get $loads scaled currents]
  foreach pad [lsort [dict keys $virus]] {
    set box [[$block findInst $pad] getBBox]
    set centre [format "%.0f,%.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts $report [format "%-4s %-20s %12s %9.2f %9.2f" $net_name $pad $centre \
      [expr {1000.0 * [dict get $virus $pad]}] [expr {1000.0 * [dict get $scaled $pad]}]]
  }
  puts $report [format "%-4s %-20s %12s %9.2f %9.2f" $net_name total "" \
    [expr {1000.0 * [sum [dict values $virus]]}] [expr {1000.0 * [sum [dict values $scaled]]}]]
  puts $report [format "%-4s %-20s %12s %9.2f %9.2f" $net_name "load (power / 1.2 V)" "" \
    [expr {[dict get $loads virus power] / $supply}] [expr {[dict get $loads scaled power] / $supply}]]
  puts $report [format "%-4s pad sum against the load: %+.1f%%" $net_name [dict get $loads virus closure]]
}

# SIGN-OFF FIGURE
# From sign-off's report.json when there is one, else from the figures that
# a run recorded in runs/signoff.csv.
puts $report "\nSIGN-OFF IR CHECK"
set signoff_report $::env(IR_SIGNOFF_REPORT)
set signoff_figures $::env(IR_SIGNOFF_FIGURES)
set signoff_found 0
if {[file exists $signoff_report]} {
  set handle [open $signoff_report]
  set text [read $handle]
  close $handle
  foreach net_name {VDD VSS} {
    if {[regexp "\"name\": \"drop/$net_name\",\\s*\"status\": \"(\\w+)\",\\s*\"text\": \"(\[^\"\]*)\"" $text -> status detail]} {
      puts $report "$net_name: sign-off $status, $detail; own [format %.2f [dict get $results $net_name virus worst]] mV at the virus power"
      incr signoff_found
    }
  }
  puts $report "read from $signoff_report"
} elseif {[file exists $signoff_figures]} {
  set handle [open $signoff_figures]
  foreach line [split [read $handle] \n] {
    if {[regexp {^[^,]+,ir_drop_mv,(\S+)$} $line -> value]} {
      puts $report "sign-off worst drop $value mV (from $signoff_figures)"
      incr signoff_found
    }
  }
  close $handle
}
if {!$signoff_found} {
  puts $report "no sign-off IR figure: $signoff_report is absent and $signoff_figures records none"
  lappend problems "no sign-off IR figure found"
}

# PICTURE OUTLINES
set handle [open $out_dir/ir_outlines.csv w]
puts $handle "kind,name,x0_um,y0_um,x1_um,y1_um"
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {kind box} [list die $die core $core] {
  puts $handle [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach macro $macros {
  set box [$macro getBBox]
  puts $handle [format "sram,%s,%.3f,%.3f,%.3f,%.3f" [$macro getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
dict for {net_name fed} $sources {
  foreach pad [dict keys $fed] {
    set box [[$block findInst $pad] getBBox]
    puts $handle [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $net_name $pad [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $handle

foreach problem $problems {
  puts $report "FAIL $problem"
  puts "ir_report: FAIL $problem"
}
puts $report "\n[expr {[llength $problems] ? "FAILED" : "complete"}]: [llength $problems] problem(s)"
close $report
exit [expr {[llength $problems] > 0}]
