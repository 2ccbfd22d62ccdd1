Penola-DSC specification
========================

Penola-DSC is the delay-step transient compensator of the station processor.
It sits between the sample-capture block to the north and the polyphase
filterbank to the south, and it has one lane for each signal path of the chip
(``LANES``, 8 here, 5 to 10 accepted). A lane delays its 224 MSps stream of
8-bit samples by a whole number of samples, up to 512, and sends it to the
filterbank as 512-sample frames. The filterbank returns one spectrum of 256
channels for every frame, and the lane rotates each channel by a phase that
grows linearly with the channel number. That rotation corrects the fractional
part of the delay. The rotated spectra leave at the east edge for the
beamformer.

The delay of each lane follows a model, a delay and a rate that the control
software loads over APB and that take effect together at an epoch strobe.
When the whole-sample part of the delay changes, a frame would straddle the
change inside the filterbank's four-tap window. The lane therefore sends the
three frames before the step again at the new delay, flagged as replays, and
drops the spectra that come back for them.

As an example, take a lane whose model gives 100.75 samples for frame 40 and
grows by 0.125 samples per frame. Frame 40 holds samples 20,380 to 20,891 (an
integer delay of 100), and its residual of 0.75 samples becomes a slope of
1.5/1024 turn per channel, so channel 255 is turned by about 134 degrees. At
frame 42 the model reaches 101.0. The lane then sends frames 39, 40 and 41
again at delay 101 with ``frame_replay`` set, and continues with frame 42 at
delay 101.

Everything that can be seen at the ports and registers is defined in
*Penola-DSC interface*, which is the contract for the RTL and the testbench.
This document explains how the block meets it. The block is one flat level,
``penola_dsc``, of about 106,000 cells and 16 SRAMs in IHP SG13G2, with a core
clock ``clk`` of 128 MHz and an APB clock ``pclk`` of 50 MHz. Revision B, the
final RTL drop, adds a delay acceleration and a phase offset, and the last
section, `Revision B`_, describes what it changes.

Rates and sizes
---------------

The sizes below follow from the data rates. Every other figure in this
document rests on them.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Quantity
     - Derivation
     - Value
   * - Input samples per cycle
     - 224 MSps / 128 MHz
     - 1.75
   * - Cycles per input frame
     - 512 / 1.75
     - 292.57
   * - Spare cycles per input frame
     - 292.57 - 256, since a frame is sent in 256 cycles at two samples per
       cycle
     - 36.6
   * - Cost of one step
     - three replay slots, 3 x 256
     - 768 cycles
   * - Closest steps that the spare time repays
     - 768 / 36.57
     - 21 frames
   * - Specified step spacing and its margin
     - 24 x 36.57 - 768
     - 24 frames, 110 cycles
   * - Delay buffer
     - 512 words of 64 bits, 8 samples per word
     - 4,096 samples
   * - History limit for a step
     - 4,096 - 512 (see `Steps and deferral`_)
     - 3,584 samples
   * - Slope queue depth
     - 1 + floor((32 + 256 + 1,536) / 256), one slope a slot from a frame's
       commit, 32 cycles before it starts, to its spectrum starting 1,536
       cycles after it ends (see `Phase path`_)
     - 8
   * - Spectrum latency
     - seven register stages from input to transport (see `Phase path`_)
     - 7 cycles
   * - Phase error of one sample at channel 255
     - 255 x 2 / 1024 turn
     - 179 degrees

Units
-----

Every lane contains the same units, and a few shared units sit at the west
and east ends of the strip.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - One per
     - Function
   * - ``sample_packer``
     - lane
     - input register, packs four beats into a 64-bit word, double-buffered
   * - ``delay_buffer``
     - lane
     - wraps the 512x64 SRAM, runs the access schedule and captures read data
   * - ``frame_scheduler``
     - lane
     - chooses each slot's frame, keeps the pointers, replays and defers steps
   * - ``frame_reader``
     - lane
     - aligns buffered words to the frame start and drives the frame outputs
   * - ``delay_model``
     - lane
     - active, shadow and pending delay and rate, computes ``M(k)``
   * - ``slope_queue``
     - lane
     - one slope per frame sent, popped by each returning spectrum
   * - ``phase_slope``
     - lane
     - phase of each channel of a spectrum
   * - ``sine_table``
     - lane
     - wraps the 256x32 SRAM and folds the quadrant
   * - ``rotator``
     - lane
     - complex multiply, rounding, saturation and the drop of replay spectra
   * - ``lane_registers``
     - lane
     - the lane's registers on the internal register bus
   * - ``apb_slave``
     - block
     - APB protocol in the ``pclk`` domain and the request side of the crossing
   * - ``register_bridge``
     - block
     - handshake into the ``clk`` domain and the register bus along the strip
   * - ``frame_timer``
     - block
     - slot counter, input frame count, ``epoch`` register and switch index
   * - ``spectrum_transport``
     - block
     - one register stage for every lane's rotated spectrum at the east edge

SRAMs, clock gates and synchronizers are instantiated only inside the wrappers
``sram_512x64``, ``sram_256x32``, ``clock_gate``, ``sync_cell`` and
``reset_sync``.

Delay path
----------

The packer registers each beat at the port and collects four beats (eight
samples) into a 64-bit word. Word ``w`` of the buffer holds samples ``8w`` to
``8w+7`` of the stream, modulo 4,096. Two word registers let the packer fill
one word while the other waits for its write slot.

The delay buffer accesses the SRAM on a fixed four-cycle schedule, so no two
accesses are adjacent:

===========  ======================================================
Cycle        Access
===========  ======================================================
0            read
1            none
2            write, or a read when the packer has no word waiting
3            none
===========  ======================================================

The 512x64 macro's clock-to-output is 6.42 to 6.73 ns at the slow corner,
which leaves too little of the 7.81 ns period for the capture register. Read
data is therefore captured two cycles after the read, and the wrapper asserts
that the macro is not accessed in between.

A frame is 64 words. Reads in cycle 0 give exactly 64 words per 256-cycle
slot, which is the output rate of two samples per cycle. The input brings at
most 14 samples in any 8 cycles, 1.75 words, against two write slots, so at
least one write slot in eight is free, and the packer's second word register
absorbs the jitter. The reader uses those free slots to run two words ahead
of the output.

