Run route-25: rows to strip N and a diode in each SRAM pin's column
====================================================================

Route-24's final stream failed ``antenna_strict`` at one gate pair inside ``u_ob0`` (nearest input
B_ADDR[2]) at 237.3 against 220. The stricter deck counts a diode only from the layer that joins
it, and the gate carries the macro's own Metal2 from the Metal2 step on, so only a diode joined on
Metal1 or Metal2 protects it there. Route-24's router reached the pin through a via and a Metal3
jog, and joined its diodes through Metal3 136 um below. Two things put the diodes out of reach of
a Metal2 join:

* The floorplan removed every row that reached the keep-out's height, and the rows of band U above
  y = 1,489.32 um ran across the whole width, so the top 128 um of band U had no rows. The diodes
  of ``u_ob0`` and ``u_ob1`` stood 128 um or more below their pins.
* Elsewhere the diodes stood in the nearest rows in pin order, and the address pins, 0.51 um
  apart, pushed theirs along the row, up to 20 um from their pins. A repair that put a buffer in front of a pin left the
  pin's diode on the buffer's input net, and the diode that the global route stage then added was
  legalized up to 41 um away (``u_ob0`` B_ADDR[0] to [8] at 24 to 41 um on the global route of a
  first build with the new rows alone, commit 42680ac, which was stopped in its detailed route).

Fix
---

* Rows that reach into the keep-out now end 2 um west of it (commit 42680ac). Rows 394 to 426 end
  at x = 2,409.60 um, and the top row below ``u_ob0`` and ``u_ob1`` ends 3.25 um below their pins.
* Each SRAM input's diode stands where the pin's Metal2 track lands on its pin A, in the nearest
  row where that column is free of other diodes, is fixed, and carries a property naming its pin
  (commit 850b5f9). The global route stage, every ECO round, the clock-pin stage and the port timing
  stage move a pin's diode back to the pin's net after their repairs, and a pin with none takes a
  new one in its column.
* The detailed route stage moves cells from under the Metal2 leg of a drawn clock trunk and
  blocks placement over the leg (commit 5fcf627). The first detailed route of commit 850b5f9
  stayed at 29 markers from its eighth pass on, most of them between the hclk trunk's leg in the east
  end channel of strip S and the pins of four cells that global placement had put under it; that
  route was stopped and the stage run again.

The antenna stages of commits 97cabb9 and b7cba2d, tried on route-24, are not in the flow and stay
in flow/retired.

Flow
----

Route-25 was built by ``make build/fpn/6_final.gds build/fpn/6_final.v FPN_THREADS=7`` in a clean
clone whose build folder started empty: the stages through the global route at commit 850b5f9,
and the detailed route and every later stage at commit 5fcf627, which changes only the detailed
route stage's inputs. The first build with the new rows alone (commit 42680ac, 8 threads) was
stopped in its detailed route, which stood at 24 markers at the hclk trunk, once its global route
had shown the address diodes of ``u_ob0`` 24 to 41 um from their pins.

==================================  ===========  ===========  ===========  ===========
stage                               setup slow   TNS slow     hold fast    time (s)
                                    (ns)         (ns)         (ns)
==================================  ===========  ===========  ===========  ===========
global placement                                                           87
detailed placement                  -0.38        -2.02                     420
clock tree                          -0.164       -0.328       +0.050       152
global route (no edge over cap.)    -0.035       -0.035       +0.051       350
detailed route (no marker)          -0.373       -1.578       -0.056       1,477
first ECO round                     +0.080       0            +0.032       1,620
second ECO round                    +0.112       0            +0.031       1,878
third ECO round                     +0.112       0            +0.031       865
stricter antenna deck                                                      842
fourth ECO round                    +0.100       0            +0.031       1,123
clock-pin stage                     +0.108       0            +0.031       573
port timing stage                   +0.108       0            +0.031       140
final                               +0.108       0            +0.031       163
==================================  ===========  ===========  ===========  ===========

