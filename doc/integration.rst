=============================
yountville-fpn integration
=============================

The block is delivered to the chip's top level as a hard macro that contains its twelve SRAM
macros. Its outline is frozen at 2,756.64 x 1,837.08 um (specification, section Outline), and
TopMetal2 above it belongs to the chip. The logical rules for the surrounding logic are in the
interface specification, section Integration rules. This note gives what the top level needs to
place, power, clock, reset and test the block.

The figures come from run route-25, the final database with its release sign-off at commit 402bdb7
and its own checks, unless another run is named. The release sign-off ended SIGNOFF PASS, and every
own check passes. ``antenna_strict`` finds no marker on the final stream, and ``em_derated`` passes
in both power runs. Section Not checked lists what is open.

Views
=====

``make handoff`` builds every view from the final database into ``build/fpn/handoff``. The views
are rebuilt whenever they are needed and are never committed.

==================================  ==========================================================
file                                contents
==================================  ==========================================================
``fpn.gds``                         final stream, with the SRAM macros merged in
``fpn.lef``                         abstract: signal and supply pins, obstructions
``fpn.v``                           gate netlist for simulation and timing, without fillers
``fpn_physical.v``                  gate netlist with every instance and the supply nets
``fpn_slow_1p08V_125C.spef``        parasitics, slow corner
``fpn_typ_1p20V_25C.spef``          parasitics, typical corner
``fpn_fast_1p32V_m40C.spef``        parasitics, fast corner
``fpn_func.sdc``                    functional mode constraints
``fpn_shift.sdc``                   scan shift constraints
``fpn_bist.sdc``                    memory BIST constraints
``fpn_slow_1p08V_125C.lib``         timing model, slow corner
``fpn_typ_1p20V_25C.lib``           timing model, typical corner
``fpn_fast_1p32V_m40C.lib``         timing model, fast corner
==================================  ==========================================================

Abstract
--------

The abstract is a rectangle of the block's outline. Signal pins lie on Metal3 on the west and east
edges and on Metal2 on the south edge, with none on the north edge. Each supply has five pins on
TopMetal1, one at the end of each trunk where a TopMetal2 tap of the chip lands: three on the north
edge west of the keep-out and two on the south edge. They are the points that the sign-off takes
as the power sources.

Metal1 to TopMetal1 are obstructed over the whole outline, less the keep-out and less a clearance
of one routing pitch around every pin on the pin's own layer, so that the chip's router can reach
the pins from outside. TopMetal2 carries no obstruction. The keep-out (the northeast square, one
eighth of the width on a side) is open on every layer, and the stream holds no shape there. The
LEF cannot describe a notched outline, so the chip's placer must allow the temperature and process
monitor to be placed inside the block's rectangle.

Netlists
--------

The layout contains logic cells, tie cells, antenna diodes and fillers. It contains no tap or
decap cells, because the final stage adds fillers only.

=======================================  ================  ===========================
cells                                    ``fpn.v``         ``fpn_physical.v``
=======================================  ================  ===========================
logic cells and SRAM macros              yes               yes
tie cells (``sg13g2_tiehi``, 1,932,      yes               yes
``sg13g2_tielo``, 262)
antenna diodes (``sg13g2_antennanp``,    yes               yes
3,812)
fillers (``sg13g2_fill_*``, 154,438)     no                yes
supply nets ``VDD``, ``VSS``             no                yes
=======================================  ================  ===========================

An antenna diode sits on the net of every SRAM input that no tie cell drives and of every gate
that an SRAM output drives. The tie cells drive constants and the antenna diodes load their nets
and appear in the SPEF, so both stay in the netlist for simulation and timing. ``fpn_physical.v``
is meant for LVS against the stream.

Parasitics and constraints
--------------------------

The typical SPEF is the final stage's extraction with the kit's pattern rules. The slow and fast
files are the same extraction with its capacitance unit scaled by 1.12 and 0.88.

