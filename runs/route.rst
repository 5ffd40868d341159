Route
=====

Runs route-1 and route-2 took the frozen netlist from the clock tree through detailed routing.
Figures are from the flow's stage reports with both corners loaded (slow 1.08 V 125 C, fast 1.32 V -40 C), 5% OCV
and the specification's clock uncertainty, and from the detailed router's log.

The second route of the first pass, continued
---------------------------------------------

The second detailed route of runs/first_route.rst went on to its tenth pass, where it stood at
251 markers and fell by a few a pass::

    layer       Metal3  Metal4  Metal5  TopVia1  TopMetal1
    spacing     2       1       15      0        34
    shorts      0       18      44      11       126

Most of them were TopMetal1 shorts and spacing over strip M. A TopMetal1 wire needs 3.28 um of
pitch at its minimum width and spacing, while the floorplan's tracks stand 2.28 um apart, so the
global router counted tracks that the detailed router could not use side by side. Global routing
now lays the TopMetal1 tracks again at 3.28 um, and takes no further adjustment off that layer.

Run route-1: tracks at the wire pitch
-------------------------------------

Global routing repaired setup and hold in two rounds, the first with antenna diodes, each
legalized and routed again, with buffering allowed in the setup repair. The second round's
legalization left the byte-mask pins of ``u_ts4.conv`` 0.245 ns short of hold at the slow corner,
on ``u_merge_unit.write_mask[38]`` through a fanout buffer. One more hold pass on that database
mended it with one buffer, and the stage now ends with that pass. It then read -0.104 ns setup
(requantizer partial products) and +0.058 ns hold at the slow corner.

The detailed route converged::

    pass      0       1      2      3   4  5  6  ... 30
    markers   16,800  3,005  2,247  29  5  5  2      2

The two markers that stayed were Metal3 spacing between the ``clk`` pin and the ``rst_n`` pin,
0.12 um apart on the west edge: the pin placer had put ``rst_n`` at its minimum distance from the
clock pin, whose trunk keeps twice the minimum spacing. The clock pin also stood half outside the
die. The floorplan now places the clock pin inside the die and keeps ``rst_n`` 20 um below it, and
the run was stopped.

Run route-2: pins apart
-----------------------

==========  ==============  ==============  ==============  ==============
stage       setup slow      hold slow       setup fast      hold fast
==========  ==============  ==============  ==============  ==============
3_2_place   -0.80                                           
4_1_cts     +0.024          +0.050          +2.590          +0.050
5_1_grt     -0.007          +0.055          +2.724          +0.051
==========  ==============  ==============  ==============  ==============

Placement ended at -0.80 ns (TNS -5.06 ns), which again misses the target of -0.43 ns at
placement. Global routing ended without overflow (Metal2 48.6%, Metal3 50.6%, Metal4 20.3%,
Metal5 31.7%, TopMetal1 14.5% of the derated tracks).

The detailed route reached no marker in its eleventh pass::

    pass      0       1      2      3   4  5  6  7  8  9  10  11
    markers   16,421  2,843  2,157  27  6  4  3  3  1  1  1   0

It left 49 nets over the antenna ratio. The route stage then repaired them with five iterations
of ``repair_antennas``, whose second iteration stopped the incremental global route on congestion
(GRT-0232); the tool warns that a repair on detailed routes takes one iteration. The antenna
repair moved to the ECO stage, one iteration a round, and the route stage now writes its database
right after the detailed route. Run again so, the route stage repeated the same eleven passes.

Extracted wires
---------------

On the extracted wires of the routed database the slow corner read -1.05 ns setup (TNS
-31.0 ns, 125 endpoints) and -0.098 ns hold, against -0.007 ns and +0.055 ns at global route::

    Startpoint: u_tile_scheduler.cmd_level[1]$_DFFE_PN0P_
    Endpoint: u_merge_unit.up_byte[6]$_DFF_PN0_
      0.28 pF, 0.90 ns slew at fanout6738 (sg13g2_buf_2)
      0.17 pF, 1.19 ns slew at the last a21oi_2
     10.67 ns arrival against 9.62 ns required
                                 -1.05   slack (VIOLATED)

The platform's layer resistance and capacitance, which global routing estimates from, come from a
correlation on small designs. On six nets of this path the extracted wire capacitance was 1.2 to
2.9 times that estimate (0.034 to 0.071 pF, 0.060 to 0.171 pF, 0.190 to 0.261 pF), so every repair
before the detailed route saw loads that were too light. A correlation of the layer values on
this design's own extraction, put into the estimates from placement on, is the fix that these
runs did not yet make.

ECO
---

The ECO stage first rebuffered and stopped on RSZ-0074, a net whose global route the routed
database no longer held, after it had taken setup to -0.367 ns. With sizing and pin swaps alone
it took setup from -1.05 to -0.14 ns, one endpoint left (``u_merge_unit.up_byte[6]``), and 18 hold
buffers took hold to +0.021 ns. Its first detailed route reached no marker in seven passes, and
51 nets were then over the antenna ratio. The route after the first antenna round (61 diodes)
fell to 2 markers by its sixth pass and then spent eight minutes on each pass without removing
them, and the run was stopped there. The stage's routes now stop after ten passes each, and
antenna repair takes two rounds at most.

