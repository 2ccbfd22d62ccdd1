Penola-DSC interface
====================

Penola-DSC has ``LANES`` identical lanes (8 in this implementation) and a
shared APB register slave. This document gives what is seen at the ports and
registers, in enough detail to verify the block from it. Lane ``n`` uses bits
``[16n+15:16n]`` of every 16-bit-per-lane bus, bits ``[32n+31:32n]`` of every
32-bit-per-lane bus and bit ``n`` of every one-bit-per-lane bus.

Two revisions share these ports. Revision B, the final RTL drop, adds a delay
acceleration and a phase offset to every lane (see `Second-order model
(revision B)`_ and `Phase offset (revision B)`_). Everything else is the same
in both, and the text says where they differ.

Ports
-----

Widths are given for one lane where the port is per lane.

========================  =====  =========  =====  ============================================
Port                      Dir    Width      Clock  Function
========================  =====  =========  =====  ============================================
``clk``                   in     1                 core clock, 128 MHz
``rst_n``                 in     1          async  reset of the ``clk`` domain, active low
``pclk``                  in     1                 APB clock, 50 MHz, asynchronous to ``clk``
``presetn``               in     1          async  reset of the ``pclk`` domain, active low
``sample_data``           in     16 / lane  clk    two 8-bit samples, earlier one in ``[7:0]``
``sample_valid``          in     1 / lane   clk    ``sample_data`` carries a beat
``frame_data``            out    16 / lane  clk    two 8-bit samples, earlier one in ``[7:0]``
``frame_valid``           out    1 / lane   clk    ``frame_data`` carries a beat
``frame_start``           out    1 / lane   clk    first beat of a frame
``frame_replay``          out    1 / lane   clk    the frame is a replay, held for the whole frame
``spectrum_data``         in     32 / lane  clk    one channel, real part ``[15:0]``, imaginary ``[31:16]``
``spectrum_valid``        in     1 / lane   clk    ``spectrum_data`` carries a channel
``spectrum_first``        in     1 / lane   clk    channel 0 of a spectrum
``spectrum_replay``       in     1 / lane   clk    the spectrum belongs to a replay frame
``rotated_data``          out    32 / lane  clk    rotated channel, real ``[15:0]``, imaginary ``[31:16]``
``rotated_valid``         out    1 / lane   clk    ``rotated_data`` carries a channel
``rotated_first``         out    1 / lane   clk    channel 0 of a rotated spectrum
``epoch``                 in     1          clk    epoch strobe
``apb_addr``              in     16         pclk   byte address
``apb_sel``               in     1          pclk   APB select
``apb_enable``            in     1          pclk   APB enable (access phase)
``apb_write``             in     1          pclk   1 for a write
``apb_wdata``             in     32         pclk   write data
``apb_rdata``             out    32         pclk   read data, valid with ``apb_ready``
``apb_ready``             out    1          pclk   transfer ends in this cycle
``apb_slverr``            out    1          pclk   the ending transfer failed
``scan_en``               in     1                 scan shift enable, 0 in functional mode
``test_mode``             in     1                 test mode, 0 in functional mode
``scan_in``               in     16                scan chain inputs
``scan_out``              out    16                scan chain outputs
========================  =====  =========  =====  ============================================

All data and control signals are sampled on the rising edge of their clock.
Every output is driven from a register. Samples are unsigned 8-bit codes,
spectrum parts are signed two's complement.

Sample stream
-------------

Each beat with ``sample_valid`` high carries two samples. Counting from the
first beat that the lane accepts after ``rst_n``, beat ``b`` carries sample
``2b`` in ``sample_data[7:0]`` and sample ``2b+1`` in ``sample_data[15:8]``.
The sample-capture block delivers 224 MSps, so ``sample_valid`` is high in at
most 7 cycles of any 8 consecutive cycles. The block relies on that bound. All
lanes receive ``sample_valid`` in the same cycles, and the frame timer counts
input frames from lane 0.

Input frame ``j`` is the samples ``512j`` to ``512j+511``.

