# yountville-fpn

yountville-fpn is the INT8 feature-pyramid neck of the traffic-camera ASIC. It takes the backbone
features C5, C4 and C3 from the frame-store DMA, computes the 32-channel pyramid outputs P5, P4
and P3 depth-first, tile by tile, and streams them to the detection head. It is one flat block in
IHP SG13G2 with twelve SRAM macros, clocked at 117.5 MHz, with 14 MAC lanes.

![final layout, run route-3b](runs/route-3b.png)

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, and the
review findings with their tests are in doc/design_review.rst. runs/ holds the record of each
deciding run.

## Status

The RTL froze at commit 3dc9b1c. Any later RTL change needs a reason from a report, a review or a
failing test, given in its commit message. Two have been made since. Commit 8638c37 reads the
merge unit's accumulators through a flat word, since Icarus could not elaborate a part-select of
a loop-indexed element and reset_x could not run. Commit 809b30b decodes the byte select in one
registered copy for each group of 8 slots, since placement was at -0.80 ns against the target of
-0.43 ns; the trial placement of that RTL ends at -0.21 ns (runs/trial_placement.rst, run
place-6).

The back-end figures below come from run route-3b, on branch route-3b (commit dd3bbb8, the RTL of
3dc9b1c): route-3's routed database, made by the flow of commit 3d69854 from the clock tree, taken
through two ECO rounds of commit ebdf5c7 and a third of commit b3a69b0, then the sign-off run of
commit dd3bbb8 on its final database (all three modes, every corner) and the project's own checks.
Its layout comes from the stages of three flow commits, so no single commit rebuilds it. Earlier
figures name their run. runs/route.rst records the back-end runs and runs/power_grid.rst the
power grid experiments.