The run of commit 9dfcd41 repeated the same repairs and routes, pass for pass, and was still in
its antenna round when the session ended. Its marker reports after the fifth pass show where the
ECO's routes struggle: every marker but one is a TopMetal1 short or spacing marker on a wire that
crosses strip M (y = 604 to 998 um, x = 1,183 to 1,445 um), one of them against the clock net
``delaynet_38_clk``, and the last a Metal5 short at the strip's south edge. The nets that the ECO
routes again compete there for the few TopMetal1 tracks that cross the strip, so a TopMetal1
adjustment over strip M at global route, which leaves the ECO room, is the next change to judge.

Run route-3: wire loads from the sign-off extraction
----------------------------------------------------

Sign-off timed route-2's routed database at -1.814 ns setup at the slow corner (361 endpoints,
TNS -177.6 ns) and -0.084 ns hold, worse again than the flow's own extraction, which had used the
platform's pattern rules without a corner scale. Sign-off extracts with the kit's pattern rules,
20 ohm a cut on Via1 to Via4, and scales capacitance by 1.12 at the slow corner and 0.88 at the
fast one. A least-squares fit over the 54,139 routed nets longer than 5 um, by
``scripts/fit_layer_rc.py``, gave the layer values that global routing had lacked::

    layer        Metal2  Metal3  Metal4  Metal5  TopMetal1
    fitted C     0.139   0.166   0.173   0.202   0.154      fF/um, typical
    platform C   0.169   0.183   0.166   0.086   none
    fitted R     0.43    0.44    0.44    0.44    0.012      ohm/um, and 20 ohm a cut

On route-2's own global routes the fitted values estimated -1.54 ns, against -0.007 ns with the
platform's, so the repairs before routing had seen about 1.5 ns too little. The stages from the
clock tree on now source ``flow/layer_rc.tcl``, and the route, ECO and final stages extract as
sign-off does, which reproduced its -1.814 ns and -0.084 ns on route-2 to the picosecond.

==========  ==============  ==============  ==============  ==============
stage       setup slow      hold slow       setup fast      hold fast
==========  ==============  ==============  ==============  ==============
4_1_cts     -0.135          +0.053          +2.705          +0.049
5_1_grt     -0.000          +0.102          +2.784          +0.050
5_2_route   -0.474          +0.066          +2.850          -0.011
5_3_eco     -0.109          +0.092          +2.870          +0.026
==========  ==============  ==============  ==============  ==============

The first repair round at global route started from -0.933 ns and the second ended at +0.001 ns.
Global routing had no overflow (Metal2 48.7%, Metal3 50.5%, Metal4 20.2%, Metal5 31.8%,
TopMetal1 14.3%). The detailed route reached no marker in its seventh pass::

    pass      0       1      2      3   4  5  6
    markers   16,557  3,006  2,190  50  2  2  0

Its extracted wires read -0.474 ns (TNS -2.61 ns) on the lane operand registers ``act[*]``, and
50 nets were over the antenna ratio. The antenna diodes that global routing now places with a 30%
margin did not lower that count (49 in route-2).

The ECO moved 9 registers that hung on level-7 clock nets to nearby leaf nets, sized 43 cells up,
swapped pins on 26, and added one hold buffer, which took setup to +0.002 ns on the old wires.
Its three routes each reached no marker in six to eight passes, so the rip-up of marker nets did
not come into play::

    route                  markers by pass                     antenna nets after
    after the repairs      839 126 95 2 2 0                    51 (63 diodes)
    first antenna round    1,885 424 305 16 8 6 6 0            6 (10 diodes)
    second antenna round   279 53 47 2 2 1 1 0                 0

The reroutes lost 0.11 ns: the final database reads -0.109 ns (TNS -0.613 ns) at the slow corner,
on a BIST status path of ``u_ts4.lat`` where a ``sg13g2_nand3_1`` now drives 0.18 pF with a
2.4 ns slew, and +0.026 ns hold at the fast corner. Seven capacitance misses (two SRAM data
outputs over 0.064 pF, two hold delay cells, three inverters) and one slew miss (an SRAM address
behind an ``sg13g2_o21ai_1``, which has no larger size) remained. The ECO stage took 66 minutes.

.. figure:: route-3.png

   Run route-3, final database, supply nets hidden. The TopMetal1 wires (light blue) that cross
   strip M gather over its western two thirds, above ``u_ts4.lat``, ``u_ts5.lat``, ``u_ts3.lat``
   and ``u_ts5.conv``.

Sign-off of route-3
-------------------

The sign-off run of commit 2888120 on route-3's final database (three modes, slow, typical and
fast corners) passed design, size, structure, equivalence with the synthesized netlist and with
the RTL, crossings, bench, gate simulation, coverage, mutants, placement, macros, grid, antenna,
power, IR drop, corners, clocks, sdc, constrained and exceptions. A first run of the same
database stopped on its IR check, since the power sources in signoff/fpn.toml still stood at the
taps of an earlier, larger outline (the north ones 36.6 um beyond the present die edge). They now
stand at the grid's taps, and the run was made again.

