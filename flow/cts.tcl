source flow/setup.tcl
source flow/stage_report.tcl
read_stage $build/3_2_place.odb
source flow/strip_sides.tcl

# wire loads fitted to the sign-off extraction of a routed database
source flow/layer_rc.tcl
set block [ord::get_db_block]

# Trees for clk, hclk and tck. The Liberty caps every fanout at 8, clock pins included, so
# leaves are clustered by 8 and the long wires of the tree are buffered every 200 um. Left to
# choose, the tree builder took sg13g2_buf_16 for all of its 2,613 buffers, 123,005 um2 or a
# tenth of the cell area, and the floorplan check failed at 60.4% utilization (run route-8).
# sg13g2_buf_8, the clock driver that the specification assumes at the ports, builds the same
# tree in 66,000 um2 with 0.13 to 0.24 ns more latency after the tree (run route-9b against
# route-9a); sg13g2_buf_4 at the leaves saved 8,200 um2 more for another 0.3 ns (route-9c).
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 -repair_clock_nets \
  -apply_ndr none

# The macro Liberty times read data only from A_CLK (B_CLK), so each BIST clock pin must stay
# on the net of its functional clock pin. The tree builder clusters the two pins, 1.5 um
# apart, into different leaves now and then (one or two of the 14 pairs in each trial), so
# such a BIST pin is moved back here. Macro leaves drive at most four pins, so the move keeps
# every fanout within 8.
set macro_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set moved {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach {clock bist_clock} $macro_clock_pins {
    set functional [$inst findITerm $clock]
    set bist [$inst findITerm $bist_clock]
    if {$functional eq "NULL" || $bist eq "NULL"} {
      continue
    }
    if {[$bist getNet] ne [$functional getNet]} {
      $bist disconnect
      $bist connect [$functional getNet]
      lappend moved "[$inst getName]/$bist_clock"
    }
  }
}

# The tile stacks lie in two rows across the core, between the weight stores at the south edge
# and the output buffers at the north, and the global route stage blocks Metal2 to Metal5 over
# every macro, so a route crosses the row only on TopMetal1 or through a channel between the
# stacks. The tree builder places its branch points as if the core were open and puts the
# buffers that land on a macro beside it: in route-9 a branch towards the west edge crossed the
# row three times (clkbuf_4_5_0_clk_regs south of it, clkbuf_5_11_0_clk_regs north,
# clkbuf_7_44__f_clk_regs south again, whose leaves lie on both sides), and the routed detours
# left the ingress registers 0.73 ns after the mean arrival of clk at the slow corner, against
# 0.5 ns. Each tree load whose connection must cross a macro therefore moves to another net of
# its own tree on its own side (a gated clock is a tree of its own): the nearest within 300 um
# whose driver has room under the fanout limit and arrives between 0.25 ns before and 0.1 ns
# after the load does now, and which is not downstream of the load. A buffer left with no load
# is removed. The buffers are legalized first, since the tree builder leaves some on the macros.
detailed_placement
estimate_parasitics -placement
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# whether every path inside the box of two points runs through a macro: the macros that span the
# box from side to side cover it along the other axis
proc covered {low high intervals} {
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$start > $low} {
      return 0
    }
    set low [expr {max($low, $end)}]
    if {$low >= $high} {
      return 1
    }
  }
  return [expr {$low >= $high}]
}
proc crosses_macro {x1 y1 x2 y2} {
  set x_low [expr {min($x1, $x2)}]
  set x_high [expr {max($x1, $x2)}]
  set y_low [expr {min($y1, $y2)}]
  set y_high [expr {max($y1, $y2)}]
  set across_y {}
  set across_x {}
  foreach box $::macro_boxes {
    lassign $box box_x1 box_y1 box_x2 box_y2
    if {$box_y1 >= $y_low && $box_y2 <= $y_high} {
      lappend across_y [list $box_x1 $box_x2]
    }
    if {$box_x1 >= $x_low && $box_x2 <= $x_high} {
      lappend across_x [list $box_y1 $box_y2]
    }
  }
  return [expr {([llength $across_y] > 0 && [covered $x_low $x_high $across_y]) || \
    ([llength $across_x] > 0 && [covered $y_low $y_high $across_x])}]
}

