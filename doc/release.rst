Penola-DSC releases
===================

Penola-DSC is delivered in revisions A and B and, since release 1.1, the
speed grade B146 of revision B. All three share one outline, one set of pins,
one macro placement and one power grid. Release 1.4 is the current
release, and release 1.3 the previous one.

Release 1.4
-----------

Release 1.4 mends four faults in the RTL and lays out revisions A and B and
the speed grade B146 again, in the outline, pins, pin order, macro placement
and power grid of release 1.3 and on the kit's library revision 0.1.4:

* The rotator saturates a full-scale channel whose table word is above 1.0
  in both halves, where it wrapped. Stage 4's high partial sums are 25 bits
  wide, so 0x8000 + j0x8000 at table index 512 with C(0) = S(0) = 65,025
  gives 0x0000_7FFF.
* An APB access that ``rst_n`` cuts after its answer ends with that answer.
  The bridge's response bank has no reset, so the APB side no longer takes a
  cleared response when ``rst_n`` clears an acknowledge that its synchronizer
  has already sampled.
* A table write that ``rst_n`` cuts is done whole or not at all. No register
  that ``rst_n`` clears asynchronously drives a sine-table macro's enables,
  address or data (*Penola-DSC specification, Memories*). Spectrum beats are
  therefore accepted from the sixth ``clk`` edge after ``rst_n`` rises, where
  it was the third (*Penola-DSC interface, Resets*).
* The grade's assertion that the model advances after a commit is disabled
  while ``rst_n`` is low, so a reset right after a commit no longer stops a
  simulation.

The interface and the specification now also state the outcomes and timing
that they had left open, and correct when the model computes ``M(k)`` and how
the slope queue's depth follows from the filterbank's latency. Each fault has
a testbench case or an own check that failed on the release 1.3 RTL and
passes now (run r15):

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - On the release 1.3 RTL
   * - Rotator wrap
     - run ``deferral`` (and in B the half-turn offset)
     - ``rotated_data 00008000, expected 00007fff``, in A, B and the grade
   * - Response of a cut access
     - run ``resets_together``: a table read, a refused table write, an
       unlisted read and a table write, each cut by ``rst_n`` at every
       ``clk`` cycle of its transfer
     - ``read of 2740 returned 00000000, expected 1234090a``, and the refused
       write and unlisted read ended without ``apb_slverr``, in all three
   * - Table inputs under ``rst_n``
     - ``make check-table-inputs`` (and ``-b``, ``-b146``) on the RTL
     - 91, 179 and 115 registers with an asynchronous reset in the tables'
       input cones
   * - Grade's assertion
     - run ``rst_mid_traffic``: ``rst_n`` right after a commit
     - ``Assertion failed ... advance_follows`` in the grade

The layouts were signed off with their figures recorded (s24), and every own
check passed on each. The release runs (``signoff run CONFIG --release`` in
the working checkout of commit e4c2425, with the lock applied, s26) compared
their figures with that record:

.. list-table::
   :header-rows: 1

   * - Design
     - Sign-off (s24)
     - Release run (s26)
   * - Revision A
     - ``SIGNOFF PASS penola_dsc: 30 passed``
     - ``SIGNOFF PASS penola_dsc: 31 passed``
   * - Revision B
     - ``SIGNOFF PASS penola_dsc_b: 31 passed``
     - ``SIGNOFF PASS penola_dsc_b: 32 passed``
   * - Speed grade B146
     - ``SIGNOFF PASS penola_dsc_b146: 31 passed``
     - ``SIGNOFF PASS penola_dsc_b146: 32 passed``

The release 1.4 design is at commit e930755, and the commits after it hold
its views, records and documents only.

The same stage scripts run as in release 1.3, with one change: the floorplan
gives every tie load its own tie cell, because the registers without a reset
now sit in every lane and a shared tie-high net was buffered along the strip
(r15). ``make equiv`` proves the routed netlist through the placed one,
because a direct proof ran out of time on the rotators' multipliers after
timing repair (r15).

