s19 to s23: release 1.3
=======================

Release runs of the three designs (s19), ``make signoff`` of all three from
a clean checkout (s20, and again in s22 after the disk filled), and the kit's
extra DRC rules on the three release 1.3 layouts (s21, and again in s23).
Every layout here is the one of r14: DEF sha256 68d0ab61
(A), 3bbf71ea (B) and d66a5fdb (the grade), GDS 4e105d65, f74b9e18 and
f70cb2fd.

Release runs (s19)
------------------

``signoff run CONFIG --release -j 3`` ran on the release 1.3 layouts in the
working checkout of commit 25e56ec, each with its own ``--out``
(``build/signoff_release_a``, ``_b``, ``_b146``), A and B side by side and the
grade after them, beside the extra DRC runs of s21 and the clean ``make
signoff`` of s20. The layouts and hand-off views had been built at commit
9d21876, with the library setting on; commit cfccab4 took the setting out and
rebuilt the three layouts byte for byte (r14), and s20 rebuilt the views from
a clean checkout.

::

    SIGNOFF PASS penola_dsc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS penola_dsc_b: 32 passed; not applicable: levels, faults
    SIGNOFF PASS penola_dsc_b146: 32 passed; not applicable: levels, faults

The lock check passed in each, so the locked limits equal the committed
ones. The record check passed in each against ``runs/signoff.csv`` (20 of 20
figures), so the figures that r14 recorded from its timing, placement,
routing, power and drop runs came out again within 2%. The rebuilt check
passed, so ``views/`` equals the views of these layouts. DRC and LVS passed
with the kit's main rules (0 shapes missing, 0 cells differing between the
GDS and the database). Mutants: A 90% of all and 80% of control mutants
caught, B 90% and 75%, the grade 93.3% and 75%, as in release 1.2.

The own checks that CI runs and ``make signoff`` does not were run on the
same builds: ``make signoff-early``, ``signoff-early-b`` and
``signoff-early-b146`` each gave ``SIGNOFF PARTIAL`` with lock, exceptions,
constrained and sdc passed on the placed DEF (placement not applicable: an
early run judges only taps, and this kit needs none).

``make signoff`` from a clean checkout (s20)
--------------------------------------------

A clean clone of commit 25e56ec, with an empty HOME, ran ``make -j2 gds gds-b
gds-b146 power-sources`` (1,343 s) and then ``make -j2 signoff
HANDOFF_JOBS=4``. The three layouts rebuilt byte for byte (DEF and GDS as
above), and the hand-offs were built.

::

    SIGNOFF PASS penola_dsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS penola_dsc_b: 31 passed; not applicable: lock, levels, faults

A's own checks passed (mutant proofs, flow gate, equivalence with exit 0,
floorplan, same layout against release 1.1's digest, utilization, scan shift,
reset X, reset tree) except ``check-negative``: its uneven reset tree case
failed, as it must, with ``FAIL  skew between columns 0.650 ns of the last
sink``, where the expected text still gave 0.649 ns, the figure on revision
0.1.3. Commit 47fb99a gives the new figure, and ``make check-negative`` then
passed all 40 cases in the working checkout. B's own checks all passed.

The grade's sign-off passed 24 checks (slack, electrical, clocks, sdc,
constrained, exceptions, power, mutants, gatesim and others) and then failed
in rtl, routing, ir, drc and lvs with ``No space left on device``: the
machine's disk filled at 21:59, while this run, a landing check on another
clone and the three extra DRC runs wrote beside it. The grade's own checks
could not create their folders. The grade has no verdict from s20, and its
part must be run again.

The kit's extra DRC rules (s21)
-------------------------------

The three release 1.3 layouts ran against the kit's extra rules on one core
each (``signoff/penola_dsc*_extra_drc.toml`` on copies of the final GDS and
DEF), from 17:31. Each ran its rule deck to the end (16,690 s for A, 16,714 s
for B and 18,629 s for the grade) and then failed to write its marker
database and report for want of disk space:

