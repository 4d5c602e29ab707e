source flow/settings.tcl
set_thread_count $thread_count

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

write_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat {bondpad_70x70 sg13g2_Corner} $io_fillers $fill_cells] $::env(FINAL_NETLIST)

# The parasitics of each corner are extracted after this session
# (flow/extract.tcl).
