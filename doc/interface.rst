=============================
Mukdahan-FDR interface notes
=============================

Mukdahan-FDR takes the front end's samples on the west edge, sends them to the
shared transform engine as overlap-save blocks on the north edge, takes the
bins back, rotates them by the block's fractional delay and hands them to the
equalizer on the east edge. The other polarization's sample bus crosses the
block from west to east. Software controls the block over AHB-Lite on the south
edge.

Every figure here is for LANES = 4, the planned build, in which the buses that
carry samples or bins are 32 x LANES = 128 bits wide. Section Framer gives the
ring rules for LANES = 2 as well.

Ports
=====

The core clock ``clk`` runs at 1.125 GHz (888 ps) and the fabric clock
``hclk`` at 400 MHz (2.5 ns). The two are asynchronous. An input budget is the
delay outside the block after the launching edge. An output budget is the time
that the receiver needs before the capturing edge. Both count from the mean
clock arrival at the block's registers. Within each bus, pins are ordered by
lane, so that lane j's pins lie nearest lane j's logic.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south
     - period 888 ps
   * - ``rst_n``
     - in
     - 1
     - none
     - south
     - asynchronous, synchronized by two ``clk`` flops
   * - ``hclk``
     - in
     - 1
     -
     - south
     - period 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - 1.125 ns in (timed as an AHB input)
   * - ``fe_valid``
     - in
     - 1
     - clk
     - west
     - 320 ps in
   * - ``fe_data``
     - in
     - 128
     - clk
     - west
     - 320 ps in
   * - ``xbi_valid``
     - in
     - 1
     - clk
     - west
     - 450 ps in
   * - ``xbi_data``
     - in
     - 128
     - clk
     - west
     - 450 ps in
   * - ``te_smp_valid``
     - out
     - 1
     - clk
     - north
     - 360 ps out
   * - ``te_smp_data``
     - out
     - 128
     - clk
     - north
     - 360 ps out
   * - ``te_smp_last``
     - out
     - 1
     - clk
     - north
     - 360 ps out
   * - ``te_smp_ready``
     - in
     - 1
     - clk
     - north
     - 360 ps in
   * - ``te_bin_valid``
     - in
     - 1
     - clk
     - north
     - 360 ps in
   * - ``te_bin_data``
     - in
     - 128
     - clk
     - north
     - 360 ps in
   * - ``te_bin_last``
     - in
     - 1
     - clk
     - north
     - 360 ps in
   * - ``te_bin_ready``
     - out
     - 1
     - clk
     - north
     - 360 ps out
   * - ``eq_valid``
     - out
     - 1
     - clk
     - east
     - 400 ps out
   * - ``eq_data``
     - out
     - 128
     - clk
     - east
     - 400 ps out
   * - ``eq_last``
     - out
     - 1
     - clk
     - east
     - 400 ps out
   * - ``eq_ready``
     - in
     - 1
     - clk
     - east
     - 400 ps in
   * - ``tc_valid``
     - in
     - 1
     - clk
     - east
     - 400 ps in
   * - ``tc_data``
     - in
     - 24
     - clk
     - east
     - 400 ps in
   * - ``xbo_valid``
     - out
     - 1
     - clk
     - east
     - 440 ps out
   * - ``xbo_data``
     - out
     - 128
     - clk
     - east
     - 440 ps out
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - south
     - 1.125 ns in
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - south
     - 1.125 ns in
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - south
     - 1.125 ns in
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - south
     - 1.125 ns in
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - south
     - 1.125 ns in
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - south
     - 1.125 ns in
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - south
     - 1.125 ns in
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - south
     - 1.125 ns out
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - south
     - 1.125 ns out
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - south
     - 1.125 ns out
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - held at 0 in func, 3 ns in shift
   * - ``scan_in``
     - in
     - 8
     - see Scan
     - south
     - 3 ns in, shift only
   * - ``scan_out``
     - out
     - 8
     - see Scan
     - south
     - 3 ns out, shift only

The AHB-Lite budgets are 45% of the fabric period, and the scan budgets 30% of
the 10 ns shift period. In scan shift, chains 0 to 6 run on ``clk`` and chain 7
on ``hclk``, both at 10 ns. The RTL ties ``scan_out`` low until the flow
stitches the chains. After stitching, each chain leaves through an AND with
``scan_en``, so ``scan_out`` stays low in functional mode.

Samples and bins
================

A sample or a bin is a 32-bit word ``{Q[15:0], I[15:0]}`` in two's complement,
with I in the low half. Lane j of a 128-bit beat is bits ``[32j+31:32j]``, and
lane 0 holds the earliest sample or the lowest bin of the beat.

