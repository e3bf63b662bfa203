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

# Protect the partitions' pins
#
# The partition's abstract carries each pin's gate and diffusion areas, but the
# router may join a pin's wire to a driver or diode only on a high layer, which
# leaves the gate behind the pin on a long low-layer wire while it is etched. A
# diode goes beside each partition input and beside each gate that a partition
# drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode { net x y } {
  set name "partition_diode_$::diodes"
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          add_diode $net $x $y
        }
      }
    }
  }
}
if {$diodes > 0} {
  detailed_placement
  global_connect
  puts "grt: $diodes diodes at partition pins"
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
