# yountville-fpn

yountville-fpn is the INT8 feature-pyramid neck of the traffic-camera ASIC. It takes the backbone
features C5, C4 and C3 from the frame-store DMA, computes the 32-channel pyramid outputs P5, P4
and P3 depth-first, tile by tile, and streams them to the detection head. It is one flat block in
IHP SG13G2 with twelve SRAM macros, clocked at 117.5 MHz, with 14 MAC lanes.

![final layout, run route-24](runs/route-24.png)

The specification is doc/spec.rst, the ports and registers are doc/interface.rst, chip
integration's reference (pins, taps, power, clocks, resets, test access, views) is
doc/integration.rst, and the review findings with their tests are doc/design_review.rst. runs/
holds the table of the runs and a record of each run that decided something.

## Status

Run route-24 lays the block out again with the core Metal5 straps of the supply grid at 5 um and
a 25.2 um pitch (3 um at 50.4 um before), so that the grid rather than the Metal1 rails carries the
current toward the trunks, and with a port timing stage after the clock-pin stage. Its whole
sign-off (`signoff run signoff/fpn.toml --record`, commit ab89b1f, 10 jobs, lock compared) ended
SIGNOFF PASS. em_derated now passes in both power runs (87.0% in BIST, 85.9% in the
workload), as do reset_x, scan_shift, bist_cycles, clock_trunk_width, the floorplan check and
peak_power. antenna_strict fails on the final stream at one gate pair inside ``u_ob0`` (nearest
input B_ADDR[2]) at 237.3 against 220: the gate carries that ratio from the macro's own Metal2, and
the router joined the pin and its diodes through Metal3, so no diode counts at the Metal2 step.
That miss is listed in signoff/pending, so the block is not signed off and no `--release` run was
made (a release admits no open item). Release 1.0 (runs route-19 and route-20) is the last layout
signed off; it has no diodes at the SRAM pins (review finding R40).

Route-24 was built by make in a clean clone at 8 threads for every stage, its build folder empty
at the start: the stages through the clock-pin stage at commit 288361e and the port timing and
final stages at commit b566ec6, whose earlier stage inputs are the same (runs/route-24.rst).
Commit ab89b1f differs from b566ec6 in the specification only.

Closed:
- Supply current: em_derated passes on route-24 in both power runs (Metal5 87.0% and Metal1
  83.5% in BIST, Metal1 85.9% in the workload), every cut within its limit.