Every detailed route of every stage ended with no marker. The clock-pin stage buffered no pin
and routed 4 nets again, and the port timing stage found +0.108 ns on the extracted routes and
repaired nothing. The global route stage moved 503 diodes
back to their pins' nets after the placement's repairs and 185 after its own, and added 796 diodes
(the clock pins' and those of the gates that the SRAMs drive) and then 80; every one of the 2,484
SRAM inputs that takes a diode had its own in its column from then on. The ECO rounds moved 34
diodes back in all and added 9 more; the fourth gave 11 diodes to the inputs of the 4 cells that
the stricter deck marked over 200 on the third round's stream.

.. image:: route-25.png
   :alt: final layout of run route-25

Antennas
--------

The stricter deck passed on the third ECO round's stream with 34 marks over 200 and none over 220,
the highest 201.2 at standard-cell gates; the fourth round gave diodes to the inputs of the 4 cells
that held them. On the final stream ``antenna_strict`` finds no mark over 200 (1,211 s at 4
threads), against route-24's 56 marks over 200 and 12 over 220 at the gate pair of ``u_ob0``
B_ADDR[2] (237.3). The final report of the SRAM diodes reads::

    gate pins 4232; macro pins with their own diode in their column 2484, with another diode 0;
    with no diode on the net 0; driven gates with a diode beyond 15.0 um 43, farthest 77.50 um

Sign-off
--------

``make signoff`` ran in a clean clone of commit 402bdb7 beside the lock, its build folder linked
to route-25's, at 10 jobs; every stage input hashed the same, so nothing was built again. The
release sign-off (``signoff run --release``) ended ``SIGNOFF PASS`` with 30 checks passed, its
figures within 2% of the record::

    PASS  slack        60 of 60 items passed, 344 s
    PASS  clocks       33 of 33 items passed, 687 s
    PASS  lvs          11 of 11 items passed, 977 s
    PASS  drc          3 of 3 items passed, 1354 s
    PASS  mutants      2 of 2 items passed, 1641 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS fpn: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record is that of a partial ``--record`` run of the layout, power and timing checks on the
same database at commit 1dcce2c (15 checks passed); the bench figures in it are unchanged, since
the RTL is. As a release of over 10,000 cells the DRC ran 590 rules and left out the kit's extra
rules and density. A separate ``signoff run --only drc`` of the same stream (4 jobs, at commit
402bdb7) ran the extra rules as well and found no marker in 3,389 s; density was not checked and
the SRAM macros are black boxes in both runs.

The own checks that ``make signoff`` runs after the sign-off all passed on the same database:
reset_x, scan_shift (994 or 995 flops on each clk chain, 137 on hclk), bist_cycles (20,541
cycles, every macro passing), clock_trunk_width, the floorplan check (15 items, 59.5%),
em_derated in both power runs, peak_power (139.9 mW in BIST, 106.9% above the workload's 67.61 mW)
and antenna_strict (1,297 s at 4 threads). em_derated's worst supply wires are a Metal1 pin piece of VDD at (923.71,
237.47 um) at 90.1% and Metal5 of VDD at (848.12, 18.90 um) at 84.7% in BIST, and a Metal1 pin
piece of VDD at (1,956.02, 1,016.82 um) at 93.2% in the workload; every cut stays under 25%. The
bench runs took 69 s in all, beside the power variant and the stricter deck running on other cores.
``make handoff`` and ``make handoff-check-bad`` pass on the final database at the handoff script of
commit 7e43673.

=======================================  ==================  ==================
figure                                   route-24            route-25
=======================================  ==================  ==================
setup at slow (ns)                       +0.057              +0.108
hold at slow / fast (ns)                 +0.057 / +0.022     +0.080 / +0.031
port skew (ns)                           0.313               0.312
worst clock-pin slew at typical (ps)     94.33               98.82
power in BIST (mW)                       139.39              139.86
static drop in BIST, VDD / VSS           0.609% / 0.606%     0.592% / 0.601%
em_derated, BIST / workload              87.0% / 85.9%       90.1% / 93.2%
antenna_strict, marks over 200 / 220     56 / 12             0 / 0
wire length (um)                         6,285,730           6,025,158
cells (buffers and ties aside)           45,916              45,916
utilization (floorplan check)            59.8%               59.5%
=======================================  ==================  ==================
