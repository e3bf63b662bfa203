# Global routing and antenna repair

source [file join [file dirname [info script]] .. floorplan load.tcl]
source [file join [file dirname [info script]] .. report record.tcl]
set ::clock_tree_built 1
read_design_state $::env(INPUT)
set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports
set start [clock seconds]

proc elapsed { step } {
  puts [format "time: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

# Protect the hidden gates
#
# A diode goes beside each input of an SRAM or a partition and beside each gate
# that a partition drives (flow/route/pin_diodes.tcl). Global routing takes them
# in from the start, and each round of repair below adds a diode to any such
# pin that a new buffer leaves without one.
source [file join [file dirname [info script]] pin_diodes.tcl]
if {[protect_pins $block] > 0} {
  detailed_placement -max_displacement {2500 1000}
  global_connect
}

# Reserve routing resources
source [file join [file dirname [info script]] reserve.tcl]

# Route
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose
elapsed global_route

# Record the estimates before repair
estimate_parasitics -global_routing
write_timing_summary $reports/5_1_before_repair.rpt grt-before-repair
write_wire_caps $reports/5_1_wire_caps.tsv

# Repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_pin_swap -max_passes 4
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin [expr {$::env(GRT_HOLD_MARGIN) + $::env(GRT_HOLD_ALLOWANCE)}] -setup_margin 0.0 \
  -max_buffer_percent 50
set_dont_use [get_lib_cells $hold_cells]

# Legalize with room to leave a partition
#
# Repair lays buffers along a net's Steiner tree, which at the top can run over
# a partition, where the nearest row is up to 960 um away.
protect_pins $block
detailed_placement -max_displacement {2500 1000}
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
elapsed repair_timing

# Protect gates on long nets
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $reports/5_1_antennas.rpt
elapsed repair_antennas

# Repair hold again on the legalized route
#
# Legalization, the incremental route and the diodes take up to 23 ps off the
# repaired hold, and aiming the first round higher to cover that tripled the
# hold cells in the partition (2,632 against 740 at 0.12 ns). The few endpoints
# that fall under the margin are repaired here, and detailed routing's antenna
# rounds cover their nets.
estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0.0 \
  -max_buffer_percent 50
set_dont_use [get_lib_cells $hold_cells]
protect_pins $block
detailed_placement -max_displacement {2500 1000}
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_hold.rpt
global_connect
elapsed repair_hold

# Report the stage
estimate_parasitics -global_routing
write_timing_summary $reports/5_1_timing.rpt grt
write_endpoint_slacks $reports/5_1_endpoints.tsv
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/5_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/5_1_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_drv.rpt
report_design_area
puts [read [open $reports/5_1_timing.rpt]]

write_db $::env(OUTPUT)
elapsed write_db
