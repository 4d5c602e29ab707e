source flow/settings.tcl

# Verilog black boxes of every LEF master, power pins included, so that Yosys
# can link the physical netlist against the cells' own pin lists.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set stubs [open $::env(STUB_FILE) w]
set count 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set ports [dict create]
    foreach mterm [$master getMTerms] {
      set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
      if {[regexp {^(.+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
        dict lappend ports $base [list $direction $bit]
      } else {
        dict set ports [$mterm getName] [list [list $direction {}]]
      }
    }
    puts $stubs "(* blackbox *)"
    puts $stubs "module [$master getName] ([join [lmap name [dict keys $ports] {verilog_name $name}] {, }]);"
    dict for {name bits} $ports {
      set msb [tcl::mathfunc::max {*}[lmap bit $bits {expr {[lindex $bit 1] eq "" ? 0 : [lindex $bit 1]}}]]
      set range [expr {[lindex $bits 0 1] eq "" ? "" : " \[$msb:0\]"}]
      puts $stubs "  [lindex $bits 0 0]$range [verilog_name $name];"
    }
    puts $stubs "endmodule"
    incr count
  }
}
close $stubs
puts "readback: ok lef stubs: $count masters written"
