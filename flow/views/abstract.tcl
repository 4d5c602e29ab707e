source flow/settings.tcl
set_thread_count 4

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set out $::env(VIEW_DIR)

# NETLISTS
# The logical netlist drops the cells without function or Liberty view: bond
# pads, the I/O corner and filler cells, and the core fill. Antenna diodes and
# tie cells stay, since they sit on signal nets that the parasitics name.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical_only $master
  }
}
puts "physical-only masters: $physical_only"
write_verilog -remove_cells $physical_only $out/konya_dfe.v
write_verilog -include_pwr_gnd $out/konya_dfe_physical.v

# BOND PAD PINS
# VDD and VSS also carry a pin shape on each supply pad's core-side strap,
# which the grid analysis uses as its source. The die is bonded only at the
# bond pads, so those shapes are dropped here, in this session alone.
set bond_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    lappend bond_boxes [$inst getBBox]
  }
}
proc on_bond_pad {box bond_boxes} {
  foreach bond $bond_boxes {
    if {[$box xMin] >= [$bond xMin] && [$box xMax] <= [$bond xMax]
        && [$box yMin] >= [$bond yMin] && [$box yMax] <= [$bond yMax]} {
      return 1
    }
  }
  return 0
}
set dropped 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set inside 1
    foreach box [$bpin getBoxes] {
      if {![on_bond_pad $box $bond_boxes]} {
        set inside 0
      }
    }
    if {!$inside} {
      odb::dbBPin_destroy $bpin
      incr dropped
    }
  }
}
puts "pin shapes off the bond pads dropped: $dropped"

# ABSTRACT
write_abstract_lef $out/konya_dfe.lef