There is one SDC for each mode that the sign-off times (func, shift, bist). Each is written from
the mode's constraints after the clock tree, with the final extraction at the slow and fast
corners loaded. The port budgets count from the clock arrival at the register nearest the mean of
each clock's registers, and the written file names that register. The files need nothing but the
netlist and can be read as they are for timing the block flat inside the chip.

Checks
------

``make handoff`` fails when a view does not match the design:

* The abstract is read back and compared with the ports of ``fpn.v``: every port has exactly one
  pin on the side that the specification gives (route-25: 122 west, 69 east, 93 south, none north),
  each supply has three north and two south pins on TopMetal1, each holding one of the sign-off's
  power sources, no obstruction or pin lies in the keep-out, no obstruction covers a pin, Metal1
  to TopMetal1 are obstructed over at least 99% of the outline less the keep-out (route-25: 100%,
  and 99.94% on TopMetal1 because of the supply pins), and TopMetal2 is free.
* The stream is searched for shapes in the keep-out on every layer but the placement boundary.
* Each timing model is compared with the flat netlist (next section).

``make handoff-check-bad`` runs each check on a damaged copy of its view (an obstruction in the
keep-out, a keep-out moved onto the macros, a model without the ``jtag_tdo`` arc) and fails unless
each check fails.

Timing model
============

Contents
--------

Each Liberty file holds one cell, ``fpn``, for one corner of the functional mode (``scan_en`` and
``test_mode`` held at 0). It contains:

* a capacitance for every pin
* setup and hold checks from ``clk``, ``hclk`` or ``tck`` to every registered input, as single
  values that include the tree's insertion delay to the capturing registers
* a clock-to-output arc for every output, as a table of the output load, that includes the
  insertion delay to the launching register (``jtag_tdo`` from the falling edge of ``tck``)

The model is written with an ideal clock edge and no driving cell at the ports, because the chip's
timing adds its own drivers. Port delays, loads and on-chip variation are not in the model.

Use
---

The chip reads the model of the corner it times and drives ``clk``, ``hclk`` and ``tck`` at the
block's pins. The arcs count from the clock edge at the pin, whereas the block's own budgets count
from the mean clock arrival at its registers. The tree's insertion delay therefore appears as a hold
requirement at the inputs. With the clock edge at the pin and a minimum input delay of 0 ns, the
flat block's hold slack at slow on route-25 is -1.41 ns at ``s_axis_tdata[0]``, -1.52 ns at
``m_axis_tready``, -0.15 ns at ``ahb_haddr[2]`` and -0.14 ns at ``jtag_tdi``. The chip's tree must
reach the block's clock pins earlier by the insertion delay, so that it balances the block's
registers and not its pins, or the chip must delay its data by the same amount.

Limits
------

* On-chip variation is set aside when the model is written. A 5% derate applied at the top scales
  a clock-to-output arc like the flat paths, but a setup or hold check is a single value, so the
  model reads up to 0.35 ns more setup slack and up to 0.21 ns more hold slack than the flat block
  at slow on route-25 (table below). The block's ports must be signed off with the flat netlist,
  its SPEF and the chip's constraints, or the chip must add that margin at the ports.
* The checks do not depend on the slew at the data or clock pin, and the output arcs depend on the
  load only.
* Each arc comes from the latest path of its port at the corner.
* Scan shift and memory BIST have no model. ``scan_in`` carries the setup and hold checks of the
  scan flops, but the shift mode is timed flat with ``fpn_shift.sdc``, and BIST with
  ``fpn_bist.sdc``.
* The reset inputs carry only the arcs that their delay limits give, and they were not compared.

Comparison with the flat block
------------------------------

Each model is loaded in one OpenSTA session, in a top of a single instance with the block's port
names, and the flat netlist with its SPEF in another. Both sessions read the functional
constraints with every port budget counted from the clock edge at the block's pin, and report the
same port paths, first with the constraints' 5% OCV and then without derating. The comparison
fails if a path is missing in either session.

