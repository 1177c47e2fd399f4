..
   ===========================================================================
   interface.rst : DCE ports, registers, memory formats and reset behaviour
   ===========================================================================

=============================
DCE Interface Specification
=============================

1 Overview
==========

The DCE computes one deformable 3x3 convolution layer per job. It reads an
INT8 feature map, per-tap sampling offsets, weights and requantization
parameters from memory over a 128-bit AXI4 read port, and writes INT8 results
on a 32-bit AXI4-Stream. Software configures a job through an AHB-Lite slave
on the fabric clock and starts it by a write to ``CONTROL``. The block has no
write port to memory.

Everything that can be observed at the ports is defined here. The loop order,
the numerics and the throughput are given in the DCE Specification, Sections 2
to 4. The parameter ``COLUMNS`` (3 to 5) sets the number of output channels
computed together. The signed-off configuration uses ``COLUMNS`` = 4, and the
text assumes that value where it gives one figure.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The block has two clock domains. Table 1 lists their ports.

.. table:: Table 1. Clocks, resets, interrupt and test ports

   ================ ===== ======= ========== ====================================================
   Port             Dir   Width   Domain     Function
   ================ ===== ======= ========== ====================================================
   core_clk         in    1       core       Core clock, 1,066 MHz (0.938 ns)
   core_rst_n       in    1       core       Core reset, active low, asynchronous assertion
   fabric_clk       in    1       fabric     Fabric clock, 250 MHz (4.0 ns), asynchronous to core_clk
   fabric_rst_n     in    1       fabric     Fabric reset, active low, asynchronous assertion
   irq              out   1       fabric     Interrupt, active-high level
   scan_mode        in    1       static     Test mode: fabric flops on core_clk, reset synchronizers bypassed
   scan_en          in    1       core       Scan shift enable, also the test enable of every clock gate
   scan_in          in    8       core       Scan chain inputs
   scan_out         out   8       core       Scan chain outputs
   ================ ===== ======= ========== ====================================================

In functional mode each clock runs at 90% to 100% of the rated frequency
that Table 1 gives, because the crossings of the DCE Specification, Section
6.1, rest on the rated core period. ``scan_mode`` must be low in functional operation. ``scan_en`` must be low
whenever ``scan_mode`` is low.

2.2 AXI4 read master
--------------------

The read master uses one ID, so data returns in request order. Bursts are
INCR, 16 bytes a beat, 1 to 16 beats long, and never cross a 4 KB boundary.
The ID, cache, protection, QoS and lock signals are not present; the NoC port
ties them to their defaults. Table 2 lists the ports.

.. table:: Table 2. AXI4 read master ports

   ================ ===== ======= =============================================================
   Port             Dir   Width   Function
   ================ ===== ======= =============================================================
   axi_arvalid      out   1       Read address valid
   axi_arready      in    1       Read address ready
   axi_araddr       out   32      Byte address, 16-byte aligned
   axi_arlen        out   8       Beats minus one, 0 to 15 (bits 7:4 are always 0)
   axi_arsize       out   3       Always 3'b100 (16 bytes)
   axi_arburst      out   2       Always 2'b01 (INCR)
   axi_rvalid       in    1       Read data valid
   axi_rready       out   1       Read data ready
   axi_rdata        in    128     Read data, byte 0 in bits 7:0
   axi_rresp        in    2       Response: OKAY, EXOKAY, SLVERR or DECERR
   axi_rlast        in    1       Last beat of a burst
   ================ ===== ======= =============================================================

A request is issued only when space for all its beats is reserved at its
destination. ``axi_rready`` rises when the core takes its first job after a
core reset and stays high until the next core reset, so it is high whenever
a read is outstanding.
Every address lies inside the memory regions of Section 4, and no halo or
single read addresses a pixel outside the image.

A beat with ``axi_rresp`` of SLVERR or DECERR is used as if its data were all
zero. The job continues, and its completion sets ``EVENTS.ERROR`` as well as
``EVENTS.DONE``. OKAY and EXOKAY are treated alike.

