# Diodes at near-limit gates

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

# Read the gates that get a diode
#
# The list holds the gates within the antenna margin of a limit, because
# OpenROAD's checker reads a cumulative ratio about 0.5% below the kit deck's,
# and its -ratio_margin applies to partial ratios only, which the kit's metal
# rules don't have. A new diode goes in the row next to each listed pin, and
# the net is routed again, so that the short branch to the pin joins it low.
set targets {}
foreach path $::env(ECO_TARGETS) {
  set list [open $path]
  foreach line [split [read $list] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    set entry [list [lindex $line 0] [lindex $line 1]]
    if {[lsearch -exact $targets $entry] < 0} {
      lappend targets $entry
    }
  }
  close $list
}
puts "eco: [llength $targets] pins"
if {[llength $targets] == 0} {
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

# Open the incremental route with global routing's reserves
source [file join [file dirname [info script]] reserve.tcl]
global_route -start_incremental
elapsed "global route opened"

# Add a diode beside each pin and free its net
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
set serial 0
foreach target $targets {
  lassign $target name pin
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  # A later round finds the names of the earlier rounds' diodes taken
  while {[$block findInst "pin_diode_$serial"] ne "NULL"} {
    incr serial
  }
  set diode [odb::dbInst_create $block $diode_master "pin_diode_$serial"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr count
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
elapsed "global route closed"

# Route the freed nets
detailed_route -output_drc $reports/5_3_route_drc.rpt \
  -droute_end_iter 64 -save_guide_updates -verbose 1
elapsed detailed_route

# Repair antennas on the nets that the router moved
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/5_3_route_drc.rpt \
    -droute_end_iter 64 -save_guide_updates -verbose 1
  incr round
  elapsed "antenna round $round"
}
check_antennas -report_file $reports/5_3_antennas.rpt

write_db $::env(OUTPUT)
elapsed write_db
