r13: layout update 1.2, decided at placement, routing and sign-off's timing
============================================================================

Release 1.2 lays out revisions A and B and the grade again with four changes
of the plan (routed repairs on sign-off's extraction at each corner, the
transport region at the east edge, the table word strips and lane 7's north
band for A and B). Each change is a setting of each design, so every layout
below was first tried in a build folder of its own with ``LAYOUT=1.2`` on the
command line, while the release 1.1 layouts rebuilt byte for byte with the
settings off (DEF c56d05cd, 2ba8dee4 and 82ad40df). The flow ran at 8
threads, about 2 minutes from floorplan to GDS for each design.

First layouts
-------------

All four changes went in together. Revision A came out at +0.586 ns of setup
and 60.07% utilization, over the outline's 60%. Revision B missed setup by
0.338 ns on reset recovery.

Two causes were found in the route stage's log and paths:

* The routed repairs released ``test_mode`` from case analysis, as release
  1.1 did, so that the test nets' slew is repaired. With ``test_mode`` free,
  the reset's test bypass from ``rst_n`` is timed at 128 MHz, and on the new
  extraction that path read -2.86 ns on 6,600 endpoints right after detailed
  routing. The setup repair strung ``sg13g2_buf_16`` buffers along it, which
  took most of revision A's 6,300 um2 of routed repairs. ``test_mode`` now
  stays held during the setup repairs and is released for the hold repair
  only, whose setup target is set far below zero so that it cannot chase
  the same path.
* The core reset's release in A and B runs through the repair buffers of
  electrical repair. With 272 registers moved to the east end, revision B's
  release to ``lane[5].lane_unit.rotation.rotated_data[8]`` ran through 40
  buffers and read +0.053 ns after repair, against +0.860 ns on release
  1.1's B layout timed the same way. A and B now take the grade's balanced
  release tree (12 levels, 2,352 buffers in A).

With both fixes and the setup slack over 0.1 ns given back for area in the
last routed repair, revision A had 2.042 mm2 of cells (59.71%).

Cell timing against sign-off
----------------------------

``signoff run --only slack`` on that layout of A read +0.485 ns of setup
where the flow read +0.149 ns. On the same path
(``lane[5].lane_unit.rotation.data_3[3]`` to ``real_high[23]``) every cell of
the flow was about 5% slower. Sign-off reads the platform's copy of the cell
library, revision 0.1.3, and the flow read the kit's, revision 0.1.4. The
flow's place-and-route stages now read the platform's copy for release 1.2,
as the hand-off already did. Synthesis keeps the kit's, so the netlists are
unchanged.

Extraction compared
-------------------

On each design's final layout, net by net over the 3,000 nets with the most
capacitance outside the clock trees, sign-off's SPEF of each corner over the
flow's ``6_final.slow.spef`` and ``6_final.fast.spef``
(``flow/lib/spef_ratios.py``, sign-off's SPEFs from the runs in the next
table). The two corners give the same ratios, since both scale the same
extraction:

.. list-table::
   :header-rows: 1

   * - Sign-off over the flow
     - Revision A
     - Revision B
     - Grade
   * - Capacitance, median (10% and 90% points)
     - 0.999 (0.989, 1.011)
     - 1.000 (0.991, 1.010)
     - 0.998 (0.987, 1.011)
   * - Resistance, median (10% and 90% points)
     - 0.929 (0.630, 1.254)
     - 0.985 (0.668, 1.291)
     - 0.967 (0.682, 1.284)

In r12, on the grade's release 1.1 layout, the flow's capacitance stood at
0.97 before sign-off's scale of 1.12, and its resistance at 1.89 (1.53 and
2.46). Capacitance now agrees at both corners. Resistance agrees in the
median and still spreads net by net, as it did in r12 with ``-lef_res``. The flow reads more on the tail, for example
5,213 ohm against 1,099 ohm on ``net27766``, 0.1 pF from a repair buffer to
lane 3's ``A_DIN[26]``. There the flow reads a slower slew at the SRAM's pin,
so a smaller hold requirement, and puts that endpoint's hold 0.113 ns above
sign-off's. That is sign-off's worst hold endpoint in revision A.

