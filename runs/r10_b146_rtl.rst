r10: the speed grade's RTL changes
==================================

The grade's RTL is revision B's with ``eco/b146/rtl.patch`` (commit fa59e00).
Each change answers a path that failed in r09 on revision B's release layout
at 6.836 ns. We judged them against r09's trial, which is revision B's RTL
synthesized and laid out with the grade's constraints, through the same flow
without the reset tree (``build/b146_trial``), and the grade's RTL through the
same flow (``build/rtl_b146``).

Delay model
-----------

Both low sums were ripple chains over 32 bits (``accel[0]`` to
``rate_low[31]``, -0.392 ns), and the high half's overflow test drove about 70
loads: the 34-bit select, the low halves' clock-gate enables and their fill
values. The low halves are now summed in two 16-bit segments, at the edges of
cycles 224 and 225, with one carry flop per sum, and the overflow of the high
sum is registered in cycle 225, where it needs only ``M[65:32]``'s top three
bits and the carry into bit 31. ``M[65:32]`` is written at the end of cycle
226 as in revision B.

No register read over APB holds a partial sum (row SG-2). From
``delay_model`` APB reads only ACTIVE_DELAY, the clamp of ``delay_high``
(``M[65:32]``), whose clock gate opens only in the step cycle 226, and the
STATUS bits 0, 1, 6 and 7, which are the pulses registered at that same edge.
The segments, the carries and ``delay_overflow`` reach no read select and no
port. FRAME_INDEX and USED_DELAY come from the scheduler's registers. A
comparison of revision B's ``delay_model`` with the grade's in a simulation
harness outside the project, 4,000,000 cycles with 533,353 steps, 54,030
switches and 115,178 saturations of the model, matched every output in every
cycle, and a deliberately broken copy gave 434,266 mismatches. The harness is
not kept, so this is evidence for the record and not a check of the project.
The locked testbench's ACTIVE_DELAY checks pass.

Phase accumulator
-----------------

The accumulator's failing path began at the slope queue's read pointer and
went through the 8-to-1 select of the head entry's tag (revision B's) to the
32-bit offset select ahead of the adder. The head tag is now a register of the
queue, loaded from the next read pointer, with a push into the entry that
becomes the head passed on at once. In synthesis the adder's inputs arrive at
1.895 ns instead of 2.655 ns, and synthesis spent the gain on a smaller adder,
so the routed slack of ``phase_next`` is about that of the trial. The same
kind of harness comparison of the slope queue, 3,000,000 cycles, matched, and
a copy without the forwarding gave 31,531 mismatches.

Rotator
-------

Synthesized for 6.836 ns, stage 4 meets the period (+0.43 ns routed in the
trial, +0.44 ns with the grade's RTL), and stage 5 keeps a like margin, so
no rotator path calls for a change and there is nothing to rebalance between
them. Moving the partial-product recoding into stage 3 needs 27 select bits
per operand instead of 17, about 20 flops per lane. Two rebalanced variants
grew the rotator by 11,600 and 19,200 um2 in synthesis. Their timing was not
recorded and neither was laid out, and although they would have fitted in the
area left, they answer no failing path. The rotator is left as in revision B.
Sign-off later gave stages 3, 4 and 5 at least +0.635, +0.611 and +0.755 ns
over all lanes on the grade's layout (run s10).

Figures
-------

Slack in ns at the slow corner on the flow's timing. The global-route and
final columns are from each database with the same estimate or extraction.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - r09 baseline
     - Trial, global route
     - Grade, global route
     - Trial, routed
     - Grade, routed
   * - ``rate_low``
     - -0.392
     - +0.586
     - +0.903
     - +0.565
     - +0.900
   * - ``delay_low``
     - -0.293
     - +0.613
     - above +1.2
     - +0.559
     - +1.261
   * - ``rate_carry``
     - -0.211
     - +0.584
     - +0.958
     - +0.601
     - +0.959
   * - ``delay_carry``
     - -0.162
     - +0.602
     - +1.149
     - +0.587
     - +1.072
   * - ``delay_high``
     - -0.129
     - +0.702
     - +0.826
     - +0.568
     - +0.783
   * - low halves' clock-gate enables
     - -0.017
     - +0.603
     - +1.057
     - +0.522
     - +1.019
   * - ``phase_next``
     - -0.231
     - +0.686
     - +0.549
     - +0.609
     - +0.532
   * - rotator stage 4
     - -0.320
     - +0.466
     - +0.484
     - +0.429
     - +0.443

The grade's RTL routed with +0.233 ns worst (the transport register to
``rotated_*``), hold +0.067 ns, no router marker and 2.275 mm2 of cells
(63.5%). Its global route read -0.252 ns on lane 7's scheduler to the
delay-buffer SRAM's ``A_ADDR[7]``, logic that did not change, with more
overflow after the repair than the trial (2,480 against 538 tracks, all with
free tracks, most in the channel between lanes 6 and 7). The route stage's
repairs removed it. Synthesis's own estimate went from +0.10 to +0.19 ns.

