source flow/settings.tcl

foreach lib [dict get $corner_libs typ] {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $design_top
read_sdc flow/sdc/func.sdc

proc drives_nothing {name} {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  return [expr {$net in {"" NULL} || [get_pins -quiet -of_objects $net -filter "direction==input"] eq ""}]
}

# WIRE PARASITICS
# Drivers without a parasitic network may only be top ports, pad pins and
# cell outputs that no wire leaves.
if {$::env(POWER_SPEF) eq ""} {
  puts "Parasitics none"
} else {
  read_spef $::env(POWER_SPEF)
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set outside 0
  set wired {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[get_ports -quiet $name] ne "" || [string match */pad $name] || [drives_nothing $name]} {
      incr outside
    } else {
      lappend wired $name
    }
  }
  puts "Parasitics $::env(POWER_SPEF)"
  puts "Drivers without parasitics outside the core or driving nothing $outside"
  foreach name $wired {
    puts "Driver without parasitics $name"
  }
}

# ACTIVITY
read_saif -scope power_tb/bench/dut $::env(POWER_SAIF)
sta::with_output_to_variable annotation {
  report_activity_annotation -report_unannotated
}
set floating 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    if {[drives_nothing $name]} {
      incr floating
    } else {
      lappend loaded $name
    }
  } else {
    puts $line
  }
}
puts "Unannotated pins that drive nothing $floating"
foreach name $loaded {
  puts "Unannotated pin with loads $name"
}

report_power -digits 6
