Testbench
=========

The testbench ``fpn_tb`` drives the block at its ports only, from the specification and the
interface specification. It holds an AHB-Lite master, a JTAG driver, a frame-store DMA model that
checks every descriptor against the walk of the specification and delivers the clipped window of the
case, and an egress checker that compares every beat with the reference model's output. The SRAM
models start with random contents, can hold one bit of one word stuck for the BIST runs, and fail
the run on any access in the cycle before or after a change of the BIST enable. The test inputs in
tests/cases are written by the reference model's case generator. A run passes when it ends with
BENCH PASS and has printed no BENCH FAIL.

Runs
----

The cycles and CPU times below are those of the bench run of the testbench and RTL of commit
7f35135, which commit 6bb1737 still carries (``signoff run signoff/fpn.toml --only bench -j 2``,
15 of 15 items passed).

.. list-table::
   :header-rows: 1
   :widths: 20 10 52 10 8

   * - run
     - case
     - checks
     - clk cycles
     - CPU (s)
   * - ``workload``
     - workload
     - a 96 x 64 frame of six quads against the model, throughput of quad (1, 0), halo share,
       the power window
     - 748,518
     - 20.4
   * - ``stalls``
     - small
     - random ingress gaps, a long ingress pause, held descriptors, egress back-pressure and a
       long egress stop against the model, a skipped P3 tile with an in-frame sibling, a BIST start
       during the frame that runs after it, START refused meanwhile
     - 145,247
     - 4.8
   * - ``reset_core``
     - tiny
     - ``rst_n`` alone during a packet and during a weight write, START in the first hclk cycle
       after the release, a frame after the reset
     - 115,665
     - 2.7
   * - ``reset_ahb``
     - tiny
     - ``hresetn`` alone during a weight write and during a frame, refusals until the frame ends,
       empty frames
     - 99,037
     - 3.2
   * - ``reset_tap``
     - none
     - ``trst_n`` alone during an MBIST_STATUS scan while a run goes on, starts ignored until the
       run ends
     - 44,871
     - 0.9
   * - ``ahb``
     - tiny
     - register map, sizes and refusals, weight space at every size, weight and FRAME writes right
       behind START, the interrupt, and a strip frame of three quads by one tile row whose
       descriptors and packet framing are checked against the walk
     - 165,621
     - 5.3
   * - ``mbist_pass``
     - none
     - TAP instructions, a passing run within its cycle limit, the BIST power window, resets in
       ``test_mode``
     - 31,838
     - 0.8
   * - ``mbist_fail``
     - none
     - a stuck bit in every macro, results kept through ``rst_n``, a second run, a run cut by
       ``rst_n``
     - 70,664
     - 1.7
   * - ``mbist_fault``
     - none
     - a BIST start requested among 200 streaming weight writes, first failing address of every
       macro
     - 26,222
     - 0.8
   * - ``dma_stale``
     - tiny
     - beats left in the DMA across ``rst_n`` taken as the next window, the ingress-error flag
     - 320
     - 0.01

Two further runs each hold several tests, every test from its own power-on, since the sign-off
allows at most twelve runs. They come from commit 0d9149e. Their cycles are the simulated time
over the clk period (953 and 946 us), and their times are wall-clock seconds of single Verilator
runs on the RTL of commit aa1770c, four at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 10 52 10 8

   * - run
     - case
     - checks
     - clk cycles
     - CPU (s)
   * - ``reset_start``, ``reset_read``, ``reset_write``, ``empty_width``
     - tiny
     - ``hresetn`` just after START (no frame, or the started 4 x 3 frame at its size), ``rst_n``
       from 70 to 130 ns into a weight read of u_wt0's bits 31:0 and of u_wt2's bits 63:32 (ERROR
       or the right data, each answer seen at least once), ``rst_n`` half a period
       after a weight write reached the macro (every word old or new, nothing else changed), done
       latency of frames with W3 = 0 against a 0 x 0 frame
     - 117,000
     - 5.2 (wall, commit bd48537)
   * - ``bist_tck_stop``, ``bist_reset``
     - none
     - ``tck`` stopped in Run-Test/Idle for 42,000 clk cycles after a start (MBIST_CTRL captures 0
       after the run, a second start is taken and reports its own result), ``rst_n`` 7 clk cycles
       after a start and after the first BIST access (no run, START accepted, done stays 0)
     - 111,000
     - 3.0 (wall)