Function
--------

The locked testbench passes all 12 runs at 6.836 ns (``make bench-b146``:
256 cycles per frame, spectrum latency 7 cycles, spread 0), and the reference
model's test passes (42 tests). Sign-off's function checks on the grade's RTL
(``--only lock,design,bench,coverage,mutants``) passed: coverage 99.74% of
lines and 98.89% of branches, mutants 27 of 30 and 15 of 20 in control logic.
The survivors, each analysed by simulation or argument and not proved:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the testbench does not see it
   * - 4, ``delay_buffer``, ``tail_input_valid`` stuck at 1
     - With input stalled and three beats packed, the same partial word is
       written again to the same address in free write slots only. Also a
       survivor in revision B.
   * - 17, transport ``rotated_data`` not reset
     - The data is checked only while ``rotated_valid`` is high, which is
       still reset. Also in revision B.
   * - 23, ``delay_model``, one bit of the upper rate segment's fill stuck
       at 0
     - After a positive rate saturation ``rate_low[26]`` would be 0. The
       bench saturates the rate only with ACCEL 0x7FFF_FFFF, which saturates
       it again at every step while the model delay is saturated, so the bit
       never reaches ACTIVE_DELAY, STATUS or a slope. A run with a saturated
       rate, a small ACCEL and the model away from its limits for 64 frames
       would catch it. Revision B's single fill value has the same gap. The
       testbench is locked for the grade, so the run waits.
   * - 95 and 103, ``frame_scheduler``, ``decided``
     - At cycle 64 of a normal slot ``decided`` is always 0, because a
       normal commit precedes every normal slot. Also in revision B.
   * - 97, ``slot_next`` not reset
     - It samples the timer's slot pulse, held at 0 from the first cycle of
       reset, long before the minimum reset ends. Also in revision B.
   * - 101, ``commit_cycle`` inverted for ``next_delay``
     - ``candidate_delay`` cannot change between cycle 224 and the slot's
       start. Also in revision B.
   * - 102, ``apb_slave``, ``state == IDLE`` inverted
     - The held request then loads in the prepared state from address and
       data that APB keeps stable, so only a protocol violation shows it.
       Also in revision B.

Noticed and left as it is: the rotator, the same RTL in revisions A and B,
wraps instead of saturating for one input far outside a real table. ``real_high`` is 24 bits, so with the
spectrum value 0x8000 + j0x8000 in quadrant 2 and both table halves at
0xFE01 or more, the output is 0x8000 where *Penola-DSC interface* gives
0x7FFF. A table loaded with a quarter wave never holds two such halves in
one word, since sine and cosine are not both near 1. A random comparison found
2,175 such cases in 2,000,000 random vectors, all of this kind. Changing it
would change revision B's behaviour at the ports, which the grade must keep,
so it stays listed for all three.

Not run on the RTL: the four-state bench, gate simulation, equivalence and the
netlist checks, which run on the grade's layout (s08).
