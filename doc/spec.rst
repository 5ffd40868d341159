============================
yountville-fpn specification
============================

yountville-fpn is the feature-pyramid neck of the traffic-camera ASIC. It takes the INT8 backbone
features C5, C4 and C3 (strides 32, 16 and 8, 32 channels each) from the frame-store DMA and sends
the 32-channel pyramid outputs P5, P4 and P3 to the detection head. The neck runs depth-first. A P5
tile is computed, then each of its P4 children, and under each P4 tile its four P3 children, so a
coarse tile exists only while its finer tiles need it. Halos are computed again for every tile
rather than stored.

The block is one flat partition in IHP SG13G2 with twelve SRAM macros. The core clock runs at
117.5 MHz (8.51 ns), the AHB-Lite fabric clock at 50 MHz and the test clock at 10 MHz. The size is
set by the parameter ``LANES`` of the top module ``fpn``, the number of MAC lanes (default 14, range
14 to 20). Ports, registers and the outcome of every request that can meet another are given in the
interface specification.

Function
========

Levels and layers
-----------------

Levels are indexed by L, with 0 for P3, 1 for P4 and 2 for P5. Every layer is 32 channels wide. For
each level the neck computes three layers:

* The lateral layer is a 1x1 convolution of the backbone feature. The 2x upsampled inner feature of
  the next coarser level is added to it, giving the inner feature. P5 has no parent.
* The depthwise layer is a 3x3 convolution of the inner feature with one filter a channel and zero
  padding.
* The pointwise layer is a 1x1 convolution of the depthwise output, giving the level's output P.

The inner feature is zero at every position outside its level's frame. The depthwise layer pads with
zeros, and the lateral result at such positions is replaced by zero rather than by the requantized
bias.

Arithmetic
----------

All activations and weights are signed 8-bit. Products are summed in a 24-bit signed accumulator.
The largest sum is 32 x 128 x 128 = 524,288, so no accumulator can overflow. Each layer's
accumulator is requantized per output channel with a 64-bit scale word that holds a signed 24-bit
bias, an unsigned 16-bit multiplier and an unsigned 6-bit shift. The model and the RTL agree bit for
bit::

    rq(acc, s)  = ((acc + bias) * mult + round) >>> shift
                  round = 2^(shift-1) if shift > 0, else 0   (exact product, arithmetic shift)
    sat8(v)     = min(max(v, -128), 127)

    lateral     acc = sum over ic of wl[oc][ic] * x[p][ic]
                inner[p][oc] = sat8(rq(acc, s_lat[oc]) + up[p][oc])   if p lies in the frame
                inner[p][oc] = 0                                       otherwise
                up[p][oc] = inner_parent[(floor(x/2), floor(y/2))][oc] for P4 and P3, 0 for P5
    depthwise   acc = sum over dy, dx in -1..1 of wd[c][3(dy+1) + (dx+1)] * inner[(x+dx, y+dy)][c]
                d[p][c] = sat8(rq(acc, s_dw[c]))
    pointwise   acc = sum over ic of wp[oc][ic] * d[p][ic]
                P[p][oc] = sat8(rq(acc, s_pw[oc]))

For the inner feature the order is requantize, add the upsampled parent, then saturate once. The
rounding is round half up. The requantized value may be clamped to [-256, 255] before the parent is
added, because the result after saturation is the same.

Frame geometry and tile walk
============================

The FRAME register gives the P3 frame, W3 x H3 pixels (each 1 to 255, default 160 x 90 for a
1280 x 720 camera frame). Each coarser level halves the frame and rounds up:

======  ===================  ==================  =================
level   width                height              default
======  ===================  ==================  =================
P3      W3                   H3                  160 x 90
P4      W4 = ceil(W3 / 2)    H4 = ceil(H3 / 2)   80 x 45
P5      W5 = ceil(W4 / 2)    H5 = ceil(H4 / 2)   40 x 23
======  ===================  ==================  =================

Tiles are 8 x 8 output pixels at every level. A quad is one P5 tile with its four P4 children and
their sixteen P3 children, 21 tiles in all. The quads form the P5 tile grid, ceil(W5 / 8) x
ceil(H5 / 8) quads, walked in raster order. Quad (qx, qy) is walked as follows:

#. the P5 tile at (8qx, 8qy),
#. for each child b in the order (0, 0), (1, 0), (0, 1), (1, 1), the P4 tile at
   (16qx + 8bx, 16qy + 8by), followed by its four P3 children at twice the P4 origin plus
   (8cx, 8cy), in the same order.

A tile whose origin lies outside its level's frame (tx >= W or ty >= H) is skipped. It gets no
descriptor, no computation and no output. Every other tile is computed whole, all 64 pixels, and
only its pixels inside the frame are sent.

The window of a tile is the 10 x 10 region [tx - 1, tx + 9) x [ty - 1, ty + 9), the tile plus the
one-pixel halo of the 3x3 layer. Window-relative coordinates are wx = x - tx + 1 and
wy = y - ty + 1. The part of the window inside the frame is requested from the DMA, and nothing
outside the frame is requested. The up2x term needs no further halo. A child tile at
tx = 2ptx + 8bx has window columns tx - 1 to tx + 8, whose parents are columns ptx + 4bx - 1 to
ptx + 4bx + 4, all inside the parent's window columns ptx - 1 to ptx + 8. An in-frame child pixel
has an in-frame parent because floor((W - 1) / 2) < ceil(W / 2), so every parent value it needs has
been requested and computed.

At the default frame the walk has 5 x 3 quads. Every tile is computed, 315 in all (240 P3, 60 P4,
15 P5), and the egress carries 4 x (14,400 + 3,600 + 920) = 75,680 beats.

Units
=====