Release 1.3 against release 1.4, from sign-off (release 1.3's release runs
s19 and the sign-off runs s24) and the flow's reports. Slew is the worst over
both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - A 1.3
     - A 1.4
     - B 1.3
     - B 1.4
     - Grade 1.3
     - Grade 1.4
   * - Sign-off setup, functional, slow (ns)
     - +0.232
     - +0.231
     - +0.352
     - +0.222
     - +0.325
     - +0.159
   * - Sign-off hold, functional, slow (ns)
     - +0.189
     - +0.230
     - +0.227
     - +0.213
     - +0.178
     - +0.221
   * - Sign-off setup, functional, typical (ns)
     - +1.970
     - +2.155
     - +2.213
     - +2.195
     - +1.498
     - +1.342
   * - Sign-off hold, functional, typical (ns)
     - +0.100
     - +0.124
     - +0.126
     - +0.116
     - +0.089
     - +0.111
   * - Sign-off setup, functional, fast (ns)
     - +2.451
     - +2.561
     - +2.589
     - +2.640
     - +1.743
     - +1.673
   * - Sign-off hold, functional, fast (ns)
     - +0.042
     - +0.050
     - +0.049
     - +0.046
     - +0.040
     - +0.029
   * - Sign-off setup, shift, slow (ns)
     - +4.357
     - +5.156
     - +5.061
     - +5.233
     - +3.430
     - +4.069
   * - Sign-off hold, shift, slow (ns)
     - +0.312
     - +0.270
     - +0.271
     - +0.213
     - +0.285
     - +0.243
   * - Sign-off setup, shift, typical (ns)
     - +5.758
     - +6.252
     - +6.206
     - +6.259
     - +4.779
     - +5.199
   * - Sign-off hold, shift, typical (ns)
     - +0.171
     - +0.152
     - +0.126
     - +0.116
     - +0.143
     - +0.111
   * - Sign-off setup, shift, fast (ns)
     - +6.542
     - +6.857
     - +6.815
     - +6.820
     - +5.532
     - +5.831
   * - Sign-off hold, shift, fast (ns)
     - +0.075
     - +0.065
     - +0.049
     - +0.054
     - +0.055
     - +0.029
   * - Worst slew, slow corner (ns)
     - 0.854
     - 0.850
     - 0.871
     - 0.842
     - 0.865
     - 0.871
   * - Worst slew, typical corner (ns)
     - 0.215
     - 0.235
     - 0.207
     - 0.215
     - 0.193
     - 0.209
   * - Worst slew, fast corner (ns)
     - 0.138
     - 0.158
     - 0.133
     - 0.140
     - 0.128
     - 0.136
   * - Flow's worst setup against sign-off's, slow corner (ns)
     - +0.149 / +0.232
     - +0.171 / +0.231
     - +0.324 / +0.352
     - +0.161 / +0.222
     - +0.238 / +0.325
     - +0.136 / +0.159
   * - Flow's worst hold against sign-off's, fast corner (ns)
     - +0.062 / +0.042
     - +0.055 / +0.050
     - +0.038 / +0.049
     - +0.061 / +0.046
     - +0.059 / +0.040
     - +0.053 / +0.029
   * - Cell area (mm2), utilization
     - 2.042, 59.71%
     - 2.054, 59.91%
     - 2.275, 63.54%
     - 2.275, 63.54%
     - 2.291, 63.80%
     - 2.290, 63.79%
   * - Power on the workload (mW)
     - 168.3
     - 170.5
     - 162.9
     - 162.4
     - 186.9
     - 189.7
   * - Static drop, VDD and VSS
     - 0.171%, 0.107%
     - 0.131%, 0.127%
     - 0.142%, 0.122%
     - 0.136%, 0.113%
     - 0.206%, 0.177%
     - 0.423%, 0.217%

Setup at the slow corner stays within 0.001 ns of release 1.3 in A and
falls by 0.13 ns in B and by 0.17 ns in the grade, to +0.222 and +0.159 ns.
Hold at the fast corner is +0.029 ns or more, the grade's being the least.
The grade's VDD drop doubles to 0.42%, still far under the 3% allowed. Area
moves by under 1% and power by under 2% in every design.

Not run
~~~~~~~

* The kit's extra DRC rules on the release 1.4 layouts. They take about five
  hours on one core for each design.
* ``make signoff`` from a clean checkout. A clean clone of commit e930755,
  with an empty HOME, rebuilt the three layouts byte for byte with ``make
  -j3 gds gds-b gds-b146`` (s25), and its hand-offs equal the committed
  views, but the whole sequence of ``make signoff`` was not run on it.
* The density rules, on any of the three, for the reason given for release
  1.2.
* The timing models in a chip's floorplan. They were compared with each
  design's flat timing only.

Known weaknesses
~~~~~~~~~~~~~~~~

* Sign-off's own equivalence check passes each design but notes that 624
  compare points of lane 0's rotator (``imag_high``) rest on 20,000 random
  cycles, not a proof. ``make equiv`` proves the routed netlist in two steps
  through the placed one, and no direct proof of the routed netlist against
  the RTL finished in 1,800 s.
* A register that rst_n no longer clears asynchronously samples, at the first
  edge after ``rst_n`` falls, logic that ``rst_n`` has just cleared. It can go
  metastable there and has the rest of that cycle to settle before it reaches
  a table macro. The table's inputs still change only after a ``clk`` edge,
  and a write that such a register starts takes the held address and data.
* The testbench drives junk spectrum beats in the first two cycles after
  ``rst_n`` rises only, so that beats in cycles three to five are ignored is
  not tested.
* The structural check of the tables' inputs reads the RTL as Yosys
  elaborates it, not the routed netlist, and follows no path through a latch
  or into a clock pin.
