source flow/setup.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
# Each ECO round reads the routed database of the stage before it.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_stage $build/$from.odb
source flow/route_capacity.tcl
source flow/layer_rc.tcl
source flow/strip_sides.tcl
set block [ord::get_db_block]

# The clock trunks that the global route stage drew are nets of fixed wire type. The antenna
# repair builds a wire from the guides of every net whose type is not ROUTED, and on a trunk,
# which has its wire, it stopped (ANT-0016, route-16's first round). Their nets therefore take
# the type ROUTED; their paths stay fixed, which is what the detailed router reads.
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getWireType] eq "FIXED"} {
    $net setWireType ROUTED
  }
}

# a clock pin moves only to a leaf on its own side of strip M
lassign [strip_m_span] strip_low strip_high
proc same_side {y1 y2} {
  global strip_low strip_high
  expr {[strip_side $y1 $strip_low $strip_high] eq [strip_side $y2 $strip_low $strip_high]}
}

# routed parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $build/${from}_$corner.spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# every instance with its place, cell and pin nets, to find what the repairs touch. A pin swap
# keeps place and cell, and route-17's third round left both swapped nets of _58264_ with no wire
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

# Each incremental route reroutes only the nets that changed. While the first global route left
# edges over capacity, every such route went back over them (in route-6's global route stage one
# antenna repair of five iterations took over 90 minutes), and incremental routes here stopped
# after 10 congestion iterations. Since route-11 the first global route leaves none, but its
# first ECO round then ended its incremental route over capacity after 10, and the detailed
# route of the antenna diodes refused the congested guides (DRT-0352). Incremental routes here
# take up to 50, and the first one reports what is left.
# Repairs by sizing first, then hold buffers. Buffer removal stays off, since a removed buffer
# leaves wires that no pin list shows. Rebuffering stopped on a net whose global route the routed
# database no longer holds (RSZ-0074), so setup is repaired by sizing and pin swaps alone, which
# took the first routed database from -1.05 to -0.14 ns in a replay.
global_route -start_incremental

# Registers that the tree left on its upper-level nets see up to 0.76 ns of clock slew on the
# routed wires (route-9). Moving them to leaf nets here took the upper-level net that they left
# off its route: in run route-12b, clknet_7_27__leaf_clk_regs came back from its new route at
# 0.573 pF against 0.390 pF, every leaf below it 0.55 ns later, and the round ended at -1.049 ns
# setup and -0.457 ns hold. Such registers stay where the tree put them.
set clock_fanout_limit 8
set rewired {}

