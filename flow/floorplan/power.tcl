# Scan flops and power grid

source [file join [file dirname [info script]] load.tcl]
read_design_state $::env(INPUT)
set block [ord::get_db_block]
set design [$block getName]

# Cut the rows under the macros, and drop the short rows between abutting
# macros, which no strap would reach
cut_rows -row_min_width 20

# Cut the rows that still cross a macro
#
# cut_rows left one row across the full width of soft bank 2, and its Metal1
# rails then touched the SRAM's own Metal1. Any such row is split five sites
# clear of the macro's edges, as cut_rows leaves its own cuts.
proc overlaps { first second } {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && \
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
      set macro_box [$inst getBBox]
      if {![overlaps $row_box $macro_box]} {
        continue
      }
      set site [$row getSite]
      set site_width [$site getWidth]
      set name [$row getName]
      lassign [$row getOrigin] x y
      set orient [$row getOrient]
      set left_sites [expr {([$macro_box xMin] - $x) / $site_width - 5}]
      set right_x [expr {$x + (([$macro_box xMax] - $x + $site_width - 1) / $site_width + 5) * $site_width}]
      set right_sites [expr {([$row_box xMax] - $right_x) / $site_width}]
      odb::dbRow_destroy $row
      if {$left_sites * $site_width >= 20 * [$block getDbUnitsPerMicron]} {
        odb::dbRow_create $block ${name}_left $site $x $y $orient HORIZONTAL $left_sites $site_width
      }
      if {$right_sites * $site_width >= 20 * [$block getDbUnitsPerMicron]} {
        odb::dbRow_create $block ${name}_right $site $right_x $y $orient HORIZONTAL $right_sites $site_width
      }
      puts "power: row $name crossed [$inst getName] and was split"
      set changed 1
      break
    }
    if {$changed} {
      break
    }
  }
}

# Connect cells and SRAMs to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
if {$design eq "ic_top"} {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$design eq "ic_top"} {
  add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
#
# VDD! covers only the 39 um next to the pin edge and VDDARRAY! the rest, so
# the strap pitch keeps at least two VDD straps over the VDD! pins.
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && [lsearch $srams $master] < 0} {
    lappend srams $master
  }
}
if {[llength $srams] > 0} {
  define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -halo 5 -voltage_domains CORE
  add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 4.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# Join the partitions' TopMetal1 supply pins from TopMetal2
if {$design eq "ic_top"} {
  define_pdn_grid -name partition -macro -cells ic_regen -grid_over_boundary -voltage_domains CORE
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

# Check every supply pin
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  exit 1
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
