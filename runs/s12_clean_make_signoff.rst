s12: make signoff of all three from a clean checkout
====================================================

``make -j2 signoff HANDOFF_JOBS=4`` ran on a fresh clone of commit 1d44f97,
with an empty home folder and nothing else on the machine, and ended with
exit 0 after 133 minutes. It synthesized and laid out revisions A and B and
the speed grade B146 from the committed files, built the hand-off views of
each, and ran the whole sign-off of each followed by its own checks.

::

    SIGNOFF PASS penola_dsc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS penola_dsc_b: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS penola_dsc_b146: 31 passed; not applicable: lock, levels, faults

The lock check is not applicable in a clean checkout, which holds no copy of
the locked files beside it. It passed in the release runs s07 and s11, which
ran in the working checkout. The rebuilt check passed for all three, so the
committed LEF and Liberty equal the views that this run built.

Layouts
-------

The three routed DEFs are byte for byte the ones that the sign-off runs
judged: c56d05cd for A and 2ba8dee4 for B (release 1.0, s07), 82ad40df for
the grade (s10, s11).

Figures
-------

The record check compared 20 figures of each design with ``runs/signoff.csv``
and passed. A's and the grade's figures equal the record to its six digits.
Revision B's record dates from s05, an earlier layout, and four of B's
figures differ from it by less than the check's tolerance:

.. list-table::
   :header-rows: 1

   * - Revision B
     - Record (s05)
     - s12
   * - Setup slack, slow corner
     - +0.667761 ns
     - +0.667728 ns
   * - Cell area
     - 2,271,360 um2
     - 2,271,407 um2
   * - Wire length
     - 8,069,750 um
     - 8,068,753 um
   * - Power on the workload
     - 156.365 mW
     - 156.363 mW

The main figures, as in the README and the runs s07 and s10:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - B146
   * - Setup slack, slow corner (ns)
     - +0.771
     - +0.668
     - +0.178
   * - Hold slack, fast corner (ns)
     - +0.036
     - +0.044
     - +0.029
   * - Static IR drop, worst rail
     - 0.114%
     - 0.132%
     - 0.145%
   * - Power on the workload (mW)
     - 163.2
     - 156.4
     - 178.8
   * - Utilization
     - 59.74%
     - 63.48%
     - 63.50%

Own checks
----------

Every own check passed after each sign-off run: the flow gate (A +0.679 /
+0.051 ns, B +0.585 / +0.064 ns, grade +0.444 / +0.056 ns on the flow's
timing, 0 router markers), equivalence of the routed netlist with the RTL
(exit 0, 18 s, 18 s and 63 s), the floorplan and scan plan, utilization
(59.74%, 63.48%, 63.50%), scan shift through all 16 chains, the reset X
simulation, revision A's bad inputs (each failing as expected), the same
layout as A for B and the grade, and the grade's reset tree (18,358 of
18,358 reset pins through 12 levels, at most 8 pins on 2,670 nets, skew
between columns 0.058 ns against 0.200 ns).

Later commits
-------------

The commits after 1d44f97 move the place-and-route tool's own commands and
options out of the flow's scripts (``tools/pnr_commands.tcl``) and change
comments and documents. Rebuilt in the working build folder with them, all
three layouts give the same DEF, netlist, SPEF and GDS as before, and
revision A's hand-off views equal s12's file for file (the SPEFs apart from
their date line). ``make signoff`` was not run again on the later commits.

s13: revision B's record renewed
--------------------------------

Revision B's rows of ``runs/signoff.csv`` had come from s05, whose layout was
replaced before the release. ``signoff run signoff/penola_dsc_b.toml --record
-j 12`` on the release layout (the working checkout at commit 0546fcc, DEF
2ba8dee4) wrote them again from that layout:

::

    SIGNOFF PASS penola_dsc_b: 31 passed; not applicable: levels, faults, record

The lock check passed, and the four figures of the table above now hold
s12's values. The other 14 figures did not change.