================  =====  ======================================================================
module            clock  function
================  =====  ======================================================================
tile_scheduler    clk    quad walk, window clipping, descriptors, pass sequencing, start
ingress_writer    clk    ingress beats into the lateral stack of the descriptor's level
tile_stack (x3)   clk    the two macros of one level, request arbitration, read capture
operand_stage     clk    bank mux over the six stack macros, window array, tap selection
mac_array         clk    ``LANES`` lanes of 8x8 signed multiply and 24-bit accumulate
weight_store      clk    four weight and scale macros, weight broadcast, clk side of AHB access
merge_unit        clk    requantize, up2x add, saturate, zero outside the frame, writeback
output_buffer     clk    two 2P macros as two tile banks, egress stream
ahb_slave         hclk   AHB-Lite registers, refusals, hclk side of weight access, interrupt
jtag_tap          tck    IEEE 1149.1 TAP, MBIST control and status registers
mbist             clk    March C- sequencer, start and done handshake with the TAP
================  =====  ======================================================================

The lanes and the operand stage scale with ``LANES``. The SRAMs, clock gates and synchronizers are
used only through the wrappers ``sram_sp_512x64``, ``sram_2p_512x32``, ``clock_gate``, ``sync_2ff``
and ``reset_sync``. Each memory wrapper contains its macro (instance ``u_macro``), the read capture
register and the BIST comparator collar.

Size
----

The plan put the block at about 31,000 cells at 16 lanes, an estimate made before the RTL. The
frozen netlist is the synthesized netlist of run route-9 (commit 38a3390, 14 lanes). It has 45,616
cells with 754,422 um2 of cell area and 8,351 registers, counted as the sign-off's size check
counts them, without the 9,386 buffers and ties (76,553 um2) that synthesis adds and the floorplan
removes. Areas are the Liberty areas of the cells.

=========================  ========  ========  ===========  =========
unit                       planned   built     built area   registers
                           cells     cells     (um2)
=========================  ========  ========  ===========  =========
tile_scheduler             2,000     778       11,321       117
ingress_writer             800       812       14,996       189
tile_stack (x3)            1,800     732       5,675        0
operand_stage              7,000     14,260    294,092      4,003
mac_array                  7,500     9,869     121,572      711
weight_store               900       2,019     31,210       338
merge_unit                 2,500     10,865    141,891      1,027
output_buffer              700       1,964     36,211       478
ahb_slave                  2,500     551       9,512        124
jtag_tap                   400       1,113     20,861       275
mbist                      2,500     658       12,013       167
memory wrappers (x12)      2,400     1,985     54,658       914
reset synchronizers, top             10        408          8
total                      31,000    45,616    754,422      8,351
=========================  ========  ========  ===========  =========

The plan listed the units at 28,600 cells and left the memory wrappers with their BIST collars as
the rest of the 31,000. The lanes remain one module in the synthesized netlist, so their count is
exact. The other units are flattened, and only their registers, clock gates and named nets carry
the instance name. Every other cell is counted with the unit whose registers, macros or named nets
its outputs feed. The 1,802 cells (4%) that feed more than one unit go to the unit that takes most
of their loads, and the multiplexers in front of each stack's macros go to the tile stack.

The netlist is 14,616 cells (47%) over the plan, although it has two lanes fewer. The operand stage
and the merge unit take 15,600 cells more than their estimates. The operand stage holds 4,003 of
the 8,351 registers, of which the window array (14 lanes x 4 slots x 64 bits) is 3,584, and one
clock gate for each of its 448 bytes. The merge unit holds 1,027 registers, 448 of them in the
pipelines of its two requantizers. The lanes, the weight store, the output buffer and the TAP are
together 5,500 cells over. The scheduler, the AHB slave, the MBIST sequencer, the tile stacks and
the wrappers come in 6,500 cells under. A cell averages 16.5 um2 against the plan's 18.6 um2, so
the area is 31% over the plan's 0.576 mm2.

The sizes and margins that follow from the frozen netlist, on route-9's database:

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - quantity
     - plan
     - built, run route-9
   * - cell area at the floorplan
     - 0.576 mm2
     - 0.770 mm2, with the synthesis buffers removed
   * - utilization at the floorplan
     - 52%
     - 52.0%
   * - utilization once routed, of the core less the keep-out
     - 50% to 60%
     - 59.4%
   * - lane region
     - about 0.25 mm2 at no more than 65% density
     - 0.294 mm2 at 49.8% after detailed placement
   * - peak power (memory BIST, typical corner)
     - about 120 mW
     - 139.3 mW, an estimate
   * - rail current at 1.25 times the peak
     - 125 mA
     - 145.2 mA, an estimate
   * - static IR drop at the peak
     - at most 1.6%
     - 0.751% (VSS), an estimate

The power figures rest on the typical-corner power tables of the SRAM Liberty, which give 85.3 mW
of the 139.3 mW, so they are estimates. The 21 um trunks carry 157.5 mA each at 7.5 mA/um, so a
single trunk could still carry a whole rail at 1.25 times the peak with 8% to spare.

Dataflow
========

Tile sequence
-------------

One MAC array serves all three passes, so the passes of a tile run one after another and tiles run
in walk order. For each computed tile:

#. The scheduler sends the clipped window as a descriptor, and the ingress writer lands its beats
   in the level's lateral stack.
#. The lateral pass covers all 100 window positions. The merge unit writes the inner feature back
   in place, or zero where the position lies outside the frame.
#. The depthwise pass covers the 64 tile pixels and writes the level's convolution stack.
#. The pointwise pass covers the 64 tile pixels and writes a free output bank, from which the
   egress sends the tile's in-frame pixels.

A lateral stack holds one window at a time (400 of its 512 words), so a window may land only when
every reader of the previous contents has finished. The previous contents are read by the level's
own depthwise pass and, for P5 and P4, by the lateral pass of the last child that takes its up2x
term from them. The scheduler raises ``dma_valid`` for the next descriptor when the target stack is
free and the previous window's last beat has been accepted. With this rule the next window lands
while the current tile is still computing. At a P3 tile the next P3 window lands during the
pointwise pass (5,248 cycles at 16 lanes for 400 beats), and a P4 or P5 window lands while the last
child's depthwise and pointwise passes run.

