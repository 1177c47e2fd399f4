..
   ===========================================================================
   specification.rst : DCE architecture, budgets, clocking and floorplan
   ===========================================================================

===================
DCE Specification
===================

1 Design
========

The DCE is the deformable 3x3 convolution engine of the camera NPU. It is
hardened as one flat ASAP7 macro that runs at 1,066 MHz, and the NPU carries
four copies, one per vision cluster. The engine reads an INT8 feature map,
per-tap sampling offsets, weights and requantization parameters over a
128-bit AXI4 read port from the NoC. It samples the map bilinearly at the
offset positions, multiplies the samples by the stationary weights of one tap
and accumulates 8x8 output tiles in two partial-sum memories. Final sums are
requantized to INT8 and leave on a 32-bit AXI4-Stream to the activation unit.
An AHB-Lite slave on the 250 MHz fabric clock holds the configuration.

Data flows from the north edge to the east edge. The fetch unit feeds the
bounding-box unit, the double-buffered halo buffer, the sampler-offset FIFO
and the weight store. The sequencer issues one sample per cycle. Each sample
is read from four halo banks, interpolated in eight channel lanes, multiplied
in ``COLUMNS`` output columns and added to its partial sum.

Ports, registers, memory formats and reset behaviour are defined in the DCE
Interface Specification. This document gives the architecture and the sizes,
margins, timing, clocking, power and floorplan that follow from it. Table 1
lists the main figures.

.. table:: Table 1. Main figures

   ============================== ============================================
   Item                           Value
   ============================== ============================================
   Top module                     ``dce``
   Core clock                     ``core_clk``, 1,066 MHz (0.938 ns)
   Fabric clock                   ``fabric_clk``, 250 MHz (4.0 ns), asynchronous
   Modes                          ``func``, and ``shift`` (scan shift at 100 MHz)
   Output columns                 ``COLUMNS`` = 4 (3 to 5 allowed)
   Throughput                     576 cycles per pass for boxes up to 16x16 pixels
   Throughput figure              ``FIGURE pass_cycles N`` from the workload run
   Standard cells                 61,270 synthesized, 69,800 as placed (run 08)
   SRAM macros                    8 ``fakeram_256x64``, 2 ``fakeregfile_64x64``
   Core                           228.204 x 152.28 um, die 232.524 x 156.6 um
   ============================== ============================================

2 Operation
===========

2.1 Jobs and loop order
-----------------------

A job is one layer with stride 1, dilation 1 and padding 1, on a map of up to
2,048 x 2,048 pixels with 1 to 32 input and 1 to 256 output channels (DCE
Interface Specification, Section 4). The loop order is fixed. From outer to
inner it is:

#. tile, in raster order,
#. column group (``COLUMNS`` output channels),
#. channel group (8 input channels),
#. quadrant (top left, top right, bottom left, bottom right),
#. tap (9),
#. pixel (the 16 pixels of the quadrant, in raster order).

A pass is one tile, column group and channel group. It takes 4 x 9 x 16 = 576
issue slots. The quadrant loop lies outside the tap loop in both modes. The
issue order, the sampler-offset stream and the use of the weights therefore do
not depend on the box decision of Section 2.3. Normal mode differs from
quadrant mode only in that the four quadrants share one halo window and one
fill. A pixel is revisited every 16 slots, and each tap's weights are used four
times per pass, once per quadrant.

The partial-sum address of a pixel is 16 x quadrant + 4 x row + column, with
row and column counted inside the quadrant. The output order on the stream
equals this address order. Zero replaces the stored partial sum at tap 0 of
channel group 0. The sum is final at tap 8 of the last channel group. With one
channel group both rules apply in the same pass.

2.2 Units
---------

Each unit is one module in one file. Table 2 lists them.

.. table:: Table 2. Units

   ================= ========================== ==============================================================
   Unit              Module                     Function
   ================= ========================== ==============================================================
   Fetch unit        ``dce_fetch``              AXI4 read master with one ID and five request streams
                                                (Section 2.6). Writes halo fills, the sampler-offset FIFO,
                                                the weight store and single-read results. Uses an error
                                                beat as zero data and flags the job.
   Bounding-box unit ``dce_bbox``               Forms the coordinates of the four pixels of a box beat,
                                                reduces them in pipeline stages, and updates the tile box
                                                and the quadrant box with one 16-bit compare and select per
                                                beat. Decides the mode and the windows (Section 2.3).
   Halo buffer       ``dce_halo``               Two copies of four ``fakeram_256x64`` banks, a fill port
                                                per copy and column-parity bank, and the corner crossbar
                                                (Section 2.4).
   Bilinear sampler  ``dce_sampler``            Eight lanes, one per input channel. Interpolates in x, then
                                                in y, and rounds to INT8 (Section 3.2). A bypass register
                                                carries the neighbours of a single-read sample.
   MAC array         ``dce_mac``                ``COLUMNS`` columns of eight INT8 multipliers, each
                                                reduced by a carry-save adder tree as in the adder-tree
                                                MAC path of "D²CIM: A 28nm 53.3 TFLOPS/W Decoding Digital
                                                CIM Macro for Efficient FlashMLA-based LLM Inference",
                                                Section III.A. Active and shadow weight registers, and the
                                                weight store of nine taps (Section 2.5).
   Partial-sum store ``dce_psum``               Two ``fakeregfile_64x64`` macros form one 128-bit word per
                                                output pixel. Column c occupies bits 24c+23 to 24c. The
                                                word is read at issue and written back at edge 10.
   Requantizer       ``dce_requant``            Per column, scales the final 24-bit sum, shifts, rounds
                                                half to even and saturates. Four pipeline stages.
   Stream output     ``dce_stream``             Output FIFO and AXI4-Stream master (Section 2.8).
   Sequencer         ``dce_seq``                Loop counters, the running and next job, fill commands and
                                                halo copy use, weight shadow loads and releases, single-read
                                                requests, stream credits and issue control.
   Configuration     ``dce_config``             AHB-Lite slave, registers, job queue of two, clock-domain
                                                crossings and ``irq`` (Section 6).
   Wrappers          ``dce_sram_halo``,         The only places that instantiate SRAM macros, clock gates,
                     ``dce_sram_psum``,         synchronizer flops, reset synchronizers and the test clock
                     ``dce_clock_gate``,        multiplexer.
                     ``dce_sync``,
                     ``dce_reset_sync``,
                     ``dce_clock_mux``
   ================= ========================== ==============================================================

2.3 Bounding box and windows
----------------------------

A sample is live when at least one of its four bilinear neighbours lies inside
the image. A sample that is not live reads zero and is left out of the boxes.
For each tile the bounding-box unit takes the live samples of all 64 pixels and
nine taps and forms the box BX0 = min x0, BX1 = max x0 + 1, BY0 = min y0 and
BY1 = max y0 + 1, where x0 and y0 are the integer parts of the sample
coordinates. The box therefore includes the bilinear neighbours. The unit
forms the same box for each quadrant over its 16 pixels.

The rules below decide the mode and the window of each quadrant.

* A tile with no live sample runs in normal mode with an empty fill.
* A tile runs in normal mode when BX1 - BX0 + 1 <= 32 and BY1 - BY0 + 1 <= 32.
  All four quadrants use the window origin (BX0, BY0), and the fill region is
  the tile box clipped to the image.
* Any other tile runs in quadrant mode. Quadrant r takes the origin
  (OX, OY) = (BX0, BY0) of the quadrant box, and its fill region is
  [OX, min(BX1, OX + 31)] x [OY, min(BY1, OY + 31)] clipped to the image. A
  quadrant with no live sample has an empty fill.

At issue, a live sample is in the window when 0 <= x0 - OX <= 30 and
0 <= y0 - OY <= 30, which places its 2x2 neighbourhood inside the 32x32
window. A live sample outside the window is a single read, and the check is
made in both modes. A halo copy holds only its fill region, so a live sample
is also a single read when one of its neighbours inside the image lies outside
the fill region of its copy, and every live sample of an empty fill is a single
read. Without error responses every live sample lies inside its window and
fill region, since the boxes are formed from the same offsets. An error
response that replaces a box-offset or sampler-offset beat by zero can put a
sample beside the fill region, and that sample is then read alone. For a single
read the sequencer sends the neighbour
position, the channel group and the mask of neighbours inside the image to the
fetch unit. The fetch unit reads the two to four beats that hold the
neighbours, forces masked neighbours to zero and returns all four in one
cycle. The sample then issues with the bypass register in place of the halo
read.