# the tree a net belongs to, which its name carries after the level: clk_regs in
# clknet_leaf_67_clk_regs and clknet_7_44__leaf_clk_regs; a gated clock is a tree of its own
proc tree_name {net} {
  if {[regexp {^clknet_(?:leaf_\d+|\d+(?:_\d+)*(?:__leaf)?)_(.*)$} [$net getName] -> tree]} {
    return $tree
  }
  return ""
}
proc tree_driver {net} {
  if {[tree_name $net] eq "" || [$net getNonDefaultRule] ne "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}
# the nets that a tree buffer drives, directly or through further tree buffers
proc downstream {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[tree_driver $net] eq "NULL" || [lsearch -exact $found $net] >= 0} {
        continue
      }
      lappend found $net
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return $found
}

# A tree buffer that the legalizer took off a macro can land in the band across strip M from
# every one of its loads. Its siblings there are full or arrive too late, so none of its loads
# could move (21 left in run route-16, u_wt0.rdata[42] among them at 272.51 ps of clock slew).
# Such a buffer moves to the centroid of its loads instead, which leaves one crossing, on its
# own input, for the moves below.
lassign [strip_m_span] strip_low strip_high
set strip_margin [ord::microns_to_dbu 10]
set side_moves {}
foreach net [$block getNets] {
  set driver [tree_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] isFixed]} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] driver_x driver_y
  set count 0
  set across 0
  set sum_x 0
  set sum_y 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [[$load getInst] getLocation] load_x load_y
    incr count
    incr sum_x $load_x
    incr sum_y $load_y
    if {![[[$load getInst] getMaster] isBlock] && [crosses_macro $driver_x $driver_y $load_x $load_y]} {
      incr across
    }
  }
  if {$count == 0 || $across < $count} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set side [strip_side $y $strip_low $strip_high]
  if {$side eq "south"} {
    set y [expr {min($y, $strip_low - $strip_margin)}]
  } elseif {$side eq "north"} {
    set y [expr {max($y, $strip_high + $strip_margin)}]
  } else {
    continue
  }
  lappend side_moves [format "%s (%.1f, %.1f) to (%.1f, %.1f), %d loads" [$inst getName] \
    {*}[lmap value [list $driver_x $driver_y $x $y] {ord::dbu_to_microns $value}] $count]
  $inst setLocation $x $y
}

# A leaf buffer can also stand far from loads that all lie on its own side (run route-17's hclk
# leaves drove registers up to 820 um away, up to 196.93 ps of clock slew at typical in its
# sign-off). A tree buffer whose loads all lie more than 250 um from it moves to their centroid.
# The tree builder's dummy loads (clkload, an inverter beside the buffer that balances the
# branch) count for neither, and move with the buffer: in route-17 clkbuf_5_29__f_hclk stayed
# 820 um from its four ahb_hrdata registers because clkload546 stood beside it.
set far [ord::microns_to_dbu 250]
foreach net [$block getNets] {
  set driver [tree_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] isFixed]} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] driver_x driver_y
  set count 0
  set near 0
  set sum_x 0
  set sum_y 0
  set dummies {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[string match clkload* [[$load getInst] getName]]} {
      lappend dummies [$load getInst]
      continue
    }
    lassign [[$load getInst] getLocation] load_x load_y
    incr count
    incr sum_x $load_x
    incr sum_y $load_y
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $far || [[[$load getInst] getMaster] isBlock]} {
      incr near
    }
  }
  if {$count == 0 || $near > 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  if {[strip_side $y $strip_low $strip_high] ne [strip_side $driver_y $strip_low $strip_high]} {
    continue
  }
  lappend side_moves [format "%s (%.1f, %.1f) to (%.1f, %.1f), %d loads far" [$inst getName] \
    {*}[lmap value [list $driver_x $driver_y $x $y] {ord::dbu_to_microns $value}] $count]
  $inst setLocation $x $y
  foreach dummy $dummies {
    $dummy setLocation $x $y
  }
}
estimate_parasitics -placement

