# yountville-fpn

yountville-fpn is the INT8 feature-pyramid neck of the traffic-camera ASIC. It takes the backbone
features C5, C4 and C3 from the frame-store DMA, computes the 32-channel pyramid outputs P5, P4
and P3 depth-first, tile by tile, and streams them to the detection head. It is one flat block in
IHP SG13G2 with twelve SRAM macros, clocked at 117.5 MHz, with 14 MAC lanes.

![final layout, run route-25](runs/route-25.png)

The specification is doc/spec.rst, the ports and registers are doc/interface.rst, chip
integration's reference (pins, taps, power, clocks, resets, test access, views) is
doc/integration.rst, and the review findings with their tests are doc/design_review.rst. runs/
holds the table of the runs and a record of each run that decided something.

## Status

Run route-25 lays the block out again with each SRAM input's antenna diode in the column of the
pin's Metal2 track, in the nearest free row, fixed and kept on the pin's net through every repair,
and with band U's rows reaching up to the pin edges of strip N. The release sign-off of its final
database (`make signoff` from a clean checkout of commit 402bdb7 beside the lock, `signoff run
--release`, 10 jobs) ended SIGNOFF PASS, and every own check passed in the same make run
(reset_x, scan_shift, bist_cycles, clock_trunk_width, the floorplan check, em_derated in both
power runs, peak_power and antenna_strict). antenna_strict finds no ratio over 200 on the final
stream, where route-24's read 237.3 at a gate of ``u_ob0``. signoff/pending is empty, and the
block is signed off.

Route-25 was built by make in a clean clone at 7 threads for every stage, its build folder empty
at the start: the stages through the global route at commit 850b5f9 and the detailed route and
later stages at commit 5fcf627, whose earlier stage inputs are the same (runs/route-25.rst). The
commits from 5fcf627 to 402bdb7 change CI, documents and records only, and every stage input
hashed the same in the release checkout. The commits after 402bdb7 change the handoff script
(commit 7e43673), documents and records.

The antenna stages tried on route-24, which the flow no longer needs, stay in flow/retired and run
in the flows of commits 97cabb9 (flow/retired/antenna_lift.tcl) and b7cba2d
(flow/retired/antenna_join.tcl); no make target or CI job reads them.

Closed:
- The release sign-off on route-25: SIGNOFF PASS at commit 402bdb7 (30 checks passed, lock
  compared, figures within 2% of runs/signoff.csv). Its DRC found no marker in 590 rules; as a
  release of over 10,000 cells it leaves out the kit's extra rules and density, and it treats the
  SRAM macros as black boxes. A separate `signoff run --only drc` of the same stream, which
  runs the extra rules, found no marker either (3,389 s at 4 jobs, density not checked).
- Antenna ratio in the stream: antenna_strict passes on route-25's final stream with no ratio
  over 200 (34 over 200 and none over 220 on the third ECO round's stream), and so does
  check_antennas. Every SRAM input that takes a diode has its own in its pin's column (2,484 in
  the final database).
- Supply current: em_derated passes on route-25 in both power runs (Metal1 90.1% and Metal5
  84.7% in BIST, Metal1 93.2% in the workload), every cut within its limit.
- Specification, interface, review, reference model and RTL (frozen at commit 3dc9b1c; changed
  since for two reasoned fixes and for the five mends of commit aa1770c).
- The testbench: all 17 sign-off bench items, with one test for each of the five defects, each
  seen to fail on the RTL before its mend (the bench's record); coverage and mutants pass (route-25
  release sign-off: 28 of 30 mutants and 16 of 20 in control logic caught).
- CI (`.ci/run`, `make ci`) passes from a clean checkout with an empty HOME (commit 7e43673,
  1,774 s at 4 jobs and 4 threads; the commits since change documents and records only).
- Routability: no edge over capacity after the first global route, and every detailed route of
  route-25, ECO rounds, the clock-pin and port timing stages included, ends with no marker.
