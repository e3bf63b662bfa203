# Nets over a slew or load limit on the extracted layout

source [file join [file dirname [info script]] .. floorplan load.tcl]
set ::clock_tree_built 1
read_design_state $::env(INPUT)

# Extract at the slow corner with the margin on every capacitance
#
# The estimates at global route can miss a long net by half. One hold cell of
# the top, placed at the driver's end of a 1,031 um wire, drove 307 fF in
# sign-off's extraction against the limit of 300 fF.
set scale [expr {$::env(RC_SCALE_SLOW) * (1.0 + $::env(DRV_ECO_MARGIN) / 100.0)}]
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(TARGETS).spef
read_spef $::env(TARGETS).spef
report_check_types -max_slew -max_capacitance -violators > $::env(TARGETS).rpt
puts [read [open $::env(TARGETS).rpt]]

# List each violating net once
set nets {}
set section ""
foreach line [split [read [open $::env(TARGETS).rpt]] "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} {
    continue
  }
  if {$section ne "" && [regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "Error: pin $name in the report is not found"
      exit 1
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
set out [open $::env(TARGETS) w]
foreach net $nets {
  puts $out $net
}
close $out
puts "drv_targets: [llength $nets] nets"