Flow against sign-off
---------------------

Each design's final routed database (DEF sha256 5afb9b0c for A, 61d034cc
for B and b4ee5b0b for the grade), the flow's ``6_final.corners.rpt`` beside
``signoff run --only slack`` with its own ``--out`` (functional mode, which
binds; ``--only slack,electrical`` for the grade):

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), flow / sign-off
     - Revision A
     - Revision B
     - Grade
   * - Setup, slow corner
     - +0.143 / +0.233
     - +0.112 / +0.202
     - +0.265 / +0.331
   * - Hold, fast corner
     - +0.043 / +0.010
     - +0.035 / +0.018
     - +0.048 / +0.036
   * - Setup, fast corner
     - +2.654 / +2.691
     - +2.555 / +2.609
     - +1.699 / +1.744
   * - Hold, slow corner
     - +0.208 / +0.045
     - +0.186 / +0.190
     - +0.205 / +0.182
   * - Worst slew, slow corner (sign-off)
     - 0.839 ns
     - 0.851 ns
     - 0.887 ns

Setup comes within 0.066 to 0.090 ns, the flow on the safe side. Hold at the
fast corner comes within 0.012 to 0.033 ns, the flow above sign-off. Revision
A's slow-corner hold is 0.163 ns apart, on the same SRAM input as its fast
hold, which is the resistance tail above. The aim of 0.05 ns is met for the
grade's setup and for hold at the fast corner, not for A's and B's setup,
where the gap is in the flow's favour of caution, nor on A's one tail net.

Margins set again
-----------------

* The last routed setup repair gives slack over 0.1 ns back for area
  (``-recover``), twice the gap that LU-1 aims at. It took revision A from
  2.057 to 2.040 mm2 of cells between global and detailed routing.
* The slew target after routing stays at 0.89 ns. Sign-off read the worst
  slew 0.04 to 0.05 ns under it in A and B.
* The grade's second routed repair of release 1.1 (0.35 ns of setup and a
  slew target of 0.85 ns) is dropped, and the grade takes A's and B's
  margins. Its first layout on the new extraction, with that repair, read
  +0.384 ns in the flow and +0.527 ns at sign-off (kit cells), and +0.395 ns
  in the flow with the platform's cells. Without it the grade reads +0.331 ns
  of setup and 0.887 ns of slew at sign-off.
* The hold margin after routing stays at 0.03 ns. The flow reads hold at most
  0.033 ns above sign-off on each design's worst endpoint, and sign-off's
  worst hold is +0.010 to +0.036 ns.

Results
-------

Revision A, cell area by stage (the outline's 60% allows 2.059 mm2, row
LU-5):

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement
     - Clock tree
     - Global route
     - Final
     - Utilization
   * - Release 1.1
     - 1.962
     - 2.025
     - 2.043
     - 2.043
     - 59.74%
   * - First 1.2 layout
     - 1.966
     - 2.042
     - 2.058
     - 2.064
     - 60.07%
   * - Reset tree, ``test_mode`` held, recovery
     - 1.969
     - 2.042
     - 2.053
     - 2.042
     - 59.71%
   * - Platform's cells (final)
     - 1.969
     - 2.045
     - 2.057
     - 2.040
     - 59.69%

Detoured nets (routed over 0.5 mm longer than the half-perimeter,
``flow/lib/detoured_nets.py``; it gives the 48 nets of r12 on the grade's
release 1.1 layout):

.. list-table::
   :header-rows: 1

   * - Detoured nets, worst detour, of them round lane 7's delay buffer
     - Release 1.1
     - Release 1.2
   * - Revision A
     - 54, 0.85 mm, 4
     - 54, 0.88 mm, 0
   * - Revision B
     - 143, 2.63 mm, 70
     - 71, 1.22 mm, 0
   * - Grade
     - 48, 0.89 mm, 0
     - 63, 1.11 mm, 0

Every layout routed with no router marker and no global-route overflow. The
floorplan check puts every transport register within 150 um of the east
core edge and every table word register within 40 um of its sine table's
pin edge, over its own group of data outputs.
