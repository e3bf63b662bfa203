# Buffers on nets over a slew or load limit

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

# Read the nets that flow/route/drv_targets.tcl found
set nets {}
set list [open $::env(TARGETS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend nets [string trim $line]
  }
}
close $list
puts "drv_eco: [llength $nets] nets"
if {[llength $nets] == 0} {
  write_db $::env(OUTPUT)
  elapsed "write_db, nothing to change"
  exit
}

# Hold every placed cell
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Put a buffer beside each driver
#
# The driver then sees only the short net to the buffer, and the buffer drives
# the long wire.
source [file join [file dirname [info script]] reserve.tcl]
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set count 0
set freed {}
foreach name $nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "Error: $name has no driving cell"
    exit 1
  }
  lassign [$driver getAvgXY] found x y
  set inserted [insert_buffer -buffer_cell $::env(DRV_ECO_BUFFER) -net [get_nets $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name drv_eco_buffer_$count -net_name drv_eco_net_$count]
  set buffer [$block findInst [get_full_name $inserted]]
  if {$buffer eq "NULL"} {
    puts "Error: the buffer on $name was not inserted"
    exit 1
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend freed [$iterm getNet]
    }
  }
  puts "drv_eco: [[$driver getInst] getName] on $name buffered by [$buffer getName]"
  incr count
}

# Diodes for hidden gates on the changed nets (flow/route/pin_diodes.tcl)
source [file join [file dirname [info script]] pin_diodes.tcl]
protect_pins $block
foreach net $::pin_diode_nets {
  if {[lsearch -exact $freed $net] < 0} {
    lappend freed $net
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Free the changed nets and route them
foreach net $freed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt
elapsed "global route closed"
detailed_route -output_drc $reports/5_4_route_drc.rpt \
  -droute_end_iter 64 -save_guide_updates -verbose 1
elapsed detailed_route

# Repair antennas on the nets that the router moved
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/5_4_route_drc.rpt \
    -droute_end_iter 64 -save_guide_updates -verbose 1
  incr round
  elapsed "antenna round $round"
}
check_antennas -report_file $reports/5_4_antennas.rpt

write_db $::env(OUTPUT)
elapsed write_db
