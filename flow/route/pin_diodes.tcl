# Diodes beside the pins of hidden gates
#
# Some gates sit where the level's own antenna checker can't see all of their
# metal: the input gates of an SRAM, about 50 um inside the macro behind wire
# that takes up to 41% of the limit, the gates inside a partition behind its
# inputs, and the gates at the top that a partition output drives, whose
# driver joins the pin only through the partition's own wire. Each such pin
# gets a sg13g2_antennanp beside it, so that the router joins the pin's wire to
# a diffusion on a low layer. A pin keeps a diode already on its net within
# 10 um or put there for it (the diode's property "protects" names the pin).
# Repair that splits a net leaves its diodes on either side, so this runs after
# every step that adds buffers, and again adds only what is missing.
#
# protect_pins returns the number of new diodes, placed at their pins and
# still to be legalized, and leaves their nets in ::pin_diode_nets.

set ::pin_diode_reach 10.0

# The pins that need a diode of their own
proc protected_pins { block } {
  set pins {}
  set sram_pattern RM_IHPSG13_*
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set sram [string match $sram_pattern [$master getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        # An SRAM's or a partition's input
        lappend pins $iterm
      } elseif {!$sram && [$iterm isOutputSignal]} {
        # Each gate that a partition output drives
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$load_master isBlock] && [$load_master getName] ne "sg13g2_antennanp"} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc protect_pins { block } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::pin_diode_reach * $dbu}]
  set added 0
  set kept 0
  set ::pin_diode_nets {}
  foreach iterm [protected_pins $block] {
    set net [$iterm getNet]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    # A diode on the net that was put there for this pin, or lies within reach
    set near 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] getName] ne "sg13g2_antennanp"} {
        continue
      }
      set mark [odb::dbStringProperty_find $other_inst protects]
      if {$mark ne "NULL" && [$mark getValue] eq $pin} {
        set near 1
        break
      }
      lassign [$other getAvgXY] found other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      incr kept
      continue
    }
    set name "hidden_gate_diode_$::pin_diode_serial"
    while {[$block findInst $name] ne "NULL"} {
      incr ::pin_diode_serial
      set name "hidden_gate_diode_$::pin_diode_serial"
    }
    set diode [odb::dbInst_create $block $master $name]
    odb::dbStringProperty_create $diode protects $pin
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend ::pin_diode_nets $net
    incr added
  }
  puts "pin diodes: $added added, $kept pins keep a diode"
  return $added
}

set ::pin_diode_serial 0
