source flow/settings.tcl
source flow/board_load.tcl
set_thread_count 4

# One corner a session, as in the flow's own timing report.
set corner $::env(TIMING_CORNER)
set spef $::env(TIMING_SPEF)
set clock_file $::env(TIMING_CLOCKS)
set report_file $::env(TIMING_REPORT)
set figures_file $::env(TIMING_FIGURES)

set problems {}
foreach path [list $::env(TIMING_DB) $spef $clock_file] {
  if {![file exists $path]} {
    puts "timing_corner: FAIL missing $path"
    exit 1
  }
}

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# The 5% early and late derates on cells and nets come from each mode's SDC,
# which is what sign-off reads. Every cell and the SRAM have a view at this
# corner, so no instance derate is added.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode flow/sdc/$mode.sdc
}
read_spef -name $spef $spef
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef $spef
  sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
  set_propagated_clock [all_clocks]
  set_board_load
}

set report [open $report_file w]
set figures [open $figures_file w]
puts $report "Timing of [[ord::get_db_block] getName] at the $corner corner"
puts $report "database $::env(TIMING_DB)"
puts $report "parasitics $spef"
puts $report "constraints [join [lmap mode $modes {string cat flow/sdc/$mode.sdc}] {, }], clocks propagated"
puts $report "derates 0.95 early and 1.05 late on cell and net delays, from the SDC of each mode; no instance derate"
puts $report "clock tree figures read from $clock_file"

proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# SLACK BY MODE
puts $report "\nSLACK BY MODE (ns)"
puts $report [format "%-6s %10s %11s %10s %11s" mode setup_wns setup_tns hold_wns hold_tns]
foreach mode $modes {
  set scene ${mode}_$corner
  set values [list [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
    [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      lappend problems "$mode: no slack figure ($values)"
      set values {}
      break
    }
  }
  if {$values eq ""} continue
  lassign $values setup_wns setup_tns hold_wns hold_tns
  puts $report [format "%-6s %10.3f %11.3f %10.3f %11.3f" $mode $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $figures [format "slack %s %s %.3f %.3f %.3f %.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

# WORST PATHS
# The summary lines come from the report itself, so a path that the report
# does not show as expected fails here. The worst setup path that ends inside
# the die is reported as well, since a port budget may be the worst.
foreach mode $modes {
  set scene ${mode}_$corner
  foreach {check delay} {setup max core_setup max hold min} {
    if {$check eq "core_setup"} {
      set path_end ""
      foreach candidate [find_timing_paths -scenes $scene -path_delay max -sort_by_slack -group_path_count 100] {
        if {![llength [get_ports -quiet [get_full_name [get_property $candidate endpoint]]]]} {
          set path_end $candidate
          break
        }
      }
    } else {
      set path_end [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    }
    if {$path_end eq ""} {
      lappend problems "$mode $check: no path"
      continue
    }
    # Path objects do not survive the next report, so their figures are read first.
    set endpoint [get_property $path_end endpoint]
    set search_slack [get_property $path_end slack]
    set capture_latency [expr {1e9 * [$path_end target_clk_delay]}]
    set text [capture {report_checks -scenes $scene -path_delay $delay -to $endpoint -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3}]
    puts $report "\nWORST $check PATH, $mode"
    puts $report [string trim $text]
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end] ||
        ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      lappend problems "$mode $check: path report not understood"
      continue
    }
    if {abs($slack - $search_slack) > 0.001} {
      lappend problems "$mode $check: report shows $slack ns, path search $search_slack ns"
      continue
    }
    # Launch latency: arrival at the start register's clock pin less the
    # edge time. An input port launches at its pin, with none.
    set launch 0.0
    regexp -line {^\s+\S+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $text -> edge_time
    foreach line [split $text \n] {
      if {[regexp {(-?[0-9.]+) [\^v] (\S+)} $line -> time pin] && [string first "$start/" $pin] == 0} {
        set launch [expr {$time - $edge_time}]
        break
      }
    }
    set latencies [format "launch %.3f capture %.3f skew %.3f" $launch $capture_latency [expr {$launch - $capture_latency}]]
    puts $report "clock latency (ns): $latencies"
    puts $figures "path $check $mode $corner $slack $latencies $start $end"
  }
}

# PORT BUDGETS
# Ports are grouped by name and by the clock edge of their budget: the launch
# edge of an input's delay, the capture edge of an output's.
proc edge_of {transition} {
  return [expr {$transition in {^ rise r} ? "rise" : "fall"}]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in {VDD VSS IOVDD IOVSS}} continue
  regsub {\[[0-9]+\]$} $name {} stem
  dict lappend port_groups $stem $port
}
# Budgets that the SDC must give, by port group and mode.
set required {
  in_data {func mbist shift} out_symbol {func mbist shift} out_valid {func mbist shift} out_sync {func mbist shift}
  scan_in shift scan_out shift tdi {func mbist shift} tms {func mbist shift} tdo {func mbist shift}
}
set budgets {}
foreach mode $modes {
  set scene ${mode}_$corner
  dict for {stem ports} $port_groups {
    set direction [get_property [lindex $ports 0] direction]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -scenes $scene -path_delay $delay -from $ports -group_path_count 1000 \
          -endpoint_path_count 4 -sort_by_slack]
      } else {
        set paths [find_timing_paths -scenes $scene -path_delay $delay -to $ports -group_path_count 1000 \
          -endpoint_path_count 4 -sort_by_slack]
      }
      foreach path_end $paths {
        if {$direction eq "input"} {
          # The launch clock and edge of an input path are only held in its tag.
          if {![regexp {(\S+) (\^|v) clk_src} [[$path_end path] tag] -> clock transition]} {
            lappend problems "$stem $mode: launch edge not found"
            continue
          }
        } else {
          set clock [get_name [$path_end target_clk]]
          set transition [[$path_end target_clk_edge] transition]
        }
        set key [list $stem $clock [edge_of $transition] $mode]
        set slack [get_property $path_end slack]
        if {![dict exists $budgets $key $check] || $slack < [dict get $budgets $key $check]} {
          dict set budgets $key $check $slack
        }
      }
    }
  }
}
puts $report "\nPORT BUDGETS (worst slack in ns; - where the SDC sets no check)"
puts $report [format "%-11s %-9s %-5s %-6s %9s %9s" group clock edge mode setup hold]
set found {}
foreach key [lsort -dictionary [dict keys $budgets]] {
  lassign $key stem clock edge mode
  set setup -
  set hold -
  if {[dict exists $budgets $key setup]} {
    set setup [format %.3f [dict get $budgets $key setup]]
  }
  if {[dict exists $budgets $key hold]} {
    set hold [format %.3f [dict get $budgets $key hold]]
  }
  puts $report [format "%-11s %-9s %-5s %-6s %9s %9s" $stem $clock $edge $mode $setup $hold]
  puts $figures "port $stem $clock $edge $mode $corner $setup $hold"
  lappend found [list $stem $mode] [list $stem $clock $edge $mode]
}
dict for {stem ports} $port_groups {
  if {[lsearch -index 0 -exact $found $stem] < 0} {
    puts $report "$stem: no budget in any mode"
    puts $figures "port $stem - - - $corner - -"
  }
}
dict for {stem required_modes} $required {
  foreach mode $required_modes {
    if {[list $stem $mode] ni $found} {
      lappend problems "$stem $mode: no constrained port path"
    }
  }
}
foreach mode {func mbist} {
  foreach edge {rise fall} {
    if {[list in_data in_clk $edge $mode] ni $found} {
      lappend problems "in_data $mode: no path from the $edge edge of in_clk"
    }
  }
}

