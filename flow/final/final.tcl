# Filler, final database and netlist

source [file join [file dirname [info script]] .. floorplan load.tcl]
source [file join [file dirname [info script]] .. report record.tcl]
set ::clock_tree_built 1
read_design_state $::env(INPUT)
set block [ord::get_db_block]
set out [file dirname $::env(OUTPUT)]
set reports [file join $out reports]

# Fill the rows
#
# Plain filler only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check the routing
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "Error: [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted > 0} {
  exit 1
}

# Write the layout and netlist
write_db $::env(OUTPUT)
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $out/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_decap_*} $out/final_pg.v
