r15: RTL repairs of release 1.4, new layouts of all three designs, and sign-off s24
===================================================================================

Release 1.4 mends four faults in the RTL (*Penola-DSC releases, Release 1.4*)
and lays out revisions A and B and the speed grade again, in release 1.3's
outline, pins, macros, grid and cell library. The flow ran at 8 threads,
two or three designs side by side.

Faults and their tests
----------------------

Each fault was first shown by a testbench case or an own check on the
release 1.3 RTL, then mended, and the same case passes on all three designs:

.. list-table::
   :header-rows: 1

   * - Fault, cause
     - Case
     - Before the mend
   * - The rotator's stage-4 high sums were 24 bits, and
       ``2 x 32,768 x 128 = 2^23`` wrapped to ``-2^23``
     - run ``deferral``: lane 0's word 0 at 0xFE01_FE01, a deferred step to
       delay 512 puts channel 128 on index 512, driven with 0x8000_8000
     - ``lane 0: rotated_data 00008000, expected 00007fff``
   * - ``rst_n`` cleared the bridge's response bank while the APB side's
       synchronizer had already seen the acknowledge
     - run ``resets_together``: ``rst_n`` falls 0.2 ns after a ``clk`` edge at
       every cycle of a table read, a refused table write, an unlisted read
       and a table write, and stays low 2,048 cycles
     - ``read of 2740 returned 00000000, expected 1234090a``, ``write to 2740
       ended OKAY, expected apb_slverr``, ``read of 6100 ended OKAY``
   * - registers that ``rst_n`` clears asynchronously drove the table macros'
       enables, address and data
     - ``make check-table-inputs`` (``-b``, ``-b146``)
     - 14, 25 and 17 registers in each lane's input cone, 91, 179 and 115
       with an asynchronous reset over the block, ``TABLE INPUTS FAIL``
   * - the grade's ``advance_follows`` had no reset condition
     - run ``rst_mid_traffic``: ``rst_n`` between the edge that commits a
       normal frame and the next edge
     - ``Assertion failed in ... delay.model.advance_follows`` (grade only)

The accepted table write passes on both RTLs, because its answer carries no
data. The assertion case was placed by calibration: one edge earlier or later
does not fire it. All twelve runs of the three benches passed on the mended
RTL in Verilator and in four states (``make bench-4state``, ``-b``, ``-b146``).
B's and the grade's twelve runs took 32 to 42 s together on a loaded machine,
around the 40 s that the bench should keep to.

First layouts
-------------

The first layouts of the mended RTL (commit 8ae9c2a) passed the flow gate in
A and B (setup +0.184 and +0.203 ns, hold +0.053 and +0.056 ns) and failed it
in the grade::

    FAIL  pins over a limit at the slow corner: slew 7, capacitance 0, fanout 0
    bridge.response_data[19]$_DFF_P_/RESET_B    0.89    1.07   -0.18 (VIOLATED)

All seven pins were RESET_B pins of registers without a reset, on one net
behind 11 buffers and inverters from a single ``sg13g2_tiehi``. Synthesis
ties every such RESET_B to one cell, and the registers without a reset now sit
in every lane, so repair buffered that constant net along the strip. The
floorplan stage now gives every tie load its own tie cell
(``repair_tie_fanout``, commit bb0460e), and all three layouts were run again.

Final layouts
-------------

Flow figures of the final layouts (commit bb0460e, ``6_final`` reports and
flow gate):

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - Grade
   * - Setup, slow corner (ns)
     - +0.171
     - +0.161
     - +0.136
   * - Hold, fast corner (ns)
     - +0.055
     - +0.061
     - +0.053
   * - Cells synthesized (release 1.3)
     - 105,281 (104,437)
     - 112,179 (110,112)
     - 112,350 (111,658)
   * - Standard cell area (mm2), utilization
     - 2.054, 59.9%
     - 2.275, 63.5%
     - 2.290, 63.8%
   * - Router markers, pins over a limit
     - 0, 0
     - 0, 0
     - 0, 0
   * - DEF, GDS (sha256, first 8)
     - 8ec03c69, b2a7ef02
     - 9d2017bb, 4723bfb0
     - 4298c149, 5b639d09

