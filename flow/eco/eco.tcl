# Electrical ECO on the routed database
#
# Repair on global-route estimates leaves a few nets whose extracted load
# breaks the slow corner's slew or capacitance limit. This stage extracts the
# routed wires, repairs those nets with the extracted parasitics, moves only the
# new and resized cells, reroutes only the nets they touch and repairs the
# antennas that the new wires make.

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

# Extract the routed wires, nominal at every corner as the pattern rules are
proc extract { tag } {
  set spef [file join [file dirname $::env(OUTPUT)] 5_3_eco_$tag.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Find the wires that the detailed router misreads
#
# The router's reader of existing wires misses a turn next to a point with a
# wire extension and then stops on a diagonal segment it made itself
# (DRT-1010), so the wires of such nets are destroyed and routed again from
# their guides.
proc misread_wire { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set run {}
  set restart 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set next_layer [[$decoder getLayer] getName]
      if {$next_layer ne $layer} {
        set run {}
      }
      set layer $next_layer
      set restart 1
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    set extended [expr {$op == $odb::dbWireDecoder_POINT_EXT}]
    if {$restart} {
      set restart 0
      if {[llength $run] && [lrange [lindex $run end] 0 1] eq [list $x $y]} {
        continue
      }
      set run {}
    }
    lappend run [list $x $y $extended]
    if {[llength $run] >= 3} {
      lassign [lindex $run end-2] ax ay aext
      lassign [lindex $run end-1] bx by bext
      if {($ax == $bx) != ($bx == $x) && ($aext || $bext || $extended)} {
        return 1
      }
    }
  }
}

proc clear_misread_wires { } {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial] && [misread_wire $wire]} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets cleared for the router to lay again"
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

extract before
set before [violations $reports/5_3_drv_before.rpt]
write_timing_summary $reports/5_3_before.rpt eco-before
puts "eco: violations before repair: $before"

# Note the cells and their masters before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set changed_nets {}
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
  global_route -start_incremental

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

  # Lock every cell but the new and resized ones, so that legalization moves
  # only those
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

  # Reroute every net on a new or resized cell
  set seen [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lappend changed_nets $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: [llength $touched] new or resized cells, [llength $changed_nets] nets to reroute"
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
  elapsed repair_design

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  clear_misread_wires
  detailed_route -output_drc $reports/5_3_route_drc.rpt \
    -droute_end_iter 64 -save_guide_updates -verbose 1
  elapsed detailed_route

  # Repair antennas on the new wires, at most three rounds
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    clear_misread_wires
    detailed_route -output_drc $reports/5_3_route_drc.rpt \
      -droute_end_iter 64 -save_guide_updates -verbose 1
    incr round
    elapsed "antenna round $round"
  }
}
check_antennas -report_file $reports/5_3_antennas.rpt

# Judge the result on a new extraction
extract after
set after [violations $reports/5_3_drv.rpt]
write_timing_summary $reports/5_3_timing.rpt eco
write_endpoint_slacks $reports/5_3_endpoints.tsv
puts "eco: violations after repair: $after"
puts [read [open $reports/5_3_timing.rpt]]

write_db $::env(OUTPUT)
elapsed write_db