2.3 AXI4-Stream master
----------------------

Table 3 lists the stream ports. The beat format is given in Section 5.

.. table:: Table 3. AXI4-Stream master ports

   ================ ===== ======= =============================================================
   Port             Dir   Width   Function
   ================ ===== ======= =============================================================
   axis_tvalid      out   1       Beat valid
   axis_tready      in    1       Receiver ready
   axis_tdata       out   32      One output pixel: byte c is output channel column c
   axis_tkeep       out   4       Byte c is present
   axis_tlast       out   1       Last beat of a tile and column group
   ================ ===== ======= =============================================================

Once ``axis_tvalid`` is high it stays high, with stable ``axis_tdata``,
``axis_tkeep`` and ``axis_tlast``, until a beat is taken with
``axis_tready`` high, or until ``core_rst_n`` is asserted.

2.4 AHB-Lite slave
------------------

The slave decodes an 8-bit address, 64 word registers of which Section 3
defines the used ones. Table 4 lists the ports.

.. table:: Table 4. AHB-Lite slave ports

   ================ ===== ======= =============================================================
   Port             Dir   Width   Function
   ================ ===== ======= =============================================================
   ahb_hsel         in    1       Slave select
   ahb_haddr        in    8       Byte address within the block
   ahb_htrans       in    2       Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   ahb_hwrite       in    1       Write
   ahb_hsize        in    3       Transfer size
   ahb_hwdata       in    32      Write data
   ahb_hready       in    1       Previous transfer complete on the bus
   ahb_hreadyout    out   1       Transfer complete
   ahb_hrdata       out   32      Read data
   ahb_hresp        out   1       0 OKAY, 1 ERROR
   ================ ===== ======= =============================================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a rising edge of ``fabric_clk``. Reads and writes of registers
complete with zero wait states and OKAY. A read returns the effect of every
earlier write, also of one in the cycle before. A transfer whose ``ahb_hsize`` is not
3'b010 (32 bits), or whose address is not word aligned, gets the two-cycle
ERROR response and has no effect. An address with no register reads zero and
ignores writes, with OKAY. BUSY and IDLE transfers get a zero-wait OKAY.

3 Registers
===========

3.1 Register map
----------------

All registers are 32 bits wide and lie in the fabric domain. Table 5 gives the
map. Bits not named read as zero and ignore writes.

.. table:: Table 5. Register map

   ======= ============= ====== ===========================================================
   Offset  Name          Access Reset value and fields
   ======= ============= ====== ===========================================================
   0x00    ID            RO     0xDCE1_00CC with CC = COLUMNS
   0x04    CONTROL       WO     bit 0 START: writing 1 requests a job start; reads as 0
   0x08    STATUS        RO     see Table 6
   0x0C    EVENTS        W1C    see Table 7; reset 0
   0x10    IRQ_ENABLE    RW     bits 3:0 enable the events of Table 7; reset 0
   0x14    SIZE          RW     bits 7:0 width in tiles minus 1, bits 23:16 height in tiles minus 1; reset 0
   0x18    CHANNELS      RW     bits 4:0 input channels minus 1, bits 23:16 output channels minus 1; reset 0
   0x1C    INPUT_BASE    RW     bits 31:4 byte address of the input map; reset 0
   0x20    OFFSET_BASE   RW     bits 31:4 byte address of the offsets; reset 0
   0x24    WEIGHT_BASE   RW     bits 31:4 byte address of the weights; reset 0
   ======= ============= ====== ===========================================================

Every value of ``SIZE`` and ``CHANNELS`` is valid: a map is 8 to 2,048 pixels
wide and high in steps of 8, with 1 to 32 input and 1 to 256 output channels.

.. table:: Table 6. STATUS fields

   ===== ============ ==================================================================
   Bit   Name         Meaning
   ===== ============ ==================================================================
   0     READY        A START written now is accepted
   1     BUSY         At least one accepted job has not completed
   3:2   JOBS         Accepted jobs not yet completed (0, 1 or 2)
   4     CORE_RESET   The core domain is in reset (synchronized)
   5     RECOVERING   Jobs started before a fabric reset may still be running
   ===== ============ ==================================================================

