s04: sign-off of revision A with the new clock tree
===================================================

Revision A was laid out again with r05's clock tree and r06's route stage
(commit c6032f5) and run through every group of checks but the project group
(``signoff run signoff/penola_dsc.toml --only
function,logic,timing,layout,decks --record``), since the hand-off views that
the project group holds to the rebuilt ones were still being made. It ended in
``SIGNOFF PARTIAL penola_dsc: 27 passed; not applicable: frozen, record; not
run: lock, rebuilt, levels, goals, faults`` in 23 minutes, with no check
failed, and the figures were recorded in ``runs/signoff.csv``. The bench now
has the back-to-back APB transfers. The whole sign-off with every group is
the clean-checkout run of the release.

::

    PASS  bench        16 of 16 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 511 s
    PASS  gatesim      24 of 24 items passed, 705 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        42 of 42 items passed, 267 s
    PASS  clocks       16 of 16 items passed, 748 s
    PASS  ir           2 of 2 items passed, 1066 s
    PASS  lvs          11 of 11 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 1395 s

.. list-table::
   :header-rows: 1

   * - Figure
     - s03 (old tree)
     - s04
   * - Setup slack, slow corner, func / shift
     - +0.753 / +4.164 ns
     - +0.771 / +4.123 ns
   * - Hold slack, fast corner
     - +0.058 ns
     - +0.036 ns
   * - clk insertion, slow / typical / fast
     - 3.08 / 1.94 / 1.31 ns
     - 1.70 / 1.08 / 0.73 ns
   * - clk skew
     - 0.261 ns
     - 0.247 ns
   * - Port-register spread from the mean, clk, slow corner
     - 0.090 ns
     - 0.087 ns
   * - Clock-pin slew, typical
     - 60 ps
     - 60 ps
   * - Reset recovery / removal, core reset, slow corner
     - +1.575 / +0.862 ns
     - +1.122 / +1.006 ns
   * - Power on the workload, clock part
     - 165.1 mW, 29.7 mW
     - 163.2 mW, 28.0 mW
   * - Static drop
     - 0.128%
     - 0.114%
   * - Cell area, utilization
     - 2.054 mm2, 59.9%
     - 2.043 mm2, 59.7%
   * - Coverage, lines / branches
     - 99.7% / 98.8%
     - 99.7% / 98.8%
   * - Mutants caught, all / control
     - 90% / 80%
     - 90% / 80%

The same seven mutants survive as in s03 (4, 16, 27, 98, 102, 103 and 104),
and the back-to-back transfers caught none of them. The fast-corner hold
slack is 22 ps lower than s03's. Its worst path runs from lane 3's
``tail_word[2]`` to its delay buffer's ``A_DIN[2]``, an SRAM input whose hold
the repair meets with delay cells.