The figures below are from run route-25 (the final database with its release sign-off at commit
402bdb7). Inputs give the setup and hold slack of the worst path from the port, and outputs give
the latest and earliest arrival at the port, in ns. A positive setup or hold difference means the
model is optimistic. A negative arrival difference means the model shows the output earlier.

.. list-table::
   :header-rows: 2
   :widths: 18 14 9 9 9 9 9 9 9

   * - port
     - figure
     - slow
     -
     -
     - typical
     -
     - fast
     -
   * -
     -
     - flat
     - model - flat
     - model - flat, OCV
     - model - flat
     - model - flat, OCV
     - model - flat
     - model - flat, OCV
   * - ``s_axis_tdata[0]`` (clk)
     - setup slack
     - 5.941
     - -0.026
     - +0.168
     - -0.008
     - +0.116
     - +0.002
     - +0.086
   * -
     - hold slack
     - -1.414
     - +0.026
     - +0.212
     - +0.007
     - +0.125
     - -0.002
     - +0.079
   * - ``m_axis_tready`` (clk)
     - setup slack
     - 3.077
     - -0.021
     - +0.263
     - -0.006
     - +0.170
     - +0.001
     - +0.116
   * -
     - hold slack
     - -1.523
     - +0.014
     - +0.169
     - +0.002
     - +0.098
     - -0.004
     - +0.070
   * - ``dma_valid`` (clk)
     - latest arrival
     - 3.939
     - -0.042
     - -0.045
     - -0.017
     - -0.018
     - -0.005
     - -0.005
   * -
     - earliest arrival
     - 3.764
     - -0.042
     - -0.040
     - -0.018
     - -0.016
     - -0.005
     - -0.004
   * - ``m_axis_tdata[0]`` (clk)
     - latest arrival
     - 3.159
     - -0.042
     - -0.044
     - -0.018
     - -0.018
     - -0.005
     - -0.005
   * -
     - earliest arrival
     - 3.106
     - -0.042
     - -0.040
     - -0.017
     - -0.017
     - -0.005
     - -0.004
   * - ``ahb_haddr[2]`` (hclk)
     - setup slack
     - 2.709
     - -0.026
     - +0.346
     - -0.008
     - +0.213
     - +0.001
     - +0.135
   * -
     - hold slack
     - -0.146
     - +0.021
     - +0.105
     - +0.004
     - +0.057
     - -0.003
     - +0.032
   * - ``ahb_hrdata[0]`` (hclk)
     - latest arrival
     - 1.706
     - -0.043
     - -0.045
     - -0.018
     - -0.019
     - -0.006
     - -0.006
   * -
     - earliest arrival
     - 1.660
     - -0.043
     - -0.041
     - -0.018
     - -0.016
     - -0.005
     - -0.005
   * - ``jtag_tdi`` (tck)
     - setup slack
     - 46.630
     - -0.017
     - +0.068
     - -0.004
     - +0.047
     - +0.003
     - +0.036
   * -
     - hold slack
     - -0.136
     - +0.021
     - +0.088
     - +0.007
     - +0.048
     - +0.000
     - +0.025
   * - ``jtag_tdo`` (tck, falling)
     - latest arrival
     - 51.867
     - -0.031
     - -0.033
     - -0.012
     - -0.013
     - -0.004
     - -0.004
   * -
     - earliest arrival
     - 51.724
     - -0.032
     - -0.029
     - -0.012
     - -0.012
     - -0.004
     - -0.004

The flat column is without derating. Without derating the model agrees with the flat block within
0.043 ns at every corner. The outputs arrive 0.031 to 0.043 ns earlier in the model at slow, and
the cause of that difference has not been traced.

Outline and keep-out
====================

