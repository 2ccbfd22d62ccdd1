Frame scheduler and read pipeline
=================================

Each lane's delay path has a 256-cycle slot counter that restarts on every
``slot_next``. The scheduler decides the frame of the next slot at cycle 224
of the current one, so the reader always knows 32 cycles ahead what it will
send. The delay of the next normal frame is settled earlier, at cycle 64 of
the slot that sends the frame before it.

Slot timeline
-------------

=======  ==============================================================
Cycle    Action
=======  ==============================================================
0        the frame committed in the last slot sends its first beat
64       step decision for the next normal frame, applied at cycle 66
224      commit: the next slot's frame, its read segment and its slope
255      ``slot_next``, the reader computes beat 0 of the next frame
=======  ==============================================================

Commit
------

At cycle 224 the candidate is the oldest pending replay, or else the next
normal frame ``k``. It is committed if all its samples are in, judged from a
registered comparison of ``W`` with ``512(f+1) - d`` for frame ``f`` at delay
``d``. The comparison lags the port by three cycles, so a frame is committed
exactly when the beat with its last sample was sampled at least 35 cycles
before the slot starts. That meets both bounds of the interface, at least 8
and at most 40 cycles. Otherwise the slot stays empty and the same candidate
is tried 256 cycles later.

A committed frame pushes its slope at once, 32 cycles before its first beat.
The slope is ``(2r) mod 2^32`` with ``r = M(k) - D_used``, where the delay
model holds ``M(k)`` of the next normal frame. A replay pushes the same
value as the frame that follows it, because its spectrum is dropped and only
its pop matters. Committing a normal frame also advances the delay model,
which then has ``M(k+1)`` ready within three cycles. ``FRAME_INDEX`` and
``USED_DELAY`` change when the frame's first beat is sent.

The replay flag is set on replays and on normal frames 0, 1 and 2 after
``rst_n``.

Steps and deferral
------------------

At cycle 64 of a slot that sends normal frame ``k-1``, the scheduler samples
``W`` (beats counted up to the cycle before) and ``floor(M(k))``. Two cycles
later it has the history need ``W - 512(k-3) + D'``, formed modulo 2^25 like
the 24-bit beat count. If ``D'`` equals the delay in use, frame ``k`` keeps
it. If it differs and the need is at most 3,584, three replays ``k-3`` to
``k-1`` at ``D'`` become pending and frame ``k`` takes ``D'``. Otherwise the
step is deferred: frame ``k`` keeps the old delay, ``event_defer`` pulses and
the decision is made again for ``k+1``.

Replays ``k-3`` and ``k-2`` never wait for input. Replay ``k-1`` and frame
``k`` can wait after a step down, since they reach newer samples than frame
``k-1`` did.

Access schedule
---------------

=====  ==========================================================
Phase  Access
=====  ==========================================================
0      read, if the read segment has words left and credit allows
1      none
2      the packer's word, else a read, else the partly packed word
3      none
=====  ==========================================================

Read data is captured two cycles after the read and is pushed into the
reader's queue in the cycle after that. The packer's word always takes its
slot, so its holding register is free before the next word completes.

The buffer keeps its own copy of the word that the packer is still filling.
When phase 2 is otherwise free and that word has beats not yet in the
memory, it is written with the beats it has. Without it, a frame whose last
sample ends inside a word would be read stale if the input stopped there,
although the interface requires the frame to be sent. The unfilled beats
overwrite samples at least 4,091 behind the writer, which no frame reads.

Read segments and the lead
--------------------------

Each commit queues a read segment. A frame that follows the previous slot's
frame at the same delay continues the read pointer and needs 64 words,
because the last word of an unaligned frame is also the first of the next.
Every other frame is a restart: the first replay of a step, and any frame
after an empty slot. A restart loads the pointer with the frame's start word,
computed from ``512f - d`` during the slot, and needs 65 words when the start
is not a multiple of 8 samples. The pointer update at a segment boundary is
that one multiplexer.

The reader holds up to four words, the first two of which are the alignment
window. A read is issued only while the queue's words plus the reads in
flight number fewer than four, or fewer than five while the reader is sending
and will pop before the new word lands. In a frame this keeps two words in
the queue beyond the window's first, one more than the reads in phase 0
alone supply. An unaligned restart uses that extra word, and the next free
write slot replaces it. At 7 valid beats in 8 at least one write slot in
eight is free.

At the end of each slot the reader pops the window's first word, and also
the last word of an unaligned frame unless the next frame continues from it.
Should a word still be missing when its word time starts, the reader sends
what it has and ``event_overflow`` pulses (``STATUS`` bit 5). The queue
counts the missing word as a debt and drops the late word when it arrives,
so later frames stay aligned. Input within the 7-in-8 bound never causes
this.

Model checking
--------------

Two Murphi models check these rules, run by ``make model``. The first covers
the replay rules in quarter-slot steps, the second the read pipeline cycle by
cycle at the full pipeline depth with frames of 8 words.

=================  ==========  =========  =======================================
Model              States      Time       Properties
=================  ==========  =========  =======================================
``replay_rules``   126,365     under 1 s  frame order, three replays at the new
                                          delay, deferral, reset flagging, no read
                                          of an overwritten sample, liveness
``read_pipeline``  8,779,154   30 s       window order, no read of an unwritten
                                          beat, read lead, queue and holding
                                          register bounds, 40-cycle issue bound,
                                          liveness
=================  ==========  =========  =======================================

The models found the following while the rules were settled. Each is a case
for the testbench.

=====================================================  ==========================================
Counterexample                                         Testbench case
=====================================================  ==========================================
Every step taken: a small step, then a large one a     Steps 3, 8 and 13 slots apart at 7 in 8,
few slots later, reads replay samples that have        the second to 512. Every frame's samples
already been overwritten.                              are checked, and a deferral is expected.
History limit above 3,584: the same read of an         A step whose need lies just outside the
overwritten sample at the model's grain.               64-sample band around 3,584, both sides.
Last word of an unaligned frame kept across an empty   An input pause that leaves one slot
slot: an unaligned restart followed at once by an      empty at an unaligned delay, then an
unaligned step finds its window incomplete.            unaligned step in the frame after.
No reads in free write slots, a three-word queue, or   Unaligned steps every 24 frames at 7
no extra credit while a pop is due: the read lead is   valid beats in 8, each ``frame_start`` on
lost after an unaligned jump.                          a slot boundary and every sample checked.
No write of the partly packed word: a frame ending     Input stopped right after the last sample
inside a word is read stale after the input stops.     of a frame at delay 13, the frame sent
                                                       whole within 40 cycles of the next slot.
Reads before the packer's word in phase 2: the         Input at 7 in 8 with bursts of seven
holding register is overrun.                           beats, no sample lost.
Credit one word larger: the reader's queue             Covered by the same runs.
overflows.
=====================================================  ==========================================

Decisions taken while writing the models and the RTL:

* the commit is at cycle 224, early enough that no word of the next frame is
  read before its samples are known to be in, and late enough for the 40-cycle
  bound.
* a frame after an empty slot restarts its reads, because words read ahead
  for it could predate its samples.
* a replay's slope is that of the frame after the replays.
* ``event_overflow`` reports a read that came too late for its word time, the
  only way the buffer's schedule can fall short.

The replay model has no word alignment, and the pipeline model's buffer never
wraps, so overwrites at the old end rest on the first model and on the margin
above. Neither carries sample values, which the unit testbench and the
top-level testbench check.
