source flow/setup.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_stage $build/4_1_cts.odb
source flow/strip_sides.tcl
source flow/layer_rc.tcl

# The macro LEF blocks Metal1 and Metal3 over the whole macro, but Metal2 and Metal4 only in
# part, and leaves the Metal4 supply pins open. The router then wired over the strips on Metal4
# and Metal5 and shorted those pins (4,800 of the first pass's 24,000 markers). So Metal2 to
# Metal5 are blocked over every macro, as the floorplan intends, except for 2 um along the pin
# edge, and only TopMetal1 crosses a strip.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_edge [ord::microns_to_dbu 2]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set south [$box yMin]
  set north [$box yMax]
  if {[$inst getOrient] eq "R0"} {
    set south [expr {$south + $pin_edge}]
  } else {
    set north [expr {$north - $pin_edge}]
  }
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $south [$box xMax] $north
  }
}

# A TopMetal1 wire needs 3.28 um, its minimum width and spacing, while the tracks of the
# floorplan stand 2.28 um apart. The global router counted every one of them, and the detailed
# router was left with about 170 TopMetal1 shorts over strip M that no iteration removed. The
# tracks are laid again at 3.28 um, and since they now hold as many wires as they count, the
# common 15% adjustment is dropped for TopMetal1.
set top_metal [$tech findLayer TopMetal1]
odb::dbTrackGrid_destroy [$block findTrackGrid $top_metal]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_global_routing_layer_adjustment TopMetal1 0

# A VDD trunk stands 2 um from its VSS trunk, and a track that falls in that gap counted for the
# global router, which took it across strip M in route-14 (net _32871_ at x = 828.2 um, between
# the trunks at 806.64 to 827.64 and 829.64 to 850.64 um). No TopMetal1 wire fits there, so the
# detailed router laid that net on Metal4 through the macro obstructions instead, with 17 markers.
# Every gap between supply wires narrower than a wire and its two spacings is blocked.
set supply_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
        lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set narrow_gap [expr {3 * [$top_metal getWidth]}]
set gaps 0
foreach west $supply_boxes {
  lassign $west west_x1 west_y1 west_x2 west_y2
  foreach east $supply_boxes {
    lassign $east east_x1 east_y1 east_x2 east_y2
    set gap [expr {$east_x1 - $west_x2}]
    set low [expr {max($west_y1, $east_y1)}]
    set high [expr {min($west_y2, $east_y2)}]
    if {$gap > 0 && $gap < $narrow_gap && $high > $low} {
      odb::dbObstruction_create $block $top_metal $west_x2 $low $east_x1 $high
      incr gaps
    }
  }
}
puts "narrow gaps between TopMetal1 supply wires blocked: $gaps"

# Each gate that an SRAM drives, and each SRAM input whose net the repairs changed, gets a diode
# beside it before the first route (macro_diodes.tcl).
source flow/macro_diodes.tcl
add_macro_diodes 5_1_grt
global_connect
detailed_placement

# The router could not clear the last edges at the ends of strip M. With Metal2 at the 0.65
# reserve of placement, route-5a stopped after 67 iterations with 82 grid edges over capacity, 41
# of them at the west edge of the west end channel; with 0.5 the same
# placement stopped after 68 iterations with 14 edges, each one or two wires over, all at the
# corners of the end channels (the accumulator bus from the lanes to the merge unit at the east
# end, the ingress data at the west end). Metal2 keeps 0.5 of reserve from here on, and the
# detailed router, which counts real tracks rather than grid edges, is left the few edges that
# remain; its violation count in the routing report is the measure. A result with more than 40
# edges over capacity is congestion rather than a few corners: the router then stops, and the
# congested result is written apart with its picture, so that detailed routing never starts
# from it.
source flow/route_capacity.tcl
set overflow_limit 40
set congestion $build/reports/5_1_grt_congestion.rpt
file delete $congestion
global_route -congestion_iterations 100 -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set stream [open $congestion]
  foreach {-> edge_overflow} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
    incr overflow $edge_overflow
  }
  close $stream
}
set summary [open $build/reports/5_1_grt_overflow.txt w]
puts $summary "grid edge overflow after the first global route: $overflow (limit $overflow_limit)"
close $summary
if {$overflow > 0} {
  write_db $build/5_1_grt_congested.odb
  save_layout $build/reports/5_1_grt_congestion.png "Routing Congestion"
}
if {$overflow > $overflow_limit} {
  error "global route overflows on $overflow grid edges, over the limit of $overflow_limit, see $congestion"
}

# Routed clock nets move the macro clocks and the port budgets, so timing is repaired again on
# the global routes, in two rounds. Each round is legalized and its moved cells are routed
# again. The first round's legalization and the antenna diodes cost the SRAM data pins up to
# 0.4 ns of hold, which the second round wins back. Repair buffers that land in a strip's gaps,
# which have no rows, move up to 200 um to the nearest band.
#
# The detailed routes of run route-12 lost 0.6 ns against this stage, on the act registers of the
# operand stage. Their paths run through chains of sg13g2_a22oi_1, the weakest gate with no larger
# size, each driving a long wire: u_operand_stage.act[104] by _47637_ across strip M, 0.156 pF and
# 2.05 ns of slew at the slow corner on the global routes, 0.202 pF and 2.62 ns (over the
# Liberty's 2.507 ns) on the detailed ones, which made its delay 1.62 ns become 2.03 ns. Met here
# at +0.237 ns, the path went to -0.723 ns. So the design repair keeps the margins that placement
# keeps (40% of the slew limit, 20% of the capacitance), which buffers such wires, and setup is
# repaired to 0.1 ns above zero, as after the clock tree. On route-12's tree database (run
# route-13a) the stage then ends with 4 gate outputs (Y pins) over 1.5 ns of slew at the slow
# corner against 112, and that path at +0.837 ns.
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 20
foreach round {first second} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  global_route -start_incremental
  keep_buffers_off_strip 5_1_grt_$round
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  # A margin of 10% left 49 nets over the ratio on the detailed routes. Each antenna iteration
  # routes its nets again, and while edges stay over capacity every such route goes back over
  # the whole congested region: in route-6, with 14 edges left, the repair was still routing
  # after 2 hours 10 minutes. With edges left over capacity the antennas are therefore left to the ECO
  # stage, which repairs them on the detailed routes.
  if {$round eq "first" && $overflow == 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  } elseif {$round eq "first"} {
    puts "antenna repair left to the ECO stage, since $overflow grid edges are over capacity"
  }
}

# The second round's legalization and routes still left one macro's byte-mask pins 0.245 ns
# short of hold at the slow corner, which a last hold pass mends with one buffer.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -verbose
# the repairs' buffers in front of SRAM inputs, and behind SRAM outputs, take diodes too
add_macro_diodes 5_1_grt_repair
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 10
check_placement -verbose
if {[report_macro_diodes 5_1_grt] > 0} {
  error "SRAM gate pins with no diode on their net, see $build/reports/5_1_grt_macro_diodes.txt"
}
check_antennas -report_file $build/reports/5_1_grt_antennas.txt

# The trunks are drawn last, since the antenna repair stops (ANT-0008) on a design in which only
# they are routed.
source flow/clock_trunks.tcl
draw_clock_trunks 5_1_grt

write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_stage 5_1_grt
save_layout $build/reports/5_1_grt_congestion.png "Routing Congestion"
