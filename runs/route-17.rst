Run route-17: mended RTL, clock tree buffers kept beside their loads
=====================================================================

Run route-17 lays out the RTL of commit aa1770c, which mends five defects at one-sided resets, a
stopped TCK and an empty frame of width 0 (review findings R33 to R37). Synthesis, floorplan, scan,
grid and placement ran from a clean checkout of that commit at 7 threads. The clock tree stage
failed twice on the trunks of the new tree and was mended at commits 79abc31 and 6f85b7d, and its
load moves were changed at commit 5664a1b. Two probes of the clock tree and global route on the
same placement (p40, p41) decided that change. The build went on from the clock tree stage in the
probe p41, at 4 threads up to the global route and at 7 threads after it, with the checkout
pulled to commit 5664a1b; every earlier stage has the same inputs at all these commits.

Netlist and placement
---------------------

The netlist has the same cell area as route-16's within 0.1% (2,637,127 um2 of cells and macros
at synthesis). The placement ended at -0.08 ns setup (TNS -0.11 ns) and 52.1% starting
utilization. The weight store now runs on a copy of ``rst_n`` that asserts through two clk flops
(``u_weight_reset``), whose first stage takes no scan path.

Clock trunks
------------

The global route stage draws each trunk to one buffer. In this tree the clk port drove the roots
of the register tree and the macro tree directly, which route-16's repair had buffered halfway
(``wire14352``) and this run's did not, and the stage stopped::

    Error: global_route.tcl, 164 trunk clk drives 2 pins, and only a trunk to one buffer is drawn

The clock tree stage now puts an sg13g2_buf_16 halfway between the port and the loads of a trunk
that has more than one (``clk_trunk_buffer`` at 687.2, 1007.2 um). The next global route stopped
on tck, whose first buffer ``clkbuf_0_tck`` stood under the VSS Metal4 stripe at x = 730.2 um,
with no room for the 3 um Metal4 bridge to its pin. Such a buffer now moves to the middle of the
gap beside the stripe (``clkbuf_0_tck`` to x = 740.3 um, and ``wire14520`` of hclk to 2,010.0
um)::

    clk from west (0.36, 918.54) Metal3 to clk_trunk_buffer/A (687.21, 1007.16): leg on Metal4 at
        5.36 918.54 5.36 1007.16, bridge 684.21 to 687.21 um
    hclk from south (2651.52, 0.36) Metal2 to wire14520/A (2020.64, 198.25): leg on Metal2 at
        2651.52 0.36 2651.52 198.25, bridge 2023.64 to 2020.64 um
    tck from west (0.36, 602.28) Metal3 to clkbuf_0_tck/A (740.88, 361.20): leg on Metal4 at
        5.36 602.28 5.36 361.20, bridge 737.88 to 740.88 um

Clock tree
----------

Route-16's two slow clock pins (272.51 ps at typical against 150 ps) hung on tree nets whose buffer
the legalizer had put in the band across strip M from every one of its loads. The stage's move of
tree loads to a net on their own side found no sibling there with room under the fanout limit and
within its arrival window, so 21 loads stayed on connections across a macro. On this placement the
tree of commit 79abc31 left 20, and clk registers reached 399.61 ps
(``u_operand_stage.byte_hot[47]``) and 240.89 ps (``u_mac_array/g_lane[7].lane_weight[7]``) on the
global routes. The hclk tree had leaf buffers up to 800 um from their registers
(``clkbuf_5_31__f_hclk`` at x = 959.5 um, its ``ahb_hrdata`` registers at 1,750 to 1,800 um), and
9 hclk registers were over 150 ps, the worst 167.91 ps.

The stage now moves a tree buffer whose loads all cross a macro to its loads' centroid, on their
side, and one whose loads all lie more than 250 um away to their centroid, before it moves loads.
The loads still left on a connection across a macro get an sg13g2_buf_8 of their own at their
centroid on their side. The slews below are estimates at typical on the global routes (typical
Liberty, the slow wire fit divided by its capacitance scale, every register clock pin and every
tree buffer input), not the sign-off's extraction.

======================================  =============  =============  =============
on route-17's placement                 79abc31        p40            p41 (5664a1b)
======================================  =============  =============  =============
buffers moved to their loads                           7              23
loads moved off a crossing                             49             48
loads left, buffered on their side      20, none       9, 4 buffers   10, 5 buffers
clock tree stage, setup (ns)            -0.064         -0.167         +0.098
global route stage, setup (ns)          -0.223         -0.208         -0.274
registers over 150 ps (estimate)        11             13             4
worst register (ps)                     399.61         167.91         153.24
clock pins over 150 ps (estimate)       34             26             19
======================================  =============  =============  =============

P40 is the crossing rule alone, which cleared the clk registers and left 13 hclk registers over;
p41 adds the far-load rule. The four registers left over 150 ps
are ``ahb_hrdata`` registers of hclk at 152.46 to 153.24 ps. The pins over 150 ps that are not
registers are buffer inputs on long single-load wires, up to 354.18 ps
(``clkbuf_side_3_clknet_7_26__leaf_clk_regs/A``); the sign-off's clock-pin slew counts register
and macro clock pins.