The SRAM model of the weight macros also fails a run when A_MEN, A_WEN, A_REN, A_ADDR, A_DIN or
A_BM change more than a quarter clk period after a rising A_CLK, from the macro's first write on.
Each of the six tests, and ``reset_core`` through that check, failed on the RTL of commit a948086,
before the mends::

    dma: descriptor 0 is 02000099, expected 02000011 at 992.7 ns
    read of 4228 with rst_n 100.0 ns after its address phase answered OKAY with 00000000,
        expected c02d5058 or ERROR
    fpn_tb.dut.u_wt0.u_macro: A_MEN A_WEN A_ADDR A_DIN A_BM changed at 10460.09 ns, 4.26 ns
        after a rising edge of A_CLK (at most 2.13 ns allowed)
    FRAME 00ff0000: done 1153 hclk cycles after START, 9 for a frame of 0 x 0
    MBIST_CTRL captured 1 in all four scans after TCK restarted, with the run ended
    rst_n 7 clk cycles after the Update-DR: STATUS 00000006 once core ready was back, core
        active expected low

On commit aa1770c every run passes, and the sign-off bench passes 17 of 17 items, with 60 s of
runs on a machine running a layout beside it. With the second ``reset_read`` sweep (commit bd48537)
the bench passed 17 of 17 items again (``make bench JOBS=3``), with 66 s of runs beside a layout
run. The tests ran on RTL only before the layout run; the
sign-off's gate simulation runs them on its netlists.

Power-on window of the macro models
-----------------------------------

Route-17's sign-off ran the gate simulation of the synthesized netlist at a second seed, with
random start values, and every one of its twelve runs failed at the same time::

    BENCH FAIL: fpn_tb.dut.u_u_wt0.u_macro: A_BIST_EN changed next to an operation at 22.6 ns

The runs on the final netlist passed at both seeds. A copy of the weight macro model that prints its
inputs at each rising A_CLK edge, built with the sign-off's own gate simulation command line on the
same synthesized netlist, showed the cause (``mbist_pass`` at the second seed; ``rst_n`` is low from
2 ns)::

    5.55 ns   A_MEN 0 A_WEN 0 A_REN 0 A_BIST_EN 1
    14.06 ns  A_MEN 1 A_WEN 0 A_REN 1 A_BIST_EN 1
    22.57 ns  A_MEN 0 A_WEN 0 A_REN 0 A_BIST_EN 0
    31.09 ns and on, to 82.14 ns: all 0

At the second edge of the power-on reset, the weight store's enables still held their power-up
values, because its reset asserts on clk edges, and so did the two flops that delay the BIST enable,
which no reset clears. From the third edge on, every input was at its reset value. The interface
specification's integration rules give clk three rising edges under the power-on reset for exactly
this, and the weight contents are undefined until the weights are loaded, so an access beside the
enable change in that window can spoil nothing that the block keeps. The models had armed their
rule at the first edge with no operation, which random start values can make the first edge.

Both SRAM models now check the rule from a port's fourth rising clock edge on, against the inputs
seen at its third. The standalone test ``make macro-models`` (tests/macro_models) drives one read
and one enable change into both models and expects a report for a read at the third edge or later
and none for a read at the second. It fails on the models of commit e166c01, which reported the
read at the second edge::

    FAIL: read at edge 2, enable change after it: 2 complaints, expected 0

On the new models the same gate simulation build passed all twelve of the failing runs at the
second seed.

The first ten runs took 40.7 s of CPU in all against the 40 s that the bench is held to, on a machine with a
load average near 5. The same run gave these figures::

    figures: bench_cycles=7.0152e+05 bench_p3_pixel_cycles=365.03 bench_halo_recompute_pct=22.37
             bench_bist_cycles=20520

Run time
--------

