s14: surviving mutants of revisions A and B and the grade
=========================================================

Sign-off's mutant check passed on all three designs before this work, with
seven survivors in revision A and eight each in revision B and the speed grade
B146. We ran ``signoff run CONFIG --only mutants -j 4`` on each before any
change and again after. The draw comes from the RTL's text, which did not
change, so the same mutants were drawn both times.

The 23 survivors of the three designs are nine distinct changes, most of
them drawn in two or three designs at different numbers. Eight change no port
where the interface gives a value. Two of those change a data output only
while its valid is low, and the rest change no output at all, given the reset
lengths and the APB and handshake rules of *Penola-DSC interface*. We covered
each of the eight with a proof that compares the module with a copy that has
the mutant written in. The ninth, the grade's mutant 23, changes a status
bit, and revision B's saturation run now catches it.

The after runs give, for the grade::

    PASS  mutants      2 of 2 items passed, 486 s
    93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    23,all,caught,test=saturation,".../b146/src/rtl/delay_model.v:265: lane[7].lane_unit.delay.model.rate_low_fill[0] stuck at 0 ..."

and before, where it survived::

    note: survivor 23 (all): .../b146/src/rtl/delay_model.v:265: lane[7].lane_unit.delay.model.rate_low_fill[0] stuck at 0
          in '{rate_carry, rate_low[31:16]} <= rate_low_fill;', in the logic of lane[7].lane_unit.delay.model.rate_low
          (Yosys's $mux, pin B, bit 10 of 16)

.. list-table::
   :header-rows: 1

   * - Design
     - Before, all / control
     - After, all / control
     - Survivors after
   * - Revision A
     - 90% (27 of 30) / 80% (16 of 20)
     - 90% (27 of 30) / 80% (16 of 20)
     - 4, 16, 27, 98, 102, 103, 104
   * - Revision B
     - 90% (27 of 30) / 75% (15 of 20)
     - 90% (27 of 30) / 75% (15 of 20)
     - 4, 17, 31, 95, 97, 101, 102, 103
   * - Speed grade B146
     - 90% (27 of 30) / 75% (15 of 20)
     - 93.3% (28 of 30) / 75% (15 of 20)
     - 4, 17, 95, 97, 101, 102, 103

The proofs do not count in sign-off's figures, so A's and B's stay as they
were. A mutant that changes a data output while its valid is low stays a
survivor there too, because sign-off counts an output in every cycle.

Each survivor
-------------

The proof names are those of ``make proofs`` (``proofs/``). Each proof also
has a negative case, run with the mutant written into a scratch copy under
``build/proofs``, that must end with a counterexample. The last column gives
the failing assertion of that case.

.. list-table::
   :header-rows: 1

   * - Mutant (A, B, grade)
     - Change
     - Covered by
     - Negative case
   * - 4, 4, 4
     - ``delay_buffer``, ``tail_input_valid`` stuck at 1 in ``tail_complete``
     - proof ``tail_valid``: same reads, read data and outputs, and the same
       word at any watched address of the memory. The mutant writes the
       waiting partial word again, which the memory already holds.
     - the packer's words replaced by any word at any time: the memories
       part at step 16 (``reference_watched == mutant_watched``)
   * - 16, 17, 17
     - transport ``rotated_data`` never reset
     - proof ``transport_reset``: valid and first always agree, data agrees
       wherever ``rotated_valid`` is high. It differs only in reset and the
       cycle after, where the interface gives no data value.
     - data compared in every cycle: fails at step 0, in reset
   * - 27, 31, none
     - ``frame_reader``, ``active`` stuck at 1 in the ``frame_data`` select
     - proof ``reader_active``: every output agrees, ``frame_data`` wherever
       ``frame_valid`` is high
     - ``frame_data`` compared in every cycle: fails at step 3
   * - 98, 97, 97
     - the lane's ``slot_next`` never reset
     - proof ``slot_next``: the register and its copy without reset agree in
       every cycle out of reset, when ``rst_n`` spans at least two rising
       edges of ``clk`` (the interface's minimum is 2,048). Every reader of
       ``slot_next`` is reset by the same ``rst_n``.
     - a reset pulse between two edges of ``clk``: fails at step 1
   * - 102, 101, 101
     - ``frame_scheduler``, ``commit_cycle`` inverted for ``next_delay``
     - proof ``commit_next_delay``, with ``slot_next`` from the frame timer:
       every output agrees. From the commit to the slot's end the pending
       delay does not change, because replays wait at the step's delay.
     - both copies started in one arbitrary state instead of reset:
       ``used_delay`` differs at step 2
   * - 103, 102, 102
     - ``apb_slave``, ``state == IDLE`` inverted for ``request_address``
     - proof ``request_address``: APB outputs and ``request`` always agree,
       and the held words agree while the request is up and the clk domain
       is out of reset, where the bridge takes them at its issue
     - the address allowed to change within a transfer: the held address
       differs at step 5
   * - 104, 103, 103
     - ``frame_scheduler``, ``decided`` stuck at 0 after the decision
     - proof ``decided_after_decision``: every output and register but
       ``decided`` agrees. ``decided`` is read only at cycle 64 of a normal
       slot, where the normal commit before it has always cleared it.
     - arbitrary start state: the registers part at step 2
   * - none, 95, 95
     - ``frame_scheduler``, ``decided`` stuck at 0 in ``~decided``
     - proof ``decided_read``, the same invariant
     - arbitrary start state: the registers part at step 1
   * - none, none, 23
     - ``delay_model``, bit 26 of the rate's fill stuck at 0 after a
       positive rate saturation
     - caught by the ``saturation`` run (revision B's bench, also the
       grade's): every lane from SHADOW_RATE 0x7FFF_FFFF with ACCEL
       0x03FF_FFFF, whose rate sum is clamped at every index from n = 65.
       STATUS bit 6 is cleared after a decision and must be set again by the
       next index. With the mutant the rate stays below the limit at every
       other index.
     - mutant written into a scratch copy of the grade's RTL (all lanes):
       the new bench fails with ``lane 7: STATUS bit 6 is clear after index
       683, whose rate sum is clamped`` and the same on lanes 0 to 6, while
       the bench before this change passes

Proofs
------

A proof instantiates two copies of the module that ``proofs/mutate.py``
writes from the design's sources, one as it is and one with the mutant in,
and asserts that their outputs agree. The copies leave out the modules' own
assertions, as the mutant draw does. Most proofs are closed by PDR. The delay buffer's and the
scheduler's need invariants that relate the two copies' registers, which the
copies bring out as probe ports, and they close by k-induction at depth 8 and
6. Their negative cases are bounded searches of 24 and 40 cycles. The delay
buffer's memory is cut out: each copy keeps one word, at an address that the
solver picks freely, and both copies get the same read data. With reads equal
and every word equal, that read data is what each memory would return. The
``slot_next`` proof states the register from ``penola_lane`` again instead of
reading ``penola_lane.v``, which holds SRAMs and multipliers. All 24 proofs
(eight cases, three designs) pass in about two and a half minutes on one core::

    PROOF PASS tail_valid (b146): proved in 1 s; negative case fails in 12 s, step 16, at tail_valid.sv:155: assert (reference_watched == mutant_watched);
    PROOF PASS request_address (a): proved in 1 s; negative case fails in 1 s, step 5, at request_address.sv:139: assert (reference_request_address == mutant_request_address);
    PROOF PASS commit_next_delay (b): proved in 1 s; negative case fails in 2 s, step 2, at scheduler.sv:199: assert (reference_used_delay == mutant_used_delay);

PDR alone had not closed the delay buffer after 15 minutes, nor the scheduler
after 8 (its frames passed 300, a slot being 256 cycles), so those two proofs
state their invariants instead.

Each proof ends at a module's ports, and the step from there to the block's
ports rests on reading the RTL: the bridge takes the held request only at its
issue, ``slot_next``'s readers are all reset by the same ``rst_n``, and equal
memories return equal reads. The APB proof assumes that the clk domain, once
in reset, stays there for at least eight ``pclk`` cycles, far less than the
interface's 2,048 ``clk`` cycles.

Benches
-------

``signoff run CONFIG --only lock,design,bench,coverage -j 4`` passes on all
three designs after the change (``SIGNOFF PARTIAL``, 4 passed), with the
bench check taking 42 s in A and 50 s in B and the grade.

``make bench``, ``make bench-b`` and ``make bench-b146`` pass all twelve runs.
The saturation run takes 3.2 s in revision B and 4.7 s in the grade. The
bench before this change ran the grade's saturation run in 4.1 s, with mutant
23 written in, which it does not see. A's bench did not change.

The four-state simulator ran the changed saturation run alone, in revision B
and in the grade (``make bench-4state-b BENCH_TESTS=saturation``), and it
passed in both.

Not run
-------

The four-state simulator's other runs, sign-off's gate simulation and the
layouts were not run, since no RTL changed. The proofs cover each module
against its mutant, not the whole block, and the steps from a module's ports
to the block's ports are the arguments given above.
