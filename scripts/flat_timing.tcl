# Flat timing across the hierarchy

# Take the session's mode and corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set folder $::env(FLAT_OUT)/$mode/$corner
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED) eq "1"}]
set label "$mode $corner"
if {$estimated} {
  set label "$mode $corner (estimate)"
}
set partitions {u_regen0 u_regen1 u_regen2 u_regen3}
set failures {}
file mkdir $folder

proc say { message } {
  puts "flat: $::label: $message"
}

proc fail { message } {
  lappend ::failures $message
  say "FAIL $message"
}

proc finish { } {
  set result [open $::folder/result.txt w]
  foreach {name value} $::figures {
    puts $result "$name $value"
  }
  puts $result "failures [llength $::failures]"
  close $result
  if {[llength $::failures]} {
    say "FAIL, [llength $::failures] problems"
    exit 1
  }
  say "PASS"
  exit 0
}

proc nanoseconds { seconds } {
  if {$seconds > 1e20 || $seconds < -1e20} {
    return "none"
  }
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Require every input
set figures {}
set top_netlist $::env(FLAT_TOP_NETLIST)
set regen_netlist $::env(FLAT_REGEN_NETLIST)
# Take the corner's SPEF by its role name or by the kit's corner name that
# sign-off gives it (slow_1p08V_125C.spef)
proc corner_spef { folder corner } {
  set named [glob -nocomplain $folder/${corner}_*.spef]
  if {[llength $named] == 1} {
    return [lindex $named 0]
  }
  return $folder/$corner.spef
}
set top_spef [corner_spef $::env(FLAT_TOP_PARASITICS) $corner]
set regen_spef [corner_spef $::env(FLAT_REGEN_PARASITICS) $corner]
set sdc constraints/ic_top.$mode.sdc
set missing 0
foreach file [concat $::env(FLAT_LIBERTY) [list $top_netlist $regen_netlist $top_spef $regen_spef $sdc]] {
  if {![file isfile $file]} {
    fail "missing $file"
    set missing 1
  }
}
if {$missing} {
  finish
}

# Read the cells and both netlists
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_verilog $regen_netlist
read_verilog $top_netlist
link_design ic_top
say "linked ic_top with [llength [get_cells -hierarchical *]] instances"

# Check that each partition copy is its netlist, not a timing view
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "ic_regen"} {
    fail "$instance is not linked to the partition's netlist"
  }
}

# Read the parasitics, the partition's once for each copy
#
# An estimate from placement starts with a comment line, and it is taken only
# when FLAT_ESTIMATED is 1, so that a trial run is never read as an extraction.
# Each file is read once. A second read under -path adds to the first, and a
# second read of the top's file alone drops the partition's part of every net
# that crosses the boundary.
foreach spef [list $top_spef $regen_spef] {
  set stream [open $spef]
  set first [gets $stream]
  close $stream
  if {[string match "// estimated*" $first] && !$estimated} {
    fail "$spef holds estimated parasitics, which need FLAT_ESTIMATED=1"
  }
}
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $regen_spef
}
say "read $top_spef, and $regen_spef under each of $partitions"

# Check the annotation
#
# A driver whose net has no load (an unused SRAM output) gets no parasitics
# and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  }
  # An output pin on no net has no loads, and sta names its net NULL
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
    if {$unannotated <= 10} {
      say "no parasitics on the net of $name"
    }
  }
}
say "parasitics: $unannotated drivers with loads unannotated or partly annotated, $unloaded without loads"
lappend figures unannotated_drivers $unannotated
if {$unannotated > 0} {
  fail "$unannotated drivers with loads lack parasitics"
}

# Read the mode's constraints
#
# A trial on a placed netlist has no clock tree, so its clocks stay ideal.
if {!$estimated} {
  set ::clock_tree_built 1
}
read_sdc $sdc
say "read $sdc"

# Check that the constraints name only ports and leaf pins
write_sdc -no_timestamp $folder/constraints.sdc
set stream [open $folder/constraints.sdc]
set constraints [read $stream]
close $stream
set named 0
foreach {match kind names} [regexp -all -inline {\[get_(pins|cells|nets)\s+(\{[^\}]*\}|[^\s\[\]\{\}]+)\]} $constraints] {
  foreach name [string trim $names "{}"] {
    incr named
    if {$kind eq "nets"} {
      fail "the constraints name net $name"
      continue
    }
    set object [get_$kind -quiet $name]
    if {$object eq "" || [get_property $object is_hierarchical]} {
      fail "the constraints name $name, which is no leaf $kind"
    }
  }
}
say "constraints name $named pins and cells, each checked to be a leaf"

# Apply the partition's own exceptions to each copy
#
# The top's constraints cannot name cells inside a hardened block, so the
# partition's crossing bounds are taken from its own file, line by line, and
# applied under each instance. Only its exceptions that start from its own
# cells are taken. Those on its ports are the top's to set.
set stream [open constraints/ic_regen.sdc]
set command ""
set exceptions {}
foreach line [split [read $stream] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set text [string trim $command]
  set command ""
  if {[regexp {^set\s+\w+\s+\[get_cells\s} $text]
      || ([regexp {^set_(max_delay|false_path|multicycle_path)\s} $text] && [regexp {\s-from\s+\$\w+} $text])} {
    lappend exceptions $text
  }
}
close $stream
foreach instance $partitions {
  current_instance $instance
  foreach exception $exceptions {
    eval $exception
  }
  sta::redirect_string_begin
  current_instance
  sta::redirect_string_end
}
say "applied [llength $exceptions] lines of the partition's exceptions under each copy"

# Apply derates and clocks
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {!$estimated} {
  set_propagated_clock [all_clocks]
}

# Report the worst slack of the whole block
set report $folder/timing.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
lappend figures setup_ns [nanoseconds $setup] hold_ns [nanoseconds $hold]
set slacks [list setup_ns $setup hold_ns $hold]
say "worst setup slack [nanoseconds $setup] ns, worst hold slack [nanoseconds $hold] ns"
sta::redirect_file_begin $report
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout}
sta::redirect_file_end

# Report the worst paths across each partition's boundary
set into [get_pins -filter "direction == input" [lmap instance $partitions {string cat $instance/*}]]
set out_of [get_pins -filter "direction == output" [lmap instance $partitions {string cat $instance/*}]]
set worst_paths {}
sta::redirect_file_begin $folder/boundary.rpt
foreach {direction pins} [list into $into out_of $out_of] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 10 -sort_by_slack]
    set worst "none"
    if {[llength $ends]} {
      set slack [get_property [lindex $ends 0] slack]
      set worst [format %.3f $slack]
      lappend slacks ${direction}_${check}_ns [expr {$slack * 1e-9}]
      set start [get_full_name [get_property [lindex $ends 0] startpoint]]
      set end [get_full_name [get_property [lindex $ends 0] endpoint]]
      lappend worst_paths "worst $check slack [string map {_ " "} $direction] a partition $worst ns, $start to $end"
    }
    lappend figures ${direction}_${check}_ns $worst
    report_checks -through $pins -path_delay $delay -group_path_count 10 -format end
    report_checks -through $pins -path_delay $delay -format full_clock_expanded
  }
}
sta::redirect_file_end
foreach line $worst_paths {
  say $line
}

# Judge the slack
#
# The figures are rounded to the picosecond, so the judgement takes the
# unrounded slack: -0.0003 ns prints as -0.000 and still fails.
foreach {name value} $slacks {
  if {$value < 1e20 && $value < 0} {
    fail "$name is [format %.4f [expr {$value * 1e9}]]"
  }
}
finish
