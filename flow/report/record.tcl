# Stage records

# Write the setup and hold slack of every endpoint
#
# Each stage writes the same table, so the drift of each endpoint from one stage
# to the next sets that stage's margins.
proc write_endpoint_slacks { path } {
  set out [open $path w]
  puts $out "endpoint\tsetup_ns\thold_ns"
  foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out [format "%s\t%s\t%s" [get_full_name $pin] $setup $hold]
  }
  close $out
  puts "record: endpoint slacks in $path"
}

# Write each signal net's length and wire capacitance at the slow corner
#
# The length is the half perimeter of the net's pins, the same measure at every
# stage, so estimates and extraction can be set side by side net by net.
proc write_wire_caps { path } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "net\thpwl_um\tpins\twire_ff"
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getAvgXY] ne "0"} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      continue
    }
    set wire [expr {[$sta_net wire_capacitance [sta::find_scene slow] max] * 1e15}]
    puts $out [format "%s\t%.2f\t%d\t%.3f" [$net getName] $hpwl [llength $xs] $wire]
  }
  close $out
  puts "record: wire capacitance in $path"
}

# Write the slack summary of a stage
proc write_timing_summary { path stage } {
  set out [open $path w]
  foreach corner {slow fast} {
    if {[lsearch $::env(CORNERS) $corner] < 0} {
      continue
    }
    set scene [sta::find_scene $corner]
    puts $out [format "%s %s setup %.3f hold %.3f tns %.3f" $stage $corner \
                 [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
                 [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
                 [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  }
  close $out
}