.. table:: Table 7. EVENTS fields (sticky, write 1 to clear)

   ===== ============ ==================================================================
   Bit   Name         Set when
   ===== ============ ==================================================================
   0     DONE         A job completes
   1     ERROR        A job completes that received an error response
   2     ABORTED      A core reset abandons accepted jobs
   3     REFUSED      A START is written while READY is low
   ===== ============ ==================================================================

``irq`` is high while any bit of ``EVENTS & IRQ_ENABLE`` is set. An event that
is set in the same cycle as a write of 1 to its bit stays set.

3.2 Job start
-------------

``SIZE``, ``CHANNELS`` and the three base registers are staging registers.
START copies them into the job and requests its start from the core, so a
write to any of them after START, while the job runs or while its start is
still in flight, affects only later jobs.

The block holds at most two accepted jobs: one running and one next. Jobs run
in the order of their START writes and never overlap. READY is high when all
of these hold:

* fewer than two jobs are accepted and not completed (JOBS < 2),
* no earlier start is still in flight across the clock crossing,
* the core is not in reset (CORE_RESET is 0),
* RECOVERING is 0.

START with READY high increments JOBS and sets BUSY. START with READY low
changes nothing but sets ``EVENTS.REFUSED``. A start is in flight for at most
8 fabric cycles after the write.

A job completes when the last beat of its last tile has been taken on the
stream. No read of a job is outstanding when its last beat is taken. The
completion is counted within 6 fabric cycles. JOBS decrements and
``EVENTS.DONE`` is set in the same fabric cycle, the cycle in which the
completion is counted, and ``EVENTS.ERROR`` is set in that cycle too if any of
the job's read beats had an error response. The done and error counts cross
the clock domains as separately synchronized bits, and the done count passes
one more fabric register than the error count, so the error bit of a
completion has always arrived when its done bit is decoded. A core reset
discards the done and error bits of a completion together (DCE Specification,
Section 6.1).

3.3 Requests that meet
----------------------

Table 8 gives the outcome of requests that reach one register or resource in
the same or overlapping cycles.

.. table:: Table 8. Outcomes of meeting requests

   ================================================ ===========================================================
   Case                                             Outcome
   ================================================ ===========================================================
   Write to a staging register while a job runs     Taken; used by the next START only
   Write to a staging register while a start        Taken; the start in flight keeps the values copied at START
   is in flight
   START while one job runs (JOBS = 1)              Accepted if no start is in flight; the job runs next
   START while JOBS = 2                             Refused, REFUSED set
   START while a start is in flight                 Refused, REFUSED set
   START while the core is in reset                 Refused, REFUSED set
   START while RECOVERING                           Refused, REFUSED set
   START within 4 fabric cycles after core_rst_n    Either refused (REFUSED set) or accepted and then
   falls                                            abandoned (ABORTED set, JOBS 0); no job runs
   START with JOBS = 2 in the cycle in which a      Refused, REFUSED set; READY follows JOBS of the
   completion is counted                            previous cycle
   Completion reaching the fabric side in the same  CORE_RESET takes priority: the completion is not
   cycle as CORE_RESET, or later                    reported and the job counts as abandoned (ABORTED)
   Error response during a job                      Reported with that job, because the reads of a job
                                                    start only after the previous job has completed
   Event set and W1C of it in one cycle             The event stays set
   AXI read data: five request streams share R      Data return in request order; every stream has its space
                                                    reserved, so the order of streams is free and R never stalls
   Psum read and write of one pixel                 A write is visible to the next read of that pixel, which
                                                    comes at least 16 issue slots after the first read
   Halo copy swap                                   A copy is filled only while the other copy is read, and is
                                                    read only after its whole fill has been written
   Weight store refill                              Entry k of the next pass is written only after the last
                                                    use of entry k in the current pass
   ================================================ ===========================================================

4 Memory formats
================

