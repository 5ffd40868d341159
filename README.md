# yountville-fpn

yountville-fpn is the INT8 feature-pyramid neck of the traffic-camera ASIC. It takes the backbone
features C5, C4 and C3 from the frame-store DMA, computes the 32-channel pyramid outputs P5, P4
and P3 depth-first, tile by tile, and streams them to the detection head. It is one flat block in
IHP SG13G2 with twelve SRAM macros, clocked at 117.5 MHz, with 14 MAC lanes.

![final layout, run route-19](runs/route-19.png)

The specification is doc/spec.rst, the ports and registers are doc/interface.rst, chip
integration's reference (pins, taps, power, clocks, resets, test access, views) is
doc/integration.rst, and the review findings with their tests are doc/design_review.rst. runs/
holds the table of the runs and a record of each run that decided something.

## Status

Release 1.0 is signed off. Run route-20 rebuilt the block by make from a clean checkout of
commit 4c34f9f, and its release sign-off (`signoff run signoff/fpn.toml --release`, 7 jobs, commit
32a4ae5) ended SIGNOFF PASS: 30 checks passed with the lock compared, and frozen, rebuilt, levels
and faults had nothing to judge. Every own check passes on route-20: reset_x, scan_shift, bist_cycles,
clock_trunk_width, em_derated (worst Metal5 at 88.5% of the derated limit in BIST), peak_power and
the floorplan check (59.2% utilization). signoff/pending is empty. The release run's DRC leaves out
the kit's extra rules, since the block has more than 10,000 cells (the tool's note). A whole
sign-off of the same database at commit 4c34f9f ran them and passed with no marker (route-19's
record).

The RTL changed at commit aa1770c to mend five defects at one-sided resets, a stopped TCK and an
empty frame (review findings R33 to R37), and the block was laid out again as run route-19, in
stages taken from more than one checkout. Route-20 repeated it with make at the same thread counts
(8 through detailed placement, 4 for the clock tree and global route, 7 from the detailed route
on), and every stage database and the final netlist are identical to route-19's. The layout ends
at +0.093 ns setup at slow and +0.025 ns hold at fast, with no routing marker. `make handoff` on
route-20 builds the views and passes its checks.

What route-19 mended against route-17:
- Gate simulation: the failure of every synthesized-netlist run at the second seed was the SRAM
  models' rule check armed inside the power-on reset, whose first two clk edges leave the weight
  store's enables and the BIST enable at their power-up values. The models now check the rule from
  a port's fourth rising edge on (commit bd48537, review finding R38); `make macro-models` shows
  the rule still reports an access beside an enable change after that window. The RTL is unchanged.
- The ECO counts pin swaps as touched and stops on a net with no wire (commit 8d1d4fa): no open
  net, and parasitics, routing and LVS pass.
- Clock-pin slew: dummy loads follow their leaf buffer (commit 8d1d4fa), and a tree buffer whose
  farthest load lies over 200 um away is an sg13g2_buf_16 (commit 2ec0149); clocks passes.
- Mutants 2 and 94, which survived route-17's draw, are caught by a second reset_read sweep
  (review finding R39).

Closed:
- Sign-off and release 1.0: route-20's release sign-off passes (commit 32a4ae5), with every own
  check.
- Specification, interface, review, reference model and RTL (frozen at commit 3dc9b1c; changed
  since for two reasoned fixes and for the five mends of commit aa1770c).
- The testbench: all 17 sign-off bench items, with one test for each of the five defects, each
  seen to fail on the RTL before its mend (the bench's record); coverage and mutants pass (route-19
  sign-off; 28 of 30 mutants and 16 of 20 in control logic caught).
- CI (`.ci/run`, `make ci`) passes from a clean checkout with an empty HOME (commit 3d9716d, 1,562 s
  at 4 jobs and 4 threads; the next commit changes this line only).
- Routability: no edge over capacity after the first global route, and every detailed route of
  route-19, ECO rounds included, ends with no marker.
