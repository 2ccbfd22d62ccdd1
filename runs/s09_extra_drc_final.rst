s09: the kit's extra DRC rules on the final layouts of revisions A and B
========================================================================

s06 ran the extra rules only on revision A's earlier layout r04. This run
took the final layouts of release 1.0, each with a configuration of its own
(``signoff/penola_dsc_extra_drc.toml`` and ``signoff/penola_dsc_b_extra_drc.toml``,
the locked limits with ``decks.extra_rules = true``), ``--only drc``, ``-j 1``
pinned to one core each, and an output folder of its own (``make extra-drc``
and ``make extra-drc-b``). Both started at 08:02 on copies of the final GDS
and DEF: revision A's DEF sha256 c56d05cd, GDS a13fe580; revision B's DEF
2ba8dee4, GDS e62c128a. On one core the extra rules run as one deck, not in
the five parts that s06 ran side by side.

Revision B
----------

The main decks (front end, back end, wells) finished with no marker. The
extra rules' deck was ended by the system after 8,609 s, with exit -9, at a
time when the machine's memory was short beside a sign-off run and a layout
run, so the run failed:

::

    ERROR drc          2 of 3 items passed, 8609 s
            error run: klayout exited with -9: ...; see .../signoff_extra_drc_b/drc/extra.log
    SIGNOFF FAIL penola_dsc_b_extra_drc (not signed off): 0 passed; failed: drc

It was not started again, since one core would have needed longer than was
left. The extra rules have therefore not been judged on revision B's final
layout.

Revision A
----------

The run ended with no marker in any deck after 16,347 s on one core:

::

    PASS  drc          3 of 3 items passed, 16347 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The reports of the extra rules, the front end, the back end and the wells
(``drc/*.lyrdb``) hold no item. Revision A's final layout is therefore clean
against the kit's extra rules, and no layout changed.

Neither run checked density, whose rules apply to a filled chip.
