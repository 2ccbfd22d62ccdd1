s08: whole sign-off of the speed grade B146
===========================================

The grade's final layout (``make gds-b146``, commit 0c54013, DEF sha256
c665148c) was signed off with ``signoff run signoff/penola_dsc_b146.toml
--record -j 12``, after the own checks had passed on it: flow gate (setup
+0.299 ns, hold +0.064 ns on the flow's extraction, no router marker), same
layout as revision A (16 macros, 52,831 VDD and 53,720 VSS shapes), 63.53%
utilization, floorplan and scan plan, reset tree (r11), scan shift through
all 16 chains, reset X, and equivalence of the routed netlist with the
grade's RTL.

::

    FAIL  electrical   17 of 19 items passed, 294 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst _141901_/A2 1.027 ns (at most 1), _141757_/A2 1.027 ns (at most 1)
    PASS  slack        42 of 42 items passed, 304 s
    PASS  clocks       16 of 16 items passed, 798 s
    PASS  lvs          11 of 11 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1487 s
    figures: ... power_mw=178.47 period_ns=6.8359 setup_slack_ns=0.20525 hold_slack_ns=0.061086 ...
    SIGNOFF FAIL penola_dsc_b146 (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

Every other check passed: the locked bench on the RTL (256 cycles per frame,
latency 7, spread 0), coverage, mutants, gate simulation, equivalence and the
RTL match, crossings, frozen (no change in ports, pins, pin order and
outline against revision A's routed DEF), placement, grid, routing, antenna,
slack in both modes at all corners, clocks, the SDC, power, static drop, DRC
and LVS, the goals and the rebuilt views. The run wrote the grade's figures
into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Revision B at 128 MHz (s07)
     - Grade at 146.29 MHz (s08)
   * - Setup slack, functional, slow corner
     - +0.668 ns
     - +0.205 ns
   * - Setup slack, scan shift, slow corner
     - +4.645 ns
     - +3.105 ns
   * - Hold slack, fast corner
     - +0.044 ns
     - +0.061 ns
   * - Mean ``clk`` insertion, slow, typical, fast
     - 1.788, 1.143, 0.771 ns
     - 1.755, 1.124, 0.763 ns
   * - Port registers' spread about the mean, functional, slow
     - 0.144 ns
     - 0.089 ns
   * - Power on the workload
     - 156.4 mW
     - 178.5 mW
   * - Static drop, VDD and VSS
     - 0.121% and 0.132%
     - 0.160% and 0.106%
   * - Cell area, utilization
     - 2.271 mm2, 63.48%
     - 2.275 mm2, 63.53%

The two paths without logic of row SG-3 keep more than 0.1 ns on the flow's
extracted timing of the final layout (``make retime``): the table word
register +0.429 ns and the transport register to the ``rotated_*`` pins
+0.299 ns, with +0.103 ns of hold at the fast corner. The transport registers
were not clocked early. Sign-off's worst functional setup path is +0.205 ns.

The slew miss
-------------

The eight pins are the loads of one net, ``net37738``, driven by a repair
buffer north of lane 7's delay buffer, where placement put a register of
lane 7's frame reader. Four of its loads lie south of the macro, so the net
carries about 0.34 pF of wire round it. The flow reads 0.75 ns on its own
nominal extraction, while sign-off times the slow corner at maximum RC and
reads 1.027 ns. A first layout of the grade failed on the same pins, and a
second repair after routing with a limit of 0.85 ns (``routed_slew.tcl``)
did not touch them, because the flow's figure was already under it. So the
route stage's margin, which served revisions A and B (s05), is not enough for
a net whose resistance counts too.

The miss stands in ``signoff/pending`` with its figure. The fix at its cause
keeps lane 7's reader registers south of the macro, or failing that an ECO
repeater on the net; neither was run, for lack of time, so the grade is not
signed off. Not run either: the release sign-off (``--release``) and
``make signoff`` of all three from a clean checkout.

With the row in ``signoff/pending``, ``--only electrical`` on the same layout
reads the miss as open:

::

    OPEN  electrical   17 of 19 items passed, 193 s
    SIGNOFF PARTIAL penola_dsc_b146 (not signed off): 0 passed; open: electrical; ...
