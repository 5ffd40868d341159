Run route-12: the corrected buffer guard from a clean checkout
==============================================================

Run route-12 is ``make signoff`` from a clean checkout of commit e3a0b09 at 10 threads and 12
sign-off jobs: route-11's flow with a macro pin of strip M counted on the side of the band it
faces. The buffer guard then moved 3 buffers after the placement's design repair, 2 after its
timing repair, none after the tree's and 1 in the global route stage, and no clock gate.

=====================================  ===========  ===========  ===========
stage, slow corner                     route-10     route-11     route-12
=====================================  ===========  ===========  ===========
clock tree, setup (ns)                 -0.019       +0.071       -0.045
first global route, edges over         1            0            0
capacity (extra iterations)            (100)        (12)         (13)
global route stage (s)                 4,844        310          397
global route stage, setup (ns)         -0.515       -0.474       -0.123
nets over the antenna ratio after      350          79           75
the detailed route
detailed route, setup (ns)             -0.954       -0.687       -0.723
detailed route, hold (ns), fast        +0.005       +0.002       -0.042
SRAM outputs buffered by the first     19           131          20
ECO round
=====================================  ===========  ===========  ===========

The clock report of the tree database (placement estimate, slow corner) gives clk an insertion of
2.832 to 3.562 ns (mean 3.250 ns) and the port registers of clk at most +0.290 ns from the mean.
The global route stage repaired the antennas with 397 diodes and 337 layer jumpers and left 3 nets
over the ratio.

The detailed route lost 0.6 ns against the global route stage on the operand stage's activation
registers. The worst, ``u_operand_stage.act[104]``, takes its data through ``_47637_``, a
sg13g2_a22oi_1 in band L that drives 0.20 pF at 2.62 ns of slew to ``_47638_`` in band U, across
strip M. In the first ECO round six read registers of ``u_ts3.lat`` needed a later clock, by at most 0.111
ns, five from a later leaf and one from a delay cell, against 0.8 ns and 23 registers in route-11,
whose read data the faulty guard had left to the SRAM outputs.

The first ECO round's routes did not clear. After its antenna repair (153 and 8 diodes) each
detailed route ended its ten passes with 14 to 34 markers, and the retries that route the markers'
nets afresh did not remove them: shorts on TopMetal1 between nets crossing strip M, and a Metal4
wire of ``net7921`` over ``u_ts5.conv.u_macro``, through the global route's obstruction and a VSS
strap of the macro grid. The run was stopped there, over an hour into the round, when the
session ended. There is no final database, sign-off verdict or layout picture of this run.

Route-12b: the first ECO round without fresh routes of marker nets
------------------------------------------------------------------

Run route-12b continued route-12's build from its routed database with the ECO of commit 33876f3
(full router passes, no fresh route of marker nets; earlier stages' inputs unchanged). Its first
attempt routed the clock port nets afresh only when touched, and its extraction then held ``clk``
with no connection, so the slow corner's parasitics could not be read. With the port nets routed
afresh in every round, the round ended in 2,809 s with no marker after five detailed routes (10
threads, beside route-13):

=====================================  ================  =======
detailed route                         markers at end    minutes
=====================================  ================  =======
after the repairs                      0                 6.7
first antenna repair (153 diodes)      0                 16.8
second antenna repair (8 diodes)       0                 9.5
clock port nets (clk, hclk, tck)       0                 5.4
port diodes (clk, hclk)                0                 5.4
=====================================  ================  =======

Timing got worse, not better: -1.049 ns setup at slow (-0.723 ns before the round), -0.420 ns
hold at slow and -0.457 ns at fast (-0.042 ns). The launch clock of
``u_operand_stage.byte_hot[49]`` came 0.69 ns later than before the round. Tracing its tree
showed every buffer down to ``clkbuf_7_27__f_clk_regs`` within 17 ps of before, and its output
net ``clknet_7_27__leaf_clk_regs`` at 0.573 pF against 0.390 pF: the clock slew repair had moved
``u_operand_stage.byte_hot[42]`` from that upper-level net to a leaf, and the fresh route of the
net it left came back longer. Commit 3472cb5 therefore leaves such registers where the tree put
them. The run was stopped after its first round.