Its misses::

    slack       setup -0.109 ns at slow in func and bist, 8 endpoints, TNS -0.612 ns
    electrical  slew 0.6225 ns at u_ts5.conv.u_macro/A_ADDR[3] (at most 0.5952), 7 pins over
                their capacitance limit at slow, 2 at typical
    parasitics  clk, hclk, tck partial
    routing     3 opens (clk, hclk, tck), 1 Metal2 spacing and 6 minimum-area markers on them
    lvs         clk, hclk and tck each in 2 pieces
    drc         2 M2.b, 1 M2.d and 5 M3.d markers, all on the loose ends of clk, hclk and tck
    em_derated  Metal1 rails beside the weight SRAMs at up to 318% of the derated limit (BIST)
    peak_power  [power] took the workload (77.99 mW), while BIST is the peak (148.9 mW)

The worst paths of each mode and corner, from the run's timing reports (slack in ns)::

    func  slow_1p08V_125C  setup -0.109  u_wt3.u_collar.expect_2[1]$_DFF_P_  ->  u_ts4.lat.u_collar.bist_stat[5]$_DFFE_PN0P_
    func  slow_1p08V_125C  hold  +0.092  u_merge_unit.write_data[8]$_DFFE_PN0P_  ->  u_ts4.conv.u_macro
    func  fast_1p32V_m40C  setup +2.837  m_axis_tready  ->  u_output_buffer.m_axis_tdata[5]$_DFFE_PN0P_
    func  fast_1p32V_m40C  hold  +0.026  u_ingress_writer.stack_data[13]$_DFFE_PN0P_  ->  u_ts4.lat.u_macro
    shift slow_1p08V_125C  setup +16.893  u_operand_stage.g_lane_load[2].g_slot[2].g_byte[2].value[7]$_DFF_PN0_  ->  scan_out[4]
    shift slow_1p08V_125C  hold  +0.092  u_merge_unit.write_data[8]$_DFFE_PN0P_  ->  u_ts4.conv.u_macro
    shift fast_1p32V_m40C  setup +17.929  u_operand_stage.g_lane_load[2].g_slot[2].g_byte[2].value[7]$_DFF_PN0_  ->  scan_out[4]
    shift fast_1p32V_m40C  hold  +0.026  u_ingress_writer.stack_data[13]$_DFFE_PN0P_  ->  u_ts4.lat.u_macro
    bist  slow_1p08V_125C  setup -0.109  u_wt3.u_collar.expect_2[1]$_DFF_P_  ->  u_ts4.lat.u_collar.bist_stat[5]$_DFFE_PN0P_
    bist  slow_1p08V_125C  hold  +0.092  u_merge_unit.write_data[8]$_DFFE_PN0P_  ->  u_ts4.conv.u_macro
    bist  fast_1p32V_m40C  setup +2.837  m_axis_tready  ->  u_output_buffer.m_axis_tdata[5]$_DFFE_PN0P_
    bist  fast_1p32V_m40C  hold  +0.026  u_ingress_writer.stack_data[13]$_DFFE_PN0P_  ->  u_ts4.lat.u_macro

The three clock port nets carry the trunk rule, and their segment from the pin starts with an
end extension of zero. On the routed database that segment is whole (``Metal3 ( 480 918540 0 )
( 36960 * 200 )`` for ``clk``); after the ECO only its first point is left (``Metal3 ( 480
918540 0 )``), the wire stops 36 um short of the pin, and the router reported no marker. Routed
afresh at the end of the ECO, on route-3's ECO database, the three nets went from 27 markers to
none, and every port was in the extraction's connections. Commit ebdf5c7 makes that the last
route of each ECO round, with a check of every port that fails on route-3's final database.

The IR drop is 0.868% on VDD in the workload run (77.99 mW at the typical corner) and, in the BIST
run judged as a variant of the same database, 1.336% on VDD and 1.316% on VSS at ``u_wt2.u_macro``
(148.9 mW), against the limit of 1.6%. BIST is the peak, so [power] now takes it. The derated
current check finds every via and the layers from Metal4 up within the limit (TopMetal1 23.8%,
Metal5 86.2% in BIST), but short Metal1 rail segments in the rows along the weight SRAMs
(y = 204 um) carry 0.41 mA at 1.25 times the BIST current, 318% of half the LEF's limit for a
0.44 um rail. Those rows need supply straps or vias closer together than the 50.4 um of the
Metal4 straps.

The project's own checks on the final netlist: scan_shift passes (nine chains, 987 flops on each
clk chain and 121 on hclk, each flushed after exactly its length), bist_cycles passes (every macro,
20,541 cycles after Update-DR against 40,000), clock_trunk_width passes on all three trunks, and
reset_x does not run, since Icarus 12 and 13 cannot elaborate the frozen merge unit.

The ECO of commit ebdf5c7, run once from route-3's routed database in a separate worktree at 8
threads, moved the same 9 clock pins, sized 3 inverters and buffered 5 overloaded drivers before
its repairs, and ended its first round with every port in the extraction's connections::

    route                  markers by pass                     antenna nets after
    after the repairs      948 137 117 15 0                    54 (63 diodes)
    first antenna round    1,897 472 348 14 7 5 5 0            9 (11 diodes)
    second antenna round   605 84 50 3 3 0
    clock port nets        24 0                                3