The bench is held to 40 s and took 45 s in route-13's sign-off, beside the other checks. A profile
of the sign-off's own Verilator build (its command line from the tool's build log, run under
cachegrind) puts the cost in the RTL's 448 byte clock gates. Each time step takes about 3.7
trigger passes over some 576 event bits, 448 of them gated clocks, and checks about 1,400 event
conditions, each of those about a third of the instructions, and evaluates the gates' latches
twice, about a fifth. The testbench's own code (models, messages, queues) is under 2%. A step costs about the same idle or busy, at roughly three steps a clk cycle.

A testbench change that drives the reset and test-mode pins from processes of their own, so that
the latches are evaluated again only when a pin changes, and that replaces the AHB master's wait on
the falling hclk edge by an event raised only while a transfer is collected, executed 9.0% fewer
instructions in ``workload``, 8.3% in ``ahb`` and 8.6% in ``stalls``, with every log line and figure
unchanged. That would bring 45 s to about 41 s, still over the bound, and it was not applied,
since it changes the order of events at the DUT's reset pins in every run, gate simulation and
the mutants included, for a gain that does not meet the bound. The rest of the cost is the gate
structure times the number of time steps, which the testbench does not set.

Surviving mutants
-----------------

Route-9's sign-off (commit 38a3390) caught 28 of the 30 mutants drawn over all modules and 15 of the
20 in control logic. The seven survivors are answered below, one by a test and six by an argument
that no stimulus within the interface specification's rules (``hclk`` at 20 ns, ``test_mode`` and
``scan_en`` at 0, resets held for at least 60 ns) can carry the change to a port. Each mutation was
applied by hand to a scratch copy of the RTL and the whole bench was run on it. For the arguments,
probes were added to further scratch copies to show whether the bench reaches the changed state at
all. Neither the mutated copies nor the probes are kept.

The mutants check on the sources of commit 7f35135 (``signoff run signoff/fpn.toml --only mutants
-j 2``, 744 s) drew the same mutants and passed both bars, with 28 of 30 and 16 of 20 caught. It
caught mutant 106 in the ``ahb`` run and left the other six, as below::

    all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 6 44 22 28

   * - no.
     - mutant
     - answer
     - bench on the mutated RTL
   * - 2
     - ``weight_store.sv:225``, ``host_3`` stuck at 1 in the ``wt_rdata`` update
     - argument
     - 10 of 10 runs pass
   * - 16
     - ``fpn.sv:160``, ``host_busy`` stuck at 0 in the core-idle input of ``u_mbist``
     - argument
     - 10 of 10 runs pass
   * - 93
     - ``mbist_collar.sv:37``, ``u_ts5.lat.u_collar.check_2`` never reset
     - argument
     - 10 of 10 runs pass
   * - 94
     - ``weight_store.sv:226``, ``wt_rdata`` update condition inverted
     - argument
     - 10 of 10 runs pass
   * - 102
     - ``output_buffer.sv:37``, ``high_wr_en`` never reset
     - argument
     - 10 of 10 runs pass
   * - 105
     - ``output_buffer.sv:135``, ``return_1`` never reset
     - argument
     - 10 of 10 runs pass
   * - 106
     - ``tile_scheduler.sv:224``, ``walk_child != 2'd3`` inverted in the logic of ``quad_x``
     - strip frame of the ``ahb`` run (commit 7f35135)
     - ``ahb`` fails, the other 9 pass

Mutant 106
~~~~~~~~~~

The mutant moves ``quad_x`` on whenever one of the first three P3 tiles under the last P4 tile of a
quad lies outside the frame, and no longer after the fourth. In a frame one tile row high, the last
P4 tile of every quad lies below the frame, so the walk returns to quad 0 instead of going on to
quad 1. The whole frames of the other runs are one quad wide or have no tile outside the frame, so
``quad_x`` never moves there. The strip frame that commit 7f35135 added to the ``ahb`` run is
72 x 8 pixels, three quads wide, and checks each descriptor against the walk of the specification.
On the mutated RTL the run fails at the first descriptor of the second quad::

    fail run/test=ahb,case=tiny: BENCH FAIL: dma: descriptor 7 is 02000092, expected 020700a2
        at 1409346.7 ns