4.1 Job geometry
----------------

A job has a map of W x H pixels (W and H multiples of 8), Cin input channels
and Cout output channels. It has G = ceil(Cin / 8) channel groups, and
Q = ceil(Cout / COLUMNS) column groups. Tiles are 8 x 8 output pixels; tile
(tx, ty) covers pixels x = 8tx to 8tx + 7 and y = 8ty to 8ty + 7. The stride is
1, the dilation 1 and the padding 1, so the output map is also W x H.

4.2 Input map
-------------

Each pixel of one channel group is one 8-byte word; byte l is channel 8g + l.
Channels at or beyond Cin must be stored as zero.

   address = INPUT_BASE + ((g * H + y) * W + x) * 8

4.3 Offsets
-----------

Each tap k = 3i + j (i, j in 0 to 2) of each output pixel has one 32-bit word.
Bits 15:0 hold dx and bits 31:16 hold dy, both signed with 8 fraction bits. The
sample position of output pixel (x, y) at tap k is
(x + j - 1 + dx, y + i - 1 + dy).

   address = OFFSET_BASE + ((k * H + y) * W + x) * 4

4.4 Weights and requantization parameters
-----------------------------------------

The weights of each column group form one record. A tap record holds the
COLUMNS x 8 weights of one tap and channel group, padded to whole beats:
WB = ceil(COLUMNS / 2) beats. Byte 8c + l of a tap record is the signed weight
of output channel q * COLUMNS + c, input channel 8g + l, tap k. The
requantization parameters follow the tap records of the column group, one word
per column, padded to SB = ceil(COLUMNS / 4) beats. The padding is ignored.
Weights of absent input or output channels must be zero.

   tap record (q, g, k) = WEIGHT_BASE + q * QS + (9g + k) * WB * 16
   parameters (q)       = WEIGHT_BASE + q * QS + 9 * G * WB * 16
   QS                   = (9 * G * WB + SB) * 16

Table 9 gives the parameter word of column c, at byte 4c of the parameter
beats.

.. table:: Table 9. Requantization parameter word

   ======= ======== ==============================================================
   Bits    Name     Meaning
   ======= ======== ==============================================================
   15:0    SCALE    Signed multiplier
   20:16   SHIFT    Right shift, 0 to 31
   31:21   --       Ignored
   ======= ======== ==============================================================

5 Results
=========

5.1 Arithmetic
--------------

For a sample position with coordinate X (13 integer and 8 fraction bits), the
integer part is x0 = floor(X) and fx is the top six fraction bits; likewise y0
and fy. The neighbors a, b, c and d are the pixels (x0, y0), (x0 + 1, y0),
(x0, y0 + 1) and (x0 + 1, y0 + 1), and a neighbor outside the image reads zero
in every channel. For each channel:

   t = 64a + fx(b - a),  u = 64c + fx(d - c),  v = 64t + fy(u - t)

   sample = sign(v) * floor((abs(v) + 2048) / 4096)

Each output channel o of pixel p has the sum over all taps k and input
channels ch of weight(o, ch, k) * sample(p, k, ch), kept as a 24-bit signed
value, which cannot overflow. The result is

   r = round_half_even(sum * SCALE / 2^SHIFT),  saturated to -128 to 127

With SHIFT = 0 no rounding takes place.

5.2 Stream order and beat format
--------------------------------

Results leave in this order, from outer to inner: tile in raster order (ty,
then tx), column group q, quadrant (top left, top right, bottom left, bottom
right), and pixel in raster order within the 4 x 4 quadrant. The order does not
depend on whether the tile was processed in quadrant mode.

Table 10 gives the beats of one output pixel. Column c carries output channel
q * COLUMNS + c. A column is absent when that channel is at or beyond Cout.