Window array and read latency
-----------------------------

The operand stage holds a window array of ``LANES`` x 4 slots of 64 bits, which is 32 bytes a lane.
A tile-stack read reaches a slot in four cycles. The request is registered at edge t, the macro
samples it at edge t + 1, the read capture register beside the macro takes the data at edge t + 2,
the bank mux register at edge t + 3, and the slot at edge t + 4. The data output of a macro goes to
its capture register with no logic between them, because the macro's read takes 6.4 ns at the slow
corner. The scheduler and the operand stage count on this latency.

Each cycle one weight byte is broadcast to all lanes, and each lane selects its activation byte from
the window array. The product is registered before the accumulator. The accumulate loop is one
cycle, a 24-bit add with a clear multiplexer, so a lane starts its next sum in the cycle after the
last term of the previous one. When a sum is complete the lanes' results move to a holding register
from which the merge unit drains them. In a partial last group the idle lanes compute values that
are never written.

Lateral pass
------------

The 100 window positions are taken in raster order in groups of ``LANES``, ceil(100 / ``LANES``)
groups. For a group the operand stage reads the four words of each lane's pixel into that lane's
four slots (4 x ``LANES`` reads). The loops then run with the output channel outside and the input
channel inside.

* For oc = 0 to 31 and ic = 0 to 31, weight wl[oc][ic] is broadcast and lane j multiplies it by
  byte ic of its pixel, so a group takes 1,024 cycles.
