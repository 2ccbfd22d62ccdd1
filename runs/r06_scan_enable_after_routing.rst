r06: scan-enable slew after routing, with the new clock tree
=============================================================

Revision A was laid out again with the clock tree of r05 (commit 5cd6eaa,
``make gds``). It routed with no router markers and +0.808 ns of setup slack,
but the landing gate failed on three pins:

::

    bridge.response_gate.gate/SCE           1.00    1.14   -0.14 (VIOLATED)
    apb.apb_rdata[27]$_DFFE_PP0P_/SCE       1.00    1.14   -0.14 (VIOLATED)
    load_slew33570/X                        1.00    1.14   -0.14 (VIOLATED)
    FAIL  pins over a limit at the slow corner: slew 3, capacitance 0, fanout 0

A partial sign-off run on the same layout showed the same pins at 1.278 ns.
The net is a branch of the ``scan_en`` tree, a ``sg13g2_buf_1`` that the
global-route stage inserted to serve an APB read-data register at x = 1,813 um
and the bridge's response clock gate at x = 2,759 um. On the global route's
estimate the branch had 0.109 pF of wire, and extraction after detailed
routing gave 0.191 pF. The repairs on extracted wires in the route stage did
not see it, because the functional constraints hold ``scan_en`` at 0 and the
timer checks no slew on a net held constant. s02 found the same class of fault
after placement and lifted the case analysis for the repairs up to global
route, but not for the route stage.

Two changes followed. The route stage now lifts the case analysis of
``scan_en`` and ``test_mode`` around its repairs on extracted wires (commit
c6032f5), and the global-route stage keeps a fifth of the slew limit back
when it repairs with the test ports free, since its estimate read this branch
45% short (commit b1aa15a). The margin alone did not clear the branch (1.24 ns
after it), the route stage's repair did.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, slow corner for setup and slew, fast for hold)
     - r05 tree, before
     - r06, after
   * - Pins over the slew limit (landing gate, extracted)
     - 3 (worst 1.14 ns)
     - 0
   * - Worst setup slack
     - +0.808 ns
     - +0.679 ns
   * - Worst hold slack
     - +0.044 ns
     - +0.050 ns
   * - Router markers
     - 0
     - 0
   * - Utilization
     - 59.8%
     - 59.7%

The flow's setup figure fell by 0.13 ns with the two changes. We did not trace
which repair moved the worst path, and sign-off s04 gives the slack that counts.
The layout was rebuilt at the fixed thread count of 8 and gave the same
figures as a run at 6 and 7 threads in a scratch folder. Revision B's layout
with the same scripts also passes the landing gate (r07).
