# Not part of the flow: no make target reads this file. It runs as stage 5_8_join (make join),
# after the clock-pin stage, in the flow of commit b7cba2d. Its comments describe
# that commit's floorplan, whose top of band U had no rows.

source flow/setup.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_stage $build/5_7_clock.odb
source flow/layer_rc.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# An SRAM input whose pin faces the rowless top of band U reaches its diodes over 128 um or more.
# The stricter antenna deck counts a diode only from the layer that joins it, and the address
# gates inside u_ob0 carry about 237 of Metal1 and Metal2 inside the macro on their own, so a
# diode joined above Metal2 leaves such a gate over the limit of 220 whatever the route. Each
# SRAM input that holds a mark over 220 in the deck's run on the third ECO round's stream has its
# net routed again on Metal1 and Metal2 alone: every guide above Metal2 becomes a Metal2 guide of
# the same cell, so that the pin, its diodes and its driver meet on Metal2 and the diodes count
# from the first layer. The deck's report is that of the fourth ECO round, whose routes of these
# nets are those of the third round.
set report $build/reports/5_5_eco_antenna_strict.txt
set stream [open $report]
set text [read $stream]
close $stream
if {![regexp -line {^CHECK antenna_strict (PASS|FAIL)} $text]} {
  error "no verdict of antenna_strict in $report"
}
set joined [dict create]
foreach {-> ratio x y} [regexp -all -line -inline {^FAIL \S+ ratio ([\d.]+) at ([\d.]+) ([\d.]+)} $text] {
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set macro $inst
      }
    }
  }
  # a mark on a standard cell is the fourth ECO round's to mend
  if {$macro eq ""} {
    continue
  }
  set pin ""
  set pin_distance 0
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$pin eq "" || abs($pin_x - $px) < $pin_distance} {
        set pin $iterm
        set pin_distance [expr {abs($pin_x - $px)}]
      }
    }
  }
  set net [$pin getNet]
  if {![dict exists $joined [$net getName]]} {
    puts "antenna mark $ratio at $x $y um inside [$macro getName], nearest input [[$pin getMTerm] getName], net [$net getName]"
  }
  dict set joined [$net getName] $net
}

proc box_of {x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  return $box
}
set metal2 [$tech findLayer Metal2]
set out [open $build/reports/5_8_join_nets.txt w]
dict for {name net} $joined {
  if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    error "net $name of an antenna mark is a drawn trunk or a clock net"
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isConnectedToTerm]]
  }
  if {[llength $guides] == 0} {
    error "net $name has no guides"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set lowered 0
  set made_boxes [dict create]
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 at_term
    if {[$layer getRoutingLevel] <= [$metal2 getRoutingLevel]} {
      set made [odb::dbGuide_create $net $layer $via_layer [box_of $x0 $y0 $x1 $y1] 0]
      $made setIsConnectedToTerm $at_term
      dict set made_boxes "[$layer getName] $x0 $y0 $x1 $y1" 1
      continue
    }
    incr lowered
    if {![dict exists $made_boxes "Metal2 $x0 $y0 $x1 $y1"]} {
      odb::dbGuide_create $net $metal2 $metal2 [box_of $x0 $y0 $x1 $y1] 0
      dict set made_boxes "Metal2 $x0 $y0 $x1 $y1" 1
    }
  }
  puts $out "net $name: $lowered guides above Metal2 moved to Metal2"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $out "nets joined on Metal2 [dict size $joined]"
close $out

set drc_report $build/reports/5_8_join_drc.rpt
if {[dict size $joined] > 0} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  puts "detailed route ends with [detailed_route_num_drvs] markers"
}
check_antennas -report_file $build/reports/5_8_join_antennas.txt

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "nets left with no wire: [join $unrouted]"
}

write_db $build/5_8_join.odb
extract_corners 5_8_join
check_ports 5_8_join
report_stage 5_8_join
