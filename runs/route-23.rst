Run route-23: antenna diodes at the SRAM pins, and the stricter antenna deck
============================================================================

The kit's antenna deck, made stricter so that a diode or driver counts only from the layer that
joins it to a gate, marks gates in the stream that check_antennas and sign-off pass (review
finding R40). check_antennas reads only the antenna values of an SRAM's LEF, so it sees neither
the wire inside the macro, up to 41% of the ratio limit at an input, nor that a macro's output
driver joins its pin only through the macro's metal. Route-23 lays out the RTL of commit aa1770c
again with a diode beside every SRAM input and every gate that an SRAM output drives, and with a
fourth ECO round that gives diodes to the gates that the stricter deck marks on the third round's
stream. Route-21 and route-22 were earlier forms of the same change and were stopped.

Route-21 and route-22
---------------------

Route-21 (commit e68736f) kept route-19's placement and added the diodes at the start of the
global route stage, each at its pin, for the legalizer to place. The rows at the pin edges were
already full, and 2,812 of the 4,232 gate pins were left with their diode more than 12 um away
(up to 185.5 um). A second pass after the stage's repairs added 2,742 more, which landed no
nearer. The pin edges of ``u_ob0`` and ``u_ob1`` face the top 128 um of band U, which has no rows
(specification, section Strips and bands), so their diodes went 140 to 160 um away. The stricter
deck on a stream of route-21's detailed route ran 869 s and marked 422 gates over 220, at 99
places:

* address gates inside ``u_ob0`` at up to 291.9, the net of each pin running far to its diode;
* gates on standard-cell nets whose driver joins only on a higher metal, up to 583.1 at
  ``u_ts3.lat.rdata[48]`` and 483.3 on ``acc[40]``. Of these nets, 13 were not among the 59 that
  check_antennas reported on the same database, so the ECO's antenna repair would not reach them.

Route-21 was stopped in its first ECO round.

Route-22 fixed the diodes of the SRAM inputs in the rows nearest their pins before global
placement. Its clock tree stage crashed in latency balancing on a diode among the clock sinks
(signal 11 in ``LatencyBalancer::buildGraph``), so the macro clock pins now take their diodes at
the global route stage. In its second attempt the placement stage's ``repair_tie_fanout`` gave each of the 980
diodes on tie nets a tie cell of its own and left the macro pins with none, so 1,347 pins took a
second diode at the global route stage, which ended at -0.449 ns. Its detailed route stopped on a
connectivity error of the router (DRT-0206) with 8 markers left. A tie cell's output is a drain joined on Metal1 within 5 um of its load, so tie-driven
pins now count their tie cell and take no diode.

Route-23
--------

Route-23 ran the flow of commit 1936d29 from route-22's power grid database (the synthesis,
floorplan, scan and power grid inputs are unchanged since commit 4c34f9f), at 8 threads through
detailed placement, 4 for the clock tree and global route and 7 from the detailed route on.

The placement stage fixed 2,456 diodes beside the SRAM inputs (tie-driven and clock pins aside)
before global placement. The global route stage added 1,440 more before its first route, for the
768 gates that SRAM outputs drive, the 28 SRAM clock pins and the pins whose nets the placement
and clock tree repairs had changed, and 583 after its own repairs. Each ECO round added diodes
only for nets left with none: 71 in the first round, 5 in the second and none in the third. After
the final stage 474 of the 4,232 gate pins have their nearest diode more than 15 um beyond reach
(the rowless margin of ``u_ob0`` and ``u_ob1`` aside), at most 58.7 um, and none has a net without
one.

The stricter deck ran 973 s on the third round's stream and passed: 92 marks over 200, none over
220. Two standard cells held marks (200.4 and 201.2 on Metal3), and the fourth round gave their
inputs 6 diodes and routed 9 nets again. The other marks are address gates inside ``u_ob0`` and
``u_ob1`` at 201.1 to 211.5 on Metal2, whose pins reach their diodes across the rowless 128 um.

==================================  ===========  ===========  ===========  ===========
stage                               setup slow   TNS slow     hold fast    time (s)
                                    (ns)         (ns)         (ns)