* After each output channel the merge unit reads the parent's inner byte for each lane at P4 and
  P3 (one read of the parent's lateral stack per lane), requantizes, adds, saturates and writes the
  byte into the lane's word oc / 8 of its own lateral stack with a byte mask.

The writeback is in place. The window array already holds the group's input, and other groups use
other words.

Depthwise pass
--------------

The 64 tile pixels are taken in raster order in groups of ``LANES``. A group spans r tile rows (2 at
16 lanes, at most 3 for 14, 15, 17, 18 and 20 lanes, at most 4 for 19). For each word index k
(channels 8k to 8k + 7) the operand stage loads word k of the (r + 2) x 10 window positions that the
group's 3x3 taps touch. That is at most 50 words for 14 lanes and 60 for 19, within the
4 x ``LANES`` slots. The loops run over k = 0 to 3, and for each k a load is followed by the eight
channels c of that word.

* For each of the nine taps t, weight wd[c][t] is broadcast and each lane selects the inner byte at
  its tap position, so a channel takes 9 cycles and a group 288 cycles of MACs.
* Each channel yields ``LANES`` results every 9 cycles. The merge unit therefore has two
  requantizers, which drain 18 results in 9 cycles. At 19 and 20 lanes a channel step is stretched
  to ceil(``LANES`` / 2) = 10 cycles.

The results go to the convolution stack, one channel of one tile row of 8 pixels a word, so a
channel of a group is r byte-masked writes.

Pointwise pass
--------------

Groups are as in the depthwise pass. For each input channel ic and each of the r tile rows, the
operand stage reads the convolution word and puts its bytes into slot ic / 8 of the lanes whose
pixels lie in that row (32 x r reads). The loops are those of the lateral pass, 1,024 cycles a
group. After each output channel the merge unit requantizes, saturates and writes each lane's byte
into the output bank with a byte mask.

Each output macro pair holds two tile banks of 256 words. The pointwise pass of a tile waits until a
bank is free, and a bank becomes free when the egress has sent its last beat. The egress reads a
bank in tile raster order, skips pixels outside the frame and sends four beats a pixel. The beat
order therefore does not depend on ``LANES``.

Throughput
==========

Array-bound cost
----------------

A tile costs 1,024 cycles a lateral group and 288 + 1,024 = 1,312 cycles a depthwise and pointwise
group when the array never waits::

    tile = ceil(100 / LANES) x 1,024 + ceil(64 / LANES) x 1,312 cycles

A 1280 x 720 frame is 15 quads of 21 tiles, which is 15,360 P3 pixels of work for 14,400 real ones.
At 20 frames per second a frame may take 117.5e6 / 20 = 5,875,000 cycles, which is 391,667 cycles a
quad or 408.0 cycles a real P3 pixel.

=====  ========  =========  ==========  ========  =============  ===============
LANES  lateral   dw and pw  tile        quad      frames/s,      overhead
       groups    groups                           array bound    allowed at 20/s
=====  ========  =========  ==========  ========  =============  ===============
14     8         5          14,752      309,792   25.3           26%
15     7         5          13,728      288,288   27.2           36%
16     7         4          12,416      260,736   30.0           50%
17     6         4          11,392      239,232   32.7           64%
18     6         4          11,392      239,232   32.7           64%
19     6         4          11,392      239,232   32.7           64%
20     5         4          10,368      217,728   36.0           80%
=====  ========  =========  ==========  ========  =============  ===============

Because the cost steps with whole groups, 18 and 19 lanes add cells without adding speed over 17.

Cycle budget
------------

The array waits for window loads, for the requantizer rate at 19 and 20 lanes, and for the merge
pipeline to drain at the end of each pass (about 16 cycles). Each load costs its reads plus the
four-cycle latency:

=====  =============  ==============  ==============  =========  =========  ========  =============
LANES  lateral loads  depthwise       pointwise       stretch    overhead   quad      frames/s
                      loads           loads                      a tile
=====  =============  ==============  ==============  =========  =========  ========  =============
14     480            920             372             0          12.3%      348,012   22.5
15     448            960             404             0          13.5%      327,348   23.9
16     476            704             272             0          12.1%      292,236   26.8
17     432            824             368             0          14.7%      274,344   28.5
18     456            824             368             0          14.9%      274,848   28.5
19     480            824             368             128        16.2%      278,040   28.2
20     420            784             336             128        16.6%      253,764   30.9
=====  =============  ==============  ==============  =========  =========  ========  =============

Ingress overlaps computation by the stack rule above, except for the first window of a frame. Egress
drains a bank in at least 256 cycles, far less than the 5,248-cycle pointwise pass of the next tile,
so it costs nothing unless the head applies back-pressure. At 16 lanes the budget gives 304 cycles
a real P3 pixel and 26.8 frames per second, against the plan of 23 frames per second (340,580 cycles
a quad, 354.8 a pixel). ``LANES`` is chosen at the first synthesis as the value nearest the planned
size that keeps 20 frames per second. These are planning figures. The workload run of the testbench
measures the cycles, and its figure decides.

Lane count
----------

The first synthesis of the full RTL (ORFS with the area script, slow corner) was made at four lane
counts. Cells are counted without the buffers that ABC inserts, which the floorplan removes. The
quad is the one that the testbench's workload run measures (section Throughput figures), at the
same RTL:

=====  ===========  ===========  ==============  ================
LANES  cells        ABC buffers  quad (cycles)   frames/s
=====  ===========  ===========  ==============  ================
14     48,623       9,938        350,362         22.4
16     50,261       9,797        294,883         26.6
18     60,189       52,862       not run
20     63,246       54,611       not run
=====  ===========  ===========  ==============  ================

Every value lies above the planned 31,000 cells, so the nearest is the smallest that keeps 20 frames
per second, and ``LANES`` is 14.

Throughput figures
------------------

The workload run prints two figures:

* ``FIGURE p3_pixel_cycles N`` is the cycle count of quad (1, 0) of the workload run's 96 x 64
  frame, a quad on the top edge, from the last egress beat of the quad before it to its own last
  egress beat, times 15 and divided by 14,400. Measuring between egress beats keeps a scheduler
  that fetches ahead from being charged twice. The frame rate 117.5e6 / (14,400 x N) must be at
  least 20.
* ``FIGURE halo_recompute_pct N`` is 100 times the lateral MACs on halo pixels over the MACs on
  output pixels, summed over the tiles of the same quad. A tile's halo pixels are the requested
  window pixels that lie outside the tile, at 1,024 MACs each, and its output pixels are the tile
  pixels inside the frame, at 2,336 MACs each (1,024 lateral, 288 depthwise, 1,024 pointwise). Idle lanes count against throughput, not here.
  An interior tile gives 36 x 1,024 / (64 x 2,336) = 24.7%, and the default frame 23.0%. The limit
  is 25.

Memory maps
===========

All twelve macros, with the index used by the BIST status:

=====  ==============  ===============================  ==========  ========================
index  instance        macro                            words used  contents
=====  ==============  ===============================  ==========  ========================
0      ``u_ts3.lat``   RM_IHPSG13_1P_512x64_c2_bm_bist  400         P3 window, then inner
1      ``u_ts3.conv``  RM_IHPSG13_1P_512x64_c2_bm_bist  256         P3 depthwise output
2      ``u_ts4.lat``   RM_IHPSG13_1P_512x64_c2_bm_bist  400         P4 window, then inner
3      ``u_ts4.conv``  RM_IHPSG13_1P_512x64_c2_bm_bist  256         P4 depthwise output
4      ``u_ts5.lat``   RM_IHPSG13_1P_512x64_c2_bm_bist  400         P5 window, then inner
5      ``u_ts5.conv``  RM_IHPSG13_1P_512x64_c2_bm_bist  256         P5 depthwise output
6      ``u_wt0``       RM_IHPSG13_1P_512x64_c2_bm_bist  292         P3 weights
7      ``u_wt1``       RM_IHPSG13_1P_512x64_c2_bm_bist  292         P4 weights
8      ``u_wt2``       RM_IHPSG13_1P_512x64_c2_bm_bist  292         P5 weights
9      ``u_wt3``       RM_IHPSG13_1P_512x64_c2_bm_bist  288         scale words
10     ``u_ob0``       RM_IHPSG13_2P_512x32_c2_bm_bist  512         egress bits 31:0
11     ``u_ob1``       RM_IHPSG13_2P_512x32_c2_bm_bist  512         egress bits 63:32
=====  ==============  ===============================  ==========  ========================

A pixel is four 64-bit words, word k holding channels 8k to 8k + 7 with channel 8k + i in bits
8i + 7 to 8i. The stacks ``u_ts3``, ``u_ts4`` and ``u_ts5`` are ``tile_stack`` instances, and the
other macros sit in wrappers directly in ``fpn``. Unused words are never read by the function.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - memory
     - word address
     - contents
   * - lateral stack
     - 4 (10 wy + wx) + k
     - word k of window position (wx, wy)
   * - convolution stack
     - 8c + py
     - channel c of tile row py, byte px
   * - weights of level L (``u_wt0`` to ``u_wt2``)
     - byte index B = 32 oc + ic
     - wl[oc][ic]
   * -
     - byte index B = 1,024 + 9c + t
     - wd[c][t]
   * -
     - byte index B = 1,312 + 32 oc + ic
     - wp[oc][ic]
   * - scales (``u_wt3``)
     - 96 L + 32 layer + c
     - scale word of level L, layer and channel c
   * - output banks
     - 256 b + 4 (8 py + px) + k
     - word k of tile pixel (px, py) in bank b

In a weight macro byte index B is byte B mod 8 (bits 8(B mod 8) + 7 to 8(B mod 8)) of word
floor(B / 8). The lateral weights fill words 0 to 127, the depthwise weights words 128 to 163 and the
pointwise weights words 164 to 291. A scale word has the bias in bits 23:0 (signed), the multiplier
in bits 39:24, the shift in bits 45:40 and zero in bits 63:46, which are ignored. The layer index is
0 for lateral, 1 for depthwise and 2 for pointwise. The weights take 7,008 bytes and the scales 288
words, 1,164 of the 2,048 words of the four macros. The two output macros act as one 512 x 64
memory, ``u_ob0`` holding bits 31:0 of each word and ``u_ob1`` bits 63:32. The pointwise pass writes
through port A with a byte mask, and the egress reads both macros through port B at one address.
The macro inputs A_DLY and B_DLY are tied to 1.

Clocks, resets and modes
========================

Clocks
------

The three clocks are asynchronous to each other. Each SDC clock has the name of its port. Each
clock may run below its rated frequency, with an hclk period shorter than three clk periods.

=======  ======  ========  =======  ========================================================
clock    func    shift     bist     domain
=======  ======  ========  =======  ========================================================
clk      8.51    40.0      8.51     scheduler, datapath, weight store, MBIST sequencer
hclk     20.0    40.0      20.0     AHB-Lite slave and its registers
tck      100.0   100.0     100.0    TAP and the tck copy of the BIST status
=======  ======  ========  =======  ========================================================

Periods are in ns. Setup uncertainty is 3% of each period (0.256 ns for clk in func and bist) and
hold uncertainty 50 ps. Clock gates are ``clock_gate`` wrappers around sg13g2_slgcp_1, with the
test enable tied to ``test_mode``.

Crossings
---------

Every crossing is a level through a ``sync_2ff``, or a bus held stable while a synchronized level
qualifies it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - signal
     - direction
     - crossing
   * - frame start request
     - hclk to clk
     - level through sync_2ff, a rising edge starts a frame
   * - FRAME width and height
     - hclk to clk
     - read from the slave's copy for the clk side, which only an accepted START loads and no
       reset changes, so it is stable from the start request until the clk side captures it at the
       start
   * - weight request
     - hclk to clk
     - four-phase level through sync_2ff
   * - weight address, data, mask, write
     - hclk to clk
     - stable while the request is high
   * - weight acknowledge
     - clk to hclk
     - four-phase level through sync_2ff
   * - weight read data
     - clk to hclk
     - stable while the acknowledge is high, not reset
   * - core alive
     - clk to hclk
     - sync_2ff resetting to 0, read as core ready
   * - core active (frame or BIST)
     - clk to hclk
     - sync_2ff resetting to 1
   * - ingress error
     - clk to hclk
     - sync_2ff
   * - BIST start request
     - tck to clk
     - level through sync_2ff, a rising edge seen after the clk side's reset starts a run
   * - BIST acknowledge
     - clk to tck
     - level through sync_2ff, drops the start request
   * - BIST done
     - clk to tck
     - sync_2ff, taken when the acknowledge falls
   * - BIST results (12 fail flags and addresses)
     - clk to tck
     - stable while done is high

Every crossing path between clk and hclk or tck is bounded by a maximum delay of one clk period
(8.51 ns) without clock latency and has no hold check. The held buses therefore settle long before
the two-flop synchronized level that qualifies them.

Resets
------

``rst_n``, ``hresetn`` and ``trst_n`` are active low. Each enters a ``reset_sync`` of its own domain,
which asserts the internal reset at once and releases it on the second rising edge of the domain
clock after the pin rises. The weight store, which drives the inputs of the four weight macros, is
reset by a second copy of ``rst_n``, which asserts on the second rising edge of clk after the pin
falls and releases like the other clk reset. In ``test_mode`` every internal reset follows its pin
directly.

The address, data and byte mask registers of the weight macros are not reset. The inputs of these
macros therefore change only on rising edges of clk, and a weight write cut by ``rst_n`` lands
whole at its address or not at all. Every other clk flop resets asynchronously.

``rst_n`` and ``hresetn`` must stay asserted long enough for the other domain's synchronizers to see
the reset, and clk must run while ``rst_n`` is asserted (interface specification, section
Integration rules). Memory contents are not reset. A reset of one domain leaves the other two
running:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - reset alone
     - clk domain
     - hclk domain
     - tck domain
   * - ``rst_n``
     - Scheduler, passes, ingress writer, egress and MBIST sequencer return to idle. A frame or a
       BIST run in progress is dropped. The scheduler's copy of the frame size and the
       ingress-error flag clear. Weight contents are kept. ``dma_valid``, ``s_axis_tready`` and
       ``m_axis_tvalid`` go low at once.
     - Core ready falls. A busy frame ends as aborted, and busy clears. The registers keep their
       values. FRAME, START and weight space are refused until core ready is high again. A weight
       transfer in progress ends with ERROR, except a read whose acknowledge is already in flight,
       which may end with OKAY and its data.
     - MBIST_STATUS keeps its value. An aborted run never sets done. MBIST_CTRL captures 0 once
       the synchronized acknowledge has fallen, and done still reads 0, which marks the abort. A
       start request left high across the reset starts no run.
   * - ``hresetn``
     - Keeps running the current frame on its own copy of the settings. A start already in the
       synchronizer launches a frame of the size that START loaded, or none. A weight access already
       taken by the clk side completes, and one not yet taken is dropped.
     - Registers return to their reset values and busy clears. The clk side's copy of the frame
       size is kept. Core active reads 1 until the synchronizer shows the clk side idle, so weight
       space, FRAME and START stay refused while a frame runs. The end of that frame raises no
       interrupt. ``ahb_hreadyout`` is 1, ``ahb_hresp`` OKAY and ``ahb_irq`` 0.
     - Not affected.
   * - ``trst_n``
     - A BIST run in progress continues to its end. Its results are not copied to the TAP.
     - Not affected.
     - The TAP goes to Test-Logic-Reset with IDCODE selected. MBIST_STATUS clears, the start
       request drops, and ``jtag_tdo`` is 0.

Modes
-----

======  ======================================  ===============================================
mode    clocks                                  constants
======  ======================================  ===============================================
func    clk 8.51 ns, hclk 20 ns, tck 100 ns      ``scan_en`` = 0, ``test_mode`` = 0
shift   clk and hclk 40 ns, tck 100 ns           ``scan_en`` = 1, ``test_mode`` = 1
bist    as func                                 ``scan_en`` = 0, ``test_mode`` = 0
======  ======================================  ===============================================

The constants are applied by case analysis. In func and bist the scan ports carry no data. They are
timed at half the period of their clock, which is the same budget they get in shift.

Memory BIST and scan
====================

Memory BIST
-----------

The TAP starts a March C- run on all twelve macros at once through their BIST ports. The sequencer
broadcasts one command a cycle to every wrapper. Each wrapper makes its own write data from the
background and the address, compares its read data two cycles after the read, and keeps a fail flag
and the word address of the first mismatch in time.

The march is up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), which is 10
operations a word and 5,120 a pass over 512 words. There are four passes, 20,480 cycles in all:

#. solid background (0 is all zeros), reads through port A
#. checkerboard background (0 is 0x5555... at even addresses and 0xAAAA... at odd ones), port A
#. solid background, reads through port B
#. checkerboard background, reads through port B

The single-port macros repeat port A in passes 3 and 4. A run must finish within 40,000 clk cycles
of the start request. A run starts only while the core is idle. A start that arrives during a frame
waits for the frame to end. The BIST enable of a macro changes only while the macro is disabled,
with no access in the cycle before or after the change. A_BIST_CLK and B_BIST_CLK are the same net
as A_CLK and B_CLK inside the wrapper, because the macro Liberty times the data output only from
the functional clock. After a run the contents of every macro are undefined, and the weights must be
loaded again.

Scan
----

Scan is inserted by the flow. There are eight chains on clk and one on hclk, balanced within 10%,
with ``scan_in[7:0]`` and ``scan_out[7:0]`` for the clk chains and bit 8 for the hclk chain. No chain
crosses a clock domain or ends on the first stage of a synchronizer. The TAP is the test controller
and is not scanned. In ``test_mode`` the clock gates are open and the internal resets follow their
pins. The RTL ties ``scan_out`` to 0.

Floorplan
=========

Outline
-------

The core is a 3:2 rectangle at 52% starting utilization. Utilization is the synthesized cell area
plus the macro area, over the core area less the keep-out. The macros take
10 x 784.48 x 191.34 + 2 x 685.49 x 219.77 um2 = 1.802 mm2. With H = 2W / 3 and a keep-out of side
W / 8, the usable area is W^2 (2/3 - 1/64) = 0.6510 W^2, so::

    W = sqrt((cell area + 1.802 mm2) / (0.52 x 0.6510))

