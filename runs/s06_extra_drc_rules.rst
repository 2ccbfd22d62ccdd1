s06: the kit's extra DRC rules on revision A
============================================

The sign-off configuration leaves the kit's extra DRC rules out, as a release
does above 10,000 cells, because they run on one core and take hours on a
core of this size. We ran them on their own with a configuration of their own,
``signoff/penola_dsc_extra_drc.toml`` (the locked limits, ``decks.extra_rules
= true``), ``--only drc`` and an output folder of its own, on a copy of the
routed layout so that flow runs could go on meanwhile (``make extra-drc``
makes the copy and runs it).

The first run took the GDS and DEF of r04, the layout that s03 signed off
(commit 24cbef6 for the configuration). It ended in 7,253 s with no marker:

::

    PASS  drc          3 of 3 items passed, 7253 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
     - Time (s)
   * - Extra rules, part 0
     - 194
     - 0
     - 6,838
   * - Extra rules, parts 1 to 4
     - 5
     - 0
     - 844 to 3,993
   * - Extra rules, part 5
     - 93
     - 0
     - 1,190
   * - Main rules (front end, back end, wells)
     -
     - 0
     - 546 to 1,577

The final layout of revision A has a new clock tree (r05) and new repairs
after routing (r06, s05), so a second run on its GDS (DEF sha256 c56d05cd,
GDS a13fe580) was started. It was stopped after 28 minutes, with no deck
finished, when the machine's memory ran short beside the release runs, and
it was not repeated. The extra rules have therefore been run on r04's layout
only, not on the final layouts of revision A or B. The two differ from r04 in
the clock tree's buffers and in repair cells, on the same cell library, macros
and grid.

Density was not checked in either run. The density rules apply to a filled
chip, and this block has no metal fill of its own.
