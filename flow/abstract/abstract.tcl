# Partition abstract

source [file join [file dirname [info script]] .. floorplan load.tcl]
read_design_state $::env(INPUT)
set corner $::env(CORNERS)
set views $::env(VIEWS)

# Time the placed partition with ideal clocks
#
# write_timing_model adds the clock's source latency to every arc, so it is
# cleared here. The SDC has no driving cell for the same reason.
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ic_regen_$corner -cell_name ic_regen $views/ic_regen_$corner.lib
puts "abstract: $views/ic_regen_$corner.lib"

# Write the LEF once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ic_regen.lef
  puts "abstract: $views/ic_regen.lef"
}