set tree_nets {}
foreach net [$block getNets] {
  set driver [tree_driver $net]
  if {$driver ne "NULL"} {
    lappend tree_nets [list $net $driver [pin_arrival $driver] [tree_name $net] \
      {*}[[$driver getInst] getLocation]]
  }
}
set clock_fanout_limit 8
set reach [ord::microns_to_dbu 300]
set crossing_moves {}
set crossings_left {}
foreach entry $tree_nets {
  lassign $entry net driver - tree driver_x driver_y
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$load getInst] getLocation] load_x load_y
    if {![crosses_macro $driver_x $driver_y $load_x $load_y]} {
      continue
    }
    set arrival [pin_arrival $load]
    set below [downstream [$load getInst]]
    set best NULL
    set best_cost 0
    foreach candidate $tree_nets {
      lassign $candidate other - other_arrival other_tree other_x other_y
      if {$other eq $net || $other_tree ne $tree || [$other getITermCount] > $clock_fanout_limit} {
        continue
      }
      if {$other_arrival < $arrival - 0.25 || $other_arrival > $arrival + 0.1} {
        continue
      }
      set distance [expr {abs($other_x - $load_x) + abs($other_y - $load_y)}]
      if {$distance > $reach || [crosses_macro $other_x $other_y $load_x $load_y]} {
        continue
      }
      if {[lsearch -exact $below $other] >= 0} {
        continue
      }
      # 0.1 ns counts as 50 um
      set cost [expr {[ord::dbu_to_microns $distance] + 500 * abs($other_arrival - $arrival)}]
      if {$best eq "NULL" || $cost < $best_cost} {
        set best $other
        set best_cost $cost
      }
    }
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {$best eq "NULL"} {
      lappend crossings_left [list $load $net "$name on [$net getName]"]
      continue
    }
    $load disconnect
    $load connect $best
    lappend crossing_moves "$name from [$net getName] to [$best getName]"
  }
}
# A load still left gets a buffer of its own on its side of the strip, at the centroid of the
# loads left on that net, so that the crossing wire drives one input. A tree buffer left alone
# on its net already is such a buffer, and a second one would only add latency.
set side_master [[ord::get_db] findMaster sg13g2_buf_8]
set side_buffers {}
set left_groups {}
foreach left $crossings_left {
  lassign $left load net
  dict lappend left_groups [$net getName] $load
}
dict for {net_name loads} $left_groups {
  set output [[[lindex $loads 0] getInst] findITerm X]
  if {[llength $loads] == 1 && $output ne "NULL" && [tree_driver [$output getNet]] ne "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  if {[strip_side $y $strip_low $strip_high] eq "south"} {
    set y [expr {min($y, $strip_low - $strip_margin)}]
  } else {
    set y [expr {max($y, $strip_high + $strip_margin)}]
  }
  set buffer [odb::dbInst_create $block $side_master clkbuf_side_[llength $side_buffers]_$net_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set side_net [odb::dbNet_create $block clknet_side_[llength $side_buffers]_$net_name]
  $side_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm X] connect $side_net
  foreach load $loads {
    $load disconnect
    $load connect $side_net
  }
  lappend side_buffers "[$buffer getName] for [llength $loads] loads of $net_name"
}