Frames
------

Time is divided into slots of 256 cycles that are common to every lane. In
each slot a lane sends one frame or nothing. A frame is 256 beats in 256
consecutive cycles, with ``frame_valid`` high in all of them and
``frame_start`` high on the first. Every ``frame_start`` of every lane
therefore falls on the same cycle modulo 256.

Frames are numbered by frame index ``k``, starting at 0 after ``rst_n``. With
integer delay ``D(k)`` the normal frame ``k`` holds the samples
``s0 = 512k - D(k)`` to ``s0 + 511``, and beat ``i`` of it carries sample
``s0 + 2i`` in ``frame_data[7:0]`` and ``s0 + 2i + 1`` in
``frame_data[15:8]``. Samples with a negative number were never received and
their values are not specified.

A frame may be sent only when all its samples have been received. Frame
``k`` is never sent in a slot that starts less than 8 cycles after the beat
carrying sample ``512k - D(k) + 511``. Unless replays or earlier frames are
still waiting, it is sent no later than the first slot that starts 40 cycles
after that beat. Both bounds count the cycles between the ``clk`` edges that
sample the beat and ``frame_start``. Replays go first, and normal frames are
sent in order of frame index, with no index skipped.

The first three frames after ``rst_n`` (indices 0, 1 and 2) are normal frames
with ``frame_replay`` set, because the filterbank's window still holds frames
from before the reset.

Delay model
-----------

Each lane computes a delay ``M(k)`` in samples for every frame index. The
delay is an unsigned fixed-point number with 10 integer and 22 fractional
bits (UQ10.22, 1.0 is ``0x0040_0000``), the rate a signed one with the same
scaling (SQ10.22, samples per frame). In revision A, the active delay and
rate are 0 after ``rst_n``, and for every later index

* ``M(k) = P_delay`` and the active rate becomes ``P_rate`` if ``k`` is the
  switch index of a pending epoch, where ``P`` is that epoch's pending set,
* otherwise ``M(k) = M(k-1) + rate``, saturated to the range 0.0 to 512.0.

Saturation sets a status bit. A pending delay above 512.0 is taken as 512.0
and sets the bit for saturation at 512.
The model advances once per frame index, so replays and empty slots never
move it, and every lane holds the same delay for the same index when given
the same registers.

The integer delay of frame ``k``, written ``D(k)`` or ``D_used(k)``, is normally
``floor(M(k))``. When that differs from ``D(k-1)``, the integer delay actually
used for the previous index, the lane takes a delay step, described in `Delay
steps and replay`_.

