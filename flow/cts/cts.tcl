# Clock tree synthesis

source [file join [file dirname [info script]] .. floorplan load.tcl]
source [file join [file dirname [info script]] .. report record.tcl]
read_design_state $::env(INPUT)
set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports
set start [clock seconds]

proc elapsed { step } {
  puts [format "time: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

# Build the trees with the production clock cells
#
# Liberty's fanout limit of 8 binds clock nets too, so each leaf buffer takes
# at most eight sinks. The tree builder puts the clock gates and SRAMs on a
# tree of their own, whose stock clusters span up to 1.5 mm here, so those are
# held to a diameter of their own as well.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets
elapsed clock_tree_synthesis

# Buffer each clock port at its pin
#
# The tree's root stands at the centre of its sinks, so without a buffer the
# port's driver sees the whole wire from the pin edge. The tree builder skips
# a net that already has a clock buffer, so this follows it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property [get_property $clock sources] full_name]] {
    set name [get_full_name $port]
    set box [[$block findBTerm $name] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell $clock_root_buffer -net $name -location [list $x $y] \
      -buffer_name ${name}_port_buffer -net_name ${name}_port
    puts "cts: $name buffered at ($x, $y)"
  }
}

# Split clock nets over the fanout limit
#
# The tree builder gives a gated branch of a few dozen sinks no clustering, so
# its root buffer can drive 30 sinks. Such loads are split into groups of eight
# by position, each behind a buffer at the group's centre.
set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch [concat $clock_buffers $clock_gate_cell] $master] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend loads [list $x $y "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first $::env(CTS_CLUSTER_SIZE)} {
      set members [lrange $loads $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]]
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
      set name "[$net getName]_split$group"
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name $name
      incr group
    }
    incr split
    puts "cts: [$net getName] split into $group groups of its [llength $loads] sinks"
  }
}

# Legalize the tree buffers
detailed_placement
elapsed detailed_placement

# Time with propagated clocks
#
# The port budgets count from the mean clock arrival, which the SDC reads from
# the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/4_clock_skew.rpt
write_timing_summary $reports/4_before_repair.rpt cts-before-repair

# Repair setup, then hold with the delay cells
#
# Sign-off's extraction at the slow corner puts about a fifth more load on long
# nets than the estimate, so slew and capacitance keep that margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_pin_swap -max_passes 4
elapsed repair_setup

# Allow the top's hold cells
#
# At the top's 0.18 ns margin hold repair needs more than the resizer's default
# of one buffer for every fifth instance (RSZ-0060 after 4,099 hold cells).
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin [expr {$::env(CTS_HOLD_MARGIN) + $::env(CTS_HOLD_ALLOWANCE)}] -setup_margin 0.0 \
  -max_buffer_percent 50
set_dont_use [get_lib_cells $hold_cells]
elapsed repair_hold

# Legalize and connect the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
elapsed detailed_placement

# Report the stage
estimate_parasitics -placement
write_timing_summary $reports/4_timing.rpt cts
write_endpoint_slacks $reports/4_endpoints.tsv
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/4_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/4_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_drv.rpt
report_clock_skew -digits 3 >> $reports/4_clock_skew.rpt
report_clock_latency -include_internal_latency -digits 3 > $reports/4_clock_latency.rpt
report_design_area
puts [read [open $reports/4_timing.rpt]]
puts [read [open $reports/4_drv.rpt]]

write_db $::env(OUTPUT)
elapsed write_db