* The flow reads setup 0.060 and 0.061 ns under sign-off in A and B, more
  than the 0.05 ns aimed at (row LU-1). The gap is on the safe side. It reads
  the grade's fast-corner hold 0.024 ns above sign-off (+0.053 against
  +0.029 ns), so that margin rests on stage ``5_3_eco`` and sign-off alone.
* The early and late ``clk`` insertion moved again, so the chip's top must
  balance to the release 1.4 figures (*Penola-DSC integration notes, Release
  1.4*).
* Eight mutants survive in revision A, seven in B and six in the grade
  (s24), against seven, eight and seven in release 1.3. Each is answered by a
  proof of its module (``make proofs``, which passed on all three). The
  proofs cover one module each, and the step from its ports to the block's
  ports is an argument from the RTL.
* ``make signoff`` runs its sign-off sequence from ``signoff/full_signoff.sh``.
  GNU make passes its job slots only to recipe lines that name ``$(MAKE)``,
  so the own checks that the script's make calls after each sign-off run get
  none of the calling make's slots. This follows from make's rules and was
  not timed.

Release 1.3
-----------

Release 1.3 implements and signs off revisions A and B and the speed grade
B146 on the kit's own revision of the SG13G2 standard cell library, revision
0.1.4, at every corner, with the same RTL, constraints, outline, pins, pin
order, macro placement and power grid as release 1.2 (*Penola-DSC
specification, Library update 1.3*). Release 1.2 was signed off on the
platform's copy of the library, revision 0.1.3. Timed on revision 0.1.4,
release 1.2's layouts of A and B missed setup by 0.070 and 0.094 ns and hold
by 0.002 and 0.005 ns (r14), so all three are laid out again. After routing, a
new stage repairs hold on sign-off's own parasitics of each corner. The chip's
top sees new timing models, clock insertion figures and SDCs, and times the
block on revision 0.1.4 (*Penola-DSC integration notes, Release 1.3*).

Each design was switched to the kit's library by its setting in
``flow/flow.mk`` together with its corner entries, sign-off figures and
renewed views, and the setting was then taken out with the three layouts
rebuilding byte for byte (r14).

The release runs (``signoff run CONFIG --release -j 3`` in the working
checkout of commit 25e56ec, run s19) passed the release bars, with the lock
check applied. ``make -j2 signoff HANDOFF_JOBS=4 SIGNOFF_JOBS=8`` on a clean
clone of commit a287b11 (run s22) rebuilt the three layouts byte for byte,
built the hand-off views of all three, signed off all three and passed every
own check, with exit status 0:

.. list-table::
   :header-rows: 1

   * - Design
     - Release run (s19)
     - ``make signoff``, clean checkout (s22)
   * - Revision A
     - ``SIGNOFF PASS penola_dsc: 31 passed``
     - ``SIGNOFF PASS penola_dsc: 30 passed``, own checks pass
   * - Revision B
     - ``SIGNOFF PASS penola_dsc_b: 32 passed``
     - ``SIGNOFF PASS penola_dsc_b: 31 passed``, own checks pass
   * - Speed grade B146
     - ``SIGNOFF PASS penola_dsc_b146: 32 passed``
     - ``SIGNOFF PASS penola_dsc_b146: 31 passed``, own checks pass

Each run's record check passed against ``runs/signoff.csv``, so the figures
below are the same in r14, s19 and s22, and each run's rebuilt check passed,
so ``views/`` holds the views of these layouts. The lock check reads "not
applicable" in the clean clone, which holds no copy of the locked files
beside it; it passed in the release runs. The release 1.3 design is at commit
47fb99a. The commits after it change only records and documents.

An earlier ``make signoff`` from a clean clone of 25e56ec (s20) passed A and B
but gave the grade no verdict, because the machine's disk filled during its
sign-off. In the same run ``check-negative`` failed on a stale expected
figure (its reset tree case read 0.650 ns on revision 0.1.4 against 0.649 ns
on 0.1.3), which 47fb99a corrects. s22 repeated the whole run with the disk
watched.

The kit's extra DRC rules passed on all three release 1.3 layouts, with 862
rules and 0 markers each (s23; the SRAMs are the kit's black boxes, and
density is not among them). This is the grade's first run of these rules.
An earlier attempt (s21) ran its decks to the end but could not write its
reports on the full disk.

``make -n signoff`` now prints what it would run and starts nothing. The
landing check (``.ci/run``) on a clean clone of commit d80f4e6 passed in
1,632 s, run at low priority beside the three DRC runs of s23.