- On ``fe_data``, lane j of a beat carries the sample after the one in lane
  j - 1, and consecutive beats continue the stream in order.
- On ``te_smp_data``, beat i of a block that starts at sample p carries sample
  p + 4i + j in lane j.
- On ``te_bin_data`` and ``eq_data``, beat m of a block carries bin k = 4m + j
  in lane j, in natural order from bin 0.
- ``xbi_data`` is passed through without being looked at.

Links
=====

Valid-only inputs
-----------------

``fe``, ``tc`` and ``xbi`` have no ready. The block registers ``fe_valid``,
``tc_valid`` and ``xbi_valid`` with their data at every rising ``clk`` edge
while the core is out of reset, and never holds a source back. Data is looked
at only with its valid. At full rate the front end sends three beats in four
cycles.

Valid/ready links
-----------------

``te_smp``, ``te_bin`` and ``eq`` transfer a beat at a rising ``clk`` edge where
valid and ready are both high.

- As a source (``te_smp``, ``eq``), the block never waits for ready before it
  raises valid. Once valid is high, valid, data and last stay unchanged until
  the beat is taken.
- ``te_smp_data``, ``te_smp_last``, ``eq_data``, ``eq_last`` and ``xbo_data``
  hold their last beat while their valid is low. ``te_smp_last`` and
  ``eq_last`` are cleared to 0 by a core reset. The data bits have no reset,
  so they are unknown after power-up until the first beat, and at the edge at
  which a core reset takes effect they can load a beat that was on its way and
  is never presented.
- A sink of ``te_smp`` or ``eq`` may wait for valid before it raises ready. A
  low ready counts against the block only while that link holds a beat.
- As a sink (``te_bin``), the block does not look at ``te_bin_valid`` to form
  ``te_bin_ready``. Ready can fall without a transfer, so the transform engine
  must hold ``te_bin_valid``, ``te_bin_data`` and ``te_bin_last`` until the beat
  is taken.

Stall
-----

When ``te_smp_ready`` is low while ``te_smp`` holds a beat, or ``eq_ready`` is
low while ``eq`` holds a beat, the registered stall (stall_q) is set for the
next cycle. A stall holds the block reader and the rotator pipeline, and
``te_bin_ready`` is low in a stalled cycle. The framer keeps writing during a stall, because the front end
cannot be held, and the crossing bus is never stalled. Each outgoing link has
room for the one beat that is already on its way when the stall begins, so no
beat is lost or repeated.

Blocks on te_smp
----------------

A block is 64 beats of four samples, with ``te_smp_last`` high on the 64th beat
and low on the others. When the ring holds the data, blocks follow each other
with no gap, so ``te_smp`` carries at most one block in 64 cycles. Consecutive
blocks overlap by 256 - hop samples, where the hop is 192, 191 or 193 (section
Input side).

Bins on te_bin and eq
---------------------

The transform engine returns 64 beats of bins for each block, in the order in
which it took the blocks. ``te_bin_ready`` is high exactly while the core is
out of reset, stall_q is 0, the delay FIFO holds a delay and the core is not
executing a table command. So no bin is taken in a stalled cycle, in reset,
or without a delay to pair with. The block counts the beats itself. On each
accepted ``te_bin`` beat, if ``te_bin_last`` differs from (beat count = 63),
the FRAMING_ERRORS counter counts one. The count is not changed by
``te_bin_last``, so a framing error never moves the block boundary.

``eq`` carries the rotated bins beat for beat, with ``eq_last`` high on beat 63
of each block by the block's own count.

Rules for the transform engine
------------------------------

- The engine must not make ``te_smp_ready`` wait for a bin to be taken. A stall
  on ``te_smp`` also stops ``te_bin``, so such an engine can deadlock.
- The engine must return the last bin of a block before it takes the samples of
  the fourth block after it. The block keeps the delays of four blocks, and
  block b + 4 does not start until the last bin of block b has been taken.
- The engine must reset this chain's blocks with ``rst_n``, for the core's
  whole reset interval (section Transform engine reset).

Input side
==========

These rules fix the ring, the block reader and the timing accumulator cycle by
cycle. Every rule applies at rising ``clk`` edges while the core is out of
reset, and "before the edge" means the register values during the preceding
cycle.

- w counts the samples written to the ring (4 for each written beat).
- p is the first sample of the block most recently started, and p_next the
  first sample of the next block, which is p plus the hop of the last step.
- w, p and p_next are 11-bit counters, read modulo 2,048, so w - p always lies
  in [0, 1024].
- enable is the core's copy of CTRL.ENABLE. The reader is busy after the edge
  that starts a block, up to and including the edge that issues the block's
  beat 63. enable_run is enable or busy.

Framer
------

