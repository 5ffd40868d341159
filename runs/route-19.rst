Run route-19: leaf buffers sized for their reach, and the mended ECO
=====================================================================

Run route-19 lays out the RTL of commit aa1770c again, with the flow of commit 2ec0149: the ECO
that counts pin swaps as touched and stops on a net left without a wire, dummy clock loads that
follow their leaf buffer (both commit 8d1d4fa), and tree buffers sized for the reach of their
loads (commit 2ec0149). Route-18, a clean checkout of commit e166c01 at 8 threads, built the
netlist and placement and stopped in its first ECO round. Route-19 took route-18's stage databases
up to detailed placement, whose inputs are the same at both commits, and ran the clock tree and
global route at 4 threads and every later stage at 7.

Route-18
--------

Route-18 repeated route-17's placement exactly: -0.08 ns setup (TNS -0.11 ns) after detailed
placement and +0.098 ns at slow after the clock tree stage. Its global route ended with no edge
over capacity at -0.154 ns setup at slow (route-17: -0.274 ns), and its detailed route took 2,089
s and ended with no marker at -0.169 ns setup at slow and -0.029 ns hold at fast.

Its clock tree left no register clock pin over 150 ps in the estimate at typical on the global
routes (typical Liberty, the slow wire fit divided by its capacitance scale), but the worst were
close: ``u_operand_stage.return_word_1[0]`` at 137.03 ps and ``u_ts4.conv.rdata[18]`` at 130.35
ps. Route-17's sign-off had read 44 ps more than this estimate on its worst pins. Both hang on
sg13g2_buf_8 leaf buffers whose loads spread far: ``clkbuf_7_27__f_clk_regs`` drives 6 pins in a
box of 154 x 484 um, and ``clkbuf_7_58__f_clk_regs`` 7 pins in 295 x 446 um, with its
``u_ts4.conv`` read registers 220 to 300 um away. Route-18 was stopped in its first ECO round once
route-19's detailed route had ended.

Clock tree
----------

The clock tree stage now makes a tree buffer sg13g2_buf_16 when its farthest load, dummy loads
aside, lies more than 200 um away. On route-18's placement it sized 85 buffers, from leaves at
200.7 um to branch buffers at 545.0 um.

=========================================  =============  =============
on route-18's placement                    route-18       route-19
=========================================  =============  =============
buffers made sg13g2_buf_16                                85
clock tree stage, setup at slow (ns)       +0.098         +0.077
global route stage, setup at slow (ns)     -0.154         -0.116
global route stage, hold at fast (ns)      +0.050         +0.051
worst register clock pin (estimate, ps)    137.03         97.21
detailed route, setup at slow (ns)         -0.169         -0.101
detailed route, hold at fast (ns)          -0.029         +0.008
detailed route markers                     0              0
=========================================  =============  =============

The worst register pin of route-19 is ``u_ts4.conv.rdata[18]`` at 97.21 ps. Eleven clock pins stay
over 150 ps in the estimate, all of them tree buffer inputs (up to 360.75 ps at
``clkbuf_side_3_clknet_7_26__leaf_clk_regs/A``), which the sign-off's clock-pin slew does not
count. Route-19's detailed route took 2,672 s at 7 threads
beside route-18's detailed route and first ECO round.

ECO rounds and final stage
--------------------------

The first ECO round gave four ``u_operand_stage.act`` registers a later clock through one delay
cell each (0.098 to 0.215 ns), since no leaf within 300 um arrived late enough, and sized and
buffered the rest. Every detailed route of every round ended with no marker, and the check of
commit 8d1d4fa found no net without a wire after any round.

=================  ===========  ===========  =======  =====
round              setup at     hold at      markers  time
                   slow (ns)    fast (ns)             (s)
=================  ===========  ===========  =======  =====
detailed route     -0.101       +0.008       0        2,672
first              +0.058       +0.015       0        3,862
second             +0.052       +0.025       0        1,949
third              +0.093       +0.025       0        1,236
=================  ===========  ===========  =======  =====

The final stage reads +0.093 ns setup and +0.048 ns hold at slow, +0.025 ns hold at fast, with no
slew or capacitance violation in the flow's timing, 57.8% utilization and 2,926,135 um2 of design
area. The flow's fanout report lists 12 drivers over 8, as route-17's listed 24 and its sign-off
electrical check passed.

.. image:: route-19.png
   :alt: final layout of run route-19

Sign-off
--------

