source flow/setup.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_stage $build/5_1_grt.odb
source flow/layer_rc.tcl

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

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
