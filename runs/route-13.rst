Run route-13: design repair margins at global route, and an ECO that routes to the end
======================================================================================

Run route-13 is ``make signoff`` from a clean checkout of commit 33876f3 at 8 threads and 8
sign-off jobs. Its first ECO round was stopped while it moved registers off upper-level clock
nets (the fault that run route-12b found), and the build went on from the ECO stage at commit
3472cb5, pulled into the same checkout. Every stage before the ECO has the same inputs at both
commits, so the build is the one that a clean checkout of 3472cb5 makes at 8 threads.

Global route stage
------------------

Route-12's detailed route lost 0.6 ns against its global route stage on the operand stage's act
registers. Their paths run through chains of sg13g2_a22oi_1, which has no larger size, each
driving a long wire. The worst, ``u_operand_stage.act[104]``, met setup at +0.237 ns on the global
routes and missed by 0.723 ns on the detailed ones, mostly in one gate::

    _47637_/Y (sg13g2_a22oi_1)   global route   0.159 pF   2.053 ns slew   1.616 ns delay
    _47637_/Y (sg13g2_a22oi_1)   routed         0.205 pF   2.616 ns slew   2.029 ns delay

The routed slew is over the Liberty's 2.507 ns. The design repair of the global route stage now
keeps the margins that placement keeps (40% of the slew limit, 20% of the capacitance), and setup
is repaired to +0.1 ns. Run route-13a replayed the stage alone on route-12's tree database at 4
threads: 375 slew and 71 capacitance violations under the margins took 272 buffers and 206 sizings,
gate outputs over 1.5 ns of slew at the slow corner fell from 112 to 4, and that path went to
+0.837 ns. Route-13's own global route stage, at 8 threads, gave the same figures as route-13a.

=====================================  ===========  ===========
slow corner                            route-12     route-13
=====================================  ===========  ===========
clock tree, setup (ns)                 -0.045       -0.045
first global route, edges over         0 (13)       0 (12)
capacity (extra iterations)
global route stage (s)                 397          564
global route stage, setup (ns)         -0.123       -0.244
antenna diodes, global route stage     397          365
nets over the ratio after the stage    3            12
detailed route (s)                     907          1,735
detailed route, setup (ns)             -0.723       -0.345
detailed route, hold at fast (ns)      -0.042       -0.033
=====================================  ===========  ===========

The worst path at the global route stage is now an SRAM read, ``u_ts3.lat.rdata[29]`` at
-0.244 ns, and the loss from the global to the detailed routes fell from 0.600 to 0.101 ns. Stage
times are wall-clock with another run beside this one.

ECO rounds
----------

The first round (2,849 s) took 15 registers to a later clock (10 from a later leaf within 300 um,
5 by one delay cell), buffered 11 overloaded or slow drivers and 7 SRAM outputs, sized 5 drivers
for their load and 22 cells for setup, and added 8 hold buffers. Each of its five detailed routes ended with no marker:

=====================================  ================  =======
detailed route                         markers at end    minutes
=====================================  ================  =======
after the repairs                      0                 6.2
first antenna repair (163 diodes)      0                 15.8
second antenna repair (21 diodes)      0                 10.5
clock port nets (clk, hclk, tck)       0                 5.7
port diodes (clk, hclk)                0                 6.2
=====================================  ================  =======

It ended at -0.037 ns setup at slow (TNS -0.053 ns), +0.014 ns hold at fast, one slew violation
and no net over the antenna ratio.

The second round (881 s) took two registers to a later leaf, buffered one driver and routed 10
nets again (-0.020 ns), and the third (973 s) sized two cells and routed 8 (-0.002 ns, one slew
violation). Every round routed the clock port nets afresh, and each fresh route of clk and hclk
broke the antenna rule at the first buffer's input, so each took a port diode there.

Sign-off
--------

The final database read -0.002 ns setup at slow and +0.024 ns hold at fast in the flow's timing,
and the sign-off (commit 3472cb5, three modes, every corner) ended SIGNOFF FAIL on two checks
and open on two:

====================  ==============================================================  ==========
check                 route-13                                                        route-9
====================  ==============================================================  ==========
slack                 -2.3 ps on one of 19,306 endpoints (BIST status of              +0.006 ns
                      ``u_ts3.conv``), setup at slow in func and bist; hold
                      +0.009 ns at fast
clocks (port skew)    0.671 ns on 1 of 283 registers at slow                          0.734 ns, 28
clocks (pin slew)     516 ps on 13 pins at typical                                    758.1 ps, 17
electrical            one SRAM input, 0.643 ns against 0.595 ns at slow               300.5 fF
record                excepted endpoints 16,222 against 16,216 recorded               passed
DRC, LVS, antenna     no marker, clean, no net over the ratio                         same
static IR drop        0.716% VSS, 0.684% VDD in BIST (139.0 mW)                       0.751%
====================  ==============================================================  ==========

The worst setup and hold path of each mode at the slow and fast corners, cut from the sign-off's
timing reports, are in route-13-paths.txt beside this record.

Both clock misses sit on the gated byte clocks of lane 13's slot 3
(``u_operand_stage.g_lane_load[13].g_slot[3]``); their cause was not traced on this run. The
record's figures were renewed from this database (``--record`` on placement, exceptions and
power). Of the own checks, reset_x, scan_shift, bist_cycles (20,541 cycles) and peak_power (139
mW in BIST, 66.95 mW in the workload) passed. clock_trunk_width failed on two Metal2 wires of
minimum width at the first buffer of clk, two of hclk and one of tck. em_derated failed at 126.1%
in BIST on the same Metal1 segment as route-9 (1682.94, 203.82), since this run has route-9's
power grid, and passed in the workload at 89.7%. The workload's static drop was 0.557% VSS and
0.538% VDD.

Run route-13b replayed a fourth ECO round on the third round's database outside the build, with
the ECO of commit 62d40ee. It gave ``u_ts3.lat.u_macro/A_BIST_ADDR[2]`` a buffer of its own and
``u_ts3.conv.u_collar.bist_stat[6]`` an sg13g2_buf_1 on its clock (0.099 ns later), and ended at
+0.022 ns setup at slow and +0.024 ns hold at fast with no slew or capacitance violation and no
marker, in the flow's timing. No sign-off has judged that database.

Run route-14
------------

Run route-14 is ``make route`` from a clean checkout of commit 2047321 at 6 threads, the power
grid change for em_derated (record of the power analysis), beside route-13's sign-off. Its first
global route left no edge over capacity (7 extra iterations), the global route stage ended at
+0.093 ns setup, and the detailed route at -0.323 ns setup and -0.016 ns hold at fast, but with
17 markers: one net, ``_32871_``, laid on Metal4 straight across strip M at x = 826.5 to 830 um,
through the obstructions over ``u_ts5.lat`` and ``u_ts4.lat`` and their supply pins, under the
TopMetal1 trunk of the south tap at 30% of the width. The grid change touches only strip S and
band L, so this looks like a placement that put a crossing under the trunk, which route-13 did
not have, rather than the grid; the global route stage reported no congestion. It was not traced
further, and route-14 went no further than the detailed route.
