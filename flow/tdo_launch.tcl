# The flop that launches tdo on the falling edge of tck, and the inverter that
# clocks it, found from the tdo pad back through any buffers.
proc tdo_launch_cells {block} {
  set net [[[$block findInst u_pad_tdo] findITerm c2p] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "the tdo pad input has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  if {![string match sg13g2_dfrbpq_* $master]} {
    error "tdo is driven by [$inst getName] ($master), not by a flop"
  }
  set inverter [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
    error "the tdo flop [$inst getName] is not clocked through an inverter"
  }
  return [list $inst $inverter]
}

# A point at the core's south edge, midway between the tck and tdo pad pins.
proc tdo_launch_location {block} {
  set x 0
  foreach {pad pin} {u_pad_tck p2c u_pad_tdo c2p} {
    set box [[[$block findInst $pad] findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 4}]
  }
  return [list $x [[$block getCoreArea] yMin]]
}