::

    ERROR drc          2 of 3 items passed, 16714 s
            error run: sg13g2_maximal.drc stopped early: ERROR: RuntimeError: Write error on file:
            .../signoff_extra_drc_b/drc//extra.lyrdb (errno=28) in ReportDatabase::save

No marker count was read from any of them, so the extra rules stand as not
run on release 1.3.

``make signoff`` from a clean checkout, again (s22)
---------------------------------------------------

A clean clone of commit a287b11 (the release 1.3 design of 47fb99a with
records and documents only after it), with an empty HOME, ran ``make -j2 gds
gds-b gds-b146 power-sources`` and then ``make -j2 signoff HANDOFF_JOBS=4
SIGNOFF_JOBS=8``, beside the three extra DRC runs of s23 and nothing else.
The disk kept at least 48 GB free. The layouts took 1,014 s and rebuilt byte
for byte (DEF and GDS sha256 as above). The hand-offs, the three sign-off runs
and their own checks took 8,146 s more, and ``make signoff`` ended with exit
status 0.

::

    SIGNOFF PASS penola_dsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS penola_dsc_b: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS penola_dsc_b146: 31 passed; not applicable: lock, levels, faults

The lock check is not applicable in a clean clone, which has no copy of the
locked files beside it, and the release runs of s19 applied it. The rebuilt
check passed in each run (4 of 4), so the views that the clean checkout
built equal the committed ``views/``, and the record check passed 20 of 20
figures in each, so the figures of r14 and s19 came out again within 2%.
Sign-off figures read from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - Grade
   * - Setup, func, slow (ns)
     - +0.232
     - +0.352
     - +0.325
   * - Hold, func, fast (ns)
     - +0.042
     - +0.049
     - +0.040
   * - Hold, shift, fast (ns)
     - +0.075
     - +0.049
     - +0.055
   * - Power on the workload (mW)
     - 168.3
     - 162.9
     - 186.9
   * - Static drop, worst rail
     - 0.171%
     - 0.142%
     - 0.206%
   * - Utilization
     - 59.71%
     - 63.54%
     - 63.80%
   * - Mutants caught, all / control
     - 90% / 80%
     - 90% / 75%
     - 93.3% / 75%

Every own check passed in all three designs: the mutant proofs (8 for each
design, each with its negative case failing), the flow gate, equivalence of
the final netlist with the RTL (exit 0), floorplan, same layout, utilization,
scan shift through all 16 chains, the reset's four-state run and the reset
tree. ``check-negative`` passed all 40 cases, its reset tree skew case
failing as it must with ``FAIL  skew between columns 0.650 ns of the last
sink``. The surviving mutants are the ones that ``make proofs`` answers
(s14).

This is the ``make signoff`` from a clean checkout that release 1.3 needed:
all three designs pass with their own checks, so release 1.3 is made.

The kit's extra DRC rules, again (s23)
--------------------------------------

The same three configurations ran again from 23:17, one core each, beside
s22 and a landing check, on copies of the final GDS and DEF (the bytes of
r14, GDS sha256 as above), with the disk watched. All three wrote their
reports:

::

    A:     PASS  drc  3 of 3 items passed, 17666 s   (862 KLayout rules, 0 markers)
    B:     PASS  drc  3 of 3 items passed, 18596 s   (862 KLayout rules, 0 markers)
    grade: PASS  drc  3 of 3 items passed, 18343 s   (862 KLayout rules, 0 markers)

Each also found 0 shapes of the database missing from the GDS and 0 cells
differing. The SRAMs are black boxes, the kit's own, and density was not
checked, as the notes of each run state. This is the grade's first run of
the extra rules on any of its layouts.

A landing check (``.ci/run`` with an empty HOME) on a clean clone of commit
d80f4e6, which adds the s22 records to a287b11, ran at low priority beside
the three DRC runs and passed in 1,632 s (A 1,440 s, B 1,569 s, the grade
1,632 s, side by side).
