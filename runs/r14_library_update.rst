r14: library update 1.3, measured and implemented on the kit's cell library
============================================================================

Release 1.3 moves all three designs from the platform's copy of the SG13G2
cells (revision 0.1.3), on which release 1.2 was signed off, to the kit's
revision 0.1.4 at every corner. The change is the setting ``CELL_LIBRARY``
of each design (``flow/flow.mk``). It landed switched off, and with it off
the release 1.2 layouts rebuilt byte for byte, before and after stage
``5_3_eco`` was added (DEF 5afb9b0c, 61d034cc and b4ee5b0b, GDS 4569a968,
09786783 and 72f21783). The flow ran at 8 threads.

Release 1.2's layouts timed on revision 0.1.4
---------------------------------------------

Sign-off ran ``--only timing`` on the three release 1.2 layouts with a scratch
configuration: each design's own, with three corner entries that name the
kit's Liberty. It is written into the build folder and is not committed, and
its corner entries are those that the designs' configurations now carry.
The 0.1.3 columns are the release runs s16 on the same files. Worst slack by
mode and corner, and the worst slew of each corner over both modes (ns). The
table was printed by ``flow/lib/signoff_figures.py`` from the runs'
``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A on 0.1.3
     - A on 0.1.4
     - B on 0.1.3
     - B on 0.1.4
     - grade on 0.1.3
     - grade on 0.1.4
   * - setup func slow
     - +0.233
     - -0.070
     - +0.202
     - -0.094
     - +0.331
     - +0.077
   * - hold func slow
     - +0.045
     - +0.032
     - +0.190
     - +0.096
     - +0.182
     - +0.145
   * - setup func typ
     - +2.371
     - +2.335
     - +2.235
     - +2.194
     - +1.419
     - +1.378
   * - hold func typ
     - +0.023
     - +0.013
     - +0.092
     - +0.052
     - +0.091
     - +0.062
   * - setup func fast
     - +2.691
     - +2.657
     - +2.609
     - +2.571
     - +1.745
     - +1.709
   * - hold func fast
     - +0.010
     - -0.002
     - +0.018
     - -0.005
     - +0.036
     - +0.014
   * - setup shift slow
     - +4.108
     - +4.064
     - +5.159
     - +5.121
     - +3.628
     - +3.597
   * - hold shift slow
     - +0.254
     - +0.220
     - +0.231
     - +0.191
     - +0.250
     - +0.211
   * - setup shift typ
     - +5.644
     - +5.614
     - +6.258
     - +6.234
     - +4.926
     - +4.903
   * - hold shift typ
     - +0.139
     - +0.103
     - +0.132
     - +0.099
     - +0.126
     - +0.092
   * - setup shift fast
     - +6.479
     - +6.456
     - +6.847
     - +6.830
     - +5.662
     - +5.644
   * - hold shift fast
     - +0.055
     - +0.028
     - +0.057
     - +0.026
     - +0.051
     - +0.022
   * - slew slow
     - 0.839
     - 0.884
     - 0.851
     - 0.901
     - 0.887
     - 0.893
   * - slew typ
     - 0.208
     - 0.211
     - 0.208
     - 0.215
     - 0.182
     - 0.182
   * - slew fast
     - 0.171
     - 0.174
     - 0.130
     - 0.141
     - 0.118
     - 0.118

Every setup, hold and slew check that failed:

* A: setup at the slow corner, -0.070 ns, on lane 3's
  ``table_lookup.sine[10]`` to ``rotation.imag_high[23]`` (5 of 33,440
  endpoints miss). Hold at the fast corner, -0.002 ns, at lane 3's
  ``A_DIN[26]``, the endpoint of row CL-1.
* B: setup at the slow corner, -0.094 ns (1 endpoint). Hold at the fast
  corner, -0.005 ns, at lane 3's ``A_DIN[63]``.
* The grade passed slack and electrical, at +0.077 ns of setup and +0.014 ns
  of hold.