The planning cell area is 0.576 mm2 (31,000 cells at about 18.6 um2), which gives W = 2,650 um and
H = 1,767 um. Strip M sets a lower bound on the width. Three 784.48 um macros and two gaps of at
least 40 um take 2,433.44 um, and the two end channels must be at least 100 um, so W must be at
least 2,634 um.

The outline is frozen at the one that the formula gave the frozen netlist (run route-9): a core of
2,756.64 x 1,837.08 um, 5,064,168 um2, against the 5,070,000 um2 goal of the die area. The
floorplan script still computes the formula's width and reports it, but draws the frozen outline,
and stops when a synthesis asks for a width more than 5% from it, so that a rebuild whose
synthesis differs slightly cannot move the floorplan.

The keep-out is a square at the northeast corner, W / 8 on a side rounded up to whole sites, that
holds the chip's temperature and process monitor. In the frozen outline it is 344.64 um on a side
and covers x 2,412.00 to 2,756.64 and y 1,492.44 to 1,837.08.

Strips and bands
----------------

The signal pins of both macro types lie along one long edge (the south edge in R0), so the macros
stand in horizontal strips with that edge facing a logic band. The bands run west to east with the
data, from ingress on the west edge to egress on the east edge. The rows below are those of the
frozen outline, as the floorplan of run route-9 placed them.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 46

   * - row
     - y (um)
     - orientation
     - contents, west to east
   * - strip N, pins south
     - 1,617.31 to 1,837.08
     - R0
     - ``u_ts4.conv``, ``u_ob0``, ``u_ob1``
   * - band U
     - 997.02 to 1,617.31
     -
     - scheduler and ingress writer, operand stage, merge, lanes, egress registers
   * - strip M upper, pins north
     - 805.68 to 997.02
     - MX
     - ``u_ts4.lat``, ``u_ts3.lat``, ``u_ts3.conv``
   * - strip M lower, pins south
     - 604.34 to 795.68
     - R0
     - ``u_ts5.lat``, ``u_ts5.conv``, ``u_wt0``
   * - band L
     - 191.34 to 604.34
     -
     - TAP and MBIST sequencer, weight store and broadcast root, P5 stack logic, AHB slave
       (south)
   * - strip S, pins north
     - 0 to 191.34
     - MX
     - ``u_wt1``, ``u_wt2``, ``u_wt3``

The heights are the macro heights, 219.77 um for strip N (the 2P macro is the taller, and the 1P
macro shares its pin line) and 191.34 um for the others. The two rows of strip M stand back to back,
10 um apart. Of the 1,837.08 um height, 1,837.08 - 219.77 - 3 x 191.34 - 10 = 1,033.29 um remain
for the bands, and band L takes 40% of it (413.00 um) and band U the rest (620.29 um), because
band U holds about three quarters of the cells and the lane region.