The box stream of a tile is 144 beats, in the order tap, row, beat. Beat 0 of a
row holds pixels 0 to 3 and beat 1 pixels 4 to 7, which places the four pixels
of a beat in one quadrant. The unit keeps the result of one tile in a
result register. The sequencer takes it when it sends the tile's first fill
command and keeps a copy for the tile's remaining passes. The box read
of the next tile starts once the result register is free.

2.4 Halo buffer, fills and copy use
-----------------------------------

A window is 32 x 32 pixels. Each copy holds one window in four banks of 256
words, with one 8-channel pixel per 64-bit word. With window-relative
coordinates wx = x - OX and wy = y - OY, the bank index is
2(wy & 1) + (wx & 1) and the word address is (wy >> 1) x 16 + (wx >> 1). The
four neighbours of a sample differ in row or column parity and therefore lie in
four different banks, each read at its own address.

A fill reads the rows of the fill region from the input map of the pass's
channel group. Each row is read as the aligned beats that cover it, in bursts
of at most 16 beats that do not cross a 4 KB boundary. A beat carries two
horizontally adjacent pixels, which go to the two column-parity banks of the
row's parity. Each bank has a separate write enable, and the first and last
beat of a row write only the pixels inside the window.

Fills are made in pass order. Normal mode makes one fill per pass, and
quadrant mode one fill per quadrant per pass. Fill n goes to copy n mod 2. A
fill command is sent once its copy is released, which happens when the last
issue that reads the copy has passed edge 0, and once the tile's box result is
known. Issue from a copy starts only after the fill of that copy has been
written in full. A copy is not filled and read in the same cycle, because the
macros are single-port.

2.5 Weights
-----------

The weight store holds the nine tap records of one pass, each ``COLUMNS`` x
8 bytes, and the requantization parameters with tap 8. The parameters are
read with each pass and used only in the last channel group. They are copied
into registers of the requantizer at every shadow load of tap 8, so a refill
of entry 8 never reaches final samples still waiting at issue. For each tap
the shadow register loads from the store, and the first sample of the tap
moves the shadow into the active register as it enters the multipliers. The
sequencer issues the first sample of a tap only when the shadow holds that
tap.

Because each tap is used once per quadrant, the store holds the whole pass and
is not refetched within it. Entry k is released after the fourth shadow load of
tap k in the pass, and the fetch unit refills it for the next pass only then.
The refill margin is derived in Section 4.5.

2.6 Read requests
-----------------

The fetch unit serves five request streams, listed in Table 3 in priority
order on the AR channel. A request is issued only when its destination has
space reserved for all its beats. A destination therefore cannot refuse a
beat. ``axi_rready`` comes from a register on the fetch unit's clock, which
stops while no job is queued, so it rises when the core takes its first job
after a core reset and stays high until the next core reset. Because each
destination accepts one beat per cycle, the R channel needs no skid buffer
beyond the destinations.

.. table:: Table 3. Request streams in AR priority order

   ==================== =============================== =============================== =========================
   Stream               Burst                           Destination                     Reservation
   ==================== =============================== =============================== =========================
   Weights              one tap record or the           weight store entry              entry released
                        parameter beats
   Sampler offsets      one beat (4 pixels)             sampler-offset FIFO             one free entry
   Single reads         1 or 2 beats per row            single-read assembly register   one read in flight
   Halo fills           a row, up to 16 beats           halo copy                       copy released
   Box offsets          a tap row, 2 beats              bounding-box unit               result register free
   ==================== =============================== =============================== =========================

Halo fills and box offsets together are capped at 64 outstanding beats (the
bulk cap). The cap bounds how long weights and offsets wait behind bulk data,
because one ID returns data in request order. Sections 4.2 to 4.4 derive it.
Fills and single reads are clipped to the image, and no read leaves the map.

The sampler-offset stream covers the passes of the job in loop order. Within a
pass it reads, for quadrant r, tap k and quadrant row 0 to 3, the 16-byte beat
that holds the four offsets of that row, at
``OFFSET_BASE + ((k*H + 8ty + 4(r>>1) + row)*W + 8tx + 4(r&1))*4``. The
sequencer takes one 32-bit offset per slot. The box stream reads the same
offsets in tap order, which makes two reads of each offset.

2.7 Sample pipeline
-------------------

Only the issue stage can stall. The later stages carry a valid bit and move
on each cycle, which gives the path from halo read to partial-sum write a fixed
length. Edge 0 is the clock edge at which the halo and partial-sum macros
sample the read addresses registered at issue. Table 4 gives the stages.

.. table:: Table 4. Sample pipeline

   ========= =================================================================
   Edge      Stage
   ========= =================================================================
   -1        Issue, halo and partial-sum read addresses registered at the macro pins
   0         Halo read and partial-sum read
   1         Corner crossbar and copy select registered per lane, partial-sum word registered
   2         Interpolation in x registered per lane
   3         Interpolation in y registered per lane
   4         Rounded INT8 sample registered once per column
   5 to 6    Multipliers
   7 to 8    Column adder tree
   9         Partial-sum add registered at the partial-sum write pins
   10        Partial-sum write
   10 to 13  Requantizer, final sums only
   14        Stream FIFO write, final sums only
   ========= =================================================================

The halo read at edge 0 and the partial-sum write at edge 10 are 10 cycles
apart, which leaves three edges of margin inside the limit of 13. The next read
of the same pixel comes 16 slots later, at edge 16 or later. The write is then
visible to it, and no bypass is needed. A testbench assertion checks the
13-cycle bound and the 16-slot revisit in each run.

The sample carries its control with it: valid, fx and fy, the row and column
parities, the copy, the neighbour mask, the single-read flag, the partial-sum
address and the zero, final, first-of-tap and last-of-job flags.

2.8 Output stream and credits
-----------------------------

The stream FIFO holds 32 pixels for ``COLUMNS`` up to 4, and 64 beats for
``COLUMNS`` = 5, where a pixel takes two beats (DCE Interface Specification,
Table 10). A final sample takes one credit per beat of its pixel at issue and
waits when not enough credits are free. A credit returns when its beat is
taken on the stream. The FIFO then has room for each final pixel that reaches
edge 14, and the sample pipeline does not stall. Section 4.6 derives the
depth.

3 Numerics
==========

The arithmetic is defined in the DCE Interface Specification, Section 5.1.
This section derives the widths that carry it without overflow.

3.1 Coordinates
---------------

A sample coordinate is the pixel position plus the tap position plus the
offset. On the largest map (2,048 pixels, 256 tiles) it spans from
0 - 1 - 128 = -129 to 2,047 + 1 + 127.996 = 2,175.996. A signed 12-bit integer
part ends at 2,047, and the integer part needs 13 signed bits (-4,096 to
4,095). With the 8 fraction bits of the offset, the coordinate is a 21-bit
value, X = ((8tx + px + j - 1) << 8) + dx. The integer part is x0 = X >>> 8
and the interpolation fraction is fx = X[7:2]. The bounding-box unit
sign-extends x0 to 16 bits for its compare and select, which leaves three bits
of headroom. Window-relative positions are 5 bits, and a halo word address is
8 bits.

3.2 Sampling
------------

With a, b, c and d in -128 to 127 and fx and fy in 0 to 63, the difference
b - a needs 9 bits and t = 64a + fx(b - a) = (64 - fx)a + fx·b lies in
-8,192 to 8,128, which is 14 signed bits. The same holds for u. The difference
u - t lies within +-16,320 and needs 15 bits, and v = 64t + fy(u - t) lies in
-524,288 to 520,192, which is 20 signed bits.

Because the four weights sum to 4,096, the magnitude of v is at most
128 x 4,096, and the rounded sample always lies in -128 to 127. In two's
complement the rounding of the DCE Interface Specification, Section 5.1, is one
addition, sample = (v + 2047 + [v >= 0]) >>> 12, which needs no absolute
value.

3.3 Accumulation
----------------

A product of two INT8 values lies in -16,256 to 16,384 = 2^14. A column adds
eight products per cycle, at most 2^17 in magnitude, which the tree carries in
19 bits. An output value sums 9 taps x 32 channels = 288 products, at most
288 x 2^14 = 4,718,592 in magnitude. This is below 2^23 = 8,388,608. The
24-bit signed partial sum cannot overflow and has a factor of 1.78 to spare.
With ``COLUMNS`` = 5 the word uses 120 of the 128 bits.