The unmutated RTL passes the same run. The run is unchanged here, so the bench time is too.

Mutants 2 and 94
~~~~~~~~~~~~~~~~

Both let ``wt_rdata`` follow the read capture register of the last weight macro read. Mutant 2
loads it in every cycle after a read, and mutant 94 in every cycle except the one in which the read
data arrives, so that for one clk cycle after the acknowledge rises it still holds the word read
before. The AHB slave copies ``wt_rdata`` into ``ahb_hrdata`` once, when the synchronized
acknowledge is seen, which is two hclk cycles (40 ns, more than four clk cycles) or more after the
acknowledge rises. By then both mutants hold the correct word. The copy could differ only if the
macro were read again in that window. A frame cannot run then, because weight space is refused while
busy or core active is set and the bus itself is held by the pending transfer. A BIST run may start
once the acknowledge is high, but the march begins with 512 writes, and a write leaves the macro
output unchanged, so the run's first read comes more than 500 clk cycles later. The mutants would
show only with an ``hclk`` period under about 4 ns, or over about 2 us with a BIST run started in
that window, and the specification fixes it at 20 ns.

With probes that keep the unmutated register beside the mutated one, ``wt_rdata`` differed from it
in 127,629 clk cycles of the ``ahb`` run (mutant 2) and 127,663 (mutant 94), yet none of the 80
weight read data captures of the ``ahb``, ``reset_core`` and ``reset_ahb`` runs took a different
word.

Mutant 16
~~~~~~~~~

Without ``host_busy``, a BIST run may start in the cycle in which the weight store takes a host
access, or during the three cycles after it, instead of waiting for the acknowledge. The run raises
the BIST enable of the macros two cycles after it starts and sends its first operation five cycles
after it starts. The host access has its only macro operation one cycle after the take, and a read
has its data in ``wt_rdata`` three cycles after the take. The host operation therefore always comes
at least one quiet cycle before the enable changes and before any BIST operation, and a written word
is overwritten by the run as it would be after an access that finished first. What is left is that
the run starts and ends up to four clk cycles earlier, and the specification fixes neither to the
cycle.

The bench never reached this state: a probe of the cycles in which the mutant starts a run while an
access is in flight counted none in any of the ten runs, ``mbist_fault`` included. A scratch run
that issued a BIST start and a weight read 120 times at offsets 3.7 ns apart reached it eight times
(six with the read two cycles past its take, two in the cycle of the take itself). Its printed
outcomes, the read data and responses of every trial, were the same line for line on the mutated and
the unmutated RTL, and neither the macro models nor the wrapper assertions reported an access next
to an enable change. From trial 90 on, the read met a run already going and waited for its end,
which the scratch run had not allowed for, so it stopped at its own time limit on both copies alike.

Mutants 93, 102 and 105
~~~~~~~~~~~~~~~~~~~~~~~

Each flip-flop loses its asynchronous reset but still loads a value every clk cycle: ``check_2``
takes ``check_1``, ``high_wr_en`` takes the merge unit's buffer write and its mask, and ``return_1``
takes the output buffer's read issue. All of these inputs are at 0 while the clk domain is in reset.
The internal reset of that domain is released on the second rising clk edge after ``rst_n`` rises,
so each flip-flop is loaded with 0 at least twice before any reader leaves reset. While the reset is
asserted, the only readers of the flip-flop are in reset themselves: ``bist_stat`` for ``check_2``,
``return_2`` and the scheduler's idle input for ``return_1``. For ``high_wr_en`` the reader is the
write port of ``u_ob1``, whose bit mask has already been reset to 0, so a write in that cycle
changes nothing, and no word of the output buffer is read before a tile has written it. Only in
``test_mode``, where the reset pin reaches the flip-flops directly, could a reset shorter than a clk
period leave one of them at 1, and ``test_mode`` is held at 0 in functional operation.

