source flow/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $build/1_synth.v
link_design fpn
read_sdc $build/1_synth.sdc
source $platform_dir/setRC.tcl

# one tie cell for each load, then no abc buffers
set tie_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
foreach tie_pin {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 $tie_library/$tie_pin
}
remove_buffers

# synthesized area
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set lane_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
  if {[string match u_mac_array/* [$inst getName]]} {
    set lane_cell_area [expr {$lane_cell_area + $area}]
  }
}

# Utilization counts cells and macros against the core less the keep-out, a square of one
# eighth of the width, so the free area of a 3:2 core of width w is w * w * (2/3 - 1/64).
set utilization 0.52
set free_share [expr {2.0 / 3 - 1.0 / 64}]
set width [expr {sqrt(($cell_area + $macro_area) / $utilization / $free_share)}]

# strip M: three single-port macros, two gaps and two end channels
set sp_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sp_width [ord::dbu_to_microns [$sp_master getWidth]]
set sp_height [ord::dbu_to_microns [$sp_master getHeight]]
set tp_height [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getHeight]]
set gap 40.0
set min_end_channel 100.0
set strip_width [expr {3 * $sp_width + 2 * $gap + 2 * $min_end_channel}]
set end_channel_target 108.0
set area_width $width
if {$width < $strip_width} {
  set width $strip_width
}

# sites are 0.48 um wide and rows 3.78 um high
set width [expr {ceil($width / 0.48) * 0.48}]
set height [expr {round($width * 2 / 3 / 3.78) * 3.78}]
# The outline is frozen at the one that 52% gave the frozen netlist (run route-9), so that a
# rebuild whose synthesis differs slightly cannot move the floorplan. The figure above stays in
# the report; the check below stops a netlist that no longer fits the frozen outline.
set frozen_width 2756.64
set frozen_height 1837.08
if {abs($width - $frozen_width) > 0.05 * $frozen_width} {
  error [format "the netlist asks for a core %.2f um wide, over 5%% from the frozen %.2f um" \
    $width $frozen_width]
}
set width $frozen_width
set height $frozen_height
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site CoreSite

# the platform's tracks miss the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# bands and strips, south to north
set strip_m_gap 10.0
set band_l_share 0.4
set band_space [expr {$height - 3 * $sp_height - $strip_m_gap - $tp_height}]
set strip_s_top $sp_height
set strip_m_lower [expr {$strip_s_top + round($band_l_share * $band_space)}]
set strip_m_upper [expr {$strip_m_lower + $sp_height + $strip_m_gap}]
set band_u_bottom [expr {$strip_m_upper + $sp_height}]
set strip_n_bottom [expr {$height - $tp_height}]
# About a thousand nets cross strip M between the bands, depending on the placement (1,175 nets
# with pins on both sides in route-12's routed database, a pin of a strip M macro counted on the
# side that it faces), and the global route of route-4 overflowed over the western two macros and in the end channels while the end channels
# were 161.6 um and the gaps 40 um. The end channels keep the plan's 108 um
# and the gaps, between the crossings, take the rest of the width.
set end_channel $end_channel_target
set gap [expr {max($gap, floor(($width - 3 * $sp_width - 2 * $end_channel) / 2 / 0.48) * 0.48)}]
set end_channel [expr {($width - 3 * $sp_width - 2 * $gap) / 2}]
# the keep-out is rounded up to whole sites, so that it is never under an eighth of the width
set keepout [expr {ceil($width / 8 / 0.48) * 0.48}]

proc snap {value} {
  expr {round($value / 0.005) * 0.005}
}

# Macros stand in rows along a strip, west to east, from the x given. Every pin of these
# macros is on the bottom edge of R0, so R0 faces a band to the south and MX one to the north.
proc place_strip {x y orientation units} {
  global block gap
  foreach unit $units {
    set macro ""
    foreach inst [$block getInsts] {
      if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        set macro $inst
      }
    }
    if {$macro eq ""} {
      error "no macro under $unit"
    }
    set bottom $y
    if {$y < 0} {
      set bottom [expr {-$y - [ord::dbu_to_microns [[$macro getMaster] getHeight]]}]
    }
    place_macro -macro_name [$macro getName] -location [list [snap $x] [snap $bottom]] \
      -orientation $orientation -exact
    set x [expr {$x + [ord::dbu_to_microns [[$macro getMaster] getWidth]] + $gap}]
  }
}

# strip N hangs from the north edge (a negative y gives the top)
place_strip 0 -$height R0 {u_ts4.conv u_ob0 u_ob1}
place_strip $end_channel $strip_m_upper MX {u_ts4.lat u_ts3.lat u_ts3.conv}
place_strip $end_channel $strip_m_lower R0 {u_ts5.lat u_ts5.conv u_wt0}
place_strip $end_channel 0 MX {u_wt1 u_wt2 u_wt3}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no strip"
  }
}

# keep-out for the chip's temperature and process monitor, every layer below TopMetal2
set keepout_box [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
create_blockage -region $keepout_box
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {ord::microns_to_dbu $value}]
  }
}

# Rows stop at the macros, and none is left beside strip M (between its halves and in its end
# channels) or in a piece no wider than a gap: the gaps and the 69 um between u_ob1 and the
# keep-out. The channels and gaps of strip M carry only wires, and the grid's Metal4 need not
# reach into the gaps. Global placement does not keep the soft blockages of the channels free:
# in route-4's netlist it put 107 cells of the ingress writer into the west end channel, whose
# wires then overflowed there. A row that reaches into the keep-out ends 2 um west of it, as at
# a macro, so that the top of band U keeps its rows up to the pin edges of strip N and the
# diodes of those macros' inputs stand beside their pins (section Channels and routing of the
# specification).
cut_rows -halo_width_x 2 -halo_width_y 2
set row_halo [ord::microns_to_dbu 2]
set keepout_west [ord::microns_to_dbu [lindex $keepout_box 0]]
set keepout_south [ord::microns_to_dbu [lindex $keepout_box 1]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $keepout_south && [$box xMax] > $keepout_west - $row_halo} {
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set sites [expr {($keepout_west - $row_halo - $row_x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set south [ord::dbu_to_microns [$box yMin]]
  set north [ord::dbu_to_microns [$box yMax]]
  if {($north > $strip_m_lower && $south < $band_u_bottom) ||
      [ord::dbu_to_microns [$box dx]] <= $gap} {
    odb::dbRow_destroy $row
  }
}

# The placer fills channels between macros, and global routing then overflows at their mouths.
# Soft blockages cover every channel and a mouth's depth beyond it. Global placement does not keep
# them free (the channels of strip M have no rows for that reason), so they mark the mouths for
# the later stages only.
set mouth 20.0
set strip_m_top [expr {$band_u_bottom + $mouth}]
set strip_m_base [expr {$strip_m_lower - $mouth}]
set channel_edges [list 0 $end_channel]
for {set i 1} {$i <= 3} {incr i} {
  set east [expr {$end_channel + $i * $sp_width + ($i - 1) * $gap}]
  lappend channel_edges $east [expr {$i < 3 ? $east + $gap : $width}]
}
foreach {west east} $channel_edges {
  create_blockage -region [list $west $strip_m_base $east $strip_m_top] -soft
  create_blockage -region [list $west 0 $east [expr {$strip_s_top + $mouth}]] -soft
}
set x [expr {$sp_width}]
for {set i 0} {$i < 2} {incr i} {
  create_blockage -region [list $x [expr {$strip_n_bottom - $mouth}] [expr {$x + $gap}] $height] -soft
  set x [expr {$x + $gap + [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth]]}]
}

# pins by side and band
set band_u [list $band_u_bottom [expr {$strip_n_bottom}]]
set band_l [list $strip_s_top $strip_m_lower]
set clk_y [snap [expr {$height / 2}]]
place_pin -pin_name clk -layer Metal3 -location [list 0.36 $clk_y] -pin_size {0.72 0.4}
set_io_pin_constraint -pin_names [get_ports {dma_* s_axis_*}] -region left:[join $band_u -]
set_io_pin_constraint -pin_names [get_ports {jtag_* scan_* test_mode tck trst_n}] -region left:[join $band_l -]

# The clock trunk keeps twice the minimum spacing, which a pin at the placer's minimum distance
# breaks, so rst_n stays 20 um below the clock pin.
set_io_pin_constraint -pin_names [get_ports rst_n] -region left:[expr {$strip_m_lower}]-[expr {$clk_y - 20}]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:[expr {$band_u_bottom}]-[expr {$height - $keepout}]

# AHB pins leave through the end channels and gaps of strip S
set ahb_groups [list \
  [get_ports {ahb_haddr* ahb_htrans* ahb_hsel ahb_hwrite ahb_hsize* ahb_hready}] \
  [get_ports ahb_hwdata*] \
  [get_ports ahb_hrdata*] \
  [get_ports {ahb_hreadyout ahb_hresp ahb_irq hclk hresetn}]]
set channel 0
foreach ports $ahb_groups {
  set west [lindex $channel_edges [expr {2 * $channel}]]
  set east [lindex $channel_edges [expr {2 * $channel + 1}]]
  set_io_pin_constraint -pin_names $ports -region bottom:[expr {$west + 2}]-[expr {$east - 2}]
  incr channel
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# outline record
set free_area [expr {$width * $height - $keepout * $keepout}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cell_count $cell_area $macro_area]
puts $report [format "width at 52%% utilization %.1f um, strip M needs %.1f um" $area_width $strip_width]
puts $report [format "core %.2f x %.2f um, keep-out %.2f um, end channels %.1f um, gaps %.1f um" $width $height $keepout $end_channel $gap]
puts $report [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $free_area}]]
puts $report [format "strip S 0-%.2f, band L %.2f-%.2f, strip M %.2f-%.2f, band U %.2f-%.2f, strip N %.2f-%.2f" \
  $strip_s_top $strip_s_top $strip_m_lower $strip_m_lower $band_u_bottom $band_u_bottom $strip_n_bottom \
  $strip_n_bottom $height]
puts $report [format "lane cells %.0f um2" $lane_cell_area]
close $report

write_db $build/2_1_floorplan.odb