3.4 Requantization
------------------

The final 24-bit sum times the 16-bit signed scale is a 40-bit product. The
shift of 0 to 31 then selects the result, rounds half to even and saturates to
INT8 (DCE Interface Specification, Table 9). The requantizer takes four stages,
two for the multiplier and two for shift, rounding and saturation.

4 Throughput and buffer sizes
=============================

The throughput claim is 576 cycles per pass for boxes up to 16x16 pixels with
their bilinear neighbours. It assumes that the NoC returns the first beat of a
request 64 cycles after the address and then one beat per cycle, and the
workload run uses that latency. Figures in this section are for
``COLUMNS`` = 4.

4.1 Read budget
---------------

Table 5 gives the beats read per pass.

.. table:: Table 5. Read budget per pass

   ============================================== ===========
   Stream                                         Beats
   ============================================== ===========
   Sampler offsets, 4 quadrants x 9 taps x 4 rows 144 single-beat reads
   Weights and parameters, 9 x 2 + 1              19
   Halo fill, 16 rows of up to 9 beats            up to 144
   Box offsets of the next tile, 9 x 8 x 2        144 once per tile
   Total with one pass per tile                   up to 451 in 576 cycles
   ============================================== ===========

The R channel is thus busy up to 78% of the time with one pass per tile.
Because the sampler-offset FIFO drains one beat per four slots, offsets take
one R cycle in four over the whole pass, and bulk data gets the other three.
With ``COLUMNS`` = 5 the weights take 9 x 3 + 2 = 29 beats. The AR channel
carries at most 144 + 72 + 16 + 10 = 242 requests per pass.

4.2 Return latency
------------------

Data return in request order, and a request waits for all beats issued ahead
of it. The bulk cap limits bulk data ahead of any request to 64 beats, and the
weights of one pass are 19 beats. In the worst case a burst of 64 bulk beats
and 19 weight beats is issued just before a sampler-offset request. The offset
beat then returns 1 + 64 + 64 + 19 = 148 cycles after its FIFO entry was freed.
In steady operation with the R channel full, the queue behind the 64-cycle
latency settles at about 21 beats, and a request returns after about 86
cycles.

4.3 Sampler-offset FIFO
-----------------------

A freed FIFO entry is needed again 4D cycles later for a FIFO of D beats,
since the sequencer pops one beat per four slots. The FIFO covers the
worst-case return when 4D >= 148, that is D >= 37 beats. The FIFO holds 48
beats, which leaves 11 beats (44 cycles) of margin. A FIFO of 24 beats covers
only 96 cycles and starves.

4.4 Bulk cap and the one-pass chain
-----------------------------------

With one pass per tile, the next tile's box read and then its first halo fill
must both end inside one pass. The box read may start once the sequencer has
taken the current tile's result, which is before the current tile's first
issue. The chain is therefore counted from the current tile's first issue,
the latest point at which it can start. The copy for the next tile is
released at the same time. Table 6 counts the chain for a 16x16 box.

.. table:: Table 6. One-pass chain

   ============================================================= ======== ===========
   Step                                                          Cycles   End (slot)
   ============================================================= ======== ===========
   Box AR of the next tile and return latency                    1 + 64   65
   144 box beats at three R cycles in four                       192      257
   Box reduction, decision and result register                   8        265
   Fill command and first AR                                     2        267
   Return latency                                                1 + 64   332
   144 fill beats and 19 weight beats, offsets one cycle in four 217      549
   Last fill write and fill done                                 2        551
   First issue of the next tile                                           576
   ============================================================= ======== ===========

The chain ends 25 cycles before the next tile's first issue. The bounding-box
unit must deliver its result within 8 cycles of the last box beat. The weight
beats fall in the fill step because entries are released in the last quarter
of the pass (Section 4.5).

For bulk data to reach its share of three R cycles in four, about
0.75 x 65 = 49 bulk beats must be outstanding over the 65-cycle round trip. The
cap of 64 beats is the next size above that and equals four 16-beat bursts. A
cap of 32 beats limits bulk data to 32 beats per round trip. Each 144-beat
read then takes at least 65 x 144 / 32 = 293 cycles and the chain grows to
about 600 cycles, longer than the pass. The upper side of the cap is set by the
FIFO of Section 4.3, whose depth grows by one beat for each four beats of
cap.

4.5 Weight store
----------------

The store holds all nine taps, because each tap is used once per quadrant
and a fetch per use would need a return within 16 slots. Entry k is released
at about slot 432 + 16k - 9 of the pass, after the fourth shadow load of tap
k, and is needed for the shadow load before slot 576 + 16k - 1. The refill
thus has about 150 cycles. Its worst-case return is 1 + 64 + 64 + 16 + 2 =
147 cycles, counting the bulk cap, the 16 offset beats that one 64-cycle
latency holds in flight, and the two beats of the entry. The refill
therefore meets its deadline even in the worst alignment, by about 3 cycles,
and takes about 88 cycles in steady operation. A late entry only delays the
first issue of its tap, because issue waits for the shadow.

4.6 Stream FIFO
---------------

Final samples come in bursts of 16, at tap 8 of each quadrant, 144 slots apart.
A final pixel holds its credit from issue until its beat is taken, at least 15
cycles later (Table 4). With a receiver that is always ready, at most 16
credits are in use, one burst. The FIFO holds 32 pixels, two bursts. The
receiver may therefore leave one whole quadrant untaken when the next
quadrant's finals begin, without stalling issue. The stream carries 64 pixels
per pass, 11% of its capacity with one pass per tile. With ``COLUMNS`` = 5 the
same argument gives 64 beats.

4.7 Other cases
---------------

With several passes per tile, the box read spreads over more passes and the
budget of Table 5 falls. Boxes above 16x16 pixels in normal mode fill up to
32 rows of 17 beats, and throughput is then limited by halo refill. Quadrant
mode fills once per quadrant and stalls issue for each single read, which
limits it by refill and single reads. The 576-cycle claim covers neither.

4.8 Measurement
---------------

``pass_cycles`` is the number of cycles from the first issue of the second pass
to the first issue of the last pass, divided by the number of passes between
them. It is measured on the one-pass layer of the workload run, where the chain
of Section 4.4 binds.

The NoC read latency of the testbench's memory model is set by
``+noc_latency`` (64 cycles by default). After its idle window, the workload
run repeats its jobs at the latency that ``+second_latency`` gives (72 cycles,
which is 60 ns at 1,200 MHz) and reports that part as
``pass_cycles_latency72``. The throughput target applies to the 64-cycle
figure alone.

5 Timing
========

5.1 Cycle budget
----------------

Timing is signed off at SS (0.63 V, 100 C) with 5% early and late derates on
cells and nets, and 10% on the SRAM macros, whose Liberty has a typical view
only. Table 7 derives the logic budget of one core cycle. Cell figures come
from the kit's SS LVT Liberty at 20 ps input slew.

.. table:: Table 7. Core cycle budget at SS

   ========================================================= ========
   Item                                                      ps
   ========================================================= ========
   Period                                                    938
   Setup uncertainty                                         -28
   Clock derate on unshared tree branches, 2 x 5% x 300 ps   -30
   Scan flop clock to output, derated (SDFHx1, 69 ps)        -72
   Scan flop setup                                           -22
   Logic and wire between two flops, derated                 786
   ========================================================= ========

A stage launched by an SRAM macro starts with its read time of 218 ps plus 10%,
240 ps, in place of the flop, which leaves 618 ps. A stage that ends at SRAM
pins ends with the macro setup of 50 ps plus 10%, 55 ps, which leaves 753 ps.
Both figures rest on the typical-only SRAM views and are estimates.

5.2 Stage budget
----------------

Table 8 estimates the critical stages with LVT cells at SS. A carry-save level
(FAx1) is 59 ps, a multiplexer level (AO22x1) 39 ps, an AND level 20 ps, and an
adder 150 ps up to 16 bits or 175 ps up to 24 bits. Booth recoding is taken as
60 ps, a route across the halo array with two repeaters as 120 ps, and a short
route to the SRAM pins as 40 ps. The logic column includes the 5% derate.
These are pre-synthesis estimates.