Three nets were over the antenna ratio at the end, after the two antenna rounds and the port
route. That round reads -0.227 ns setup (TNS -1.336 ns) at the slow corner, -0.039 ns hold at the fast
corner, no slew miss and one capacitance miss. Its second round was stopped during its first
route's pin access, unfinished.

Run route-3b: three ECO rounds
------------------------------

Run route-3b is route-3's routed database taken through the ECO rounds alone, in a worktree of
its own: the first two rounds with the ECO of commit ebdf5c7 at 8 threads (the first is described
above), and a third round with the ECO of commit b3a69b0 at 4 threads, on branch route-3b, which
keeps the RTL of commit 3dc9b1c. Its layout therefore comes from the stages of three flow commits,
and no single commit rebuilds it.

The second round sized up one SRAM data register for its load, resized one more cell, swapped
pins on five and added two hold buffers, which took the sizing's figure from -0.227 to +0.013 ns; it then routed the touched nets
and the antenna repair with no marker left, and the clock port nets afresh, which left ``tck``
over the antenna ratio (214.88 against 200 on Metal3 at ``clkbuf_0_tck/A``)::

    route                  markers by pass                     antenna nets after
    after the repairs      104 16 16 2 2 0                     2 (2 diodes)
    antenna round          118 14 11 1 1 0                     0
    clock port nets        19 0                                1 (tck)

It ended at -0.079 ns setup at the slow corner (2 endpoints, TNS -0.093 ns), +0.022 ns hold at
the fast corner and no slew or capacitance miss in the flow's extraction, in 43 minutes.

Sign-off of that round's final database (commit 3842f1a, three modes, every corner, recorded into
runs/signoff.csv) passed routing, DRC, LVS and parasitics, each of them failing only on its
pending row from route-3, which no longer had a miss under it: the clock ports were connected and
the kit's deck found no marker. Its misses were the antenna ratio of ``tck``, setup at
-0.079 ns in func and bist on ``u_tile_scheduler.cmd_level[1]`` to ``u_merge_unit.up_byte[0]``
(2 of 19,209 endpoints), and one capacitance miss, ``hold14334/X`` at 300.3 fF against 300 fF.
The DRC deck took 111 minutes of the run.

The third round buffered four gates with over 1 ns of slew on failing paths, sized 17 cells and
swapped pins on 12, aiming at +0.1 ns, and put a diode beside ``clkbuf_0_tck/A`` after the port
route::

    route                  markers by pass                     antenna nets after
    after the repairs      298 44 38 2 2 0                     1 (1 diode)
    antenna round          13 1 1 0                            0
    clock port nets        19 0                                1 (tck)
    tck with its diode     0                                   0

It ended at +0.063 ns setup at the slow corner, +0.022 ns hold at the fast corner, no net over the
antenna ratio and one capacitance miss in the flow's extraction, in 113 minutes at 4 threads
beside other runs.

The sign-off run of commit dd3bbb8 on the third round's final database (three modes, every corner,
recorded into runs/signoff.csv with BIST as [power]) ended SIGNOFF OPEN: 27 checks passed, among
them slack, antenna, routing, DRC (101 minutes) and LVS, and electrical stayed open on one pin,
``u_ob0.u_macro/B_DOUT[16]`` at 68.87 fF against 64 fF at the slow corner. The worst paths of each
mode and corner, from the run's timing reports (slack in ns)::

    func  slow_1p08V_125C  setup +0.064  u_ob0.u_macro  ->  u_ob0.rdata[21]$_DFF_P_
    func  slow_1p08V_125C  hold  +0.144  u_ingress_writer.stack_data[0]$_DFFE_PN0P_  ->  u_ts4.lat.u_macro
    func  fast_1p32V_m40C  setup +2.818  m_axis_tready  ->  u_output_buffer.m_axis_tdata[5]$_DFFE_PN0P_
    func  fast_1p32V_m40C  hold  +0.022  u_mbist.bist_cmd[13]$_DFFE_PN0P_  ->  u_ts3.lat.u_macro
    shift slow_1p08V_125C  setup +16.894  u_operand_stage.g_lane_load[2].g_slot[2].g_byte[2].value[7]$_DFF_PN0_  ->  scan_out[4]
    shift slow_1p08V_125C  hold  +0.144  u_ingress_writer.stack_data[0]$_DFFE_PN0P_  ->  u_ts4.lat.u_macro
    shift fast_1p32V_m40C  setup +17.929  u_operand_stage.g_lane_load[2].g_slot[2].g_byte[2].value[7]$_DFF_PN0_  ->  scan_out[4]
    shift fast_1p32V_m40C  hold  +0.022  u_mbist.bist_cmd[13]$_DFFE_PN0P_  ->  u_ts3.lat.u_macro
    bist  slow_1p08V_125C  setup +0.064  u_ob0.u_macro  ->  u_ob0.rdata[21]$_DFF_P_
    bist  slow_1p08V_125C  hold  +0.144  u_ingress_writer.stack_data[0]$_DFFE_PN0P_  ->  u_ts4.lat.u_macro
    bist  fast_1p32V_m40C  setup +2.818  m_axis_tready  ->  u_output_buffer.m_axis_tdata[5]$_DFFE_PN0P_
    bist  fast_1p32V_m40C  hold  +0.022  u_mbist.bist_cmd[13]$_DFFE_PN0P_  ->  u_ts3.lat.u_macro

