# yountville-fpn

yountville-fpn is the INT8 feature-pyramid neck of the traffic-camera ASIC. It takes the backbone
features C5, C4 and C3 from the frame-store DMA, computes the 32-channel pyramid outputs P5, P4
and P3 depth-first, tile by tile, and streams them to the detection head. It is one flat block in
IHP SG13G2 with twelve SRAM macros, clocked at 117.5 MHz, with 14 MAC lanes.

![final layout, run route-17](runs/route-17.png)

The specification is doc/spec.rst, the ports and registers are doc/interface.rst, chip
integration's reference (pins, taps, power, clocks, resets, test access, views) is
doc/integration.rst, and the review findings with their tests are doc/design_review.rst. runs/
holds the table of the runs and a record of each run that decided something.

## Status

The block is not signed off, and release 1.0 has not been made. The RTL changed at commit aa1770c
to mend five defects at one-sided resets, a stopped TCK and an empty frame (review findings R33 to
R37), so the block was laid out again. Run route-17 (synthesis to placement from a clean checkout
of aa1770c at 7 threads, the clock tree and global route at commit 5664a1b at 4 threads, the
detailed route, ECO and final stages at 7 threads; earlier stages have the same inputs at both
commits) reached sign-off at commit 5664a1b. Parasitics, routing, LVS and gate simulation fail and clocks
stays open (below); slack, electrical, port skew, crossings, equivalence, IR drop, power, bench,
coverage, mutants and the RTL checks pass. Its DRC check had not ended when these records were
written, so the run has no verdict line here. Of the own checks, reset_x, scan_shift, bist_cycles
and clock_trunk_width pass on its final database; em_derated and peak_power, which read the
sign-off's power reports, were not run on it.

Two faults of the flow showed in route-17 and are mended at commit 8d1d4fa, which no run has
taken to sign-off yet. The third ECO round made one pin swap and routed nothing, so two nets
(net8570, _24120_) reached the final database with no wire, and the parasitics check failed on
them. And one hclk leaf buffer stayed 820 um from its four registers, which see up to 196.93 ps
of clock slew against 150 ps, because the tree builder's dummy load beside it counted as a near
load. Every miss is in signoff/pending with its figure.

Closed:
- Specification, interface, review, reference model and RTL (frozen at commit 3dc9b1c; changed
  since for two reasoned fixes and for the five mends of commit aa1770c).
- The testbench: all 17 sign-off bench items, with one test for each of the five defects, each
  seen to fail on the RTL before its mend (the bench's record); coverage and mutants pass (route-17
  sign-off).
- CI (`.ci/run`, `make ci`) passes from a clean checkout with an empty HOME (commit 5664a1b, 32
  minutes at 4 jobs and 4 threads beside a layout run; later commits change the ECO and clock tree
  stages, which CI does not run, and records).
- Routability: no edge over capacity after the first global route, antennas repaired before the
  detailed route, and every detailed route of route-17, ECO rounds included, ends with no marker.
- Setup and hold at every mode and corner (route-17's sign-off: slack passes, 60 of 60 items).
- Electrical: slew, capacitance and fanout within the Liberty limits at every corner (route-17).
- Clock trunks: drawn at twice the minimum width from each clock port to its first buffer, with no
  wire of minimum width and no port diode (clock_trunk_width passes on route-17).
- Documents: the first access after each reset, weight access timing, the MBIST_CTRL handshake and
  MBIST_STATUS copy, empty frames, refusals, STATUS timing, clock ranges, the crossing constraints
  and the throughput figures' quad are stated as the repaired design behaves.
- Views for chip integration: `make handoff` builds them from a final database and checks the
  abstract, the keep-out and each timing model against the flat block (last done on route-16's
  database, not yet on route-17's).
- Power and drop report of both power runs (`make power-report`, route-9) and the clock arrival
  report of any stage database (`make clock-report`).

Open:
- Route-17's final database has two unrouted nets, on which parasitics, routing and LVS fail; the
  ECO is mended at commit 8d1d4fa and must be run again from its first round.
- Gate simulation of route-17's synthesized netlist fails in every run at its second seed, at
  22.6 ns in the power-up reset, on the macro model's rule against an access beside a change of
  A_BIST_EN. The probable cause is the reset of the weight store's enables that commit aa1770c
  made assert on clk edges, which leaves them random for two edges at power-up; the RTL has no fix
  yet. The runs on the final netlist pass.
- Clock-pin slew: 4 of 8,377 clock pins over 150 ps at typical in route-17, the worst 196.93 ps at
  `u_ahb_slave.ahb_hrdata[14]`; the clock tree is mended at commit 8d1d4fa and not yet laid out.
- The SRAM read paths close only by late clocks that the ECO gives the read registers; a planned
  late branch in the tree is not built.
- The bench's run time (60 s of runs in the sign-off bench at commit aa1770c, against 40 s); a
  testbench change measured at 9% fewer instructions would not reach the bound and is not applied
  (the bench's record).

## Targets

The figures are those of run route-17's final database and sign-off (commit 5664a1b), whose two
unrouted nets are listed under Open, where a row names route-17, and otherwise those of run
route-16 (commit 1d190e7) or of the run that the row names.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.51 ns, setup at slow with 5% OCV | +0.107 ns at slow in func and bist (`u_operand_stage.byte_hot[23]` to `u_operand_stage.act[78]`); fast +2.939 ns | signoff slack, route-17 |
| hold | at slow and fast | +0.143 ns at slow, +0.023 ns at fast | signoff slack, route-17 |
| port skew | 0.5 ns of the mean (with macros) | 0.448 ns at slow, 0 of 283 over (`u_output_buffer.fifo_count[0]`) | signoff clocks, route-16 |
| clock-pin slew | 150 ps at typical | 196.93 ps on 4 of 8,377 pins (`u_ahb_slave.ahb_hrdata[14]`) | signoff clocks, route-17 |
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
| clock trunks | twice minimum width and spacing | no narrower wire on clk, hclk or tck | clock_trunk_width, route-17 |
| BIST | 40,000 cycles, passing on the final netlist | 20,541 cycles, every macro passing | bist_cycles, route-17 |
| scan | 8 chains on clk within 10%, 1 on hclk | 994 or 995 flops on each clk chain (spread 0.1%), 137 on hclk, all flush on the final netlist | scan_shift, route-17 |
| coverage | 90% of lines and branches | passes (4 of 4 items) | signoff coverage, route-17 |
| mutants | 85% of 30, 70% of 20 in control | passes (2 of 2 items) | signoff mutants, route-17 |
| DRC, LVS, antenna | none | route-17: LVS fails on the two open nets, no net over the antenna ratio, DRC not ended at landing; route-16: no marker, LVS clean | signoff drc, lvs, antenna |
| bench run time | 40 s | 86 s, the sum of the runs' wall times beside the other sign-off jobs and a power run (60 s at commit aa1770c beside one layout run) | signoff bench, route-17 |

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It runs the testbench and the mutants through `signoff`, the SRAM models' test of their BIST
enable rule (`make macro-models`), the flow through global placement, an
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