The copy for mutant 93 dropped the reset of ``check_2`` in all twelve collars, not only in
``u_ts5.lat``. The three mutated copies passed all ten runs from zero start values and again from
all ones (``+verilator+rand+reset+1``), and so did the copies with probes. Probes found the
flip-flop at 1 as the reset asserted at power-on in every run started from all ones, ``check_2`` at
1 in every collar when ``rst_n`` cut the BIST run of ``mbist_fail``, and ``return_1`` at 1 when
``rst_n`` cut the packet of ``reset_core``. ``high_wr_en`` was never at 1 when ``rst_n`` asserted in
mid-frame.

Surviving mutants of route-17's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check of route-17's sign-off (commit 5664a1b) drew its mutants from the mended RTL of
commit aa1770c and passed both bars, leaving eight survivors. Four are the mutations answered above
under new numbers: 15 (mutant 16 above), 93, 104 (102 above) and 107 (105 above). Their arguments
were written for the RTL of commit 7f35135; commit aa1770c changed none of the flip-flops or
conditions that they follow, but the hand runs above were not repeated on it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 22 28

   * - no.
     - mutant
     - answer
     - bench on the mutated RTL
   * - 2
     - ``weight_store.sv:227``, ``host_3`` stuck at 1 in the ``wt_rdata`` update
     - ``reset_read``, second sweep (commit bd48537)
     - ``reset_read`` fails
   * - 94
     - ``weight_store.sv:228``, the ``wt_rdata`` update condition inverted
     - ``reset_read``, second sweep (commit bd48537)
     - ``reset_read`` fails
   * - 31, 97
     - ``tile_scheduler.sv:207``, the match of state ``FETCH_WALK`` inverted in the logic of
       ``dma_height`` (both draws)
     - argument
     - 12 of 12 runs pass

Mutants 2 and 94 are the two that the argument above answered for the RTL of commit 7f35135. Since
commit aa1770c the read data register is not reset, so that a read whose acknowledge is in flight
when ``rst_n`` asserts still returns its word. Both mutants keep loading the register after the
read, from the macro and half selects, and ``rst_n`` clears those selects to macro 0, low half. A
read of any other macro or half that ``rst_n`` cuts after its acknowledge has risen then returns the
low half of u_wt0's last read word with OKAY. ``reset_read`` read only the low half of u_wt0, where
the cleared selects pick the same word. Its second sweep reads the high half of word 69 of u_wt2,
and on copies of the RTL with each mutation applied by hand, it failed at the first reset time of
the sweep at which the read ended with OKAY::

    read of 622c with rst_n 100.0 ns after its address phase answered OKAY with c02d5058,
        expected 6b3ce294 or ERROR

The unmutated RTL passes both sweeps, with 60 reads ending with ERROR and 61 with the word in each.
The mutants check in CI at commit 2ec0149 drew the same mutants and caught both in the run that
holds ``reset_read``, which raised the catch from 27 to 28 of 30 over all modules and from 15 to 16
of 20 in control logic (``make mutants``, 4 jobs).

Mutants 31 and 97 change only when ``dma_height`` loads. The scheduler's state machine loads it in
state ``FETCH_WALK`` when the walk has a tile to send (quads left, the tile not skipped), together
with the move to ``FETCH_WAIT``. The mutant loads it, under the same two conditions, in every state
except ``FETCH_WALK``. The walk position, and so the loaded value, changes only at the launch in ``FETCH_IDLE``
and in ``FETCH_WALK`` and ``FETCH_LAND``, so the mutant loads the same value one cycle later, in the first cycle of
``FETCH_WAIT``. That is the edge at which ``dma_valid`` can rise at the earliest, so ``dma_height`` is
the same whenever ``dma_valid`` is high. The ingress writer takes the height from ``dma_height`` on
``window_start``, which follows the descriptor handshake, when the value is again the same. What
differs is ``dma_height`` in the cycle before the next ``FETCH_WAIT`` and while the walk is done or
idle, all with ``dma_valid`` low, where the interface specification gives the descriptor fields no
meaning. A copy of the RTL with the mutation applied by hand (the load moved out of ``FETCH_WALK``
into every other state) passed all twelve runs of the sign-off bench.

Bench time
----------

No run or check was added, so the bench time is that of the run above, 40.7 s in all.