Core and die are the frozen outline, 2,756.64 x 1,837.08 um with the origin at the southwest
corner. The keep-out is a 344.64 um square at the northeast corner, x 2,412.00 to 2,756.64 um and
y 1,492.44 to 1,837.08 um, one eighth of the width rounded up to whole 0.48 um sites. It holds the
chip's temperature and process monitor. Route-25's final database has no cell, supply shape or
signal wire inside it and carries routing obstructions there on every layer from Metal1 to
TopMetal2. The block's signals route on Metal2 to TopMetal1, and its supply grid ends on
TopMetal1.

Pins
====

The signal pins lie on Metal3 on the west and east edges and on Metal2 on the south edge, each
0.2 um wide and 0.72 um deep (``clk`` is 0.4 um wide). The positions are the range of pin centres
along the edge, in um from the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 24 24 8 11 11 11 11

   * - pins
     - edge and position
     - clock
     - input (ns)
     - output (ns)
     - load
     - driver
   * - ``dma_*``, ``s_axis_*``
     - west, y 997.08 to 1,076.04 (band U)
     - clk
     - 3.4
     - 3.4
     - 15 fF
     - buf_4
   * - ``m_axis_*``
     - east, y 997.08 to 1,054.20 (band U)
     - clk
     - 3.8
     - 3.8
     - 15 fF
     - buf_4
   * - ``ahb_haddr``, ``ahb_htrans``, ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hready``
     - south, x 2.88 to 105.60 (west end channel of strip S)
     - hclk
     - 11.0
     -
     - 50 fF
     - buf_4
   * - ``ahb_hwdata``
     - south, x 954.24 to 984.00 (first gap)
     - hclk
     - 11.0
     -
     - 50 fF
     - buf_4
   * - ``ahb_hrdata``
     - south, x 1,773.12 to 1,802.88 (second gap)
     - hclk
     -
     - 11.0
     - 50 fF
     - buf_4
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``, with ``hclk`` and ``hresetn``
     - south, x 2,650.56 to 2,654.40 (east end channel)
     - hclk
     -
     - 11.0
     - 50 fF
     - buf_4, buf_8 on ``hclk``
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``tck``, ``trst_n``
     - west, y 599.76 to 603.12 (band L)
     - tck
     - 50.0
     - 50.0 from the falling edge
     - 30 fF
     - buf_4, buf_8 on ``tck``
   * - ``scan_in[8:0]``
     - west, y 591.36 to 598.08 (band L)
     - clk, hclk
     - 20.0 in shift
     -
     - 30 fF
     - buf_4
   * - ``scan_out[8:0]``
     - west, y 191.52 to 198.24 (band L)
     - clk, hclk
     -
     - 20.0 in shift
     - 30 fF
     - buf_4
   * - ``scan_en``, ``test_mode``
     - west, y 598.92 and 603.96 (band L)
     - static
     -
     -
     -
     - buf_4
   * - ``clk``
     - west, y 918.54 (mid-height, west end channel of strip M)
     - clk
     -
     -
     -
     - buf_8
   * - ``rst_n``
     - west, y 897.96
     - clk
     -
     -
     -
     - buf_4

The budgets are maximum delays outside the block, counted from the clock at the block's register
nearest the mean arrival of that clock. The minimum delays are 0 ns. The loads are the ones the
outputs were timed with, and the drivers (sg13g2_buf_4, and sg13g2_buf_8 on the clocks) are the
cells assumed to drive the inputs. In the func and bist modes the scan pins are timed at half their
clock's period (4.255 ns on ``clk`` for bits 7 to 0, 10 ns on ``hclk`` for bit 8). Every port is
registered inside the block, with no combinational path from an input to an output.

Power
=====

Taps
----

Each rail has five pins, one at the end of each TopMetal1 trunk, three on the north edge west of
the keep-out and two on the south edge. The chip's TopMetal2 taps land on them, and the block draws
no current through any other point. Each pin is a TopMetal1 rectangle 21 um wide and 10 um deep at
the die edge, and the VSS pin stands 2 um west of the VDD pin of its pair. The currents are those
of the sign-off's static drop analysis, summed over the solver's segments that leave each pin, for
both power runs of route-25. They are estimates (section Runs and rails).