# SLEW, CAPACITANCE AND FANOUT
# The pads' board-side pins drive the 5 pF board load, above their Liberty
# limits but inside their delay tables, and sign-off holds them to the tables
# as listed pins, so the worst item is taken among the other pins.
puts $report "\nSLEW, CAPACITANCE AND FANOUT (worst item of each mode, the pads' board-side pins left out)"
foreach mode $modes {
  set scene [sta::find_scene ${mode}_$corner]
  set text [capture {report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -max_count 100 -no_line_splits -digits 3}]
  foreach {kind title} {slew "max slew" capacitance "max capacitance" fanout "max fanout"} {
    if {![regexp "$title\\s*\\n\\s*\\nPin\[^\\n\]*\\n-+\\n(.*)" $text -> rows]} {
      lappend problems "$mode $kind: no worst item in the report"
      continue
    }
    set line ""
    foreach row [split $rows \n] {
      if {[string trim $row] eq ""} continue
      if {![regexp {\((MET|VIOLATED)\)$} $row]} break
      if {![string match */pad [lindex $row 0]]} {
        set line $row
        break
      }
    }
    if {$line eq ""} {
      lappend problems "$mode $kind: no worst item in the report off the pads' board-side pins"
      continue
    }
    # OpenSTA leaves the slack column empty on a fanout over its limit (run J:
    # "clock_tap_6/X 8 9 (VIOLATED)"); the slack is then the limit less the
    # fanout.
    set fields [string trim $line]
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $fields -> pin limit value slack verdict]} {
      if {$kind ne "fanout" || ![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+\((VIOLATED)\)$} $fields -> pin limit value verdict]} {
        lappend problems "$mode $kind: worst item not understood: $fields"
        continue
      }
      set slack [expr {$limit - $value}]
    }
    puts $report [format "%-6s %-12s %s value %s limit %s slack %s %s" $mode $kind $pin $value $limit $slack $verdict]
    puts $figures "electrical $kind $mode $corner $value $limit $slack $verdict $pin"
  }
}

# CLOCK TREE
# Insertion and skew from the core_clk pad, as scripts/clock_report.tcl
# measured them on this database, without derates.
puts $report "\nCLOCK TREE (from $clock_file)"
set handle [open $clock_file]
set text [read $handle]
close $handle
foreach mode $modes {
  if {![regexp -line "^$mode\\s+$corner\\s+(\\d+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(pass|FAIL)\\s*\$" $text \
      -> sinks earliest insertion skew result]} {
    lappend problems "$mode: no clock line in $clock_file"
    continue
  }
  puts $report [format "%-6s sinks %d earliest %s insertion %s skew %s %s" $mode $sinks $earliest $insertion $skew $result]
  puts $figures "clock $mode $corner $sinks $earliest $insertion $skew $result"
}
if {[regexp -line {^clock pin slew at \S+: sinks (\S+) ns \((\S+)\), tree (\S+) ns \((\S+)\)} $text -> sink_slew sink_pin tree_slew tree_pin]} {
  puts $report "clock pin slew: sinks $sink_slew ns ($sink_pin), tree $tree_slew ns ($tree_pin)"
  puts $figures "clock_slew $corner $sink_slew $tree_slew"
} else {
  lappend problems "no clock slew line in $clock_file"
}

foreach problem $problems {
  puts $report "FAIL $problem"
  puts "timing_corner: FAIL $corner: $problem"
}
puts $report "\n[expr {[llength $problems] ? "FAILED" : "complete"}]: [llength $problems] problem(s)"
close $report
close $figures
puts "timing_corner: $corner written to $report_file"
exit [expr {[llength $problems] > 0}]