Release 1.2 against release 1.3, from sign-off (the release runs s16 of
release 1.2, and the timing runs of r14 and the release runs s19 on the
release 1.3 layouts, which the record check holds within 2% of each other),
and the flow's reports. Slew is the worst over both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - A 1.2
     - A 1.3
     - B 1.2
     - B 1.3
     - Grade 1.2
     - Grade 1.3
   * - Sign-off setup, functional, slow (ns)
     - +0.233
     - +0.232
     - +0.202
     - +0.352
     - +0.331
     - +0.325
   * - Sign-off hold, functional, slow (ns)
     - +0.045
     - +0.189
     - +0.190
     - +0.227
     - +0.182
     - +0.178
   * - Sign-off setup, functional, typical (ns)
     - +2.371
     - +1.970
     - +2.235
     - +2.213
     - +1.419
     - +1.498
   * - Sign-off hold, functional, typical (ns)
     - +0.023
     - +0.100
     - +0.092
     - +0.126
     - +0.091
     - +0.089
   * - Sign-off setup, functional, fast (ns)
     - +2.691
     - +2.451
     - +2.609
     - +2.589
     - +1.745
     - +1.743
   * - Sign-off hold, functional, fast (ns)
     - +0.010
     - +0.042
     - +0.018
     - +0.049
     - +0.036
     - +0.040
   * - Sign-off setup, shift, slow (ns)
     - +4.108
     - +4.357
     - +5.159
     - +5.061
     - +3.628
     - +3.430
   * - Sign-off hold, shift, slow (ns)
     - +0.254
     - +0.312
     - +0.231
     - +0.271
     - +0.250
     - +0.285
   * - Sign-off setup, shift, typical (ns)
     - +5.644
     - +5.758
     - +6.258
     - +6.206
     - +4.926
     - +4.779
   * - Sign-off hold, shift, typical (ns)
     - +0.139
     - +0.171
     - +0.132
     - +0.126
     - +0.126
     - +0.143
   * - Sign-off setup, shift, fast (ns)
     - +6.479
     - +6.542
     - +6.847
     - +6.815
     - +5.662
     - +5.532
   * - Sign-off hold, shift, fast (ns)
     - +0.055
     - +0.075
     - +0.057
     - +0.049
     - +0.051
     - +0.055
   * - Worst slew, slow corner (ns)
     - 0.839
     - 0.854
     - 0.851
     - 0.871
     - 0.887
     - 0.865
   * - Worst slew, typical corner (ns)
     - 0.208
     - 0.215
     - 0.208
     - 0.207
     - 0.182
     - 0.193
   * - Worst slew, fast corner (ns)
     - 0.171
     - 0.138
     - 0.130
     - 0.133
     - 0.118
     - 0.128
   * - Flow's worst setup against sign-off's, slow corner (ns)
     - +0.143 / +0.233
     - +0.149 / +0.232
     - +0.112 / +0.202
     - +0.324 / +0.352
     - +0.265 / +0.331
     - +0.238 / +0.325
   * - Flow's worst hold against sign-off's, fast corner (ns)
     - +0.043 / +0.010
     - +0.062 / +0.042
     - +0.035 / +0.018
     - +0.038 / +0.049
     - +0.048 / +0.036
     - +0.059 / +0.040
   * - Cell area (mm2), utilization
     - 2.040, 59.69%
     - 2.042, 59.71%
     - 2.255, 63.21%
     - 2.275, 63.54%
     - 2.293, 63.84%
     - 2.291, 63.80%
   * - Power on the workload (mW)
     - 167.9
     - 168.3
     - 162.7
     - 162.9
     - 188.1
     - 186.9
   * - Static drop, VDD and VSS
     - 0.118%, 0.128%
     - 0.171%, 0.107%
     - 0.161%, 0.124%
     - 0.142%, 0.122%
     - 0.187%, 0.140%
     - 0.206%, 0.177%

Setup at the slow corner stays within 0.006 ns of release 1.2 in A and the
grade, and gains 0.15 ns in B, although revision 0.1.4 costs each layout
0.25 to 0.30 ns: the flow now repairs on the library that sign-off reads.
Hold at the fast corner rises by 0.004 to 0.032 ns, because the round on
sign-off's parasitics leaves no endpoint under 0.03 ns and the flow reads
hold on the same library. The flow still reads setup 0.03 to 0.09 ns under
sign-off, on the safe side. Area and power move by under 1% in every design.

Not run
~~~~~~~

* The density rules, on any of the three, for the reason given for release
  1.2.
* The timing models in a chip's floorplan. They were compared with each
  design's flat timing only.

Known weaknesses
~~~~~~~~~~~~~~~~

* The flow reads setup 0.083 and 0.087 ns under sign-off in A and the grade,
  more than the 0.05 ns aimed at (row LU-1). The gap is on the safe side and
  comes from extraction, as in release 1.2.
* The flow reads hold at the fast corner up to 0.020 ns above sign-off in A
  and the grade. Stage ``5_3_eco`` holds every endpoint to 0.03 ns on
  sign-off's own parasitics, but its listing of endpoints did not name one
  input port path that sign-off read 2 ps under the margin on release 1.2's
  layout of A (r14). On the release 1.3 layouts every endpoint is over the
  margin at sign-off (+0.040 ns or more at the fast corner).
