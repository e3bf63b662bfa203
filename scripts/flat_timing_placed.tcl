# Placed views for a trial flat run

# Read the placed database
#
# Run it in openroad with INPUT (a placed .odb), OUT and TECH_DIR set. It writes
# OUT/layout/final.v and OUT/parasitics/CORNER.spef in the layout of the sign-off
# folders, so that flat_timing.sh can read them before a routed run exists.
set_thread_count 4
source $::env(TECH_DIR)/tech.tcl
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set liberty_$corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT)
set design [[ord::get_db_block] getName]
puts "placed: $design from $::env(INPUT)"

# Apply the RC table of both corners
set table [open $::env(TECH_DIR)/rc.tcl]
foreach line [split [read $table] "\n"] {
  if {[regexp -- {-corner (\S+)} $line -> corner] && $corner in $corners} {
    eval $line
  }
}
close $table

# Write the netlist
file mkdir $::env(OUT)/layout $::env(OUT)/parasitics
write_verilog $::env(OUT)/layout/final.v
puts "placed: wrote $::env(OUT)/layout/final.v"

# Write the estimated parasitics of each corner
#
# The resizer names its files base_CORNER.spef. Each one gets a first comment
# line that flat_timing.tcl reads, so that an estimate is never taken for an
# extraction.
estimate_parasitics -placement -spef_file $::env(OUT)/parasitics/estimate.spef
foreach corner $corners {
  set estimate $::env(OUT)/parasitics/estimate_$corner.spef
  set source [open $estimate]
  set target [open $::env(OUT)/parasitics/$corner.spef w]
  puts $target "// estimated parasitics from placement, $design"
  fcopy $source $target
  close $source
  close $target
  file delete $estimate
  puts "placed: wrote $::env(OUT)/parasitics/$corner.spef (estimate)"
}