.. table:: Table 8. Stage budget of the sample pipeline (estimate)

   ========= ================================================================= ====== ====== ======
   Edges     Logic                                                             Logic  Budget Slack
   ========= ================================================================= ====== ====== ======
   0 to 1    Macro read, copy select and column swap in the channel, route      290    618    328
             over the macros with two repeaters, row swap, mask and bypass
   1 to 2    9-bit difference, partial products, 4 carry-save levels, 14-bit    584    786    202
             adder
   2 to 3    15-bit difference, partial products, 4 carry-save levels, 20-bit   610    786    176
             adder
   3 to 4    20-bit rounding add, route to the four columns                     310    786    476
   4 to 5    Booth recoding, partial-product select, 2 carry-save levels        228    786    558
   5 to 6    1 carry-save level, 16-bit adder                                   219    786    567
   6 to 7    3 carry-save levels of the tree                                    186    786    600
   7 to 8    1 carry-save level, 19-bit adder                                   246    786    540
   8 to 9    Zero select, 24-bit adder, route to the SRAM write pins            247    753    506
   ========= ================================================================= ====== ====== ======

The interpolation in y is the tightest stage. It stays in LVT, and its
fallback is to keep t and u in carry-save form, which moves the 14-bit adders
into the next stage. Edges 4 to 9 have more than 500 ps of slack. RVT cells are
about 35% slower at SS (FAx1 80 ps against 59 ps, SDFHx1 93 ps against 69 ps).
The MAC columns and the partial-sum path can therefore use RVT, which keeps
leakage and the SLVT share down. The running minimum and maximum update of the
bounding-box unit is one 16-bit compare and select, about 230 ps.

5.3 Ports
---------

Port budgets count from the mean clock arrival at the registers. On the north
edge an input reaching its first register has 938 - 375 - 28 - 22 = 513 ps and
an output leaving its last register has 938 - 375 - 28 = 535 ps. On the east
edge the figures are 468 ps and 490 ps. The AXI and stream ports are therefore
registered at the boundary with little logic between the register and the pin.
The AHB-Lite ports and ``irq`` have 2.0 ns of the 4.0 ns fabric period.

6 Clocks, resets and test
=========================

6.1 Clock domains and crossings
-------------------------------

All datapath logic runs on ``core_clk``. ``fabric_clk`` clocks only
``dce_config``. Table 9 lists the crossings. Every crossing path is bounded by
a maximum delay of one core period (0.938 ns), without clock latency and with
no hold check.

.. table:: Table 9. Clock-domain crossings

   ====================== =============== =========================================================
   Signal                 Direction       Mechanism
   ====================== =============== =========================================================
   Start request          fabric to core  Level held until acknowledged (four-phase handshake),
                                          ``dce_sync``
   Start acknowledge      core to fabric  Level, ``dce_sync``
   Job configuration      fabric to core  Holding registers loaded only while request and
                                          synchronized acknowledge are low, not reset. The core
                                          captures them after it sees the synchronized request
   Busy                   core to fabric  Level, ``dce_sync``
   Completions, errors    core to fabric  Gray-coded completion counters, ``dce_sync`` per bit
   Core reset             core to fabric  ``dce_reset_sync`` on ``fabric_clk``, then ``dce_sync``
   ====================== =============== =========================================================

The configuration words settle within one core period of their load, and the
core samples them at least two core cycles after the request rises, which
follows the load by at least one fabric cycle. Each Gray counter changes one
bit per completion, and the bound of one core period keeps the skew between
bits below the 4.0 ns fabric period. The done and error bits of one completion
can still resolve one fabric cycle apart in their synchronizers. The done
count therefore passes one more fabric register than the error count, and the
error count is taken only in a cycle in which the done count moves, so DONE
and ERROR of one completion are set in the same fabric cycle. Completions are
discarded while the core reset is seen in the fabric domain and for two fabric
cycles after it, so a core reset discards both or neither. One cycle is for
the extra register of the done count. The other is for a count that a short
core pulse clears, which can resolve one fabric edge late. The second cycle is
the first in which STATUS shows CORE_RESET 0. No job can have started by then,
because START is refused while CORE_RESET is 1, so the ports show no
difference. The core reset passes a reset synchronizer before ``dce_sync``. It
reaches the fabric flops through two synchronous stages, and a pulse of 1 ns
is held for at least two fabric cycles.

6.2 Resets
----------

Each reset asserts asynchronously and is released through ``dce_reset_sync`` on
the clock of its domain. Flops other than the reset synchronizers use
synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
Datapath registers that need no reset have none. Clock gates are held open
while their domain's reset is asserted, because gated flops must see the reset
edges. After its reset the core accepts a start only once it has seen the start
request low. The behaviour at the ports after each reset is defined in the DCE
Interface Specification, Section 6.

6.3 Scan
--------

In ``shift`` mode ``scan_mode`` is high and ``core_clk`` runs at 100 MHz.
``dce_clock_mux`` gives the fabric-domain flops ``core_clk`` while
``scan_mode`` is high, which puts all chains on one clock. There are 8 chains
of 2,475 flops each, stitched after the first global placement. Each chain
runs through a horizontal band of the core, and within the band it takes the
flops of one clock gate after another, so that neighbours in a chain share
their clock path down to the gate. A link between two gates loses about 10 ps
of hold at FF to the 5% clock derate on the branches that the two do not
share, and such links were 12,004 of 19,518 when the chains followed placement
alone (run 04) and 1,585 in run 08. The fabric-domain flops lead three chains
and are followed by one lockup latch each. The SDFH flops have only an
inverted output, and chains may invert. The test enable of
the clock gates is ``scan_en``. The reset synchronizers are the only non-scan
flops, and ``scan_mode`` bypasses them.

The shift-mode constraints fix ``scan_mode`` high and leave ``scan_en`` free.
The functional paths between the two domains are then ordinary ``core_clk``
paths during capture, and hold on them is checked and repaired in that mode.

7 Power
=======

7.1 Clock gating
----------------

Clock gates sit at the grain of a column and of a sampler lane, and also cover
the fetch buffers, the bounding-box unit, the sequencer, the configuration
registers and the stream FIFO. All that belongs to one column is gated with it:
its sample copy, weight registers, multiplier and tree registers, partial-sum
slice and requantizer lane. The sampler-offset FIFO, the weight store and the
stream FIFO are gated per entry, and only the entry being written is clocked.
Gating enables are registered one cycle ahead of their clock gates. The lane
and column enables travel with each sample, and every pipeline stage gates its
own registers from the sample it holds, so a pass boundary never freezes the
samples of the previous pass. Operand registers hold their value when a column
is disabled or a slot carries no sample. The halo and partial-sum macros are
enabled only on real accesses.

Each datapath unit (fetch, bounding box, sampler, MAC array, partial sums,
requantizer and stream) also has a unit clock gate for the registers that no
finer gate covers: address generators, burst and FIFO pointers, the read
response register, counters and the valid bits of the pipelines. Its enable is
``core_busy``, the sequencer's registered flag for a job queued or running, and
it is held open while the core reset is asserted. ``core_busy`` rises on the
edge that takes a start into the queue, and the units are clocked from the
next edge on, the one at which ``job_start`` rises. It falls on the edge that
takes the stream unit's end of the last job, and the units still see that
edge. By then every unit has finished that job and holds no request towards
another. The sequencer and configuration registers stay on the free-running
clock, since they accept a start and report completions while the core is
idle. The finer gates also stay on the free-running clock, so no register of
the source is behind two gates. Synthesis may add gates of its own behind a
unit gate. In release 1.0 the macros' clock pins are not gated. Release 1.1
gates each of them with its access enable (Section 10).

7.2 Budget by unit
------------------

Partial load runs two of the four columns. With S the power of the logic that
all columns share and C that of the four columns, the partial-load ratio is
(S + C/2) / (S + C). It is at most 75% when S + C/2 <= 0.75(S + C), that is
when C >= S. Table 10 estimates S and C at full load.

The estimate uses the flop and cell counts of Table 12 and energies from the
kit's SS Liberty. A clocked flop costs 1.2 fJ per cycle (SDFHx1 clock pin and
pin charge), a closed clock gate 1.2 fJ per cycle (ICGx1), and a switching cell
0.4 fJ per transition. Activity ranges from 0.5 transitions per cell and cycle
in the arithmetic of the sampler and the columns to 0.05 in storage that is
read rarely. A unit's flops are clocked only in the cycles in which its gates
open. The clock trunk is twice the pin load of the clock gates, ungated flops
and macro clock pins. Leakage assumes 70% RVT cells. The figures
are estimates, to be checked on the first synthesized netlist with the workload
activity.