IR drop was 1.337% on VDD and 1.316% on VSS in BIST (148.95 mW), and 0.868% and 0.853% in the
workload run (78.02 mW), judged as a variant of the same database. The project's own checks on
that database: scan_shift and bist_cycles (20,541 cycles) pass; em_derated fails on the Metal1
rails above strip S at 318.5% in BIST (417 segments over) and 151.2% in the workload, every via
and upper layer within; clock_trunk_width fails on the tck trunk, where the router joined the
third round's diode by four Metal2 wires of minimum width; reset_x does not run on this RTL.

.. figure:: route-3b.png

   Run route-3b, final database after the third ECO round, supply nets hidden.

Run route-4: main's RTL and grid
--------------------------------

Run route-4 builds main's RTL (the merge unit's flat accumulator word and the byte select copies)
from synthesis, in a worktree of its own at 6 threads. A first attempt on route-3's grid placed at
-0.21 ns, built the tree at +0.081 ns and routed globally without overflow, but needed about 45
extra iterations and 28 minutes at 4 threads for it, against 6 for route-3; Metal2 to TopMetal1
then stood at 51.3, 52.2, 21.8, 34.8 and 11.2% against route-3's 48.7, 50.5, 20.2, 31.8 and
14.3%. Global placement had already read a routing overflow of 185 (6.1% of the tiles) against
route-3's 132 (5.4%). That attempt was stopped there for the new grid of runs/power_grid.rst.

On the grid of commit 044604e, placement ended at -0.04 ns (TNS -0.06 ns) and the tree at
+0.073 ns setup at the slow corner, +0.052 ns hold at the slow and +0.046 ns at the fast corner,
with a global placement overflow of 190 (6.3%). Its global route did not remove its overflow in
the first 40 extra iterations, took the non-default rule off the ``clk`` trunk (GRT-0273), and
stopped after 52 minutes with 50 overflows (34 on Metal5, 8 on Metal2, 7 on Metal4, 1 on
TopMetal1)::

    layer       usage    route-3
    Metal2      49.2%    48.7%
    Metal3      54.2%    50.5%
    Metal4      25.5%    20.2%
    Metal5      40.5%    31.8%
    TopMetal1    6.1%    14.3%

The wire length grew from route-3's 7.04 to 7.89 m. The overflows lie in the west and east end
channels of strip M (x under 200 um and over 2,500 um, y 700 to 1,000 um), 32 of them
single wires in grid cells where the layer has no capacity at all, while TopMetal1, which carried the crossings of
strip M in route-3, holds less than half as much. The flow stopped at this stage, as it should with
overflow. The same global route on the tree's database with the four TopMetal1 straps removed, at
8 threads, also took the rule off ``clk`` after 48 extra iterations, so the straps are not the
cause. Global placement's overflow, 190 (6.3%) on main's RTL and grid, stayed at 190 (6.2%) with
route-3's operand stage in place of the byte select copies, and at 190 with 8 threads in place of
4, against 132 (5.4%) for route-3's RTL on route-3's grid. The netlist that the merge unit's
change gives (43 more cells from the same logic) is so far the only input common to every
congested placement.

.. figure:: route-4-congestion.png

   Run route-4, global route congestion (red is full), with the end channels of strip M and the
   band rows beside strip M over their capacity.

Route-4 continued: the crossings of strip M
-------------------------------------------

The runs below start from route-4's netlist and grid; each was built from the floorplan or from
global placement in a worktree of its own, at 4 threads unless said otherwise, and stopped at the
end of its global route. The clean-checkout run of commit 3a2e575 at 10 threads read the same
slack after placement and after the tree as its worktree run at 4; route-4's placement, rebuilt
at 4 threads, read the same placement slack as at 6 but +0.050 ns after the tree against
+0.073 ns, so the thread count is kept fixed within a comparison.

A lower target density does not help. At 45% (commit 5300ff4, run from a clean checkout at 10
threads) global placement diverged at its iteration 1,360 and went back to iteration 1,346, with
24% of the density still over its bins, and 3.84 m of half-perimeter wire length against 3.40 m
at 60%; placement read -0.75 ns (TNS -2.00 ns) and the tree +0.050 ns, and its global route was
stopped in its 68th extra iteration. At 50% global placement diverged the same way, placement read
-0.32 ns and the tree -0.237 ns (TNS -2.515 ns), and the global route ended with 834 overflows
after taking the rule off ``clk``. Commit e00f5cc went back to 60%.

To see where the demand lies, the global route of a tree's database was run alone with no extra
iteration, which gives the overflow of the router's first pass, and with reports every 5 or 10
extra iterations (the reports count the grid edges over their capacity). The first pass of
route-3 overflows 7,986 times and its route converges by the seventh extra iteration (6 edges
over after the fifth); that of route-4's netlist overflows 10,873 times, 8,170 of them on vertical edges over strip M, 7,941 of those between x = 400 and 1,600 um,
over its western two macros. In route-5's placement (the wider gaps, below) 722 nets have pins
on both sides of strip M against 598 in route-3's, and global placement had put 107 of the ingress
writer's 189 named cells in the west end channel, whose soft blockage it does not keep free, all
117 of the scheduler's in band L, and 734 of the merge unit's 1,027 in band L, so that the lanes'
accumulators crossed the strip in the east end channel to reach it.