A frame that continues the previous one in sample order needs no extra read.
Only the first replay after a step starts at a new place, and because a frame
start is not aligned to a word it needs 65 words. The scheduler knows that
place one slot ahead, so the first word of the jump is read in a free write
slot of the slot before. The two-word lead is rebuilt from free write slots
within about 32 cycles, so steps at the specified rate never leave a debt of
reads.

The reader keeps two words and shifts them by the frame start's offset in the
word, 0 to 7 samples, odd offsets included. It drives ``frame_data``,
``frame_valid``, ``frame_start`` and ``frame_replay`` from registers at the
south edge.

Frame scheduling
~~~~~~~~~~~~~~~~

The frame timer divides time into 256-cycle slots common to every lane and
sends each lane a slot-boundary pulse one cycle early. In each slot a lane
sends one frame or none, as *Penola-DSC interface, Frames* requires. Pending
replays go first, then the next normal frame if all its samples have arrived,
otherwise nothing. A frame is never sent before all its samples have been
received, even though the reader could stay ahead of the writer. We need that
rule for the epoch (see `Epoch`_).
The cycle-level rules that the scheduler and the read pipeline follow, and
what their Murphi models check, are in *Frame scheduler and read pipeline*.
In the RTL a frame is committed at cycle 224 of the slot before it, when its
last sample's beat was sampled at least 35 cycles before the slot starts,
counted between the same edges as the interface's bounds of 8 and 40 cycles.

At cycle 64 of the slot of frame ``k-1`` the scheduler reads ``M(k)`` from
the delay model and decides whether frame ``k`` continues at the old delay,
steps or defers. For the rest of the slot it builds both candidate read
pointers, the next normal frame and the first replay. At the boundary it only
selects one, so the read-pointer update settles in one cycle.

The first three frames after ``rst_n`` are normal frames with
``frame_replay`` set (see *Penola-DSC interface, Frames*), and their spectra
are dropped like those of any replay.

Steps and deferral
~~~~~~~~~~~~~~~~~~

