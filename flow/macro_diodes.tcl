# Antenna diodes at the SRAM macros.
#
# OpenROAD's abstract of an SRAM holds no more than the LEF's antenna values of its pins, so
# check_antennas sees neither the metal and gates inside the macro nor that a driver inside it
# joins its output pin only through the macro's own metal. In the stream, a net into an SRAM
# input can therefore break the cumulative ratio while check_antennas passes: with the macro's
# own wire up to 41% of the limit, some 100 um of route that reaches its driver only on a higher
# layer is enough. Every input of a macro therefore gets an sg13g2_antennanp beside it, and so
# does every gate that a macro output drives, since a new route moves such faults from net to net.
# A pin counts as protected when a diode or a tie cell on its net stands within macro_diode_reach
# of it, or of the nearest row for a macro pin.

set macro_diode_reach 15.0

# a tie cell's output is a drain tied on Metal1, and the flow keeps it within 5 um of its load
proc macro_pin_protector {master} {
  expr {[$master getName] in {sg13g2_antennanp sg13g2_tielo sg13g2_tiehi}}
}

proc macro_diode_master {} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "no sg13g2_antennanp in the libraries"
  }
  return $master
}

# Before global placement the diode of each macro input is fixed in the rows nearest its pin edge,
# in the order of the pins along it, since a legalizer that meets a pin edge already crowded with
# cells pushed them 20 to 30 um aside. Where the pin edge faces no rows, as below strip N, the
# nearest row serves.
proc place_macro_input_diodes {tag} {
  set block [ord::get_db_block]
  set diode [macro_diode_master]
  set width [$diode getWidth]
  set added {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
        continue
      }
      # the tree builder's latency balancing stops on a diode among its sinks, so the clock
      # pins take theirs at the global route stage
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [macro_pin_protector [[$other getInst] getMaster]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y $iterm]
    }
    set next_free [dict create]
    set rows [macro_side_rows $inst]
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin x y iterm
      set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
      set target [expr {$x - $width / 2}]
      set best {}
      foreach row [dict get $rows [expr {$below ? "below" : "above"}]] {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_x [lindex [$row getOrigin] 0]
        set slot [expr {$row_x + (($target - $row_x + $site / 2) / $site) * $site}]
        set name [$row getName]
        if {[dict exists $next_free $name]} {
          set slot [expr {max($slot, [dict get $next_free $name])}]
        }
        if {$slot < [$row_box xMin] || $slot + $width > [$row_box xMax]} {
          continue
        }
        set row_y [expr {$below ? [$row_box yMax] : [$row_box yMin]}]
        set cost [expr {abs($slot - $target) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $slot]
        }
      }
      if {$best eq ""} {
        error "no row for the diode of [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lassign $best cost row slot
      set diode_inst [odb::dbInst_create $block $diode macro_diode_${tag}_[llength $added]]
      $diode_inst setOrient [$row getOrient]
      $diode_inst setLocation $slot [lindex [$row getOrigin] 1]
      $diode_inst setPlacementStatus LOCKED
      [$diode_inst findITerm A] connect [$iterm getNet]
      dict set next_free [$row getName] [expr {$slot + $width}]
      lappend added $diode_inst
    }
  }
  puts "macro input diodes at $tag: [llength $added] fixed beside their pins"
  return $added
}

# rows within 200 um of each long edge of a macro, by side
proc macro_side_rows {inst} {
  set box [$inst getBBox]
  set depth [ord::microns_to_dbu 200]
  set rows [dict create below {} above {}]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] - $depth || [$row_box xMin] >= [$box xMax] + $depth} {
      continue
    }
    if {[$row_box yMax] <= [$box yMin] && [$row_box yMax] > [$box yMin] - $depth} {
      dict lappend rows below $row
    } elseif {[$row_box yMin] >= [$box yMax] && [$row_box yMin] < [$box yMax] + $depth} {
      dict lappend rows above $row
    }
  }
  return $rows
}

# distance from a macro's edge to the nearest row that overlaps it, by side
proc macro_row_gap {inst} {
  set box [$inst getBBox]
  set gaps [dict create]
  dict for {side rows} [macro_side_rows $inst] {
    set gap ""
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
        continue
      }
      set distance [expr {$side eq "below" ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
    dict set gaps $side [expr {$gap eq "" ? 0 : $gap}]
  }
  return $gaps
}

# Every gate pin that needs a diode: each signal input of a macro, and each cell input on a net
# that a macro output drives. Each entry is {iterm macro_box allowance}: a macro pin is measured
# from the nearest row on its side, and a driven gate has no box and no allowance.
proc macro_diode_gates {} {
  set block [ord::get_db_block]
  set diode [macro_diode_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set gaps [macro_row_gap $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set side [expr {$y - [$box yMin] < [$box yMax] - $y ? "below" : "above"}]
        lappend gates [list $iterm $box [dict get $gaps $side]]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && ![$sink_master isBlock] && $sink_master ne $diode} {
            lappend gates [list $sink {} 0]
          }
        }
      }
    }
  }
  return $gates
}

# distance from a gate pin to the nearest diode or tie cell on its net, in DBU, less the allowance
# across a macro's rowless margin, or -1 if the net has none
proc macro_diode_distance {iterm allowance} {
  lassign [$iterm getAvgXY] found x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![macro_pin_protector [$inst getMaster]]} {
      continue
    }
    set box [$inst getBBox]
    set dy [expr {max(0, abs(([$box yMin] + [$box yMax]) / 2 - $y) - $allowance)}]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + $dy}]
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
  set added {}
  set gates [macro_diode_gates]
  foreach gate $gates {
    lassign $gate iterm box allowance
    set net [$iterm getNet]
    set distance [macro_diode_distance $iterm $allowance]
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
      set diode_y [expr {[$box yMin] - $allowance - $height}]
    } else {
      set diode_y [expr {[$box yMax] + $allowance}]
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
    lassign $gate iterm box allowance
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set distance [macro_diode_distance $iterm $allowance]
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
  puts $stream [format "gate pins %d; with no diode on the net %d; diode beyond %.1f um %d; farthest %.2f um (beyond a macro's rowless margin)" \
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
