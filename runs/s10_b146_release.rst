s10 and s11: whole and release sign-off of the speed grade B146
===============================================================

The grade's layout after r12 (``make gds-b146``, commit aa3b5ed) was signed
off with ``signoff run signoff/penola_dsc_b146.toml --record -j 12``, after
the own checks had passed on it: flow gate (setup +0.444 ns, hold +0.056 ns
on the flow's extraction, no router marker), same layout as revision A, 63.50%
utilization, floorplan and scan plan, scan shift through all 16 chains, reset
X, the reset tree (levels 12 to 12, 2,669 buffers, 18,358 sinks, skew between
columns 0.058 ns of the last sink) and equivalence of the routed netlist with
the grade's RTL (exit 0 after 120 s). ``make handoff-b146`` and
``make views-b146`` renewed the views first, and the run found them equal to
the committed ones.

::

    PASS  electrical   19 of 19 items passed, 424 s
    PASS  slack        42 of 42 items passed, 439 s
    PASS  frozen       4 of 4 items passed, 672 s
    PASS  drc          3 of 3 items passed, 1917 s
    PASS  lvs          11 of 11 items passed, 1759 s
    figures: ... power_mw=178.81 period_ns=6.8359 setup_slack_ns=0.17823 hold_slack_ns=0.028781 ...
    SIGNOFF PASS penola_dsc_b146: 31 passed; not applicable: levels, faults, record

It wrote the grade's figures into ``runs/signoff.csv``, and the slew row left
``signoff/pending``, which is now empty and removed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Grade, first layout (s08)
     - Grade, final layout (s10)
   * - Setup slack, functional, slow corner
     - +0.205 ns
     - +0.178 ns (``lane[4]`` table select to ``bridge.response_data[0]``)
   * - Setup slack, scan shift, slow corner
     - +3.105 ns
     - +3.386 ns
   * - Hold slack, fast corner
     - +0.061 ns
     - +0.029 ns (``lane[5]`` packer to its delay buffer's ``A_DIN[59]``)
   * - Worst slew, slow corner
     - 1.027 ns, 8 pins over
     - 0.869 ns
   * - Mean ``clk`` insertion, slow, typical, fast
     - 1.755, 1.124, 0.763 ns
     - 1.831, 1.184, 0.813 ns
   * - Port registers' spread about the mean, functional, slow
     - 0.089 ns
     - 0.085 ns
   * - Power on the workload
     - 178.5 mW
     - 178.8 mW
   * - Static drop, VDD and VSS
     - 0.160% and 0.106%
     - 0.138% and 0.145%
   * - Cell area, utilization
     - 2.275 mm2, 63.53%
     - 2.273 mm2, 63.50%

On the flow's extracted timing of the same layout (``make retime``), the two
paths without logic of row SG-3 keep +0.499 ns (table word register) and
+0.484 ns (transport register to the ``rotated_*`` pins, hold +0.078 ns at
the fast corner). The core reset's recovery is +3.452 ns (slow) and
+5.236 ns (fast), and its removal +2.153 ns and +0.875 ns. With the views in
the block's place (``make handoff-compare``), every port's worst slack is
within 0.009 ns of the block's, the model at most 0.005 ns optimistic.

The fast-corner hold slack of +0.029 ns at an SRAM data input is the
smallest of the three designs (A +0.036 ns, B +0.044 ns).

Release run (s11)
-----------------

A first ``--release`` run of the same layout was ended by the system after
23 minutes (killed for memory), while the kit's extra DRC rules on revision
B and the hand-off steps of a clean-checkout ``make signoff`` shared the
machine. That ``make signoff`` was stopped, and ``signoff run
signoff/penola_dsc_b146.toml --release -j 12`` was repeated at commit 9abd55d
with only the extra DRC run beside it:

::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=178.81 period_ns=6.8359 setup_slack_ns=0.17823 hold_slack_ns=0.028781 ...
    SIGNOFF PASS penola_dsc_b146: 32 passed; not applicable: levels, faults

Every figure equals s10's, and the record check compared them with
``runs/signoff.csv``.

The stopped ``make signoff`` (``HANDOFF_JOBS=2``) ran on a clean clone of
commit 9abd55d. Before it was stopped it had rebuilt all three layouts: DEF
sha256 c56d05cd (A) and 2ba8dee4 (B), as in release 1.0, and 82ad40df for
the grade, the layout that s10 and s11 judged. It had also built revision A's
hand-off views in 18 minutes, with LEF and Liberty equal to ``views/a``. It
was stopped in revision B's hand-off, so none of its sign-off runs or own
checks ran. A whole ``make signoff`` and ``make handoff`` of all three from a
clean checkout, which release 1.1 still needs, were not run.

Extra DRC rules on revision B
-----------------------------

``make extra-drc-b`` ran the kit's extra DRC rules on a copy of revision B's
final layout (DEF sha256 2ba8dee4, the layout of release 1.0) on one core,
with its own configuration and output folder, beside the runs above:

::

    PASS  drc          3 of 3 items passed, 18806 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The extra-rule deck alone took 15,717 s and 11.6 GB, with 0 markers. The
first try (s09) had been ended by the system for memory. Revisions A and B
have now passed the extra rules on their final layouts, and the density rules
were not run on either.