==========  =================  =================  ===========  ===========  ===========  ===========
edge        VSS pin, x (um)    VDD pin, x (um)    BIST VDD     BIST VSS     workload     workload
                                                  (mA)         (mA)         VDD (mA)     VSS (mA)
==========  =================  =================  ===========  ===========  ===========  ===========
north       254.88 to 275.88   277.88 to 298.88   17.88        18.31        6.78         6.87
south       806.64 to 827.64   829.64 to 850.64   31.76        31.78        12.85        12.97
north       1,358.40 to        1,381.40 to        16.15        17.32        9.16         9.85
            1,379.40           1,402.40
north       1,907.88 to        1,930.88 to        19.40        18.68        12.95        12.42
            1,928.88           1,951.88
south       2,459.64 to        2,482.64 to        31.36        30.46        14.60        14.22
            2,480.64           2,503.64
==========  =================  =================  ===========  ===========  ===========  ===========

In memory BIST the two south taps carry more than half of each rail, because strips S and M lower
and band L draw on them.

Runs and rails
--------------

Peak power is the higher of two runs at 117.5 MHz, memory BIST and the sustained P3 pointwise pass
of the testbench's workload run. BIST is the peak, and the sign-off's power and drop checks use it,
with the workload as a variant. Both are at the typical corner (1.2 V, 25 C) with the activity of
the testbench on the final netlist. The macros' share rests on the typical power tables of the SRAM
Liberty, so every figure below is an estimate.

=============================================  ========================  ========================
quantity                                       memory BIST (peak)        workload, P3 pointwise
=============================================  ========================  ========================
testbench window (ns)                          97,002 to 227,971         6,328,969 to 6,361,648
total power                                    139.86 mW                 67.61 mW
macros                                         85.26 mW                  1.39 mW
clock network                                  25.23 mW                  25.26 mW
registers                                      24.53 mW                  26.34 mW
combinational logic                            4.83 mW                   14.62 mW
leakage, included above                        0.02 mW                   0.02 mW
current of each rail                           116.5 mA                  56.3 mA
static drop of VDD                             0.592% (7.10 mV)          0.462% (5.54 mV)
static drop of VSS                             0.601% (7.21 mV)          0.460% (5.52 mV)
=============================================  ========================  ========================

The drops are computed with ideal supplies at the five pins of each rail, so the chip's own drop to
its taps adds to them. The specification gives the block the whole limit of 1.6% at peak power (2%
at 1.25 times), which the VSS drop in BIST meets with 1.00 points (12.0 mV) to spare. At 1.25 times
the current every supply wire and via must stay within half of the technology LEF's DC current
density. The ``em_derated`` check finds every layer and cut of route-25 within that limit in both
runs. In BIST the worst is a Metal1 segment of VDD at 90.1% of the limit, with Metal5 at 84.7%,
TopMetal1 at 21.5% and TopVia1 at 14.0%. In the workload run the worst is a Metal1 segment of VDD
at 93.2%. The solver ties the rectangles of each cell's supply pin to one node, which lets the
Metal1 rails conduct sideways better than their metal. The solve with each supply pin cut to the
rectangle that spans its cell (``make power-report``) has not been run on route-25.

Clocks
======

=========  ===================  ===========  ========  ========================================
clock      pin                  func, bist   shift     insertion delay in the models, slow,
                                                       typical and fast (ns)
=========  ===================  ===========  ========  ========================================
``clk``    west, y 918.54       8.51 ns      40 ns     1.95 to 2.87, 1.26 to 1.92, 0.88 to 1.34
``hclk``   south, x 2,651.52    20 ns        40 ns     0.88 to 1.02, 0.58 to 0.68, 0.40 to 0.47
``tck``    west, y 602.28       100 ns       100 ns    0.65 to 0.72, 0.41 to 0.46, 0.28 to 0.31
=========  ===================  ===========  ========  ========================================

