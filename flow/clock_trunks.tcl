# The router narrows a wire of a non-default rule to the layer's own width near every pin it
# enters, and its pin access to the first buffer of clk and hclk left Metal2 wires of minimum
# width outside the buffer's outline, which every ECO round's fresh route of those nets made
# again (route-9, route-13). Each trunk is therefore drawn here, at its rule's width, from the
# port to the input pin of its first buffer, and fixed, so that the detailed router and the
# ECO's routes leave it alone. The route runs on the port's layer to a leg on the next layer,
# which reaches the row of the pin, and along that row on Metal3. Its long pieces join the pin
# on Metal4, by a short bridge over a stack of double-cut vias, so that no piece longer than
# the bridge is tied to the gate before Metal4 is made. The antenna rule then holds without a
# diode (clk's Metal3 alone, about 270 um2, would be near the 200 times the 1.45 um2 gate that
# Metal3 allows). The buffer and the net are kept from every later repair and placement move,
# and each piece of the route is also an obstruction to the routers, since the detailed router
# reads a fixed wire at the layer's own width.

# a wire at the rule's 0.4 um with its 0.42 um spacing, or a via with its double-cut pads
proc trunk_box_clear {layer x1 y1 x2 y2 net {reach 0.62}} {
  global trunk_shapes
  set margin [ord::microns_to_dbu $reach]
  set low_x [expr {min($x1, $x2) - $margin}]
  set high_x [expr {max($x1, $x2) + $margin}]
  set low_y [expr {min($y1, $y2) - $margin}]
  set high_y [expr {max($y1, $y2) + $margin}]
  foreach shape [dict get $trunk_shapes $layer] {
    lassign $shape owner sx1 sy1 sx2 sy2
    if {$owner ne $net && $sx1 < $high_x && $sx2 > $low_x && $sy1 < $high_y && $sy2 > $low_y} {
      return 0
    }
  }
  return 1
}

proc trunk_grid {value} {
  expr {5 * round($value / 5.0)}
}