Strips M and S have end channels of about 108 um, and the two gaps take the rest of the width, no
less than 40 um each. At the frozen width the gaps are 93.12 um (194 sites) and the end channels
108.48 um, so the macros of both strips stand at x = 108.48, 986.08 and 1,863.68 um. About a
thousand nets cross strip M between the bands, depending on the placement: 1,175 nets have pins on
both sides in the routed database of run route-12, a pin of a strip M macro counted on the side
that it faces. With 40 um gaps and 161.6 um end channels the global route overflowed over the western
two macros and in the west end channel (record of run route-4). Strip N holds
784.48 + 2 x 685.49 = 2,155.46 um of macros west of the keep-out, from x = 0 with the same gaps
(``u_ob0`` at 877.60 um, ``u_ob1`` at 1,656.21 um), which leaves 70.30 um to the keep-out. Strip N
lies on the die edge and no signal passes around it, so it needs no end channels. Strip S keeps
its end channels and gaps for the AHB pins. Macros are placed by name in the floorplan script, on
the manufacturing grid, and the rows stop 2 um short of every macro and of the keep-out. The rows
of band U above y = 1,489.32 um, which reach the keep-out's height, end at x = 2,409.60 um, so
band U keeps its rows up to the pin edges of strip N: the top row below ``u_ob0`` and ``u_ob1``
ends 3.25 um below their pins, and rows under ``u_ts4.conv`` reach y = 1,640.52 um.

P3 does three quarters of the MAC work, so its stacks stand in strip M upper facing the lanes. The
lanes are the hottest logic and sit against the keep-out, next to the monitor. They need about
0.25 mm2 at no more than 65% density. The column under the keep-out is 344.64 x 495.42 um
(0.171 mm2), so the lane region reaches west under ``u_ob1``. In run route-9 it covers x 2,132.88
to 2,726.64 um and y 997.02 to 1,492.44 um (0.294 mm2), and holds 10,552 of the 10,561 lane cells
at 49.8% density after detailed placement. The merge unit sits west of the lanes, and only the
egress registers sit at the east edge, in the 30 um east of the lane region.

Channels and routing
--------------------

The macros block Metal1 and Metal3 over their whole area and Metal2 and Metal4 in part. Global
routing blocks Metal2 to Metal5 over every macro except 2 um along its pin edge, so that no signal
runs over a macro below TopMetal1. Signals route on Metal2 to TopMetal1, and TopMetal2 belongs to the
chip. Between bands U and L a signal passes through the end channels or gaps of strip M, or over
the strip on TopMetal1 (3.28 um pitch at its minimum width and spacing) between the supply trunks
and straps: the weight broadcast, the P5 stack reads and writes, the clock trunk and the control
signals. The end channels and gaps of strip M have no rows, so that they carry only wires; global
placement put 107 cells of the ingress writer into the west end channel while it had rows, and the
global route overflowed there (record of run route-5). Soft placement blockages mark the mouths of the
channels and gaps.

About 1,000 signal nets cross strip M, close to what its channels and TopMetal1 hold, so no net
may cross it more often than its pins require. A repair buffer stands on a Steiner point of its
net, and where that point lies over the strip the legalizer takes the nearest row, which can be on
the far side from every pin the buffer serves. After each repair of the placement, clock tree and
global route stages, every buffer whose nets would cross the strip less often on the other side
moves there, to the centroid of its pins on that side, and a clock gate whose registers stand
mostly across the strip moves to them. A macro pin of strip M counts on the side of the band it
faces. On route-10's placement two buffers stood so. Metal2, Metal4 and TopMetal1 run vertically
through the channels, and Metal4, which carries under a fifth of its tracks, keeps 5% of them in
reserve instead of 15% from the global route on (record of run route-11).

The router's antenna check sees only the antenna values of an SRAM's LEF, not the macro's own
metal and gates, which take up to 41% of the ratio limit at an input, nor the fact that a macro's
output driver joins its pin only through the macro's metal. Every SRAM input but a tied one
therefore has an sg13g2_antennanp of its own, fixed in the column of the pin's Metal2 track in the
nearest row where that column is free of other diodes, so that the track runs straight from the
pin to the diode's pin A: a diode protects a gate at the Metal2 step only if it joins on Metal1 or
Metal2, and the macro's own Metal2 counts on the gate from that step on. Every pin edge faces
rows, and address pins 0.51 um apart take their diodes in turn from the rows nearest the edge.
The data and address inputs take theirs before global placement and the clock inputs at the
global route stage, and each stage that repairs timing puts a pin's diode back on the pin's net
when a buffer has come in front of the pin. Every gate that an SRAM output drives has a diode
beside it from the global route stage on. The ``antenna_strict`` check runs the kit's antenna
deck on the stream with a diode or driver counted only from the layer that joins it, and allows a
cumulative ratio up to 220 against the rule's 200.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 10 10 18

   * - ports
     - edge
     - in (ns)
     - out (ns)
     - load
     - driver
   * - ``clk``, ``rst_n``
     - west, end channel of strip M
     - clock, reset
     -
     -
     - sg13g2_buf_8, sg13g2_buf_4
   * - ``dma_*``, ``s_axis_*``
     - west, band U
     - 3.4
     - 3.4
     - 15 fF
     - sg13g2_buf_4
   * - ``m_axis_*``
     - east, band U
     - 3.8
     - 3.8
     - 15 fF
     - sg13g2_buf_4
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - south, end channels and gaps of strip S
     - 11.0
     - 11.0
     - 50 fF
     - sg13g2_buf_4
   * - ``jtag_*``, ``tck``, ``trst_n``
     - west, band L
     - 50.0
     - 50.0
     - 30 fF
     - sg13g2_buf_4
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - west, band L
     - 20.0 in shift
     - 20.0 in shift
     - 30 fF
     - sg13g2_buf_4

The TAP pins get half of
the tck period, and ``jtag_tdo`` changes on the falling edge of tck, so its output delay counts from
that edge. The scan pins get half of the 25 MHz shift period. Every port is registered inside the
block, with no combinational path from an input to an output, and ready signals come from registers.
The south pins share 2 x 108.48 + 2 x 93.12 = 403.20 um of edge between the macros of strip S.

Power
=====

Grid
----