==========================================  ==========  =======  ========  =============  =========
run                                         first pass  tree     overflow  extra          TopMetal1
                                            overflow    setup    at end    iterations     at end
==========================================  ==========  =======  ========  =============  =========
route-3's database                          7,986       -0.135   0         7              14.3%
route-4 (60%, end channels 161.6 um, rows   10,873      +0.073   50        58, rule off   6.1%
in them)
route-5 (commit 3a2e575: gaps 93.1 um, end  9,181       +0.095   557       103, rule off  5.7%
channels 108.5 um)
route-5 at 45%                              27,946      not run  not run   not run        not run
route-5a (commit cfcab30: route-5 with no   17,089      +0.045   82        67             14.6%
rows in the end channels)
route-5b (route-5a with a west edge group   not run     +0.099   65        131, rule off  9.4%
for the ingress writer and scheduler)
route-5c (route-5b with a merge unit group  not run     -1.214   stopped   stopped        stopped
west of the lanes)
route-5d (route-5a with a band L group)     not run     -1.813   stopped   stopped        stopped
==========================================  ==========  =======  ========  =============  =========

The route-4 row's first pass was measured on a rebuild of its placement at 4 threads, which read
the same placement slack (-0.04 ns) and +0.050 ns after the tree. "Rule off" gives the extra
iteration at which the router took the non-default rule off the ``clk`` trunk.

With the wider gaps, global routing still failed with 557 overflows, every one of them within
400 um of either end of strip M, and TopMetal1 held 5.7% of its tracks at the end against 15% in
the first pass: the extra iterations moved the crossings off TopMetal1 and into the end channels.
Routing route-5's tree database alone with no power grid at all, with route-3's grid, with Metal5
open over the macros, with the Metal2 adjustment at 0.5 in place of 0.65, without the clock
trunk's rule, or without the four TopMetal1 straps, none had converged after 28 to 58 extra
iterations, when they were stopped; so neither the grid nor the rule nor the layer reserve is the
cause. The overflow's nets in the east end channel were mostly the accumulators (``acc``, 332 of
the 1,268 net entries) and the merge unit's captured values; in the west end channel the ingress
writer's stack data and buffered nets.

Route-5a removes the rows of the end channels of strip M, which then carry only wires as the gaps
do. Its route ended with 82 overflows and TopMetal1 at 14.6%, as in route-3; its report after ten
extra iterations counted 49 edges over against route-5's 84 (route-5's count rose to 181 by the
twentieth).
Route-5b also holds the ingress writer's and the scheduler's named cells in a group whose region
runs along the west edge of band U beside their pins (51,530 um2 at 36%): 54 edges over after ten
and 43 after fifteen extra iterations, the rest at the top of the west end channel and just
inside the west macro of strip M; it ended with 65 overflows after 131 extra iterations, having
taken the rule off ``clk`` at the 65th. Route-5c adds a group for the merge unit's named cells west
of the lanes: the operand stage then moved to band L (4,347 of its 4,451 named cells), placement
read -0.74 ns, the tree -1.214 ns, and its first report had 3,377 edges over, so it was stopped.
Route-5d instead holds the units of band L (weight store and collars, P5 stack collars, TAP,
MBIST, AHB slave) in a group whose region is band L, with every unnamed cell given the unit of most
of its neighbours on nets of up to 16 pins (20,034 named cells, 24,798 so assigned, 2,861 left
without a unit), so that the placer keeps all other logic out of band L. Wire length rose to 4.11 m
against 3.58 m, placement read -0.86 ns (TNS -5.82 ns) and the tree -1.813 ns, and its reports
counted 492, 186 and 158 edges over after 5, 10 and 15 extra iterations, against route-5a's 1,058
and 49 after 5 and 10; it was stopped.

In route-5a, 41 of the 82 overflows are one wire over on the vertical edges of the grid column at
the west die edge, the whole height of the west end channel; most of the rest are single wires in
the first grid cells inside the macros beside both end channels, where the layers below
TopMetal1 have no capacity. The gaps, 93.1 um wide, have none.

Route-5e and route-5f move 21.6 um from each gap to each end channel (end channels 130.1 um, gaps
71.5 um), route-5f with route-5b's west edge group. Placement read -0.30 and -0.10 ns and the tree
+0.094 and -0.074 ns. Their global routes were run alone on the tree's database as well, with a
report every 5 extra iterations and at most 30: route-5e counted 2,405, 78, 96, 38, 90 and 44
edges over, and its last report summed 122 overflows; route-5f counted 1,718, 74, 48, 51 and 72,
took the rule off ``clk`` at its 29th iteration and started again, counting 549, 6, 41, 61, 71 and
98. Both flow runs were
stopped in their global routes. Route-5a's tree database routed alone with the Metal2 adjustment
at 0.5 in place of 0.65 ended after 68 extra iterations with 14 overflows against 82, so the
Metal2 reserve is worth a run through detailed routing together with a change that removes the
rest; none of these runs reached it. Its 14 were the accumulators at the corners of the east end
channel, on their way to the merge unit's cells in band L, and the ingress writer's stack data at
the corners of the west end channel. The same global route with the Metal2 adjustment at 0.5 on
route-5b's and route-5f's tree databases had not converged after 64 (the rule taken off ``clk``)
and 58 extra iterations, when it was stopped.