``clk`` (117.5 MHz) clocks the scheduler, the datapath, the weight store and the MBIST sequencer,
``hclk`` (50 MHz) the AHB slave, and ``tck`` (10 MHz) the TAP. The block's constraints take a setup
uncertainty of 3% of each period and a hold uncertainty of 50 ps. The trees are built from
sg13g2_buf_8, the driver assumed at the clock pins. The buffer at the end of the ``clk`` trunk, one
repeater on the ``hclk`` trunk and every tree buffer whose farthest load lay more than 200 um away
when the tree was built are sg13g2_buf_16, 84 in all in route-25 (71 in ``clk``, 10 in ``hclk``
and 3 in ``tck``). The ECO clocks 8 ``clk`` registers late to meet their setup. Seven of them take
their clock from a later leaf within 300 um, and one takes it through a delay cell (sg13g2_buf_1)
behind its leaf. The insertion delay in the table spans the smallest ``min_clock_tree_path`` and
the largest ``max_clock_tree_path`` value of each clock pin in route-25's models, which are written
without derating. At the slow corner the sign-off's mean clock arrival at the registers is 2.524 ns
for ``clk``, 1.072 ns for ``hclk`` and 0.797 ns for ``tck``.

The three clocks are asynchronous to each other and may come from independent sources. Crossings
join ``clk`` with ``hclk`` and ``clk`` with ``tck``, and none joins ``hclk`` with ``tck``. Each is a
level through a two-flop synchronizer (``sync_2ff``) or a bus held stable while such a level
qualifies it: the frame start and its frame size, the four-phase handshake of a weight access with
its address and data, the core status levels, and the BIST start, acknowledge, done and results
(specification, section Crossings). The block's constraints bound each crossing path to one
``clk`` period (8.51 ns) without clock latency and remove its hold check. The sign-off's crossing
check finds 304 crossings on route-25, each on its listed scheme. A flat top-level analysis that
reads the block's netlist must carry the same exceptions, which ``fpn_func.sdc`` contains.

Resets
======