Detailed route and ECO rounds
-----------------------------

The detailed route took 2,490 s beside a CI run and ended with no marker, at -0.370 ns setup
(``u_operand_stage.byte_hot[2]`` to ``u_operand_stage.act[0]``) and -0.095 ns hold at fast.
Route-16's detailed route was -0.879 ns on lane 13's clock-gate enables. The first ECO round sized
14 cells up, took ``load_channel[1]`` to a later leaf (0.070 ns), left ``act[0]`` its own clock
since its other paths allowed only 0.216 ns of the 0.420 ns it needed, and added 11 hold buffers.
Its antenna repairs gave 101 and 24 diodes.

=================  ===========  ===========  ============  =====
round              setup (ns)   hold at      markers       time
                                fast (ns)                  (s)
=================  ===========  ===========  ============  =====
detailed route     -0.370       -0.095       0             2,490
first              +0.099       +0.023       0             3,362
second             +0.055       +0.023       0             1,674
third              +0.106       +0.023       0             156
=================  ===========  ===========  ============  =====

The final stage reads +0.106 ns setup at slow and +0.023 ns hold at fast, with no slew or
capacitance violation in the flow's timing. The flow's fanout report lists 24 drivers over 8 (up
to 21, ``_62319_``). A probe of commit a948086's global route stage listed such drivers too
(up to 24), and route-16's sign-off electrical check passed on that design.

Sign-off
--------

The sign-off of the final database of commit 5664a1b (``make signoff``, 8 jobs) had not ended its
DRC check when this record was written, so it has no verdict line here. Slack (60 of 60), electrical, port skew, crossings, equivalence, structure, grid,
placement, antenna, power, IR drop, bench (17 of 17), coverage and RTL checks pass. Four checks
fail, and clocks stays open::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 2 of 62919 loaded nets have no or partial parasitics
          (unrouted or open?): net8570, _24120_
    FAIL  routing      5 of 6 items passed
          fail opens: 2 of 62921 signal nets open: net8570 (_58221_/A on Metal1 at 1469.315
          1275.955 um does not reach fanout8584/X), _24120_ (_58263_/Y on Metal1 at 1197.480
          1259.755 um does not reach _58264_/B1)
    FAIL  lvs          10 of 11 items passed
          fail opens: 2 opens: net8570 is in 9 pieces, the smallest with fanout8584/X, _24120_
          is in 2 pieces, the smallest with _58263_/Y
    FAIL  gatesim      12 of 24 items passed
          fail synth/test=mbist_pass: fails from seed2: BENCH FAIL:
          fpn_tb.dut.u_u_wt0.u_macro: A_BIST_EN changed next to an operation at 22.6 ns
    OPEN  clocks       30 of 33 items passed
          fail slew/func/typ_1p20V_25C: 196.93 ps (at most 150),
          u_ahb_slave.ahb_hrdata[14]$_DFFE_PN0P_/CLK; 4 of 8377 pins over

The two open nets are the ECO's: its third round made one pin swap on ``_58264_``
(``sg13g2_a22oi_1``, B1 and B2) and nothing else, so no net counted as touched and no detailed
route ran, while both swapped nets had lost their wires. The round now counts a cell whose pin
nets changed as touched, and stops before it writes a database that holds a signal net with no
wire (commit 8d1d4fa; the check names exactly these two nets on the third round's database and
none on the second's).

Every one of the 12 runs on the synthesized netlist failed at its second seed at 22.6 ns, inside
the power-up reset, on the macro model's rule that no access may stand next to a change of
A_BIST_EN; the 12 runs on the final netlist passed. The probable cause, not yet traced in a
waveform, is the mend of commit aa1770c: the weight store's enables are now cleared by a reset
that asserts two clk edges after ``rst_n`` falls, so at power-up they start from the flops'
random values, while the BIST enable's delay flops, which ``rst_n`` does not clear by design, are
also random for two edges. A trace after this run confirmed it and found the fault in the macro
models' window, not in the RTL (the bench's record, section Power-on window of the macro models).

The four slow clock pins are the ``ahb_hrdata`` registers of hclk that the global-route estimate
put at 152 to 153 ps, 44 ps under the sign-off's figure. Their leaf buffer stayed 820 um away
because the tree builder's dummy load ``clkload546`` beside it counted as a near load. The clock
tree stage now moves dummy loads with their buffer (commit 8d1d4fa). Its probe p43 on route-17's
placement moved ``clkbuf_5_29__f_hclk`` and ``clkbuf_5_27__f_hclk`` as well, kept the clock tree
stage at +0.098 ns and the global route stage at -0.274 ns, and left no register among the 16
clock pins over 150 ps in the estimate (the worst are tree buffer inputs on long single-load
wires, up to 431.63 ps). The own checks reset_x, scan_shift (8 clk chains of 994 and 995 flops,
137 on hclk), bist_cycles (20,541 cycles) and clock_trunk_width pass on this database. They ran
beside the sign-off, so em_derated and peak_power, which read its power reports, found none and
failed unjudged; they were not run again.