Run route-6: the first full pass
--------------------------------

Run route-6 is ``make signoff`` from a clean checkout of commit 6daf80e at 10 threads and 12
sign-off jobs. Commit 6daf80e keeps route-5a's floorplan and placement and routes globally with
the Metal2 adjustment at 0.5 from its own stage on. The first global route may end with up to 40
grid edges over capacity, which the detailed router is left to take; the incremental routes of the
repairs and of the ECO allow the congestion carried. Commit 16138b5, which lowers the route
stage's gate from -0.5 to -1.0 ns setup, was pulled into the checkout while the global route
stage ran, before the route stage began; it changes no earlier stage.

Its stages through the clock tree reported the same figures as route-5a's (placement +0.01 ns,
tree +0.045 ns setup and +0.065 ns hold at slow, +0.036 ns hold at fast). The first global
route stopped after 67 extra iterations (GRT-0230) and 47 minutes with 14 edges over capacity:
1 on Metal3, 2 on Metal4 and 11 on Metal5, each one or two wires over, at the corners of the end
channels of strip M, as in the probe on route-5a's tree database.

The same stage scripts, run ahead in a worktree on route-5a's tree database at 4 threads, gave
the repairs on the global routes. Those routes put setup at -1.397 ns with 1,217 failing
endpoints, once the design repair had buffered 196 nets; the first round of setup repair ended at
-0.651 ns with 20 endpoints failing (their sum -5.0 ns), and hold repair cleared 210 endpoints to
+0.050 ns. The repair stopped on a read of ``u_ts3.lat``::

    u_ts3.lat.u_macro/A_CLK   2.556   macro clock through five balancing buffers (delaybuf_28..32)
    A_DOUT[2]                 9.336   6.780 ns access at the slow corner
    wire7930/X (buf_8)        9.571   driving 0.664 pF
    rdata[2]/D                10.353  1.508 ns slew, 0.782 ns of wire
    required                  9.497   register clock 1.867 ns, setup 0.624 ns
    slack                     -0.856  before the repair; -0.651 ns after it

The macro stands in strip M's upper row, mirrored, with its pins to the north on band U, while
global placement put the register at (1022.4, 540.5) um in band L, beside the gates that its output
feeds (at y = 510 to 520 um). The wire crosses both rows of the strip. Before the design repair the
global routes failed mostly inside the operand stage (2,782 of the 3,000 worst endpoints), on nets
that a placement estimate takes straight across the strip: one two-input gate of the operand stage
stood in band L with its driver and its load in band U, and its output's global route ran east
along band L and up through the gap at x = 1828 um, 500 um east of both pins.

The stage's incremental routes allow the congestion that the first route left. In the clean run
the first repair round's antenna repair (five iterations) was still routing after more than two
hours: the stack showed the router's maze routing under the antenna repair's update of the dirty
nets, each such update running up to the router's default of 50 congestion iterations against the
carried edges. Commit dd0d8a4 stops the ECO's incremental routes after 10 congestion iterations,
and was pulled into the checkout before the route stage; the global route stage itself kept
commit 6daf80e's script, so that the run's saved stages stay valid. Worktree run route-6b, the
global route stage on route-5a's tree database at 4 threads with the same limit of 10 on the
stage's incremental routes, repeated route-6's first route (14 edges) and first repair round
(-0.651 ns, 20 endpoints) and reached the antenna repair's diode insertion (521 diodes) after
2 hours 10 minutes; it was still routing the diodes' nets when this record was written, so the
limit is not in the global route stage. The route-6 row below is as the run stood then.

.. figure:: route-6-congestion.png

   Run route-6 after its first global route, the router's congestion map: the densest demand lies
   in band U above the western two macros of strip M and along both edges of the strip; the 14
   edges over capacity are at the corners of the end channels.

Route-6a, in a worktree from route-5a's global placement, moved every register that a macro output
drives directly to the macro's pin edge before the placement repairs (569 registers), so that the
long wire is the register's output, with the whole period. Placement read -0.05 ns and the tree
+0.049 ns setup, +0.054 ns hold at slow and +0.050 ns at fast. Its first global route ended with 69
edges over capacity (48 of them on Metal4; 45 vertical ones in strip M within 400 um of the west
edge), over the stage's limit of 40, and 8.39 m of wire against 8.15 m. On the two congested global
routes, after the design repair alone, route-6 read -1.40 ns with 1,038 endpoints failing (sum
-388.9 ns) and route-6a -1.48 ns with 567 (sum -226.8 ns); in both the worst paths are inside the
operand stage and the merge unit's requantizers. The change halves the failing endpoints but not
the worst slack, and adds congestion at the west end, so it is not in main. Run with the tree
builder's option ``-delay_buffer_derate 0`` as well, the same placement gave a tree whose stage
reports all matched route-6a's but for their run time; the option changed nothing that the reports
show, and the macro clock's balancing buffers were not examined there.

Run route-7: routing reserves that clear the first global route
---------------------------------------------------------------

