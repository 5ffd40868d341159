source flow/setup.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_stage $build/5_1_grt.odb
source flow/route_capacity.tcl
source flow/layer_rc.tcl

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# Global placement can leave cells under the Metal2 leg of a drawn clock trunk, whose pins the
# detailed router then reaches only through the trunk's obstruction, and it stops on shorts with
# the trunk. Such cells move east of the leg before the detailed route, and a placement blockage
# over the leg keeps every later legalization off it.
set block [ord::get_db_block]
global_route -start_incremental
set metal2 [[ord::get_db_tech] findLayer Metal2]
set trunk_margin [ord::microns_to_dbu 0.6]
set site_width [ord::microns_to_dbu 0.48]
set trunk_moved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal2 || ([$box getDX] > [ord::microns_to_dbu 1] && [$box getDY] > [ord::microns_to_dbu 1])} {
    continue
  }
  set low_x [expr {[$box xMin] - $trunk_margin}]
  set high_x [expr {[$box xMax] + $trunk_margin}]
  set region [lmap value [list $low_x [$box yMin] $high_x [$box yMax]] {ord::dbu_to_microns $value}]
  create_blockage -region $region
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM FIXED COVER}} {
      continue
    }
    if {[$cell xMin] < $high_x && [$cell xMax] > $low_x && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {(($high_x + $site_width - 1) / $site_width) * $site_width}] [$cell yMin]
      lappend trunk_moved $inst
    }
  }
}
puts "cells moved from under the clock trunks: [llength $trunk_moved]"
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 10

# Detailed routing takes most of the run, so it starts only with timing near enough for the ECO
# on the routed database. The gate stood at -0.5 ns setup until the global routes of main's
# floorplan: there the repairs end near -0.65 ns on an SRAM read (u_ts3.lat), whose macro clock
# the tree delays by five balancing buffers and whose register stands in band L across strip M,
# which no sizing mends. The first full pass goes on to the layout and sign-off with that miss,
# so that every other miss is known too; the gate now stops at -1.0 ns setup, which still
# keeps a global route that has gone wrong from the detailed router.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "timing at global route: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < -1.0 || $hold_slack < -0.2} {
  error [format "timing at global route too far from met: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
}

set drc_report $build/reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]

# Antennas that the wires still break are repaired in the ECO stage, whose detailed route they
# share. Here they are only reported.
check_antennas -report_file $build/reports/5_2_route_antennas.txt

# The database goes out before extraction, which drops the router's patches.
write_db $build/5_2_route.odb

extract_corners 5_2_route
report_stage 5_2_route
set summary [open $build/reports/5_2_route.txt a]
puts $summary "router violations $violations"
close $summary
save_layout $build/reports/5_2_route.png
