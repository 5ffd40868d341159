# Not part of the flow: no make target reads this file. It runs as stage 5_8_lift (make lift),
# after the clock-pin stage, in the flow of commit 97cabb9. Its comments describe
# that commit's floorplan, whose top of band U had no rows.

source flow/setup.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_stage $build/5_7_clock.odb
source flow/layer_rc.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# An SRAM input whose pin faces the rowless top of band U reaches its diodes over 128 um or more,
# and the router may lay that run on Metal2, the pin's own layer, and join the diodes on Metal3.
# The stricter antenna deck then counts the whole Metal2 run on the gate inside the macro before
# any diode joins. Each SRAM input that holds a mark over 220 in the deck's run on the third ECO
# round's stream has the Metal2 runs of its net lifted to Metal4: every Metal2 guide longer than
# two global-route cells becomes a Metal4 guide with Metal2 and Metal3 kept in its end cells, and
# the net is routed again. The gate then sees the pin's stub on Metal2 and Metal3 only, and the
# diodes join on Metal4. The deck's report is that of the fourth ECO round, whose routes of these
# nets are those of the third round.
set report $build/reports/5_5_eco_antenna_strict.txt
set stream [open $report]
set text [read $stream]
close $stream
if {![regexp -line {^CHECK antenna_strict (PASS|FAIL)} $text]} {
  error "no verdict of antenna_strict in $report"
}
set lifted [dict create]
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
  if {![dict exists $lifted [$net getName]]} {
    puts "antenna mark $ratio at $x $y um inside [$macro getName], nearest input [[$pin getMTerm] getName], net [$net getName]"
  }
  dict set lifted [$net getName] $net
}

proc box_of {x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  return $box
}
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set out [open $build/reports/5_8_lift_nets.txt w]
dict for {name net} $lifted {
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
  set cell 0
  foreach guide $guides {
    set cell [expr {max($cell, min([lindex $guide 4] - [lindex $guide 2], [lindex $guide 5] - [lindex $guide 3]))}]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set runs 0
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 at_term
    set long [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$layer ne $metal2 || $long <= 2 * $cell} {
      set made [odb::dbGuide_create $net $layer $via_layer [box_of $x0 $y0 $x1 $y1] 0]
      $made setIsConnectedToTerm $at_term
      continue
    }
    incr runs
    odb::dbGuide_create $net $metal4 $metal4 [box_of $x0 $y0 $x1 $y1] 0
    if {$y1 - $y0 >= $x1 - $x0} {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $cell}]] [list $x0 [expr {$y1 - $cell}] $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 [expr {$x0 + $cell}] $y1] [list [expr {$x1 - $cell}] $y0 $x1 $y1]]
    }
    foreach end $ends {
      odb::dbGuide_create $net $metal2 $metal3 [box_of {*}$end] 0
      odb::dbGuide_create $net $metal3 $metal4 [box_of {*}$end] 0
    }
  }
  puts $out "net $name: $runs Metal2 runs lifted to Metal4"
  if {$runs == 0} {
    error "net $name of an antenna mark has no Metal2 run to lift"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $out "nets lifted [dict size $lifted]"
close $out

set drc_report $build/reports/5_8_lift_drc.rpt
if {[dict size $lifted] > 0} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  puts "detailed route ends with [detailed_route_num_drvs] markers"
}
check_antennas -report_file $build/reports/5_8_lift_antennas.txt

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "nets left with no wire: [join $unrouted]"
}

write_db $build/5_8_lift.odb
extract_corners 5_8_lift
check_ports 5_8_lift
report_stage 5_8_lift
