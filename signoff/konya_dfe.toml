include = "signoff/konya_dfe.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

# PAD LIBRARY BY CORNER
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]
[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

# SCAN ADDED AFTER SYNTHESIS
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement; functional mode is compared"

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where a scan chain passes from one clock tree to another; clocked by the launching flop's own clock net, each holds the shifted bit through the high phase"

# BOARD LOAD ON THE OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_tdo/pad", "u_pad_out_clk/pad", "u_pad_out_valid/pad", "u_pad_out_sync/pad", "g_out_symbol*.u_pad_out_symbol/pad", "g_scan*.u_pad_scan_out/pad"]
reason = "the 5 pF board load of the specification lies above the pad pin's Liberty capacitance limit, though inside its delay tables"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_deskew_*.u_write.u_write_pointer.gray", "u_core.u_deskew_*.u_read.u_release_pointer.gray"]
reason = "FIFO pointers in Gray code; only the write pointer and the one-step release pointer cross, and RTL assertions hold each to one bit a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_deskew_*.u_write.overflow_toggle", "u_core.u_bus_rx.config_toggle", "u_core.u_bus_rx.bad_check_toggle", "u_core.u_bus_rx.too_close_toggle", "u_core.u_bus_rx.framing_error_toggle"]
reason = "bus-domain events sent as toggles, one change per event, events at least two bus cycles apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_scheduler.branch_enable", "u_core.u_mbist.hold", "u_core.u_deskew_*.hold_acknowledge"]
reason = "levels between the core and bus domains that stay put for many cycles: branch enables, the MBIST hold and its acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_run", "u_core.u_mbist.active", "u_core.u_mbist.done", "u_core.u_config.chip_status"]
reason = "MBIST request from the TAP, and MBIST levels and chip status flags back to the TAP, one two-flop synchronizer per bit. Status flags that change together (GROUP, RUNNING, ALIGNED) may be captured from different cycles, as the interface specification allows in Status"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bus_rx.config_word"]
to = ["u_core.u_config.received_word"]
reason = "configuration word held for at least four slots and taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail", "u_core.u_mbist.no_bus_clock"]
to = ["u_core.u_tap.data_shift"]
reason = "MBIST result held from DONE until the next run, and captured only while the synchronized DONE is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released by each domain's own reset synchronizer"
