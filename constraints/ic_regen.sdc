# Regenerator partition constraints

# Select the mode
# The mode files set sdc_mode to func or shift. The flow reads this file alone,
# with the test controls free, so that shift paths get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set core_period [dict get {func 8.680 shift 40.0 flow 8.680} $sdc_mode]
set ring_period [dict get {func 34.722 shift 40.0 flow 34.722} $sdc_mode]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls in the sign-off modes
# Functional mode keeps scan and the clock-gate test enables off.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Shift mode opens every clock gate and hands the resets to the pins. scan_en
# stays free there, so that its own tree is timed against the shift clocks.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Clock arrivals for the port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core clock ports
# Every port is registered on both sides. The wire between the partition's pin
# field and the top's registers at the spine centre is up to about 1 mm, which
# at the slow corner costs about 0.5 ns of clock-to-output and 1.5 ns of
# buffered wire. Each side gets half the period: the top keeps 4.34 ns for its
# register and that wire, and a pin here has 4.34 ns less the uncertainty to
# reach its register beside the pin edge.
set core_budget [expr {0.5 * 8.680}]
set core_inputs [get_ports {job_valid job_data* est_valid est_data* chip_start frame_start}]
set core_outputs [get_ports {job_afull strm_*}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ring clock ports
# The ring runs from one partition's output register to the next one's input
# register across a channel, so each side again takes half of the ring period.
set ring_budget [expr {0.5 * 34.722}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports
# Chains 0 and 1 shift on the core clock and chain 2 on the ring clock. Each
# chain end takes half of its clock's period outside, as the functional ports do.
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_in[2]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[2]}]

# Asynchronous resets
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer, so the pin has no clock. Bound it to one core period, which also
# covers the direct reset tree of shift mode, and drop hold, which has no meaning here.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Scan enable
# scan_en changes only with the shift clocks, which run at 40 ns on both clock
# pins, and the tester takes half of that period before the edge, as it does at
# the chain ends. In the flow, where the clocks run at their functional periods,
# the setup side is bounded by the same 20 ns from the pin instead, and the
# hold side stays as in shift mode, so that hold repair sees the scan enable
# tree.
if {$sdc_mode ne "func"} {
  set scan_budget [dict get {shift 20.0 flow 0.0} $sdc_mode]
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
  set_input_delay {*}$ring_outside -max $scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  set_max_delay 20.0 -from [get_ports scan_en]
}

# Test mode in the flow
# test_mode only selects the reset bypass and the clock gates' test enable, and
# it is static in every mode, so its paths are false in the flow. It is not held
# by case analysis, because the resizer then leaves its net unbuffered. The
# shift mode's own SDC times the test paths.
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
}

# Ring to core crossing
# The request passes a two-flop synchronizer in the core domain. The held write
# flag, address and data stay still from before the request rises until after
# the acknowledge, so only their skew against the request matters. Bound all of
# them to one core period and drop hold, which the handshake makes irrelevant.
set ring_held [get_cells {u_ring_node.cross_req* u_ring_node.cross_write* u_ring_node.cross_address* u_ring_node.cross_write_data*}]
set_max_delay 8.680 -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk]

# Core to ring crossing
# The acknowledge passes a two-flop synchronizer in the ring domain, and the
# read data is held from before the acknowledge rises until the next request.
# The synchronized core reset enters the ring domain through its own two-flop
# synchronizer. Bound each to one core period and drop hold.
set core_held [get_cells {u_ring_regs.cross_ack* u_ring_regs.cross_read_data* u_core_reset.held*}]
set_max_delay 8.680 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
set_false_path -hold -from $core_held -to [get_clocks ring_clk]