Each rail (VDD, VSS) enters at five TopMetal2 taps of the chip, three on the north edge west of the
keep-out and two on the south edge, at a tenth, three tenths, half, seven tenths and nine tenths of
the width (north, south, north, north, south). The block's grid ends on TopMetal1 and contains:

* a vertical TopMetal1 trunk pair (VDD and VSS) under each tap, 21 um wide and the full die height
* four untapped TopMetal1 strap pairs, 10 um wide, halfway between the trunks
* horizontal Metal5 straps, 5 um wide at a 25.2 um pitch, and vertical Metal4 straps, 1.2 um wide
  at a 50.4 um pitch, over the standard-cell area
* Metal5 stripes across the Metal4 supply pins of every macro (VDD! and VDDARRAY! to VDD, VSS! to
  VSS), 3 um wide at a 25.2 um pitch
* Metal5 bridges that carry those stripes across the gaps between the macros of strips S and M
* Metal1 rails, 0.44 um wide, along every cell row

The south taps feed the trunks at three and nine tenths of the width. The middle macro of strip S
lies under the trunk at half the width, whose tap is on the north edge, so it draws on the south
taps through the bridges. Without them its BIST current crossed the band above the strip on the
Metal1 rails.

The signoff configuration names the five taps of each rail as the power sources, not every
TopMetal1 pin.

Peak power
----------

Peak power is the higher of two runs at 117.5 MHz, the sustained P3 pointwise pass of the workload
run and memory BIST. In the pointwise pass the lanes switch every cycle but only a few macros are
accessed. In BIST all twelve macros are accessed every cycle, about 97 mW of macro power at the
typical corner by estimate. BIST is therefore the likely peak, and it loads
different taps. Strips M lower and S and band L draw on the two south taps (about 27 mA each at
1.25x), while the functional current converges on the north taps by the keep-out. Drop and current
are judged at both runs. The signoff power check uses the higher as its main run and the other as a
variant, and every tap and trunk is sized for the worse of the two.

Limits
------

Static IR drop must stay within 2% of each rail at 1.25 times peak power. The drop is linear in the
current, so the limit at peak power is 1.6% (19.2 mV at 1.2 V). The block is the only level, so the
whole drop from the taps inward belongs to it.

The camera is sealed on a pole for 15 years at up to 125 C junction, so the DC current densities of the technology LEF
are derated to 50%. Every supply wire and via must stay within the derated limit at 1.25 times peak
current:

============================  =========================  ================
layer or cut                  LEF DCCURRENTDENSITY       derated limit
============================  =========================  ================
Metal1                        1 mA/um                    0.5 mA/um
Metal2 to Metal5              2 mA/um                    1 mA/um
TopMetal1                     15 mA/um                   7.5 mA/um
Via1 to Via4                  0.4 mA a cut               0.2 mA a cut
TopVia1                       1.4 mA a cut               0.7 mA a cut
============================  =========================  ================

The plan takes a peak of about 120 mW, or 100 mA a rail at 1.2 V and 125 mA at 1.25x. A trunk is
sized for 40% of the rail current (50 mA), because each run loads its own taps unevenly, which needs
6.7 um of TopMetal1 and 72 TopVia1 cuts. The trunks are 21 um wide, enough for a whole rail's
156 mA at 1.25 times a 150 mW bound, since the netlist is larger than planned. A macro takes
about 8.4 mA a rail at 1.25x during BIST, which needs 8.4 um of Metal5 stripe and 42 Via4 cuts. The
cells of a rail draw a few uA between two Metal4 straps, but the rails also carry part of the
grid's current toward the trunks, in parallel with the Metal5 straps. The drop solver ties each
cell's supply pin to one node, so a row of abutting cells conducts along its rail with little loss
and passes that current through the 0.26 um pin pieces of its cells, whose derated limit is 0.13
mA (review finding R26). The Metal5 straps are sized to keep that share within it; more rail vias
draw more current into the rails, so Metal4 keeps a 50.4 um pitch. These are estimates. signoff computes the drop and the current of every segment, and the
``em_derated`` check ranks every supply layer and cut against the derated limits at both runs.
The peak and the margins measured on the frozen netlist are given in section Size.

Clock tree
==========

``clk`` enters on the west edge at mid-height, in the west end channel of strip M. The trunk, from
the port to the first buffer, carries a non-default rule of twice the minimum width and spacing
(0.4 um and 0.42 um on Metal2 to Metal5), and it is drawn by the global route stage rather than
routed, since the detailed router narrows such a wire to the layer's minimum width near the pins it
enters. It runs on Metal3 from the port for 5 um, on Metal4 up the channel to the row of the first
buffer (an sg13g2_buf_16 just north of strip M), and along that row on Metal3. The last 3 um are a
Metal4 bridge onto a stack of double-cut vias on the buffer's input pin, so that no long piece is
tied to the gate before Metal4 is made and the antenna rule holds without a diode. The trunk is a
fixed wire that neither the detailed router nor the ECO touches, and its buffer keeps its place and
size. Below that buffer the tree builder places the leaves with a maximum fanout
of 8, the Liberty limit, and builds the tree from sg13g2_buf_8, the clock driver assumed at the
ports; its own choice, sg13g2_buf_16 throughout, took a tenth of the cell area. The tree builder
places its branch points as if the core were open, while routes cross strip M only on TopMetal1 or
through its channels, so a tree load whose connection would have to cross a macro moves to a net of
its own tree on its own side of the strip, as the clock tree stage describes. The SRAM clock pins
face the bands and are reached from them. They may be clocked early on purpose, to give the 6.4 ns
read path margin into its capture register.

``hclk`` enters on the south edge among the AHB pins and serves the AHB slave in band L. ``tck``
enters on the west edge in band L beside the TAP. Their trees use the same fanout limit, and their
trunks are drawn in the same way: hclk on Metal2 north from its port to the row of its first buffer
and then on Metal3 along it, tck like clk.
