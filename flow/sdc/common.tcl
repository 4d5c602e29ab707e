# Every port sits on a pad, so port budgets count from the clock at its own
# pin (pin timing) rather than from the mean arrival at the registers.
proc port_clock {clock args} {
  return [list -clock $clock {*}$args]
}

set test_value [expr {$sdc_mode eq "shift" ? 1 : 0}]
set core_period [expr {$sdc_mode eq "shift" ? 50.0 : 8.4175}]
set bus_period 20.8333
set tck_period 100.0
set crossing_bound 8.0

set clock_muxes {u_core.u_in_clock_mux.u_cell u_core.u_div4_clock_mux.u_cell}
set div4_mux_pin u_core.u_div4_clock_mux.u_cell/X

# STATIC CONTROLS
# test_mode and scan_en are strapped by the tester, so each mode holds them by
# case analysis. In test_mode the clock muxes hand the bus and divided domains
# to core_clk, and the clock gates and reset synchronizers are bypassed.
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# check_setup traces clocks past case analysis and reports both mux inputs at
# every register behind the muxes, so the input that the mode leaves
# unselected is also disabled by name.
set idle_mux_input [expr {$sdc_mode eq "shift" ? "A0" : "A1"}]
set_disable_timing -from $idle_mux_input -to X [get_cells $clock_muxes]

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]

# BUS CLOCK
create_clock -name in_clk -period $bus_period [get_ports in_clk]

# TEST CLOCK
create_clock -name tck -period $tck_period [get_ports tck]

# DIVIDED CLOCK AND ITS FORWARDED COPY
if {$sdc_mode eq "shift"} {
  # The divider mux passes core_clk itself in test_mode, so the output
  # formatter shifts on core_clk and the forwarded pin carries core_clk.
  create_generated_clock -name out_clk -source [get_pins $div4_mux_pin] -divide_by 1 [get_ports out_clk]
} else {
  # Defined on the mux output after the divider register, not on the register,
  # since the tree builder fails on a generated clock at a divider's own output.
  create_generated_clock -name div4_clk -source [get_ports core_clk] -divide_by 4 [get_pins $div4_mux_pin]
  create_generated_clock -name out_clk -source [get_pins $div4_mux_pin] -divide_by 1 [get_ports out_clk]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]

# INPUT BUS
set bus_inputs [get_ports in_data*]
if {$sdc_mode eq "shift"} {
  # The receiver runs on core_clk in test_mode, so the tester drives the bus
  # pins against core_clk like every other pin.
  set_input_delay {*}[port_clock core_clk] -max 20.0 $bus_inputs
  set_input_delay {*}[port_clock core_clk] -min 0.0 $bus_inputs
} else {
  # One word follows each edge of in_clk (double data rate).
  set_input_delay {*}[port_clock in_clk] -max 4.7 $bus_inputs
  set_input_delay {*}[port_clock in_clk] -min 0.0 $bus_inputs
  set_input_delay {*}[port_clock in_clk -clock_fall] -max 4.7 -add_delay $bus_inputs
  set_input_delay {*}[port_clock in_clk -clock_fall] -min 0.0 -add_delay $bus_inputs
}

# OUTPUT BUS
set symbol_outputs [get_ports {out_symbol* out_valid out_sync}]
if {$sdc_mode eq "shift"} {
  # The formatter launches on the falling edge of core_clk in test_mode, and
  # the tester strobes these pins on the next falling edge of out_clk.
  set_output_delay {*}[port_clock out_clk -clock_fall] -max 25.0 $symbol_outputs
  set_output_delay {*}[port_clock out_clk -clock_fall] -min 0.0 $symbol_outputs
} else {
  set_output_delay {*}[port_clock out_clk] -max 13.5 $symbol_outputs
  set_output_delay {*}[port_clock out_clk] -min 0.0 $symbol_outputs
}

# TAP
# As in IEEE 1149.1, tdi and tms are driven on the falling edge of tck and
# sampled on the rising edge, and tdo leaves on the falling edge and is
# sampled by the next device on the following rising edge.
set_input_delay {*}[port_clock tck -clock_fall] -max 40.0 [get_ports {tdi tms}]
set_input_delay {*}[port_clock tck -clock_fall] -min 0.0 [get_ports {tdi tms}]
set_output_delay {*}[port_clock tck] -max 45.0 [get_ports tdo]
set_output_delay {*}[port_clock tck] -min 0.0 [get_ports tdo]

# SCAN PORTS
# Outside test_mode scan_in and scan_out are gated by test_mode and stay
# constant, so they carry the tester timing in shift alone.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}[port_clock core_clk] -max 20.0 [get_ports scan_in*]
  set_input_delay {*}[port_clock core_clk] -min 0.0 [get_ports scan_in*]
  set_output_delay {*}[port_clock core_clk] -max 25.0 [get_ports scan_out*]
  set_output_delay {*}[port_clock core_clk] -min 0.0 [get_ports scan_out*]
}

# RESET
# rst_n is asserted asynchronously and released through each domain's own
# synchronizer, so its path is only bounded, with no hold check. The zero
# input delay only gives its paths a start, and the bound replaces the check.
set_input_delay {*}[port_clock core_clk] 0.0 [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# Each crossing passes a synchronizer, a Gray pointer or a held word behind a
# toggle, so the path is bounded to keep the skew between bits below one
# destination period and has no hold check. In test_mode the bus domain runs
# on core_clk, so the bus crossings exist outside shift only.
if {$sdc_mode ne "shift"} {
  # Bus write pointers and configuration words into the core.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks in_clk] -to [get_clocks core_clk]

  # Release pointers, branch enables and the MBIST hold back to the bus.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks in_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks in_clk]
}

# MBIST control from the TAP into the core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# MBIST status from the core back to the TAP.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
