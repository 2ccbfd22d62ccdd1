s15: whole sign-off of the release 1.2 layouts
==============================================

Each design's release 1.2 layout (r13) was signed off whole with
``signoff run CONFIG --record -j 12``, one design at a time, after its
hand-off views had been built and copied into ``views/``. The record option
wrote each design's figures to ``runs/signoff.csv``, so the record check reads
"not applicable" in these runs.

::

    SIGNOFF PASS penola_dsc: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS penola_dsc_b: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS penola_dsc_b146: 31 passed; not applicable: levels, faults, record

The layouts are DEF sha256 5afb9b0c (A), 61d034cc (B) and b4ee5b0b (the
grade), built by ``make gds``, ``make gds-b`` and ``make gds-b146`` with the
release 1.2 settings at 8 threads. They were built again byte for byte after
the last change of the settings, and again after the settings were taken out
of the stage scripts (commit 8a4cefb). The rebuilt check passed in each run, so the committed
views equal those of these layouts. Revision B's and the grade's frozen
checks held their ports, pins, pin order and outline to revision A's new
layout with no change, and the project's same-layout check holds A to a
digest of its release 1.1 layout (outline, 964 pins, 16 macros, 106,551
supply shapes), with no difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Grade
   * - Setup, functional mode, slow corner
     - +0.233 ns
     - +0.202 ns
     - +0.331 ns
   * - Hold, functional mode, fast corner
     - +0.010 ns
     - +0.018 ns
     - +0.036 ns
   * - Setup / hold, shift mode (slow / fast corner)
     - +4.108 / +0.055 ns
     - +5.159 / +0.057 ns
     - +3.628 / +0.051 ns
   * - Mean ``clk`` insertion, slow, typical, fast
     - 1.815, 1.156, 0.780 ns
     - 1.882, 1.209, 0.826 ns
     - 1.709, 1.098, 0.751 ns
   * - Port registers' spread about the mean
     - 0.109 ns
     - 0.156 ns
     - 0.148 ns
   * - Cell area, utilization
     - 2.040 mm2, 59.69%
     - 2.255 mm2, 63.21%
     - 2.293 mm2, 63.84%
   * - Power on the bench's workload
     - 167.9 mW
     - 162.7 mW
     - 188.1 mW (at 146.29 MHz)
   * - Static drop, VDD / VSS
     - 0.118% / 0.128%
     - 0.161% / 0.124%
     - 0.187% / 0.140%
   * - Mutants, all / control
     - 90% / 80%
     - 90% / 75%
     - 90% / 75%

The lowest figure is revision A's hold at the fast corner, +0.010 ns, from a
repair buffer's long net to lane 3's ``A_DIN[26]``, where the flow reads a
resistance 4.7 times sign-off's and a hold of +0.123 ns (r13). It passes.

After each run the project's own checks passed on the same files: the flow
gate, equivalence of the routed netlist with the RTL (eqcheck exit 0), the
floorplan check with the transport and table word regions, utilization, the
scan shift through all 16 chains, the reset X simulation, the reset release
tree (13, 12 and 11 buffer levels to every sink in A, B and the grade, 0.096, 0.154 and 0.080 ns between columns), and the same-layout checks (A against
its release 1.1 digest, B and the grade against A).

Revision B's bench and the mutant proofs of s14 were merged after B's run
and after the grade's bench and mutant checks had run, so both runs judged
the earlier bench. The new bench's bench, coverage and mutant checks passed
for B and the grade in s14 (the grade's mutants at 93.3%), and the whole
sign-off was not run again with it.

The landing check (``.ci/run`` with an empty home folder, on a clean clone
of commit 3cf727e, which holds these layouts) passed in 1,261 s: revision A's
part in 1,003 s, B's in 1,174 s and the grade's in 1,261 s, side by side.

Not run in these runs: the kit's extra DRC rules and the density rules
(release notes). A ``--release`` run of revision A, started later beside the
extra DRC runs with 4 cores, was stopped after 29 minutes when free memory
fell under 3 GB. It had passed 22 checks and reached no verdict.

The kit's extra DRC rules were started on all three layouts, one core each.
That first set was lost at 2 hours in, when the session's shell was restarted,
revision A's run near its end. Runs on A and on the grade were started again
and had not finished after 2 hours. Revision B's was not started again. No
extra-rule result of release 1.2 is recorded.
