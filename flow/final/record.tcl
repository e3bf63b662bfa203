# Extracted records of the final layout

source [file join [file dirname [info script]] .. floorplan load.tcl]
source [file join [file dirname [info script]] .. report record.tcl]
set ::clock_tree_built 1
read_design_state $::env(INPUT)
set corner $::env(CORNERS)
set reports [file join [file dirname $::env(INPUT)] reports]
file mkdir $reports

# Extract at this corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $::env(RC_SCALE_[string toupper $corner]) -gndc_factor $::env(RC_SCALE_[string toupper $corner])
set spef [file join [file dirname $::env(INPUT)] final_$corner.spef]
write_spef $spef
read_spef $spef
report_parasitic_annotation

# Write the final slack and wire capacitance
write_timing_summary $reports/6_timing_$corner.rpt final
write_endpoint_slacks $reports/6_endpoints_$corner.tsv
if {$corner eq "slow"} {
  write_wire_caps $reports/6_wire_caps.tsv
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/6_setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/6_hold_paths_$corner.rpt
puts [read [open $reports/6_timing_$corner.rpt]]
