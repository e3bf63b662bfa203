# Synthesis of one level
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set tech $::env(TECH_DIR)
source $tech/tech.tcl

# Read the kit cells and memories as black boxes
set cell_liberty [lindex $liberty_slow 0]
foreach liberty $liberty_slow {
  read_liberty -lib $liberty
}

# Read the RTL
set slang_args [list --top $top --threads $::env(NUM_THREADS)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang --keep-hierarchy {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Drop parameters from partition instances
# The reader copies a black box's local parameters onto its instances, but the
# hardened partition takes none and its abstract declares none.
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Elaborate each module
synth -top $top -run :fine
opt -fast -full
memory_map
opt -full

# Stop on any latch
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr

# Map to generic gates
techmap
opt -fast

# Name each flop after its own module's register, then flatten
# Naming ahead of flattening keeps the register's path (u_ring_node.cross_req)
# rather than the name of whatever net it drives in the parent. The later
# passes leave enables and resets alone, since rebuilding a flop loses its name.
splitnets
yosys rename -wire t:\$_*DFF*
flatten
opt -purge -nodffe -nosdff
select -assert-none t:\$_DLATCH*

# Map flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_liberty {*}$dont_use_args
opt

# Map logic
# The script maps for delay but leaves out ABC's buffering, because placement
# repairs fanout with real wire loads and counts without those buffers.
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -liberty $cell_liberty {*}$dont_use_args -constr $constraints -script $::env(ABC_SCRIPT)
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge

# Check and write
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
