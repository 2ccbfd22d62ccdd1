s03: whole sign-off of revision A
=================================

The whole sign-off of r04 (commit 7538ef2, frozen outline) ended in
``SIGNOFF PASS penola_dsc: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, and its figures are recorded in ``runs/signoff.csv``.
The run took about 20 minutes on this machine. ``make signoff`` from a clean
checkout of commit 40463a1 rebuilt the same layout and ended in
``SIGNOFF PASS`` again, with the record check matching all 20 figures, and
every own check passed after it. Lines of the report:

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 828 points of power.sources; VSS at the 840 points of power.sources
    PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked
    PASS  lvs          11 of 11 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, func
     - +0.753 ns
   * - Setup slack, slow corner, shift
     - +4.164 ns
   * - Hold slack, fast corner
     - +0.058 ns
   * - Clock insertion delay (clk, slow / fast)
     - 3.08 / 1.31 ns
   * - Clock skew (clk)
     - 0.261 ns
   * - Skew at port registers
     - 0.155 ns
   * - Clock-pin slew, typical
     - 60 ps
   * - Static drop
     - 0.128% (1.54 mV)
   * - Power on the workload
     - 165.1 mW
   * - Utilization
     - 59.9%
   * - Line and branch coverage
     - 99.7% and 98.8%
   * - Mutants caught (all, control)
     - 90% and 80%
   * - Synthesized cells, placed cells
     - 104,437 and 126,556
   * - Lane spectrum skew (bench, one_lane_step)
     - 4 spectra

Not run: the kit's extra DRC rules and the density rules, which a release
also leaves out at this size, and the Murphi models, which run outside
sign-off (``make model``).

Seven mutants survive, and each was run side by side with the real RTL over
the bench's runs and stimulus aimed at it, comparing every output in every
cycle. Five showed no difference at any port: the partial-word write
repeating the same word (4), the lane's slot pulse left without reset, which
its readers' own reset covers (98), the scheduler's commit and decision flags,
which repeat what the slot already holds (102, 104), and the APB address
reload from a bus that APB keeps stable (103). Two change data outputs only
while their valid is low, where the interface defines no value (16, 27). The
one that needed a long run, bit 12 of the switch index, is caught by the
``long_count`` run. These comparisons are simulations, not proofs.