==================================  ===========  ===========  ===========  ===========
detailed placement                  +0.02        0                         369
clock tree                          -0.542       -1.256       +0.050       128
global route (no edge over cap.)    -0.114       -0.487       +0.050       617
detailed route (no marker)          -0.428       -2.899       -0.003       1,816
first ECO round                     +0.054       0            +0.022       2,035
second ECO round                    +0.095       0            +0.022       1,379
third ECO round                     +0.101       0            +0.022       576
stricter antenna deck                                                      973
fourth ECO round                    +0.101       0            +0.022       580
clock-pin stage                     +0.101       0            +0.022       625
final                               +0.101       0            +0.022       167
==================================  ===========  ===========  ===========  ===========

Against route-19 the clock tree stage ends 0.62 ns worse (the ``m_axis_tready`` input path to
``u_output_buffer.fifo_count``) and the detailed route 0.33 ns worse (the BIST compare path from
``u_wt3``'s collar to the status register of ``u_ts3.lat``, through a sg13g2_nor4_2 at 2.15 ns of
slew), since the fixed diodes take the first rows at every pin edge. The first ECO round buffered
that gate and ended at +0.054 ns. Every detailed route of every round ended with no marker.

Clock pins
----------

A first whole sign-off of the final database built from the fourth round failed clocks alone:
three read registers of ``u_ts4.conv`` saw 249.19, 220.34 and 200.73 ps of clock slew at typical
against 150 ps (3 of 8,377 pins). The tree had left them on a branch net of ``clk`` driven by
``wire14748``, an sg13g2_buf_16 in band L, that runs 1,050 um over strip M to three leaf buffers
and the three registers. That run was stopped once the failure was clear; every check that had
ended by then passed, slack, electrical, routing, LVS, power and IR drop among them. The stricter
deck on that final stream passed with 82 marks over 200 and none over 220.

The clock-pin stage (commits 910dac6 and 4e61ed3) now follows the fourth round. It gives each
register or macro clock pin over 0.18 ns of slew at slow an sg13g2_buf_8 beside it, repairs the
timing that the later clocks move, and routes the touched nets. On route-23 it buffered exactly
those three pins (0.270, 0.297 and 0.242 ns at slow), routed 19 nets again with no marker and no
antenna violation, and left the slack as it was.

.. image:: route-23.png
   :alt: final layout of run route-23

Sign-off
--------

The whole sign-off of the final database (``signoff run signoff/fpn.toml --record``, 10 jobs, from
a checkout of commit 4e61ed3 beside the lock) ended ``SIGNOFF PASS`` with 29 checks passed; frozen,
rebuilt, levels and faults had nothing to judge, and the record was written rather than compared::

    PASS  slack        60 of 60 items passed, 324 s
    PASS  clocks       33 of 33 items passed, 718 s
    PASS  electrical   28 of 28 items passed, 305 s
    PASS  drc          3 of 3 items passed, 3289 s
    PASS  mutants      2 of 2 items passed, 1502 s
    SIGNOFF PASS fpn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================================  ==================  ==================
figure                                   route-19            route-23
=======================================  ==================  ==================
setup at slow (ns)                       +0.093              +0.101
hold at slow / fast (ns)                 +0.048 / +0.025     +0.103 / +0.022
port skew (ns)                           0.342               0.254
worst clock-pin slew at typical (ps)     94.23               103.40
power in BIST (mW)                       138.48              139.58
static drop in BIST, VSS                 0.682%              0.670%
cells (buffers and ties aside)           45,916              45,916
sg13g2_antennanp                         317                 4,945
utilization (floorplan check)            59.2%               59.8%
=======================================  ==================  ==================

DRC ran the kit's extra rules and found no marker; the largest, extra0, took 2,740 s. The bench
runs took 53 s in all. Of the own checks, reset_x, scan_shift (994 or 995 flops on each clk chain,
137 on hclk), bist_cycles (20,541 cycles, every macro passing), clock_trunk_width, the floorplan
check (15 items) and antenna_strict (82 marks over 200, none over 220, 1,271 s at 2 threads
beside the sign-off) pass. peak_power passes. em_derated fails on short Metal1 VSS rail pieces at cell edges:
0.522 mA/um against 0.5 (104.3%) on 0.3 um at (849.63, 218.94 um) beside
``u_ahb_slave.wt_wdata[31]`` in BIST, and 110.9% on two pieces in the workload, the worst at
(1977.88, 1013.04 um) under ``u_ts3.conv.rdata[26]``. The solve draws each cell's current at its
pin centres (review finding R26). Metal5 reads 89.0% in BIST and every cut is within its limit. No ``--release`` run and no clean rebuild of route-23 were made.
