# Clocks, derates, port budgets and crossings shared by the modes of mcs_top
# The mode's SDC sets clk_period and tap_clock and its case analysis first.

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# TAP clock
create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets 10% instead of the 5% of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

# Port delays count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# enqueue and configuration, north edge
set enqueue_inputs [get_ports {enq_valid[*] enq_type enq_input[*] enq_desc[*]}]
set_input_delay {*}$core_clock -max 500 $enqueue_inputs
set_input_delay {*}$core_clock -min 0 $enqueue_inputs

set enqueue_outputs [get_ports {enq_ready[*] enq_full[*]}]
set_output_delay {*}$core_clock -max 500 $enqueue_outputs
set_output_delay {*}$core_clock -min 0 $enqueue_outputs

# crossbar configuration and release stream, south edge
set schedule_outputs [get_ports {xbar_valid xbar_sel[*] rel_*}]
set_output_delay {*}$core_clock -max 555 $schedule_outputs
set_output_delay {*}$core_clock -min 0 $schedule_outputs

# scan, west edge
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs

set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# TAP, west edge
if {$tap_clock eq "tck"} {
  set tap_budget 16000
  set tap_reference [at_mean_arrival tck]
  set tdo_edge {}
} else {
  # In scan modes the TAP registers run on clk through the TAP's clock mux, so the tester
  # drives tms and tdi like scan_in. The tdo register still launches on the falling edge,
  # and the tester strobes it against the next falling edge of clk.
  set tap_budget $scan_budget
  set tap_reference $core_clock
  set tdo_edge -clock_fall
}
set_input_delay {*}$tap_reference -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_reference -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_reference {*}$tdo_edge -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_reference {*}$tdo_edge -min 0 [get_ports tdo]

# clock domain crossings
set crossing_limit $clk_period

# MBIST start from the TAP into the core's two-flop synchronizer. The bound keeps the
# wire within one clk cycle, and hold is cut because tck and clk have no phase relation.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# MBIST state and fail flags into the TAP's two-flop synchronizers. Bounded and hold cut
# for the same reason.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# core reset
if {$tap_clock eq "tck"} {
  # rst_n reaches the core's reset synchronizer and the enqueue lane copies. One clk period
  # bounds the release, and hold is cut because the pin has no clock of its own.
  set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
} else {
  # With test_mode high the core's synchronizer is bypassed, and the tester drives rst_n in
  # step with clk straight into the MBIST sequencer's reset terms, so it is timed like scan_en.
  set_input_delay {*}$core_clock -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
}

# trst_n clears the TAP registers asynchronously. Bounded and hold cut like rst_n.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