- The sign-off command on route-24: SIGNOFF PASS in the whole run at commit ab89b1f (29 checks
  passed, DRC with the kit's extra rules among them with no marker).
- Specification, interface, review, reference model and RTL (frozen at commit 3dc9b1c; changed
  since for two reasoned fixes and for the five mends of commit aa1770c).
- The testbench: all 17 sign-off bench items, with one test for each of the five defects, each
  seen to fail on the RTL before its mend (the bench's record); coverage and mutants pass (route-24
  sign-off: 28 of 30 mutants and 16 of 20 in control logic caught).
- CI (`.ci/run`, `make ci`) passes from a clean checkout with an empty HOME (commit ab89b1f,
  958 s at 4 jobs and 4 threads; the commits since change documents and records only).
- Routability: no edge over capacity after the first global route, and every detailed route of
  route-24, ECO rounds, the clock-pin and port timing stages included, ends with no marker.
- Setup and hold at every mode and corner, electrical limits, port skew and clock-pin slew
  (route-24's sign-off: slack 60 of 60, electrical 28 of 28, clocks 33 of 33).
- Clock trunks: drawn at twice the minimum width from each clock port to its first buffer, with no
  wire of minimum width and no port diode (clock_trunk_width passes on route-24).
- Documents: the first access after each reset, weight access timing, the MBIST_CTRL handshake and
  MBIST_STATUS copy, empty frames, refusals, STATUS timing, clock ranges, the crossing constraints
  and the throughput figures' quad are stated as the repaired design behaves.
- Views for chip integration: `make handoff` builds them from a final database and checks the
  abstract, the keep-out and each timing model against the flat block (passes on route-24's final
  database, 3 threads, as does `make handoff-check-bad`).
- The integration note gives route-24's figures.

Open:
- antenna_strict fails on route-24's final stream: one gate pair inside ``u_ob0`` (nearest input
  B_ADDR[2], at 1,194.85 and 1,669.33 um) reads 237.3 against 220 from Metal2 up. The deck marks
  10 places over 200 in all, at 201.2 to 237.3. Route-23's route reached that pin on Metal2 down a
  free track to a diode joined on Metal2; three ECO stages tried on route-24 did not (lifting the
  run to Metal4, guides held to Metal2, a diode of its own with Metal3 blocked over the pin) and are
  not in the flow (route-24's record). Listed in signoff/pending; the block is not signed off.
- No `--release` sign-off of route-24, since a release admits no open item, and `make signoff`,
  which runs the release sign-off, therefore fails while the row above stands.
- The top 128 um of band U below ``u_ob0`` and ``u_ob1`` has no rows, since the floorplan removes
  every row that reaches the keep-out's height across the whole width (specification, section
  Strips and bands). Those macros' diodes stand 128 um or more from their pins, which is what
  leaves the miss above to the router.
- The SRAM read paths close only by late clocks that the ECO gives the read registers; a planned
  late branch in the tree is not built.
- The bench's run time (44 s of runs in route-24's whole sign-off, against 40 s); a testbench
  change measured at 9% fewer instructions would not reach the bound and is not applied (the
  bench's record).
- Mutants 15, 31, 93, 97, 104 and 107 survive and are answered by arguments, not by tests (the
  bench's record); those of 15, 93, 104 and 107 were written for the RTL of commit 7f35135.

## Targets

The figures are those of run route-24's final database and its whole sign-off (commit ab89b1f)
where a row names route-24, and otherwise those of the run that the row names.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.51 ns, setup at slow with 5% OCV | +0.057 ns at slow in func and bist (`u_wt3.u_collar.expect_2[1]` to `u_wt0.u_collar.bist_stat[6]`); fast +2.904 ns | signoff slack, route-24 |
| hold | at slow and fast | +0.057 ns at slow, +0.022 ns at fast | signoff slack, route-24 |
| port skew | 0.5 ns of the mean (with macros) | 0.313 ns | signoff clocks, route-24 |
| clock-pin slew | 150 ps at typical | 94.33 ps at worst (`u_ts4.conv.rdata[14]`), 0 of 8,377 pins over | signoff clocks, route-24 |
| capacitance and slew | Liberty limits | within at every corner (worst 60.85 fF of 64 fF at `u_ts5.lat` A_DOUT[10]; SRAM input slew 0.561 ns of 0.595 ns) | signoff electrical, route-24 |
| timing at placement | -0.43 ns (5% of the period) | 0.00 ns with the flow's constraints | flow, stage 3_2_place, route-24 |
| cells | 62,000, twice the planned 31,000 | 45,916 buffers and ties aside | signoff size, route-24 |
| frames per second | at least 20 | 22.35 (p3_pixel_cycles 365.03) | signoff bench, workload, route-24 |
| halo recompute | at most 25% | 22.37% on quad (1, 0) of the workload's 96 x 64 frame, whose top windows are clipped (the 1280 x 720 frame is 23.0% by the specification's definition) | signoff bench, workload, route-24 |
| die area | at most 5,070,000 um2 | 5,064,168 um2, the frozen outline of 2,756.64 x 1,837.08 um | signoff placement, route-24 |
| starting utilization | 52% | 52.0% | floorplan |
| utilization once placed | 50% to 60% (the project's own band) | 59.8% of the core less the keep-out on the final database | floorplan check, route-24 |
| lane region density | at most 65% | 49.1% | placement, run place-5 |
| static IR drop | 1.6% at peak power | 0.609% VDD, 0.606% VSS in BIST (peak, 139.39 mW); 0.443% and 0.449% in the workload (66.84 mW) | signoff ir, route-24 |
| supply current | 50% of DCCURRENTDENSITY at 1.25x | within: Metal5 87.0% and Metal1 83.5% in BIST, Metal1 85.9% in the workload, every cut within | em_derated, route-24 |
| antenna ratio in the stream | 200, up to 220 in the stricter deck | fails: 237.3 at one gate pair inside ``u_ob0`` (listed); 10 places over 200, 56 marks | antenna_strict, route-24 |
| clock trunks | twice minimum width and spacing | no narrower wire on clk, hclk or tck | clock_trunk_width, route-24 |
| BIST | 40,000 cycles, passing on the final netlist | 20,541 cycles, every macro passing | bist_cycles, route-24 |
| scan | 8 chains on clk within 10%, 1 on hclk | 994 or 995 flops on each clk chain (spread 0.1%), 137 on hclk, all flush on the final netlist | scan_shift, route-24 |
| coverage | 90% of lines and branches | 97.5% of lines, 97.4% of branches | signoff coverage, route-24 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 caught, 16 of 20 in control | signoff mutants, route-24 |
| DRC, LVS, antenna | none | route-24: no DRC marker (3 of 3 items, the kit's extra rules included, density not checked), LVS clean, no net over the antenna ratio | signoff drc, lvs, antenna |
| bench run time | 40 s | 44 s, the sum of the runs' wall times beside the other sign-off jobs | signoff bench, route-24 |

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

A stage's result depends on its thread count. Route-24 ran every stage at 8 threads (`make
build/fpn/6_final.gds build/fpn/6_final.v FPN_THREADS=8`; route-20 reproduced route-19's databases
exactly at the same counts). That target includes the fourth ECO round, which needs the stricter
antenna deck on the third round's stream (about 13 minutes), the clock-pin stage and the port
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