The sign-off of route-19's final database at commit 2ec0149 (``make signoff``, 8 jobs, from the
checkout that built it) ended ``SIGNOFF FAIL`` with 23 checks passed. DRC passed with no marker
after 6,227 s, its longest deck running alone for most of that time (density is not checked). It
passed slack (60 of 60), electrical (28 of 28), corners, constrained,
exceptions, sdc, size, structure, placement, crossings, grid, antenna, equivalence, bench (17 of
17), coverage, mutants (28 of 30 and 16 of 20 caught), power, IR drop, macros and the RTL checks.
Clocks, parasitics, routing, LVS and gate simulation passed every item but one, the row that
signoff/pending still held for route-17's miss in each, and the record failed on two figures::

    FAIL  clocks       33 of 34 items passed
          fail pending/*: nothing fails under the pending row fpn:clocks: remove the row
    FAIL  gatesim      24 of 25 items passed
          fail pending/*: nothing fails under the pending row fpn:gatesim: remove the row
    FAIL  record       22 of 24 items passed
          fail excepted_endpoints: 15994, recorded as 16184 (within 0.02)
          fail setup_slack_ns: 0.092522, recorded as -0.13025 (within 0.17)

Setup is +0.093 ns at slow in func and bist (``u_operand_stage.byte_hot[37]`` to
``u_operand_stage.act[23]``), hold +0.048 ns at slow and +0.025 ns at fast; the worst path of each
mode and corner is in route-19-paths.txt. Every clock pin is within 150 ps of slew at typical (the
worst 94.23 ps), and port skew is 0.342 ns against 0.5 ns, so
the buffer sizing of commit 2ec0149 and the dummy-load move of commit 8d1d4fa closed the clock-pin
slew that route-16 and route-17 left open. The gate simulation passed all 24 runs, the 12 on the
synthesized netlist at the second seed included.

Commit 41a1621 empties signoff/pending. A second sign-off of the same final database at that
commit (6 jobs, run beside the first from a checkout whose build links to route-19's stage
databases) passed clocks (33 of 33), routing, LVS (11 of 11), gate simulation (24 of 24) and the other checks
that had ended when its session ended; its DRC had not ended and gave no verdict. In the first run, power is 138.48 mW in
the BIST run (the record holds 138.20 mW) and the static drop 0.686% (8.24 mV); the floorplan check passes
at 59.2% utilization.

The own checks reset_x, scan_shift (8 clk chains of 994 and 995 flops, 137 flops on hclk),
bist_cycles (20,541 cycles from Update-DR, every macro passing) and clock_trunk_width pass on the
final database, and the hand-off views were built from it and checked (``make handoff``, 3
threads; the timing models are within 42 ps of the flat block's port timing at nominal).

After the first run, em_derated (worst Metal5 at 88.5% of the derated limit on VDD at (848.12,
18.90 um) in the BIST run, Metal1 at 83.3%) and peak_power passed on its power reports, so
signoff/pending is empty. The record's figures of exceptions and slack were renewed from this
database (``signoff run signoff/fpn.toml --only exceptions,slack --record``: slack 60 of 60 and
exceptions 3 of 3 passed again), giving 15,994 excepted endpoints, +0.093 ns setup and +0.025 ns
hold.

Whole sign-off
--------------

A whole sign-off of the same final database at commit 4c34f9f (``signoff run signoff/fpn.toml``, 7
jobs, from a checkout whose build links to route-19's stage databases, beside route-20's layout
run) ended ``SIGNOFF PASS``, with the lock compared::

    PASS  drc          3 of 3 items passed, 5888 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS fpn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the first run's: +0.093 ns setup and +0.025 ns hold, 94.23 ps worst clock-pin
slew, 0.342 ns port skew, 138.48 mW and 0.686% static drop in BIST, 304 crossings and no DRC
marker. The electrical check's worst pins are ``u_wt0.u_macro/A_DOUT[0]`` at 56.9 fF of 64 fF and
``u_ts5.conv.u_macro/A_ADDR[6]`` at 0.513 ns of 0.595 ns slew, both at slow. The bench's runs took
81 s together.

A release sign-off of the same database at commit 3c97add (``signoff run signoff/fpn.toml
--release``, 7 jobs) also ended ``SIGNOFF PASS`` with 30 checks passed, in 43 minutes, since its DRC
leaves out the kit's extra rules for a block of over 10,000 cells (1,823 s).