Every layout passed electrical, clocks, sdc, constrained and exceptions on
0.1.4. Setup fell by 0.25 to 0.30 ns at the slow corner and by about 0.04 ns
at the others. Hold fell by 12 to 23 ps at the fast corner and by 13 to 94
ps at the slow corner, B's the most, twice the fast corner's loss or more,
as row CL-1 foretold. The worst slew at the slow corner rose by 0.006 to
0.050 ns.

One path of each kind on both revisions
---------------------------------------

A's worst setup path and worst hold path on 0.1.4 were timed again on each
revision, stage by stage, with sign-off's parasitics of the release run
(``flow/lib/library_paths.tcl``; each ``-through`` pin of the 0.1.4 path is
given, so that both revisions time the same stages;
``flow/lib/library_compare.py`` lines them up). To part the capacitance
ranges from the tables (row CL-2), each path was also timed on a run-time
copy of 0.1.4 whose capacitance ranges are collapsed to the pin's single
value (``flow/lib/library_single_caps.py``, a copy in the build folder
only). The own script reproduces sign-off's slack on 0.1.4 (-0.0696 and
-0.0020 ns) and reads +0.0106 ns of hold on 0.1.3, against sign-off's
+0.0097 ns in s16.

.. list-table::
   :header-rows: 1

   * - Part of the path (ns)
     - Setup, slow corner
     - Hold, fast corner
   * - Slack on 0.1.3
     - +0.2663
     - +0.0106
   * - Slack on 0.1.4's tables with single capacitances
     - +0.2662
     - +0.0106
   * - Slack on 0.1.4
     - -0.0696
     - -0.0020
   * - Launch clock
     - +0.0164
     - -0.0122
   * - Data path
     - +0.3116
     - -0.0062
   * - Capture clock
     - -0.0184
     - +0.0089
   * - Reconvergence credit (required time)
     - +0.0129
     - -0.0145
   * - Library setup or hold time
     - -0.0025
     - +0.0001

Causes:

* The tables. On both paths 0.1.4's tables with 0.1.3's single capacitances
  time within 0.1 ps of 0.1.3, so no delay, slew or constraint table on
  these cells moves either path. The power tables that differ (row CL-2)
  bear on the power figure only, which the release notes compare.
* Pin capacitance. All of the change comes from the ranges. On the setup
  path's 36 data stages the load rose by a median 7.9% (1.1% to 17.7%) and
  the delay by a median 5.0% (0.4% to 8.7%), 0.312 ns in all. The setup
  time's 2.5 ps comes from the slower data slew, not from its table.
* The clock tree's early and late split. On the setup path the launch clock
  (late) arrives 16 ps later and the capture clock (early) 18 ps earlier. On
  the hold path the launch clock (early) arrives 12 ps earlier and the
  capture clock (late) 9 ps later. The two hold branches share five levels
  of the tree, from the root to ``clkbuf_5_4_0_clk``, and the reconvergence
  credit gives 15 ps of the split back there, so the hold path loses 6.6 ps
  on the clock below the split and 6.2 ps on faster data.

First layouts on 0.1.4
----------------------

All three designs were laid out with ``CELL_LIBRARY=kit`` in build folders
of their own, with release 1.2's margins (setup recovery to 0.1 ns, slew
target 0.89 ns, hold margin 0.03 ns). Each closed at its first layout.
Flow figures by stage: worst setup at the slow corner, worst hold at the
fast corner (ns), and cell area (mm2, without fill):

.. list-table::
   :header-rows: 1

   * - Stage
     - A
     - B
     - Grade
   * - Placement
     - +0.224, -0.232, 1.969
     - +0.126, -0.234, 2.165
     - -2.339, -0.229, 2.179
   * - Clock tree
     - +0.606, +0.100, 2.042
     - +0.676, +0.100, 2.259
     - +0.368, +0.100, 2.271
   * - Global route (no overflow)
     - +0.455, +0.100, 2.053
     - +0.643, +0.099, 2.275
     - +0.492, +0.100, 2.291
   * - Final (0 router violations)
     - +0.149, +0.062, 2.042
     - +0.324, +0.038, 2.275
     - +0.238, +0.059, 2.291
   * - Utilization (check-utilization)
     - 59.71%
     - 63.54%
     - 63.80%

