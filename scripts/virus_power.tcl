source flow/settings.tcl
set_thread_count 4

set out_dir $::env(IR_REPORT_DIR)
file mkdir $out_dir
foreach path [list $::env(IR_REPORT_DB) $::env(IR_REPORT_SAIF) $::env(IR_REPORT_SPEF)] {
  if {![file exists $path]} {
    puts "virus_power: FAIL missing $path"
    exit 1
  }
}

proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

foreach lib [dict get $corner_libs typ] {
  read_liberty $lib
}
read_db $::env(IR_REPORT_DB)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
read_spef $::env(IR_REPORT_SPEF)
set_propagated_clock [all_clocks]
read_saif -scope power_tb/bench/dut $::env(IR_REPORT_SAIF)

set problems {}
set breakdown [open $out_dir/power_breakdown.txt w]
puts $breakdown "activity $::env(IR_REPORT_SAIF) (scope power_tb/bench/dut)"
puts $breakdown "power at typical (1.2 V, 25 C) with $::env(IR_REPORT_SPEF), mode func, clocks propagated"
set text [capture {report_activity_annotation}]
if {[regexp -line {^saif\s+(\d+)} $text -> annotated] && [regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
  puts $breakdown "activity annotated on $annotated pins, $unannotated pins left to the default activity"
} else {
  lappend problems "activity annotation not reported"
}

# The activity must come from a simulation of this database's netlist: a
# file from another netlist leaves the cells it lacks (the clock tree, hold
# buffers) without activity. Only outputs that drive nothing and the pad
# pins off the chip may lack one.
set text [capture {report_activity_annotation -report_unannotated}]
set loaded {}
foreach line [split $text "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![string match */pad $name] && $net ni {"" NULL} &&
        [get_pins -quiet -of_objects $net -filter "direction==input"] ne ""} {
      lappend loaded $name
    }
  }
}
if {$loaded ne ""} {
  lappend problems "[llength $loaded] pins without activity drive loads, for example [lindex $loaded 0]"
}

# POWER BREAKDOWN
set text [capture {report_power -digits 4}]
puts $breakdown [format "%-14s %9s %9s %9s %9s" group internal switching leakage total]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    lappend problems "power group $group not reported"
    continue
  }
  puts $breakdown [format "%-14s %9.3f %9.3f %9.4f %9.3f" $group [expr {1000.0 * $internal}] \
    [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] [expr {1000.0 * $total}]]
}
puts $breakdown "(mW; Macro is the eight SRAMs, Pad the 60 pad cells)"

# INSTANCE POWER
# A pad's Liberty power is mostly its driver on IOVDD, so pads draw nothing
# from the core rails here, as in scripts/ir_margin.tcl.
set scene [sta::cmd_scene]
set core_power 0.0
set count 0
set powers [open $out_dir/instance_power.txt w]
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} continue
  set total [lindex [sta::instance_power $inst $scene] 3]
  if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
    set total 0.0
  }
  puts $powers [list [[sta::sta_to_db_inst $inst] getName] $total]
  set core_power [expr {$core_power + $total}]
  incr count
}
close $powers
puts $breakdown [format "core power drawn from VDD and VSS: %.2f mW over %d instances (pads set to zero)" \
  [expr {1000.0 * $core_power}] $count]

# The core power must be the one that the power runs reported for the virus.
if {[info exists ::env(IR_REPORT_POWER_TABLE)]} {
  set handle [open $::env(IR_REPORT_POWER_TABLE)]
  set table [read $handle]
  close $handle
  if {![regexp -line {^virus ([0-9.]+) } $table -> reported]} {
    lappend problems "$::env(IR_REPORT_POWER_TABLE) has no virus row"
  } elseif {abs(1000 * $core_power - $reported) > 0.01 * $reported} {
    lappend problems [format "core power %.2f mW, %.2f mW in %s, more than 1%% apart" \
      [expr {1000 * $core_power}] $reported $::env(IR_REPORT_POWER_TABLE)]
  } else {
    puts $breakdown [format "virus core power in %s: %.2f mW" $::env(IR_REPORT_POWER_TABLE) $reported]
  }
}

foreach problem $problems {
  puts $breakdown "FAIL $problem"
  puts "virus_power: FAIL $problem"
}
close $breakdown
exit [expr {[llength $problems] > 0}]
