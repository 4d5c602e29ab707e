source flow/settings.tcl

lassign $argv views die_side
file mkdir $views/logs
set passed 0
set failed 0
set summary {}
proc report {ok view item detail} {
  global passed failed summary
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
  set line "readback: [expr {$ok ? "ok" : "FAIL"}] $view $item: $detail"
  puts $line
  lappend summary $line
}

# One tool session. Its log must end without an error, hold no warning but
# those listed, and give at least one result line; its "readback:" lines are
# returned.
proc session {name allowed command {result_lines 1}} {
  global views
  set log $views/logs/readback_$name.log
  set status [catch {exec timeout 1800 {*}$command > $log 2>@1}]
  set handle [open $log]
  set lines [split [read $handle] "\n"]
  close $handle
  set results [lsearch -all -inline $lines "readback: *"]
  set warnings [lsearch -all -inline -regexp $lines {^(Warning|Error|ERROR)|\[(WARNING|ERROR) }]
  foreach code $allowed {
    set warnings [lsearch -all -inline -not $warnings *$code*]
  }
  if {$status} {
    report 0 $name session "exited with an error or timed out, see $log"
  }
  if {[llength $warnings]} {
    report 0 $name warnings "[llength $warnings], first: [lindex $warnings 0]"
  }
  if {$result_lines && [llength [lsearch -all $results "readback: ok *"]] == 0} {
    report 0 $name results "no result line in $log"
  }
  foreach line $results {
    if {[regexp {^readback: (ok|FAIL) (\S+) (.*?): (.*)$} $line -> status view item detail]} {
      report [expr {$status eq "ok"}] $view $item $detail
    } elseif {![regexp {^readback: (netlist ports|lef (signal|all) pins|liberty \S+ (arc )?pins:) } $line]} {
      global summary
      lappend summary $line
    }
  }
  return $results
}
proc value {results prefix} {
  set line [lsearch -inline $results "readback: $prefix *"]
  return [string range $line [string length "readback: $prefix "] end]
}

# LEF AND GDS IN KLAYOUT
set layout [session layout {} [list klayout -b -r flow/views/readback_layout.py \
  -rd lef=$views/konya_dfe.lef -rd gds=$views/konya_dfe.gds -rd die=$die_side]]

# NETLIST, PARASITICS AND TIMING MODELS IN OPENSTA
# A coupling node that names no pin (1652) is not an unmatched object.
foreach corner {slow typ fast} {
  set timing($corner) [session sta_$corner {1652} [list env READBACK_DIR=$views READBACK_CORNER=$corner \
    sta -no_splash -exit flow/views/readback_sta.tcl]]
}
foreach mode {func shift mbist} {
  session sdc_$mode {} [list env READBACK_DIR=$views READBACK_MODE=$mode \
    sta -no_splash -exit flow/views/readback_sta.tcl]
}

# NETLISTS IN YOSYS
set yosys_libs [join [lmap lib [dict get $corner_libs slow] {string cat "read_liberty -lib $lib;"}]]
session yosys_logical {} [list yosys -p "$yosys_libs read_verilog $views/konya_dfe.v;\
  hierarchy -check -top konya_dfe; tee -o $views/logs/yosys_logical.stat stat"] 0
session lef_stubs {} [list env STUB_FILE=$views/logs/lef_stubs.v openroad -no_init -no_splash -exit flow/views/lef_stubs.tcl]
session yosys_physical {} [list yosys -p "read_verilog $views/logs/lef_stubs.v; read_verilog $views/konya_dfe_physical.v;\
  hierarchy -check -top konya_dfe; tee -o $views/logs/yosys_physical.stat stat"] 0
foreach kind {logical physical} {
  set cells($kind) none
  set ok 0
  if {![catch {open $views/logs/yosys_$kind.stat} handle]} {
    set ok [regexp {(\d+) +cells} [read $handle] -> cells($kind)]
    close $handle
  }
  report $ok netlist "yosys $kind" [expr {$ok ? "$cells($kind) cells linked" : "no cell count"}]
}

# CROSS CHECKS
set ports [value $timing(slow) "netlist ports"]
set lef_signals [value $layout "lef signal pins"]
report [expr {$ports ne "" && [lsort $lef_signals] eq [lsort $ports]}] lef "signal pins" \
  "[llength $lef_signals] LEF signal pins, [llength $ports] netlist ports"
regexp {(\d+) instances} [value $timing(slow) "ok netlist link slow:"] -> sta_cells
report [expr {[info exists sta_cells] && $sta_cells == $cells(logical)}] netlist "cell count" \
  "OpenSTA [expr {[info exists sta_cells] ? $sta_cells : "none"}], Yosys $cells(logical)"

# Arcs are due on every clock port, every input with an input delay, and every
# output with an output delay against a clock that is not generated.
set handle [open $views/konya_dfe_func.sdc]
set sdc [read $handle]
close $handle
set generated [regexp -all -inline {create_generated_clock -name (\S+)} $sdc]
set due {}
foreach {-> port} [regexp -all -inline {create_clock [^\n]*\[get_ports \{(\S+)\}\]} $sdc] {
  lappend due $port
}
foreach {-> clock port} [regexp -all -inline {set_input_delay [^\n]*\[get_clocks \{(\S+)\}\][^\n]*\[get_ports \{(\S+)\}\]} $sdc] {
  lappend due $port
}
foreach {-> clock port} [regexp -all -inline {set_output_delay [^\n]*\[get_clocks \{(\S+)\}\][^\n]*\[get_ports \{(\S+)\}\]} $sdc] {
  if {"-name $clock" ni [lmap {line name} $generated {string cat "-name " $name}]} {
    lappend due $port
  }
}
set due [lsort -unique $due]
set lef_pins [value $layout "lef all pins"]
foreach corner {slow typ fast} {
  set model_pins [value $timing($corner) "liberty $corner pins:"]
  report [expr {$model_pins ne "" && [lsort $model_pins] eq [lsort $lef_pins]}] liberty "$corner pins" \
    "[llength $model_pins] pins, the LEF has [llength $lef_pins] (supplies as plain input pins)"
  set arc_pins [value $timing($corner) "liberty $corner arc pins:"]
  set missing [lmap port $due {expr {$port in $arc_pins ? [continue] : $port}}]
  report [expr {[llength $due] > 0 && [llength $missing] == 0}] liberty "$corner arcs" \
    "[llength $arc_pins] pins with arcs, [llength $due] due, [llength $missing] missing[expr {[llength $missing] ? ": $missing" : ""}]"
}

# The fast model must not carry the slow corner's delays.
foreach corner {slow typ fast} {
  set handle [open $views/konya_dfe_func_$corner.lib]
  set text [read $handle]
  close $handle
  set tdo($corner) 0
  set start [string first {pin("tdo")} $text]
  if {$start >= 0} {
    regexp -start $start {cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([^,"]+)} $text -> tdo($corner)
  }
}
report [expr {$tdo(slow) > $tdo(typ) && $tdo(typ) > $tdo(fast) && $tdo(fast) > 0}] liberty "corner order" \
  "tck to tdo rising at the smallest load: slow $tdo(slow), typ $tdo(typ), fast $tdo(fast) ns"

set handle [open $views/readback.txt w]
puts $handle [join $summary "\n"]
puts $handle "readback: $passed passed, $failed failed"
close $handle
puts "readback: $passed passed, $failed failed"
exit [expr {$failed > 0}]
