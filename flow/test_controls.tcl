# Case analysis holds scan_en and test_mode in every mode, and repair skips
# nets that are constant, so both are released while repair_design buffers
# their wide fanout (scan enables, clock gate test enables, clock mux selects).
proc repair_test_controls {} {
  global modes repair_design_args
  foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  # A second pass repairs the slew behind the buffers that the first puts in
  # for fanout, which it leaves at the smallest size: at global route in run
  # F, a buf_1 drove 540 um of BIST address wire to two SRAMs, at 1.37 ns
  # (limit 0.6 ns).
  repair_design {*}$repair_design_args
  repair_design {*}$repair_design_args
  foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]
  }
}
