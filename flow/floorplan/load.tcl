# Technology and design read

set_thread_count $::env(NUM_THREADS)
source $::env(TECH_DIR)/tech.tcl

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}

# Load only the corners named in CORNERS
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib [concat [set liberty_$corner] $::env(EXTRA_LIBS_[string toupper $corner])] {
    read_liberty -corner $corner $lib
  }
}

# Apply the RC table of the loaded corners
#
# The table sets every corner, and a session that writes one corner's timing
# view has only that one defined.
proc read_rc_table { } {
  set table [open $::env(TECH_DIR)/rc.tcl]
  foreach line [split [read $table] "\n"] {
    if {[regexp -- {-corner (\S+)} $line -> corner] && [lsearch $::env(CORNERS) $corner] >= 0} {
      eval $line
    }
  }
  close $table
}

proc read_design_state { odb } {
  read_db $odb
  read_sdc $::env(SDC_FILE)
  read_rc_table
  source $::env(TECH_DIR)/dont_use.tcl
}
