s07: release sign-off of both revisions
=======================================

Both revisions' final layouts were signed off with the release bars
(``signoff run CONFIG --release``), with nothing in ``signoff/pending``.
Revision A's run took the layout of r06 rebuilt with the route stage's slew
bound (commit f511495 and later), and revision B's the same scripts on B's
netlist. The committed hand-off views were rebuilt from these layouts before
the runs (``views/a``, ``views/b``, ``make views``).

::

    SIGNOFF PASS penola_dsc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS penola_dsc_b: 32 passed; not applicable: levels, faults

Revision A's record check matched all 20 figures of s04, and revision B's all
20 of s05. Revision B's electrical check, which failed in s05, passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup slack, slow corner, func / shift
     - +0.771 / +4.123 ns
     - +0.668 / +4.645 ns
   * - Hold slack, fast corner
     - +0.036 ns
     - +0.044 ns
   * - clk insertion, slow / typical / fast
     - 1.700 / 1.082 / 0.731 ns
     - 1.788 / 1.143 / 0.771 ns
   * - clk skew, port-register spread
     - 0.247, 0.165 ns
     - 0.245, 0.144 ns
   * - Core reset recovery, slow corner
     - +1.122 ns
     - +1.015 ns
   * - Synthesized cells, registers
     - 104,437, 16,243
     - 110,112, 18,419
   * - Cell area, utilization
     - 2.043 mm2, 59.74%
     - 2.271 mm2, 63.48%
   * - Power on the workload, clock part
     - 163.2 mW, 28.0 mW
     - 156.4 mW, 26.0 mW
   * - Static drop
     - 0.114%
     - 0.132%
   * - Coverage, lines / branches
     - 99.7% / 98.8%
     - 99.7% / 98.8%
   * - Mutants caught, all / control
     - 90% / 80%
     - 90% / 75%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Frozen against A (ports, pins, pin order, outline)
     -
     - 0 changes

Revision B's core reset recovery at the slow corner is 1.015 ns here (13.0%
of the period), 0.03 ns under s05's, still over the 10% of r08. Eight mutants
survive in B: A's seven at new numbers and mutant 95, which s05's record
argues can show at no port. The kit's extra DRC rules and the density rules
were not run in either release run (s06).

``make signoff`` from a clean checkout of commit 018ce2e then rebuilt both
layouts (the same DEFs byte for byte), built the hand-off views of both
revisions, and gave ``SIGNOFF PASS penola_dsc: 31 passed`` and ``SIGNOFF PASS
penola_dsc_b: 32 passed`` with the same figures, followed by a pass of every
own check (landing gate, equivalence, floorplan, utilization, same layout,
scan shift, reset X and the bad inputs). The whole run took 102 minutes.