Main has the two RTL changes, a new power grid (commit 044604e: Metal5 bridges across the strip
gaps and four untapped TopMetal1 straps) and a new floorplan for strip M: the end channels keep the
plan's 108 um and the two gaps take the rest of the width, 93.1 um (commit 3a2e575), and the end
channels have no rows, so that they carry only wires (commit cfcab30). None of these is yet in a
routed layout. On this floorplan main's netlist does not route globally without overflow: route-5a
ended with 82 overflows at the ends of strip M. Since commit 6daf80e global routing keeps 0.5 of
Metal2 in reserve instead of 0.65, and the first global route may end with up to 40 grid edges
over capacity, which the detailed router is left to take; route-5a's placement then ends with 14.
Since commit 16138b5 detailed routing starts down to -1.0 ns setup on the global routes, since
the repairs there stop near -0.65 ns on an SRAM read across strip M. Run route-6, `make signoff`
from a clean checkout of 6daf80e with 16138b5 pulled in before its route stage, is the first full
pass on main; runs/route.rst records how far it went, the lower placement densities and unit
groups tried before it, and route-6a (SRAM read registers at their macro's pin edge), which was
not kept. Since commit dd0d8a4 the ECO's incremental global routes stop after 10 congestion
iterations; it is not yet in a routed layout. Since commit ba01cd7 the global route and ECO stages keep 0.35 of Metal3
and 0.05 of Metal5 in reserve (flow/route_capacity.tcl), with which the first global route of
main's netlist ends with no edge over capacity and the global route stage ends in 47 minutes
at -0.587 ns setup and +0.073 ns hold (run route-7e); no detailed route has been made from it.

Closed:
- The specification, interface and review documents, the bit-exact reference model and its test
  cases.
- The full RTL at 14 lanes, chosen from trial syntheses at 14, 16, 18 and 20 lanes as
  runs/trial_placement.rst records, and placed timing within 5% of the period (place-6).
- The testbench: all 15 sign-off bench items pass, coverage is 97.7% of lines and 97.5% of
  branches, and the mutants are caught at 28 of 30 and 15 of 20 in control logic (route-3b's run).
- CI: `make ci` passes from a clean checkout with an empty HOME at commit 16138b5, in 26 minutes
  with 4 jobs beside other runs (bench, coverage, mutants, the flow through global placement, the
  early sign-off run and the floorplan check).
- Route-3b: every port connected, no router marker, no net over the antenna ratio, +0.064 ns setup
  at the slow corner and +0.022 ns hold at the fast corner in sign-off after its third ECO round.
- Sign-off checks that pass on route-3b's final database: design, size, structure, equivalence
  with the synthesized netlist and with the RTL, crossings, bench, gate simulation of both
  netlists, coverage, mutants, placement, macros, grid, routing, antenna, DRC, LVS, parasitics,
  slack, power, IR drop, corners, clocks, sdc, constrained and exceptions.
- Own checks that pass on route-3b's final database: scan_shift (nine chains flush, 987 flops on
  each clk chain, 121 on hclk), bist_cycles (every macro passes) and peak_power (BIST is the peak,
  91% above the workload, and [power] takes it); reset_x passes on main's RTL. runs/signoff.csv
  holds route-3b's record.

Open (the sign-off misses are listed in signoff/pending with their figure and cause; the flow's
own misses are below and in runs/route.rst):
- Electrical: `u_ob0.u_macro/B_DOUT[16]` drives 68.87 fF against its 64 fF limit at the slow
  corner (64.33 fF at typical) on route-3b's final database. The third ECO round's routes made
  it; the round then buffered such an SRAM output only when the miss was there at its start.
  Since commit 2dc8bfd a round also buffers every SRAM output loaded over 90% of the limit; no
  routed layout has it yet.
- clock_trunk_width: on route-3b the third round put a diode beside `clkbuf_0_tck/A` for the
  antenna ratio of the tck trunk, and the router joined it by four Metal2 wires of minimum width,
  which the trunk rule does not allow.
- em_derated: route-3b keeps route-3's grid, whose Metal1 rails above strip S carry up to 318.5%
  of the derated current limit in the BIST run (151.2% in the workload). Main's grid brings that
  to 144% in the same solver on route-3's cells, and it is not yet built into a layout. The solver
  ties the rectangles of each
  cell's supply pin to one node, which makes its Metal1 rails conduct sideways 2.3 to 11.5 times
  better than their metal and puts the whole rail current into the short segments between pins,
  so the check's Metal1 figure is pessimistic there by an amount not measured.
- reset_x fails on route-3b's RTL (3dc9b1c), which Icarus cannot elaborate, and passes on main's.
- Global routing of main's netlist ended with 14 grid edges over capacity at the corners of strip
  M's end channels (route-6); with the reserves of commit ba01cd7 it ends with none (route-7e),
  but no detailed route has been made on main's floorplan, so its router markers are not known.
  About 700 to 1,200 nets cross strip M depending on the placement, against about 600 in route-3.
- Timing on main's global routes: the repairs of route-6's stage scripts stopped at -0.651 ns
  setup with 20 endpoints failing, the worst on `u_ts3.lat`'s read (the macro's pins face band U,
  its read register stands in band L, and the macro clock runs 0.69 ns behind the register's).
  The global route stage of route-7e ends at -0.587 ns (TNS -1.470 ns), the worst inside the
  merge unit's requantizer, from `partial[66]` to `scaled[19]`.
- `make signoff` has not completed from a clean checkout. Route-6 (commit 6daf80e, with 16138b5
  and dd0d8a4 pulled in before the stages they change) went through synthesis, placement and the tree in 20 minutes and through the first global route
  in 47 more; it then spent about three hours in the antenna repair of its global route stage,
  whose incremental routes carry the 14 edges, and had not reached detailed routing when this
  record was written (it was left running). Route-7 (a clean checkout of b77fe13) went through
  the tree, and six copies of it through the global route stage with different reserves; the
  session ended before any went on to detailed routing. GDS and the sign-off verdict on main are
  not reached.
  Earlier runs from commits 5300ff4 and 3a2e575 stopped in global routes that did not converge.
- The bench's runs took 67 s in route-3b's sign-off run, beside other runs, against the 40 s that
  the plan asks for. The time goes into Verilator's evaluation of the 448 byte clock gates of the
  window array; the testbench and the SRAM models take under 4%.

The sign-off run of commit dd3bbb8 ended SIGNOFF OPEN: 27 checks passed and electrical is open on
its pending row. The record check wrote its 22 figures to runs/signoff.csv without a comparison,
since none had been recorded with BIST as [power] before. The design is not signed off.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.51 ns, setup at slow with 5% OCV | +0.064 ns at slow in func and bist (`u_ob0.u_macro` to `u_ob0.rdata[21]`); fast +2.818 ns | signoff slack, route-3b |
| hold | at slow and fast | +0.144 ns at slow, +0.022 ns at fast | signoff slack, route-3b |
| timing at placement | -0.43 ns (5% of the period) | -0.21 ns in func and bist (place-6); +0.01 ns on main's floorplan with the flow's constraints (route-5a, commit cfcab30) | flow, stage 3_2_place |
| frames per second | at least 20 | 22.35 (p3_pixel_cycles 365.03) | signoff bench, workload |
| halo recompute | at most 25% | 22.37% | signoff bench, workload |
| cells | about 31,000 planned, 1.5 times allowed | 45,616 buffers and ties aside (main's RTL) | signoff size, place-6 |
| starting utilization | 52% | 52.0% | floorplan |
| final utilization | no limit | 58.7% of the core | flow, stage 6_final, route-3b |
| lane region density | at most 65% | 49.1% | placement, run place-5 |
| static IR drop | 1.6% at peak power | 1.337% VDD, 1.316% VSS in BIST (peak, 148.95 mW); 0.868% VDD, 0.853% VSS in the workload (78.02 mW) | signoff ir, route-3b |
| supply current | 50% of DCCURRENTDENSITY at 1.25x | Metal1 318.5% in BIST (417 segments over) and 151.2% in the workload on route-3's grid; vias and upper layers within (Metal5 86.2%) | em_derated, route-3b |
| clock trunks | twice minimum width and spacing | clk and hclk pass; tck has four minimum-width wires to a diode | clock_trunk_width, route-3b |
| BIST | 40,000 cycles, passing on the final netlist | 20,541 cycles, every macro passing | bist_cycles, route-3b |
| scan | 8 chains on clk within 10%, 1 on hclk | 987 flops on each clk chain (spread 0%), 121 on hclk, all flush on the final netlist | scan_shift, route-3b |
| coverage | 90% of lines and branches | 97.7% and 97.5% | signoff coverage, route-3b run |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | signoff mutants, route-3b run |
| bench run time | 40 s | 67 s beside other runs | signoff bench, route-3b run |

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It runs the testbench and the mutants through `signoff`, the flow through global placement, an
early sign-off run on the placed database and the floorplan check. `make place` builds the
database through detailed placement, `make gds` through the stream, and `make signoff` rebuilds
everything from a clean checkout and runs the full sign-off with the project's own checks.
`make handoff` writes the views for chip integration (GDS, abstract LEF, Liberty at three corners,
netlist, SPEF and SDC) under build/fpn/handoff.

The build folder is build/, which may be a link to a cache outside the checkout.

## Tools

| tool | use |
|---|---|
| `signoff` (1.6d) | the project's sign-off: bench, coverage, mutants, gate simulation, equivalence, crossings, timing, layout, power, DRC and LVS |
| OpenROAD-flow-scripts with Yosys (read_slang) | synthesis |
| OpenROAD | floorplan to GDS, in the project's own Tcl stages |
| KLayout | stream out |
| Verilator, Icarus Verilog | testbench, reset and scan checks |
| Python 3 with NumPy | reference model and test case generator |
| IHP SG13G2 PDK | cells, SRAM macros, rules |