A step to ``D' = floor(M(k))`` replays frames ``k-3`` to ``k-1`` at ``D'`` and
then sends frame ``k`` at ``D'``. It is taken only if the replay frames are
still wholly in the buffer when they are read. The lane checks this at the
decision with the history need ``W - (512(k-3) - D')`` of *Penola-DSC
interface, Delay steps and replay*, where ``W`` is the count of samples
received. The first replay is read from the next slot on, 192 cycles later,
and by then at most 192 x 1.75 = 336 more samples have arrived. With the limit
at 3,584 the oldest replay sample is at most 3,920 samples old when it is
read, which leaves 176 samples of the 4,096 for the packer and the write
pipeline. Later reads catch up with the writer, because they advance at 2
samples per cycle against 1.75.

A lane with no backlog never defers. Its worst case is a step from delay 0 to
512, with frame ``k-1`` sent 295 cycles after its last sample, the latest that
the interface allows. At the decision ``W`` is then at most ``512k + (295 +
64) x 1.75``, and the need is ``2,048 + 628 = 2,676`` samples, 908 below the
limit. A backlog of ``b`` cycles adds ``1.75b``, so only a lane more than
about 518 cycles, two slots, behind can defer. Right after a step the backlog
is 768 cycles, and it shrinks by 36.6 cycles per frame, so a second large step
within about seven frames of the first is deferred. Without the rule such a
step needs about 4,360 samples when its first replay is read, more than the
buffer holds.

A deferred lane sends frame ``k`` at ``D(k-1)`` with ``frame_replay`` low,
counts the deferral and tries again at each later index. The frame still
rotates by its full residual. The slope queued for every frame is ``r = M(k) -
D_used(k)``, so after a deferral ``r`` includes the whole samples that were
not stepped. Queuing only the fractional part would leave an unflagged phase
error of 179 degrees per sample at channel 255. As an example, a lane at delay
10 whose model jumps to 12.25 and defers queues ``r = 2.25`` and a slope of
4.5/1024 turn per channel, so channel 200 gets table index 900. A deferred
step down gives a negative ``r`` (98.5 against 100 gives -1.5), and ``(2r mod
1024)`` turns that into 1021.0.

Delay model
~~~~~~~~~~~

Each lane keeps three sets of delay and rate: the shadow set that APB writes,
the pending set copied at an epoch, and the active set. The model computes
``M(k)`` once per frame index, when normal frame ``k-1`` is committed, at
cycle 224 of the slot before its own, and has it three cycles later, in time
for the decision at cycle 64. Replays and empty slots never move it, so every
lane holds the same delay for the same index. In revision A the sum
``M(k-1) + rate`` is formed on 33 bits and saturated to 0.0 and 512.0, which
sets a status bit. The rules are those of *Penola-DSC interface, Delay model*.

Epoch
~~~~~

The frame timer registers ``epoch`` at the west edge and counts input frames
from lane 0's ``sample_valid`` (256 beats to a frame). At an epoch event it
names the switch index, the input frame index then arriving plus 3, and sends
it with the copy command along the strip. Every lane copies its shadow set
into its pending set and loads the pending set when it computes that index,
in whatever slot that falls.

The lead of three frames is what makes the switch safe for a lane at delay
512. Frame ``j`` at that delay holds input frame ``j-1``, and because no frame
is sent before all its samples are in, a lane can be sending at most frame
``j`` while input frame ``j`` arrives. It decides index ``j+1`` at cycle 64 of
that slot. An epoch event during that time names ``j+3``, so no lane can have
computed the switch index before the epoch names it, and the broadcast has at
least one input frame, 292 cycles, to reach the east end. Had frames been
sent as their samples arrived, the same lane could have been sending frame
``j+1`` and computing ``j+2`` already. A lane that lags after a step is only
further from the switch index. Epochs at least 16 input frames apart never
replace a pending set that a lane still needs.

Phase path
----------

The filterbank returns every spectrum in the order its frames were sent. For
every frame it sends, replays and the first three after reset included, the
lane pushes one slope into an 8-entry queue, and every ``spectrum_first``
pops one. The depth covers a spectrum that starts as late as 1,536 cycles
after its frame ends, later than the interface allows. A frame's slope is
pushed when the frame is committed, 32 cycles before it starts, so its
spectrum pops it at most 32 + 256 + 1,536 = 1,824 cycles later. At most one
slope is pushed in each 256-cycle slot, so seven more can follow it in that
time, the last 1,792 cycles after it, and the queue holds eight. A spectrum that finds the queue empty is
dropped whole and counted.

The slope of a normal frame is ``(2r mod 1024)`` in UQ10.22, in units of
1/1024 turn per channel. A replay's slope is never applied, because its
spectrum leaves no output, and only its pop matters. Channel ``c`` gets the
phase ``c x slope``, which the phase accumulator forms by adding the slope
once per channel from zero at channel 0. Its top 10 bits address 1,024 points
per turn. The table holds the first quarter wave, cosine and sine in one word,
so one read serves a channel, and the quadrant bits swap and negate them.

Each channel passes seven register stages, the same on every lane:

=====  ==================  =====================================================
Stage  Unit                Work
=====  ==================  =====================================================
0      input register      ``spectrum_*`` at the south edge, slope popped at
                           channel 0, phase index formed
1      ``sine_table``      the 256x32 macro latches the index
2      ``sine_table``      table word captured straight from the macro
3      ``sine_table``      quadrant fold to a signed 17-bit cosine and sine
4      ``rotator``         first multiply stage, partial sums of the products
5      ``rotator``         second stage, join, round and saturate to 16 bits
6      transport register  meant for the east edge, drives ``rotated_*``
=====  ==================  =====================================================

A channel sampled at edge ``t`` is therefore sampled downstream at ``t + 7``,
one cycle inside the specification's limit of 8. The 256x32 macro's
clock-to-output is 5.13 to 5.44 ns at the slow corner, which is why stage 2
does nothing but capture. With rotation disabled the channel meets cosine 1.0
and sine 0, which the rounding returns unchanged, so the latency is the same.
A spectrum with ``spectrum_replay`` set pops its slope and leaves no valid
beat.

Rotated spectra are paired across lanes by count, since no frame index
travels with them and the ports are fixed. The ``m``-th rotated spectrum of
every lane after ``rst_n``, counting from 1, belongs to frame ``m + 2``. A
lane that has just stepped sends its next normal spectra three slots late,
and lanes at different delays differ by up to one frame, so a single step
puts a lane about 4 spectra behind. The interface bounds the skew at 8, and the beamformer must
buffer that many spectra per lane.

Registers and the clock crossing
--------------------------------

The registers and their addresses are given in *Penola-DSC interface,
Registers*. The APB slave answers ID and BLOCK_STATUS in the ``pclk`` domain.
Every other access crosses to the ``clk`` domain by a four-phase request and
acknowledge handshake and is carried along the strip on the register bus,
which reaches every lane in one cycle. The addressed block answers with read
data and an error bit. A
crossing takes about 8 ``pclk`` cycles, well inside the 32 that the interface
allows.

The address, data and direction of a crossing are held in registers with no
reset. They are loaded only when a new request is prepared, after the
acknowledge of the previous one has fallen, and stay stable while the request
is up. If ``presetn`` falls during a write, the request falls with it, and the
``clk`` side has either taken the request with stable address and data or
never sees it. A write is therefore done whole or not at all, and never to a
wrong register. After ``presetn`` the request side waits for the acknowledge
to fall before it raises a new request, and the minimum ``presetn`` length
covers the longest ``clk``-side access, so a stale acknowledge never completes
a later transfer.

On the ``clk`` side the bus command bank (address, data and direction)
follows the held request while no access is in progress and holds from the
issue until the request has fallen. It has no reset, so when the access is
issued it already holds the request, and a reset that ends the handshake
leaves it unchanged. The addressed block's answer is loaded into the response
bank one cycle before the acknowledge rises. That bank has no reset either,
because ``rst_n`` can clear the acknowledge after the APB side's synchronizer
has already sampled it. The APB side then still ends the transfer with the
block's own answer, and otherwise it sees the ``clk`` domain go into reset and
ends the transfer with ``apb_slverr``.

A sine table is read or written only while its lane's rotation is idle.
Otherwise the access ends at once with ``apb_slverr``, so no transfer ever
waits for spectrum traffic and the bridge never blocks.

Memories
--------

=====================================  ========  ================  =====  ============================
Macro                                  Per lane  Size (um)         mm2    Use
=====================================  ========  ================  =====  ============================
``RM_IHPSG13_1P_512x64_c2_bm_bist``    1         784.48 x 191.34   0.150  delay buffer, 4,096 samples
``RM_IHPSG13_1P_256x32_c2_bm_bist``    1         416.64 x 118.78   0.049  quarter-wave cosine and sine
=====================================  ========  ================  =====  ============================

The 16 macros take 8 x 0.1996 = 1.60 mm2. The BIST pins are tied off,
``A_DLY`` is tied to 1 and the bit masks are all ones. The wrappers hold
``A_MEN`` low while ``scan_en`` is 1, so shift data never writes a macro. Scan
capture cycles can still write a table, which is why the tables must be
reloaded after a scan test.

The tables keep their contents through ``rst_n``, so a reset must never move
a table macro's inputs inside its setup or hold window (up to about 0.9 ns at
the slow corner), or a cut write could store a wrong word at a wrong address.
Every register that drives a table's enables, address or data through logic
has no asynchronous reset. The bus command bank and the select have no reset
at all. The lane's rotation enable, its spectrum input flags, the rotator's
spectrum state, the slope queue's pointers, the phase accumulator and, in
revision B, the offset holders (and in the speed grade the queue's head tag)
are cleared synchronously by a copy of ``rst_n`` whose assertion each lane
resynchronizes to ``clk`` in two stages. The tags stored in the slope queue
have no reset, because each is read only after a push has written it. A table
write is therefore done whole or not at all. The delay buffers need no such
care, because the only frames that can read words written before a reset are
the first ones after it, which carry ``frame_replay``.
The macros' address and data inputs need 0.85 to 1.38 ns of hold at the slow
corner, which hold repair meets with delay cells.

Clocks, resets and modes
------------------------

=========  ========  ===================  =====================  ==================
Clock      Port      Functional period    Scan shift period      Setup / hold unc.
=========  ========  ===================  =====================  ==================
``clk``    ``clk``   7.8125 ns (128 MHz)  40 ns (25 MHz)         0.25 / 0.05 ns
``pclk``   ``pclk``  20 ns (50 MHz)       40 ns (25 MHz)         0.6 / 0.05 ns
=========  ========  ===================  =====================  ==================

The two clocks are asynchronous. Every path between them goes through
``sync_cell`` or the held handshake registers, and is bounded to one ``clk``
period. ``clk`` enters at the middle of the south edge and ``pclk`` at the
west end, where its whole domain sits.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
asserts asynchronously and is released through a two-stage ``reset_sync`` of
its own clock, which ``test_mode`` bypasses. What each reset does and its
minimum length are given in *Penola-DSC interface, Resets*. The 2,048 cycles
of ``rst_n`` exceed the filterbank's 1,536-cycle latency plus one frame of 256
by 256 cycles, so every spectrum still in flight arrives while the inputs are
ignored.

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both are
1 and both clocks run at 25 MHz. Scan uses mux-D flops (``sg13g2_sdfrbp_1``)
in 16 chains. Chain 15 holds only the ``pclk`` domain, so no chain mixes the
clocks. Clock gates (``sg13g2_slgcp_1``) take ``scan_en`` on their test
enable.

Floorplan
---------

The outline is derived from the area. Synthesis gives about 1.9 mm2 of
cells, and the clock tree, hold cells and timing repair add 15 to 20% at this
size on IHP, about 2.28 mm2 in all. With 1.60 mm2 of SRAM and 60%
utilization the core needs (1.60 + 2.28) / 0.6 = 6.46 mm2, which at 4.5 to 1
is 5,390 x 1,198 um. That was the first core. Utilization counts standard
cells without fill and decap, plus macros, on the final routed database.

The outline was fixed at RTL freeze from the measured area. The first routed
run in the first core held 2.047 mm2 of cells and 1.597 mm2 of SRAM, which is
56.5%, because repair added less than planned. At 60% the same content asks
for 3.644 / 0.6 = 6.07 mm2, so the core is now 10,904 sites of 0.48 um by 308
rows of 3.78 um, 5,233.9 x 1,164.2 um (4.50 to 1), and the routed revision A
in it measures 59.9%. Revision B's added state alone takes about 0.16 mm2,
and B is expected near 64% against its limit of 65% (see `Area of revision
B`_).

Each lane gets a column of 5,233.9 / 8 = 654.2 um, lane 0 at the west end. A
512x64 macro is 130.2 um wider than a column, so the delay buffers go into
two staggered rows near the north edge, even lanes in the upper row and odd
lanes in the lower one. Each macro is centred on its column, except that
lanes 0 and 7 would stick out of the core by 65 um and are pulled in to the
core edges. The x positions before snapping to the placement grid are:

====  =====  ========  ===================
Lane  Row    x0 (um)   x1 (um)
====  =====  ========  ===================
0     upper  0         784.5 (pulled in)
1     lower  589.1     1,373.6
2     upper  1,243.4   2,027.8
3     lower  1,897.6   2,682.1
4     upper  2,551.8   3,336.3
5     lower  3,206.1   3,990.6
6     upper  3,860.3   4,644.8
7     lower  4,449.4   5,233.9 (pulled in)
====  =====  ========  ===================

Neighbouring macros of the two rows overlap by 130.2 um at every inner column
boundary and by 195.4 um next to the pulled-in ends. None is rotated, so that
the Metal5 straps cross their vertical Metal4 supply pins, and all face their
Metal2 pins south. The lower row faces its lane's logic directly. The upper
row faces the channel between the rows, which is at least 60 um high, because
up to a third of an upper macro's pins lie over a lower macro and must jog
sideways to reach the logic. In the frozen outline the upper row spans
y = 971.5 to 1,162.8 um and the lower row y = 714.4 to 905.8 um (die
coordinates), which leaves a channel of 65.7 um.

Every lane's 17 sample wires meet one macro on their way to the packer. An
even lane's column is wholly covered by its upper-row macro, and an odd lane's
column, below the gap in the upper row, by its own lower-row macro. The wires
cross that macro on TopMetal1, which the macros leave free. The path is about
0.5 mm, well inside the 4.46 ns that the input budget leaves.

The sine tables form one row near the south edge, one in each column, mirrored
so that their pins face north toward the rotator, at y = 26.5 to 145.2 um.
That leaves 237.6 um of every column beside its table for the south port
registers. Between the sine-table row and the lower macro row a band free of
SRAMs, 545 um high (y = 157.2 to 702.4 um), runs the whole length of the strip.
The core reset synchronizer is placed in the middle of that band, so its
release reaches no register more than half the strip away. At the west end
it left 5.4 mm of wire, and reset recovery to the east lanes missed by
0.41 ns at placement. It carries the eastbound rotated spectra (up to 7 x
34 = 238 wires at the last column boundary), the register bus and the frame
timer's broadcast on Metal1 to Metal4, so no long net crosses an SRAM. The APB
slave, the bridge, the frame timer and the ``epoch`` register sit at the west
end. The transport registers belong at the east edge. In release 1.1 the
placer was not held to it, and on all three routed layouts most of them lay
west of x = 5,000 um, near their own lane's rotator (231 of 272 in revision
A, 213 in revision B and 235 in the grade), so the long wire ran from the
transport register to the ``rotated_*`` pins, inside the output budget (the
grade kept +0.457 ns on ``rotated_data[19]`` with 4.64 mm of wire, run s10).
Release 1.2 holds them in a region at the east end of the band (see `Layout
update 1.2`_).

