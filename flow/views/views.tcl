# Partition hand-off views

source [file join [file dirname [info script]] .. floorplan load.tcl]
set ::clock_tree_built 1
read_design_state $::env(INPUT)
set corner $::env(CORNERS)
set views $::env(VIEWS)
set design $::env(DESIGN)

# Extract the routed wires at this corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $::env(RC_SCALE_[string toupper $corner]) -gndc_factor $::env(RC_SCALE_[string toupper $corner])
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_parasitic_annotation

# Write the timing view
#
# write_timing_model adds the clock's source latency to every arc, so it is
# cleared, and the SDC has no driving cell for the same reason. The clock
# network inside the partition stays in the arcs, which is the latency that
# the top's tree must allow for.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

# Write the physical views and netlist once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
  puts "views: $views/$design.lef, $design.v, $design.sdc"
}