.. table:: Table 10. Standard-cell power at full load, COLUMNS = 4 (estimate)

   ===================================================== =========== ===========
   Unit                                                  Share       mW
   ===================================================== =========== ===========
   Sampler, eight lanes and crossbar                     S           2.31
   Fetch unit and fill path                              S           1.23
   Sequencer                                             S           1.10
   Bounding-box unit                                     S           0.56
   Sampler-offset FIFO, per-entry gating                 S           0.22
   Weight store, stream FIFO, configuration              S           0.07
   Clock trunk to gates, ungated flops and macros        S           1.39
   Leakage                                               S           0.16
   Shared logic S                                                    7.04
   One column (copy, weights, MAC, tree, partial sum)    C / 4       1.45
   Column logic C                                                    5.78
   Full load                                                         12.82
   ===================================================== =========== ===========

7.3 Power ratios
----------------

The estimate gives C/S = 0.82 and a partial-load ratio of (7.04 + 2.89) /
12.82 = 77%, two points above the 75% limit. The same model with a
four-weight sampler gives 79%. The separable sampler thus recovers only two
points. The margin lies inside the error of the estimate, and the first
synthesized netlist decides. If it misses, S is reduced first, in this
order:

#. registers of the sequencer and the fetch unit that hold per-pass or
   per-tile values get clock gates with their load enables,
#. each column gets a column-level clock gate ahead of its leaf gates, which
   moves the column's trunk branch from S into C.

Idle runs the clock with all gates closed. Idle power is then the clock trunk
and leakage, 1.55 mW or 12% of full load in the estimate. That holds only if
few flops run ungated. At 2% ungated (350 flops) the ratio is 12%, at 3% it
reaches 15%, and at the 10% that the gated-flop target allows it would reach
31%. The budget is therefore at most 2% of the flops outside clock gates.

The first routed layout (run 02) left 1,311 flops clocked in idle, 6.6% of all
flops and 1,082 of them in the fetch unit, whose address registers have load
enables that synthesis did not turn into gates because they arrive late. Idle
drew 18.1% of full load, and 60.7% of that was the clock network. The unit
clock gates of Section 7.1 were added for that reason (DCE Design Review, row
C3); with them only the sequencer, the configuration registers and the
synchronizers run in idle.

8 Physical design
=================

8.1 Cells and area
------------------

The block is synthesized from the frozen RTL (commit 67836a7). It was first
laid out by the flow of commit ec5e935 (run 04, signed off by run 06), and
then by the flow of commit 5e92659 with the scan order of Section 6.3 (run
08, signed off by run 08). The measured figures of this section come from
the cell-budget script (``checks/cell_budget.py``) on the synthesized
netlist and the DEFs of those layouts. It takes cell areas from the kit's
Liberty for the netlist and from its LEF for the layout.

Table 11 gives the storage that sets most of the flop count, as estimated and
as synthesized.

.. table:: Table 11. Main storage in flops

   ============================= ================================ ================================
   Storage                       Estimate                         Synthesized, RTL 67836a7
   ============================= ================================ ================================
   Sampler-offset FIFO           48 x 128, 6,144                  48 x 112, 5,376
   Read tag FIFO                 none                             48 x 17, 816
   Weight store                  9 x 256 and one parameter beat,  9 x 256 and 4 x 21, 2,388
                                 2,432
   Stream FIFO                   32 x 37, 1,184                   32 x 38, 1,216
   Partial-sum word, edge 1 to 9 768                              768
   Active and shadow weights     4 x 128, 512                     4 x 128, 512
   ============================= ================================ ================================

A FIFO entry leaves out the two lowest fraction bits of each offset, which the
sampler does not use. The parameter beat keeps 21 bits per column, the 16-bit
scale and the 5-bit shift. The read tag FIFO holds one entry per outstanding
burst of the R channel and was not in the estimate.

Table 12 sets the pre-synthesis estimate by unit beside the synthesized
netlist. The estimate takes cell areas from the kit's Liberty (SDFHx1
0.3645 um2, FAx1 0.204 um2, AO22x1 0.131 um2), with an average of 0.13 um2 for
arithmetic cells, 0.10 um2 for multiplexers and 0.08 um2 for control, and
prices every flop as a scan flop. Synthesis maps the flops to DFFHQNx1
(0.2916 um2) and the floorplan swaps them for scan flops (Table 13).

.. table:: Table 12. Cells and area by unit, COLUMNS = 4

   ================================ ======== ======== ======== ======== ======== ========
   ..                               Estimate                   Synthesized, RTL 67836a7
   -------------------------------- -------------------------- --------------------------
   Unit                             Flops    Other    Area um2 Flops    Other    Area um2
   ================================ ======== ======== ======== ======== ======== ========
   Sampler and crossbar             740      6,480    1,070    1,141    8,596    1,356
   Fetch unit and fill path         900      2,500    580      2,391    5,779    1,294
   Sampler-offset FIFO              6,144    4,000    2,640    5,376    2,819    1,962
   Weight store                     2,432    1,500    1,040    2,544    976      878
   Bounding-box unit                1,200    2,500    740      1,426    3,475    746
   Sequencer                        600      2,000    420      1,124    2,376    532
   Stream FIFO and output           1,184    950      520      1,274    863      478
   Configuration                    500      1,000    270      296      680      149
   Four columns with requantizers   3,872    10,960   2,840    4,234    15,084   2,900
   Clock gates                               151      40                816      226
   Total                            17,572   32,041   10,150   19,806   41,464   10,522
   ================================ ======== ======== ======== ======== ======== ========

Registers, macros and the clock gates of the RTL wrappers are assigned to a
unit by their instance names. The other 40,640 cells of the netlist carry no
unit in their names. Each of them takes the unit of the nearest named cell,
counted in cells along its connections in either direction, and at equal
distance the cells that it feeds come before those that drive it. Of these
cells 2,155 lay at equal distance from two or more units. The read
multiplexers of the two storage rows thus count with their storage, and logic
between two units counts with the nearer one. The split by unit is therefore
approximate. The halo buffer has no registers of its own and counts with the
sampler. The reset synchronizers and the clock multiplexer count with the
configuration, the partial-sum unit and the requantizer with the columns, and
the 128-bit write register of the weight store with the weight store. All
clock gates are in the last row.

The netlist holds 61,270 cells, 23% more than the 49,613 of the estimate, in
4% more area. With its flops counted as scan flops it takes 11,977 um2, 18%
more than the estimate. Most of the difference lies in five rows.

* The fetch unit holds 2,391 flops against 900. The read tag FIFO, a 128-bit
  response and a 128-bit delivery register, the four 64-bit neighbour
  registers of a single read and twenty 28-bit address and base registers of
  the request streams take 1,888 of them. Its other cells more than doubled.
* The four columns come within 2% of the estimated area but in 38% more
  cells. Synthesis built the multipliers and adder trees from smaller cells
  than the estimate assumed, 0.110 um2 on average against 0.13 um2.
* The sampler holds 1,141 flops against 740. Among them are the bypass
  registers of a single read (256) and the result of the interpolation in y,
  which is registered in carry-save form (320).
* The sequencer holds 1,124 flops against 600. The box result that it keeps
  for the tile's remaining passes takes 289 of them, and the running and next
  jobs 231.
* Synthesis inferred 620 clock gates from load enables, beside the 196 of
  the RTL wrappers, where the estimate planned 151.

The sampler-offset FIFO, the logic of the weight store and the configuration
came in under the estimate.

Table 13 follows the cells from the synthesized netlist to the layout. The
estimate of about 48,000 cells as placed left out every cell that the flow
adds. A cell counts as from synthesis when its instance name is in the
netlist, and each added cell is classed by its name.

