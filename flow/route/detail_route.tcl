# Detailed routing

source [file join [file dirname [info script]] .. floorplan load.tcl]
set ::clock_tree_built 1
read_design_state $::env(INPUT)
set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports
set start [clock seconds]

proc elapsed { step } {
  puts [format "time: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

# Keep global routing's reserves for the antenna rounds' incremental routes
source [file join [file dirname [info script]] reserve.tcl]

# Route
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 -save_guide_updates -verbose 1
elapsed detailed_route

# Repair antennas that the detailed routes left
#
# Each round reroutes the nets around the new diodes, so at most three are run.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 64 -save_guide_updates -verbose 1
  incr round
  elapsed "antenna round $round"
}
check_antennas -report_file $reports/5_2_antennas.rpt

write_db $::env(OUTPUT)
elapsed write_db