proc draw_clock_trunks {report_name} {
  global build trunk_shapes
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

  # supply wires, obstructions and other ports, by layer
  set trunk_shapes [dict create]
  foreach name $layers {
    dict set trunk_shapes $name {}
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shape [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set on [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set on [list [[$box getTechLayer] getName]]
        }
        foreach name $on {
          if {[dict exists $trunk_shapes $name]} {
            dict lappend trunk_shapes $name $shape
          }
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {[dict exists $trunk_shapes $name]} {
      dict lappend trunk_shapes $name [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {[dict exists $trunk_shapes $name] && [$bterm getNet] ne "NULL"} {
          dict lappend trunk_shapes $name [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set report [open $build/reports/${report_name}_clock_trunks.txt w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    # a diode that the antenna repair gave the global route goes, since the drawn route
    # needs none
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        puts $report "$name: diode [[$iterm getInst] getName] removed"
        odb::dbInst_destroy [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "trunk $name drives [llength $loads] pins, and only a trunk to one buffer is drawn"
    }
    set load [lindex $loads 0]
    set buffer [$load getInst]
    set master [$buffer getMaster]

    # widest Metal1 box of the buffer's input pin, in the core's coordinates
    set best ""
    foreach mpin [[$load getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set width [expr {[$geometry xMax] - [$geometry xMin]}]
        if {$best eq "" || $width > [lindex $best 0]} {
          set best [list $width [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }
    }
    lassign $best -> px1 py1 px2 py2
    set cell_width [$master getWidth]
    set cell_height [$master getHeight]
    lassign [$buffer getLocation] origin_x origin_y
    switch [$buffer getOrient] {
      R0 { }
      MX { lassign [list [expr {$cell_height - $py2}] [expr {$cell_height - $py1}]] py1 py2 }
      MY { lassign [list [expr {$cell_width - $px2}] [expr {$cell_width - $px1}]] px1 px2 }
      R180 {
        lassign [list [expr {$cell_width - $px2}] [expr {$cell_width - $px1}]] px1 px2
        lassign [list [expr {$cell_height - $py2}] [expr {$cell_height - $py1}]] py1 py2
      }
      default { error "trunk $name: buffer [$buffer getName] in orientation [$buffer getOrient]" }
    }

    # stack on the pin: first cut 0.145 um inside its west end, which keeps the double cut's
    # Metal1 enclosure on the pin
    set stack_x [trunk_grid [expr {$origin_x + $px1 + [ord::microns_to_dbu 0.145]}]]
    set row_y [trunk_grid [expr {$origin_y + ($py1 + $py2) / 2.0}]]

    # port pin and the side it stands on
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set port_layer [[$pin_box getTechLayer] getName]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] == [$die xMin] || [$pin_box xMax] == [$die xMax]} {
      set port_side [expr {[$pin_box xMin] == [$die xMin] ? "west" : "east"}]
      if {$port_layer ne "Metal3"} {
        error "trunk $name: port on $port_layer at the $port_side edge"
      }
      set leg_layer Metal4
    } else {
      set port_side [expr {[$pin_box yMin] == [$die yMin] ? "south" : "north"}]
      if {$port_layer ne "Metal2"} {
        error "trunk $name: port on $port_layer at the $port_side edge"
      }
      set leg_layer Metal2
    }
    set toward [expr {$port_x < $stack_x ? -1 : 1}]

    # bridge from the stack toward the port, on Metal4, clear of the supply stripes
    set bridge [ord::microns_to_dbu 3.0]
    set bridge_x ""
    foreach direction [list $toward [expr {-$toward}]] {
      set x [expr {$stack_x + $direction * $bridge}]
      if {[trunk_box_clear Metal4 $stack_x $row_y $x $row_y $name]
          && [trunk_box_clear Metal4 $x $row_y $x $row_y $name 1.0]
          && [trunk_box_clear Metal3 $x $row_y $x $row_y $name 1.0]} {
        set bridge_x $x
        break
      }
    }
    if {$bridge_x eq ""} {
      error "trunk $name: no clear Metal4 bridge beside [$buffer getName]"
    }

    # leg from the port's edge to the pin's row
    set step [ord::microns_to_dbu 0.42]
    set leg ""
    if {$leg_layer eq "Metal4"} {
      set direction [expr {$port_side eq "west" ? 1 : -1}]
      for {set offset [ord::microns_to_dbu 5]} {$offset < [ord::microns_to_dbu 100]} {incr offset $step} {
        set x [trunk_grid [expr {$port_x + $direction * $offset}]]
        if {[trunk_box_clear Metal3 $port_x $port_y $x $port_y $name]
            && [trunk_box_clear Metal4 $x $port_y $x $row_y $name]
            && [trunk_box_clear Metal3 $x $port_y $x $port_y $name 1.0]
            && [trunk_box_clear Metal4 $x $port_y $x $port_y $name 1.0]
            && [trunk_box_clear Metal3 $x $row_y $x $row_y $name 1.0]
            && [trunk_box_clear Metal4 $x $row_y $x $row_y $name 1.0]
            && [trunk_box_clear Metal3 $x $row_y $bridge_x $row_y $name]} {
          set leg [list $x $port_y $x $row_y]
          break
        }
      }
    } elseif {[trunk_box_clear Metal2 $port_x $port_y $port_x $row_y $name]
              && [trunk_box_clear Metal2 $port_x $row_y $port_x $row_y $name 1.0]
              && [trunk_box_clear Metal3 $port_x $row_y $port_x $row_y $name 1.0]
              && [trunk_box_clear Metal3 $port_x $row_y $bridge_x $row_y $name]} {
      set leg [list $port_x $port_y $port_x $row_y]
    }
    if {$leg eq ""} {
      error "trunk $name: no clear $leg_layer leg from the port to the row of [$buffer getName]"
    }
    lassign $leg leg_x1 leg_y1 leg_x2 leg_y2

    # the route, as one fixed wire of the trunk rule
    set back [expr {$bridge_x < $stack_x ? "L" : "R"}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer $port_layer] FIXED [$rule getLayerRule [$tech findLayer $port_layer]]
    $encoder addPoint $port_x $port_y
    $encoder addBTerm $bterm
    if {$leg_layer eq "Metal4"} {
      set turn [expr {$leg_x1 > $port_x ? "L" : "R"}]
      $encoder addPoint $leg_x1 $leg_y1
      set junction [$encoder addTechVia [$tech findVia Via3_DC1$turn]]
      $encoder newPath $junction FIXED [$rule getLayerRule [$tech findLayer Metal4]]
      $encoder addPoint $leg_x2 $leg_y2
      set junction [$encoder addTechVia [$tech findVia Via3_DC1$turn]]
    } else {
      set turn [expr {$leg_y2 > $leg_y1 ? "B" : "T"}]
      $encoder addPoint $leg_x2 $leg_y2
      set junction [$encoder addTechVia [$tech findVia Via2_DC1$turn]]
    }
    $encoder newPath $junction FIXED [$rule getLayerRule [$tech findLayer Metal3]]
    $encoder addPoint $bridge_x $row_y
    set junction [$encoder addTechVia [$tech findVia Via3_DC1$back]]
    $encoder newPath $junction FIXED [$rule getLayerRule [$tech findLayer Metal4]]
    $encoder addPoint $stack_x $row_y
    $encoder addTechVia [$tech findVia Via3_DC1L]
    $encoder addTechVia [$tech findVia Via2_DC1L]
    $encoder addTechVia [$tech findVia Via1_DC1L]
    $encoder addITerm $load
    $encoder end

    # the pieces as obstructions at their drawn width
    set half [expr {[[$rule getLayerRule [$tech findLayer Metal3]] getWidth] / 2}]
    set pieces [list \
      [list $port_layer [expr {$port_side eq "west" ? [$pin_box xMax] + $half : [$pin_box xMin] - $half}] $port_y $leg_x1 $leg_y1] \
      [list $leg_layer $leg_x1 $leg_y1 $leg_x2 $leg_y2] \
      [list Metal3 $leg_x2 $leg_y2 $bridge_x $row_y] \
      [list Metal4 $bridge_x $row_y $stack_x $row_y]]
    if {$leg_layer eq "Metal2"} {
      set pieces [lrange $pieces 1 end]
      lset pieces 0 [list Metal2 $port_x [expr {$port_side eq "south" ? [$pin_box yMax] + $half : [$pin_box yMin] - $half}] $leg_x2 $leg_y2]
    }
    foreach piece $pieces {
      lassign $piece layer x1 y1 x2 y2
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
    }

    $net setWireType FIXED
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
    $buffer setPlacementStatus FIRM
    puts $report [format "%s from %s (%.2f, %.2f) %s to %s/%s (%.2f, %.2f): leg on %s at %s, bridge %.2f to %.2f um" \
      $name $port_side [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y] $port_layer \
      [$buffer getName] [[$load getMTerm] getName] [ord::dbu_to_microns $stack_x] [ord::dbu_to_microns $row_y] \
      $leg_layer [lmap value $leg {format %.2f [ord::dbu_to_microns $value]}] \
      [ord::dbu_to_microns $bridge_x] [ord::dbu_to_microns $stack_x]]
  }
  close $report
}
