# yountville-fpn

yountville-fpn is the INT8 feature-pyramid neck of the traffic-camera ASIC. It takes the backbone
features C5, C4 and C3 from the frame-store DMA, computes the 32-channel pyramid outputs P5, P4
and P3 depth-first, tile by tile, and streams them to the detection head. It is one flat block in
IHP SG13G2 with twelve SRAM macros, clocked at 117.5 MHz, with 14 MAC lanes.

![final layout, run route-23](runs/route-23.png)

The specification is doc/spec.rst, the ports and registers are doc/interface.rst, chip
integration's reference (pins, taps, power, clocks, resets, test access, views) is
doc/integration.rst, and the review findings with their tests are doc/design_review.rst. runs/
holds the table of the runs and a record of each run that decided something.

## Status

Run route-23 lays the block out again with an antenna diode beside every SRAM input and every gate
that an SRAM output drives, and its whole sign-off (`signoff run signoff/fpn.toml --record`, commit
4e61ed3, 10 jobs, lock compared) ended SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record (written, not compared) had nothing to judge. Every own check passes on it but
em_derated, whose sign-off solves put short Metal1 rail pieces at up to 110.9% of the derated
limit (listed in signoff/pending), so the block is not signed off; antenna_strict and peak_power
pass. Release 1.0 (runs route-19 and route-20) passed
sign-off but has no such diodes, and a stricter form of the kit's antenna deck, which counts a diode
or driver only from the layer that joins it, marks its kind of layout: on route-21, which shares its
placement, it marked address gates inside ``u_ob0`` at up to 291.9 and standard-cell gates at up to
583.1 against 200 (review finding R40). Sign-off's antenna check reads only the SRAM LEF's antenna
values and passes such nets, so the project's antenna_strict check stands in for it on the stream,
as `signoff help closing` (section ihp-sg13g2) advises. Route-23 supersedes release 1.0; no
`--release` run of it has been made.

