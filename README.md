# yountville-fpn

yountville-fpn is the INT8 feature-pyramid neck of the traffic-camera ASIC. It takes the backbone
features C5, C4 and C3 from the frame-store DMA, computes the 32-channel pyramid outputs P5, P4
and P3 depth-first, tile by tile, and streams them to the detection head. It is one flat block in
IHP SG13G2 with twelve SRAM macros, clocked at 117.5 MHz, with 14 MAC lanes.

![final layout, run route-13](runs/route-13.png)

The specification is doc/spec.rst, the ports and registers are doc/interface.rst, chip
integration's reference (pins, taps, power, clocks, resets, test access, views) is
doc/integration.rst, and the review findings with their tests are doc/design_review.rst. runs/
holds the table of the runs and a record of each run that decided something.

## Status

The block is not signed off, and release 1.0 has not been made. Run route-13 (`make signoff` from
a clean checkout of commit 33876f3, continued from its ECO stage at commit 3472cb5, whose earlier
stages have the same inputs) ended SIGNOFF FAIL on slack (one endpoint 2.3 ps short) and record
(excepted endpoints 16,222 against 16,216, since renewed from this run in runs/signoff.csv), with
clocks and electrical open and two own checks failing. DRC, LVS, antennas, equivalence,
gate simulation, IR drop, power, BIST, scan and the floorplan check pass. Every miss is in
signoff/pending with its figure.

Closed:
- Specification, interface, review, reference model and RTL (frozen at commit 3dc9b1c, with two
  reasoned changes since).
- The testbench: all 15 sign-off bench items, coverage 97.7% of lines and 97.5% of branches,
  mutants 28 of 30 and 16 of 20 in control; each survivor has a written argument in the bench's
  record.
- CI (`.ci/run`, `make ci`) passes from a clean checkout with an empty HOME (commits 2047321 and
  62d40ee, 16 minutes at 4 jobs and 4 threads beside a build; later commits change records only).
- Routability: no edge over capacity after the first global route, antennas repaired before the
  detailed route, and every detailed route of route-13, ECO rounds included, ends with no marker.
- Timing loss from global to detailed route: 0.101 ns on route-13 against 0.600 ns on route-12,
  after the global route stage took placement's slew and capacitance margins.
