# Electrical ECO on the extracted routes
#
# Repair on global-route estimates leaves a few nets whose extracted load
# breaks the slow corner's slew or capacitance limit. The routed wires are
# extracted, those nets are repaired on the extracted parasitics, only the new
# and resized cells move, and only the nets on them are routed again. This runs
# in the detailed routing session: a new session would read the routed wires
# back from the database, and the router's reader misplaces segments next to a
# wire extension (DRT-1010 and some 360,000 false shorts on the partition).

# Extract the routed wires at each corner
#
# The pattern rules are nominal, so each corner scales the capacitance by its
# factor from the flow's settings. adjust_rc scales by the ratio to the factor
# it was last given, so each use ends with a factor of 1 again.
define_process_corner -ext_model_index 0 X
proc extract_routes { tag } {
  foreach corner $::env(CORNERS) {
    set spef [file join [file dirname $::env(OUTPUT)] 5_2_eco_${tag}_$corner.spef]
    set scale $::env(RC_SCALE_[string toupper $corner])
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $spef
    adjust_rc -cc_factor 1.0 -gndc_factor 1.0
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# Count the pins over a limit at any corner from the violator report
proc violations { report } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set section $kind
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$section eq ""} {
        puts "Error: a violation outside any section of $report: $line"
        exit 1
      }
      dict incr counts $section
    }
  }
  close $file
  return $counts
}

proc violation_total { counts } {
  return [expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout]}]
}

set block [ord::get_db_block]
set round 0
extract_routes round0
set counts [violations $reports/5_2_drv_before_eco.rpt]
write_timing_summary $reports/5_2_before_eco.rpt eco-before
puts "eco: violations before repair: $counts"

while {[violation_total $counts] > 0 && $round < 2} {
  incr round

  # Note the cells and their masters
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

  # Lock every cell but the new and resized ones around legalization
  set touched {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Clear the wires of every net on a new or resized cell
  set seen [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: round $round, [llength $touched] new or resized cells, [dict size $seen] nets to route again"
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt

  detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 64 -save_guide_updates -verbose 1
  elapsed "eco round $round"

  # Repair antennas on the new wires, at most three rounds
  set antenna_round 0
  while {[check_antennas] && $antenna_round < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/5_2_route_drc.rpt \
      -droute_end_iter 64 -save_guide_updates -verbose 1
    incr antenna_round
    elapsed "eco round $round, antenna round $antenna_round"
  }

  extract_routes round$round
  set counts [violations $reports/5_2_drv.rpt]
  puts "eco: violations after round $round: $counts"
}
violations $reports/5_2_drv.rpt
write_timing_summary $reports/5_2_timing.rpt route
write_endpoint_slacks $reports/5_2_endpoints.tsv