.. table:: Table 10. Beat format by COLUMNS

   ======= ===== ================================================ ==================================
   COLUMNS Beats Bytes                                            axis_tkeep
   ======= ===== ================================================ ==================================
   3       1     columns 0 to 2 in bytes 0 to 2, byte 3 zero      present columns, bit 3 low
   4       1     columns 0 to 3 in bytes 0 to 3                   present columns
   5       2     first beat columns 0 to 3, second beat column 4  first beat present columns,
                 in byte 0 and bytes 1 to 3 zero                  second beat bit 0 if present
   ======= ===== ================================================ ==================================

An absent column's byte is zero. ``axis_tlast`` is high on the last beat of
the 64 pixels of each tile and column group, so a job sends W * H / 64 * Q
packets of 64 pixels.

6 Resets
========

6.1 Core reset alone
--------------------

``core_rst_n`` asserts asynchronously and is released through a two-stage
synchronizer on ``core_clk``. While the synchronized reset is asserted and
for the cycle of its release:

* ``axi_arvalid``, ``axi_rready`` and ``axis_tvalid`` are low, so no AXI or
  stream transfer takes place. The NoC port and the stream receiver must be
  reset with ``core_rst_n``.
* The running and the next job are abandoned, with their outstanding reads and
  results. Partial results already sent stay sent.

In the fabric domain, the core reset is caught by its own reset synchronizer
and then passed through a two-stage synchronizer. Within 4 fabric cycles of
the assertion of ``core_rst_n``, and for at least two fabric cycles even after
a pulse of 1 ns:

* STATUS.CORE_RESET is 1 and READY is 0, and START is refused.
* If JOBS is not zero, JOBS becomes 0 and ``EVENTS.ABORTED`` is set. A start in
  flight is withdrawn and counts as abandoned.

READY falls one fabric cycle before CORE_RESET rises and JOBS clears.
``core_rst_n`` may assert without a clock, but ``core_clk`` must run from its
release until STATUS.CORE_RESET returns to 0. CORE_RESET returns to 0 within
6 fabric cycles of the release of ``core_rst_n``. After the release
``axi_rready`` stays low until the core takes its first job.

After the release the core accepts no start until it has seen the start
request low, so a request from before the reset never starts a job. The
first START after CORE_RESET returns to 0 runs normally.

6.2 Fabric reset alone
----------------------

``fabric_rst_n`` asserts asynchronously and is released through a two-stage
synchronizer on ``fabric_clk``. During the reset and until the synchronized
release:

* All registers of Table 5 return to their reset values, and ``irq`` is low.
* ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY while no transfer is taken.
  The address phase of a transfer is captured even during reset. A transfer
  taken after ``fabric_rst_n`` rises but before the synchronized release is
  held with ``ahb_hreadyout`` low until the release and then completes
  normally. The master must hold ``ahb_htrans`` at IDLE while
  ``fabric_rst_n`` is low. A transfer taken while it is low gets at most three
  wait states and then an OKAY response with no effect.
* The core finishes the jobs it has accepted and sends their results. Their
  completions are not reported.

After the release, STATUS.RECOVERING is 1 until the core has no accepted job
and no start in flight. While RECOVERING is 1 the completions of the earlier
jobs are discarded and START is refused, so a completion of an earlier job is
never credited to a later one. A start that was in flight when the fabric
reset asserted either starts a job, which is among the earlier jobs, or is
dropped. Its configuration words are held stable, because the words that cross
are loaded only while no request or acknowledge is high and are not cleared by
reset. RECOVERING returns to 0 within 8 fabric cycles after the last beat of
the last earlier job is taken. After a fabric reset, JOBS and BUSY count only
the jobs started since it, and earlier jobs show in RECOVERING alone.

6.3 Both resets
---------------

With both resets asserted, the block returns to the state after power-up once
both are released. The two releases may come in either order.

7 Test mode
===========

With ``scan_mode`` high, the fabric-domain flops are clocked by ``core_clk``,
every reset synchronizer passes its reset input straight through, and each
clock gate is open while ``scan_en`` is high. There are 8 scan chains from
``scan_in[n]`` to ``scan_out[n]`` of near-equal length. The scan flops have
only an inverted output, so each chain may invert; the chain lengths and
polarities are listed in the integration notes.
