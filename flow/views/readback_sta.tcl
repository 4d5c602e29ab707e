source flow/settings.tcl

set views $::env(READBACK_DIR)
set corner [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : "slow"}]
set failures 0
proc report {ok view item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "readback: [expr {$ok ? "ok" : "FAIL"}] $view $item: $detail"
}

# NETLIST
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $views/konya_dfe.v
link_design konya_dfe
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
report [expr {[llength $ports] > 0}] netlist "link $corner" \
  "[llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength $ports] ports"
puts "readback: netlist ports [join $ports]"

# SDC OF ONE MODE
if {[info exists ::env(READBACK_MODE)]} {
  set mode $::env(READBACK_MODE)
  read_sdc $views/konya_dfe_$mode.sdc
  set generated [lmap clock [all_clocks] {expr {[get_property $clock is_generated] ? [get_name $clock] : [continue]}}]
  report [expr {[llength [all_clocks]] > 0}] sdc $mode \
    "[llength [all_clocks]] clocks ([join [lmap clock [all_clocks] {get_name $clock}]]), generated: [join $generated]"
  exit
}

# PARASITICS
read_spef $views/konya_dfe_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  report 1 spef $corner "$unannotated drivers without parasitics (nets without wires: port nets joined at the bond pad, unused outputs)"
} else {
  report 0 spef $corner "no annotation report: $annotation"
}

# TIMING MODEL
set library konya_dfe_func_$corner
read_liberty $views/$library.lib
set cells [get_lib_cells -quiet $library/konya_dfe]
report [expr {[llength $cells] == 1}] liberty "$corner cell" "[llength $cells] cell konya_dfe in $library"
if {[llength $cells] != 1} {
  exit
}
set model_pins {}
foreach pin [get_lib_pins $library/konya_dfe/*] {
  if {![$pin is_bus]} {
    lappend model_pins [get_name $pin]
  }
}
puts "readback: liberty $corner pins: [join [lsort $model_pins]]"

set arc_pins {}
set arc_count 0
foreach arc_set [[lindex $cells 0] timing_arc_sets] {
  incr arc_count
  lappend arc_pins [[$arc_set to] name]
}
set arc_pins [lsort -unique $arc_pins]
puts "readback: liberty $corner arcs $arc_count on [llength $arc_pins] pins"
puts "readback: liberty $corner arc pins: [join $arc_pins]"
exit