The grade's placement miss is one path, ``rotation.imag_low[10]`` to
``rotation.rotated_data[27]`` of lane 0, which the clock tree stage's repair
closed. A's cells took 2.042 mm2, 1,440 um2 more than its release 1.2 layout on
0.1.3, and 0.017 mm2 under the 2.059 mm2 that the outline's 60% allows.

Sign-off ``--only timing`` on these layouts, with the designs' corner
entries:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A
     - B
     - Grade
   * - setup func slow
     - +0.232
     - +0.352
     - +0.325
   * - hold func slow
     - +0.189
     - +0.227
     - +0.178
   * - setup func typ
     - +1.970
     - +2.213
     - +1.498
   * - hold func typ
     - +0.100
     - +0.126
     - +0.089
   * - setup func fast
     - +2.451
     - +2.589
     - +1.743
   * - hold func fast
     - +0.042
     - +0.049
     - +0.040
   * - setup shift slow
     - +4.357
     - +5.061
     - +3.430
   * - hold shift slow
     - +0.312
     - +0.271
     - +0.285
   * - setup shift typ
     - +5.758
     - +6.206
     - +4.779
   * - hold shift typ
     - +0.171
     - +0.126
     - +0.143
   * - setup shift fast
     - +6.542
     - +6.815
     - +5.532
   * - hold shift fast
     - +0.075
     - +0.049
     - +0.055
   * - slew slow
     - 0.854
     - 0.871
     - 0.865
   * - slew typ
     - 0.215
     - 0.207
     - 0.193
   * - slew fast
     - 0.138
     - 0.133
     - 0.128

All three passed slack, electrical, clocks, sdc, constrained, exceptions,
corners and parasitics on 0.1.4 at their first layout. B's ``clk`` skew read
0.399 ns and its port registers' spread 0.285 ns (0.248 and 0.156 ns on
release 1.2), inside the clocks check's bound.

Flow against sign-off
---------------------

The flow's final report (``6_final.corners.rpt``, its own extraction of each
corner) against sign-off on the same layouts (ns):

.. list-table::
   :header-rows: 1

   * - Figure, flow / sign-off
     - A
     - B
     - Grade
   * - Setup, slow corner
     - +0.149 / +0.232
     - +0.324 / +0.352
     - +0.238 / +0.325
   * - Setup, fast corner
     - +2.454 / +2.451
     - +2.580 / +2.589
     - +1.728 / +1.743
   * - Hold, slow corner
     - +0.218 / +0.189
     - +0.235 / +0.227
     - +0.223 / +0.178
   * - Hold, fast corner
     - +0.062 / +0.042
     - +0.038 / +0.049
     - +0.059 / +0.040

Setup at the slow corner reads 0.028 to 0.087 ns under sign-off in the flow,
as on 0.1.3 (0.066 to 0.090 ns), so the gap came from extraction, not from
the library, and 0.05 ns is still not met for A and the grade. Hold at the
fast corner reads up to 0.020 ns above sign-off in A and the grade, and
0.011 ns under it in B. On sign-off's own parasitics, the flow's timer read
A's layout within 2 ps of sign-off: setup +0.2299 against +0.232 ns, hold
+0.0426 against +0.042 ns at the fast corner and +0.1894 against +0.189 ns
at the slow corner.

Margins set again
-----------------

* Setup recovery after routing stays at 0.1 ns: the flow reads setup up to
  0.087 ns under sign-off, so the recovered layouts keep more than 0.1 ns at
  sign-off (+0.232, +0.352 and +0.325 ns).
* The slew target after routing stays at 0.89 ns: sign-off's worst slew at
  the slow corner is 0.854, 0.871 and 0.865 ns, 0.02 to 0.04 ns under it.
* The hold margin stays at 0.03 ns at both corners, and stage ``5_3_eco``
  now holds every endpoint to it on sign-off's own parasitics, so the flow's
  reading of hold 0.02 ns high no longer decides (row CL-1). Sign-off's
  worst hold of the three layouts is +0.040 to +0.049 ns at the fast corner
  and +0.178 to +0.227 ns at the slow corner.

Hold on sign-off's parasitics
-----------------------------

