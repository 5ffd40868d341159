# yountville-fpn

yountville-fpn is the INT8 feature-pyramid neck of the traffic-camera ASIC. It takes the backbone
features C5, C4 and C3 from the frame-store DMA, computes the 32-channel pyramid outputs P5, P4
and P3 depth-first, tile by tile, and streams them to the detection head. It is one flat block in
IHP SG13G2 with twelve SRAM macros, clocked at 117.5 MHz, with 14 MAC lanes.

![final layout, run route-16](runs/route-16.png)

The specification is doc/spec.rst, the ports and registers are doc/interface.rst, chip
integration's reference (pins, taps, power, clocks, resets, test access, views) is
doc/integration.rst, and the review findings with their tests are doc/design_review.rst. runs/
holds the table of the runs and a record of each run that decided something.

## Status

The block is not signed off, and release 1.0 has not been made. Run route-16 (`make signoff` from
a clean checkout of commit f31bd3c at 7 threads, continued from its first ECO round at commit
4876aea and from its final stage at commit 1d190e7 at 8 threads, each later commit changing only
the stage it was taken up at) ended SIGNOFF FAIL on record alone, whose figures
(excepted endpoints 16,184 against 16,222, wire length 6.10 against 6.31 m) were renewed from
this run in runs/signoff.csv, with clocks open on two clock pins' slew. Every other sign-off
check passes: slack, electrical, port skew, DRC, LVS, antennas, equivalence, gate simulation,
IR drop, power, bench, coverage and mutants. Of the own checks, floorplan, reset_x, scan_shift,
bist_cycles, clock_trunk_width, em_derated (88.3% in BIST, 77.4% in the workload) and
peak_power pass. Every miss is in signoff/pending with its figure.

Closed:
- Specification, interface, review, reference model and RTL (frozen at commit 3dc9b1c, with two
  reasoned changes since).
- The testbench: all 15 sign-off bench items, coverage 97.7% of lines and 97.5% of branches,
  mutants 28 of 30 and 16 of 20 in control; each survivor has a written argument in the bench's
  record.
- CI (`.ci/run`, `make ci`) passes from a clean checkout with an empty HOME (commit 9edcbee, 19
  minutes at 4 jobs and 4 threads beside other runs; later commits change records only).
- Routability: no edge over capacity after the first global route, antennas repaired before the
  detailed route, and every detailed route of route-16, ECO rounds included, ends with no marker.
  TopMetal1 gaps between supply trunks no longer count as tracks (route-14 and route-15: 17
  markers on one net laid through macro obstructions).
- Setup and hold at every mode and corner (route-16's sign-off: +0.033 ns setup at slow, +0.021
  ns hold at fast).
- Electrical: slew, capacitance and fanout within the Liberty limits at every corner.
- Port skew of every clock within its bound (clk 0.448 ns of the mean against 0.5 ns).
- Supply current: every supply wire and via within 50% of the LEF's DC limits at 1.25 times the
  current of both power runs (em_derated; route-13 had 126.1% on one Metal1 segment in BIST).
- Clock trunks: drawn at twice the minimum width from each clock port to its first buffer, with no
  wire of minimum width and no port diode (clock_trunk_width passes).
- Views for chip integration: `make handoff` builds them from a final database and checks the
  abstract, the keep-out and each timing model against the flat block (done on route-16's
  database).
- Power and drop report of both power runs (`make power-report`, route-9) and the clock arrival
  report of any stage database (`make clock-report`).

Open:
- Clock-pin slew: 2 of 8,351 clock pins over 150 ps at typical, the worst 272.51 ps at
  `u_wt0.rdata[42]`, a register that hangs on an upper-level net of the tree across strip M.
- The SRAM read paths close only by late clocks that the ECO gives the read registers; a planned
  late branch in the tree is not built.
- The bench's run time (51 s of simulation in route-16's sign-off, beside 12 other jobs, against
  40 s); a testbench
  change measured at 9% fewer instructions would not reach the bound and is not applied (the
  bench's record).

## Targets

The figures are those of run route-16's final database and sign-off (commit 1d190e7), unless a
row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.51 ns, setup at slow with 5% OCV | +0.033 ns at slow in func and bist (`u_operand_stage.byte_hot[36]` to `u_operand_stage.act[86]`); fast +2.978 ns | signoff slack, route-16 |
| hold | at slow and fast | +0.071 ns at slow, +0.021 ns at fast | signoff slack, route-16 |
| port skew | 0.5 ns of the mean (with macros) | 0.448 ns at slow, 0 of 283 over (`u_output_buffer.fifo_count[0]`) | signoff clocks, route-16 |
| clock-pin slew | 150 ps at typical | 272.51 ps on 2 of 8,351 pins (`u_wt0.rdata[42]`) | signoff clocks, route-16 |
| capacitance and slew | Liberty limits | within at every corner (worst 57.41 fF of 64 fF; SRAM input slew 0.516 ns of 0.595 ns) | signoff electrical, route-16 |
| timing at placement | -0.43 ns (5% of the period) | -0.21 ns in func and bist (place-6); +0.01 ns on main's floorplan with the flow's constraints (route-5a, commit cfcab30) | flow, stage 3_2_place |
| cells | 62,000, twice the planned 31,000 | 45,616 buffers and ties aside | signoff size, route-16 |
| frames per second | at least 20 | 22.35 (p3_pixel_cycles 365.03) | signoff bench, workload, route-16 |
| halo recompute | at most 25% | 22.37% on quad (1, 0) of the workload's 96 x 64 frame, whose top windows are clipped (the 1280 x 720 frame is 23.0% by the specification's definition) | signoff bench, workload, route-16 |
| die area | at most 5,070,000 um2 | 5,064,168 um2, the frozen outline of 2,756.64 x 1,837.08 um | floorplan, route-16 |
| starting utilization | 52% | 52.0% | floorplan |
| utilization once placed | 50% to 60% (the project's own band) | 59.1% of the core less the keep-out on the final database | floorplan, route-16 |
| lane region density | at most 65% | 49.1% | placement, run place-5 |
| static IR drop | 1.6% at peak power | 0.669% VDD, 0.664% VSS in BIST (peak, 138.2 mW); 0.525% VDD, 0.541% VSS in the workload (65.8 mW) | signoff ir, route-16 |
| supply current | 50% of DCCURRENTDENSITY at 1.25x | 88.3% in BIST (Metal5, VDD at (848.1, 18.9 um); Metal1 76.9%), 77.4% in the workload (Metal1) | em_derated, route-16 |
| clock trunks | twice minimum width and spacing | no narrower wire on clk (803.3 um), hclk (885.4 um) or tck (880.9 um) | clock_trunk_width, route-16 |
| BIST | 40,000 cycles, passing on the final netlist | 20,541 cycles, every macro passing | bist_cycles, route-16 |
| scan | 8 chains on clk within 10%, 1 on hclk | 993 flops on each clk chain (spread 0%), 121 on hclk, all flush on the final netlist | scan_shift, route-16 |
| coverage | 90% of lines and branches | 97.7% and 97.5% | signoff coverage, route-16 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | signoff mutants, route-16 |
| DRC, LVS, antenna | none | no marker, LVS clean, no net over the ratio | signoff drc, lvs, antenna, route-16 |
| bench run time | 40 s | 51 s, the sum of the runs' wall times beside 12 other jobs | signoff bench, route-16 |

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
