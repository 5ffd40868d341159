========================
yountville-fpn interface
========================

The neck exchanges data over three streams on the core clock ``clk``: window descriptors to the
frame-store DMA, backbone features from it, and finished tiles to the detection head. Software loads
weights and settings and starts frames over a 32-bit AHB-Lite slave on ``hclk``. A tester runs the
memory BIST over an IEEE 1149.1 port on ``tck``. The function, the tile walk, the memory maps and the
clocking are given in the specification. This document gives what is seen at the ports.

Ports
=====

The top module is ``fpn`` with the parameter ``LANES`` (default 14). Every output is driven by a
register, and no path leads from an input to an output without a register.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     -
     - AHB reset, active low
   * - ``tck``
     - in
     - 1
     -
     - test clock, 10 MHz
   * - ``trst_n``
     - in
     - 1
     -
     - TAP reset, active low
   * - ``dma_valid``
     - out
     - 1
     - clk
     - descriptor valid
   * - ``dma_ready``
     - in
     - 1
     - clk
     - descriptor taken when valid and ready are both high
   * - ``dma_level``
     - out
     - 2
     - clk
     - level of the window (0 P3, 1 P4, 2 P5)
   * - ``dma_x``, ``dma_y``
     - out
     - 8 each
     - clk
     - first column and first row of the clipped window, in the level's pixel grid
   * - ``dma_width``, ``dma_height``
     - out
     - 4 each
     - clk
     - size of the clipped window, 1 to 10
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - ingress beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - ingress beat taken when valid and ready are both high
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a window
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - egress beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - egress beat taken when valid and ready are both high
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of a tile
   * - ``m_axis_tuser``
     - out
     - 2
     - clk
     - level of the tile, on every beat
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size (0 byte, 1 halfword, 2 word)
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - bus ready (HREADY)
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - interrupt, active high level
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1 each
     - tck
     - TAP mode select and data in, sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, used by the inserted chains
   * - ``test_mode``
     - in
     - 1
     -
     - opens the clock gates and lets the reset pins reach the flip-flops directly
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs, bits 7:0 on clk and bit 8 on hclk
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs, 0 before scan insertion

Streams
=======

Pixel format
------------

A pixel carries 32 channels of signed 8-bit data in four 64-bit words, sent word 0 first. Word k
holds channels 8k to 8k + 7, and channel 8k + i sits in bits 8i + 7 to 8i. Ingress and egress use
the same format.

Descriptors
-----------

The block sends one descriptor for each computed tile, in walk order. A descriptor is the tile's
10 x 10 window clipped to the level's frame: ``dma_x`` = max(tx - 1, 0), ``dma_width`` =
min(tx + 9, W) - ``dma_x``, and the same for y with H. Tiles whose origin lies outside the frame get
no descriptor.

Once ``dma_valid`` is high, it and the descriptor fields hold until ``dma_ready`` is high. The block
has at most one window that has not fully arrived. It raises ``dma_valid`` for the next descriptor
only after the last beat of the previous window has been taken and the target lateral stack is free.

Ingress
-------

For each descriptor taken, the DMA sends ``dma_width`` x ``dma_height`` x 4 beats. They carry the
pixels of the clipped rectangle in raster order (row by row, left to right), four words a pixel.
``s_axis_tlast`` is high on the last beat of the window only.

``s_axis_tready`` is low while no window is outstanding, while ``rst_n`` is asserted and while the
ingress writer cannot take the beat. The writer counts beats. A beat whose ``s_axis_tlast`` differs
from the expected position (high before the last beat, or low on it) sets the ingress-error flag
(STATUS bit 4), and the writer goes on counting as if ``s_axis_tlast`` had been right. The window
ends after exactly ``dma_width`` x ``dma_height`` x 4 beats.

Egress
------

