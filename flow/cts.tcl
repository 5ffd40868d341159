source flow/setup.tcl
source flow/stage_report.tcl
read_stage $build/3_2_place.odb

# wire loads fitted to the sign-off extraction of a routed database
source flow/layer_rc.tcl
set block [ord::get_db_block]

# Trees for clk, hclk and tck. The Liberty caps every fanout at 8, clock pins included, so
# leaves are clustered by 8 and the long wires of the tree are buffered every 200 um. Left to
# choose, the tree builder took sg13g2_buf_16 for all of its 2,700 buffers, 124,000 um2 or a
# tenth of the cell area, and the floorplan check failed at 60.4% utilization (run route-8).
# sg13g2_buf_8, the clock driver that the specification assumes at the ports, builds the same
# tree in 66,000 um2 with 0.13 to 0.24 ns more latency after the tree (run route-9b against
# route-9a); sg13g2_buf_4 at the leaves saved 8,000 um2 more for another 0.3 ns (route-9c).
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
repair_timing -hold -hold_margin 0.05 -verbose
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
close $report

estimate_parasitics -placement
report_cts -out_file $build/reports/4_1_cts_tree.txt
report_stage 4_1_cts