Second-order model (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B the rate changes by an acceleration ``A`` at every frame index,
and the model keeps 32 more fraction bits and a wider range than the registers:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Quantity
     - Format
     - Range
   * - ``D``, SHADOW_DELAY
     - UQ10.22, 32 bits
     - 0.0 to 1,024 - 2^-22 samples
   * - ``R``, SHADOW_RATE
     - SQ10.22, 32 bits
     - -512.0 to 512 - 2^-22 samples per frame
   * - ``A``, ACCEL
     - signed 32 bits in units of 2^-54 (SQ-22.54)
     - -2^-23 to 2^-23 - 2^-54 samples per frame per frame (about 1.19e-7)
   * - ``P``, PHASE_OFFSET
     - unsigned 32 bits, UQ0.32 of a turn
     - 0 to 1 - 2^-32 turn
   * - rate
     - SQ10.54, 64 bits
     - -512.0 to 512 - 2^-54 samples per frame
   * - ``M``, model delay
     - SQ12.54, 66 bits
     - -2,048.0 to 2,048 - 2^-54 samples

After ``rst_n`` the model delay, the rate, ``A`` and ``P`` are 0. At the switch
index ``k0`` of an epoch the lane loads its pending set:

* ``M(k0) = D``, zero-extended, with the 32 added fraction bits 0,
* ``rate(k0) = R``, sign-extended, with the 32 added fraction bits 0,
* ``A`` and ``P`` become active.

At every later index ``k`` both sums are formed from the values of index
``k-1``:

* ``M(k) = M(k-1) + rate(k-1)``,
* ``rate(k) = rate(k-1) + A``.

Each sum saturates to its own range and never wraps. A sum that is clamped
sets STATUS bit 7 (model delay) or bit 6 (rate) at the index where it is
clamped. While neither saturates,

``M(k0 + n) = D + nR + A n(n-1)/2``.

The model is never clamped at 0.0 or 512.0. The delay path reads ``M(k)``
clamped to 0.0 to 512.0 and truncated to UQ10.22, and sets STATUS bit 0 when
``M(k) < 0`` and bit 1 when ``M(k) > 512.0``. Wherever this document uses
``M(k)`` for the integer delay, the steps, the slope and ACTIVE_DELAY,
revision B means that clamped value. As in revision A, only normal frame
indices advance the model.

With ACCEL at 0, revision B gives the delays of revision A with one
exception. A pending delay above 512.0 is kept in the model, so the read stays
at 512.0 until ``M(k)`` falls below it. With ``D = 600.0`` and ``R = -1.0``,
revision A reads 511.0 at ``k0 + 1``, and revision B reads 512.0 up to
``k0 + 88`` and 511.0 at ``k0 + 89``.

As an example, take ``D = 100.0``, ``R = 2^-10`` (SHADOW_RATE
``0x0000_1000``) and ACCEL ``0x4000_0000``, which is 2^-24 sample per frame
per frame. ACCEL adds into the low half of the rate, and the read gains its
first extra LSB at ``n = 4``, where ``A n(n-1)/2 = 6 x 2^-24`` passes 2^-22.

=======  =========================  ======================  ================
``n``    rate (SQ10.54)             ``M`` (samples)         ACTIVE_DELAY
=======  =========================  ======================  ================
0        ``0x0000_1000_0000_0000``  100.0                   ``0x1900_0000``
1        ``0x0000_1000_4000_0000``  100.000 976 562 5       ``0x1900_1000``
2        ``0x0000_1000_8000_0000``  100.001 953 184 6       ``0x1900_2000``
3        ``0x0000_1000_C000_0000``  100.002 929 866 3       ``0x1900_3000``
4        ``0x0000_1001_0000_0000``  100.003 906 607 6       ``0x1900_4001``
4,096    ``0x0000_1400_0000_0000``  104.499 877 929 7       ``0x1A1F_FE00``
=======  =========================  ======================  ================

At ``n = 4,096`` (about 9.4 ms) the closed form gives ``100 + 4 +
4,096 x 4,095 x 2^-25 = 104.499 877 929 7``, and the rate has grown by 2^-12.

A model that dips below 0 comes back exactly as the polynomial does. With
``D = 0.0``, ``R = -2^-11`` (``0xFFFF_F800``) and ACCEL ``0x4000_0000``,
``M(k0 + n) = n (n - 16,385) x 2^-25``:

=======  ===============  =====================  ===============  ============
``n``    rate             ``M`` (samples)        read             STATUS set
=======  ===============  =====================  ===============  ============
0        -2^-11           0.0                    0.0
1        -2^-11 + 2^-24   -2^-11                 0.0              bit 0
8,192    0                -2.000 244             0.0              bit 0
16,384   2^-11            -2^-11                 0.0              bit 0
16,385   2^-11 + 2^-24    0.0                    0.0
16,386   2^-11 + 2^-23    16,386 x 2^-25         ``0x0000_0800``
=======  ===============  =====================  ===============  ============

The model stays far from -2,048, so bit 7 is never set, and the read is
above 0 from ``n = 16,386`` on, where the polynomial is.

The accumulators saturate only far outside normal use, since the largest
ACCEL needs 2^32 frames (about 2.7 hours) to take the rate from 0 to its
limit. The next example therefore starts at the limits, with ``D = 0.0`` and
SHADOW_RATE and ACCEL both ``0x7FFF_FFFF``:

=======  =========================  ===========================  ================  ============
``n``    rate                       ``M``                        ACTIVE_DELAY      STATUS set
=======  =========================  ===========================  ================  ============
0        ``0x7FFF_FFFF_0000_0000``  ``0x0_0000_0000_0000_0000``  ``0x0000_0000``
1        ``0x7FFF_FFFF_7FFF_FFFF``  ``0x0_7FFF_FFFF_0000_0000``  ``0x7FFF_FFFF``
2        ``0x7FFF_FFFF_FFFF_FFFE``  ``0x0_FFFF_FFFE_7FFF_FFFF``  ``0x8000_0000``    bit 1
3        ``0x7FFF_FFFF_FFFF_FFFF``  ``0x1_7FFF_FFFE_7FFF_FFFD``  ``0x8000_0000``    bit 6
4        ``0x7FFF_FFFF_FFFF_FFFF``  ``0x1_FFFF_FFFE_7FFF_FFFC``  ``0x8000_0000``
5        ``0x7FFF_FFFF_FFFF_FFFF``  ``0x1_FFFF_FFFF_FFFF_FFFF``  ``0x8000_0000``    bit 7
=======  =========================  ===========================  ================  ============

At the low end, ``D = 512.0`` with SHADOW_RATE ``0x8000_0000`` (-512.0) and
ACCEL ``0xFFFF_FFFF`` clamps the rate at ``n = 1`` and the model at ``n = 6``,
since ``M(5) = -2,048.0`` still fits.

Delay steps and replay
----------------------

At a step to ``D' = floor(M(k))``, the lane first sends frames ``k-3``,
``k-2`` and ``k-1`` again at ``D'`` with ``frame_replay`` high, and then
frame ``k`` at ``D'``. A replay frame holds the samples that a normal frame
of its index would hold at ``D'``. No filterbank window then straddles the
step.

A step is taken only if the three replay frames are still wholly in the
delay buffer when they are read. The buffer holds 4,096 samples. The
decision is made at cycle 64 of the slot in which frame ``k-1`` is sent. The
lane compares its history need ``W - (512(k-3) - D')`` with 3,584, where
``W`` is the number of samples received before that cycle. If the need is larger, the step is deferred: frame
``k`` is sent at ``D(k-1)`` with ``frame_replay`` low, the defer counter
increments, and the lane tries again at each later index. The bench accepts
either outcome when the need lies within 64 samples of 3,584.

Steps are expected at most once every 24 frames. The replays then fit into
the spare slots, since each normal frame arrives every 292.6 cycles on
average against a 256-cycle slot. A lane that has taken a step lags the
lanes that have not by up to 8 frames until the spare slots have caught it
up.

Epoch
-----

An epoch event is a cycle in which ``epoch`` is 1 after a cycle in which it
was 0. At the event every lane copies its shadow registers into its pending
set (delay and rate, and in revision B ACCEL and PHASE_OFFSET with them), and
the frame timer names the switch index, which is the
input frame index then arriving plus 3. The input frame then arriving is the
one that holds lane 0's next beat, ``floor(n / 256)`` when ``n`` beats were
received before the edge that samples the event. Each lane loads the pending
set at that index, in whatever slot the index is computed. A later epoch
replaces a pending set that has not been reached yet. Epochs must be at least
16 input frames apart, so that their switch indices are 16 apart.

``rst_n`` clears the epoch register, so ``epoch`` held high through ``rst_n``
makes an event just after the release, which copies the shadow registers'
reset values into the pending set.

An APB write to a shadow register and an epoch event that meet in the same
cycles may be taken in either order. Each 32-bit word is copied whole, either
before or after the write.

Spectra and rotation
--------------------

The filterbank returns one spectrum of 256 channels for every frame sent,
replays included, in the order sent, each starting after the last beat of its
frame, with its last channel within 1,536 cycles of the end of the frame. A
spectrum's channels come in order 0 to 255 on beats with ``spectrum_valid``
high, which need not be consecutive. ``spectrum_first`` is high on channel 0.
``spectrum_replay`` is the ``frame_replay`` of the frame, held for the whole
spectrum, and the lane takes it from channel 0.

For every frame it sends, replays included, the lane queues a phase slope
(up to 8 are outstanding). A push into a full queue is lost and sets the
overflow status bit. The slope is the residual delay

``r(k) = M(k) - D_used(k)``

where ``D_used(k)`` is the integer delay actually used for the frame,
deferral included, so ``r`` can exceed one sample. The slope in units of
1/1024 turn per channel, with 22 fractional bits, is
``slope = (2 * r) mod 1024`` held as a 32-bit number (UQ10.22). Each
``spectrum_first`` pops one slope. If the queue is empty the whole spectrum
is dropped and the drop counter increments. Channels that arrive before the
first ``spectrum_first`` after ``rst_n`` are dropped too, without a count or
status bit.

Channel ``c`` of a spectrum gets the phase ``acc(c) = (P + c * slope) mod
2^32`` and the table index ``p = acc[31:22]`` (10 bits, truncated). ``P`` is
the phase offset of the spectrum's frame (see `Phase offset (revision B)`_),
and it is always 0 in revision A. The sine table holds, at word ``i`` (0 to
255), ``C(i)`` in ``[15:0]`` and ``S(i)`` in ``[31:16]``, unsigned, where
32768 stands for 1.0. The expected contents are
``C(i) = round(32768 cos(2 pi i / 1024))`` and
``S(i) = round(32768 sin(2 pi i / 1024))``, but the block uses whatever is
written. With ``q = p[9:8]`` and ``i = p[7:0]`` the signed cosine ``c`` and
sine ``s`` are:

===  ===========  ===========
q    c            s
===  ===========  ===========
0    ``C(i)``     ``S(i)``
1    ``-S(i)``    ``C(i)``
2    ``-C(i)``    ``-S(i)``
3    ``S(i)``     ``-C(i)``
===  ===========  ===========

The rotated channel is the input times ``exp(-j theta)``:

* ``re = sat16((x_re * c + x_im * s + 2^14) >>> 15)``
* ``im = sat16((x_im * c - x_re * s + 2^14) >>> 15)``

where ``>>>`` is an arithmetic shift and ``sat16`` saturates to -32768 and
32767. A spectrum with ``spectrum_replay`` set leaves no output, but still
pops its slope. With rotation disabled (``CONTROL.rotate_enable`` = 0 when
channel 0 arrives) the channels pass unchanged. Every other spectrum leaves
256 beats on ``rotated_valid``, with ``rotated_first`` on channel 0.

Each rotated beat appears exactly 7 cycles after its input beat: a channel
sampled with ``spectrum_valid`` high at clock edge ``t`` is presented on
``rotated_*`` so that it is sampled at edge ``t + 7``. This latency is the
same on every lane.

The ``m``-th rotated spectrum of every lane after ``rst_n`` belongs to the
same frame index (``m + 2``, counting from 1), as long as no spectrum is
dropped for want of a slope. Lanes can be up to 8 spectra apart after a step, and the beamformer
must buffer that skew. The bound counts the skew of the frames sent, with the
same filterbank latency on every lane. Any difference in the filterbank's
latency between lanes adds to it.

Phase offset (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~

PHASE_OFFSET is a fraction of a turn in the phase accumulator's own format, so
its top 10 bits are a table index (``0x4000_0000`` is a quarter turn, index
256). The offset that applies to a spectrum is the one that was active for its
frame's index, loaded with the rest of the pending set at the switch index.
Channel 0 gets the phase ``P`` and channel ``c`` gets ``P + c * slope``. The
offset is 0 after ``rst_n`` until the first switch. A replay's spectrum leaves
no output, so its offset is never seen. A deferred frame takes the offset of
its own index like any other frame, and its slope still includes the whole
samples that were not stepped.

The lane holds only the active offset and the one before it, and each queued
slope carries a one-bit tag that selects one of the two when its spectrum
arrives. With successive switch indices at least 16 apart, every spectrum
gets the offset of its own frame's index, and 8 apart are enough while the
slope queue never overflows. With switches closer than that, a spectrum of a
frame from before the earlier of two switches can be rotated with the newer
offset. The epoch spacing of 16 input frames that `Epoch`_ requires avoids
this.

As an example, a lane at delay 100.25 (slope ``0x0020_0000``, half a table
step per channel) runs with offset ``0x4000_0000``, and an epoch loads
SHADOW_DELAY 101.25 and PHASE_OFFSET ``0x8000_0000`` at switch index 1,000.
Frames 996 to 999 have been sent, and their spectra have not yet returned. At
index 1,000 the lane steps, sends frames 997 to 999 again as replays and then
frame 1,000. The eight spectra that return are treated as follows:

================  ========  ==============================
Frames            Spectra   Table index of channel ``c``
================  ========  ==============================
996 to 999        normal    ``256 + floor(c/2)``
997 to 999        replay    no output
1,000             normal    ``512 + floor(c/2)``
================  ========  ==============================

A frame deferred at delay 10 with ``M = 12.25`` has ``r = 2.25`` and the slope
``0x0120_0000`` (4.5/1024 turn per channel). With PHASE_OFFSET
``0x2000_0000`` for its index, channel 0 gets table index 128 and channel 200
gets ``(128 + 900) mod 1024 = 4``.

Registers
---------

Registers are 32 bits wide and word addressed, and ``apb_addr[1:0]`` is
ignored. Lane ``n`` has its block at ``0x1000 * (n + 1)``. An address that
is not listed, or that belongs to a lane number at or above ``LANES``, ends
with ``apb_slverr``. A write to a read-only register is ignored and ends
without error. Bits outside the listed fields read 0, and writes to them are
ignored.

Block registers:

=======  ============  ======  =====================================================
Offset   Name          Access  Contents
=======  ============  ======  =====================================================
0x000    ID            RO      ``[31:16]`` 0xD5C0, ``[15:8]`` revision (0x0A in A, 0x0B in B), ``[7:0]`` LANES
0x004    BLOCK_STATUS  RO      ``[0]`` the ``clk`` domain is out of reset
0x008    INPUT_FRAME   RO      ``[15:0]`` ``floor(n / 256)`` for the ``n`` beats received
0x00C    SWITCH        RO      ``[15:0]`` switch index of the last epoch, ``[16]`` an epoch has been seen
=======  ============  ======  =====================================================

Lane registers, at offsets from the lane's base:

============  ============  ======  ============================================================
Offset        Name          Access  Contents
============  ============  ======  ============================================================
0x000         CONTROL       RW      ``[0]`` rotate_enable, reset 0
0x004         SHADOW_DELAY  RW      UQ10.22, reset 0
0x008         SHADOW_RATE   RW      SQ10.22, reset 0
0x00C         ACCEL         RW      B: ``A``, signed, 2^-54 sample per frame per frame, reset 0.
                                    A: reads 0, writes ignored
0x010         PHASE_OFFSET  RW      B: ``P``, UQ0.32 of a turn, reset 0. A: reads 0, writes ignored
0x014         ACTIVE_DELAY  RO      ``M`` of the last frame index computed, as the delay path reads it,
                                    ``M(k+1)`` from three cycles after normal frame ``k`` is
                                    committed, which is 32 cycles before frame ``k`` starts
0x018         STATUS        W1C     sticky: ``[0]`` delay saturated at 0, ``[1]`` saturated at 512,
                                    ``[2]`` step deferred, ``[3]`` spectrum dropped, ``[4]`` slope
                                    queue overflow, ``[5]`` buffer overflow, and in B only ``[6]``
                                    rate saturated, ``[7]`` model delay saturated
0x01C         DEFER_COUNT   WC      ``[15:0]`` deferred steps, saturating, a write clears it
0x020         DROP_COUNT    WC      ``[15:0]`` dropped spectra, saturating, a write clears it
0x024         FRAME_INDEX   RO      ``[15:0]`` index of the last normal frame sent, 0 until the
                                    first frame after ``rst_n`` is sent
0x028         USED_DELAY    RO      ``[9:0]`` integer delay of the last frame sent, 0 until the
                                    first frame after ``rst_n`` is sent
0x400-0x7FC   SINE_TABLE    RW      word ``i`` at ``0x400 + 4i``, ``S(i)`` in ``[31:16]``, ``C(i)`` in ``[15:0]``
============  ============  ======  ============================================================

In revision B, ACCEL and PHASE_OFFSET read back the shadow value written, like
SHADOW_DELAY and SHADOW_RATE. The active values cannot be read.

WC registers are read-only counters that any write clears. A status event
and a write-one-to-clear in the same cycle leave the bit set.
A count event and a clearing write that meet may be taken in either order.
The sine table keeps its contents through ``rst_n``.

The sine table can be read or written only while the lane's rotation is
idle: ``rotate_enable`` is 0 and no spectrum that started with it set is
still in progress. A spectrum is in progress from its channel 0 to its
channel 255 at the spectrum input, replay spectra included, and one dropped
for want of a slope never is. At other times a table access ends with
``apb_slverr`` and has no effect. It never waits for traffic.

APB
---

The slave follows APB with wait states. A transfer ends in the first access
phase cycle with ``apb_ready`` high, and ``apb_slverr`` is valid in that
cycle. The ID and BLOCK_STATUS registers live in the ``pclk`` domain. Every
other register, and the tables, live in the ``clk`` domain, and an access to
them crosses by a four-phase handshake. Every transfer ends within 32
``pclk`` cycles of its setup phase.

The address, data and direction of a crossing are held in registers with no
reset, and change only when a new request is prepared after the previous
acknowledge has fallen. A write is therefore done whole or not at all, even
if ``presetn`` falls while it crosses. The answer of the ``clk`` domain is
likewise held in registers with no reset until the next access is answered,
so an access that ``rst_n`` cuts after its answer still ends with it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
asserts asynchronously and is released through two register stages of its
own clock, which ``test_mode`` bypasses.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 2,048 ``clk`` cycles
     - Every lane and the shared ``clk`` logic are cleared, sample and
       spectrum inputs are ignored, every valid output is low, and an APB
       access to a ``clk``-domain register or table that starts during it
       ends with ``apb_slverr`` and no effect. An access that ``rst_n``
       cuts ends with the addressed block's own answer or with
       ``apb_slverr``, and a table write that ends with ``apb_slverr`` may
       still have written its word.
   * - ``presetn``
     - 16 ``pclk`` cycles
     - The APB slave is cleared, ``apb_ready`` and ``apb_slverr`` are low,
       and a transfer in progress is abandoned.

The minimum length of ``rst_n`` is longer than the filterbank's latency plus
one frame, so spectra still in flight arrive while the inputs are ignored.
The minimum length of ``presetn`` covers the longest ``clk``-side access, so
no stale acknowledge can complete a later transfer. A clock may stop only
while its own domain's reset is asserted.

After ``rst_n`` rises, the first sample beat that a lane accepts is one
sampled at the third rising edge of ``clk`` or later, and the first spectrum
beat one sampled at the sixth or later. Earlier beats are ignored. An APB access to the ``clk`` domain that starts
within 8 ``pclk`` cycles of ``rst_n`` rising may still end with
``apb_slverr``, and later ones complete normally.

After ``presetn`` rises, ``apb_ready`` stays low until the slave's own reset
has been released, so an access whose setup phase is in the first cycle
after ``presetn`` rises is extended by wait states and then completes
normally.

Modes
-----

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both
are 1 and both clocks run at 25 MHz. The block has 16 scan chains from
``scan_in[i]`` to ``scan_out[i]``, and the ``pclk`` domain is on chain 15.
While ``scan_en`` is 1 no SRAM is enabled. Capture cycles in test mode can
still write the sine tables, so they must be loaded again after a scan test.
