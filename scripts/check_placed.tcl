# Placed design check
#
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal or overlapping placement (macros included) or a supply pin left off
# its net. The log of this session is read by the make rule for the SDC's
# "not found" warnings, because OpenSTA only warns on an unmatched name.

source [file join [file dirname [info script]] .. flow floorplan load.tcl]
read_db $::env(INPUT)
read_rc_table
source $::env(TECH_DIR)/dont_use.tcl
set block [ord::get_db_block]
set failures 0

# Check the constraints of the functional mode
#
# The flow's own SDC leaves scan_en free, so its scan-enable pins are
# unconstrained by intent. The mode's SDC holds the test controls by case
# analysis, as sign-off does.
puts "check: constraints from $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set setup_lines [llength [regexp -all -inline {\n\s+\S} $setup_report]]
puts "check: check_setup lists $setup_lines items"
if {[string trim $setup_report] ne ""} {
  puts [string range $setup_report 0 2000]
  incr failures
}

# Check every placement, macros included
puts "check: placement"
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL placement: $message"
  incr failures
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    puts "check: FAIL unplaced instance [$inst getName]"
    incr failures
  }
}

# Check every supply pin
puts "check: supply pins"
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "check: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
      incr open_supplies
    }
  }
}
puts "check: supply pins without a net: $open_supplies"
if {$open_supplies > 0} {
  incr failures
}

if {$failures > 0} {
  puts "placed check: FAIL ($failures)"
  exit 1
}
puts "placed check: PASS"