# Sizing cannot mend a register that misses setup on a long wire with nothing left to size, as
# the read registers of u_ts3.lat did in route-8 (-0.130 ns, the data crossing strip M through
# four buffers and the macro clock 0.43 ns behind theirs), while the paths out of them kept over
# 2 ns of slack. Such a register takes a later clock: its clock pin moves to the nearest leaf net
# of clk within 300 um that has room under the fanout limit and arrives late enough to meet setup
# with 0.05 ns to spare, but no later than the slack of the paths out of the register and the hold
# slack at its data pin allow, each less 0.15 ns. The arrivals are the slow corner's, on the
# routed wires; the repairs below then see the new clock.
set skew_reach [ord::microns_to_dbu 300]
set delay_masters [lmap cell {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  [ord::get_db] findMaster $cell
}]
set delay_master [lindex $delay_masters 0]
set late_clock_cells 0
set skew_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk* [$inst getName]]} {
    lappend skew_leaves $inst
  }
}
# the paths are read before any pin moves, since a move drops them from the timer
set late_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set end_pin [get_property $path endpoint]
  if {![get_property $end_pin is_port]} {
    lappend late_ends [get_full_name $end_pin] [get_property $path slack]
  }
}
foreach {end_name end_slack} $late_ends {
  set end_pin [get_pins $end_name]
  set cell [get_cells -of_objects $end_pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  set out_pin [get_pins -quiet [get_full_name $cell]/Q]
  if {$clock_pin eq "" || $out_pin eq "" || [get_full_name $end_pin] ne "[get_full_name $cell]/D"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $clock_pin]
  set old_net [$iterm getNet]
  if {![string match clknet_leaf_* [$old_net getName]]} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set need [expr {0.05 - $end_slack}]
  # The scan data pin's hold, from a chain neighbour close by, is left to the hold repair below,
  # whose delay cells cost the chain nothing at the shift clock.
  set room [expr {min([get_property $out_pin slack_max], [get_property $end_pin slack_min]) - 0.15}]
  if {$room < $need} {
    puts [format "late clock for %s: needs %.3f ns, its other paths allow %.3f ns" [get_full_name $cell] $need $room]
    continue
  }
  set old_leaf_arrival [get_property [get_pins [[[$old_net getFirstOutput] getInst] getName]/X] arrival_max_rise]
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach inst $skew_leaves {
    set leaf_net [[$inst findITerm X] getNet]
    if {$leaf_net eq $old_net || [$leaf_net getITermCount] > $clock_fanout_limit} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    if {![same_side $leaf_y $y]} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > $skew_reach || ($best ne "NULL" && $distance >= $best_distance)} {
      continue
    }
    set shift [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] - $old_leaf_arrival}]
    if {$shift >= $need && $shift <= $room} {
      set best $inst
      set best_distance $distance
      set best_shift $shift
    }
  }
  # With no such leaf, as for u_ts4.lat.rdata[41] in route-10 (0.776 ns needed, the west
  # branches that had clocked it late kept off strip M by the clock tree stage), the register's
  # own clock pin gets delay cells from its leaf, one after another up to four, each the smallest
  # of sg13g2_buf_1, sg13g2_dlygate4sd1_1, 4sd2_1 and 4sd3_1 that is enough, until the arrival is
  # late enough; the timer reads each cell's delay before its wires are routed. sg13g2_buf_1 comes
  # first because route-13's third round found u_ts3.conv.u_collar.bist_stat[6] needing 0.070 ns
  # with room for 0.117 ns, less than the smallest delay gate gives, and left it 2.3 ps short.
  if {$best eq "NULL"} {
    set shift 0.0
    set source_net $old_net
    set cells {}
    while {$shift < $need && [llength $cells] < 4} {
      set before $source_net
      set before_shift $shift
      incr late_clock_cells
      set delay [odb::dbInst_create $block $delay_master late_clock_delay_${to}_$late_clock_cells]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block late_clock_net_${to}_$late_clock_cells]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $source_net
      [$delay findITerm X] connect $delay_net
      $iterm disconnect
      $iterm connect $delay_net
      lappend rewired $source_net $delay_net
      lappend cells [$delay getName]
      set source_net $delay_net
      # the smallest of the three delay cells that is enough, else the largest
      foreach master $delay_masters {
        $delay swapMaster $master
        set shift [expr {[get_property $clock_pin arrival_max_rise] - $arrival}]
        if {$shift >= $need} {
          break
        }
      }
      # a cell that would take the clock past the register's room comes out again
      if {$shift > $room} {
        $iterm disconnect
        $iterm connect $before
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        set rewired [lrange $rewired 0 end-2]
        set cells [lrange $cells 0 end-1]
        set shift $before_shift
        break
      }
    }
    puts [format "late clock for %s: no leaf within 300 um arrives %.3f to %.3f ns later;\
      %d delay cells, %.3f ns later" [get_full_name $cell] $need $room [llength $cells] $shift]
    continue
  }
  set best_net [[$best findITerm X] getNet]
  puts [format "late clock for %s: %s to %s (%.1f um), %.3f ns later, %.3f ns needed" [get_full_name $cell] \
    [$old_net getName] [$best_net getName] [ord::dbu_to_microns $best_distance] $best_shift $need]
  $iterm disconnect
  $iterm connect $best_net
  lappend rewired $old_net $best_net
}
if {$late_clock_cells > 0} {
  global_connect
}

# Drivers over their capacitance or slew limit take the next size of their cell, since rebuffering
# is off on the routed database. A driver with no larger size, a delay cell or a macro pin, gets
# a buffer beside it that takes over the long wire. The limits at both corners are read from the
# checker's report. Its list of violators left out u_ts3.conv.rdata[40]/Q in route-9, which its
# list of the pins nearest their limits shows at 0.301 pF against 0.300 pF and the sign-off
# extraction at 300.5 fF; so that list is read, and pins within 2% of a limit join too.
set check_report $build/reports/${to}_electrical_before.txt
report_check_types -max_capacitance -max_slew -max_count 1000 -digits 4 > $check_report
set stream [open $check_report]
set overloaded {}
set macro_inputs {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+/\S+)\s+([\d.]+)\s+[\d.]+\s+(-?[\d.]+) \((?:VIOLATED|MET)\)} $line -> name limit slack] \
    && $slack < 0.02 * $limit} {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "input" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macro_inputs $name
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    lappend overloaded [get_full_name $pin]
  }
}
close $stream

