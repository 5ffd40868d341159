Run route-16: clock trunks drawn at their rule, TopMetal1 gaps blocked
======================================================================

Run route-16 is ``make signoff`` from a clean checkout of commit f31bd3c at 7 threads and 7
sign-off jobs. Its first ECO round stopped on the antenna repair (below), and the build went on
from the ECO stage at commit 4876aea, pulled into the same checkout; every earlier stage has the
same inputs at both commits. Run route-15, a clean checkout of commit 7f94d3c at 8 threads, ran
beside it up to its first ECO round and was stopped there.

Route-15: route-14 again
------------------------

Route-15's placement databases at 8 threads were identical to those of a 6-thread build of the same
commit (route-14 ran at 6), its global route stage ended at route-14's +0.093 ns, and its detailed
route as route-14's did, at -0.323 ns with 17 markers, all on ``_32871_``::

    srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:_32871_
    srcs: net:_32871_ net:VSS

The net runs from ``_68659_`` in band L (825.1, 582.1 um) to ``_68665_`` in band U (827.0, 1047.1
um), and its guide crosses strip M on TopMetal1 in the gcell column at x = 828.0 to 835.2 um. The
VSS trunk of the south tap at 30% of the width ends at 827.64 um and its VDD trunk starts at 829.64
um, so the TopMetal1 track at 828.2 um lies in a 2 um gap where no 1.64 um wire fits. The global
router counted that track, and the detailed router, with no TopMetal1 room there, laid the net on
Metal4 through the obstructions over ``u_ts5.lat`` and ``u_ts4.lat``.

The global route stage now blocks every gap between TopMetal1 supply wires narrower than a wire and
its two spacings (4.92 um), 24 gaps on this floorplan. In route-16 the guide of ``_32871_`` crosses
strip M on Metal4 in the channel between the stacks at x = 900 to 907 um, and the detailed route
ended with no marker.

Clock trunks
------------

The own check clock_trunk_width failed in route-9 and route-13 on Metal2 wires of minimum width at
the first buffers of clk, hclk and tck. The detailed router narrows a wire of a non-default rule to
the layer's width near each pin it enters, and every ECO round's fresh route of the port nets made
such wires again, each time with an antenna diode on the port net. The global route stage now
draws each trunk, after its antenna repair, as a fixed wire at 0.4 um from the port to the first
buffer's input pin, and blocks the routers from each piece (``5_1_grt_clock_trunks.txt``)::

    clk from west (0.36, 918.54) Metal3 to wire14352/A (718.40, 1003.79): leg on Metal4 at 5.36
        918.54 5.36 1003.79, bridge 715.40 to 718.40 um
    hclk from south (2651.52, 0.36) Metal2 to wire14353/A (1964.01, 198.25): leg on Metal2 at
        2651.52 0.36 2651.52 198.25, bridge 1967.01 to 1964.01 um
    tck from west (0.36, 602.28) Metal3 to clkbuf_0_tck/A (620.88, 341.88): leg on Metal4 at 5.36
        602.28 5.36 341.88, bridge 617.88 to 620.88 um

The long pieces reach the pin over a 3 um Metal4 bridge and a stack of double-cut vias, so that
only the stack is tied to the gate while Metal2 and Metal3 are made. No trunk net was among the 66
nets over the antenna ratio after the detailed route, and clock_trunk_width passed on the detailed
route's database with no narrow wire (803.3 um of clk, 885.4 um of hclk, 880.9 um of tck).

The first ECO round stopped in the antenna repair with ``ANT-0016 Cannot create wire for net clk``.
The repair builds a wire from the guides of every net whose type is not ROUTED, and the trunks had
the type FIXED. The ECO now gives the trunk nets the type ROUTED while their paths stay fixed,
which is what the detailed router reads.

Detailed route
--------------

Blocking the gaps costs the crossings of strip M some TopMetal1 room. The global route stage ended
at -0.353 ns against route-15's +0.093 ns, and the detailed route at -0.879 ns against -0.323 ns,
on the same paths: the slot-write enables of lane 13's clock gates, whose decode in band U is fed
from ``u_operand_stage.return_row_3[0]`` in band L across strip M, and whose gates take their clock
1.1 ns before the launching register.

=====================================  ===========  ===========
slow corner                            route-15     route-16
=====================================  ===========  ===========
global route stage, setup (ns)         +0.093       -0.353
global route stage (s)                 300          284
detailed route, setup (ns)             -0.323       -0.879
detailed route, hold at fast (ns)      -0.016       -0.101
detailed route (s)                     2,228        1,565
markers after the detailed route       17           0
=====================================  ===========  ===========

ECO rounds
----------

