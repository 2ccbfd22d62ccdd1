s02: slew on a scan-enable net, and r04
=======================================

The whole sign-off of r03 in the frozen outline (s02) passed 28 checks,
crossings and structure among them now that the register crossing and the
ignored byte offset are listed. The static drop, now fed only where the chip's
TopMetal2 straps cross our TopMetal1 pins (828 VDD and 840 VSS points), was
0.11%. One check failed:

::

    FAIL  electrical   15 of 19 items passed
        fail slew/func/slow_1p08V_125C: 18 pins over; worst bridge.response_gate.gate/SCE 1.714 ns (at most 1), apb.apb_rdata[27]$_DFFE_PP0P_/SCE 1.704 ns (at most 1)

Every pin over the limit was a scan enable, behind one buffer of the
``scan_en`` tree (``rebuffer5734``) that served lane 2 and the APB end. The
functional constraints hold ``scan_en`` and ``test_mode`` at 0, and the timer
then gives the nets behind them no slew, so the flow's repair had never looked
at the tree below the port. Its ``-case_ports`` option covers only the port's
own net. r01's placement happened to keep that tree short, so s01 passed.

The flow now lifts the case analysis of both test ports for every electrical
repair (commit 7538ef2), and the landing gate reads the extracted parasitics
and counts slew, capacitance and fanout violations with the test ports free,
so CI catches this class of fault. The gate reported 9 pins over on r03 and
none on r04.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 / s02
     - r04 / s03
   * - Worst slew on a scan enable, slow corner
     - 1.714 ns
     - under 1.0 ns
   * - Setup slack (sign-off)
     - +0.700 ns
     - +0.753 ns
   * - Hold slack (sign-off)
     - +0.073 ns
     - +0.058 ns
   * - Utilization
     - 59.9%
     - 59.9%