==========  ===================================================  ====  ==========================================
Edge        Ports                                                Pins  Placement
==========  ===================================================  ====  ==========================================
north       ``sample_*``                                         136   in each lane's column
south       ``frame_*``, ``spectrum_*``, ``clk``                 433   in each lane's column, ``clk`` at the middle
east        ``rotated_*``                                        272   in lane order, within the SRAM-free band
west        APB, ``epoch``, ``pclk``, resets, test ports         123   below lane 0's delay buffer
==========  ===================================================  ====  ==========================================

Lane 7's delay buffer reaches the east edge and lane 0's the west edge, which
is why those edges keep their pins clear of the macro rows.

Power grid
----------

Metal1 rails follow the standard-cell rows. TopMetal1 straps run north to
south over the whole core and are the block's supply pins. Over every SRAM,
Metal5 straps run east to west, crossing the macro's Metal4 supply pins, and
join the TopMetal1 straps. Nothing is drawn on TopMetal2, which belongs to the
chip. The static drop limit is 3% of the supply on each rail. That is the
specification's figure for this block alone, because the chip's own grid drop
adds to it. The analysis feeds the grid where the chip's TopMetal2 straps cross the
block's TopMetal1 pins.

Timing budgets
--------------

The port budgets are measured against the mean clock arrival, so the clock
insertion delay at a port register counts inside them. The time left inside
the block is the period less the external delay and the setup uncertainty.