The first round buffered the slow drivers of that decode (``_57510_`` and three other
sg13g2_o21ai_1, and the output of ``return_row_3[0]``), eleven SRAM outputs and one SRAM input,
took 8 registers to a later clock (1 to a later leaf, 7 by one delay cell), sized 12 cells and
added 24 hold buffers. Its antenna repairs gave 113 and 35 diodes. No clock port net was routed
afresh, since the trunks are fixed, and every detailed route of the three rounds ended with no
marker.

=================  ===========  ===========  =========  ============  =====
round              setup (ns)   hold at      nets       markers       time
                                fast (ns)    routed                   (s)
=================  ===========  ===========  =========  ============  =====
detailed route     -0.879       -0.101                  0             1,565
first              -0.019       +0.006       138        0             1,902
second             +0.002       +0.010       12         0             1,183
third              +0.033       +0.021       2          0             472
=================  ===========  ===========  =========  ============  =====

The final stage reads +0.033 ns setup at slow and +0.021 ns hold at fast, with no slew or
capacitance violation in the flow's timing.

Final stage
-----------

Two sign-off passes on the first final databases each found a fault of the drawn trunks, and each
was fixed in the final stage alone, which was run again with the sign-off behind it:

* ``global_connect`` passes over dont-touch cells, so the trunks' first buffers (``wire14352``,
  ``wire14353``, ``clkbuf_0_tck``) had no supply, and sign-off's grid check failed on their six
  supply pins and its drop analysis stopped on them. The final stage now lifts the flag around
  ``global_connect`` (commit a6057c7).
* The router's checker, which sign-off runs on the final database, read each trunk piece inside its
  own obstruction as a short (16 on Metal2 to Metal4). The final stage now removes the 11
  obstructions over the trunks before it writes the database (commit 1d190e7); the stream never
  carried them.

That first pass also found slack and electrical clean, so their pending rows were removed.

Sign-off
--------

The third pass, on the final database of commit 1d190e7, ended ``SIGNOFF FAIL`` on record alone
(excepted endpoints 16,184 against the recorded 16,222, and wire length 6.10 against 6.31 m), with
clocks open; every other check passed::

    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    OPEN  clocks       30 of 33 items passed
          fail slew/func/typ_1p20V_25C: 272.51 ps (at most 150), u_wt0.rdata[42]$_DFF_P_/CLK;
          2 of 8351 pins over
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  record       22 of 24 items passed

The record's figures were renewed from this run (``--record`` on placement, exceptions, power and
parasitics). Port skew of clk is now 0.448 ns at slow (``u_output_buffer.fifo_count[0]``, 0 of 283
over), against 0.671 ns in route-13, whose lane 13 slot 3 gates stood across strip M from their
registers; in this placement no clock gate has a register across the strip. The two slow clock
pins hang on ``clknet_7_25_0_clk_regs``, an upper-level net driven from band U at (1321.9,
1016.8 um) across strip M to band L, one of the 21 tree loads that the clock tree stage could not
move off a connection across a macro.

=====================================  ===============  ===============
sign-off                               route-13         route-16
=====================================  ===============  ===============
setup at slow (ns)                     -0.002           +0.033
hold at fast (ns)                      +0.009           +0.021
port skew of clk at slow (ns)          0.671            0.448
clock pins over 150 ps at typical      13 (516 ps)      2 (272.51 ps)
worst SRAM input slew at slow (ns)     0.643 of 0.595   0.516 of 0.595
IR drop in BIST, VDD and VSS           0.684%, 0.716%   0.669%, 0.664%
clock_trunk_width                      fails            passes
=====================================  ===============  ===============

The worst setup and hold path of each mode at slow and fast are in route-16-paths.txt beside this
record. Every own check passed: floorplan, reset_x, scan_shift, bist_cycles (20,541 cycles),
clock_trunk_width, peak_power (BIST at 138.2 mW against the workload's 65.8 mW) and em_derated.
The grid change of commit 2047321 reached sign-off here for the first time. The Metal1 segment
over ``u_wt2``'s east end that read 126.1% in route-13 is gone from the ranking, and the worst
wire in BIST is now a Metal5 strap by the south tap::

    PASS Metal1: worst 0.385 mA/um against 0.5 (76.9%) on VSS from (1773.31, 204.12)
    PASS Metal5: worst 0.883 mA/um against 1 (88.3%) on VDD from (848.12, 18.90) to (853.58, 18.90)
    CHECK em_derated PASS                       (BIST; the workload run: 77.4%, Metal1)

The workload's static drop is 0.525% on VDD and 0.541% on VSS.

``make handoff`` on the final database of commit 1d190e7 built every view and passed its checks
(the abstract's pins and obstructions, the keep-out clear in the GDS). The timing models agree with
the block's flat timing on the eight port paths within 0.042 ns without derating; with 5% OCV,
which the models leave out, they read up to 0.318 ns more setup slack.