- ``fe_valid`` and ``fe_data`` are registered at edge t.
- At edge t + 1 the registered beat is written if enable_run and
  w + 2 x LANES - p <= 1024 (w + 8 - p at LANES = 4), with w and p before
  edge t + 1. w then grows by LANES.
- If enable_run holds but the limit fails, the beat is dropped, w stays, and
  OVERFLOW_BEATS counts one.
- If enable_run is false, the beat is discarded and nothing counts it.
- A stall never holds a write.

Sample n (modulo 1,024) lies in lane n mod LANES of the ring, in beat
b = (n mod 1024) / LANES, word b / 2 and half b mod 2 (half 0 is bits [31:0] of
the 64-bit word). The limit keeps every write out of the word that holds sample
p. The ring depth and the start condition of 264 samples are the same at
LANES = 2.

Enable and discard
------------------

While enable is 0 and the reader is not busy, p and p_next are set to w at
every edge and input beats are discarded. The ring is therefore empty when
enable rises, and the first block starts once 264 new samples are in.

When enable falls during a block, the block is read to its end, and beats are
written with the limit until then. After the block's last read, input is
discarded, and the ring starts empty again when enable rises.

Block start
-----------

A block starts at the edge that issues the read of its beat 0. A block can
start at an edge where all of the following hold before the edge:

- stall_q is 0,
- the reader is not busy, which includes the edge right after the one that
  issued beat 63 of the previous block (so blocks follow with no gap),
- enable is 1,
- w - p_next >= 264, the block's 256 samples and 8 spare ones (one ring word
  in each lane),
- the delay FIFO holds fewer than four delays (a pop at the same edge does not
  count).

At that edge p takes p_next, the delay mu = A (before the edge) is pushed into
the delay FIFO, and the accumulator steps. The reader then issues one beat at
every edge where stall_q is 0 before the edge, beat 0 to beat 63.

Accumulator step
----------------

At each block start:

- S = A + D + (C << 8), as a 34-bit signed sum.
- A, the hop and p_next follow from S as in the table of section Timing
  accumulator, and p_next grows by the hop.
- SLIPS_INSERTED or SLIPS_DELETED counts one on a hop of 191 or 193.
- C is cleared, or takes the correction registered for this edge (below).

D is the core's copy of DRIFT. A drift change is used from the first step after
the edge at which the core takes it. A keeps its value when enable falls and
rises again. Only a core reset clears it.

Timing correction
-----------------

- ``tc_valid`` and ``tc_data`` are registered at edge t.
- At edge t + 1 the registered value is added into C, saturating at the 24-bit
  signed range.
- If edge t + 1 is a step, the step uses C as it was before the edge, and C
  then holds the new correction alone.

A correction sampled at edge t therefore joins the step at edge s when
t <= s - 2, and the step after that when t = s - 1. Corrections keep
collecting while enable is 0.

Timing accumulator
==================

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 46

   * - Quantity
     - Width
     - Unit
     - Notes
   * - A, accumulator
     - 32, signed
     - 2^-32 sample
     - range [-0.5, 0.5), reset 0
   * - D, drift rate (DRIFT)
     - 32, signed
     - 2^-32 sample a block
     - reset 0
   * - C, pending correction
     - 24, signed
     - 2^-24 sample
     - saturating sum of ``tc_data``, added as C << 8
   * - ``tc_data``
     - 24, signed
     - 2^-24 sample
     - one correction a beat
   * - mu, block delay
     - 32, signed
     - 2^-32 sample
     - A at the block's start

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - Sum S = A + D + (C << 8)
     - New A
     - Hop
     - Effect
   * - S >= 2^31 (+0.5 sample)
     - S - 2^32
     - 191
     - one sample inserted
   * - -2^31 <= S < 2^31
     - S
     - 192
     - none
   * - S < -2^31 (-0.5 sample)
     - S + 2^32
     - 193
     - one sample deleted

Delaying a block by mu samples means x[n - mu], so the interpolated start
p - mu stays continuous across a slip.

Rotator
=======

Each bin is paired with the delay at the head of the delay FIFO. The FIFO pops
at the edge where a block's beat 63 is taken on ``te_bin``.

- Bin k = 4m + j of beat m, lane j, has the signed index ks, which is k read as
  an 8-bit two's complement number (bin 128 has ks = -128).
- The phase index is the exact product, rounded once to nearest with ties up,
  modulo 1,024::

    phi = floor((ks * mu + 2^29) / 2^30) mod 1024

- The table address is ``phi[7:0]`` and the quadrant q is ``phi[9:8]``.
  Lane j of each beat is rotated with the table of lane j.