# An SRAM output has no larger size, and the routes of a later round can still add to its load:
# in route-3b the third round's routes took u_ob0's B_DOUT[16] from within its limit to 68.87 fF
# against 64 fF. Macro outputs over 90% of the limit that their libraries give join the list.
set sram_limit {}
foreach sram $srams {
  foreach library [glob $sram_dir/lib/${sram}_*.lib] {
    set stream [open $library]
    foreach {-> limit} [regexp -all -inline {max_capacitance\s*:\s*([\d.]+)} [read $stream]] {
      if {$sram_limit eq "" || $limit < $sram_limit} {
        set sram_limit $limit
      }
    }
    close $stream
  }
}
if {$sram_limit eq ""} {
  error "no max_capacitance in the SRAM libraries"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 4 [[$iterm getNet] getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: (?:[\d.]+-)?([\d.]+)} $text -> load]} {
      error "no load for [$iterm getName] in: $text"
    }
    if {$load > 0.9 * $sram_limit} {
      puts "[$iterm getName]: [format %.4f $load] pF against [format %.4f $sram_limit] pF"
      lappend overloaded [$iterm getName]
    }
  }
}

# A weak gate that drives a long wire on a failing path, such as the nand3 with 2.4 ns of slew
# on the BIST status path of route-3, is within its limits, and sizing alone cannot mend a cell
# with no larger size. Drivers of over 1 ns of slew on the failing paths join the list.
set slow_report $build/reports/${to}_slow_drivers.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0 \
  -fields {slew cap} -digits 3 > $slow_report