Each computed tile is sent as one packet after its pointwise pass. The packet holds the tile's pixels
that lie inside the level's frame, in raster order within the tile, four beats a pixel.
``m_axis_tlast`` is high on the last beat of the packet, and ``m_axis_tuser`` carries the level on
every beat. Packets follow the walk order. The format and the order do not depend on ``LANES``. Once
``m_axis_tvalid`` is high, it and ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` hold until
``m_axis_tready`` is high. A frame ends when the last beat of its last packet has been taken.

Register interface
==================

Transfers
---------

The slave takes a transfer in an address phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans``
NONSEQ or SEQ. Other address phases have no effect and get a zero-wait OKAY. Register accesses
complete with no wait state. Write data is taken in the data phase, and read data is valid in the
last cycle of a read that ends with OKAY. An ERROR takes two cycles (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high), and the refused transfer has no effect.

Register map
------------

Register accesses must be 32 bits wide and word aligned. Other sizes or alignments, unmapped
addresses and writes to read-only registers get ERROR.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 18 44

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4650_4E10
     - identification
   * - 0x0004
     - CONFIG
     - RO
     - ``LANES``
     - [7:0] ``LANES``
   * - 0x0008
     - FRAME
     - RW
     - 0x005A_00A0
     - [7:0] W3, [23:16] H3, P3 frame size (160 x 90 at reset)
   * - 0x000C
     - START
     - WO
     - 0
     - bit 0 = 1 starts a frame, bit 0 = 0 does nothing, reads 0
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 frame done, bit 1 frame aborted
   * - 0x0014
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 frame done, bit 1 frame aborted, writing 1 clears a bit
   * - 0x0018
     - STATUS
     - RO
     - 0x0000_0004
     - bit 0 busy, bit 1 core ready, bit 2 core active, bit 4 ingress error
   * - 0x4000 to 0x7FFF
     - WEIGHTS
     - RW
     - not reset
     - weight and scale macros

Unlisted bits read 0 and are ignored on writes. FRAME fields hold 1 to 255. A 0 in either field,
whatever the other holds, gives an empty frame with no quads, which ends as done within ten hclk
cycles of START at the rated clocks, with no descriptor and no egress.

STATUS bits:

==========  ==============  ===============================================================
bit         name            meaning
==========  ==============  ===============================================================
0           busy            set by an accepted START, cleared when done or aborted is set
1           core ready      the clk domain is out of reset, through a synchronizer
2           core active     a frame or a BIST run is in progress, through a synchronizer
4           ingress error   a misplaced ``s_axis_tlast`` was seen since ``rst_n`` or START
==========  ==============  ===============================================================

A read whose address phase is on the third rising edge of hclk after ``rst_n`` falls, or later,
shows core ready 0. Core active reads 1 while ``hresetn`` is asserted and until its synchronizer
has settled. The ingress-error flag is a clk flag, cleared by ``rst_n`` and when a frame starts.

Weight space
------------

Addresses 0x4000 to 0x7FFF map the four weight macros as 64-bit words: ``ahb_haddr[13:12]`` selects
``u_wt0`` to ``u_wt3``, ``ahb_haddr[11:3]`` the word and ``ahb_haddr[2:0]`` the byte lane, little
endian. Byte, halfword and word accesses are allowed when naturally aligned. A write changes only
the addressed bytes. A read returns the 32-bit half that holds the addressed bytes, in the byte
lanes of the address. Other sizes and misaligned accesses get ERROR.

A weight access crosses to clk by a four-phase handshake, and ``ahb_hreadyout`` stays low until the
acknowledge returns. With no BIST run holding the macros, an access completes within 16 hclk cycles
of its address phase, including the return to zero of the previous handshake. The layout of the
weights and scale words is in the specification, section Memory maps.

Refusals
--------

The hclk side refuses accesses on three conditions, busy (STATUS bit 0), core ready (bit 1) and
core active (bit 2).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - access
     - outcome
   * - write to FRAME or START, or any weight-space access, while busy is set, core active is set
       or core ready is clear
     - ERROR, no effect
   * - any register read
     - OKAY
   * - write to IRQ_ENABLE or IRQ_STATUS
     - OKAY, always taken
   * - weight access whose handshake is in flight when core ready falls
     - ERROR after the wait states, request withdrawn, addressed bytes hold the old or the new data

Frame start and end
-------------------

An accepted START sets busy at the end of its data phase and raises a start request to clk. Beside
the readable FRAME register the slave keeps a copy of the frame size for the clk side, which START
loads and no reset changes. The clk side starts a frame on a rising edge of the synchronized
request, captures that copy and raises core active. The hclk side drops the request once the
synchronized core active is high. When the synchronized core active falls after it was seen high
for this frame, the slave waits two hclk cycles and then sets IRQ_STATUS bit 0 (done) if core ready
is high, or bit 1 (aborted) if it is low. Busy clears in both cases.

If core ready falls while busy is set, because ``rst_n`` asserted during the frame or before the
clk side took the start, busy clears, IRQ_STATUS bit 1 is set and the start request is withdrawn.
The block then accepts FRAME, weights and START again as soon as core ready is high.

``ahb_irq`` is the OR of IRQ_STATUS and IRQ_ENABLE, bit by bit, registered, so it follows a change of
either register one hclk cycle later. If an event sets an IRQ_STATUS bit in the cycle in which a
write clears it, the bit stays set.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0b0001. ``trst_n``
or five rising edges of ``tck`` with ``jtag_tms`` high put the TAP in Test-Logic-Reset with IDCODE
selected. ``jtag_tdi`` is sampled on the rising edge of ``tck``. ``jtag_tdo`` changes on the falling
edge and is 0 outside Shift-IR and Shift-DR. There is no boundary-scan register.

=====  ============  ======  ================================================
code   instruction   length  data register
=====  ============  ======  ================================================
0x1    IDCODE        32      0x1F5E_0001, read only
0x8    MBIST_CTRL    1       BIST start and run state
0x9    MBIST_STATUS  121     done and per-macro results, read only
0xF    BYPASS        1       bypass, also selected by every other code
=====  ============  ======  ================================================

MBIST_CTRL
----------

Capture-DR loads 1 while the BIST start request is high or the synchronized acknowledge is high,
and 0 otherwise. An Update-DR with bit 0 = 1 after a Capture-DR that loaded 0 starts a run. It
clears MBIST_STATUS (done and every result) at once in the tck domain and raises the start request.
An Update-DR with bit 0 = 1 after a Capture-DR that loaded 1 is ignored.

The clk side answers the request with an acknowledge level. The acknowledge is high from the time
the clk side's synchronizer sees the request until the request has dropped and the run has ended,
also while the run waits for the core to go idle, and it is high while ``rst_n`` resets the clk
side. The TAP drops the request when it sees the synchronized acknowledge high. The clk side starts
a run only on a rising edge of the synchronized request seen after its own reset, so a request held
high across ``rst_n`` starts nothing. The handshake does not depend on ``tck`` during the run, and
``tck`` may be stopped in Run-Test/Idle.

MBIST_STATUS
------------

The register shifts out least significant bit first. Shifted-in data is ignored. It comes out at
``jtag_tdo`` after the 121 bits and changes nothing.

====================  ===========================================================
bits                  contents
====================  ===========================================================
0                     done
1 + 10i               fail flag of macro i
10i + 10 to 10i + 2   first failing word address of macro i (in time)
====================  ===========================================================

Macro i runs from 0 to 11 in the order ``u_ts3.lat``, ``u_ts3.conv``, ``u_ts4.lat``,
``u_ts4.conv``, ``u_ts5.lat``, ``u_ts5.conv``, ``u_wt0``, ``u_wt1``, ``u_wt2``, ``u_wt3``,
``u_ob0``, ``u_ob1``. The address is 0 while the fail flag is 0. The TAP copies done and the
results from clk when it has seen the synchronized acknowledge high and then low again with the
synchronized done high. A run cut by ``rst_n`` ends the handshake with done low, so MBIST_STATUS
keeps done 0. ``trst_n`` and a new start clear the register, and ``rst_n`` never changes it. The
algorithm and the cycle limit of a run are in the specification, section Memory BIST and scan.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - Two or more of the four requesters of a tile-stack macro in one cycle: merge writeback,
       up2x read, ingress write, operand read.
     - Merge writebacks and up2x reads win (they never target one macro), then ingress writes,
       then operand reads. The loser waits and retries in the next cycle. No request is dropped
       and each requester keeps its own order. A read held behind a write to the same word returns
       the written data.
   * - Memory BIST and any functional request to a macro.
     - Never meet. A run starts only while the core is idle and no weight access is in flight,
       and a frame does not start while a run is in progress.
   * - Weight access that reaches the clk side after a BIST run has started (possible within the
       synchronizer delay of core active).
     - The access waits for the run to end and then completes with OKAY. The bus sees wait states
       for that time.
   * - AHB access to FRAME, START or weight space while busy, while core active or while the core
       is in reset.
     - ERROR, no effect (see Refusals).
   * - START while busy, or while a BIST run is in progress.
     - ERROR. The running frame or run continues.
   * - MBIST start while a frame runs.
     - The run waits for the frame to end, and START is refused until the run has ended. That
       frame's done may come at its end or only when the run has ended.
   * - Frame start that reaches the clk side while a BIST run is in progress (possible within the
       synchronizer delay of core active).
     - The frame starts when the run ends, with core active held high between them, and done is
       reported when the frame ends.
   * - Frame start and BIST start reaching an idle clk side in the same cycle.
     - The frame starts first and the run waits for it.
   * - MBIST_CTRL start while a requested run has not ended.
     - Ignored.
   * - ``m_axis_tready`` held low while ingress continues.
     - The pointwise pass of a tile waits for a free output bank. Descriptors, ingress and the
       lateral and depthwise passes go on until they need that pointwise pass. No beat is lost.
   * - ``s_axis_tvalid`` low in the middle of a window.
     - The writer waits, and the pass that needs the window waits for it. There is no time-out.
   * - ``dma_ready`` held low.
     - The descriptor holds.
   * - Event setting an IRQ_STATUS bit in the cycle of a write that clears it.
     - The bit stays set.

Resets
======

The effect of each reset on each clock domain is given in the specification, section Clocks, resets
and modes. At the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - ``rst_n`` asserts during a window
     - ``s_axis_tready`` and ``dma_valid`` go low at once. Beats already taken are lost with the
       frame. The DMA and its stream must be reset with ``rst_n`` (Integration rules).
   * - ``rst_n`` asserts during a tile packet
     - ``m_axis_tvalid`` goes low at once and the packet is cut short. The head's input must be reset
       with ``rst_n``.
   * - ``rst_n`` asserts during a frame
     - Busy clears and IRQ_STATUS bit 1 is set on the hclk side. A new FRAME, weight load and START
       are accepted once core ready is high.
   * - ``rst_n`` asserts during an AHB weight write
     - The transfer ends with ERROR after its wait states, and the request is withdrawn. The
       write lands whole at its address or not at all, so the addressed bytes hold either the old or
       the new data and must be written again, and no other word changes. The clk side takes a
       request only after it has seen the request low once since its own reset, so a request left
       high across ``rst_n`` is never executed.
   * - ``rst_n`` asserts during an AHB weight read
     - The clk side's read data register is not reset, so a read whose acknowledge is already in
       flight returns the addressed data with OKAY, or ends with ERROR as in section Refusals.
   * - ``rst_n`` asserts during a BIST run
     - The run stops and never sets done. MBIST_STATUS keeps its previous contents, which the start
       of the run had cleared.
   * - ``hresetn`` asserts during an AHB transfer
     - The transfer is abandoned. ``ahb_hreadyout`` is 1, ``ahb_hresp`` OKAY and ``ahb_irq`` 0
       during the reset. A weight access already taken by the clk side completes, and one not yet
       taken is dropped, so the addressed bytes hold either the old or the new data.
   * - ``hresetn`` asserts just after an accepted START
     - Either no frame starts, or the frame that was started runs at its own size. The reset of
       FRAME does not reach the clk side's copy.
   * - ``hresetn`` asserts during a frame
     - The frame runs to its end. Weight space, FRAME and START get ERROR until core active reads 0.
       The end of that frame sets no IRQ_STATUS bit.
   * - ``trst_n`` asserts during a BIST run
     - The run continues in clk, but its results are not copied and done stays 0. A new start is
       taken once the synchronized acknowledge is 0.

The first access after each reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - access
     - outcome
   * - AHB START, FRAME write or weight access in the first hclk cycle after ``rst_n`` rises
     - ERROR, because core ready is still low. Core ready reads 1 within five hclk cycles of
       ``rst_n`` rising, and from then on the access is accepted.
   * - ingress beat in the first clk cycle after ``rst_n`` rises
     - Not taken. ``s_axis_tready`` stays low until a descriptor has been taken.
   * - ``dma_ready`` and ``m_axis_tready`` after ``rst_n``
     - No transfer. ``dma_valid`` and ``m_axis_tvalid`` stay low until a frame produces one.
   * - AHB transfer in the first two hclk cycles after ``hresetn`` rises
     - Ignored. The slave is still in its synchronized reset and answers OKAY with read data 0 and
       no effect.
   * - AHB access from the third hclk cycle after ``hresetn`` rises
     - Register accesses behave normally. FRAME, START and weight space get ERROR in the third and
       fourth cycles, and after that while a frame runs.
   * - TAP in the first two ``tck`` cycles after ``trst_n`` rises
     - The TAP stays in Test-Logic-Reset whatever ``jtag_tms`` is. It follows ``jtag_tms`` from
       the third rising edge.

Integration rules
=================

* ``rst_n`` also resets the frame-store DMA and its stream. Beats left over from before a reset
  would otherwise be taken as the first beats of the next window. The ingress-error flag then shows
  the misalignment when a stale ``s_axis_tlast`` arrives off position.
* ``rst_n`` also resets the detection head's input, because a packet is cut short when
  ``rst_n`` asserts.
* ``rst_n`` and ``hresetn`` stay asserted for at least three hclk periods (60 ns), and all three
  resets are asserted at power-up. ``clk`` runs while ``rst_n`` is asserted, with at least three
  rising edges, because the reset of the weight store and the fall of the macros' BIST enables
  take effect only on clk edges.
* AHB masters start no transfer in the two hclk cycles after ``hresetn`` is released.
* After a BIST run the weights and scale words must be loaded again.
* ``scan_en`` and ``test_mode`` are held at 0 in functional operation.