- A table word is ``{cos[31:16], sin[15:0]}``, 16-bit signed fractions in units
  of 2^-15. Entry i holds the cosine and sine of 2 pi i / 1024 for i from 0 to
  255. The rotator uses the words as loaded. Note that 1.0 has no code, so the
  largest value is 32,767.
- The quadrant fold is exact, with 17-bit signed results c' and s':

  ==  =======  =======
  q   c'       s'
  ==  =======  =======
  0   c        s
  1   -s       c
  2   -c       -s
  3   s        -c
  ==  =======  =======

- The outputs, with rne rounding to nearest with ties to even and sat16
  clamping to [-32768, 32767], are::

    re = sat16(rne((I * c' + Q * s') / 2^15))
    im = sat16(rne((Q * c' - I * s') / 2^15))

- The output word is ``{im, re}``, in the same format as the input.

This multiplies bin k by exp(-j 2 pi k mu / 256), with mu in samples.

Latency
=======

Without a stall, a bin taken on ``te_bin`` at edge t reaches the ``eq`` output
registers at edge t + 11 at the latest. Beat 0 of a block that starts at edge s
reaches the ``te_smp`` output registers at edge s + 8 at the latest. A stall
adds its cycles to both. The exact counts are in section Exact latencies.

Crossing bus
============

``xbi_valid`` and ``xbi_data`` are registered at the west edge and again at the
east edge, and drive ``xbo_valid`` and ``xbo_data``. A beat sampled at edge t
leaves at edge t + 1 on the east stage, so it is on ``xbo`` exactly two cycles
after it was on ``xbi``. The stall never holds the bus. Both valid bits are
reset with the core, and the data bits have no reset. The data stages load
only with a valid beat.

Control
=======

The slave is 32-bit AHB-Lite on ``hclk``. It takes a transfer when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high, so NONSEQ and SEQ
transfers are taken and IDLE and BUSY get a zero-wait OKAY. Only word accesses
(``ahb_hsize`` = 3'b010, ``ahb_haddr[1:0]`` = 0) are legal. Outside its own
data phases the slave drives ``ahb_hreadyout`` 1 and ``ahb_hresp`` OKAY.

Register map
------------

The map is that of release 1.4. Release 1.3 and earlier have the same map and
the same ID, but their STATUS bits 3 and 4 read 0 and their counters wrap at
2^32.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4644_5204
     - "FDR" in [31:8], LANES in [7:0] (0x4644_5202 at LANES = 2)
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE, other bits read 0
   * - 0x008
     - STATUS
     - RO
     - live
     - bit 0 CORE_RESET, bit 1 CORE_IDLE, bit 2 BUSY, bit 3
       COUNTER_SATURATED, bit 4 COUNTERS_SATURATE, other bits read 0
   * - 0x00C
     - DRIFT
     - RW
     - 0
     - drift rate D, signed, 2^-32 sample a block
   * - 0x010
     - TABLE_ADDR
     - RW
     - 0
     - [7:0] INDEX, [9:8] LANE, bit 16 ALL, other bits read 0
   * - 0x014
     - TABLE_DATA
     - RW
     - none
     - ``{cos, sin}`` at INDEX, see section Table access
   * - 0x020
     - SLIPS_INSERTED
     - RO
     - 0 (core)
     - steps with a hop of 191
   * - 0x024
     - SLIPS_DELETED
     - RO
     - 0 (core)
     - steps with a hop of 193
   * - 0x028
     - OVERFLOW_BEATS
     - RO
     - 0 (core)
     - input beats dropped at the ring limit
   * - 0x02C
     - FRAMING_ERRORS
     - RO
     - 0 (core)
     - accepted bins whose ``te_bin_last`` disagreed with the count

Every other offset is unmapped.

The four counters are 32 bits wide and saturate at 0xFFFF_FFFF. An event at a
saturated counter changes nothing, and the other counters keep counting. Only
a core reset clears them. Each counts one edge after its event. A step at edge
s shows in the slip counters after edge s + 1. A beat dropped at edge t, or a
bin taken at edge t with the wrong ``te_bin_last``, shows after edge t + 1.

A read returns a snapshot that the core takes at the edge at which it answers
the read. The snapshot holds the value before that edge, so an increment at
the same edge shows only in the next read. A read answered at the edge at
which a counter reaches 0xFFFF_FFFF therefore returns 0xFFFF_FFFE, and every
later read returns 0xFFFF_FFFF until a core reset.

In release 1.3 and earlier the counters wrap from 0xFFFF_FFFF to 0, so a
count read there is the number of events modulo 2^32. Such a part reads 0 in
STATUS bit 4, and software that finds bit 4 at 0 must allow for the wrap.

STATUS bits 0 to 2 take the path of bit 3 in section Counter saturation in
STATUS. Each comes from a ``clk`` register in the core (core_in_reset,
core_idle_flag, and the restart flag that BUSY includes beside its fabric
terms) and passes a two-flop ``hclk`` synchronizer with no reset, so a STATUS
read whose data phase ends at ``hclk`` edge e returns what the first flop
sampled at edge e - 2. core_in_reset is 1 after every ``clk`` edge at which the
core is reset, and core_idle_flag follows the idle condition within two
``clk`` edges. Bit 4 is a constant.

- CORE_RESET is 1 while the core is in reset. A core reset of a few ``clk``
  cycles can be too short to show here.
- CORE_IDLE is 1 when the core is out of reset, its enable is 0 and the delay
  FIFO, R1 to R9 and the ``eq`` link stage are empty.
- BUSY is 1 while the channel into the core is not idle, while the
  synchronized acknowledge is 1, while a configuration waits to be sent (after
  a CTRL or DRIFT write or a fabric reset), and while the synchronized restart
  flag is 1 (after a core reset). The channel is not idle while a request is
  out and during the 16-cycle hold of section Fabric reset.
- COUNTER_SATURATED is 1 while any of the four counters is at 0xFFFF_FFFF.
  It rises after the event that takes a counter there, stays at 1 through
  further events, and falls only when a core reset clears the counters
  (section Counter saturation in STATUS).
- COUNTERS_SATURATE reads 1 in every STATUS read from release 1.4 on, also
  while the core is in reset, and tells software that the counters saturate.
  Release 1.3 and earlier read 0 here. Without this bit, a release 1.3 part
  whose counter has wrapped to 5 reads exactly as a release 1.4 part after
  five events.

Counter saturation in STATUS
----------------------------

COUNTER_SATURATED comes from a register of its own in the core,
counters_saturated, the OR of the four counters' saturated flags. It crosses to ``hclk`` through a two-flop synchronizer with no reset,
as the other STATUS bits do. When the event that takes a counter to
0xFFFF_FFFF is at ``clk`` edge t, counted as in section Register map, the path
is:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - What changes
   * - ``clk`` t
     - the event's increment register (the step's slip flag, the overflow
       pulse or the framing error flag)
   * - ``clk`` t + 1
     - the counter, now 0xFFFF_FFFF, and its saturated flag
   * - ``clk`` t + 2
     - counters_saturated
   * - ``hclk`` h
     - first flop of the synchronizer
   * - ``hclk`` h + 1
     - second flop, which drives STATUS bit 3
   * - ``hclk`` h + 2
     - end of the data phase of the first STATUS read that returns bit 3 at 1

