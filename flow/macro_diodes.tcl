# Antenna diodes at the SRAM macros.
#
# OpenROAD's abstract of an SRAM holds no more than the LEF's antenna values of its pins, so
# check_antennas sees neither the metal and gates inside the macro nor that a driver inside it
# joins its output pin only through the macro's own metal. In the stream, a net into an SRAM
# input can therefore break the cumulative ratio while check_antennas passes: with the macro's
# own wire up to 41% of the limit, a route of some 100 um on Metal2 to Metal4 that reaches its
# driver only on a higher layer is enough. Every input of a macro therefore gets an
# sg13g2_antennanp beside it, and so does every gate that a macro output drives, since a new
# route moves such faults from net to net.
#
# A pin counts as protected when a diode on its net stands within macro_diode_reach of it. The
# diode of a macro input stands in the row beyond the pin edge, that of a driven gate on the
# gate's place; the caller legalizes and routes them.

set macro_diode_reach 12.0

proc macro_diode_master {} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "no sg13g2_antennanp in the libraries"
  }
  return $master
}

# Every gate pin that needs a diode: each signal input of a macro, and each cell input on a net
# that a macro output drives. Each entry is {iterm macro_box}, with an empty box for a driven gate.
proc macro_diode_gates {} {
  set block [ord::get_db_block]
  set diode [macro_diode_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend gates [list $iterm $box]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && ![$sink_master isBlock] && $sink_master ne $diode} {
            lappend gates [list $sink {}]
          }
        }
      }
    }
  }
  return $gates
}

# distance from a gate pin to the nearest diode on its net, in DBU, or -1 if the net has none
proc macro_diode_distance {iterm} {
  set diode [macro_diode_master]
  lassign [$iterm getAvgXY] found x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[$inst getMaster] ne $diode} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Adds a diode beside each gate pin that has none within reach, and returns the new diodes.
# Nets that may not be touched (the drawn clock trunks) are named and left alone.
proc add_macro_diodes {tag} {
  set block [ord::get_db_block]
  set diode [macro_diode_master]
  set width [$diode getWidth]
  set height [$diode getHeight]
  set reach [ord::microns_to_dbu $::macro_diode_reach]
  set halo [ord::microns_to_dbu 2]
  set added {}
  set gates [macro_diode_gates]
  foreach gate $gates {
    lassign $gate iterm box
    set net [$iterm getNet]
    set distance [macro_diode_distance $iterm]
    if {$distance >= 0 && $distance <= $reach} {
      continue
    }
    if {[$net isDoNotTouch]} {
      puts "macro diode: [$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is a drawn trunk, left alone"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode_x [expr {$x - $width / 2}]
    if {$box eq ""} {
      set diode_y [expr {$y - $height / 2}]
    } elseif {$y - [$box yMin] < [$box yMax] - $y} {
      set diode_y [expr {[$box yMin] - $halo - $height}]
    } else {
      set diode_y [expr {[$box yMax] + $halo}]
    }
    set inst [odb::dbInst_create $block $diode macro_diode_${tag}_[llength $added]]
    $inst setLocation $diode_x $diode_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend added $inst
  }
  puts "macro diodes at $tag: [llength $gates] gate pins, [llength $added] diodes added"
  return $added
}

# Writes how far each gate pin stands from its nearest diode after legalization, and returns the
# number of pins with no diode on their net.
proc report_macro_diodes {stage} {
  set reach [ord::microns_to_dbu $::macro_diode_reach]
  set gates [macro_diode_gates]
  set far {}
  set bare {}
  set worst 0
  foreach gate $gates {
    set iterm [lindex $gate 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set distance [macro_diode_distance $iterm]
    if {$distance < 0} {
      if {![[$iterm getNet] isDoNotTouch]} {
        lappend bare $name
      }
      continue
    }
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      lappend far [format "%s %.2f um" $name [ord::dbu_to_microns $distance]]
    }
  }
  set stream [open $::build/reports/${stage}_macro_diodes.txt w]
  puts $stream [format "gate pins %d; with no diode on the net %d; diode beyond %.1f um %d; farthest %.2f um" \
    [llength $gates] [llength $bare] $::macro_diode_reach [llength $far] [ord::dbu_to_microns $worst]]
  foreach line $far {
    puts $stream "beyond reach: $line"
  }
  foreach name $bare {
    puts $stream "no diode: $name"
  }
  close $stream
  return [llength $bare]
}