set removed_buffers {}
set emptied 1
while {$emptied} {
  set emptied 0
  foreach net [$block getNets] {
    set driver [tree_driver $net]
    if {$driver ne "NULL" && [$net getITermCount] == 1} {
      set inst [$driver getInst]
      lappend removed_buffers [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set emptied 1
    }
  }
}
puts "tree buffers moved to their loads' side: [llength $side_moves], tree loads moved off\
  connections across a macro: [llength $crossing_moves], left: [llength $crossings_left], buffered on\
  their side: [llength $side_buffers], buffers removed: [llength $removed_buffers]"

# A tree buffer whose loads reach far drives a long wire with a small cell: in route-18's global
# route a sg13g2_buf_8 leaf drove registers up to 480 um away, at up to 137 ps of clock slew at
# typical by estimate. A tree buffer whose farthest load, dummy loads aside, lies more than
# 200 um from it becomes a sg13g2_buf_16, whose output resistance is half.
set strong_master [[ord::get_db] findMaster sg13g2_buf_16]
set reach_limit [ord::microns_to_dbu 200]
set upsized {}
foreach net [$block getNets] {
  set driver [tree_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_8" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  set farthest 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [string match clkload* [[$load getInst] getName]]} {
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
  }
  if {$farthest > $reach_limit} {
    $inst swapMaster $strong_master
    lappend upsized [format "%s, farthest load %.1f um" [$inst getName] [ord::dbu_to_microns $farthest]]
  }
}
puts "tree buffers made sg13g2_buf_16 for loads over 200 um away: [llength $upsized]"

# Each trunk, the net from a clock port to the first buffers of its tree, is routed at twice
# the minimum width and spacing on every layer.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_name $port]] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunks $net
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $build/1_synth.sdc

# Repair runs with both corners loaded, so hold is fixed at the worse of the two: the fast
# corner for most paths, the slow one at the SRAM data pins, whose hold time is 1 ns there.
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
if {[keep_buffers_off_strip 4_1_cts] > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 0.05 -verbose

# The global route stage draws each trunk to one buffer. The tree builder roots the register
# tree and the macro tree of clk apart, and repair buffered that port net only now and then
# (route-16 had one sg13g2_buf_16 halfway, run route-17 none), so a trunk with more loads gets
# that buffer here, halfway between the port and its loads.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach net $trunks {
  set loads [$net getITerms]
  if {[llength $loads] < 2} {
    continue
  }
  set name [$net getName]
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found port_x port_y
  set load_x 0
  set load_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set load_x [expr {$load_x + $x / [llength $loads]}]
    set load_y [expr {$load_y + $y / [llength $loads]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_trunk_buffer]
  set branch [odb::dbNet_create $block ${name}_trunk_branch]
  $branch setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation [expr {round(($port_x + $load_x) / 2)}] [expr {round($load_y)}]
  $buffer setPlacementStatus PLACED
  puts "trunk $name: [llength $loads] loads moved behind [$buffer getName]"
}

# The global route stage joins each trunk to its first buffer's pin by a via stack and a 3 um
# Metal4 bridge, which a Metal4 supply stripe over the pin leaves no room for (clkbuf_0_tck in
# route-17, under the VSS stripe at x = 730.2 um). Such a buffer moves to the middle of the gap
# beside that stripe.
set margin [ord::microns_to_dbu 4.5]
set stripes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4"} {
        lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net $trunks {
  set buffer [[lindex [$net getITerms] 0] getInst]
  lassign [$buffer getLocation] x y
  set width [[$buffer getMaster] getWidth]
  set beside {}
  foreach stripe $stripes {
    lassign $stripe sx1 sy1 sx2 sy2
    if {$sy1 <= $y && $sy2 >= $y} {
      lappend beside $stripe
    }
  }
  foreach stripe $beside {
    lassign $stripe sx1 sy1 sx2 sy2
    if {$sx1 >= $x + $width + $margin || $sx2 <= $x - $margin} {
      continue
    }
    set next ""
    foreach other $beside {
      if {[lindex $other 0] > $sx2 && ($next eq "" || [lindex $other 0] < $next)} {
        set next [lindex $other 0]
      }
    }
    if {$next eq ""} {
      set next [expr {$sx2 + 2 * $margin + $width}]
    }
    set gap_x [expr {round(($sx2 + $next - $width) / 2.0)}]
    $buffer setLocation $gap_x $y
    puts "trunk [$net getName]: [$buffer getName] moved from x [ord::dbu_to_microns $x] to\
      [ord::dbu_to_microns $gap_x] um, off the Metal4 stripe at [ord::dbu_to_microns $sx1] um"
    break
  }
}
estimate_parasitics -placement

detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb

# trunks with their rule, driver and loads, and the macro clock pins moved
set report [open $build/reports/4_1_cts_trunks.txt w]
foreach net $trunks {
  set rule [$net getNonDefaultRule]
  puts $report "net [$net getName] rule [$rule getName]"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    puts $report [format "  %s/%s %s at %.1f %.1f um" [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
  }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    puts $report [format "  %s width %.2f um spacing %.2f um, minimum %.2f and %.2f um" [$layer getName] \
      [ord::dbu_to_microns [$layer_rule getWidth]] [ord::dbu_to_microns [$layer_rule getSpacing]] \
      [ord::dbu_to_microns [$layer getWidth]] [ord::dbu_to_microns [$layer getSpacing]]]
  }
}
puts $report "bist clock pins moved to their functional clock net: [llength $moved] [join $moved]"
puts $report "tree buffers moved to the side of their loads: [llength $side_moves]"
foreach move $side_moves {
  puts $report "  $move"
}
puts $report "tree loads moved off connections across a macro: [llength $crossing_moves]"
foreach move $crossing_moves {
  puts $report "  $move"
}
puts $report "tree loads left on connections across a macro: [llength $crossings_left]"
foreach left $crossings_left {
  puts $report "  [lindex $left 2]"
}
puts $report "buffers added on their side for the loads left: [llength $side_buffers]"
foreach buffer $side_buffers {
  puts $report "  $buffer"
}
puts $report "tree buffers removed with no load left: [llength $removed_buffers]\
  [join $removed_buffers]"
puts $report "tree buffers made sg13g2_buf_16 for loads over 200 um away: [llength $upsized]"
foreach buffer $upsized {
  puts $report "  $buffer"
}
close $report

estimate_parasitics -placement
report_cts -out_file $build/reports/4_1_cts_tree.txt
report_stage 4_1_cts