Run route-7 is a clean checkout of commit b77fe13 built through the clock tree (``make cts`` at 10
threads): its stages reported route-6's figures (tree +0.045 ns setup and +0.065 ns hold at slow,
+0.036 ns hold at fast). Six copies of that checkout then ran the global route stage side by side
(``make grt``, 2 or 3 threads each), each with the stage script of commit f5cb71b, which stops the
stage's incremental routes after 10 congestion iterations and runs the antenna repair only when
the first route leaves no edge over capacity, and with its own reserves for the horizontal
layers:

=======  ======  ======  ==========================================================================
copy     Metal3  Metal5  result
=======  ======  ======  ==========================================================================
7a       0.50    0.15    14 edges over capacity after 67 iterations, as route-6; stopped
7b       0.35    0.15    still over capacity after 73 iterations; stopped
7c       0.25    0.15    no edge over capacity after 39 iterations (28 minutes); the antenna
                         repair's route of its 419 diodes then ran over 50 minutes without ending
7e       0.35    0.05    no edge over capacity; the stage ended in 47 minutes: -0.587 ns setup
                         (TNS -1.470 ns), +0.073 ns hold at slow, +0.051 ns at fast
7f       0.25    0.05    no edge over capacity; the stage ended in 47 minutes: -0.622 ns setup
                         (TNS -1.291 ns), +0.074 ns hold at slow, +0.050 ns at fast
=======  ======  ======  ==========================================================================

Copy 7d (Metal3 0.50, Metal5 0.05) was stopped unfinished with 7a and 7b. Copy 7e's reserves are
in main from commit ba01cd7. Its stage left 3 nets over the antenna ratio, 8 slew and 5
capacitance violations, and the worst setup path no longer on the SRAM read of ``u_ts3.lat`` but
inside the merge unit, from ``u_merge_unit.g_requantizer[1].partial[66]`` to ``scaled[19]`` at
-0.59 ns; the next worst stand at -0.41 and -0.24 ns. No copy went on to detailed routing: the
session ran out of time first, and the stage databases were not kept.

.. figure:: route-7e-congestion.png

   Copy 7e after its global route stage, the router's congestion map.

Runs
----

Setup and hold are the worst slack at the slow corner, in ns; markers are the detailed router's
count at the end of the run; utilization counts cells and macros over the core.

=============  =======  ==================  ======  ========  ======  ========  =======  ===========
run            commit   stage reached       setup   TNS       hold    overflow  markers  utilization
=============  =======  ==================  ======  ========  ======  ========  =======  ===========
first route    3cc3943  detailed route,     -0.304  not kept  -0.064  0         7,700    58.5%
                        8 passes, stopped
second route   1ab9f4a  detailed route,     -0.267  not kept  -0.046  0         251      58.5%
                        10 passes, stopped
route-1        24cf974  detailed route,     -0.104  -0.135    +0.058  0         2        58.6%
                        30 passes, stopped
route-2        1d4681e  detailed route,     -1.050  -31.009   -0.098  0         0        58.6%
                        routed database
route-2 ECO    96431f7  ECO, stopped in     -0.140  -0.140    +0.021  0         2        58.6%
                        its antenna round
route-3        3d69854  final database,     -0.109  -0.613    +0.026  0         0        58.7%
                        GDS
route-3b,      3842f1a  final database,     -0.079  -0.093    +0.022  0         0        58.7%
second round            GDS
route-3b,      dd3bbb8  final database,     +0.063  0         +0.022  0         0        58.7%
third round             GDS
route-4        044604e  global route,       +0.073  0         +0.046  50        none     not kept
                        overflow
route-5        3a2e575  global route,       +0.095  0         +0.051  557       none     not kept
                        overflow
route-5a       cfcab30  global route,       +0.045  0         +0.036  82        none     not kept
                        overflow
route-6        6daf80e  global route        -0.651  -5.000    +0.050  14        none     not kept
                        stage, antenna
                        repair, running
route-6a       16138b5  global route,       +0.049  0         +0.050  69        none     not kept
                        overflow
route-7e       ba01cd7  global route        -0.587  -1.470    +0.073  0         none     58.9%
                        stage, stopped
=============  =======  ==================  ======  ========  ======  ========  =======  ===========

The first three rows give the slack at global route, the route-2 row that of the extracted wires,
and the ECO row that of its repair before the ECO's routes. The route-3 row gives the final
database on extracted wires, with hold at the fast corner, as do the route-3b rows. The route-4
and route-5 rows give the slack after the clock tree, with hold at the fast corner; their global
routes ended with overflow. The route-5a row comes from its worktree run at commit cfcab30's flow.
The route-6 row gives the slack after the first repair round on the global routes, from the
worktree run of its stage scripts (TNS as the sum over failing endpoints, hold at slow), and the
overflow of its clean run's first global route; the route-6a row gives the slack after the tree,
with hold at the fast corner, and its worktree adds the read-register move to commit 16138b5.

.. figure:: route-2.png

   Run route-2 after the detailed route, with the supply nets hidden: TopMetal1 (light blue) crosses
   strip M, Metal5 (pink) carries the long east-west wires in bands U and L, and the keep-out stands free at
   the northeast corner.
