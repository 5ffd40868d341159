=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. The cases covered area and pin
counts against the floorplan, timing and power budgets, and the hazards of the design across resets
and modes. Every fault that could be shown with a failing case is listed below with its fix and the
test or run that covers it. R1 to R15 come from the first pass. R16 to R20 come from a second pass
over the plan and the requirements after those fixes. R21 to R32 are faults of the physical plan
that the runs of the back end showed, R33 to R37 are faults of the RTL found by verification
after layout, R38 and R39 are faults of the testbench that the gate simulation and mutants checks
of the sign-off showed, and R40 is a fault of the layout that only a stricter form of the kit's
antenna deck shows. Testbench runs are named as in the testbench, and runs of the
physical flow by their run record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The lateral pass covered the whole window, so inner outside the frame became the requantized
       bias plus the parent's up2x instead of zero. With a non-zero bias the top and left borders of
       every level were wrong, and because P5 has 23 rows, P4 row 44 and P3 rows 88 and 89 were
       wrong in every frame.
     - serious
     - The merge unit writes zero for every window position outside the level's frame, and the
       model does the same (specification, section Function).
     - stalls (whole 8 x 9 frame with its four edges and non-zero biases, whose 4 x 5 P4 and 2 x 3
       P5 frames repeat the odd-height geometry of the 160 x 90 frame)
   * - R2
     - The throughput figure used 14,400 pixels and fractional lane groups. Whole quads are 15,360
       pixels of work and 100 window pixels take 7 groups of 16 lanes, so the claimed rate was
       optimistic and 14 or 15 lanes could fall under 20 frames per second.
     - serious
     - Budget derived from whole groups and whole quads for every ``LANES`` value, and ``LANES``
       chosen among the values that keep 20 frames per second (specification, section Throughput).
     - workload (``p3_pixel_cycles``, goal ``frames_per_second``)
   * - R3
     - START followed in the next data phase by a weight write. The busy state was still crossing
       from clk, so the write got OKAY and changed ``u_wt0`` under the weight broadcast.
     - serious
     - Busy is an hclk flag set by the accepted START. Weight, FRAME and START accesses get ERROR
       while it is set.
     - ahb (START then an immediate weight write and FRAME write, both ERROR, contents unchanged)
   * - R4
     - ``rst_n`` during a weight handshake left ``ahb_hreadyout`` low for the whole reset, and a
       START in the first hclk cycle after ``rst_n`` was lost but answered OKAY.
     - serious
     - Core ready flag, cleared by ``rst_n`` and set through a synchronizer, refuses weight, FRAME
       and START while low. A handshake in flight ends with ERROR.
     - reset_core (``rst_n`` alone during a weight write, START in the first hclk cycle after)
   * - R5
     - The macro Liberty times the data output only from the functional clock pin. A BIST clock
       from another branch or gate would lose the early-clock credit of the read path.
     - serious
     - A_BIST_CLK and B_BIST_CLK share the net of A_CLK and B_CLK inside the wrappers. The BIST
       enable changes only while the macro is disabled, with an assertion in the wrapper.
     - floorplan check on the final netlist (signoff run), wrapper assertion in every testbench run
   * - R6
     - Three 1P macros with two 40 um gaps and two 120 um channels need 2,673 um in a 2,650 um core,
       and strip N with channels needs 2,475 um of the 2,319 um west of the keep-out.
     - serious
     - End channels of about 108 um on strips M and S, none on strip N; the gaps take the rest of
       the width, at least 40 um (93.1 um at the width of the first synthesis, 2,756.64 um). Strip N
       holds 2,155.46 um of macros with the same gaps west of the keep-out. The outline is
       recomputed from the first synthesis, at least 2,634 um wide.
     - floorplan check at the trial placement run
   * - R7
     - The region under the keep-out is 0.157 mm2, and 7,500 lane cells need 0.139 mm2, 89% before
       buffering and repair, leaving nothing for merge and egress.
     - serious
     - Lane region of about 0.25 mm2 at no more than 65% density, reaching west under ``u_ob1``.
       Merge west of the lanes, only the egress registers on the east edge.
     - density map of the lane region in the trial placement run
   * - R8
     - The locked cell ceiling of 62,000 lets synthesis reach about twice the planned size before
       any check fails.
     - serious
     - None in the locked limits, because the ceiling is twice the estimate by rule and synthesis
       settings alone move the count a lot. The planned 31,000 is tracked at every synthesis, and
       the die-area goal added at RTL freeze bounds the area.
     - cell count against 31,000 in the runs table, from the trial placement run on
   * - R9
     - BIST accesses all twelve macros every cycle (about 97 mW at typical), more than the
       pointwise pass, and loads the two south taps (about 27 mA each at 1.25x), while one power
       run never sees the other hot spot.
     - serious
     - Drop and current judged at both runs, the higher as the main power run and the other as a
       variant. Every tap and trunk is sized for the worse. The five taps of each rail are the power
       sources.
     - signoff run (IR drop at both runs, ``em_derated`` at both runs, ``peak_power``)
   * - R10
     - A failing BIST run, then ``rst_n`` alone. Done and the fail flags cleared in clk while the
       synchronized done in tck was still 1, so a capture in that window read a pass.
     - minor
     - MBIST_STATUS is a tck copy taken once the synchronized acknowledge has fallen with the
       synchronized done high. ``rst_n`` never changes it.
     - mbist_fail (failing run, ``rst_n`` alone, status still shows the failing macro and address)
   * - R11
     - The depthwise pass yields 16 results every 9 cycles, which is 16 byte writes in 9 cycles on
       one port with four words a pixel, and 1.8 requantizations a cycle.
     - minor
     - Two requantizers, and the convolution stack holds one channel of a tile row a word.
     - workload (cycle figure), RTL assertion in the merge unit on the depthwise result latency
   * - R12
     - The function of the plan scaled before adding up2x, while its tile sequence added first. An accumulator of
       6,400, a scale of 1/64 and a parent of 50 give 127 one way and 101 the other.
     - minor
     - Order fixed as requantize, add up2x, saturate once.
     - stalls (model vectors with saturating sums)
   * - R13
     - Measured from the first descriptor, a scheduler that fetches ahead charged the previous
       quad's last 54,912 cycles to the next, reading 15% slow.
     - minor
     - Measured from the last egress beat of one quad to the last egress beat of the next.
     - workload
   * - R14
     - About 142 AHB and test pins would share the two 40 um gaps of strip S.
     - minor
     - Test pins on the west edge in band L. AHB pins spread over the gaps and end channels of
       strip S.
     - floorplan check (pin sides), global-route congestion in the trial placement run
   * - R15
     - The derated current list left out Metal1 and Metal2 to Metal4.
     - minor
     - ``em_derated`` ranks every supply layer and cut against its derated limit.
     - signoff run (``em_derated`` report)
   * - R16
     - START, then ``rst_n`` alone in mid-frame. The frame is lost and never raises done, busy was
       cleared only by done, so every later START, FRAME and weight write got ERROR until
       ``hresetn``.
     - serious
     - Busy also clears when core ready falls, IRQ_STATUS reports the frame as aborted, and the
       start request is withdrawn. FRAME, weights and START are accepted again once core ready is
       high.
     - reset_core (``rst_n`` alone in mid-frame, then a complete frame)
   * - R17
     - ``hresetn`` alone in mid-frame cleared busy while clk kept running, so weight writes and a
       second START were accepted under a running core and the old frame's done cleared the new
       busy.
     - serious
     - A core active level (frame or BIST) crosses to hclk through a synchronizer that resets to
       active. FRAME, START and weight space are refused while it or busy is set.
     - reset_ahb (``hresetn`` alone in mid-frame, then weight and START accesses refused until the
       frame ends)
   * - R18
     - A second BIST run without ``trst_n`` read the first run's done and pass at its first poll,
       long before its own result, and the same after ``rst_n`` aborted it.
     - serious
     - A start through MBIST_CTRL clears done and every result in tck at once. Results are copied
       only on the done of the requested run, and ``rst_n`` never changes them.
     - mbist_fail (two runs without ``trst_n``, the second failing), reset_tap
   * - R19
     - ``rst_n`` after 150 of 400 beats of a window. A DMA with its own reset kept sending, and the
       250 leftover beats were taken as the start of the next frame's first window, shifting every
       later window.
     - serious
     - Integration rule that ``rst_n`` also resets the DMA and its stream, and the ingress-error
       flag, set by a misplaced ``s_axis_tlast``, shows any misalignment (interface specification,
       sections Ingress and Integration rules).
     - dma_stale (beats pending across ``rst_n``, flag set)
   * - R20
     - The egress order was undefined. The pointwise pass finishes one channel of a lane group at a
       time, so a plain FIFO would send bytes of one channel, in an order that changes with
       ``LANES``, and it was open whether pixels outside the frame are sent.
     - serious
     - Defined egress format, with four beats a pixel in the ingress word format, tile raster
       order and in-frame pixels only, independent of ``LANES``. The output macros form two 256-word tile
       banks written with byte masks.
     - workload and stalls (every egress beat against the model's stream, stalls under
       back-pressure)
   * - R21
     - About 1,000 nets cross strip M, close to what its channels and TopMetal1 hold, and a repair
       buffer that the legalizer puts across the strip from every pin it serves adds two
       crossings. A first guard counted the pins of strip M's macros on neither side and moved
       the long-wire buffers of ``u_ts3.lat``'s read data away from the SRAM outputs, which then
       drove the crossing (route-11: 131 outputs over 90% of their 64 fF limit).
     - moderate
     - After each repair, a buffer whose nets cross the strip less often on the other side moves
       there, with a macro pin counted on the side it faces (specification, section Channels and
       routing). Two buffers on route-10's placement.
     - route-11 (the fault); the run after it
   * - R22
     - Metal4 kept the 15% reserve of the placement in the channels of strip M, which hold no cells,
       and the first global route kept one edge over capacity at the top of the east end channel.
     - moderate
     - Metal4 keeps 5% from the global route on.
     - route-11 (no edge over capacity, antennas repaired before the detailed route)
   * - R23
     - The clock tree placed branch points as if the core were open, and its connections across
       strip M, where only TopMetal1 crosses the macros, left the ingress registers 0.73 ns after
       the mean of clk, against 0.5 ns.
     - serious
     - A tree load whose connection must cross a macro moves to a net of its own tree on its own
       side (specification, section Clock tree).
     - route-10a (port registers over 0.5 ns from 8 to 1 on the global routes); route-13's sign-off
       (1 of 283 over, 0.671 ns, in lane 13's slot 3)
   * - R24
     - The tile-stack reads (6.4 to 6.7 ns from clock to DOUT at slow) close only by skew, and
       with the tree off strip M no leaf near the read registers of ``u_ts4.lat`` arrived late
       enough (route-10, -0.726 ns).
     - serious
     - The ECO gives such a register delay cells on its own clock pin. A planned late branch in
       the tree is not built.
     - route-11 (23 registers, 24 delay cells in the first round)
   * - R25
     - The electrical report of the ECO listed violators only, and left out a pin at 300.5 fF
       against 300 fF that the sign-off extraction failed.
     - minor
     - The ECO reads the pins nearest their limits and takes those within 2%.
     - route-13's sign-off (no pin over its capacitance limit)
   * - R26
     - The static drop solver ties each cell's supply pin to one node, so a row of abutting cells
       conducts along its rail with little loss and the rails carry part of the grid's current
       toward the trunks, through the 0.26 um pin pieces of their cells. One such piece read
       125.9% of the derated limit in BIST on route-9, and route-23's placement put pieces at
       104.3% in BIST and 110.9% in the workload.
     - moderate
     - The core Metal5 straps are 5 um wide at a 25.2 um pitch, so that Metal5 carries that current
       (re-solving route-23 with the new grid gave 92.0% and 94.3%). More rail vias draw more of it
       into the rails, so Metal4 keeps its 50.4 um pitch. The own check judges the sign-off's solve.
     - em_derated on route-24 and route-25 (both power runs); grid probes in route-24's record
   * - R27
     - The router reaches the input pins of the first clock buffers, and the ECO's diodes on the
       clock ports, by Metal2 stubs of minimum width outside the cells, below the trunk rule.
     - minor
     - The global route stage draws each trunk at its rule's width from the port to a stack of
       double-cut vias on the first buffer's pin, joined on Metal4 so that it needs no diode, and
       fixes it, so that neither the detailed router nor the ECO routes it again.
     - clock_trunk_width on route-16's detailed route (0 narrow wires)
   * - R28
     - The ECO routed the nets of leftover markers afresh with congestion allowed, and each such
       route added markers (route-12: 14 to 34 after an hour), among them a wire laid through a
       macro's obstruction along its guide.
     - serious
     - Each detailed route runs the router's full passes and no marker net is routed afresh.
     - route-12b and route-13 (every detailed route of the first rounds ends with no marker)
   * - R29
     - Gates with no larger size (sg13g2_a22oi_1) drove long wires at over 2 ns of slew, which
       the global routes rated within the Liberty limit and the detailed routes did not, so the
       detailed route lost 0.6 ns against the global route stage.
     - serious
     - The global route stage repairs the design with placement's slew and capacitance margins,
       and setup to +0.1 ns.
     - route-13a and route-13 (loss 0.101 ns)
   * - R30
     - Moving a register off an upper-level clock net in the ECO routes that net afresh, and its
       new route came back at 0.573 pF against 0.390 pF, every leaf below it 0.55 ns later.
     - serious
     - Such registers stay where the tree put them; their clock-pin slew stays with the tree.
     - route-12b (the fault), route-13 (first round without it)
   * - R31
     - Band L above the middle macro of strip S drains sideways along a Metal1 rail that two
       rows of capture registers share, since nothing joins the gap stubs across the band.
     - moderate
     - The south strip's VSS bridges are 6 um wider and its gap stubs are joined across band L
       (probe on route-9's database: 125.9% to 84.0% in BIST).
     - route-16 (em_derated passes, Metal1 76.9% in BIST, worst wire 88.3% on Metal5)
   * - R32
     - The VDD and VSS trunks of a pair stand 2 um apart on TopMetal1, and the global router counted
       a track in that gap, where no TopMetal1 wire fits. It sent a net across strip M there, and
       the detailed router laid it on Metal4 through the macro obstructions (route-14 and route-15:
       17 markers on ``_32871_`` at x = 828.2 um).
     - serious
     - The global route stage blocks every gap between TopMetal1 supply wires narrower than a wire
       and its two spacings (24 gaps).
     - route-16 (no marker after the detailed route)
   * - R33
     - FRAME 4 x 3 and START, then ``hresetn`` 5 ns after the edge that ends START's data phase.
       The clk side launched a frame of 160 x 90, because ``hresetn`` reset FRAME while the start
       request was already in the core's synchronizer.
     - serious
     - The AHB slave keeps a copy of the frame size for the core, loaded by START and changed by no
       reset (interface specification, section Frame start and end).
     - reset_start (``hresetn`` 5 ns and 2 ns after that edge and 1 ns after the next clk edge)
   * - R34
     - MBIST_CTRL start, then ``tck`` stopped in Run-Test/Idle for a whole run. The TAP never saw
       BIST busy, kept its request high and captured 1 for ever, and the next start was ignored.
       ``rst_n`` 7 clk cycles after the start made the held request look like a new one, and the
       run started again by itself.
     - serious
     - The core answers with an acknowledge level that stays high until the request has dropped
       and the run has ended, and counts the request as high through ``rst_n`` (interface
       specification, section MBIST_CTRL).
     - bist_tck_stop, bist_reset
   * - R35
     - ``rst_n`` in the last cycles of a weight read, once the acknowledge was in flight. The read
       ended OKAY with data 0, since ``rst_n`` had cleared the read data register.
     - serious
     - The read data register is not reset.
     - reset_read (``rst_n`` from 70 to 130 ns after the address phase, in 0.5 ns steps)
   * - R36
     - ``rst_n`` just after a weight write reached the macro. Its address, data, mask and enables
       were flops cleared by ``rst_n`` at any phase of clk, inside the macro's setup and hold
       windows, so the write could land at another word or with cleared bits.
     - serious
     - The weight store runs on a copy of ``rst_n`` that asserts on a clk edge, and the macros'
       address, data and mask registers are not reset (specification, section Resets).
     - reset_write, with the macro model's check that a weight macro's inputs change only just
       after a rising clock edge (also in reset_core)
   * - R37
     - FRAME with W3 = 0 and H3 = 255. Done came 1,152 hclk cycles after START, because the walk
       compared the quad position with a quad count of 0 less one.
     - minor
     - The walk ends at once when either quad count is 0.
     - empty_width (done latency of W3 = 0 frames against a 0 x 0 frame)
   * - R38
     - Gate simulation of the synthesized netlist with random start values: at the second rising clk
       edge of the power-on reset, a weight macro saw a read from the weight store's enables and
       A_BIST_EN at 1 from the BIST enable's delay flops, both still at their power-up values, and
       at the third edge A_BIST_EN fell. The macro model reported an access beside a change of
       A_BIST_EN, although the integration rules let clk run three rising edges under the power-on
       reset before the block's state is defined, and the contents are undefined until the weights
       are loaded.
     - minor
     - The macro models check the BIST enable rule from a port's fourth rising clock edge on,
       against the inputs seen at its third. A BIST enable that falls one cycle after an operation
       still fails the check (bench record, section Power-on window of the macro models).
     - every gate simulation run; mbist_pass and reset_core for a BIST enable change beside an
       operation after the power-on window
   * - R39
     - Mutants that reload the weight read data register from the current macro and half selects
       after the read (host_3 held at 1, or its condition inverted) survived, because the reset_read
       sweep read the low half of a word in u_wt0, whose selects equal their reset values. With
       ``rst_n`` cutting a read of another macro or half, such a register returns another word with
       OKAY.
     - minor
     - reset_read sweeps the reset time also over a read of the high half of a word in u_wt2.
     - reset_read (both sweeps, with at least one ERROR and one OKAY answer in each)
   * - R40
     - check_antennas reads only the antenna values of an SRAM's LEF and counts a driver's diffusion
       from any layer that joins it, and the kit's antenna deck counts a diode in the same way. Nets
       into SRAM inputs, whose own wire inside the macro takes up to 41% of the ratio limit, and
       nets whose driver joins only on a higher metal can then break the cumulative ratio of 200
       in the stream while every sign-off check passes. On route-21's detailed route the stricter
       deck marked address gates inside ``u_ob0`` at up to 291.9 and standard-cell gates at up to
       583.1 that check_antennas passed.
     - serious
     - Every SRAM input but a tied one has an sg13g2_antennanp of its own, fixed in the column of
       the pin's Metal2 track in the nearest row where that column is free, so that the track
       joins it to the pin below Metal3. Each stage that repairs timing puts it back on the pin's
       net. Band U keeps its rows up to the pin edges of strip N. Every gate that an SRAM output
       drives has a diode beside it. The stricter deck runs on the third ECO round's stream, and
       a fourth round gives a diode to each input of every cell it marks.
     - antenna_strict on route-25's final stream (no mark over 200; route-24's failed at 237.3 on
       a gate of ``u_ob0``)