- Setup and hold at every mode and corner (route-19's sign-off: slack passes, 60 of 60 items).
- Electrical, port skew and clock-pin slew (route-19's sign-off: electrical 28 of 28, clocks 33 of 33).
- Clock trunks: drawn at twice the minimum width from each clock port to its first buffer, with no
  wire of minimum width and no port diode (clock_trunk_width passes on route-19).
- Documents: the first access after each reset, weight access timing, the MBIST_CTRL handshake and
  MBIST_STATUS copy, empty frames, refusals, STATUS timing, clock ranges, the crossing constraints
  and the throughput figures' quad are stated as the repaired design behaves.
- Views for chip integration: `make handoff` builds them from a final database and checks the
  abstract, the keep-out and each timing model against the flat block (passes on route-19's final
  database, 3 threads).
- Power and drop report of both power runs (`make power-report`, route-19's final database and
  sign-off outputs: the Metal1 rails solved without the pin ties read 35.3% of the derated limit in
  BIST against the sign-off solve's 83.3%) and the clock arrival report of any stage database
  (`make clock-report`).
- The integration note gives route-19's figures.

Open:
- The SRAM read paths close only by late clocks that the ECO gives the read registers; a planned
  late branch in the tree is not built.
- The bench's run time (81 s of runs in route-19's whole sign-off at commit 4c34f9f, 66 s at commit
  bd48537 beside a layout run, against 40 s); a testbench change measured at 9% fewer instructions would not reach the bound
  and is not applied (the bench's record).
- Mutants 15, 31, 93, 97, 104 and 107 survive and are answered by arguments, not by tests (the
  bench's record); those of 15, 93, 104 and 107 were written for the RTL of commit 7f35135.

## Targets

The figures are those of run route-19's final database and its whole sign-off (commit 4c34f9f)
where a row names route-19, and otherwise those of the run that the row names. Route-20's
databases are identical to route-19's, and its release sign-off gives the same figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.51 ns, setup at slow with 5% OCV | +0.093 ns at slow in func and bist (`u_operand_stage.byte_hot[37]` to `u_operand_stage.act[23]`); fast +2.876 ns | signoff slack, route-19 |
| hold | at slow and fast | +0.048 ns at slow, +0.025 ns at fast | signoff slack, route-19 |
| port skew | 0.5 ns of the mean (with macros) | 0.342 ns | signoff clocks, route-19 |
| clock-pin slew | 150 ps at typical | 94.23 ps at worst, 0 of 8,377 pins over | signoff clocks, route-19 |
| capacitance and slew | Liberty limits | within at every corner (worst 56.9 fF of 64 fF at `u_wt0` A_DOUT[0]; SRAM input slew 0.513 ns of 0.595 ns) | signoff electrical, route-19 |
| timing at placement | -0.43 ns (5% of the period) | -0.21 ns in func and bist (place-6); +0.01 ns on main's floorplan with the flow's constraints (route-5a, commit cfcab30) | flow, stage 3_2_place |
| cells | 62,000, twice the planned 31,000 | 45,916 buffers and ties aside | signoff size, route-19 |
| frames per second | at least 20 | 22.35 (p3_pixel_cycles 365.03) | signoff bench, workload, route-19 |
| halo recompute | at most 25% | 22.37% on quad (1, 0) of the workload's 96 x 64 frame, whose top windows are clipped (the 1280 x 720 frame is 23.0% by the specification's definition) | signoff bench, workload, route-19 |
| die area | at most 5,070,000 um2 | 5,064,168 um2, the frozen outline of 2,756.64 x 1,837.08 um | signoff placement, route-19 |
| starting utilization | 52% | 52.0% | floorplan |
| utilization once placed | 50% to 60% (the project's own band) | 59.2% of the core less the keep-out on the final database | floorplan check, route-19 |
| lane region density | at most 65% | 49.1% | placement, run place-5 |
| static IR drop | 1.6% at peak power | 0.686% VDD, 0.682% VSS in BIST (peak, 138.48 mW); 0.532% VDD, 0.552% VSS in the workload (66.35 mW) | signoff ir, route-19 |
| supply current | 50% of DCCURRENTDENSITY at 1.25x | 88.5% in BIST (Metal5, VDD at (848.1, 18.9 um); Metal1 83.3%) | em_derated, route-19 |
| clock trunks | twice minimum width and spacing | no narrower wire on clk, hclk or tck | clock_trunk_width, route-19 |
| BIST | 40,000 cycles, passing on the final netlist | 20,541 cycles, every macro passing | bist_cycles, route-19 |
| scan | 8 chains on clk within 10%, 1 on hclk | 994 or 995 flops on each clk chain (spread 0.1%), 137 on hclk, all flush on the final netlist | scan_shift, route-19 |
| coverage | 90% of lines and branches | passes (4 of 4 items) | signoff coverage, route-19 |
| mutants | 85% of 30, 70% of 20 in control | passes (2 of 2 items): 28 of 30 caught, 16 of 20 in control | signoff mutants, route-19 |
| DRC, LVS, antenna | none | route-19: no DRC marker (3 of 3 items, density not checked), LVS clean, no net over the antenna ratio | signoff drc, lvs, antenna |
| bench run time | 40 s | 81 s, the sum of the runs' wall times beside the other sign-off jobs and a layout run (66 s at commit bd48537 beside one layout run) | signoff bench, route-19 |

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

A stage's result depends on its thread count. Route-20 ran `make place FPN_THREADS=8`, `make grt
FPN_THREADS=4` and `make build/fpn/6_final.gds build/fpn/6_final.v FPN_THREADS=7` in turn, which reproduce route-19's databases exactly.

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