The three resets are active low. Each enters a two-flop reset synchronizer of its own domain,
which asserts the internal reset at once and releases it on the second rising edge of the domain
clock after the pin rises. The weight store takes a second copy of ``rst_n`` that asserts on the
second rising edge of ``clk`` after the pin falls and releases like the other, so that the inputs
of the weight macros change only on ``clk`` edges. In ``test_mode`` the internal resets follow the
pins directly. Memory contents are not reset, and a reset of one domain alone leaves the other two
running (specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - reset
     - pin and domain
     - resets
     - rules for the chip
   * - ``rst_n``
     - west, y 897.96, ``clk``
     - scheduler, passes, ingress writer, egress and MBIST sequencer. A frame or BIST run in
       progress is dropped, the weights are kept, and ``dma_valid``, ``s_axis_tready`` and
       ``m_axis_tvalid`` fall at once.
     - Also resets the frame-store DMA and its stream, since leftover beats would be taken as the
       first beats of the next window, and the detection head's input, since a packet is cut
       short. Asserted for at least 60 ns (three ``hclk`` periods) and at power-up, with ``clk``
       running and at least three of its rising edges while it is low.
   * - ``hresetn``
     - south, x 2,653.44, ``hclk``
     - AHB slave registers. A running frame continues on its own copy of the settings.
     - Asserted for at least 60 ns and at power-up. AHB masters start no transfer in the two
       ``hclk`` cycles after its release.
   * - ``trst_n``
     - west, y 600.60, ``tck``
     - TAP to Test-Logic-Reset with IDCODE selected, MBIST_STATUS cleared.
     - Asserted at power-up. The TAP follows ``jtag_tms`` from the third rising edge of ``tck``
       after its release.

The block's constraints bound each reset pin to one period of its own clock (8.51, 20 and 100 ns)
and give it no hold check, since the release, and the assertion of the weight store's copy, pass
through a synchronizer.

Test access
===========

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and Capture-IR loads 0b0001. There
is no boundary-scan register. ``jtag_tdo`` changes on the falling edge of ``tck`` and is 0 outside
Shift-IR and Shift-DR.

=====  ============  ======  ==================================================
code   instruction   length  data register
=====  ============  ======  ==================================================
0x1    IDCODE        32      0x1F5E_0001, read only, selected after reset
0x8    MBIST_CTRL    1       BIST start and run state
0x9    MBIST_STATUS  121     done and the result of each macro, read only
0xF    BYPASS        1       bypass, also selected by every other code
=====  ============  ======  ==================================================

Memory BIST
-----------

A run applies March C- to all twelve macros at once, in four passes over solid and checkerboard
backgrounds through both ports. It is started and read over the TAP:

#. Stop functional traffic. A run starts only while the core is idle, a start during a frame waits
   for the frame to end, and START is refused while a run is in progress.
#. Select MBIST_CTRL and shift in a 1. Update-DR starts the run if the register captured 0, and
   clears MBIST_STATUS. While the run is in progress MBIST_CTRL captures 1.
#. Wait for the run. On route-25's final netlist it takes 20,541 ``clk`` cycles from Update-DR to
   done (175 us at 117.5 MHz), within the limit of 40,000.
#. Select MBIST_STATUS and shift out its 121 bits, least significant first. Bit 0 is done. For
   macro i (0 to 11, in the order of the interface specification, section MBIST_STATUS) bit 1 + 10i
   is the fail flag and bits 10i + 2 to 10i + 10 the first failing word address.
#. Load the weights and scale words again over AHB, because a run leaves every macro undefined.

``rst_n`` during a run aborts it, and done is never set. ``trst_n`` during a run lets it finish in
``clk`` without copying its results. The run of the ``bist_cycles`` check on route-25's final
netlist reads done and a pass for every macro.

Scan
----

Scan flops are inserted by the flow and stitched into nine chains. In the shift mode ``test_mode``
and ``scan_en`` are held at 1, ``clk`` and ``hclk`` run at 25 MHz (40 ns), and the tester holds the
resets inactive while the chains shift. ``test_mode`` also opens the clock gates and lets the
reset pins reach the flip-flops.

=======  ===================  ======  ===============
chain    scan_in, scan_out    clock   flops, route-25
=======  ===================  ======  ===============
0 to 6   bits 0 to 6          clk     994 each
7        bit 7                clk     995
8        bit 8                hclk    137
=======  ===================  ======  ===============

The TAP, the first stage of each synchronizer and the macros are not on a chain. The
``scan_shift`` check on route-25's final netlist shifts a pattern through each chain and reads it
out after exactly the chain's length.

Not checked
===========

* Power is computed at the typical corner only, with the SRAMs' typical power tables and activity
  from a simulation without cell delays, so glitch power and leakage at 125 C are left out. The
  drop is static. No dynamic drop was computed.
* Route-25's views were built from its final database by ``make handoff``, not by the release
  sign-off, and pass its abstract, keep-out and model checks. ``make handoff-check-bad`` passes on
  them. The timing models were not used in a top-level analysis.
* The pins of the abstract carry no antenna data.
* Scan is checked in shift only. No capture mode is constrained and no test patterns exist. In
  route-25's shift simulation the SRAM models report their BIST enable changing next to an
  operation 36 times, and no check covers the macro contents after a scan shift.
* The crossing check is structural. The data's stability and the pulse widths rest on the
  testbench.
* The parasitics come from the kit's pattern rules, which are nominal only. The slow and fast
  extractions scale their capacitance by 1.12 and 0.88.
