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
source [file join [file dirname [info script]] reserve.tcl]
global_route -start_incremental

# Give far clock sinks a leaf buffer of their own
#
# The tree builder can leave a leaf of a sparse clock spanning over a
# millimetre. On the 52% outline one ring_clk leaf ran 1.6 mm to the ring reset
# synchronizer, whose clock pin saw 229 ps of slew at the typical corner
# against 150 ps. Register clock pins more than CLOCK_LEAF_REACH from their
# net's driver are put behind a buffer at their centre, one buffer for each
# group of sinks within that distance of each other. The tree's own buffers
# are left alone: taken in too, or at a reach of 250 um, the change reached
# dozens of the balanced core tree's nets and cost up to 54 ps of hold.
#
# A buffer before a single load is legalized at once, which needs the
# placer's grid, so the placement is legalized first.
detailed_placement -max_displacement {2500 1000}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_LEAF_REACH) * $dbu}]
set leaves 0
foreach inst [$block getInsts] {
  if {[lsearch $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$iterm getAvgXY] found driver_x driver_y
    set far {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $x $y "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    set group 0
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first_x first_y
      set members {}
      set rest {}
      foreach load $far {
        lassign $load x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
          lappend members $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach member $members {
        lassign $member x y pin
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins $pin]
      }
      set x [expr {double($sum_x) / [llength $members] / $dbu}]
      set y [expr {double($sum_y) / [llength $members] / $dbu}]
      set name "[$net getName]_far$group"
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name $name
      lassign [lindex $members 0] x0 y0 first_pin
      set sink [$block findITerm $first_pin]
      set new_net [$sink getNet]
      if {$new_net eq "NULL" || $new_net eq $net} {
        puts "Error: late repair: no buffer was put before $first_pin"
        exit 1
      }
      $new_net setSigType CLOCK
      puts "late repair: [llength $members] sinks of [$net getName] behind a buffer on [$new_net getName] at ($x, $y)"
      incr group
      incr leaves
    }
  }
}
puts "late repair: $leaves far sink groups buffered"

repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)

# Diodes for hidden gates on the new buffers' nets (flow/route/pin_diodes.tcl)
source [file join [file dirname [info script]] pin_diodes.tcl]
protect_pins $block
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