- Setup and hold at every mode and corner, electrical limits, port skew and clock-pin slew
  (route-25's release sign-off: slack 60 of 60, electrical 28 of 28, clocks 33 of 33).
- Clock trunks: drawn at twice the minimum width from each clock port to its first buffer, with no
  wire of minimum width and no port diode (clock_trunk_width passes on route-25). The detailed
  route stage moves cells from under a trunk's Metal2 leg and blocks placement over it.
- Documents: the first access after each reset, weight access timing, the MBIST_CTRL handshake and
  MBIST_STATUS copy, empty frames, refusals, STATUS timing, clock ranges, the crossing constraints
  and the throughput figures' quad are stated as the repaired design behaves.
- Views for chip integration: `make handoff` builds them from a final database and checks the
  abstract, the keep-out and each timing model against the flat block (passes on route-25's final
  database, 3 threads, as does `make handoff-check-bad`, with the handoff script of commit
  7e43673).
- The integration note gives route-25's figures.

Open:
- The SRAM read paths close only by late clocks that the ECO gives the read registers; a planned
  late branch in the tree is not built.
- The bench's run time (69 s of runs in route-25's release sign-off, against 40 s); a
  testbench change measured at 9% fewer instructions would not reach the bound and is not applied
  (the bench's record).
- Mutants 15, 31, 93, 97, 104 and 107 survive and are answered by arguments, not by tests (the
  bench's record); those of 15, 93, 104 and 107 were written for the RTL of commit 7f35135.

## Targets

The figures are those of run route-25's final database and its release sign-off (commit 402bdb7)
where a row names route-25, and otherwise those of the run that the row names.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.51 ns, setup at slow with 5% OCV | +0.108 ns at slow in func and bist (`u_operand_stage.select_column[4]` to `u_operand_stage.act[97]`); fast +2.808 ns | signoff slack, route-25 |
| hold | at slow and fast | +0.080 ns at slow, +0.031 ns at fast | signoff slack, route-25 |
| port skew | 0.5 ns of the mean (with macros) | 0.312 ns | signoff clocks, route-25 |
| clock-pin slew | 150 ps at typical | 98.82 ps at worst (`u_operand_stage.act[9]`), 0 of 8,377 pins over | signoff clocks, route-25 |
| capacitance and slew | Liberty limits | within at every corner (worst 54.79 fF of 64 fF at `u_ob0` B_DOUT[21]; SRAM input slew 0.544 ns of 0.595 ns) | signoff electrical, route-25 |
| timing at placement | -0.43 ns (5% of the period) | -0.38 ns with the flow's constraints | flow, stage 3_2_place, route-25 |
| cells | 62,000, twice the planned 31,000 | 45,916 buffers and ties aside | signoff size, route-25 |
| frames per second | at least 20 | 22.35 (p3_pixel_cycles 365.03) | signoff bench, workload, route-25 |
| halo recompute | at most 25% | 22.37% on quad (1, 0) of the workload's 96 x 64 frame, whose top windows are clipped (the 1280 x 720 frame is 23.0% by the specification's definition) | signoff bench, workload, route-25 |
| die area | at most 5,070,000 um2 | 5,064,168 um2, the frozen outline of 2,756.64 x 1,837.08 um | signoff placement, route-25 |
| starting utilization | 52% | 52.0% | floorplan |
| utilization once placed | 50% to 60% (the project's own band) | 59.5% of the core less the keep-out on the final database | floorplan check, route-25 |
| lane region density | at most 65% | 49.1% | placement, run place-5 |
| static IR drop | 1.6% at peak power | 0.592% VDD, 0.601% VSS in BIST (peak, 139.86 mW); 0.462% and 0.460% in the workload (67.61 mW) | signoff ir, route-25 |
| supply current | 50% of DCCURRENTDENSITY at 1.25x | within: Metal1 90.1% and Metal5 84.7% in BIST, Metal1 93.2% in the workload, every cut within | em_derated, route-25 |
| antenna ratio in the stream | 200, up to 220 in the stricter deck | passes: no ratio over 200 on the final stream | antenna_strict, route-25 |
| clock trunks | twice minimum width and spacing | no narrower wire on clk, hclk or tck | clock_trunk_width, route-25 |
| BIST | 40,000 cycles, passing on the final netlist | 20,541 cycles, every macro passing | bist_cycles, route-25 |
| scan | 8 chains on clk within 10%, 1 on hclk | 994 or 995 flops on each clk chain (spread 0.1%), 137 on hclk, all flush on the final netlist | scan_shift, route-25 |
| coverage | 90% of lines and branches | 97.5% of lines, 97.4% of branches | signoff coverage, route-25 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 caught, 16 of 20 in control | signoff mutants, route-25 |
| DRC, LVS, antenna | none | route-25: no DRC marker (3 of 3 items, 590 rules, the kit's extra rules and density left out in the release; none either in a separate drc run with the extra rules, density not checked), LVS clean, no net over the antenna ratio | signoff drc, lvs, antenna |
| bench run time | 40 s | 69 s, the sum of the runs' wall times beside the other sign-off jobs | signoff bench, route-25 |

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It runs the testbench and the mutants through `signoff`, the SRAM models' test of their BIST
enable rule (`make macro-models`), the flow through detailed placement, an early sign-off run
on the global placement and the floorplan check on the detailed placement, whose legalization
takes the last cells off the keep-out's blockage. `make place` builds the
database through detailed placement, `make gds` through the stream, and `make signoff` rebuilds
everything from a clean checkout and runs the full sign-off with the project's own checks.
`make handoff` builds the views for chip integration from the final database under
build/fpn/handoff and checks them, and `make handoff-check-bad` shows each of its checks failing on
a damaged view. On a final database and its sign-off outputs, `make checks` runs the project's own
checks, `make power-report` writes the drop and current tables of both power runs, and
`make clock-report SKEW_DATABASE=...` reports clock insertion and port register spread of any
stage database.

A stage's result depends on its thread count. Route-25 ran every stage at 7 threads (`make
build/fpn/6_final.gds build/fpn/6_final.v FPN_THREADS=7`; route-20 reproduced route-19's databases
exactly at the same counts). That target includes the fourth ECO round, which needs the stricter
antenna deck on the third round's stream (about 14 minutes), the clock-pin stage and the port
timing stage. `make check-antenna-strict` runs that deck on the final stream, and `make
check-antenna-strict-bad` shows it failing on small streams with a long wire on a gate. `make
signoff` runs the release sign-off (`SIGNOFF_FLAGS=--release`, the default), which admits no open
item and compares the figures with runs/signoff.csv; `SIGNOFF_FLAGS=--record` writes that record
instead.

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