- Capacitance within every Liberty limit at every corner (route-13's sign-off).
- Views for chip integration: `make handoff` builds them from a final database and checks the
  abstract, the keep-out and each timing model against the flat block (done on route-9's
  database with main's scripts).
- Power and drop report of both power runs (`make power-report`, route-9) and the clock arrival
  report of any stage database (`make clock-report`).

Open:
- Setup: one BIST status register (`u_ts3.conv.u_collar.bist_stat[6]`) 2.3 ps short at slow in
  func and bist. Commit 62d40ee takes sg13g2_buf_1 as the smallest late-clock delay; a fourth ECO
  round replayed with it on route-13 (run route-13b) ended at +0.022 ns in the flow's timing, not
  yet judged by sign-off.
- Electrical: one SRAM input (`u_ts3.lat.u_macro/A_BIST_ADDR[2]`) at 0.643 ns of slew against the
  macro's 0.595 ns. Commit 62d40ee gives such a pin a buffer of its own (cleared in route-13b).
- Clocks: one port register of clk 0.671 ns from the mean against 0.5 ns, and 13 clock pins at
  up to 516 ps of slew against 150 ps, all in lane 13's slot 3 (route-9: 28 registers, 17 pins).
- em_derated: 126.1% in BIST on the Metal1 segment over `u_wt2`'s east end. Commit 2047321
  changes the grid there (84.0% in a probe solve of route-9's database); run route-14 took it to
  the detailed route, which left 17 markers on one net laid on Metal4 across strip M, not traced.
- clock_trunk_width: the router reaches the first buffers of clk, hclk and tck by Metal2 wires of
  minimum width, and each ECO round's fresh route of clk and hclk takes a port diode there.
- The SRAM read paths close only by late clocks that the ECO gives the read registers; a planned
  late branch in the tree is not built.
- The bench's run time (45 s of simulation in route-13's sign-off, against 40 s).

## Targets

The figures are those of run route-13's final database and sign-off (commit 3472cb5), unless a
row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.51 ns, setup at slow with 5% OCV | -0.002 ns at slow in func and bist, 1 of 19,306 endpoints (`u_wt3.u_collar.expect_2[0]` to `u_ts3.conv.u_collar.bist_stat[6]`); fast +2.910 ns | signoff slack, route-13 |
| hold | at slow and fast | +0.033 ns at slow, +0.009 ns at fast | signoff slack, route-13 |
| port skew | 0.5 ns of the mean (with macros) | 0.671 ns at slow, 1 of 283 (`u_operand_stage.g_lane_load[13].g_slot[3].g_byte[7].value[0]`) | signoff clocks, route-13 |
| clock-pin slew | 150 ps at typical | 516 ps on 13 pins | signoff clocks, route-13 |
| capacitance and slew | Liberty limits | capacitance within (worst 57.14 fF of 64 fF); slew over on one SRAM input, 0.643 ns against 0.595 ns | signoff electrical, route-13 |
| timing at placement | -0.43 ns (5% of the period) | -0.21 ns in func and bist (place-6); +0.01 ns on main's floorplan with the flow's constraints (route-5a, commit cfcab30) | flow, stage 3_2_place |
| cells | about 31,000 planned, 1.5 times allowed | 45,616 buffers and ties aside | signoff size, route-13 |
| frames per second | at least 20 | 22.35 (p3_pixel_cycles 365.03) | signoff bench, workload, route-13 |
| halo recompute | at most 25% | 22.37% | signoff bench, workload, route-13 |
| die area | at most 5,070,000 um2 | 5,064,168 um2, the frozen outline of 2,756.64 x 1,837.08 um | floorplan, route-13 |
| starting utilization | 52% | 52.0% | floorplan |
| utilization once placed | 50% to 60% (the project's own band) | 59.4% of the core less the keep-out on the final database | floorplan, route-13 |
| lane region density | at most 65% | 49.1% | placement, run place-5 |
| static IR drop | 1.6% at peak power | 0.684% VDD, 0.716% VSS in BIST (peak, 139.0 mW); 0.538% VDD, 0.557% VSS in the workload (66.95 mW) | signoff ir, route-13 |
| supply current | 50% of DCCURRENTDENSITY at 1.25x | Metal1 126.1% on one segment in BIST, 89.7% in the workload | em_derated, route-13 |
| clock trunks | twice minimum width and spacing | clk two, hclk two and tck one Metal2 wire of minimum width at their first buffers | clock_trunk_width, route-13 |
| BIST | 40,000 cycles, passing on the final netlist | 20,541 cycles, every macro passing | bist_cycles, route-13 |
| scan | 8 chains on clk within 10%, 1 on hclk | 993 flops on each clk chain (spread 0%), 121 on hclk, all flush on the final netlist | scan_shift, route-13 |
| coverage | 90% of lines and branches | 97.7% and 97.5% | signoff coverage, route-13 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | signoff mutants, route-13 |
| DRC, LVS, antenna | none | no marker, LVS clean, no net over the ratio | signoff drc, lvs, antenna, route-13 |
| bench run time | 40 s | 45 s, the sum of the runs' wall times beside the other checks | signoff bench, route-13 |

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It runs the testbench and the mutants through `signoff`, the flow through global placement, an
early sign-off run on the placed database and the floorplan check. `make place` builds the
database through detailed placement, `make gds` through the stream, and `make signoff` rebuilds
everything from a clean checkout and runs the full sign-off with the project's own checks.
`make handoff` builds the views for chip integration from the final database under
build/fpn/handoff and checks them, and `make handoff-check-bad` shows each of its checks failing on
a damaged view. On a final database and its sign-off outputs, `make checks` runs the project's own
checks, `make power-report` writes the drop and current tables of both power runs, and
`make clock-report SKEW_DATABASE=...` reports clock insertion and port register spread of any
stage database.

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