.. table:: Table 13. Cells that the flow changes and adds

   ======================================== ========= ========== ========= ==========
   Class                                    Run 04    Run 04     Run 08    Run 08
                                            cells     um2        cells     um2
   ======================================== ========= ========== ========= ==========
   Synthesized netlist, RTL 67836a7         61,270    10,521.9   61,270    10,521.9
   Synthesized cells removed                -260      -31.0      -455      -42.8
   Flops swapped for scan flops (19,800)              +1,454.8             +1,449.8
   Clock gates resized (816)                          +270.5               +100.3
   Other synthesized cells resized                    +19.3                +12.6
   Tie cells, one per tied pin              +320      +14.0      +320      +14.0
   Repair buffers                           +3,918    +332.5     +4,801    +341.1
   Logic remapped by repair                 0         0.0        +60       +5.7
   Port buffers                             +289      +22.7      +289      +23.2
   Clock-tree buffers                       +1,166    +194.4     +854      +140.2
   Hold buffers                             +8,352    +656.2     +2,642    +209.2
   Lockup latches and scan-out gates        +19       +2.0       +19       +2.0
   Standard cells as placed                 75,074    13,457.3   69,800    12,777.2
   Taps and boundary cells, not counted     5,107     148.9      5,107     148.9
   Fillers and decaps, not counted          97,091    12,764.9   96,217    13,445.0
   SRAM macros, LEF area                    10        6,086.1    10        6,086.1
   Utilization of the core                  56.7%                54.7%
   ======================================== ========= ========== ========= ==========

Hold buffers were the largest addition in the run 04 layout, 11% of the
placed cells. There 6,006 of them came with the clock tree and 2,346 after it,
and 6,954 of them padded scan inputs, where the chains passed between flops
under different clock gates. The run 08 layout orders each chain gate by gate
(Section 6.3) and keeps hold margins derived from sign-off. It has 2,642 hold
buffers, 749 of them on scan inputs. The scan swap adds about 1,450 um2,
because SDFHx1 is 25% larger than DFFHQNx1. Utilization counts the cells, taps
and macros over the core. It is 52.4% at the floorplan and 54.7% in the routed
layout of run 08 (56.7% in run 04). The figures of both layouts come from
``make cell-budget``.

The macros take 8 x 702.24 + 2 x 234.08 = 6,086 um2 (``fakeram_256x64`` is
16.72 x 42.0 um, ``fakeregfile_64x64`` 8.36 x 28.0 um). At 53% starting
utilization the estimate gave a core of (10,150 + 6,086) / 0.53 = 30,630 um2,
about 214 x 143 um in a 3:2 rectangle (estimate). The core as built is
228.204 x 152.28 um (Section 8.2).

8.2 Floorplan
-------------

The floorplan follows the data flow from the north edge to the east edge. The
die is 232.524 x 156.6 um (36,413 um2, 1.485:1), and the core is
228.204 x 152.28 um (34,751 um2), 2.16 um inside the die on every side. The
core was sized for 53% utilization at the floorplan from an earlier synthesis
with 10,675 um2 of cells, and the frozen RTL fills 52.4% of it (Section 8.1).
The drawing gives the floorplan of the run 04 and run 08 layouts.

::

               north: axi_* pins, core_clk, core_rst_n
   +--------------------------------------------------------------------------+
   |  sequencer, bounding-box unit             fetch unit, offset FIFO        |
   |  (fetch band, 41 um)                                                     |
 w | [A00 FN] chL [A01 N][A10 FN] chR [A11 N]              [P0] requantizer   |  e
 e | [B00 FN] chL [B01 N][B10 FN] chR [B11 N]  MAC array   [P1] stream FIFO   |  a
 s |                                                                          |  s
 t |  sampler lanes (24 um band)                                              |  t
   +--------------------------------------------------------------------------+
    west: ahb_*, irq, scan_*, fabric_clk, fabric_rst_n        east: axis_*

The eight halo macros stand in four columns of two, 12.0 um from the west edge
of the core. Copy A forms the top row and copy B the bottom row. The macro pins
lie on the left edge on M4, and each pair of columns faces a vertical channel,
the left macro mirrored (FN) and the right one upright (N). Channel chL serves
the even-row banks and chR the odd-row banks. Each channel selects the copy
and swaps the column parity, and the row-parity swap sits between the two
channels at the sampler's input. Both channels are 18.38 um wide between the
macros, which leaves 14.38 um of rows inside the 2 um macro halos. That is
wider than the 14 um below which a row piece beside a macro gets no taps. The
two middle columns stand 3.96 um apart and the two copies 3.36 um apart, with
no rows between them. The halo array spans 107.6 x 87.4 um. Soft blockages
5 um deep keep the placer out of the four channel mouths. The macros block M1
to M4 only, and the channel outputs cross the macros on M5 to M7 toward the
sampler.

The channels were sized for about 260 vertical wires each (128 bits of fill
data and the copy-select pairs) and about five hold buffers per macro input
(estimate). In the run 08 layout 313 chains of hold buffers end at macro
inputs (287 in run 04).

The fetch band above the halo array is 41.2 um high and the band below it
23.8 um. The two partial-sum macros (P0 and P1) stand 25.0 um from the east
edge of the core with their pins facing west, toward the MAC array. Rows stop
2 um short of every macro. Taps stand 25 um apart in a checkerboard, so that
every cell lies within the kit's 30 um of a tap. Table 14 gives the origin (the
lower left corner) and the orientation of each macro. The macro, pin and grid
scripts did not change between the run 04 and run 08 layouts.

.. table:: Table 14. Macro placement, runs 04 and 08

   ====== ======================================= ==================== ===========
   Macro  Instance                                Origin (um)          Orientation
   ====== ======================================= ==================== ===========
   A00    ``u_halo.g_copy[0].g_bank[0]``          14.148, 71.280       FN
   A01    ``u_halo.g_copy[0].g_bank[1]``          49.248, 71.280       N
   A10    ``u_halo.g_copy[0].g_bank[2]``          69.930, 71.280       FN
   A11    ``u_halo.g_copy[0].g_bank[3]``          105.030, 71.280      N
   B00    ``u_halo.g_copy[1].g_bank[0]``          14.148, 25.920       FN
   B01    ``u_halo.g_copy[1].g_bank[1]``          49.248, 25.920       N
   B10    ``u_halo.g_copy[1].g_bank[2]``          69.930, 25.920       FN
   B11    ``u_halo.g_copy[1].g_bank[3]``          105.030, 25.920      N
   P0     ``u_psum.g_macro[0]``                   196.992, 71.280      N
   P1     ``u_psum.g_macro[1]``                   196.992, 41.040      N
   ====== ======================================= ==================== ===========

The placer put the fetch unit and its FIFO north-east of the halo array, above
the MAC array, rather than across the whole fetch band. The bounding-box unit
and the sequencer sit above the halo array, and the sampler lanes below it and
in channel chR. The requantizer lies around the partial-sum macros and the
stream FIFO in the band east of them. The README picture of the run 08 layout
shows this placement.

The pins are placed by edge (DCE Integration Notes, Section 4). In the run
04 and run 08 layouts the AXI pins lie on M5 along the north edge from x =
0.8 to 158.2 um. ``core_clk`` sits at the middle of that edge (x = 115.8
um), with ``core_rst_n`` 0.96 um east of it. The stream pins lie on M4 along
the east edge from y = 83.5 to 120.2 um, and the west pins on M4 from y =
0.8 to 149.4 um. The south edge has no pins.

8.3 Power grid and IR drop
--------------------------

Signals are routed on M2 to M7 from their M1 pins, and no signal wire lies
above M7 (sign-off routing, runs 06 and 08). The grid has M1 and M2 rails
and straps on M5, M6, M8 and M9, and the M9 straps are the block's supply
pins. In the run 04 and run 08 layouts they run north to south over the
whole core, 10 for VDD and 11 for VSS. Table 15 gives the straps. Pitch is
that of one VDD and VSS pair, and spacing lies between the two straps of a
pair.

.. table:: Table 15. Power grid, runs 04 and 08

   ====== ========== ========= ========= ========= ==============================================
   Layer  Direction  Width um  Pitch um  Spacing   Use
                                         um
   ====== ========== ========= ========= ========= ==============================================
   M1, M2 horizontal 0.018     0.54                rails along the rows
   M5     vertical   0.12      5.4       0.072     core straps, 2.7 um pitch over halo macros and
                                                   1.35 um over partial-sum macros
   M6     horizontal 0.288     5.4       0.096     core straps, and macro straps on the same tracks
   M8     horizontal 1.6       10.8      3.8       straps in the gaps between the M6 pairs
   M9     vertical   1.6       21.6      9.2       block supply pins
   ====== ========== ========= ========= ========= ==============================================

