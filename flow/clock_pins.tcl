source flow/setup.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_stage $build/5_6_eco.odb
source flow/route_capacity.tcl
source flow/layer_rc.tcl
set block [ord::get_db_block]

# the antenna repair stops on the drawn trunks unless their wires are of type ROUTED (eco.tcl)
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getWireType] eq "FIXED"} {
    $net setWireType ROUTED
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_6_eco_$corner.spef
}

# Sign-off holds every register and macro clock pin to 150 ps of slew at typical. The tree left
# three read registers of u_ts4.conv on a branch net of clk that runs 1,050 um from band L over
# strip M (route-23: 249.19 ps typical, 300.4 ps slow at rdata[8]). Each clock pin over 0.18 ns at
# slow, which is 150 ps at typical with the 1.2 that these pins show between the corners, gets an
# sg13g2_buf_8 of its own beside it.
set slew_limit 0.18
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list {*}[$inst getLocation] [[$inst getMaster] getName] $nets
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [instance_state $inst]
}
set report [open $build/reports/5_7_clock_pins.txt w]
set buffered 0
global_route -start_incremental
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  incr buffered
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_pin_buffer_$buffered -net_name clock_pin_net_$buffered
  set new_net [[sta::sta_to_db_pin $pin] getNet]
  $new_net setSigType CLOCK
  puts $report [format "%s: %.3f ns at slow on %s, now on %s from %s" [get_full_name $pin] $slew \
    [get_full_name $net] [$new_net getName] [[[$new_net getFirstOutput] getInst] getName]]
}

# the later clocks move hold at the registers' inputs, and setup on their paths
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 0.02 -skip_buffer_removal

# a buffer in front of an SRAM pin leaves the pin's diode on its input net (macro_diodes.tcl)
source flow/macro_diodes.tcl
macro_diodes_follow_pins 5_7_clock

# only new and resized cells move, and every net on them is routed again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [instance_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net isDoNotTouch]} {
    error "the repairs touched the drawn trunk $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 50
puts $report "pins buffered $buffered, nets routed again [dict size $touched]"
close $report

set drc_report $build/reports/5_7_clock_drc.rpt
if {[dict size $touched] > 0} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  }
}
check_antennas -report_file $build/reports/5_7_clock_antennas.txt

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "nets left with no wire: [join $unrouted]"
}

write_db $build/5_7_clock.odb
extract_corners 5_7_clock
check_ports 5_7_clock
report_stage 5_7_clock
