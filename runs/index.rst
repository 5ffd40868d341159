Runs
====

Every run of the back end that decided something, from the trial syntheses of the first RTL to the
clean-checkout runs of ``make signoff``, has a row below and a record under its name. A lettered run
that replayed or probed another is a section of that run's record (route-3b and route-8d have their
own), the two routes of the trial netlist share the first route's record, and the grid variants
judged on route-3's layout are in the power grid record.

.. list-table::
   :header-rows: 1
   :widths: 14 9 27 8 8 10 9 8 9 8

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - cells
   * - LANES 14
     -
     - synthesis, workload 22.4 frames/s
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 48,623
   * - LANES 16
     -
     - synthesis, workload 26.6 frames/s
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 50,261
   * - LANES 18
     -
     - synthesis
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 60,189
   * - LANES 20
     -
     - synthesis
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 63,246
   * - place-1
     -
     - detailed placement, failed (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 47,861
   * - place-2
     -
     - detailed placement
     - -2.36
     - -37.99
     -
     - not reached
     - not reached
     - 56%
     - 47,861
   * - place-3
     -
     - detailed placement
     - -1.01
     - -16.24
     -
     - not reached
     - not reached
     - 56%
     - 48,011
   * - place-4
     -
     - detailed placement
     - -0.99
     - -15.35
     -
     - not reached
     - not reached
     - 56%
     - 48,376
   * - place-5
     -
     - detailed placement
     - -0.47
     - -2.11
     -
     - not reached
     - not reached
     - 56%
     - 45,605
   * - place-6
     - 809b30b
     - detailed placement
     - -0.21
     - -0.32
     -
     - not reached
     - not reached
     - 56%
     - 45,616
   * - first route
     - 3cc3943
     - detailed route, 8 passes, stopped (slack at global route)
     - -0.304
     - not kept
     - -0.064 slow
     - 0
     - 7,700
     - 58.5%
     -
   * - second route
     - 1ab9f4a
     - detailed route, 10 passes, stopped (slack at global route)
     - -0.267
     - not kept
     - -0.046 slow
     - 0
     - 251
     - 58.5%
     -
   * - route-1
     - 24cf974
     - detailed route, 30 passes, stopped (slack at global route)
     - -0.104
     - -0.135
     - +0.058 slow
     - 0
     - 2
     - 58.6%
     -
   * - route-2
     - 1d4681e
     - routed database (slack on extracted wires)
     - -1.050
     - -31.009
     - -0.098 slow
     - 0
     - 0
     - 58.6%
     -
   * - route-2, ECO
     - 96431f7
     - ECO, stopped in its antenna round (slack after sizing)
     - -0.140
     - -0.140
     - +0.021
     - 0
     - 2
     - 58.6%
     -
   * - route-2, ECO
     - 9dfcd41
     - ECO, in its antenna round when the session ended
     -
     -
     -
     - 0
     -
     -
     -
   * - route-3
     - 3d69854
     - final database, GDS, sign-off
     - -0.109
     - -0.613
     - +0.026 fast
     - 0
     - 0, deck 8
     - 58.7%
     -
   * - route-3b, first round
     - ebdf5c7
     - ECO round on route-3's routed database
     - -0.227
     - -1.336
     - -0.039 fast
     -
     - 0
     -
     -
   * - route-3b, second round
     - 3842f1a
     - final database, GDS, sign-off
     - -0.079
     - -0.093
     - +0.022 fast
     - 0
     - 0, deck 0
     - 58.7%
     -
   * - route-3b, third round
     - dd3bbb8
     - final database, GDS, sign-off
     - +0.063
     - 0
     - +0.022 fast
     - 0
     - 0, deck 0
     - 58.7%
     -
   * - route-4, route-3's grid
     -
     - global route, stopped for the new grid (slack after the tree)
     - +0.081
     -
     -
     - 0
     - not reached
     -
     -
   * - route-4
     - 044604e
     - global route, overflow (slack after the tree)
     - +0.073
     - 0
     - +0.046 fast
     - 50
     - not reached
     - not kept
     -
   * - route-4 at 45%
     - 5300ff4
     - global route, stopped (slack after the tree)
     - +0.050
     -
     -
     -
     - not reached
     -
     -
   * - route-4 at 50%
     -
     - global route, overflow (slack after the tree)
     - -0.237
     - -2.515
     -
     - 834
     - not reached
     -
     -
   * - route-5
     - 3a2e575
     - global route, overflow (slack after the tree)
     - +0.095
     - 0
     - +0.051 fast
     - 557
     - not reached
     - not kept
     -
   * - route-5 at 45%
     -
     - first global routing pass (27,946 overflows)
     - not run
     - not run
     - not run
     - not run
     - not reached
     -
     -
   * - route-5a
     - cfcab30
     - global route, overflow (slack after the tree)
     - +0.045
     - 0
     - +0.036 fast
     - 82
     - not reached
     - not kept
     -
   * - route-5a, Metal2 0.5
     -
     - global route of route-5a's tree database
     -
     -
     -
     - 14
     - not reached
     -
     -
   * - route-5b
     -
     - global route, overflow (slack after the tree)
     - +0.099
     -
     -
     - 65
     - not reached
     -
     -
   * - route-5c
     -
     - global route, stopped (slack after the tree)
     - -1.214
     -
     -
     -
     - not reached
     -
     -
   * - route-5d
     -
     - global route, stopped (slack after the tree)
     - -1.813
     -
     -
     -
     - not reached
     -
     -
   * - route-5e
     -
     - global route, stopped (slack after the tree)
     - +0.094
     -
     -
     - 122 after 30 iterations
     - not reached
     -
     -
   * - route-5f
     -
     - global route, stopped (slack after the tree)
     - -0.074
     -
     -
     -
     - not reached
     -
     -
   * - route-6
     - 6daf80e
     - global route stage, antenna repair running (slack after the first repair round)
     - -0.651
     - -5.000
     - +0.050 slow
     - 14
     - not reached
     - not kept
     -
   * - route-6a
     - 16138b5
     - global route, overflow (slack after the tree)
     - +0.049
     - 0
     - +0.050 fast
     - 69
     - not reached
     - not kept
     -
   * - route-6b
     -
     - global route stage, routing the diodes when recorded (slack after the first repair round)
     - -0.651
     -
     -
     - 14
     - not reached
     -
     -
   * - route-7, copy 7a
     - b77fe13
     - global route, stopped
     -
     -
     -
     - 14
     - not reached
     -
     -
   * - route-7, copy 7b
     - b77fe13
     - global route, stopped over capacity
     -
     -
     -
     -
     - not reached
     -
     -
   * - route-7, copy 7c
     - b77fe13
     - global route stage, antenna route unfinished
     -
     -
     -
     - 0
     - not reached
     -
     -
   * - route-7, copy 7d
     - b77fe13
     - global route, stopped unfinished
     -
     -
     -
     -
     - not reached
     -
     -
   * - route-7, copy 7e
     - b77fe13
     - global route stage
     - -0.587
     - -1.470
     - +0.073 slow
     - 0
     - not reached
     - 58.9%
     -
   * - route-7, copy 7f
     - b77fe13
     - global route stage
     - -0.622
     - -1.291
     - +0.074 slow
     - 0
     - not reached
     -
     -
   * - route-8
     - 6a38d75
     - final database, GDS, sign-off
     - -0.130
     - -0.384
     - +0.023 fast
     - 0
     - 0, deck 0
     - 58.9%
     -
   * - route-8a
     - 6a38d75
     - detailed route
     - -0.632
     - -27.135
     - -0.028 fast
     - 0
     - 0
     - 58.9%
     -
   * - route-8b
     -
     - third ECO round replayed, stopped
     -
     -
     -
     -
     - 104
     -
     -
   * - route-8, tree option
     -
     - clock tree
     - +0.047
     -
     - -0.049 slow
     - not reached
     - not reached
     -
     -
   * - route-8c
     - 55fc944
     - final database, GDS, part of sign-off
     - +0.005
     - 0
     - +0.021 fast
     - 0
     - 0
     - 58.9%
     -
   * - route-8d
     - fcf271f
     - final database, GDS, sign-off stopped
     - -0.138
     - -0.159
     - +0.020 fast
     - 0
     - 2
     - 58.9%
     -
   * - route-9a
     - 38a3390
     - global route stage
     - -0.273
     - -0.966
     - +0.050 fast
     - 0
     - not reached
     - 59.1%
     -
   * - route-9b
     - 38a3390
     - global route stage
     - -0.013
     - -0.013
     - +0.051 fast
     - 0
     - not reached
     - 58.0%
     -
   * - route-9c
     - 38a3390
     - clock tree
     - +0.01
     - 0
     - -0.00 worse corner
     - not reached
     - not reached
     - not kept
     -
   * - route-9
     - 38a3390
     - final database, GDS, sign-off
     - +0.006
     - 0
     - +0.020 fast
     - 0
     - 0, deck 0
     - 59.4%, less keep-out
     -
   * - route-9d
     - c9ebd73
     - final database, part of sign-off
     - +0.001
     - 0
     - +0.020 fast
     - 0
     - 0
     - 59.4%, less keep-out
     -
   * - route-10a
     - a43adfd
     - first global route
     -
     -
     -
     - 1
     - not reached
     -
     -
   * - route-10
     - a43adfd
     - global route stage
     - -0.515
     - -1.113
     - +0.051 fast
     - 1
     - not reached
     - 57.9%
     -
   * - route-10
     - a43adfd
     - detailed route
     - -0.954
     - -13.377
     - +0.005 fast
     - 1
     - 0
     - 57.9%
     -
   * - route-10
     - a43adfd
     - first ECO round, stopped (slack after sizing)
     - -0.726
     - -2.7
     - +0.022
     - 1
     - 678
     - not kept
     -
   * - route-11
     - 3f3f254
     - global route stage
     - -0.474
     - -2.784
     - +0.051 fast
     - 0
     - not reached
     - 57.9%
     -
   * - route-11
     - 3f3f254
     - detailed route
     - -0.687
     - -10.901
     - +0.002 fast
     - 0
     - 0
     - 57.9%
     -
   * - route-11
     - 6975b28
     - first ECO round, stopped
     - -1.807
     - -95.943
     - -0.839 slow
     - 0
     - 0
     - 58.0%
     -
   * - route-12
     - e3a0b09
     - global route stage
     - -0.123
     - -0.185
     - +0.052 fast
     - 0
     - not reached
     - 57.8%
     -
   * - route-12
     - e3a0b09
     - detailed route
     - -0.723
     - -9.391
     - -0.042 fast
     - 0
     - 0
     - 57.8%
     -
   * - route-12b
     - 33876f3
     - first ECO round
     - -1.049
     - -11.905
     - -0.457 fast
     - 0
     - 0
     - 57.9%
     -
   * - route-13a
     - 33876f3
     - global route stage on route-12's tree
     - -0.244
     - -0.598
     - +0.051 fast
     - 0
     - not reached
     - 58.0%
     -
   * - route-13
     - 33876f3
     - global route stage
     - -0.244
     - -0.598
     - +0.051 fast
     - 0
     - not reached
     - 58.0%
     -
   * - route-13
     - 33876f3
     - detailed route
     - -0.345
     - -2.627
     - -0.033 fast
     - 0
     - 0
     - 58.0%
     -
   * - route-13
     - 3472cb5
     - first ECO round
     - -0.037
     - -0.053
     - +0.014 fast
     - 0
     - 0
     - 58.0%
     -
   * - route-13
     - 3472cb5
     - final, sign-off (setup at slow, hold at fast)
     - -0.002
     - -0.002
     - +0.009 fast
     - 0
     - 0 / 0
     - 58.0%
     - 45,616
   * - route-13b
     - 62d40ee
     - fourth ECO round, replayed
     - +0.022
     - 0
     - +0.024 fast
     - 0
     - 0
     - 58.0%
     -
   * - route-14
     - 2047321
     - global route stage
     - +0.093
     - 0
     - +0.050 fast
     - 0
     - not reached
     - 57.7%
     -
   * - route-14
     - 2047321
     - detailed route
     - -0.323
     - -1.754
     - -0.016 fast
     - 0
     - 17
     - 57.7%
     -
   * - route-15
     - 7f94d3c
     - global route stage
     - +0.093
     - 0
     - +0.050 fast
     - 0
     - not reached
     - 57.7%
     - 
   * - route-15
     - 7f94d3c
     - detailed route
     - -0.323
     - -1.754
     - -0.016 fast
     - 0
     - 17
     - 57.7%
     - 
   * - route-16
     - f31bd3c
     - global route stage
     - -0.353
     - -3.041
     - +0.050 fast
     - 0
     - not reached
     - 57.7%
     - 
   * - route-16
     - f31bd3c
     - detailed route
     - -0.879
     - -11.886
     - -0.101 fast
     - 0
     - 0
     - 57.7%
     - 
   * - route-16
     - 4876aea
     - first ECO round
     - -0.019
     - -0.021
     - +0.006 fast
     - 0
     - 0
     - 57.7%
     - 
   * - route-16
     - 4876aea
     - final (1d190e7), sign-off (setup at slow, hold at fast)
     - +0.033
     - 0
     - +0.021 fast
     - 0
     - 0 / 0
     - 57.7%
     - 45,616
   * - route-17
     - 5664a1b
     - global route stage
     - -0.274
     - -0.459
     - +0.051 fast
     - 0
     - not reached
     - 57.8%
     -
   * - route-17
     - 5664a1b
     - detailed route
     - -0.370
     - -0.553
     - -0.095 fast
     - 0
     - 0
     - 57.8%
     -
   * - route-17
     - 5664a1b
     - final, sign-off (setup at slow, hold at fast)
     - +0.107
     - 0
     - +0.023 fast
     - 0
     - 0 / not ended
     - 57.8%
     -
   * - route-18
     - e166c01
     - global route stage
     - -0.154
     - -0.268
     - +0.050 fast
     - 0
     - not reached
     - 57.7%
     -
   * - route-18
     - e166c01
     - detailed route (stopped in the first ECO round)
     - -0.169
     - -0.191
     - -0.029 fast
     - 0
     - 0
     - 57.7%
     -
   * - route-19
     - 2ec0149
     - global route stage
     - -0.116
     - -0.117
     - +0.051 fast
     - 0
     - not reached
     - 57.8%
     -
   * - route-19
     - 2ec0149
     - detailed route
     - -0.101
     - -0.246
     - +0.008 fast
     - 0
     - 0
     - 57.8%
     -
   * - route-19
     - 2ec0149
     - final, sign-off (setup at slow, hold at fast)
     - +0.093
     - 0
     - +0.025 fast
     - 0
     - 0 / 0
     - 57.8%
     -
   * - route-20
     - 4c34f9f
     - final, release sign-off (setup at slow, hold at fast)
     - +0.093
     - 0
     - +0.025 fast
     - 0
     - 0 / 0
     - 57.8%
     -
   * - route-21
     - e68736f
     - detailed route (stopped in the first ECO round)
     - -0.149
     - -0.492
     - -0.003 fast
     - 0
     - 0
     - 58.6%
     -
   * - route-22
     - 322e81a
     - detailed route (router stopped, DRT-0206)
     - not reached
     - not reached
     - not reached
     - 0
     - 8
     - 58.7%
     -
   * - route-23
     - 4e61ed3
     - global route stage
     - -0.114
     - -0.487
     - +0.050 fast
     - 0
     - not reached
     - 58.3%
     -
   * - route-23
     - 4e61ed3
     - detailed route
     - -0.428
     - -2.899
     - -0.003 fast
     - 0
     - 0
     - 58.3%
     -
   * - route-23
     - 4e61ed3
     - final, sign-off (setup at slow, hold at fast)
     - +0.101
     - 0
     - +0.022 fast
     - 0
     - 0 / 0
     - 58.4%
     - 45,916
   * - route-24
     - b566ec6
     - final, sign-off (setup at slow, hold at fast)
     - +0.057
     - 0
     - +0.022 fast
     - 0
     - 0 / 0
     - 58.4%
     - 45,916
   * - route-25
     - 5fcf627
     - final, release sign-off (setup at slow, hold at fast)
     - +0.108
     - 0
     - +0.031 fast
     - 0
     - 0 / 0
     - 58.2%
     - 45,916

The trial placements were timed at the slow corner (1.08 V, 125 C) with ideal clocks and placement
parasitics, and give no hold slack. Later figures come from the stage reports at both corners
(``slow_1p08V_125C`` and ``fast_1p32V_m40C``) with 5% OCV, and from route-3 on the route, ECO and
final stages extract as sign-off does. WNS and TNS are setup slack at the slow corner, at the stage
reached unless the stage column names another point. Overflow counts the grid edges over capacity
at the end of the global route, and DRC the router's markers, followed by the count of the kit's
DRC deck where sign-off ran it. Area is cells and macros over the core, keep-out included for the
trial placements and excluded for route-9 and route-9d. Cells are counted without the buffers that
ABC inserts, and for place-6 without buffers and ties, as sign-off's size check counts them. "Not
reached" marks a stage that the run did not get to, "not kept" a figure whose database was not
kept, and an empty cell a figure that the record does not give.

Route-25 lays out the same RTL with rows up to strip N and each SRAM input's diode in its pin's
column, and its row gives the figures of the release sign-off at commit 402bdb7; the first build
with the new rows alone (commit 42680ac) was stopped in its detailed route, and its short record is
a section of route-25's. Route-24 lays out the same RTL with a stronger Metal5 grid and a port
timing stage, and its row gives its whole sign-off's figures at commit ab89b1f. Route-23 lays out the same RTL with antenna diodes at every SRAM pin, and its final row gives its
whole sign-off's figures. Route-21 added those diodes at the global route stage and was stopped in
its first ECO round, and route-22's detailed route stopped on a router error; their short records are
sections of route-23's. Route-20 is route-19 rebuilt by make from a clean checkout, with every
stage database identical to route-19's, and its row gives the release sign-off's figures. Route-19's final row gives its
sign-off's figures, and the rows before it the flow's, as for route-16 and route-17. Route-18 was
stopped in its first ECO round, and its short record is a section of route-19's. Route-15 was stopped after its detailed
route, and its short record is a section of route-16's. Route-10, route-11, route-12 and route-12b
were stopped in their first ECO rounds and have no final database, and route-14 stopped after
its detailed route; its short record is a section of route-13's.