* The early and late ``clk`` insertion moved by more than 0.02 ns in every
  design and at every corner, so the chip's top must balance to the new
  figures and take the new hand-off constraints (rows LU-4 and CL-3).
* Seven mutants survive in revision A, eight in B and seven in the grade
  (s14), each answered by a proof of its module (``make proofs``). The proofs
  cover one module each, and the step from its ports to the block's ports is
  an argument from the RTL.
* ``make signoff`` now runs its sign-off sequence from
  ``signoff/full_signoff.sh``, so that ``make -n signoff`` starts nothing.
  GNU make passes its job slots only to recipe lines that name ``$(MAKE)``,
  so the own checks that the script's make calls after each sign-off run get
  none of the calling make's slots. This follows from make's rules and was
  not timed.

Release 1.2
-----------

Release 1.2 lays out revisions A and B and the speed grade B146 again, with
the same RTL, constraints, outline, pins, pin order, macro placement and
power grid as release 1.1 (*Penola-DSC specification, Layout update 1.2*).
The routed repairs and the flow's final timing use sign-off's extraction at
each corner and sign-off's cell library, the 272 transport registers lie in a
region at the east end of the SRAM-free band, each lane's table word
registers lie in two strips over its sine table's data outputs, revisions A
and B keep the band north of lane 7's delay buffer clear and take the grade's
balanced reset release tree (r13). The chip's top sees new timing models and
new clock insertion figures (*Penola-DSC integration notes, Release 1.2*).

Each design was switched to the new layout by its setting in ``flow/flow.mk``
together with its whole sign-off and renewed views (s15):

.. list-table::
   :header-rows: 1

   * - Design
     - Whole sign-off (s15)
     - Own checks after it
   * - Revision A
     - ``SIGNOFF PASS penola_dsc: 30 passed``
     - all pass
   * - Revision B
     - ``SIGNOFF PASS penola_dsc_b: 31 passed``
     - all pass
   * - Speed grade B146
     - ``SIGNOFF PASS penola_dsc_b146: 31 passed``
     - all pass

The release runs (``signoff run CONFIG --release -j 6`` in the working
checkout of commit aad8e0f, run s16) passed the release bars, with the lock
check applied, and ``make -j2 signoff HANDOFF_JOBS=4`` on a clean clone of the
same commit (run s17) rebuilt the three layouts byte for byte, built the
hand-off views of all three and signed each off:

.. list-table::
   :header-rows: 1

   * - Design
     - Release run (s16)
     - ``make signoff``, clean checkout (s17)
   * - Revision A
     - ``SIGNOFF PASS penola_dsc: 31 passed``
     - ``SIGNOFF PASS penola_dsc: 30 passed``, own checks pass
   * - Revision B
     - ``SIGNOFF PASS penola_dsc_b: 32 passed``
     - ``SIGNOFF PASS penola_dsc_b: 31 passed``, own checks pass
   * - Speed grade B146
     - ``SIGNOFF PASS penola_dsc_b146: 32 passed``
     - ``SIGNOFF PASS penola_dsc_b146: 31 passed``, own checks pass

Each run's record check passed against ``runs/signoff.csv``, so the figures
below are the same in s15, s16 and s17. The lock check reads "not
applicable" in the clean clone, which holds no copy of the locked files
beside it; it passed in the release runs. Release 1.2 is the design at commit
aad8e0f, and the commits after it change only records and documents.

Release 1.1 against release 1.2, from sign-off (s12, and ``--only slack`` on
the rebuilt release 1.1 layouts for its shift-mode hold, and s15), the
hand-off's parasitics (``make path-figures`` on each release's layout) and the
flow's reports. Setup is the worst of the register and output checks, which
in release 1.1 was the output budget on ``rotated_*`` in A and B:

.. list-table::
   :header-rows: 1

   * - Figure
     - A 1.1
     - A 1.2
     - B 1.1
     - B 1.2
     - Grade 1.1
     - Grade 1.2
   * - Sign-off setup, functional / shift (ns)
     - +0.771 / +4.123
     - +0.233 / +4.108
     - +0.668 / +4.645
     - +0.202 / +5.159
     - +0.178 / +3.386
     - +0.331 / +3.628
   * - Sign-off hold, functional / shift (ns)
     - +0.036 / +0.091
     - +0.010 / +0.055
     - +0.044 / +0.071
     - +0.018 / +0.057
     - +0.029 / +0.087
     - +0.036 / +0.051
   * - Slack on ``rotated_*``, slow corner (ns)
     - +0.771
     - +2.320
     - +0.668
     - +2.297
     - +0.457
     - +1.386
   * - Clock-to-output on ``rotated_*``, slow corner, and largest spread in a lane (ns)
     - 2.39 to 4.68, 1.24
     - 2.55 to 3.25, 0.66
     - 2.71 to 4.87, 1.39
     - 2.64 to 3.34, 0.66
     - 2.54 to 4.15, 1.12
     - 2.37 to 3.09, 0.64
   * - Rotator to transport register, slow corner (ns)
     - +6.055
     - +2.895
     - +5.719
     - +2.124
     - +4.591
     - +1.501
   * - Table word register, slow corner (ns)
     - +1.146
     - +1.654
     - +1.026
     - +1.629
     - +0.496
     - +0.673
   * - Flow's worst setup against sign-off's (ns)
     - +0.679 / +0.771
     - +0.143 / +0.233
     - +0.585 / +0.668
     - +0.112 / +0.202
     - +0.444 / +0.178
     - +0.265 / +0.331
   * - Nets detoured over 0.5 mm, of them round lane 7
     - 54, 4
     - 54, 0
     - 143, 70
     - 71, 0
     - 48, 0
     - 63, 0
   * - Cell area (mm2), utilization
     - 2.043, 59.74%
     - 2.040, 59.69%
     - 2.271, 63.48%
     - 2.255, 63.21%
     - 2.273, 63.50%
     - 2.293, 63.84%
   * - Power on the workload (mW)
     - 163.2
     - 167.9
     - 156.4
     - 162.7
     - 178.8
     - 188.1

The grade's flow read setup 0.27 ns above sign-off in release 1.1, which the
second routed repair's 0.35 ns margin covered. In release 1.2 every design's
flow reads setup 0.07 to 0.09 ns below sign-off (r13). The output budget on
``rotated_*`` gains 1.5 ns in A and B and 0.9 ns in the grade, and the long
wire now lies in the rotator-to-transport path, which keeps at least 1.5 ns.
The hold figures fall because the hold margin after routing now meets
sign-off's own reading at the fast corner, and the smallest, A's +0.010 ns,
sits on the one net of r13 whose resistance the flow reads 4.7 times over.
Power rises by about 4% in every design, from the reset tree and the
transport wires.

Not run
~~~~~~~

* The kit's extra DRC rules on the speed grade's release 1.2 layout. They
  ran on revisions A and B (the configurations of ``make extra-drc`` and
  ``make extra-drc-b``, one core each, run s18): 862 rules, 0 markers, in
  16,535 s and 17,413 s. The grade's run was not started: beside the release runs and
  the clean ``make signoff`` the machine had memory for two such runs, and a
  third takes about five hours. The grade has B's outline, macros, grid and
  pins, and its own cells and wiring, so A's and B's results do not stand
  for it.
* The density rules, on any of the three. They do not apply to this block
  as delivered: the block has no fill of its own and is filled at the chip's
  top with the rest of the die, where the kit's density rules are judged over
  the whole reticle's windows. A density check of the block alone would judge
  windows that the chip's fill will change.
* The timing models in a chip's floorplan. They were compared with each
  design's flat timing only.

Known weaknesses
~~~~~~~~~~~~~~~~

* Revision A's fast-corner hold is +0.010 ns at sign-off, on lane 3's
  ``A_DIN[26]``, and the flow reads that endpoint at +0.123 ns. The flow's
  resistance still spreads net by net against sign-off's (10% of nets under
  0.63 and 10% over 1.25 of sign-off's in A), so a routed hold margin does not
  reach such a net (r13).
* The flow reads setup 0.07 to 0.09 ns under sign-off in A and B, more than
  the 0.05 ns aimed at (row LU-1). The gap is on the safe side.
* The mean ``clk`` insertion moved by more than 0.02 ns in every design, so
  the chip's top must balance to the new figures and take the new hand-off
  constraints (row LU-4).
* Seven mutants survive in revision A, eight in B and seven in the grade
  (s14). Each changes no port where the interface gives a value, which a
  proof of the module against its mutant shows (``make proofs``). The proofs
  cover one module each, and the step from its ports to the block's ports is
  an argument from the RTL.
* ``make -n signoff`` is not a dry run: its recipe calls the sign-off command
  in the same shell line as ``$(MAKE)``, which make runs even under ``-n``,
  so it starts a real sign-off.

Release 1.1
-----------

Release 1.1 adds the speed grade B146, revision B with ``clk`` at 146.29 MHz
in the same outline, pins, macro placement and power grid (*Penola-DSC
specification, Speed grade B146*). Revisions A and B are those of release
1.0, and their layouts are rebuilt byte for byte. The grade's RTL is
revision B's with the patch ``eco/b146/rtl.patch`` (r10), its core reset
release is a balanced buffer tree (r11), and its layout keeps the band north
of lane 7's delay buffer clear and repairs after routing with more margin
(r12).