Edge h is the first rising ``hclk`` edge after ``clk`` edge t + 2 if the new
value reaches the first flop in time for it, and otherwise the next one. A
STATUS read whose data phase ends at the fourth rising ``hclk`` edge after
``clk`` edge t + 2, or later, therefore returns bit 3 at 1. One that ends at
the third may still return 0, and one that ends earlier returns the old
value. At the functional periods that is at most 2 x 888 ps + 4 x 2.5 ns,
about 11.8 ns, after edge t.

A STATUS read that follows a counter read which returned 0xFFFF_FFFF always
returns bit 3 at 1. That snapshot is taken at edge t + 2 or later, and the
answer crosses its own synchronizer and needs two more ``hclk`` edges to
reach the bus.

Bit 3 falls by the same path. A core reset clears the counters at the first
edge at which it takes effect (edge 2 of section Core reset), and
counters_saturated falls at the next ``clk`` edge, which takes the place of
edge t + 2 above. Bit 3 therefore falls one ``clk`` edge after CORE_RESET
rises in the core, and a STATUS read can show both at 1. A core reset too
short to show in CORE_RESET still clears bit 3. After power-up, bit 3 is
defined once the first core reset has cleared the counters and this path has
passed.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - ID, CTRL, STATUS, DRIFT, TABLE_ADDR, read or write
     - OKAY with zero wait states
   * - write to ID, STATUS or a counter
     - OKAY with zero wait states, data ignored
   * - TABLE_DATA read or write, counter read
     - wait states until the core answers, then OKAY or ERROR
   * - TABLE_DATA access or counter read that starts while STATUS.CORE_RESET
       is 1
     - ERROR with no wait states
   * - TABLE_DATA access or counter read that is next to be sent while
       STATUS.CORE_RESET is 1, or waits for its answer when STATUS.CORE_RESET
       rises
     - wait states, then ERROR
   * - size other than a word, or ``ahb_haddr[1:0]`` not 0
     - ERROR with no wait states
   * - unmapped offset
     - ERROR with no wait states

