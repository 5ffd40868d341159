source flow/setup.tcl
source flow/scan_chains.tcl
read_stage $build/2_3_pdn.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set keepout [[lindex [$block getObstructions] 0] getBBox]

# lane cells and their area as the placer counts it, with scan flops and padding
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set padding 1
set lanes {}
set lane_area 0
set padded_area 0
foreach inst [$block getInsts] {
  if {[string match u_mac_array/* [$inst getName]]} {
    lappend lanes $inst
    set master [$inst getMaster]
    incr lane_area [expr {[$master getWidth] * [$master getHeight]}]
    incr padded_area [expr {([$master getWidth] + 2 * $padding * $site_width) * [$master getHeight]}]
  }
}

# The lanes sit under the keep-out and reach west under u_ob1, in a rectangle from the top of
# strip M to the keep-out that leaves a strip on the east edge for the egress registers. The
# placer takes a group's region by its bounding box, so the region stays one rectangle, and
# it holds the padded lanes at 57%, under the placer's 60%: a region filled exactly to the
# target left the placer no filler room, and its overflow stalled near 0.6.
set band_u_bottom 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] < [$keepout yMin]} {
    set band_u_bottom [expr {max($band_u_bottom, [$box yMax])}]
  }
}
set egress_strip [ord::microns_to_dbu 30]
set lane_east [expr {[$die xMax] - $egress_strip}]
set region_area [expr {$padded_area / 0.57}]
set lane_west [expr {$lane_east - int($region_area / ([$keepout yMin] - $band_u_bottom) / $site_width) * $site_width}]
set region [odb::dbRegion_create $block lanes]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $lane_west $band_u_bottom $lane_east [$keepout yMin]
set group [odb::dbGroup_create $region lanes]
foreach inst $lanes {
  $group addInst $inst
}

# The egress registers stand at the east edge beside their ports, as the floorplan of the
# specification places them, so that the clock tree reaches them through leaves of their own.
# Left free, the placer pulled 30 of the 64 data registers up to 1,000 um from that edge toward
# the output FIFO, where one of them took its clock 0.75 ns after the mean of the port registers
# against the 0.5 ns allowed (run route-8). Each register that drives an east output port joins a
# group held, for global placement only, to the east strip over the span of the ports, widened
# to hold the padded registers at 40%.
set core [$block getCoreArea]
set egress {}
set egress_area 0
set port_low [$core yMax]
set port_high [$core yMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box xMax] < [$die xMax]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] && [$master isSequential] && [lsearch -exact $egress $inst] < 0} {
      lappend egress $inst
      incr egress_area [expr {([$master getWidth] + 2 * $padding * $site_width) * [$master getHeight]}]
      set port_low [expr {min($port_low, [$pin_box yMin])}]
      set port_high [expr {max($port_high, [$pin_box yMax])}]
    }
  }
}
set egress_west [expr {[$core xMax] - $egress_strip}]
set egress_span [expr {max($port_high - $port_low, int($egress_area / 0.4 / $egress_strip))}]
set egress_low [expr {max([$core yMin], ($port_low + $port_high - $egress_span) / 2)}]
set egress_high [expr {min([$keepout yMin], $egress_low + $egress_span)}]
set egress_region [odb::dbRegion_create $block egress]
$egress_region setRegionType INCLUSIVE
odb::dbBox_create $egress_region $egress_west $egress_low [$core xMax] $egress_high
set egress_group [odb::dbGroup_create $egress_region egress]
foreach inst $egress {
  $egress_group addInst $inst
}

# The placer counts every blockage of the core as fixed area inside a group's region, which
# leaves the lane region with less than none. Blockages stand in as regions with no group for
# this step, which the placer also keeps free, and return afterwards.
set held {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend held $rect [$blockage isSoft]
  odb::dbBox_create [odb::dbRegion_create $block "blockage_[expr {[llength $held] / 2}]"] {*}$rect
  odb::dbBlockage_destroy $blockage
}

# diodes of the SRAM inputs, fixed beside their pins (macro_diodes.tcl)
source flow/macro_diodes.tcl
place_macro_input_diodes 3_1_gpl
global_connect

# routability driven, with the layer adjustments of read_stage; timing is repaired after it
global_placement -routability_driven -density 0.6 -pad_left $padding -pad_right $padding

foreach {rect soft} $held {
  set blockage [odb::dbBlockage_create $block {*}$rect]
  if {$soft} {
    $blockage setSoft
  }
}
foreach stand_in [$block getRegions] {
  if {[string match blockage_* [$stand_in getName]]} {
    odb::dbRegion_destroy $stand_in
  }
}

# the egress registers keep their places from here on without the group
odb::dbGroup_destroy $egress_group
odb::dbRegion_destroy $egress_region

# chains by location: eight on clk, one on hclk
set report [open $build/reports/scan_chains.txt w]
stitch_chains clk 0 8 $report
stitch_chains hclk 8 1 $report
close $report

set report [open $build/reports/lane_region.txt w]
puts $report [format "lanes %d cells, %.0f um2, %.0f um2 padded; region x %.2f to %.2f um, y %.2f to %.2f um" \
  [llength $lanes] [expr {$lane_area / 1e6}] [expr {$padded_area / 1e6}] [ord::dbu_to_microns $lane_west] \
  [ord::dbu_to_microns $lane_east] [ord::dbu_to_microns $band_u_bottom] [ord::dbu_to_microns [$keepout yMin]]]
puts $report [format "egress registers %d, region x %.2f to %.2f um, y %.2f to %.2f um" [llength $egress] \
  [ord::dbu_to_microns $egress_west] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns $egress_low] \
  [ord::dbu_to_microns $egress_high]]
close $report

write_db $build/3_1_gpl.odb
