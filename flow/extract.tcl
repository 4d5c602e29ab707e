source flow/settings.tcl
set_thread_count $thread_count

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes the parasitics alone.
# The kit's extraction rules are nominal. Sign-off takes their capacitance
# times 1.12 at the slow corner and times 0.88 at the fast one, and so does
# each corner's parasitics file here: on nominal capacitance the routed slow
# setup slack read 0.5 ns better than sign-off's on a path with long wires.
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(EXTRACT_CORNER)]
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$cap_scale != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
}
write_spef $::env(STAGE_SPEF)