=========================  =========  =============  ============================
Interface                  Clock      External (ns)  Inside the block (ns)
=========================  =========  =============  ============================
samples in                 ``clk``    3.1            7.8125 - 3.1 - 0.25 = 4.46
spectra in                 ``clk``    3.5            7.8125 - 3.5 - 0.25 = 4.06
``epoch`` in               ``clk``    4.3            7.8125 - 4.3 - 0.25 = 3.26
frames out                 ``clk``    3.1            4.46
rotated spectra out        ``clk``    3.9            7.8125 - 3.9 - 0.25 = 3.66
APB in and out             ``pclk``   10             20 - 10 - 0.6 = 9.4
every port, scan shift     both       16             40 - 16 - 0.25 = 23.75 (23.4 on ``pclk``)
=========================  =========  =============  ============================

Every port is registered inside the block, so these budgets hold only the
wire between pin and register and the register's own delays. The sample
inputs have the longest wire, about 0.5 mm (see `Floorplan`_).

The internal paths we expect to bind have these plans:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Plan
   * - 512x64 read data to its capture register
     - Multicycle of two under the fixed schedule, 15.625 - 6.73 - 0.25 =
       8.6 ns for wire and setup. The written reason for the exception is the
       fixed schedule, which the wrapper's assertion checks.
   * - 256x32 read data to stage 2
     - Single cycle, 7.8125 - 0.25 - 5.44 = 2.1 ns for wire and setup, with
       no logic in between.
   * - Lane 0's rotated spectrum to the east edge
     - From stage 5 at x = 327 um to the transport register at 5,234 um,
       about 5.1 mm in one cycle. Repeated, it takes about 2.5 ns of the
       7.56 ns. In release 1.1 most of the wire lay after the transport
       register instead (see `Floorplan`_).
   * - Read-pointer update at a frame boundary
     - Both candidates are built during the slot, and the boundary cycle holds
       one 2:1 select.
   * - ``epoch``
     - 3.26 ns to a register at the west edge, then sent along the strip in as
       many stages as needed, since the switch index leaves at least 292
       cycles.
   * - Complex multiply
     - Two stages, the partial sums of the 16 x 17 products and then the
       join, rounding and saturation.
   * - Hold into the SRAMs
     - 0.85 to 1.38 ns of hold at the slow corner on address and data, met
       with delay cells. Hold uncertainty is 0.05 ns.

Reference model
---------------

``model/penola_model.py`` models one lane at frame and channel level: the
delay model with epochs and saturation, the step, replay and deferral rules
driven by the received count ``W`` from a trace, the frames' samples from an
input stream, the slopes, the table, the fold and the rotation with its
rounding and saturation, and the drop of replay spectra. ``model/sine_table.py``
writes the expected table, one hex word per line, for the testbench to load
over APB. ``python3 model/test_penola_model.py`` checks the model on
hand-worked cases. The frame scheduler's replay rules and its read-pointer
pipeline are also checked in Murphi (``model/murphi/``).

Revision B's model is a patch to ``model/`` in ``eco/revision_b/``, applied
with the RTL and testbench patches to a copy (``make model-test-b`` runs its
self-test). It adds the wide model with its saturation, the tag and the two
offset holders, and the offset at channel 0. Its self-test keeps every case of
revision A with ACCEL and PHASE_OFFSET at 0 and adds the examples of
*Penola-DSC interface, Second-order model (revision B)* and *Phase offset
(revision B)*, among them the model that dips below 0 and returns over 16,386
indices.

Revision B
----------

Revision B is the final RTL drop. It adds two terms to every lane: a delay
acceleration, summed into the rate once per frame index, and a phase offset,
added at channel 0 of every spectrum. They use the two lane registers that
revision A reserves, and the ID register reports revision 0x0B. The rules,
formats and examples are in *Penola-DSC interface, Second-order model
(revision B)* and *Phase offset (revision B)*. Ports, pins, resets, the
throughput of a frame per 256 cycles, the spectrum latency of 7 cycles and the
table access rules are those of revision A.

Second-order model
~~~~~~~~~~~~~~~~~~

A useful acceleration is far below the rate's LSB of 2^-22 sample per frame.
An ACCEL of 2^-24 would be lost in every step of a 32-bit rate, so the rate
gets 32 more fraction bits (SQ10.54) and ACCEL adds into its low half. The
model delay carries the same 54 fraction bits, and the delay path still reads
22 of them.

We keep the model delay unclamped in a signed accumulator with 12 integer bits
(SQ12.54) and clamp only the value that the delay path reads. A clamp inside
the recursion breaks the polynomial whenever the model dips below 0 while the
acceleration turns the rate. With ``D = 0.0``, rate -2^-11 and ACCEL 2^-24, a
clamped recursion sits at 0.0 from ``n = 1``, starts to rise when the rate
turns positive at ``n = 8,192``, and reads about 2.0 samples at ``n =
16,384``, where the polynomial is still below 0. The lane would then stay 2
samples off the commanded model until the next epoch. Unclamped, the model
dips to -2.0002 and is back at 0.0 at ``n = 16,385``, as the polynomial is.
The 12 integer bits hold any loaded delay (below 1,024) with about 1,000
samples of room beyond the read range in either direction. Both accumulators
saturate at their own limits with a status bit of their own, and the clamp
of the read sets bits 0 and 1 as in revision A.

Both sums take the values of the previous index, so they are independent. They
are 64 and 66 bits wide but are formed only once per frame index, so they may
take several cycles. The model steps after the commit of a normal frame at
cycle 224 and must be ready for the decision at cycle 64 of the next slot,
which leaves about 95 cycles. The boundary cycle still holds only the select
between the two precomputed read pointers.

Phase offset
~~~~~~~~~~~~

Each lane holds two offsets at the phase accumulator and a current tag bit.
At a switch the new offset is written into the holder that the tag does not
select, and the tag flips. The tag is part of the model's state for each
index, like ``M(k)``, and every push into the slope queue stores it beside
the slope. A replay pushes the state of the frame that follows it, as it
does for the slope. At ``spectrum_first`` the popped tag selects a holder,
and stage 0 gives channel 0 the phase ``P`` and starts the accumulator from
``P + slope``. The select joins stage 0, so the latency stays 7 cycles on
every lane. Holders and tag are cleared by ``rst_n``.