ERROR is the usual two-cycle response: ``ahb_hreadyout`` = 0 with
``ahb_hresp`` = 1, then ``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1. Wait
states have ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 0. ``ahb_hrdata`` is 0
in every cycle except the one that ends a read with OKAY, which carries the
read data. A read in the transfer right after a write returns the
written value.

The number of wait states of a core access is not fixed. It depends on the
phase of the two clocks, on a configuration that has to go first, on the
acknowledge of the previous access, and after a fabric reset on the hold
described in section Fabric reset. The core executes any command within 8
``clk`` cycles once it sees the request. The control unit testbench, at the
functional periods and over a range of clock phases, gives these counts, except
the 7 of a table write right after another table access: there the wait for
the previous acknowledge to fall depends on the phase, as for the read, and
the bench's phases give only 6.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Wait states
   * - TABLE_DATA read
     - 6
   * - TABLE_DATA write
     - 5
   * - counter read, alone or right after another
     - 5 to 7
   * - TABLE_DATA read right after another table access
     - 7 to 8
   * - TABLE_DATA write right after another table access
     - 6 to 7
   * - first TABLE_DATA access after ``hresetn`` rises
     - up to 29

Table access
------------

- A TABLE_DATA write stores ``ahb_hwdata`` at INDEX in the table of lane LANE,
  or of every lane when ALL is 1. The fabric takes ``ahb_hwdata`` when it
  sends the command, which can be several cycles into the data phase. This
  relies on AHB-Lite keeping HWDATA stable through wait states.
- A TABLE_DATA read returns the word at INDEX in the table of lane LANE. ALL
  has no effect on reads.
- INDEX grows by 1, modulo 256, after each TABLE_DATA access that ends OKAY.
  It stays after an ERROR.
- A table access is executed only while the core is idle, which means enable
  0 and the delay FIFO, R1 to R9 and the ``eq`` link stage empty. The core
  judges this when it executes the command. Any other table access ends in
  ERROR and changes no table.
- At LANES = 2, a TABLE_DATA read, or a write with ALL at 0, to LANE 2 or 3
  ends in ERROR. A write with ALL at 1 goes to both lanes.
- While the core executes a table command, ``te_bin_ready`` is low. A
  refused command leaves it as it is.
- The tables have no reset. They keep their contents through both resets and
  must be loaded after power-up before the block is enabled.

A table load is therefore: clear CTRL.ENABLE, read STATUS until BUSY is 0 and
CORE_IDLE is 1, write TABLE_ADDR, and write 256 words to TABLE_DATA (with ALL
set, one pass loads all four lanes). CORE_IDLE rises only once the transform
engine has returned the bins of every block already sent.

Configuration and commands
--------------------------

Configuration and core accesses share one four-phase request and acknowledge
channel into the core. The fabric raises req with the command registers set,
the core executes the command, writes its answer register and raises ack, the
fabric takes the answer and drops req, and the core drops ack once it sees req
low. The fabric raises the next req only once its synchronized ack reads 0.
Seen from the bus the channel behaves as follows.

- A CTRL or DRIFT write changes the register at the end of its data phase, and
  a STATUS read in the transfer right after it returns BUSY = 1.
- The fabric then sends one configuration that carries CTRL.ENABLE and DRIFT
  as they are when it is sent. A write that lands while one is in flight
  causes one more after it. Two back-to-back writes can therefore reach the
  core as two configurations, and the last one always matches the registers.
- The core uses ENABLE from the edge after it executes the configuration, and
  DRIFT from the first step after that edge. On an idle channel the core
  executes it 6 to 7 ``clk`` edges after the ``hclk`` edge that ends the CTRL
  or DRIFT write (control unit testbench). The count is not fixed, because
  the channel crosses two synchronizers.
- A configuration that waits is always sent before a table or counter command.
  A table write that follows a write of CTRL.ENABLE = 1 therefore ends in
  ERROR.
- When a STATUS read returns BUSY = 0, every CTRL and DRIFT write that ended
  before it has taken effect in the core.

The channel keeps its pairing of requests and answers across a reset of
either side.

- The core's ack has no reset. A core reset that cleared ack while req is
  still high would make the core answer the same request twice, and rewrite
  the answer while the fabric takes it.
- Nothing is sent while STATUS.CORE_RESET is 1. A core access that is next to
  be sent then ends in ERROR. One that waits behind the 16-cycle hold or a
  configuration is judged only when its turn comes, so it runs normally if
  the core has left reset by then.
- While the fabric waits for an answer and sees STATUS.CORE_RESET, it ends the
  access with ERROR, drops req and repeats the 16-cycle hold of section Fabric
  reset before its next request.
- After a core reset, the fabric replays CTRL and DRIFT first. An access that
  is queued behind the replay is sent after it and runs normally, and a
  counter read then returns the counts since the reset.