set stream [open $slow_report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+ [v^] (\S+/\S+) \(} $line -> slew name]
      && $slew > 1.0 && [get_property [get_pins $name] direction] eq "output"} {
    lappend overloaded $name
  }
}
close $stream
set overload_buffers 0
foreach name [lsort -unique $overloaded] {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set larger {}
  if {[regexp {^(sg13g2_(?!dlygate)\w+)_(\d+)$} $master -> family size]} {
    foreach candidate [get_lib_cells */${family}_*] {
      set candidate_name [get_name $candidate]
      if {[regexp "^${family}_(\\d+)\$" $candidate_name -> candidate_size] && $candidate_size > $size} {
        lappend larger [list $candidate_size $candidate_name]
      }
    }
  }
  if {[llength $larger] > 0} {
    set next [lindex [lsort -integer -index 0 $larger] 0 1]
    puts "$name: $master to $next"
    replace_cell [get_full_name $cell] $next
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  incr overload_buffers
  puts "$name ($master): buffer at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name overload_buffer_${to}_$overload_buffers -net_name overload_net_${to}_$overload_buffers
}

# An SRAM input allows less slew than the cells do (0.595 ns at slow), and a stronger driver
# at the far end of the wire does not mend it: route-13's second round put an sg13g2_buf_4 beside
# the sg13g2_buf_16 that drove u_ts3.lat.u_macro/A_BIST_ADDR[2], its third round sized that to
# sg13g2_buf_8, and the sign-off still read 0.643 ns there. Such a pin gets a buffer of its own
# beside it instead.
foreach name [lsort -unique $macro_inputs] {
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  incr overload_buffers
  puts "$name (macro input): buffer at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name overload_buffer_${to}_$overload_buffers -net_name overload_net_${to}_$overload_buffers
}

# The touched nets' new routes cost route-3's ECO 0.11 ns against the sizing's own figure, so
# sizing aims 0.1 ns above zero.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -skip_buffering -skip_buffer_removal \
  -verbose
repair_timing -hold -hold_margin 0.02 -skip_buffer_removal -verbose

# Buffers that the repairs put in front of an SRAM input or behind an SRAM output take a diode
# beside their pin, as the global route stage gave every such pin (macro_diodes.tcl).
source flow/macro_diodes.tcl
# With the other cells locked, a second diode for a gate whose first one stands beyond reach lands
# no nearer (488 of them in route-23's first round), so here only nets with none take one. A macro
# pin takes its own diode back, and a new one takes a free slot in its column.
set reach $macro_diode_reach
set macro_diode_reach 1e6
set macro_diode_free_only 1
set new_diodes [add_macro_diodes $to]
set macro_diode_reach $reach
set macro_diode_free_only 0

# Each gate that the stricter antenna deck marked on the stream before this round gets a diode
# beside each of its inputs. A mark inside a macro is named only, since its pin has its diode.
if {[info exists ::env(ECO_ANTENNA_MARKERS)]} {
  source flow/antenna_marks.tcl
  lappend new_diodes {*}[add_marker_diodes $::env(ECO_ANTENNA_MARKERS) $to]
}
if {[llength $new_diodes] > 0} {
  global_connect
}

# Cells that the repairs left alone are locked while the new and resized ones are legalized, so
# that only the latter move and have their nets routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} {
    continue
  }
  if {[lindex [dict get $placed $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, moved or resized cell are taken out and routed again.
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
foreach net $rewired {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net isDoNotTouch]} {
    error "the repairs touched the drawn trunk $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 50 \
  -congestion_report_file $build/reports/${to}_congestion.rpt

# Route-11's first round ended its incremental route over capacity after 50 iterations, and after
# the antenna repair had routed its diodes the detailed router refused their guides as congested
# (DRT-0352), while no guide was so marked before the repair. Nets with congested guides are
# therefore routed again allowing congestion, as every other incremental route here is, and the
# detailed router, which counts real tracks, takes them.
#
# Each detailed route runs the router's full count of passes. Up to route-12 each route stopped
# after ten passes, and the nets of the markers left then lost their wires and were routed afresh,
# at most twice. In route-12's first round that made matters worse: the route of the 153 antenna
# diodes was left with 2 markers after ten passes, at 5 to 6 s a pass, and each fresh route of
# marker nets, whose incremental global route allows congestion, added markers (2, 17, 14, 20,
# 26, 29 through the later routes) until the round was stopped after an hour. Among the last were
# long TopMetal1 shorts across strip M and a Metal4 wire of net7921 laid through the obstruction
# over u_ts5.conv, which no pass of the detailed router can mend, since its guide runs there.
# Markers that the full count of passes leaves are written to the stage's summary and stay for
# the sign-off's layout checks to judge.
proc route_clean {report} {
  set block [ord::get_db_block]
  set congested {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend congested $net
        break
      }
    }
  }
  if {[llength $congested] > 0} {
    puts "nets with congested guides routed again: [llength $congested]"
    global_route -start_incremental
    foreach net $congested {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 50
  }
  puts "detailed route starts at [clock format [clock seconds] -format %T -gmt 1]"
  detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
  puts "detailed route ends at [clock format [clock seconds] -format %T -gmt 1]\
    with [detailed_route_num_drvs] markers"
}

# A round that changes nothing and finds no antenna leaves the routes as they are.
set drc_report $build/reports/${to}_drc.rpt
set rerouted [expr {[dict size $touched] > 0 || [check_antennas]}]
if {$rerouted} {
  route_clean $drc_report
}

# Antennas that the detailed routes break get diodes, and the touched nets are routed again. On
# detailed routes the repair takes one iteration a round, since a second one stopped the global
# router on congestion (GRT-0232).
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  route_clean $drc_report
}

# The ECO's routes of route-3 left the clock port nets (clk, hclk, tck, whose trunk rule gives
# their pin segment an end extension of zero) without that segment, and so open at the port,
# with no marker. Nets on a port that carry a non-default rule are therefore routed afresh last,
# in every round that routes anything. Run route-12b's first round routed them afresh only
# when the repairs touched them or the antenna repair gave them a diode: neither happened to clk,
# yet its wire went from 58 to 101 pieces through the round's detailed routes, and its extraction
# had no connection at all, so that the slow corner's parasitics could not be read. A trunk
# that the global route stage drew is fixed, so it keeps its wire.
set port_nets {}
if {$rerouted} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"
        && ![$net isDoNotTouch]} {
      lappend port_nets $net
    }
  }
}
puts "port nets with a trunk rule routed again: [lmap net $port_nets {$net getName}]"
if {[llength $port_nets] > 0} {
  global_route -start_incremental
  foreach net $port_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 50
  route_clean $drc_report

  # A port net routed afresh can break the antenna rule on its long wire, as tck did on Metal3
  # at clkbuf_0_tck/A in the second round of the replay from route-3. Each gate that the check
  # names on a port net gets a diode beside it, and those nets are routed afresh once more.
  set port_antennas $build/reports/${to}_port_antennas.txt
  check_antennas -report_file $port_antennas
  set stream [open $port_antennas]
  set violating [dict create]
  set pin_name ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match "*VIOLATED*" $line] && $pin_name ne ""} {
      dict set violating $net_name $pin_name 1
    }
  }
  close $stream
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  set diode_nets {}
  foreach net $port_nets {
    if {![dict exists $violating [$net getName]]} {
      continue
    }
    foreach pin_name [dict keys [dict get $violating [$net getName]]] {
      lassign [[$block findITerm $pin_name] getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master port_diode_${to}_[llength $diodes]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $diode
      puts "port net [$net getName]: diode at $pin_name"
    }
    lappend diode_nets $net
  }
  if {[llength $diodes] > 0} {
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -start_incremental
    foreach net $diode_nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 50
    route_clean $drc_report
  }
}
if {$rerouted} {
  set violations [detailed_route_num_drvs]
} else {
  set violations "none, since nothing was routed again"
}
check_antennas -report_file $build/reports/${to}_antennas.txt
set bare_macro_pins [report_macro_diodes $to]

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "nets left with no wire: [join $unrouted]"
}

write_db $build/$to.odb

extract_corners $to
check_ports $to
report_stage $to
set summary [open $build/reports/$to.txt a]
puts $summary [format "before the eco: setup wns %.3f ns, hold wns %.3f ns" $setup_before $hold_before]
puts $summary "nets routed again [dict size $touched], router violations $violations"
puts $summary "SRAM gate pins with no diode on their net: $bare_macro_pins"
close $summary
