set build $::env(FPN_BUILD)
set views $build/handoff
read_db $build/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# every cell with its supplies, fillers included, for LVS against the stream
write_verilog -include_pwr_gnd $views/fpn_physical.v

# The floorplan's routing obstructions (the keep-out on every layer, and the strips for global
# routing) leave the block first. On the keep-out they would close TopMetal2, which belongs to
# the chip.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $views/fpn.lef

# the keep-out is the hard placement blockage in the die's northeast corner; the others cover
# the Metal2 legs of the clock trunks
set die [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepout] != 1} {
  error "expected one hard placement blockage in the northeast corner for the keep-out, found [llength $keepout]"
}

# pins on each layer, widened by the layer's pitch so that the chip's router can reach them
set pins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set margin [$layer getPitch]
      dict lappend pins [$layer getName] [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

# Rectangles that cover the die less the holes, in vertical slabs merged where neighbours agree.
proc cover_rects {width height holes} {
  set edges [list 0 $width]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend edges [expr {min(max($x0, 0), $width)}] [expr {min(max($x1, 0), $width)}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open [dict create]
  foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $west && $x1 >= $east} {
        lappend spans [list [expr {max($y0, 0)}] [expr {min($y1, $height)}]]
      }
    }
    set free {}
    set y 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $height} {
      lappend free [list $y $height]
    }
    set next [dict create]
    foreach interval $free {
      dict set next $interval [expr {[dict exists $open $interval] ? [dict get $open $interval] : $west}]
    }
    dict for {interval start} $open {
      if {![dict exists $next $interval]} {
        lappend rects [list $start [lindex $interval 0] $west [lindex $interval 1]]
      }
    }
    set open $next
  }
  dict for {interval start} $open {
    lappend rects [list $start [lindex $interval 0] $width [lindex $interval 1]]
  }
  return $rects
}

# The tool covers the bounding box of every occupied layer, which hides the pins and the
# keep-out. Each of those layers is covered again, inside the die, less both.
set stream [open $views/fpn.lef]
set lef [read $stream]
close $stream
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> written]} {
  error "fpn.lef has no OBS section"
}
set layers [regexp -all -inline {LAYER (\S+) ;} $written]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set obstructions "  OBS\n"
foreach {match layer} $layers {
  set holes $keepout
  if {[dict exists $pins $layer]} {
    lappend holes {*}[dict get $pins $layer]
  }
  append obstructions "    LAYER $layer ;\n"
  foreach rect [cover_rects $width $height $holes] {
    append obstructions "      RECT [join [lmap value $rect {ord::dbu_to_microns $value}]] ;\n"
  }
}
append obstructions "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $lef "\n[string map {\\ \\\\ & \\&} $obstructions]" lef
set stream [open $views/fpn.lef w]
puts -nonewline $stream $lef
close $stream
puts "fpn.lef: obstructions on [llength [lmap {match layer} $layers {set layer}]] layers, keep-out $keepout left open"