- A request that a fabric reset withdraws is dropped by the core if the core
  has not decoded it yet. A command that the core has decoded is executed.

Throughput and the ring bound
=============================

``te_smp`` carries at most one block in 64 cycles, which is exactly the full
input rate of 192 new samples a block. The ring's slack of 560 samples
(derived in the specification, section Throughput and ring slack) absorbs
what the link cannot take at once.

- Every cycle in which the reader is held leaves 3 more samples in the ring at
  full rate, because the front end goes on. The reader is held by a stall, and
  also while it waits for room in the delay FIFO.
- Every inserted sample (hop 191) leaves one more, and every deleted sample
  (hop 193) takes one back.

The reader takes at most (1 - s) / 64 blocks a cycle, where s is the fraction
of cycles in which it is held, and each block moves the ring on by 192 - i samples on
average, where i is the number of insertions less deletions per block. The
sustained input must therefore stay within

::

    3 x (1 - s) x (192 - i) / 192 samples a cycle

Any excess ends up as beats dropped at the limit, and OVERFLOW_BEATS counts
them. At full input rate no link rate is left to win samples back, so
sustained insertions overflow the ring (a 100 ppm offset fills the slack in
about 1.7 ms).

Resets
======

Core reset
----------

``rst_n`` is asynchronous and active low. It passes a two-flop synchronizer,
so the core enters reset two ``clk`` edges after ``rst_n`` falls and leaves it
two edges after it rises. ``rst_n`` must be low for at least two rising
``clk`` edges.

- Entry: if ``rst_n`` falls before edge 0, the core's registers are reset at
  every edge from edge 2 on. Beats on ``fe``, ``tc`` and ``te_bin`` at edges
  0 and 1, and the ``xbi`` beat of edge 1, are taken as usual and are then lost
  with the reset. The ``xbi`` beat of edge 0 still leaves on ``xbo`` after
  edge 1.
  ``te_bin_ready`` is low after edge 1, so no bin is taken at edge 2 or
  later. ``te_smp_valid``, ``eq_valid`` and ``xbo_valid`` are low after edge
  2, so a sink can still take a beat at edge 2.
- Exit: if ``rst_n`` rises before edge 0, the registers are still reset at
  edges 0 and 1. The first ``fe``, ``tc`` and ``xbi`` beats that the block
  registers are those sampled at edge 2, the third rising edge after
  ``rst_n`` rises.

With the shortest pulse, ``rst_n`` is low at edges 0 and 1 and high again at
edge 2, and the core is in reset at edges 2 and 3. The ``te_smp`` beat that
can still be taken at edge 2 is then taken after ``rst_n`` has risen (section
Transform engine reset).

A reset of the core alone clears the core's copies of CTRL.ENABLE and DRIFT,
the accumulator, the pending correction, the ring pointers, the delay FIFO, the
stall, every pipeline valid, both link stages, the crossing-bus valids, the
four counters (and so STATUS.COUNTER_SATURATED) and the core side of the
control channel except its ack. It sets the core's restart flag. The tables
and the fabric registers are not touched.

- While the core is in reset, ``te_bin_ready``, ``te_smp_valid``, ``eq_valid``
  and ``xbo_valid`` are 0 and beats on ``fe``, ``tc`` and ``xbi`` are ignored.
- The restart flag makes the fabric send CTRL and DRIFT again before any other
  command, so the core resumes with the programmed configuration. Until then
  its enable is 0 and input is discarded. The accumulator starts from 0 and
  the ring from empty.
- ``te_smp`` carries no beat, and ``te_bin_ready`` stays low, until the first
  block after the reset has started.
- The restart flag stays set until the core executes a configuration, so the
  fabric sees even a reset that is too short to show in STATUS.CORE_RESET.

Fabric reset
------------

``hresetn`` is active low and released synchronously to ``hclk``. The slave
uses it directly as a synchronous reset. While it is low, ``ahb_hreadyout`` is
1, ``ahb_hresp`` is OKAY and no transfer is taken. A transfer whose address
phase is in the first ``hclk`` cycle after ``hresetn`` rises is taken.
``hresetn`` must be low for at least one rising ``hclk`` edge.

A reset of the fabric alone clears CTRL, DRIFT and TABLE_ADDR to 0, the
slave's state and the request side of the control channel, and marks the
configuration as waiting. The ack synchronizer and the STATUS synchronizers
are not reset.

- Plain registers answer with zero wait states from the first cycle.
- Before it raises a request, the fabric holds the request low for 16 ``hclk``
  cycles after ``hresetn`` rises and then waits until the synchronized
  acknowledge reads 0. A core access in this time gets wait states.