A holder is written again two switches after it was written. When switch
``k0`` writes it, the only frames that use it are those before the previous
switch ``k1``. The queue holds at most 8 slopes, all of frames from ``k0 - 8``
on, because replays repeat only the three indices before a step. So with
``k0 - k1`` at least 8 no waiting spectrum uses that holder. The interface's
epoch spacing of 16 input frames keeps twice that distance. As an example,
take switches at 100 and 200 with the queue full when index 200 is computed.
The queue then holds frames 192 to 199, all with the tag of switch 100, while
switch 200 writes the holder of the frames before 100.

Carrying the offset in full through the 8-entry queue would take 256 more
flops per lane, which does not fit (see `Area of revision B`_).

Area of revision B
~~~~~~~~~~~~~~~~~~

The added state is about 300 scan flops per lane:

==================================================================  ========
State                                                               Flops
==================================================================  ========
ACCEL, shadow, pending and active                                   96
PHASE_OFFSET, shadow and pending                                    64
two offset holders                                                  64
rate, 32 more fraction bits                                         32
model delay, 32 more fraction bits and 2 more integer bits          34
eight queue tags and the current tag                                9
total                                                               299
==================================================================  ========

At 68.9 um2 for an ``sg13g2_sdfrbp_1`` that is 0.165 mm2 for eight lanes
before any logic. The frozen core of 6.093 mm2 holds 3.961 mm2 at 65%, which
is 0.31 mm2 more than revision A's 3.650 mm2 at 59.9% (run s03). The adders,
the saturation and the offset select share the remaining 0.15 mm2, and B is
expected near 64%. These figures are estimates until B is synthesized. With
about one point of margin, B is synthesized and its area recorded by unit in
*Cell counts by unit* before it is routed, and its utilization is measured on
its routed database against the specification's 65%.

Build
~~~~~

Revision A's RTL, testbench, model and scripts stay as they are, so ``make``
still builds A. Revision B is three patches in ``eco/revision_b/`` (RTL,
testbench and model) that make applies to a copy. B's layout runs revision
A's stage scripts and settings on B's own netlist in a build folder of its
own. The floorplan and grid scripts place macros, pins and straps by name and
bus index, so they land where revision A has them, and the scan swap runs on
B's netlist. B's sign-off configuration includes the same limits and holds
B's ports, pins, pin order and outline to revision A's routed database. The
project's own checks hold macro names, positions and orientations and every
grid shape identical to revision A's, and B's utilization at or below 65%.
B's cases go into the existing runs of the patched testbench, which keeps its
limit of twelve runs.

Speed grade B146
----------------

The speed grade B146 is revision B for stations that sample at 256 MSps. The
core clock stays at 4/7 of the sample rate, so ``clk`` runs at 146.29 MHz, a
period of 6.8359375 ns. Everything else is revision B's: the function and
registers (ID revision 0x0B), ports, pins and pin order, outline, macro
placement and power grid, the spectrum latency of 7 cycles, a frame per 256
cycles, ``pclk`` at 50 MHz, scan shift at 25 MHz and utilization at most 65%.
The chip's top changes only its clock, so the grade is held to revision A's
routed database as revision B is.

Budgets at 6.836 ns
~~~~~~~~~~~~~~~~~~~

The port budgets keep their values in ns, because the neighbours'
clock-to-output and wire do not shrink with our period. What is left inside
the block is derived as for 128 MHz (see `Timing budgets`_).

=========================  =========  =============  ====================================
Interface                  Clock      External (ns)  Inside the block (ns)
=========================  =========  =============  ====================================
samples in                 ``clk``    3.1            6.836 - 3.1 - 0.25 = 3.49
spectra in                 ``clk``    3.5            6.836 - 3.5 - 0.25 = 3.09
``epoch`` in               ``clk``    4.3            6.836 - 4.3 - 0.25 = 2.29
frames out                 ``clk``    3.1            3.49
rotated spectra out        ``clk``    3.9            6.836 - 3.9 - 0.25 = 2.69
APB in and out             ``pclk``   10             9.4, unchanged
every port, scan shift     both       16             unchanged
=========================  =========  =============  ====================================

The crossings between ``clk`` and ``pclk`` and the resets' paths from their
pins are bounded to one core period, 6.836 ns. In functional mode the scan
ports keep half a period, 3.4 ns.

The macros' clock-to-output carries the 5% late derate of sign-off's
on-chip variation, which matters for the two paths that hold no logic:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - At 6.836 ns
   * - 512x64 read data, multicycle of two
     - 13.672 - 6.73 x 1.05 - 0.25 = 6.36 ns for wire and setup.
   * - 256x32 read data to the table word register
     - 6.836 - 0.25 - 5.44 x 1.05 = 0.87 ns for wire, clock skew and setup,
       against 1.85 ns at 128 MHz. The word register must stay at the
       macro's pins.
   * - Lane 0's rotated spectrum to the east edge
     - About 2.5 ns of the 6.59 ns for 5.1 mm, repeated.
   * - Transport register to the ``rotated_*`` pins
     - 2.69 ns inside the budget. The transport registers may be clocked up
       to about 0.15 ns ahead of the mean arrival, because their inputs have
       about 4 ns to spare, and hold on their outputs is then checked again.
   * - Core reset release
     - Recovery from the synchronizer to every ``clk`` register in one
       period (see `Reset release tree`_).

Both paths without logic are held to at least 0.1 ns of slack on the flow's
timing. At the grade's period, revision B's release layout fails on 196
endpoints (run r09), in the delay model's sums, the rotator's partial sums
and the phase accumulator. The RTL changes below remove the model's and the
phase accumulator's paths, and synthesis for the grade's period closes the
rotator's. Each change keeps revision B's cycle behaviour at every port, so
revision B's testbench and reference model judge the grade unchanged.

Delay model
~~~~~~~~~~~

The model's sums change once per frame index and must be ready for the
scheduler's decision at cycle 64 of the slot, so they may take more cycles.
At 6.836 ns the 32-bit low sums (``accel`` into ``rate_low``, ``rate_low``
into ``delay_low``) and the high half's overflow select no longer fit in one
cycle. We split each low half's carry chain into two registered 16-bit
segments, keeping the existing registers and adding one carry flop per sum:

==============================  =====================================================
Edge at the end of cycle        Written
==============================  =====================================================
224 (commit of a normal frame)  bits 15:0 of ``rate_low`` and ``delay_low``, lower carries
225 (advance)                   bits 31:16 of both, their carries, and the register
                                ``delay_overflow``
