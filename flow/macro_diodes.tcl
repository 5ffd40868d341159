# Antenna diodes at the SRAM macros.
#
# OpenROAD's abstract of an SRAM holds no more than the LEF's antenna values of its pins, so
# check_antennas sees neither the metal and gates inside the macro nor that a driver inside it
# joins its output pin only through the macro's own metal. In the stream, a net into an SRAM
# input can therefore break the cumulative ratio while check_antennas passes: with the macro's
# own wire up to 41% of the limit, some 100 um of route that reaches its driver only on a higher
# layer is enough. Every input of a macro therefore gets an sg13g2_antennanp beside it, and so
# does every gate that a macro output drives, since a new route moves such faults from net to net.
# A macro pin counts as protected by its own diode (below) or a tie cell on its net, and a gate
# that a macro drives by a diode or a tie cell on its net within macro_diode_reach of it.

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

# The stricter antenna deck counts a diode only from the layer that joins it, and an SRAM gate
# carries the macro's own Metal2 from the Metal2 step on, so a diode protects it at that step only
# if it joins the pin on Metal1 or Metal2. Each macro input's diode therefore stands in the column
# of the pin's Metal2 track, in the nearest row where that column is free of other diodes, so that
# the track runs straight from the pin to the diode's pin A. Pins 0.51 um apart take their diodes
# in turn from the rows nearest the pin edge. The diode is fixed, a property names the pin it
# serves, and it stays on that pin's net whatever a repair puts in front of the pin
# (macro_diodes_follow_pins).
set macro_diode_owner fpn_macro_pin
# 1 where the caller legalizes new cells among locked ones, so that a diode takes only a free slot
set macro_diode_free_only 0
# pin A of sg13g2_antennanp covers these offsets from the cell's west edge in R0 and MX, which
# are the rows' orientations
set macro_diode_track_offsets {0.48 0.96}
# the column is searched in rows up to this far from the pin edge
set macro_diode_column_depth 40.0

# the x of the Metal2 track nearest a pin's centre, in DBU
proc macro_pin_track {iterm} {
  lassign [$iterm getAvgXY] found x y
  set pitch [ord::microns_to_dbu 0.48]
  expr {round(double($x) / $pitch) * $pitch}
}

# The boxes that a new diode may not overlap, by row and 20 um bin: diodes and fixed cells, or
# every placed instance when free_only is set.
proc macro_slot_index {free_only} {
  set bin [ord::microns_to_dbu 20]
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    if {!$free_only && $status ni {LOCKED FIRM COVER}} {
      continue
    }
    macro_slot_take index [$inst getBBox]
  }
  set ::macro_slot_index $index
}

proc macro_slot_take {index_name box} {
  upvar $index_name index
  set bin [ord::microns_to_dbu 20]
  for {set b [expr {[$box xMin] / $bin}]} {$b <= ([$box xMax] - 1) / $bin} {incr b} {
    dict lappend index "[$box yMin] $b" [list [$box xMin] [$box xMax]]
  }
}

# The nearest slot {row x} in the column of a macro pin that no box of the index overlaps, or {}
# if the column has none within macro_diode_column_depth of the pin edge.
proc macro_pin_slot {inst iterm} {
  set diode [macro_diode_master]
  set width [$diode getWidth]
  set bin [ord::microns_to_dbu 20]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
  set track [macro_pin_track $iterm]
  set depth [ord::microns_to_dbu $::macro_diode_column_depth]
  set candidates {}
  foreach row [dict get [macro_side_rows $inst] [expr {$below ? "below" : "above"}]] {
    set row_box [$row getBBox]
    set distance [expr {$below ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}]
    if {$distance <= $depth} {
      lappend candidates [list $distance $row]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set row_box [$row getBBox]
    foreach offset $::macro_diode_track_offsets {
      set slot [expr {$track - [ord::microns_to_dbu $offset]}]
      if {$slot < [$row_box xMin] || $slot + $width > [$row_box xMax]} {
        continue
      }
      set clear 1
      for {set b [expr {$slot / $bin}]} {$clear && $b <= ($slot + $width - 1) / $bin} {incr b} {
        set key "[$row_box yMin] $b"
        if {![dict exists $::macro_slot_index $key]} {
          continue
        }
        foreach span [dict get $::macro_slot_index $key] {
          if {[lindex $span 0] < $slot + $width && [lindex $span 1] > $slot} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        return [list $row $slot]
      }
    }
  }
  return {}
}

# a fixed diode in a slot, named to the pin it serves
proc macro_pin_diode {name row slot iterm} {
  set block [ord::get_db_block]
  set diode_inst [odb::dbInst_create $block [macro_diode_master] $name]
  $diode_inst setOrient [$row getOrient]
  $diode_inst setLocation $slot [lindex [$row getOrigin] 1]
  $diode_inst setPlacementStatus LOCKED
  [$diode_inst findITerm A] connect [$iterm getNet]
  odb::dbStringProperty_create $diode_inst $::macro_diode_owner \
    "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  macro_slot_take ::macro_slot_index [$diode_inst getBBox]
  return $diode_inst
}

# the macro pin that a diode serves, or {} for another diode
proc macro_diode_pin {diode_inst} {
  set property [odb::dbStringProperty_find $diode_inst $::macro_diode_owner]
  if {$property eq "NULL"} {
    return {}
  }
  lassign [$property getValue] macro_name pin_name
  set macro [[ord::get_db_block] findInst $macro_name]
  if {$macro eq "NULL"} {
    error "diode [$diode_inst getName] serves a missing macro $macro_name"
  }
  set iterm [$macro findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "diode [$diode_inst getName] serves a missing pin $macro_name/$pin_name"
  }
  return $iterm
}

# Before global placement each macro input but the clock pins gets its diode in its column.
proc place_macro_input_diodes {tag} {
  set block [ord::get_db_block]
  set added {}
  macro_slot_index 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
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
      if {[macro_pin_tied $iterm]} {
        continue
      }
      lappend pins [list [macro_pin_track $iterm] $iterm]
    }
    foreach pin [lsort -integer -index 0 $pins] {
      set iterm [lindex $pin 1]
      set slot [macro_pin_slot $inst $iterm]
      if {$slot eq ""} {
        error "no free slot in the column of [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend added [macro_pin_diode macro_diode_${tag}_[llength $added] {*}$slot $iterm]
    }
  }
  puts "macro input diodes at $tag: [llength $added] fixed in their pins' columns"
  return $added
}

# A repair that puts a buffer in front of a macro pin can leave the pin's diode on the buffer's
# input net. Each diode that serves a pin goes back to that pin's net. Returns the diodes moved.
proc macro_diodes_follow_pins {tag} {
  set moved {}
  foreach diode_inst [[ord::get_db_block] getInsts] {
    if {[$diode_inst getMaster] ne [macro_diode_master]} {
      continue
    }
    set iterm [macro_diode_pin $diode_inst]
    if {$iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    set pin_a [$diode_inst findITerm A]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] lost its net"
    }
    if {[$pin_a getNet] ne $net} {
      $pin_a disconnect
      $pin_a connect $net
      lappend moved $diode_inst
    }
  }
  puts "macro diodes at $tag: [llength $moved] moved back to their pins' nets"
  return $moved
}