Stage ``5_3_eco`` found one endpoint under its 0.03 ns margin on sign-off's
parasitics in A (``A_DIN[62]`` of lane 3's delay buffer, +0.027 ns, for which
its round added no instance) and one in B (lane 1's ``A_DIN[62]``, +0.024 ns,
one instance added), and none in the grade. Sign-off reads the fast-corner
hold at +0.050, +0.046 and +0.029 ns.

Equivalence
-----------

``make equiv`` on A's routed netlist ran out of its 1,800 s with exit 2, with
15 bits of lane 0's ``rotation.imag_high`` undecided (2,459 to 3,543 gates
over 49 inputs each). The synthesized netlist proved in 24 s, the placed one
(written from ``3_place.odb``) in 31 s, and the netlist after the clock tree
stage did not finish in 300 s, so timing repair at that stage restructures
the widened multipliers beyond what the checker settles. The routed netlist
against the placed one proved in under two minutes. ``make equiv`` now proves
the placed netlist against the RTL and the routed netlist against the placed
one (commit e930755): A, B and the grade pass in 28 to 30 s and 6 to 9 s on 4
threads. A copy of A's routed netlist with one XOR made an AND fails the
second step with NOT-EQUIVALENT (exit 1).

Sign-off s24
------------

``signoff run CONFIG --record -j 5`` (-j 4 for the grade) on the final
layouts, in the working checkout with the lock beside it, and the views of
``make handoff``, ``handoff-b`` and ``handoff-b146`` copied to ``views/``
first:

.. code-block:: text

    SIGNOFF PASS penola_dsc: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS penola_dsc_b: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS penola_dsc_b146: 31 passed; not applicable: levels, faults, record

Each run wrote its 18 figures to ``runs/signoff.csv``. The release notes give
the timing, slew, area, power and drop of each design against release 1.3
(*Penola-DSC releases, Release 1.4*). Notes of these runs worth keeping:

* equiv: ``not a full proof: 624 of 52811 compare points rest on 20000 random
  cycles (lane[0].lane_unit.rotation.imag_high[10] ...)`` in A, and the same
  624 points in B and the grade.
* mutants: A 27 of 30 and 15 of 20 caught, B 27 of 30 and 16 of 20, the grade
  28 of 30 and 16 of 20. The survivors (8, 7 and 6) are those that the proofs
  of ``make proofs`` name.

Every own check of ``make signoff``'s lists passed on each design: the mutant
proofs, the flow gate, equivalence, floorplan, same layout, utilization, scan
shift, reset X, reset tree (A: 15,370 of 15,370 reset pins through the tree,
820 registers without reset), the tables' input registers, and
check-negative's cases.

Not run: the kit's extra DRC rules on these layouts, and the whole ``make
signoff`` from a clean checkout (s25 below rebuilt the layouts and views
only).

Clean rebuild s25
-----------------

A clean clone of commit e930755, with an empty HOME and only PATH, PDK_ROOT,
FLOW_HOME, PYTHON_EXE and TMPDIR set, ran ``make -j3 gds gds-b gds-b146`` and
then ``make handoff``, ``handoff-b`` and ``handoff-b146``. The layouts equal
those of r15 byte for byte (DEF 8ec03c69, 9d2017bb, 4298c149; GDS b2a7ef02,
4723bfb0, 5b639d09), and the LEF and the three Liberty models of each design
equal the committed ``views/``. Sign-off and the own checks were not run in
that clone.

Release runs s26
----------------

``signoff run CONFIG --release`` in the working checkout of commit e4c2425,
with the lock beside it, while the landing check ran and then side by side:

.. code-block:: text

    SIGNOFF PASS penola_dsc: 31 passed
    SIGNOFF PASS penola_dsc_b: 32 passed
    SIGNOFF PASS penola_dsc_b146: 32 passed

Each record check passed 20 of 20 figures against s24's.

The landing check (``.ci/run``) on a clean clone of commit e4c2425, with an
empty HOME, passed in 2,209 s, run at low priority beside A's release run.
