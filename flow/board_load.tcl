# OpenSTA leaves out the SDC's set_load when it reads a mode's SDC with -mode,
# so the output pads would drive no board load. The load is read from the SDC
# and set again in the current scene.
proc set_board_load {} {
  set handle [open flow/sdc/common.tcl]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_load\s+([0-9.]+)\s+\[all_outputs\]} $text -> load]} {
    error "no board load in flow/sdc/common.tcl"
  }
  set_load $load [all_outputs]
}