``make signoff`` from a clean checkout of commit 1d44f97 (run s12) rebuilt the
three layouts byte for byte against the ones that the sign-off runs judged
(DEF sha256 c56d05cd for A, 2ba8dee4 for B and 82ad40df for the grade), built
the hand-off views of all three, and gave:

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict of s12
     - Own checks after it
   * - Revision A
     - ``SIGNOFF PASS penola_dsc: 30 passed``
     - all pass
   * - Revision B
     - ``SIGNOFF PASS penola_dsc_b: 31 passed``
     - all pass
   * - Speed grade B146
     - ``SIGNOFF PASS penola_dsc_b146: 31 passed``
     - all pass, with the reset tree (12 levels, 0.058 ns between columns)

Each run's record check passed against ``runs/signoff.csv``. A's and the
grade's figures equal the record to its six digits, and B's differ from its
record, which dated from s05, by less than the check's tolerance (setup
+0.667728 against +0.667761 ns). Run s13 has since written B's record from
its final layout. The committed LEF and Liberty of all three
matched the rebuilt ones. The lock check reads "not applicable" in a clean
checkout, which holds no copy of the locked files to compare. It passed in
the release runs, s07 for A and B and s11 (``--release``, commit 9abd55d,
``SIGNOFF PASS penola_dsc_b146: 32 passed``) for the grade.

Release 1.1 is the design at commit 4a2dc2a, and the commits after it
change only records and documents. The commits from 1d44f97 to 4a2dc2a
move the place-and-route tool's own commands and options out of the flow's
scripts into ``tools/pnr_commands.tcl`` and change two comments. With them
the three layouts rebuild with the same DEF, netlist, SPEF and GDS, and
revision A's hand-off views are identical to those of s12 (the SPEFs apart
from their date line). The later commits correct documents and run records,
add rows SG-4 to SG-6 of *Penola-DSC plan review*, and renew revision B's
record from its final layout (s13).

.. list-table::
   :header-rows: 1

   * - Item
     - Speed grade B146
   * - RTL
     - ``rtl/`` with ``eco/revision_b/rtl.patch`` and ``eco/b146/rtl.patch``
   * - Testbench and reference model
     - revision B's, unchanged
   * - Sign-off configuration
     - ``signoff/penola_dsc_b146.toml`` with the locked
       ``signoff/penola_dsc_b146.limits.toml``
   * - Committed views
     - ``views/b146/``
   * - Views from the routed layout
     - ``make gds-b146``, ``make handoff-b146``, ``make views-b146``
   * - Sign-off runs
     - s10 (whole, commit aa3b5ed), s11 (``--release``, commit 9abd55d), s12
       (``make signoff``, commit 1d44f97), all ``SIGNOFF PASS``

Since release 1.0 the kit's extra DRC rules ran on the final layouts of
revision A (s09) and revision B (s10), each with no marker.

Not run
~~~~~~~

* The kit's extra DRC rules on the grade's layout, and the density rules on
  any of the three.
* A second ``make signoff`` from a clean checkout of the release commit. The
  release commit's layouts and revision A's views were compared with s12's
  instead, as above.
* The grade's timing model in a chip's floorplan. It was compared only with
  the grade's flat timing (within 0.009 ns, at most 0.005 ns optimistic).

Known weaknesses
~~~~~~~~~~~~~~~~

Release 1.0's weaknesses stand for revisions A and B. These are added:

* The plan asked for the rotator's stages 4 and 5 to be rebalanced. The
  grade keeps revision B's rotator, because no rotator path fails at the
  grade's period (stage 4 +0.611 ns at sign-off, s10). The departure was
  reviewed after the grade's sign-off, not before, and found no serious fault
  (*Penola-DSC plan review*, SG-4 to SG-6).
* The transport registers lie mostly near their own lane's rotator rather
  than at the east edge, in all three layouts, so up to 4.64 mm of wire runs
  inside the 2.69 ns output budget of the grade (+0.457 ns at sign-off, s10).
  Nothing in the flow holds the table word registers at their macro either
  (one bit of lane 0 is 862 um away, +0.582 ns). Both wait for the next
  layout change (SG-5, SG-6).
* The rotator, the same RTL in all three, wraps to 0x8000 instead of
  saturating to 0x7FFF for the spectrum value 0x8000 + j0x8000 in quadrant 2
  with both table halves at 0xFE01 or more (r10). Release 1.4 mends it.
* The grade keeps revision B's surviving mutants and adds one in the model's
  rate fill after a positive rate saturation, which the locked testbench
  cannot reach (r10).
* The flow's extraction reads about half of sign-off's wire resistance on long
  nets, while capacitance agrees (r12). The grade's last repair after routing
  aims at 0.35 ns of setup slack and 0.85 ns of slew to cover it, which
  revisions A and B do not. Extraction with the LEF's resistance agrees with
  sign-off and is left for the next layout change.
