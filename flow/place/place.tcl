# Global and detailed placement

source [file join [file dirname [info script]] .. floorplan load.tcl]
source [file join [file dirname [info script]] .. report record.tcl]
read_design_state $::env(INPUT)
set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUTPUT)] reports]
set start [clock seconds]

proc elapsed { step } {
  puts [format "time: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

# Give each tied pin its own tie cell
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Place globally without timing, which stalls on this kit with scan flops
global_placement -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1
elapsed global_placement

# Stitch the chains by location, one clock per chain
source [file join [file dirname [info script]] scan.tcl]
elapsed scan

# Buffer every data port
#
# A port must meet a buffer before any logic, so that its load and drive are
# the buffer's whatever the placement. Clock ports get theirs after the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
elapsed buffer_ports

# Repair slew, capacitance and fanout with the production buffers
estimate_parasitics -placement
repair_design
elapsed repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Size the drivers on the long paths
#
# repair_design leaves single-drive cells on nets of 0.1 to 0.3 pF, which
# makes the placed slack a measure of sizing rather than of the logic. A second
# round on the legalized placement reaches the margin where the first stops
# short (0.697 ns against 1.15 ns in the partition).
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_pin_swap -max_passes 4
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_pin_swap -max_passes 4
detailed_placement
elapsed repair_timing

# Connect the supplies of the cells that repair added
global_connect
elapsed detailed_placement

# Report at the slow corner with ideal clocks
#
# SRAM input hold is left to the tree stage, where clock arrival is known.
estimate_parasitics -placement
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_design_area
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/3_setup_paths.rpt
report_tns -digits 3 > $reports/3_setup_summary.rpt
report_wns -digits 3 >> $reports/3_setup_summary.rpt
report_worst_slack -max -digits 3 >> $reports/3_setup_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_drv.rpt
report_design_area > $reports/3_area.rpt
write_timing_summary $reports/3_timing.rpt place
write_endpoint_slacks $reports/3_endpoints.tsv
write_wire_caps $reports/3_wire_caps.tsv

# Report utilization as the specification defines it
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [format "utilization: %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2, %d instances)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area [llength [$block getInsts]]]
puts $utilization
set report [open $reports/3_utilization.rpt w]
puts $report $utilization
close $report
foreach file {3_setup_summary.rpt 3_drv.rpt} {
  puts [read [open $reports/$file]]
}
report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 3

write_db $::env(OUTPUT)
elapsed write_db