# 1 if a tie cell drives the pin's net
proc macro_pin_tied {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    set master [[$other getInst] getMaster]
    if {[$other isOutputSignal] && [$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

# the diode that serves a macro pin and stands on its net, or {}
proc macro_pin_own_diode {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[$inst getMaster] eq [macro_diode_master] && [macro_diode_pin $inst] eq $iterm} {
      return $inst
    }
  }
  return {}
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
  macro_diodes_follow_pins $tag
  macro_slot_index $::macro_diode_free_only
  set gates [macro_diode_gates]
  foreach gate $gates {
    lassign $gate iterm box allowance
    set net [$iterm getNet]
    if {$box ne "" && ([macro_pin_own_diode $iterm] ne "" || [macro_pin_tied $iterm])} {
      continue
    }
    set distance [macro_diode_distance $iterm $allowance]
    if {$box eq "" && $distance >= 0 && $distance <= $reach} {
      continue
    }
    if {[$net isDoNotTouch]} {
      puts "macro diode: [$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is a drawn trunk, left alone"
      continue
    }
    # a macro pin takes a diode of its own in its column, over movable cells, which the
    # legalizer then moves, or in a free slot where the caller keeps the other cells in place
    if {$box ne ""} {
      set slot [macro_pin_slot [$iterm getInst] $iterm]
      if {$slot ne ""} {
        lappend added [macro_pin_diode macro_diode_${tag}_[llength $added] {*}$slot $iterm]
        continue
      }
      puts "macro diode: no slot in the column of [[$iterm getInst] getName]/[[$iterm getMTerm] getName], left to the legalizer"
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

# Writes, for each macro pin, whether its own diode stands on its net, and for each gate that a
# macro drives how far its nearest diode stands; returns the number of pins with no diode on
# their net.
proc report_macro_diodes {stage} {
  set reach [ord::microns_to_dbu $::macro_diode_reach]
  set gates [macro_diode_gates]
  set far {}
  set bare {}
  set unowned {}
  set own 0
  set worst 0
  foreach gate $gates {
    lassign $gate iterm box allowance
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$box ne ""} {
      set diode_inst [macro_pin_own_diode $iterm]
      if {$diode_inst ne ""} {
        incr own
        continue
      }
      if {[macro_pin_tied $iterm]} {
        continue
      }
    }
    set distance [macro_diode_distance $iterm $allowance]
    if {$distance < 0} {
      if {![[$iterm getNet] isDoNotTouch]} {
        lappend bare $name
      }
      continue
    }
    if {$box ne ""} {
      lappend unowned [format "%s %.2f um" $name [ord::dbu_to_microns $distance]]
      continue
    }
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      lappend far [format "%s %.2f um" $name [ord::dbu_to_microns $distance]]
    }
  }
  set stream [open $::build/reports/${stage}_macro_diodes.txt w]
  puts $stream [format "gate pins %d; macro pins with their own diode in their column %d, with another diode %d; with no diode on the net %d; driven gates with a diode beyond %.1f um %d, farthest %.2f um" \
    [llength $gates] $own [llength $unowned] [llength $bare] $::macro_diode_reach [llength $far] [ord::dbu_to_microns $worst]]
  foreach line $unowned {
    puts $stream "macro pin without its own diode: $line"
  }
  foreach line $far {
    puts $stream "beyond reach: $line"
  }
  foreach name $bare {
    puts $stream "no diode: $name"
  }
  close $stream
  return [llength $bare]
}
