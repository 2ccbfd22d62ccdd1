Runs
====

Every run of the flow at full size (8 lanes, about 104,000 synthesized cells,
16 SRAMs) that decided something. Slack is at the slow corner for setup and
the fast corner for hold, from the flow's own reports, except where the
sign-off command is named. Area is standard cells without fill, decap and tap.
Utilization adds the macros and divides by the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Core (um)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Utilization
   * - r01 placement
     - 1d07886
     - 5,390.4 x 1,198.3
     - placement
     - -0.411
     - -4.127
     - -0.229 (before repair)
     -
     -
     - 1.961
     - 55.1%
   * - r01 final
     - 1d07886
     - 5,390.4 x 1,198.3
     - GDS
     - +0.704
     - 0
     - +0.042
     - 0
     - 0
     - 2.056
     - 56.5%
   * - s01 sign-off of r01
     - 1d07886
     - 5,390.4 x 1,198.3
     - full sign-off
     - +0.769
     - 0
     - +0.064
     - 0
     - 0
     - 2.056
     - 56.5%
   * - r02 placement
     - 040fce9
     - 5,390.4 x 1,198.3
     - placement
     - +0.273
     - 0
     - -0.225 (before repair)
     -
     -
     - 1.961
     - 55.1%
   * - r02 final
     - 040fce9
     - 5,390.4 x 1,198.3
     - GDS
     - +0.380
     - 0
     - +0.066
     - 0
     - 0
     - 2.047
     - 56.4%
   * - r03 placement
     - b1bbdc3
     - 5,233.9 x 1,164.2
     - placement
     - +0.364
     - 0
     - -0.231 (before repair)
     -
     -
     - 1.962
     - 58.4%
   * - r03 final
     - b1bbdc3
     - 5,233.9 x 1,164.2
     - GDS
     - +0.437
     - 0
     - +0.067
     - 0
     - 0
     - 2.054
     - 59.9%

   * - s02 sign-off of r03
     - dac03fb
     - 5,233.9 x 1,164.2
     - full sign-off
     - +0.700
     - 0
     - +0.073
     - 0
     - 0
     - 2.054
     - 59.9%
   * - r04 final
     - 7538ef2
     - 5,233.9 x 1,164.2
     - GDS
     - +0.567
     - 0
     - +0.051
     - 0
     - 0
     - 2.054
     - 59.9%
   * - s03 sign-off of r04
     - 7538ef2
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.753
     - 0
     - +0.058
     - 0
     - 0
     - 2.054
     - 59.9%
   * - r05 base tree
     - 24cbef6
     - 5,233.9 x 1,164.2
     - global route
     - +0.657
     - 0
     - +0.100
     - 0
     -
     - 2.054
     - 59.9%
   * - r05 clk trunk (not adopted)
     - 24cbef6
     - 5,233.9 x 1,164.2
     - global route
     - +0.589
     - 0
     - +0.100
     - 0
     -
     - 2.144
     - 61.4%
   * - r05 base tree, no buffer spacing
     - 24cbef6
     - 5,233.9 x 1,164.2
     - global route
     - +0.834
     - 0
     - +0.100
     - 0
     -
     - 2.046
     - 59.8%
   * - r05 no spacing final (adopted)
     - 24cbef6
     - 5,233.9 x 1,164.2
     - GDS
     - +0.808
     - 0
     - +0.044
     - 0
     - 0
     - 2.046
     - 59.8%
   * - r05 no spacing, sign-off clocks and slack
     - 24cbef6
     - 5,233.9 x 1,164.2
     - clocks and slack checks, PASS
     - +0.773
     - 0
     - +0.029
     -
     -
     - 2.046
     - 59.8%
   * - r05 second trunk (not adopted)
     - 24cbef6
     - 5,233.9 x 1,164.2
     - global route
     - +0.632
     - 0
     - +0.100
     - 0
     -
     - 2.099
     - 60.6%
   * - r05 second trunk, small leaves (not adopted)
     - 24cbef6
     - 5,233.9 x 1,164.2
     - global route
     - +0.672
     - 0
     - +0.100
     - 0
     -
     - 2.068
     - 60.1%
   * - r06 revision A final
     - c6032f5
     - 5,233.9 x 1,164.2
     - GDS
     - +0.679
     - 0
     - +0.050
     - 0
     - 0
     - 2.043
     - 59.7%
   * - s04 sign-off of r06 (all but the project group)
     - c6032f5
     - 5,233.9 x 1,164.2
     - sign-off, 27 checks passed
     - +0.771
     - 0
     - +0.036
     - 0
     - 0
     - 2.043
     - 59.7%
   * - r07 revision B placement
     - 68b6b50 (patch), c6032f5
     - 5,233.9 x 1,164.2
     - placement
     - +0.366
     - 0
     - -0.226 (before repair)
     -
     -
     - 2.161
     - 61.7%
   * - r07 revision B global route
     - 68b6b50 (patch), c6032f5
     - 5,233.9 x 1,164.2
     - global route
     - +0.716
     - 0
     - +0.100
     - 0
     -
     - 2.271
     - 63.5%
   * - r07 revision B final
     - 68b6b50 (patch), c6032f5
     - 5,233.9 x 1,164.2
     - GDS
     - +0.585
     - 0
     - +0.064
     - 0
     - 0
     - 2.271
     - 63.5%
   * - s05 sign-off of r07 (revision B)
     - 68b6b50 (patch), c6032f5
     - 5,233.9 x 1,164.2
     - full sign-off, FAIL (electrical)
     - +0.668
     - 0
     - +0.044
     - 0
     - 0
     - 2.271
     - 63.5%
   * - s07 release sign-off, revision A
     - f511495 and later
     - 5,233.9 x 1,164.2
     - release sign-off, PASS
     - +0.771
     - 0
     - +0.036
     - 0
     - 0
     - 2.043
     - 59.7%
   * - s07 release sign-off, revision B
     - 5651687 (patch), f511495 and later
     - 5,233.9 x 1,164.2
     - release sign-off, PASS
     - +0.668
     - 0
     - +0.044
     - 0
     - 0
     - 2.271
     - 63.5%
   * - r09 revision B's release layout at 6.836 ns
     - daae335
     - 5,233.9 x 1,164.2
     - timing only (no new layout)
     - -0.392
     - -21.461
     - +0.064
     -
     -
     - 2.271
     - 63.5%
   * - r09 trial, revision B's RTL at 6.836 ns
     - daae335
     - 5,233.9 x 1,164.2
     - GDS
     - +0.252
     - 0
     - +0.066
     - 0
     - 0
     - 2.267
     - 63.4%
   * - r10 and r11 speed grade B146, first layout
     - 696003b
     - 5,233.9 x 1,164.2
     - GDS
     - +0.299
     - 0
     - +0.064
     - 0
     - 0
     - 2.275
     - 63.5%
   * - s08 sign-off of the speed grade B146
     - 0c54013
     - 5,233.9 x 1,164.2
     - full sign-off, FAIL (electrical, listed)
     - +0.205
     - 0
     - +0.061
     - 0
     - 0
     - 2.275
     - 63.5%
   * - r12 trial, lane 7's read side in a region south of its buffer (dropped)
     - not committed
     - 5,233.9 x 1,164.2
     - GDS
     - +0.043
     - 0
     - +0.032
     - not recorded (3,646 tracks over capacity after repair)
     - 0
     - not recorded
     - 63.7%
   * - r12 lane 7's north band blocked
     - not committed (aa3b5ed without the setup margin)
     - 5,233.9 x 1,164.2
     - GDS
     - +0.112
     - 0
     - +0.059
     - 0
     - 0
     - 2.273
     - 63.5%
   * - r12 band and routed setup margin
     - aa3b5ed
     - 5,233.9 x 1,164.2
     - GDS
     - +0.444
     - 0
     - +0.056
     - 0
     - 0
     - 2.273
     - 63.5%
   * - s10 sign-off of the speed grade B146
     - aa3b5ed
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.178
     - 0
     - +0.029
     - 0
     - 0
     - 2.273
     - 63.5%
   * - s11 release sign-off of the speed grade B146
     - 9abd55d (same layout)
     - 5,233.9 x 1,164.2
     - release sign-off, PASS
     - +0.178
     - 0
     - +0.029
     - 0
     - 0
     - 2.273
     - 63.5%
   * - s12 make signoff from a clean checkout, revision A
     - 1d44f97 (release 1.0 layout)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.771
     - 0
     - +0.036
     - 0
     - 0
     - 2.043
     - 59.7%
   * - s12, revision B
     - 1d44f97 (release 1.0 layout)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.668
     - 0
     - +0.044
     - 0
     - 0
     - 2.271
     - 63.5%
   * - s12, speed grade B146
     - 1d44f97 (same layout as s10)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.178
     - 0
     - +0.029
     - 0
     - 0
     - 2.273
     - 63.5%
   * - s13 revision B's record renewed
     - 0546fcc (release 1.0 layout)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.668
     - 0
     - +0.044
     - 0
     - 0
     - 2.271
     - 63.5%
   * - r13 revision A, first layout of release 1.2
     - ff922d4
     - 5,233.9 x 1,164.2
     - GDS
     - +0.586
     - 0
     - +0.051
     - 0
     - 0
     - 2.064
     - 60.07%
   * - r13 revision B, first layout of release 1.2
     - ff922d4
     - 5,233.9 x 1,164.2
     - GDS
     - -0.338
     - -2.599
     - +0.039
     - 0
     - 0
     - 2.286
     - 63.7%
   * - r13 revision A, reset tree, test_mode held, area recovery
     - ff922d4
     - 5,233.9 x 1,164.2
     - GDS
     - +0.149
     - 0
     - +0.062
     - 0
     - 0
     - 2.042
     - 59.71%
   * - r13 grade, first layout of release 1.2 (grade's routed margins)
     - ff922d4
     - 5,233.9 x 1,164.2
     - GDS
     - +0.384
     - 0
     - +0.059
     - 0
     - 0
     - 2.291
     - 63.80%
   * - r13 revision A, the platform's cell library
     - cb004c6
     - 5,233.9 x 1,164.2
     - GDS
     - +0.143
     - 0
     - +0.043
     - 0
     - 0
     - 2.040
     - 59.69%
   * - r13 revision B, the platform's cell library
     - cb004c6
     - 5,233.9 x 1,164.2
     - GDS
     - +0.112
     - 0
     - +0.035
     - 0
     - 0
     - 2.255
     - 63.21%
   * - r13 grade, A's and B's margins
     - cb004c6
     - 5,233.9 x 1,164.2
     - GDS
     - +0.265
     - 0
     - +0.048
     - 0
     - 0
     - 2.293
     - 63.84%
   * - s15 sign-off of revision A, release 1.2
     - cb004c6
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.233
     - 0
     - +0.010
     - 0
     - 0
     - 2.040
     - 59.69%
   * - s15 sign-off of revision B, release 1.2
     - cb004c6
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.202
     - 0
     - +0.018
     - 0
     - 0
     - 2.255
     - 63.21%
   * - s15 sign-off of the grade, release 1.2
     - cb004c6
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.331
     - 0
     - +0.036
     - 0
     - 0
     - 2.293
     - 63.84%
   * - s16 release sign-off of revision A, release 1.2
     - aad8e0f (same layout)
     - 5,233.9 x 1,164.2
     - release sign-off, PASS
     - +0.233
     - 0
     - +0.010
     - 0
     - 0
     - 2.040
     - 59.69%
   * - s16 release sign-off of revision B, release 1.2
     - aad8e0f (same layout)
     - 5,233.9 x 1,164.2
     - release sign-off, PASS
     - +0.202
     - 0
     - +0.018
     - 0
     - 0
     - 2.255
     - 63.21%
   * - s16 release sign-off of the grade, release 1.2
     - aad8e0f (same layout)
     - 5,233.9 x 1,164.2
     - release sign-off, PASS
     - +0.331
     - 0
     - +0.036
     - 0
     - 0
     - 2.293
     - 63.84%
   * - s17 make signoff from a clean checkout, revision A, release 1.2
     - aad8e0f (same layout)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.233
     - 0
     - +0.010
     - 0
     - 0
     - 2.040
     - 59.69%
   * - s17 make signoff from a clean checkout, revision B, release 1.2
     - aad8e0f (same layout)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.202
     - 0
     - +0.018
     - 0
     - 0
     - 2.255
     - 63.21%
   * - s17 make signoff from a clean checkout, the grade, release 1.2
     - aad8e0f (same layout)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.331
     - 0
     - +0.036
     - 0
     - 0
     - 2.293
     - 63.84%
   * - r14 revision A, release 1.2's layout timed on the kit's library
     - 6564fb5 (release 1.2 layout)
     - 5,233.9 x 1,164.2
     - sign-off ``--only timing``
     - -0.070
     - -0.210
     - -0.002
     - 0
     - 0
     - 2.040
     - 59.69%
   * - r14 revision B, release 1.2's layout timed on the kit's library
     - 6564fb5 (release 1.2 layout)
     - 5,233.9 x 1,164.2
     - sign-off ``--only timing``
     - -0.094
     - -0.094
     - -0.005
     - 0
     - 0
     - 2.255
     - 63.21%
   * - r14 grade, release 1.2's layout timed on the kit's library
     - 6564fb5 (release 1.2 layout)
     - 5,233.9 x 1,164.2
     - sign-off ``--only timing``
     - +0.077
     - 0
     - +0.014
     - 0
     - 0
     - 2.293
     - 63.84%
   * - r14 revision A, first layout on the kit's library
     - 6564fb5, ``CELL_LIBRARY=kit``
     - 5,233.9 x 1,164.2
     - GDS
     - +0.149
     - 0
     - +0.062
     - 0
     - 0
     - 2.042
     - 59.71%
   * - r14 revision B, first layout on the kit's library
     - 6564fb5, ``CELL_LIBRARY=kit``
     - 5,233.9 x 1,164.2
     - GDS
     - +0.324
     - 0
     - +0.038
     - 0
     - 0
     - 2.275
     - 63.54%
   * - r14 grade, first layout on the kit's library
     - 6564fb5, ``CELL_LIBRARY=kit``
     - 5,233.9 x 1,164.2
     - GDS
     - +0.238
     - 0
     - +0.059
     - 0
     - 0
     - 2.291
     - 63.80%
   * - r14 revision A, first layout, sign-off timing
     - 6564fb5, ``CELL_LIBRARY=kit``
     - 5,233.9 x 1,164.2
     - sign-off ``--only timing``, pass
     - +0.232
     - 0
     - +0.042
     - 0
     - 0
     - 2.042
     - 59.71%
   * - r14 revision B, first layout, sign-off timing
     - 6564fb5, ``CELL_LIBRARY=kit``
     - 5,233.9 x 1,164.2
     - sign-off ``--only timing``, pass
     - +0.352
     - 0
     - +0.049
     - 0
     - 0
     - 2.275
     - 63.54%
   * - r14 grade, first layout, sign-off timing
     - 6564fb5, ``CELL_LIBRARY=kit``
     - 5,233.9 x 1,164.2
     - sign-off ``--only timing``, pass
     - +0.325
     - 0
     - +0.040
     - 0
     - 0
     - 2.291
     - 63.80%
   * - s19 release sign-off of revision A, release 1.3
     - 25e56ec (layout of r14)
     - 5,233.9 x 1,164.2
     - release sign-off, PASS
     - +0.232
     - 0
     - +0.042
     - 0
     - 0
     - 2.042
     - 59.71%
   * - s19 release sign-off of revision B, release 1.3
     - 25e56ec (layout of r14)
     - 5,233.9 x 1,164.2
     - release sign-off, PASS
     - +0.352
     - 0
     - +0.049
     - 0
     - 0
     - 2.275
     - 63.54%
   * - s19 release sign-off of the grade, release 1.3
     - 25e56ec (layout of r14)
     - 5,233.9 x 1,164.2
     - release sign-off, PASS
     - +0.325
     - 0
     - +0.040
     - 0
     - 0
     - 2.291
     - 63.80%
   * - s20 make signoff from a clean checkout, revision A, release 1.3
     - 25e56ec (layout of r14)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.232
     - 0
     - +0.042
     - 0
     - 0
     - 2.042
     - 59.71%
   * - s20 make signoff from a clean checkout, revision B, release 1.3
     - 25e56ec (layout of r14)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.352
     - 0
     - +0.049
     - 0
     - 0
     - 2.275
     - 63.54%
   * - s20 make signoff from a clean checkout, the grade, release 1.3
     - 25e56ec (layout of r14)
     - 5,233.9 x 1,164.2
     - full sign-off, no verdict (disk full)
     - +0.325
     - 0
     - +0.040
     - 0
     - 0
     - 2.291
     - 63.80%
   * - s22 make signoff from a clean checkout, revision A, release 1.3
     - a287b11 (layout of r14)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.232
     - 0
     - +0.042
     - 0
     - 0
     - 2.042
     - 59.71%
   * - s22 make signoff from a clean checkout, revision B, release 1.3
     - a287b11 (layout of r14)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.352
     - 0
     - +0.049
     - 0
     - 0
     - 2.275
     - 63.54%
   * - s22 make signoff from a clean checkout, the grade, release 1.3
     - a287b11 (layout of r14)
     - 5,233.9 x 1,164.2
     - full sign-off, PASS
     - +0.325
     - 0
     - +0.040
     - 0
     - 0
     - 2.291
     - 63.80%

   * - r15 revision A, first layout of the release 1.4 RTL
     - 8ae9c2a
     - 5,233.9 x 1,164.2
     - GDS
     - +0.184
     - 0
     - +0.053
     - not kept
     - 0
     - not kept
     - not kept
   * - r15 revision B, first layout of the release 1.4 RTL
     - 8ae9c2a
     - 5,233.9 x 1,164.2
     - GDS
     - +0.203
     - 0
     - +0.056
     - not kept
     - 0
     - not kept
     - not kept
   * - r15 grade, first layout of the release 1.4 RTL
     - 8ae9c2a
     - 5,233.9 x 1,164.2
     - GDS, flow gate fails on slew (7 pins)
     - +0.260
     - 0
     - +0.053
     - not kept
     - 0
     - not kept
     - not kept
   * - r15 revision A, release 1.4 layout
     - bb0460e
     - 5,233.9 x 1,164.2
     - GDS
     - +0.171
     - 0
     - +0.055
     - 0
     - 0
     - 2.054
     - 59.91%
   * - r15 revision B, release 1.4 layout
     - bb0460e
     - 5,233.9 x 1,164.2
     - GDS
     - +0.161
     - 0
     - +0.061
     - 0
     - 0
     - 2.275
     - 63.54%
   * - r15 grade, release 1.4 layout
     - bb0460e
     - 5,233.9 x 1,164.2
     - GDS
     - +0.136
     - 0
     - +0.053
     - 0
     - 0
     - 2.290
     - 63.79%
   * - s24 sign-off of revision A, release 1.4
     - e930755 (layout of r15)
     - 5,233.9 x 1,164.2
     - full sign-off, pass
     - +0.231
     - 0
     - +0.050
     - 0
     - 0
     - 2.054
     - 59.91%
   * - s24 sign-off of revision B, release 1.4
     - e930755 (layout of r15)
     - 5,233.9 x 1,164.2
     - full sign-off, pass
     - +0.222
     - 0
     - +0.046
     - 0
     - 0
     - 2.275
     - 63.54%
   * - s24 sign-off of grade, release 1.4
     - e930755 (layout of r15)
     - 5,233.9 x 1,164.2
     - full sign-off, pass
     - +0.159
     - 0
     - +0.029
     - 0
     - 0
     - 2.290
     - 63.79%

Overflow is the global router's count of gcell edges short of tracks. The
router's log also reports 2 to 9 edges over the adjusted capacity on every
run of revision A and 126 on revision B's (r07), each with free tracks left.

Records:

- ``r01_first_full_flow.rst``: first full flow and sign-off s01
- ``r02_reset_synchronizer.rst``: core reset synchronizer in the middle of the strip
- ``r03_frozen_outline.rst``: outline fixed at RTL freeze
- ``s02_test_net_slew.rst``: slew on a scan-enable net, and r04
- ``s03_signoff_pass.rst``: whole sign-off of revision A
- ``r05_clock_structure.rst``: clk trunks along the SRAM-free band, and the tree without buffer spacing
- ``r06_scan_enable_after_routing.rst``: scan-enable slew after routing, with the new clock tree
- ``r07_revision_b_layout.rst``: revision B in revision A's outline
- ``s04_revision_a_new_tree.rst``: sign-off of revision A with the new clock tree
- ``s05_revision_b_first_signoff.rst``: first whole sign-off of revision B, and the slew bound of the route stage
- ``r08_reset_release.rst``: recovery and removal of the core reset's release in both revisions
- ``s06_extra_drc_rules.rst``: the kit's extra DRC rules on revision A's layout r04
- ``s07_release_runs.rst``: release sign-off of both revisions
- ``cell_counts.rst``: cells and area by unit of both revisions' synthesis
- ``r09_b146_baseline.rst``: revision B at the speed grade's period, before any change
- ``r10_b146_rtl.rst``: the speed grade's RTL changes
- ``r11_b146_reset_tree.rst``: the core reset release tree of the speed grade
- ``s08_b146_signoff.rst``: whole sign-off of the speed grade B146
- ``s09_extra_drc_final.rst``: the kit's extra DRC rules on the final layouts of revisions A and B
- ``r12_b146_lane7_band.rst``: lane 7's north band kept clear, and routed margins for the slow corner
- ``s10_b146_release.rst``: whole (s10) and release (s11) sign-off of the speed grade B146, and revision B's extra DRC rules
- ``s12_clean_make_signoff.rst``: ``make signoff`` of all three from a clean checkout (release 1.1), and revision B's record renewed (s13)
- ``s14_mutants.rst``: the surviving mutants of A, B and the grade, answered by proofs (``make proofs``) and a saturation check
- ``r13_layout_update.rst``: layout update 1.2, its first layouts, the extraction and cell library against sign-off, and the margins set again
- ``s15_release_1_2_signoff.rst``: whole sign-off of the release 1.2 layouts of all three designs
- ``s16_release_1_2.rst``: release runs of all three (s16), ``make signoff`` of all three from a clean checkout (s17), and the kit's extra DRC rules on A and B (s18), release 1.2
- ``r14_library_update.rst``: library update 1.3, release 1.2's layouts timed on the kit's cell library, one path on both revisions, the first layouts on 0.1.4, the flow against sign-off, and the hold round on sign-off's parasitics
- ``s19_release_1_3.rst``: release runs of all three (s19), ``make signoff`` of all three from a clean checkout (s20, and s22 after the disk filled), and the kit's extra DRC rules on all three (s21, and s23), release 1.3
- ``r15_rtl_repairs.rst``: the RTL repairs of release 1.4 and their tests, the first and final layouts, equivalence through the placed netlist, and sign-off s24
