source flow/settings.tcl

# One corner a session, with the extracted parasitics of the final layout.
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set insertion_limit 3.5
set skew_limit 0.6

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode flow/sdc/$mode.sdc
}
set parasitics {}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef -name $::env(CLOCK_SPEF) $::env(CLOCK_SPEF)
  set parasitics [list -spef $::env(CLOCK_SPEF)]
}
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] {*}$parasitics
  sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
  set_propagated_clock [all_clocks]
  # The tree is measured as built, without the on-chip variation derates.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
if {![info exists ::env(CLOCK_SPEF)]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# SINKS
set block [ord::get_db_block]
source flow/clock_pins.tcl
set sink_pins {}
foreach entry [clock_sink_pins $block] {
  lassign $entry inst pin kind
  lappend sink_pins [clock_sink_timing_pin $inst $pin] $kind
}

set report [open $report_file w]
puts $report [format "%-6s %-5s %6s %9s %9s %8s  %s" mode corner sinks min_ns max_ns skew_ns result]
puts $report "       (active edge at each sink from the core_clk port, without derates)"
set failures 0
foreach mode $modes {
  set scene ${mode}_$corner
  sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
  set sinks 0
  set kinds {}
  set edges {}
  foreach {pin kind} $sink_pins {
    set arrival [core_arrival $pin $scene]
    if {$arrival eq ""} continue
    lassign $arrival edge early late
    incr sinks
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [list 0 $early $late]
    }
    lassign [dict get $kinds $kind] count kind_early kind_late
    dict set kinds $kind [list [incr count] [expr {min($kind_early, $early)}] [expr {max($kind_late, $late)}]]
    if {$kind eq "gate"} continue
    set name [get_full_name $pin]
    if {![dict exists $edges $edge]} {
      dict set edges $edge [list 0 $early $name $late $name]
    }
    lassign [dict get $edges $edge] count edge_early early_pin edge_late late_pin
    if {$early < $edge_early} {
      set edge_early $early
      set early_pin $name
    }
    if {$late > $edge_late} {
      set edge_late $late
      set late_pin $name
    }
    dict set edges $edge [list [incr count] $edge_early $early_pin $edge_late $late_pin]
  }
  if {$sinks == 0} {
    puts $report "$mode $corner: no sink of core_clk found"
    incr failures
    continue
  }
  # Skew is taken over the registers, latches and SRAM clock pins clocked by
  # the same edge of the port, since only those launch and capture on one
  # edge; a falling-edge bank has half a period to and from the rest, and is
  # held to the same skew among its own sinks. A clock gate's own clock pin
  # lies a leaf tree above the flops that it drives, so it is held to the
  # insertion limit and listed on its own line.
  set earliest 1e9
  set latest -1e9
  set skew 0.0
  dict for {edge values} $edges {
    lassign $values count edge_early early_pin edge_late late_pin
    set earliest [expr {min($earliest, $edge_early)}]
    set latest [expr {max($latest, $edge_late)}]
    set skew [expr {max($skew, $edge_late - $edge_early)}]
  }
  set insertion $latest
  if {[dict exists $kinds gate]} {
    set insertion [expr {max($latest, [lindex [dict get $kinds gate] 2])}]
  }
  set result pass
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set result FAIL
    incr failures
  }
  puts $report [format "%-6s %-5s %6d %9.3f %9.3f %8.3f  %s" $mode $corner $sinks $earliest $insertion $skew $result]
  dict for {kind values} $kinds {
    lassign $values count kind_early kind_late
    puts $report [format "       %-6s %6d %9.3f %9.3f %8.3f" $kind $count $kind_early $kind_late [expr {$kind_late - $kind_early}]]
  }
  dict for {edge values} $edges {
    lassign $values count edge_early early_pin edge_late late_pin
    puts $report [format "       %-4s edge of the port: %d sinks, skew %.3f ns" $edge $count [expr {$edge_late - $edge_early}]]
    puts $report "         earliest $early_pin"
    puts $report "         latest   $late_pin"
  }
}
puts $report "limits: insertion $insertion_limit ns from the core_clk port, skew $skew_limit ns"

# CLOCK SLEW
# The SDC sets no slew limit on clock paths, so the worst slews on the tree
# are listed without a verdict: at the sinks, and at every pin of a clock net
# (buffers, delay cells, gates and muxes).
set worst_sink 0.0
foreach {pin kind} $sink_pins {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_sink} {
    set worst_sink $slew
    set worst_sink_pin [get_full_name $pin]
  }
}
set worst_tree 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_tree} {
      set worst_tree $slew
      set worst_tree_pin [get_full_name $pin]
    }
  }
}
puts $report [format "clock pin slew at %s: sinks %.3f ns (%s), tree %.3f ns (%s)" $corner \
  $worst_sink $worst_sink_pin $worst_tree $worst_tree_pin]
close $report

set file [open $report_file]
puts [read $file]
close $file
if {$failures} {
  puts "clock_report: $failures mode(s) over the limits at $corner"
  exit 1
}
