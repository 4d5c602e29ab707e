# Deliberate test bug: a signal net with a 20 um wire on TopMetal1, above the
# signal layers, in a routed database.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [odb::dbNet_create $block fault_topmetal1_net]
$net setSigType SIGNAL
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 20.0]}] $y
$encoder end
write_db $::env(FAULT_OUTPUT)