The SRAM supply pins are horizontal M4 rails across each macro. Each macro has
a grid of its own, whose M5 straps reach the rails and whose M6 straps lie on
the core grid's M6 tracks, so that no M6 pair of a macro falls under an M8
strap. A partial-sum macro draws twice the power of a halo macro on a third of
its area, and its M5 straps are therefore twice as dense. Stacked vias join M5
to M8. The M8 straps alternate between ground and power from one gap to the
next, and every row then has both nets on M8 within 5.4 um.

The static drop must stay within 3% of 0.63 V, 18.9 mV per rail at SS. This
limit belongs to the block alone, because the block is flat and is one level.
In the sign-off power model the macros draw their stated 19 mW
(8 x 2.0 + 2 x 1.5) plus the clock energy of their Liberty, 1.345 pJ per edge
or 2.87 mW per clocked pin, 34.4 mW for twelve clock pins. Before synthesis
the block was estimated at about 66 mW, about 105 mA at 0.63 V (estimate),
with the 12.8 mW of Table 10 for the standard cells. Sign-off's power check
gives 80.9 mW at full load, 54.9 mW of it in the macros (run 08), which is
about 128 mA. The standard cells draw 25.9 mW (power-ratio script, run 08
layout), about twice the estimate of Table 10. The worst static drop is
11.3 mV (1.79%) on VDD, at a clock gate among the halo macros, and 10.5 mV
(1.67%) on VSS, at partial-sum macro P0 (sign-off ir, run 08).

8.4 Clock tree
--------------

The ``core_clk`` pin sits at the middle of the north edge. The tree is
designed, not stock. It has a central root, a BUFx16f at (99.1, 92.6) um in
the run 08 layout, and LVT clock buffers (BUFx4, BUFx6f, BUFx8 and BUFx12f).
Sinks are clustered in groups of up to 24 within 40 um, and the tree builder
keeps skew within 30 ps. Clock gates are leaves beside their registers. Clock
nets are routed on M5 to M7, and trunk nets get twice the width and spacing
there. Leaf nets keep the default rule, because they end on M1 pins among the
registers. In the run 08 layout the tree builder added 842 buffers, 41 in
the trunks and 801 at the leaves, with a BUFx16f root on each clock (1,154 in
run 04, whose chains did not keep each gate's flops together in placement).
The 816 clock gates of Table 12 form the gated branches.

The twelve SRAM clock pins (25 fF each) leave the tree before it is built and
join the ungated register tree afterwards, each through a BUFx12f of its own.
Each buffer hangs on the net, driven from within 60 um of the pin, whose
arrival plus the branch delay (45 ps and 0.5 ps per um) comes nearest the mean
register arrival. The macros are then clocked together with the flops that
drive and capture them.

The target is 300 ps of insertion at SS, 50 ps inside the 350 ps cap. Table 16
gives the insertion delay of the run 08 layout from the insertion-delay script,
with parasitics extracted from the routed layout and without derates.

.. table:: Table 16. Clock insertion delay in ps, run 08 layout

   ======= ============================ ============================ ============================
   Corner  core_clk registers (19,525)  core_clk macros (12)         fabric_clk registers (284)
   ======= ============================ ============================ ============================
   SS      231.1 to 263.8, mean 243.3   228.1 to 294.9, mean 236.8   136.8 to 147.2, mean 145.1
   TT      169.3 to 191.6, mean 177.7   166.0 to 214.3, mean 173.5   100.0 to 109.8, mean 106.8
   FF      131.5 to 150.5, mean 140.9   130.9 to 168.4, mean 137.7   79.6 to 89.4, mean 86.1
   ======= ============================ ============================ ============================

The latest pin, a partial-sum macro, arrives at 294.9 ps at SS, 5 ps inside
the target and 55 ps inside the cap, so the clock derate of Table 7, taken at
300 ps, covers the built tree. Sign-off's clock check on the same layout (run
08) gives a mean core-clock arrival of 241.4 ps at SS, 35.9 ps of skew and
23.1 ps of port skew, and a mean fabric-clock arrival of 141.2 ps at SS.

9 Targets
=========

Table 17 lists each target and what measures it.

.. table:: Table 17. Targets

   ============================= ============================================ ==============================
   Target                        Value                                        Measured by
   ============================= ============================================ ==============================
   Setup and hold, 5% OCV        SS setup and hold, FF hold, 28 ps and 8 ps   sign-off timing
                                 uncertainty
   Port budgets                  ``axi_*`` 375 ps, ``axis_*`` 420 ps,         sign-off timing
                                 ``ahb_*`` and ``irq`` 2.0 ns of 4.0 ns,
                                 scan 2.0 ns in shift
   Core clock insertion          at most 350 ps, reported per corner          insertion-delay script
   SLVT share                    at most 32% of cells                         project script
   Outline                       3:2, 53% starting utilization                floorplan check in CI
   Layers                        signals M1 to M7, M8 and M9 supply           sign-off routing, CI check
   Static IR drop                at most 3% per rail at SS                    sign-off ir
   Idle and partial power        at most 15% and 75% of full load,            power-ratio script
                                 standard cells
   Gated flops                   at least 90%                                 project script
   Throughput                    ``pass_cycles`` at most 576                  workload run
   Size                          about 48,000 cells as placed, ten macros     cell-budget script
   Whole-block idle power        at most 15% of whole-block full load,        block-power script
   (release 1.1)                 macros included
   Full-load power (release 1.1) not above release 1.0's, macros included     block-power script
   Macro clock edges             only in a cycle with an access or a core     macro-clock script
   (release 1.1)                 reset
   Macro clock pins              within 15 ps of release 1.0 at SS, at most   macro-pin script
   (release 1.1)                 5 ps later at FF, at most 350 ps
   ============================= ============================================ ==============================

10 Release 1.1: SRAM clock gating
=================================

Release 1.0 clocks the twelve SRAM clock pins in every cycle. The macro views
charge 1.345 pJ on each clock edge whatever the enables, so the ten macros
draw their clock power in every window, idle included. Release 1.1 gates each
macro clock pin with its own access enable. It is made as a functional ECO on
the routed database of release 1.0, so that the outline, pins and LEF of
release 1.0 stay valid at the NPU top.

10.1 Logic
----------

Each SRAM wrapper holds one ``dce_clock_gate`` per macro clock pin, twelve in
all. Table 18 gives their enables. As for every core gate (Section 6.2), the
enable is forced on while the core reset is asserted, and the test enable is
``scan_en``, so shift mode clocks the macros as release 1.0 did.

.. table:: Table 18. Macro clock gates

   ============================== ===================== ============================
   Wrapper                        Gate                  Enable
   ============================== ===================== ============================
   ``dce_sram_halo`` (8)          ``macro_gate``        ``chip_enable | ~reset_n``
   ``dce_sram_psum`` (2)          ``read_gate``         ``read_enable | ~reset_n``
   ``dce_sram_psum`` (2)          ``write_gate``        ``write_enable | ~reset_n``
   ============================== ===================== ============================

A macro then sees a clock edge only in a cycle that reads or writes it, and
in that cycle it behaves as before. In the other cycles the ungated macro
changed nothing but its read data, which the models make undefined and which
no register uses, so the function at every port and register is unchanged.
The gates are written with the strongest drive of the testbench's cell
models (ICGx5), and the layout sizes them.

10.2 Clock tree
---------------

Each macro clock pin hangs on the ungated ``core_clk`` tree through a BUFx12f
of its own (Section 8.4). A gate added after that buffer would move the pin
about 44 ps later at SS and break the hold margin of the macro inputs, so the
gate takes the buffer's place. It is an ICGx8DC in SLVT, the fastest gate of
the kit. The LVT one made several pins 7 to 8 ps later at FF than the buffer
did.

The gate is slower than the buffer, and its clock pin loads the tap more.
Each pin must stay within 15 ps of its release 1.0 arrival at SS, come no more
than 5 ps later at FF, and stay under the 350 ps cap at every corner. A gate
whose pin leaves that window on the buffer's tap is hung on another tap of
the ungated tree within 60 um, one that carries no other macro gate, whose
arrival plus the gate's own branch delay comes nearest release 1.0. In the
release 1.1 layout two gates moved: the gate of halo bank 2 of copy 1 and the
write gate of partial-sum macro P1.