- The first request is a configuration with CTRL and DRIFT as they are when
  it is sent. Unless software has written them since the reset, that is
  ENABLE = 0 and DRIFT = 0, so the core finishes the block in progress and
  then stops, as for a CTRL write.
- A command that the reset interrupts is executed by the core if the core
  has decoded it, and dropped otherwise (section Configuration and commands).
  A TABLE_DATA write cut off this way may or may not have been written.
- Counters, the accumulator and the tables in the core are kept.

Transform engine reset
----------------------

The transform engine must reset this chain's blocks with this block's
``rst_n``, because bins of blocks sent before a core reset can never be
paired with a delay. ``rst_n`` of this block clears only this chain's blocks
in the shared engine. A reset of the whole engine must also reset the
resampler blocks of both chains.

Because ``rst_n`` reaches the core through two flops, the engine must treat
this chain's blocks as reset for the block's own reset interval, not only
while ``rst_n`` is low. Otherwise a short pulse makes it frame the next block
wrongly.

- When ``rst_n`` is asserted, the engine drops every block of this chain that
  it holds, including one that is partly received.
- Every ``te_smp`` beat taken after that, up to and including edge 2 of
  section Core reset, belongs to a dropped block. With a two-edge pulse the
  beat at edge 2 is taken after ``rst_n`` has risen again.
- The engine takes no ``te_smp`` beat as part of a new block until
  ``te_smp_valid`` rises after the core has left reset. The block holds
  ``te_smp_valid`` low from edge 2 through the whole reset and until the
  first block after it starts, so the next beat that it presents is beat 0 of
  that block.
- A bin of a dropped block must be withdrawn from ``te_bin`` by the time the
  core leaves reset. ``te_bin_ready`` is low until the first block after the
  reset has started, and can rise before the engine sees that block's first
  beat.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests
     - Outcome
   * - Table port of each lane
     - AHB table access and ``te_bin`` bins
     - Table accesses run only when the core is idle, else ERROR. ``te_bin_ready``
       is low while the core executes a table command, so they never meet.
   * - Ring word, wrap side
     - Framer write and reader read
     - The limit w + 8 - p <= 1024 keeps every write out of the word that holds
       sample p. At its closest, the write is in the word just before it.
   * - Ring word, block tail
     - Framer write and read of beat 63
     - Because of the start condition w - p_next >= 264, a write while the
       block is read lands at least 9 samples past the block's last sample,
       so never in the word that beat 63 reads. At their closest (no input
       after the start and p mod 8 in 1 to 4), the write is in the next word.
   * - Control channel
     - Configuration and a queued table or counter command
     - The configuration goes first.
   * - Control channel
     - Command pending while the core enters reset
     - If the fabric sees the core's answer first, the access ends with it,
       because the ack and the answer register have no reset. If it sees
       STATUS.CORE_RESET first, the access ends in ERROR. If the reset is too
       short to show in STATUS, the core answers the request after the reset,
       with ERROR for anything but a configuration because the restart flag
       is set. The core gives no answer at the edge where its reset takes
       effect, so a write that ends OKAY has always been stored. A table write
       can have been done although its access ends in ERROR.
   * - Control channel
     - Fabric reset during a command
     - The access is cut off by the reset. The next request waits for the
       16-cycle hold and for the synchronized acknowledge at 0, so it is never
       paired with the old acknowledge.
   * - Accumulator
     - ``tc`` beat and step at one edge
     - The beat joins the next step.
   * - Accumulator
     - Configuration taken by the core and step at one edge
     - The step uses the old DRIFT.
   * - Delay FIFO
     - Push (block start) and pop (beat 63 taken) at one edge
     - Both happen. The start condition uses the count before the edge, so a
       full FIFO does not start a block at the edge of its pop.
   * - Counters
     - Increment and snapshot at one edge
     - The snapshot takes the value before the edge, and the increment shows
       in the next read. Each increment itself comes one edge after its event
       (section Register map).
   * - Reader
     - CTRL.ENABLE cleared during a block
     - The block is read to its end and its bins are rotated. Input is then
       discarded, and the ring restarts empty when enable rises.
   * - Reader and framer
     - Block start and write at one edge
     - The write is judged with p before the edge.

Exact latencies
===============

The bounds in section Latency hold for every build. The exact counts without
stall are those of the RTL, and the testbench's runs show the same maximum.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - From, to
     - Bound
     - RTL
   * - block start (read of beat 0) at edge s, ``te_smp_valid`` with beat 0
     - s + 8
     - high after edge s + 2, first handshake at edge s + 3
   * - bin taken on ``te_bin`` at edge t, ``eq_valid`` with its result
     - t + 11
     - high after edge t + 9 (R1 at t, R9 at t + 8), first handshake at
       edge t + 10
