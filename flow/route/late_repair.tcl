# Repair of slew and load after global routing has ended
#
# Repair at global route runs before timing repair, legalization, the
# incremental route and antenna repair, and each of them moves cells or wires
# after it. On the top's build from the start-count RTL, six nets came out of
# that stage over the 40% margins. One of them, from the port buffer of
# dec_data[23] to u_dec_rx, had 2.117 ns of estimated slew at its loads, and
# sign-off extracted 2.538 ns against the limit of 2.507 ns. This stage repairs
# the finished global route once more with the same margins, routes the new
# buffers' nets incrementally and protects them against antennas.

source [file join [file dirname [info script]] .. floorplan load.tcl]
source [file join [file dirname [info script]] .. report record.tcl]
set ::clock_tree_built 1
read_design_state $::env(INPUT)
set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports
set start [clock seconds]

proc elapsed { step } {
  puts [format "time: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

# The violations that global route's stage left
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_repair_before_drv.rpt
write_timing_summary $reports/5_1_repair_before.rpt late-repair-before

# Repair on the finished global route
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
detailed_placement -max_displacement {2500 1000}
global_route -end_incremental -congestion_report_file $reports/5_1_repair_congestion.rpt
elapsed repair_design

# Protect gates on the new nets
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $reports/5_1_repair_antennas.rpt
elapsed repair_antennas

# Report the stage
estimate_parasitics -global_routing
write_timing_summary $reports/5_1_repair_timing.rpt late-repair
write_endpoint_slacks $reports/5_1_repair_endpoints.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_repair_drv.rpt
report_design_area
puts [read [open $reports/5_1_repair_timing.rpt]]

write_db $::env(OUTPUT)
elapsed write_db