Route-23 fixes 2,456 diodes in the rows beside the SRAM inputs before global placement (pins
driven by a tie cell count the tie cell), adds the diodes of the driven gates and of the clock pins
at the global route stage, and gives a diode to every SRAM pin whose net a later repair leaves
with none: 4,555 SRAM diodes in all. The stricter deck then runs on the third ECO round's stream,
and a fourth round gives diodes to each cell that it marks. On route-23 that stream already
passed (92 marks over 200, none over 220), and the fourth round added 6 diodes at two cells. A
clock-pin stage then gave three read registers of ``u_ts4.conv`` a clock buffer each, since the
tree had left them on a 1,050 um branch net at up to 249.19 ps of slew against 150 ps. The final
stream passes antenna_strict with 82 marks over 200 and none over 220. The layout ends at +0.101 ns
setup at slow and +0.022 ns hold at fast with no routing marker (route-23's record).

Route-23 ran the flow of commit 4e61ed3 (`make place FPN_THREADS=8`, `make grt FPN_THREADS=4`,
then every later stage at 7 threads), in stages taken from more than one build folder of the
same files; a clean rebuild by make from a checkout has not been run.

Closed:
- Antenna protection of the SRAM pins and the stricter antenna check on the stream (route-23:
  antenna_strict passes, 82 marks over 200, none over 220; check_antennas passes).
- The sign-off command on route-23: SIGNOFF PASS in the whole run at commit 4e61ed3 (29 checks,
  DRC with the kit's extra rules passing with no marker). The block is not signed off while
  em_derated fails (Open).
- Specification, interface, review, reference model and RTL (frozen at commit 3dc9b1c; changed
  since for two reasoned fixes and for the five mends of commit aa1770c).
- The testbench: all 17 sign-off bench items, with one test for each of the five defects, each
  seen to fail on the RTL before its mend (the bench's record); coverage and mutants pass (route-23
  sign-off: 28 of 30 mutants and 16 of 20 in control logic caught).
- CI (`.ci/run`, `make ci`) passes from a clean checkout with an empty HOME (commit cbcc4bd,
  1,073 s at 4 jobs and 4 threads; the commits since change records, README and the integration
  note only).
- Routability: no edge over capacity after the first global route, and every detailed route of
  route-23, ECO rounds and the clock-pin stage included, ends with no marker.
- Setup and hold at every mode and corner, electrical limits, port skew and clock-pin slew
  (route-23's sign-off: slack 60 of 60, electrical 28 of 28, clocks 33 of 33).
- Clock trunks: drawn at twice the minimum width from each clock port to its first buffer, with no
  wire of minimum width and no port diode (clock_trunk_width passes on route-23).
- Documents: the first access after each reset, weight access timing, the MBIST_CTRL handshake and
  MBIST_STATUS copy, empty frames, refusals, STATUS timing, clock ranges, the crossing constraints
  and the throughput figures' quad are stated as the repaired design behaves.
- Views for chip integration: `make handoff` builds them from a final database and checks the
  abstract, the keep-out and each timing model against the flat block (passes on route-23's final
  database, 3 threads, as does `make handoff-check-bad`).
- Power and drop report of both power runs (`make power-report`) and the clock arrival report of any
  stage database (`make clock-report`), both run on route-23.
- The integration note gives route-23's figures.

Open:
- em_derated fails on route-23 in both power runs, on short Metal1 VSS rail pieces at cell edges:
  104.3% of the derated limit (0.522 mA/um) on one 0.3 um segment at (849.63, 218.94 um) beside
  ``u_ahb_slave.wt_wdata[31]`` in BIST, and 110.9% on two segments in the workload, the worst at
  (1977.88, 1013.04 um) under ``u_ts3.conv.rdata[26]``. The sign-off's static solve draws each
  cell's current at its pin centres (review finding R26), and the check judges that solve, so the
  miss is listed. Every other layer and cut is within its limit (Metal5 89.0% in BIST).
- No `--release` sign-off and no clean rebuild of route-23 have been run.
- The SRAM read paths close only by late clocks that the ECO gives the read registers; a planned
  late branch in the tree is not built.
- The top 128 um of band U below ``u_ob0`` and ``u_ob1`` has no rows, since the floorplan removes
  every row that reaches the keep-out's height across the whole width (specification, section
  Strips and bands). Those macros' diodes therefore stand 128 um from their pins, and their address
  gates read 201.1 to 211.5 in the stricter deck, within the 220 that may stand but over the 200
  limit.
- The bench's run time (53 s of runs in route-23's whole sign-off, against 40 s); a testbench
  change measured at 9% fewer instructions would not reach the bound and is not applied (the
  bench's record).
- Mutants 15, 31, 93, 97, 104 and 107 survive and are answered by arguments, not by tests (the
  bench's record); those of 15, 93, 104 and 107 were written for the RTL of commit 7f35135.

## Targets

The figures are those of run route-23's final database and its whole sign-off (flow and commit
4e61ed3) where a row names route-23, and otherwise those of the run that the row names.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.51 ns, setup at slow with 5% OCV | +0.101 ns at slow in func and bist (`u_tile_scheduler.cmd_level[0]` to `u_merge_unit.up_byte[7]`); fast +2.854 ns | signoff slack, route-23 |
| hold | at slow and fast | +0.103 ns at slow, +0.022 ns at fast | signoff slack, route-23 |
| port skew | 0.5 ns of the mean (with macros) | 0.254 ns | signoff clocks, route-23 |
| clock-pin slew | 150 ps at typical | 103.40 ps at worst (`u_ts4.lat.rdata[45]`), 0 of 8,377 pins over | signoff clocks, route-23 |
| capacitance and slew | Liberty limits | within at every corner (worst 57.42 fF of 64 fF at `u_ts5.conv` A_DOUT[3]; SRAM input slew 0.555 ns of 0.595 ns) | signoff electrical, route-23 |
| timing at placement | -0.43 ns (5% of the period) | +0.02 ns with the flow's constraints | flow, stage 3_2_place, route-23 |
| cells | 62,000, twice the planned 31,000 | 45,916 buffers and ties aside | signoff size, route-23 |
| frames per second | at least 20 | 22.35 (p3_pixel_cycles 365.03) | signoff bench, workload, route-23 |
| halo recompute | at most 25% | 22.37% on quad (1, 0) of the workload's 96 x 64 frame, whose top windows are clipped (the 1280 x 720 frame is 23.0% by the specification's definition) | signoff bench, workload, route-23 |
| die area | at most 5,070,000 um2 | 5,064,168 um2, the frozen outline of 2,756.64 x 1,837.08 um | signoff placement, route-23 |
| starting utilization | 52% | 52.0% | floorplan |
| utilization once placed | 50% to 60% (the project's own band) | 59.8% of the core less the keep-out on the final database | floorplan check, route-23 |
| lane region density | at most 65% | 49.1% | placement, run place-5 |
| static IR drop | 1.6% at peak power | 0.665% VDD, 0.670% VSS in BIST (peak, 139.58 mW); 0.583% and 0.556% in the workload (66.92 mW) | signoff ir, route-23 |
| supply current | 50% of DCCURRENTDENSITY at 1.25x | fails: Metal1 104.3% on one VSS rail piece in BIST and 110.9% on two in the workload (listed); Metal5 89.0%, every cut within | em_derated, route-23 |
| antenna ratio in the stream | 200, up to 220 in the stricter deck | 82 marks over 200, the highest 211.5 (address gates inside ``u_ob1``), none over 220 | antenna_strict, route-23 |
| clock trunks | twice minimum width and spacing | no narrower wire on clk, hclk or tck | clock_trunk_width, route-23 |
| BIST | 40,000 cycles, passing on the final netlist | 20,541 cycles, every macro passing | bist_cycles, route-23 |
| scan | 8 chains on clk within 10%, 1 on hclk | 994 or 995 flops on each clk chain (spread 0.1%), 137 on hclk, all flush on the final netlist | scan_shift, route-23 |
| coverage | 90% of lines and branches | 97.5% of lines, 97.4% of branches | signoff coverage, route-23 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 caught, 16 of 20 in control | signoff mutants, route-23 |
| DRC, LVS, antenna | none | route-23: no DRC marker (3 of 3 items, the kit's extra rules included, density not checked), LVS clean, no net over the antenna ratio | signoff drc, lvs, antenna |
| bench run time | 40 s | 53 s, the sum of the runs' wall times beside the other sign-off jobs | signoff bench, route-23 |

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

A stage's result depends on its thread count. Route-23 ran `make place FPN_THREADS=8`, `make grt
FPN_THREADS=4` and `make build/fpn/6_final.gds build/fpn/6_final.v FPN_THREADS=7` in turn (route-20
reproduced route-19's databases exactly at the same counts). The last target includes the fourth
ECO round, which needs the stricter antenna deck on the third round's stream (about 16 minutes),
and the clock-pin stage. `make check-antenna-strict` runs that deck on the final stream, and `make
check-antenna-strict-bad` shows it failing on small streams with a long wire on a gate.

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