226 (step)                      ``M[65:32]`` and the rate's high half, saturated or
                                loaded from the pending set, and the status pulses
==============================  =====================================================

The scheduler gives the model its commit of a normal frame one cycle ahead
of ``advance`` for the first segment, so the step starts one cycle earlier
and ends at the same edge as in revision B. Each segment of the model delay
is summed at the edge that replaces the same segment of the rate, so
``M(k)`` still takes ``rate(k-1)``. ``M(k+1)`` is complete from cycle 227,
93 cycles before the next decision.

The high half of the model delay, ``M[65:32]``, is written at one edge, the
end of cycle 226, as in revision B. APB reads ACTIVE_DELAY from it, clamped,
in any cycle, and a high half written in two parts would show for one cycle a
value that the model never held (row SG-2 of *Penola-DSC plan review*). Its
own path is shortened instead: whether the high sum overflows needs only the
top three bits of ``M`` and the carry into bit 31, so it is computed in the
advance cycle, while the high halves hold still, and registered. The step
cycle's saturation select then comes from that register. No register that
APB reads (ACTIVE_DELAY and the STATUS bits 0, 1, 6 and 7) changes at the
edges of cycles 224 and 225.

Phase accumulator
~~~~~~~~~~~~~~~~~

The phase accumulator adds the slope once per channel, a 32-bit recurrence
in one cycle. Its failing path began at the slope queue's read pointer, went
through the 8-to-1 select of the head entry's tag, which revision B added,
and fanned out to the 32 bits of the offset select ahead of the adder. The
slope queue now holds the head entry's tag in a register of its own, loaded
from the next read pointer, with a push into the entry that becomes the head
passed on at once. The offset select stays in stage 0.

Rotator
~~~~~~~