* The grade's fast-corner hold slack is +0.029 ns, at an SRAM data input
  (s10), the smallest of the three designs.
* Only the grade keeps the band north of lane 7's delay buffer clear (r12).
  Revision B's release layout has 30 of lane 7's 64 capture registers and 19
  of its reader registers there, and 143 nets routed over 0.5 mm longer than
  their half-perimeter (worst 2.6 mm). It passes sign-off (s07), but the
  margins of such nets were not looked at. Revision A has 6 capture registers
  there and 55 such nets (worst 0.85 mm).

Release 1.0
-----------

Release 1.0 delivers Penola-DSC in two revisions with one outline, one set of
pins, one macro placement and one power grid. Revision A has the first-order
delay model (delay and rate). Revision B, the final RTL drop, adds the delay
acceleration and the phase offset in the two lane registers that revision A
reserves. The chip's top can take either without a change to its floorplan,
supply or pin order.

Release 1.0 is the design at commit 018ce2e. ``make signoff`` from a clean
checkout of that commit rebuilt both layouts byte for byte against the ones
that the release runs judged, rebuilt the hand-off views of both revisions
(the committed LEF and Liberty matched), and gave ``SIGNOFF PASS`` for both
revisions, 31 checks for A and 32 for B, with the figures of s07. Every own
check passed after each sign-off run.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - RTL
     - ``rtl/``
     - ``rtl/`` with ``eco/revision_b/rtl.patch``
   * - Testbench and reference model
     - ``tb/``, ``model/``
     - the same with ``eco/revision_b/bench.patch`` and ``model.patch``
   * - Sign-off configuration
     - ``signoff/penola_dsc.toml``
     - ``signoff/penola_dsc_b.toml``
   * - Committed views (LEF abstract, Liberty per corner)
     - ``views/a/``
     - ``views/b/``
   * - Release sign-off run
     - s07, ``SIGNOFF PASS`` with 31 checks, commit 695fdb0
     - s07, ``SIGNOFF PASS`` with 32 checks, commit 407615d

Both sign-off configurations include the same locked limits,
``signoff/penola_dsc.limits.toml``. Revision B's also holds its ports, pins,
pin order and outline to revision A's routed DEF (``[frozen]``) and its
utilization to 65%.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

Every view is rebuilt from the checkout and the installed tools. Routed
databases, GDS, netlists, SPEF and the per-mode SDCs are built and never
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Revision A
     - Revision B
   * - Routed database (DEF and ODB), GDS, netlist with scan
     - ``make gds``, ``build/penola_dsc/6_final.*``
     - ``make gds-b``, ``build/penola_dsc_b/6_final.*``
   * - LEF abstract, Liberty and SPEF per corner, SDC per mode and corner,
       pin order, sign-off configuration
     - ``make handoff``, ``build/penola_dsc/handoff/``
     - ``make handoff-b``, ``build/penola_dsc_b/handoff/``
   * - Committed LEF and Liberty renewed from the hand-off
     - ``make views``
     - ``make views-b``
   * - Whole sign-off of both revisions and the own checks
     - ``make signoff``
     - ``make signoff``

``doc/integration.rst`` says how each view was made and what it assumes.

Not run
~~~~~~~

* The kit's density rules, which apply to the filled chip. The block has
  filler cells but no metal fill of its own.
* The kit's extra DRC rules on the final layouts. They ran on revision A's
  earlier layout r04 with no marker (s06). A release leaves them out above
  10,000 cells.
* The timing models were compared with the block's flat timing, not tried in
  a chip's floorplan, and the corner SPEFs, which give the RC scale in their
  unit line, were read only by the open timer.

Known weaknesses
~~~~~~~~~~~~~~~~

* Seven mutants survive in revision A's release run and eight in revision B's.
  Side-by-side simulation showed that five of A's change no port and two
  change data only while valid is low. B's extra survivor can show at no
  port by an argument from the slot rules, not by a proof.
* One synchronizer releases the core reset for all 16,152 (A) or 18,328 (B)
  registers. It keeps 1.12 ns (A) and 1.05 ns (B) of recovery slack at the
  slow corner, over the 10% of the period at which we would distribute it
  (r08).
* Fast-corner hold slack is small, +0.036 ns in A and +0.044 ns in B (s07), at an SRAM data input.
* Revision B gives every spectrum its own frame's offset only while
  successive switch indices are at least 8 frames apart (16 with margin).
* Revision B loads a commanded delay above 512.0 unclamped, so with a
  negative rate it leaves 512 later than revision A does (*Penola-DSC
  interface*, Second-order model).
* Revision B's twelve bench runs take about 35 s of simulation in Verilator
  on this machine, close to the 40 s that the bench is given.
* The timing models' clock-to-output arcs carry no on-chip variation derate,
  so the top must apply its own 5% to them.

Nothing stands in ``signoff/pending``.