The enable logic is one OR2 per gate, of the access enable and the
active-high core reset from the nearest net of the reset tree that carries it
inverted. The enable is checked at the gate's clock pin, one gate delay
ahead of the macro pin, and the gate's setup at SS is close to the macro's.
Each enable path thus loses about one gate delay against its check in release
1.0, which leaves it over 100 ps of setup slack.

10.3 ECO
--------

Release 1.0's RTL and flow stay as they are, so ``make`` still rebuilds its
layout. Its testbench later gained the latency setting and the second
workload part of Section 4.8, which leave every earlier check and figure
unchanged. The RTL change and the added testbench check are one
patch, which make applies to a copy. The patched copy is synthesized with
release 1.0's synthesis script, and that netlist is the reference for
sign-off's equivalence check. The ECO script reads the final database of
release 1.0, finds the macro clock pins and their buffers by query, puts the
gates and their enable logic in, places only the new cells with every other
cell locked, routes the nets that changed, repairs hold where an end misses
the 8 ps margin, fills and writes the filled database, which the flow's final
steps finish.

The sign-off configuration of release 1.1 includes the same locked limits
and holds release 1.0's final layout as frozen: pins, pin order, outline and
the placement of every cell but the twelve replaced buffers.

10.4 Targets of the change
--------------------------

Every target of Section 9 holds on the release 1.1 layout. In addition, the
whole-block idle power (standard cells and macros, from the testbench's idle
window, with the macros' Liberty power) is at most 15% of the whole-block
full-load power, a macro clock pin toggles only in a cycle with an access or a
core reset, and the full-load power is not above release 1.0's. The
whole-block partial ratio is reported. The expected figures are about 1.3 mW
of macro power when idle (leakage), and about 6 mW less at partial load,
where the upper partial-sum macro is never accessed.

10.5 Results
------------

Table 19 gives the targets of the change on the release 1.1 layout, beside
release 1.0 (run 11, DCE run records). Power is at SS from the gate-level
workload with the macros' Liberty power, an estimate, because the macro
views are typical only.

.. table:: Table 19. Release 1.0 against release 1.1

   ======================================== ================== ==================
   Figure                                   Release 1.0        Release 1.1
   ======================================== ================== ==================
   Whole block, full / partial / idle       61.6 / 54.2 /      50.5 / 35.7 /
                                            37.9 mW            3.3 mW
   Whole-block idle / full (limit 15%)      61.5%              6.6%
   Whole-block partial / full               88.0%              70.7%
   Macro power when idle                    35.7 mW            1.3 mW
   Macro clock edges without an access      25,188 in idle     0
   Latest macro clock pin at SS             294.9 ps           304.8 ps
   Worst setup at SS, hold at FF            +31.8, +12.0 ps    +29.8, +11.2 ps
   Cells added by the ECO                   --                 24 (12 removed)
   ======================================== ================== ==================

11 Release 1.1.1: error responses
=================================

Release 1.1.1 mends two faults of releases 1.0 and 1.1 that only error
responses show. There, the window test of Section 2.3 did not look at the
fill region, so a sample moved beside it by a zeroed offset beat, or any live
sample of an empty fill, read halo words that the fill had not written. And
the done and error counts were decoded apart, so DONE could be set one fabric
cycle before ERROR, and a core reset between the two lost ERROR. The mend is a
functional ECO on the routed database of release 1.1, so that the outline,
pins and LEF of release 1.0 stay valid at the NPU top.

11.1 Logic
----------

``dce_seq`` keeps each halo copy's fill region beside its origin, as five-bit
bounds counted from the origin, and an empty flag. The bounds are exact
because the fill region lies inside the window. At stage C the sequencer tests
both neighbour columns and rows of the sample against the bounds of its copy,
and a neighbour inside the image that lies outside them, or an empty fill,
makes the sample a single read (Section 2.3). The test runs in parallel with
the window test, on stage-D paths that had 420 ps of setup slack at SS in
release 1.1 (run 24).

``dce_config`` passes the done count through one more fabric register, takes
the error count only in a cycle in which the done count moves, and discards
completions also for two fabric cycles after the core reset, one for that
register and one for a count that a short core pulse clears (Section 6.1).

Table 20 lists the new registers.

.. table:: Table 20. Registers added by release 1.1.1

   ======================================== ====== ===============================
   Register                                 Bits   Clock
   ======================================== ====== ===============================
   ``u_seq.copy_fill_x0``, ``x1``,          40     a new clock gate per copy, with
   ``y0``, ``y1`` (two copies)                     the enable of the copy's origin
   ``u_seq.copy_fill_empty``                2      as above
   ``u_config.done_gray_later``             2      ``fabric_clk``
   ``u_config.core_reset_reported_late``    1      ``fabric_clk``
   ======================================== ====== ===============================

11.2 ECO
--------

The RTL change and the added tests are one patch, applied to a copy after
release 1.1's patch, and the patched copy's synthesis is the reference for the
equivalence checks. The logic between the release's flops and the new ones is
written as one module, which is synthesized alone with the release's
libraries and a delay bound of 300 ps between its ports. The paths from the
fill origin to the fill bounds get 150 ps, because the origin is the end of
a release path that reaches the module about 850 ps after the clock edge at
SS. The ECO script reads release 1.1's final database, finds the flops and
nets that the logic joins by register name, checks the one gate of the
discard term that it takes by instance name against the registers of its
cone and the readers of its output, inserts the new flops and the logic,
moves the readers of the changed signals, and stitches the 45 new flops into
the scan chains. The fabric flops follow the registers that they delay, and
the others go in runs to the shortest chains, which leaves five chains of
2,481 flops and three of 2,480. New cells are placed with every other cell
locked. Repairs of setup and hold size and buffer only new cells, because
the release's cells are held by dont_touch meanwhile. Should a path still
miss the setup margin after the repair, the new cells on it take the fastest
threshold flavour of their footprint. The changed nets are routed again, and
the database is filled and finished by the flow's final steps.

The sign-off configuration of release 1.1.1 includes the same locked limits
and holds release 1.1's final layout as frozen: pins, pin order, outline and
the placement of every cell.

11.3 Targets of the change
--------------------------

Every target of Section 9 and of Section 10.4 holds on the release 1.1.1
layout. In addition, the testbench's directed runs with the error beats of
Section 2.3 match the reference model with the errored beats taken as zero,
and a unit test of the completion crossing, with either count held one fabric
edge late, sets DONE and ERROR of one completion in the same cycle.

11.4 Results
------------

Table 21 gives the targets on the release 1.1.1 layout beside release 1.1.
Sign-off figures of release 1.1.1 are from its whole sign-off run (run 25)
and its runs with the release bars from a clean checkout (runs 27 and 28,
the second of which signed it off), which gave the same figures; the others
are from the own checks of runs 27 and 28. Release 1.1's are from runs 11
and 23 (DCE run records). Power is at SS from the gate-level workload with
the macros' Liberty power, an estimate, because the macro views are typical
only.

.. table:: Table 21. Release 1.1 against release 1.1.1

   ======================================== ================== ==================
   Figure                                   Release 1.1        Release 1.1.1
   ======================================== ================== ==================
   Worst setup at SS, TT, FF                +29.8, +231.4,     +29.8, +230.1,
                                            +286.9 ps          +286.8 ps
   Worst hold at SS, FF                     +29.4, +11.2 ps    +29.4, +12.0 ps
   Clock slew, core port skew               35.2, 25.3 ps      45.7, 25.3 ps
   Latest macro clock pin at SS             304.8 ps           305.2 ps
   Whole block, full / partial / idle       50.49 / 35.72 /    50.54 / 35.77 /
                                            3.35 mW            3.35 mW
   Whole-block idle / full (limit 15%)      6.6%               6.6%
   Standard-cell idle, partial / full       7.9%, 71.2%        7.9%, 71.2%
   Macro clock edges without an access      0                  0
   Static IR drop on VDD                    1.77%              1.77%
   Cell area, placed cells                  12,784 um2,        12,842 um2,
                                            69,812             70,297
   Scan chains                              8 x 2,475          5 x 2,481,
                                                               3 x 2,480
   Cells added by the ECO                   24 (12 removed)    485 (none removed)
   ``pass_cycles``                          576                576
   ======================================== ================== ==================

The clock slew of 45.7 ps, of the 60 ps limit, is at a fill-bound flop
behind one of the two added clock gates, each of which drives 21 flops.