The baseline's failing rotator paths end in the partial sums of stage 4
(-0.320 ns on revision B's layout). Synthesized for 6.836 ns, stage 4 meets
the period with the rest of the multiplier (+0.429 ns on the routed trial of
run r09), so no rotator path calls for an RTL change. On the grade's signed-off
layout, sign-off's slow corner gives the phase path these worst slacks over
all lanes (run s10): table word +0.496 ns, stage 3 +0.635 ns, stage 4
+0.611 ns and stage 5 +0.755 ns. Stages 3 to 5 lie within 0.14 ns of each
other, so a rebalance could move about 0.07 ns. We therefore keep revision B's
rotator unchanged and its seven stages as they are. Two rebalanced variants
were synthesized and grew the rotator by 11,600 and 19,200 um2. They would
have fitted in the area left, but they answer no failing path, and neither
was laid out.

Reset release tree
~~~~~~~~~~~~~~~~~~

At 128 MHz the core reset release reaches its 17,000 reset pins through the
buffers that electrical repair strings along the strip, up to about 45 of
them. At the grade we build the release as a balanced, unregistered buffer
tree from the synchronizer instead, with one branch per lane column and the
same number of buffers to every register, at a fanout of at most 8. A flow
script finds the columns from the macros by query. The release must stay
unregistered: a register stage in each column would release the lanes one
edge after the frame timer and the bridge, and would reset a lane in the
middle of scan shift (row SG-1 of *Penola-DSC plan review*).

Area of the grade
~~~~~~~~~~~~~~~~~

The core's 65% is 3.961 mm2. Less the SRAMs' 1.597 mm2, standard cells may
take 2.364 mm2. Revision B has 2.271 mm2 after routing (run s07), so every
added register, upsized cell and repair buffer of the grade comes out of
0.093 mm2, about 1,340 scan flops for all eight lanes. The grade is
synthesized and its area recorded by unit beside revision B's in *Cell
counts by unit* before it is routed.

Build of the grade
~~~~~~~~~~~~~~~~~~

The grade's RTL is a patch in ``eco/b146/`` that make applies to a copy of
revision B's patched sources. Revision B's testbench and model are used as
they are. The layout runs revision A's floorplan, grid and stage scripts on
the grade's netlist with the grade's constraints
(``constraints/penola_dsc_b146.*.sdc``) and a variant file of settings and
added steps (``flow/penola_dsc/b146.tcl``), in a build folder of its own.
Revisions A and B are built as before.

Two of the added steps come from the grade's first sign-off. Lane 7's delay
buffer is the end macro of the lower row, and lane 6's buffer closes the band
north of it, so a net between that band and the buffer's pins must go round
both macros. The grade keeps that band free of cells by a placement blockage,
except for a strip of eight rows along the north edge for the port buffers
and first registers of lane 7's sample inputs. The second repair after
routing aims at 0.35 ns of setup slack and a slew of 0.85 ns on the flow's
nominal extraction, because sign-off's slow corner reads long nets behind
small drivers up to 0.31 ns slower (r12).

Layout update 1.2
-----------------

Release 1.2 lays out revisions A and B and the grade again, with the same
RTL, constraints, outline, pins, macros and power grid as release 1.1, so the
chip's top sees new timing models and clock insertion figures only. Each
change first landed as a setting of each design, switched off, and a design
was switched on only together with its passing sign-off and renewed views
(row LU-2, runs r13 and s15). With all three switched, the settings were
taken out, and ``flow/penola_dsc/layout_1_2.tcl`` now holds the layout's
settings for every design. Release 1.1's layouts rebuild from its release
commit.

Extraction after routing
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off takes wire resistance from the technology LEF and times the slow
corner at 1.12 times the rules' capacitance and the fast corner at 0.88
times. The flow's routed repairs read the rules' own resistance, about half
of sign-off's on long nets (r12), at one nominal scale. In release 1.2 the
route stage extracts with the LEF's resistance and a copy of the rules with
each corner's capacitance scale, written into the build folder:

1. Setup and slew are repaired on the slow corner's wires.
2. Hold is repaired on the fast corner's wires, with a margin of 0.03 ns.
3. Setup is repaired once more on the slow corner's wires, since hold
   buffers can slow a setup path, and slack over 0.1 ns is given back for
   area.

The place-and-route stages of release 1.2 also read the platform's copy of
the cell library, as sign-off and the hand-off do. Its revision is about 5%
faster at the slow corner than the kit's, which synthesis keeps.

``test_mode`` stays held at 0 during the setup repairs. Released, it opens
the reset's test bypass from ``rst_n``, and the repair then times that path
at the functional clock and strings buffers along it for nothing. The final
timing report takes each corner's parasitics the same way, and
``6_final.corners.rpt`` gives the worst setup and hold at both corners for
comparison with sign-off's.

The margins were set again from the first layouts on this extraction (run
r13). Resistance still spreads net by net, so the slew target after routing
stays at 1.0 / 1.12 = 0.89 ns, and sign-off read the worst slew 0.04 to
0.05 ns under it. The flow read setup 0.05 to 0.09 ns under sign-off, so the
area recovery stops at 0.1 ns, and the grade's second routed repair of
release 1.1 (0.35 ns of setup and a slew target of 0.85 ns) is dropped. The
flow read hold 0.01 to 0.03 ns above sign-off on each design's worst
endpoint, and the hold margin of 0.03 ns stays (row LU-1).

Transport at the east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 272 transport registers (``rotated_data``, ``rotated_valid`` and
``rotated_first`` of every lane) are held in a fenced region of 150 x 300 um
at the east end of the SRAM-free band. A flow script finds it from the
``rotated_*`` pins and the macros: it is centred on the pins' span and kept
60 um clear of the macros above and below at the east end, which puts it at
x = 5,094 to 5,244 um and y = 208 to 507 um. The region holds the 272 scan
flops at about a third of its area. The long wire from each rotator now lies
in the register-to-register path, up to about 4.9 mm for lane 0 in a full
cycle (7.56 ns at 128 MHz, 6.59 ns at the grade), and the output path keeps
at most a few hundred um of wire within the 3.66 ns (A, B) and 2.69 ns
(grade) that the budget leaves. The latency stays seven cycles in every lane.

Table words at their macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 256x32 macro's read leaves 0.87 ns at the grade for wire, skew and setup
into the table word register. The 32 data outputs lie along about 400 um of
the pin edge in two groups of 16, split by the address, clock and enable
pins. Each lane's 32 word registers are held in two fenced strips, one over
each group: from the first to the last data output of the group (168.6 um)
and eight rows deep (30.2 um) past the macro's 12 um halo. The registers are
assigned to a strip by the data output that drives them, and the middle
stays free for the address pins' hold buffers (row LU-3).

Lane 7's band, and the reset release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revisions A and B take the grade's placement blockage north of lane 7's delay
buffer (see `Build of the grade`_). They also take the grade's balanced reset
release tree (see `Reset release tree`_). With the transport registers at the
east end, the repair buffers that carried the release in release 1.1 strung
up to 40 buffers along the strip, and recovery read +0.05 ns on the new
extraction in revision B's first layout (run r13).

Area
~~~~

Under the outline's 60%, revision A's cells may take 2.059 mm2 and had
2.043 mm2 in release 1.1, so A has about 0.016 mm2 for the repeaters of the
transport paths, the reset tree and the repairs on the new extraction. Its
cell area is recorded at every stage (row LU-5). Under 65%, standard cells may
take 2.364 mm2, which leaves revision B 0.093 mm2 and the grade 0.091 mm2
over release 1.1.

Library update 1.3
------------------

Release 1.3 implements and signs off all three designs on the kit's own
revision of the SG13G2 standard cell library, revision 0.1.4 (November
2025), at the slow, typical and fast corners. Release 1.2 was signed off on
the platform's copy of the library, revision 0.1.3 (June 2025), which
sign-off reads when its configuration names no library. A chip team signs
off on the kit's current library, and the two revisions time differently:
0.1.4 gives each input pin a capacitance range, whose greatest value the
timer takes for setup and slew and whose least for hold. Their tables
differ little (see below). The RTL, constraints, outline, pins, pin order,
macro placement and power grid are those of release 1.2.

One library
~~~~~~~~~~~

Synthesis, placement, the clock tree, routing, every repair, the flow's
final timing, the hand-off's timing models, the own timing checks and each
design's sign-off configuration read revision 0.1.4 of the kit's Liberty at
each corner. Sign-off gets it by the configuration's three corner entries,
which name the kit's files. The technology and cell LEFs stay the
platform's, whose cell LEF differs from the kit's only in its bus bit
characters, and the SRAMs keep the kit's views. The change landed as a
setting of each design (``platform`` or ``kit``), switched off with the
release 1.2 layouts rebuilding byte for byte, and each design was switched
on with its sign-off figures, run record and renewed views (run r14). With
all three switched, the setting was taken out, and the three layouts rebuilt
byte for byte without it. Release 1.2's layouts rebuild from its release
commit.

What the library changes
~~~~~~~~~~~~~~~~~~~~~~~~

Timed on revision 0.1.4, release 1.2's layouts lost 0.25 to 0.30 ns of setup
at the slow corner (A -0.070 ns, B -0.094 ns, the grade +0.077 ns) and 12 to
23 ps of hold at the fast corner (A -0.002 ns, B -0.005 ns), and 0.04 to
0.09 ns at the slow corner (r14). On A's worst setup path and its worst
hold path, all of the change comes from the capacitance ranges: timed with
0.1.4's tables and each range collapsed to its single value, both paths
read within 0.1 ps of 0.1.3 (row CL-2). The setup path's data stages were
each about 5% slower under 8% more load. On the hold path the launch clock
arrived 12 ps earlier and the capture clock 9 ps later, of which the
reconvergence credit gave 15 ps back.

Hold on sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's extraction misreads the resistance of a few nets, so its routed
hold repair can leave an endpoint under the 0.03 ns margin that sign-off
reads lower (row CL-1). After routing, stage ``5_3_eco`` has sign-off
extract the routed layout (``--only parasitics`` on a copy of the design's
configuration that names the routed DEF) and reads those parasitics corner
by corner. Every endpoint under 0.03 ns of hold at either corner is padded
to the margin, only those, and the changed nets are routed again. Where no
endpoint is under the margin, the routed database passes through unchanged.
On release 1.2's layout of revision A timed on 0.1.4, the round found five
endpoints under the margin, lane 3's ``A_DIN[26]`` at -0.003 ns the worst,
and four hold buffers mended them (r14).

Margins
~~~~~~~

The flow was measured against sign-off on the first layouts on revision
0.1.4 (r14). The flow read setup 0.03 to 0.09 ns under sign-off, so area
recovery after routing still stops at 0.1 ns. Sign-off's worst slew was
0.02 to 0.04 ns under the routed slew target of 0.89 ns, which stays. The
flow read hold at the fast corner up to 0.02 ns above sign-off, and the
round on sign-off's parasitics now holds every endpoint to the 0.03 ns hold
margin at both corners.
