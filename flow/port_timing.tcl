source flow/setup.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_stage $build/5_7_clock.odb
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
  read_spef -corner $corner $build/5_7_clock_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read (signoff's at_mean_arrival). read_stage reads it before any extraction and
# sign-off after its own, so the earlier stages can count a port's budget from another register
# than sign-off does. The SDC is read again here, on the extracted routes, and the repair sees
# the port paths as sign-off times them.
read_sdc $build/1_synth.sdc
set report [open $build/reports/5_9_ports_repair.txt w]
puts $report [format "before: setup at slow %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]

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
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.02 -skip_buffer_removal
puts $report [format "after repair: setup at slow %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
# a buffer in front of an SRAM pin leaves the pin's diode on its input net (macro_diodes.tcl)
source flow/macro_diodes.tcl
macro_diodes_follow_pins 5_9_ports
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
puts $report "nets routed again [dict size $touched]"
close $report

set drc_report $build/reports/5_9_ports_drc.rpt
if {[dict size $touched] > 0} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  }
}
check_antennas -report_file $build/reports/5_9_ports_antennas.txt

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "nets left with no wire: [join $unrouted]"
}

write_db $build/5_9_ports.odb
extract_corners 5_9_ports
check_ports 5_9_ports
report_stage 5_9_ports
