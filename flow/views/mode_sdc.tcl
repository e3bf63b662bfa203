# Mode constraints for hand-off

source [file join [file dirname [info script]] .. floorplan load.tcl]
set ::clock_tree_built 1
read_db $::env(INPUT)

# Write the mode's constraints out in plain commands
#
# The mode files source the sign-off command's port budget procedures, which a
# receiving team does not have, so the written file is the one handed off.
set mode $::env(MODE)
set design $::env(DESIGN)
read_sdc constraints/$design.$mode.sdc
write_sdc -no_timestamp $::env(VIEWS)/$design.$mode.sdc
puts "views: $::env(VIEWS)/$design.$mode.sdc"