Stage ``5_3_eco`` (``flow/lib/signoff_eco.tcl``) has sign-off extract the
routed layout (``--only parasitics``, 6 minutes at 4 threads) and repairs
hold on those parasitics wherever an endpoint is under 0.03 ns at either
corner.

Its repair was first run on release 1.2's layout of revision A with the
cell library set to the kit's, where sign-off had read -0.002 ns at lane 3's
``A_DIN[26]``. It found five endpoints under the margin, all SRAM data
inputs (``A_DIN[26]`` -0.003 ns fast and +0.028 ns slow, lane 5's
``A_DIN[48]`` +0.017 ns, lane 3's ``A_DIN[1]`` +0.028 ns, lane 1's
``A_DIN[54]`` +0.029 ns), padded them with 4 hold buffers and 0 resized
cells, and routed the changed nets again with 0 violations in 15 seconds.
When the repair could also pad the endpoints that met the margin, the same
round had added 310 buffers (``tools/README.rst``). Sign-off ``--only
slack`` on the result read hold at +0.028 ns at the fast corner, from -0.002
ns. Its worst endpoint is lane 7's ``input_data[5]`` from the
port ``sample_data[117]``, at +0.0279 ns both before and after the round:
the round's listing did not name this port path, which the flow's timer reads at or
above the margin and sign-off 2 ps under it. That is a weakness of the
listing at ports, which the final layouts do not meet (their worst hold is
+0.040 ns or more, every endpoint over the margin). Setup stayed at -0.070
ns there, as release 1.2's layout of A on 0.1.4 misses setup regardless.

On the final layouts of all three designs the round found no endpoint under
the margin, and the routed database passed through unchanged.

Switched
--------

Each design's setting was then switched to ``kit`` in ``flow/flow.mk`` and its
sign-off configuration took the three corner entries. The flow rebuilt all
three in their own build folders byte for byte as the first layouts above
(DEF 68d0ab61, 3bbf71ea and d66a5fdb; GDS 4e105d65, f74b9e18 and f70cb2fd),
with stage ``5_3_eco`` finding no endpoint under the margin in any of them:

.. list-table::
   :header-rows: 1

   * - Stage 5_3_eco, on sign-off's parasitics, test ports free (ns)
     - A
     - B
     - Grade
   * - Worst hold, slow corner
     - +0.189
     - +0.227
     - +0.174
   * - Worst hold, fast corner
     - +0.043
     - +0.031
     - +0.039
   * - Endpoints under 0.03 ns
     - 0
     - 0
     - 0

With ``scan_en`` and ``test_mode`` both free the round times paths that
neither mode has, such as the reset's test bypass at the functional clock,
so its hold is the lower bound of the two modes' (B's +0.031 ns against
sign-off's +0.049 ns) and its setup figure in the stage report is no
sign-off figure.

Sign-off ``--only placement,routing,power,ir,size`` on the switched layouts
passed in every design and gave the figures that ``runs/signoff.csv`` now
holds, with those of the timing runs above:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - Grade
   * - Cell area (um2)
     - 2,041,726
     - 2,275,249
     - 2,290,816
   * - Wire length (m)
     - 7.72
     - 8.37
     - 8.58
   * - Power on the workload, typical corner (mW)
     - 168.3
     - 162.9
     - 186.9
   * - Static drop, VDD and VSS
     - 0.171% and 0.107%
     - 0.142% and 0.122%
     - 0.206% and 0.177%

The hand-offs (``make handoff``, ``make handoff-b``, ``make handoff-b146``)
were built from the switched layouts, read back with the same slack at all
964 ports in both modes at all three corners, and renewed the committed
views (``make views``, ``views-b``, ``views-b146``). The whole sign-off of
each design on these files is the release run s19.

With all three designs switched, the setting was taken out: the flow, the
hand-off and the own checks read revision 0.1.4 alone, and stage
``5_3_eco`` always runs. The three layouts rebuilt byte for byte without it
(DEF 68d0ab61, 3bbf71ea and d66a5fdb; GDS 4e105d65, f74b9e18 and f70cb2fd),
and stage ``5_3_eco`` again found no endpoint under the margin.
