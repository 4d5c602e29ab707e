source flow/settings.tcl

set report_dir $::env(SUMMARY_DIR)
set summary_file $::env(SUMMARY_OUT)
set signoff_report $::env(SIGNOFF_REPORT)
set corners {slow typ fast}
set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

set problems {}
proc fail {message} {
  global problems
  lappend problems $message
}

# CORNER FIGURES
set figures {}
set headers {}
foreach corner $corners {
  set report_file $report_dir/timing_$corner.txt
  set figures_file $report_dir/timing_$corner.figures
  if {![file exists $report_file] || ![file exists $figures_file]} {
    fail "$corner: no corner report in $report_dir"
    continue
  }
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  if {![regexp {\ncomplete: 0 problem\(s\)\s*$} $text]} {
    fail "$corner: $report_file is not complete"
  }
  foreach key {database parasitics constraints derates} {
    if {[regexp -line "^$key (.*)$" $text -> value]} {
      dict lappend headers $key "$corner: $value"
    }
  }
  set handle [open $figures_file]
  while {[gets $handle line] >= 0} {
    lappend figures $line
  }
  close $handle
}

proc lines {kind args} {
  global figures
  set pattern [join [concat [list $kind] $args] " "]
  return [lsearch -all -inline -glob $figures "$pattern *"]
}

# SIGN-OFF FIGURES
# report.json is read with a plain pattern, since each top-level figure is
# one "name": number pair.
set signoff_text ""
if {[file exists $signoff_report]} {
  set handle [open $signoff_report]
  set signoff_text [read $handle]
  close $handle
}
proc signoff_figure {name} {
  global signoff_text
  if {[regexp [format {"%s":\s*(-?[0-9.eE+-]+)} $name] $signoff_text -> value]} {
    return [format %.3f $value]
  }
  return "-"
}

set out [open $summary_file w]
puts $out "Konya-DFE timing summary, written by scripts/timing_summary.tcl from the corner reports of scripts/timing_corner.tcl"
puts $out ""
dict for {key values} $headers {
  puts $out "$key:"
  foreach value $values {
    puts $out "  $value"
  }
}
if {$signoff_text ne ""} {
  puts $out "sign-off figures read from $signoff_report"
} else {
  puts $out "sign-off figures not read: no $signoff_report"
}

# SETUP AND HOLD
puts $out "\nSETUP AND HOLD (ns)"
puts $out [format "%-6s %-5s %9s %9s %9s %9s  %9s %9s" mode corner setup_wns setup_tns hold_wns hold_tns signoff_s signoff_h]
foreach mode $modes {
  foreach corner $corners {
    set line [lindex [lines slack $mode $corner] 0]
    if {$line eq ""} {
      fail "$mode $corner: no slack figures"
      continue
    }
    lassign $line - - - setup_wns setup_tns hold_wns hold_tns
    set signoff_corner [dict get $signoff_corners $corner]
    puts $out [format "%-6s %-5s %9s %9s %9s %9s  %9s %9s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
      [signoff_figure setup_slack_${mode}_${signoff_corner}_ns] [signoff_figure hold_slack_${mode}_${signoff_corner}_ns]]
  }
}

# WORST PATHS
puts $out "\nWORST PATHS, SETUP AT SLOW AND HOLD AT FAST (ns; clock latency at the start and end registers;"
puts $out "core_setup is the worst setup path that ends on a register or SRAM pin)"
foreach mode $modes {
  foreach {check corner} {setup slow core_setup slow hold fast} {
    set line [lindex [lines path $check $mode $corner] 0]
    if {$line eq ""} {
      fail "$mode $check $corner: no worst path"
      continue
    }
    lassign $line - - - - slack - launch - capture - skew start end
    puts $out [format "%-6s %-10s slack %7s  launch %6s capture %6s skew %6s" $mode $check $slack $launch $capture $skew]
    puts $out "       from $start"
    puts $out "       to   $end"
  }
}

# PORT BUDGETS
puts $out "\nPORT BUDGETS (worst slack in ns, setup at slow and hold at fast; - where the SDC sets no check)"
puts $out [format "%-11s %-9s %-5s %-6s %9s %9s" group clock edge mode setup hold]
foreach line [lsort -dictionary [lines port]] {
  lassign $line - stem clock edge mode corner setup hold
  if {$corner ne "slow"} continue
  if {$clock eq "-"} {
    puts $out [format "%-11s no budget in any mode" $stem]
    continue
  }
  set fast [lindex [lines port $stem $clock $edge $mode fast] 0]
  if {$fast eq ""} {
    fail "$stem $clock $edge $mode: at slow but not at fast"
    continue
  }
  puts $out [format "%-11s %-9s %-5s %-6s %9s %9s" $stem $clock $edge $mode $setup [lindex $fast 7]]
}

# ELECTRICAL
puts $out "\nSLEW, CAPACITANCE AND FANOUT (worst item over the modes)"
foreach corner $corners {
  foreach kind {slew capacitance fanout} {
    set worst ""
    foreach line [lines electrical $kind] {
      if {[lindex $line 3] ne $corner} continue
      if {$worst eq "" || [lindex $line 6] < [lindex $worst 6]} {
        set worst $line
      }
    }
    if {$worst eq ""} {
      fail "$corner $kind: no worst item"
      continue
    }
    lassign $worst - - mode - value limit slack verdict pin
    puts $out [format "%-5s %-12s %8s limit %6s slack %6s %-8s %s" $corner $kind $value $limit $slack $verdict $pin]
  }
}

# CLOCK TREE
puts $out "\nCORE CLOCK FROM THE PAD (scripts/clock_report.tcl, without derates; specification: insertion 3.5 ns, skew 0.6 ns)"
puts $out [format "%-6s %-5s %6s %9s %9s %9s  %s" mode corner sinks earliest insertion skew result]
foreach mode $modes {
  foreach corner $corners {
    set line [lindex [lines clock $mode $corner] 0]
    if {$line eq ""} {
      fail "$mode $corner: no clock tree figures"
      continue
    }
    lassign $line - - - sinks earliest insertion skew result
    puts $out [format "%-6s %-5s %6s %9s %9s %9s  %s" $mode $corner $sinks $earliest $insertion $skew $result]
  }
}
foreach corner $corners {
  set line [lindex [lines clock_slew $corner] 0]
  if {$line eq ""} {
    fail "$corner: no clock pin slew"
    continue
  }
  puts $out "clock pin slew at $corner: sinks [lindex $line 2] ns, tree [lindex $line 3] ns"
}

foreach problem $problems {
  puts $out "FAIL $problem"
  puts "timing_summary: FAIL $problem"
}
close $out
puts "timing_summary: [llength $problems] problem(s), $summary_file"
exit [expr {[llength $problems] > 0}]
