Penola-DSC plan review
======================

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. Rows DR-1 to DR-13 come
from that review, and rows DR-14 to DR-17 from a second pass over the revised
plan. The plan and *Penola-DSC specification* were changed as the fix column
states. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A step to a delay that is not a multiple of 8 makes the first replay
       need 65 word reads in a slot that offers 64, and at a step every 24
       frames the debt is never repaid.
     - serious
     - Reads may take free write slots (one in eight at 224 MSps), the jump's
       first word is read in the slot before, and the reader keeps a two-word
       lead.
     - Murphi model of the read pipeline, ``+test=unaligned_step``,
       ``+test=workload``
   * - DR-2
     - Lane 0 steps and lane 1 does not, then an epoch taken at the next slot
       boundary loads the new model three frames apart on the two lanes.
     - serious
     - The model advances once per normal frame index, and every lane loads
       the pending set at the switch index that the frame timer names.
     - ``+test=one_lane_step``
   * - DR-3
     - An APB access to a sine table waits for a cycle with no channel, which
       never comes at full rate, and blocks every other register access.
     - serious
     - A table is accessed only while its lane's rotation is idle, and
       otherwise the access ends at once with ``apb_slverr``.
     - ``+test=table_access``
   * - DR-4
     - ``presetn`` asserts alone during a crossing, and the late acknowledge
       completes the next transfer without it having been done.
     - serious
     - Four-phase handshake with bounded ``clk``-side accesses, the request
       side waits for the acknowledge to fall after reset, and the minimum
       ``presetn`` length covers the longest access.
     - ``+test=presetn_transfer``
   * - DR-5
     - A small step, then a step from 1 to 512 three slots later, reads the
       replay frames after they have been overwritten, and the spectra come
       out corrupt without a flag.
     - serious
     - A step is taken only if its replay frames are still wholly in the
       buffer, otherwise it is deferred and counted.
     - Murphi models, ``+test=deferral``
   * - DR-6
     - ``rst_n`` asserts alone mid-frame, spectra of frames sent before it pop
       the slopes of new frames, and every later spectrum gets a neighbour's
       slope.
     - serious
     - ``rst_n`` lasts at least 2,048 cycles, the first three frames after it
       are flagged as replays, and a spectrum that finds the queue empty is
       dropped and counted.
     - ``+test=rst_mid_traffic``, ``+test=resets_together``
   * - DR-7
     - A core sized on synthesized cell area ends at 65 to 67% with revision A
       and 68 to 70% with revision B once the tree, hold cells and repair are
       added.
     - serious
     - The first core is sized on 1.2 times the synthesized area, 5,390 x
       1,198 um, utilization is measured on the final routed database, and
       the outline is fixed at RTL freeze from that measure (5,233.9 x
       1,164.2 um, 59.9%).
     - utilization script on the first routed run of each revision
   * - DR-8
     - Centred on their columns, the delay buffers of the first and last lanes
       stick out past the west and east core edges (by 65 um with the frozen
       654.2 um columns).
     - serious
     - The first and last lanes' macros are pulled in to the core edges.
     - placed-floorplan check, sign-off checks
   * - DR-9
     - The two staggered macro rows overlap by 110 to 166 um at the column
       boundaries, so up to a third of an upper-row macro's pins must jog
       sideways to their logic.
     - minor
     - The channel between the rows is at least 60 um high.
     - global route with no overflow in the channel
   * - DR-10
     - The chip's own grid drop adds to the block's 3%.
     - minor
     - None. The 3% is the specification's figure for this block, and the
       analysis feeds the grid at the chip's TopMetal2 crossings.
     - sign-off checks (static drop)
   * - DR-11
     - An ``epoch`` in the last cycle before a slot boundary, or a shadow
       register write in that cycle, races the copy.
     - minor
     - Covered by the pending set and the switch index of DR-2.
     - ``+test=late_epoch``, ``+test=registers``
   * - DR-12
     - ``delay += rate`` wraps at 0 and 512, which needs more history than the
       buffer holds.
     - minor
     - The delay saturates at 0.0 and 512.0 and sets a status bit.
     - ``+test=saturation``
   * - DR-13
     - Scan shift drives the SRAM enables with shift data and overwrites the
       tables.
     - minor
     - The wrappers hold ``A_MEN`` low while ``scan_en`` is 1, and the tables
       are reloaded after test.
     - scan shift simulation
   * - DR-14
     - A deferred step rotates its frame with the fractional slope only, which
       leaves an unflagged phase error of about 179 degrees per sample at
       channel 255.
     - serious
     - The slope queued is the full residual ``M(k) - D_used(k)``, whole
       samples included.
     - ``+test=deferral``
   * - DR-15
     - After a step on one lane, the rotated spectra of one frame leave the
       lanes in different slots, and nothing tells the beamformer which belong
       together.
     - serious
     - Spectra are paired by count after ``rst_n``, and the skew of up to 8
       spectra that the beamformer buffers is stated.
     - ``+test=one_lane_step``
   * - DR-16
     - A lane at delay 512 that sends frames as their samples arrive can
       compute the switch index before the epoch has named it.
     - serious
     - The switch index is three input frames ahead of the epoch, and no frame
       is sent before all its samples are received.
     - ``+test=late_epoch``
   * - DR-17
     - ``presetn`` falling during a write changes the held address or data
       while the ``clk`` side takes it, which writes a wrong register.
     - serious
     - The crossing's address, data and direction registers have no reset and
       change only after the previous acknowledge has fallen.
     - ``+test=presetn_transfer``

Revision B
----------

The plan's section on revision B was reviewed the same way before its design
work, by a reviewer who had no part in it and got the requirements, the plan
and revision A's specification and interface. Rows RB-1 to RB-3 come from that
review, and the plan and the section *Penola-DSC specification, Revision B*
were changed as the fix column states.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RB-1
     - B's netlist is read into revision A's database after floorplan and
       grid. Linking a new netlist deletes the block's instances, nets and
       pins, which loses the 16 placed macros, every grid shape and the 964
       placed pins, and the scan swap of A's floorplan stage never runs on B's
       netlist, so its 16 chains are empty.
     - serious
     - B's layout runs revision A's floorplan, grid and stage scripts on B's
       own netlist. They place macros, pins and straps by name and bus index,
       and the scan swap runs on B's netlist.
     - same-layout check of B's routed database against A's (macro names,
       positions, orientations, every grid shape), the ``[frozen]`` table of
       B's sign-off configuration (pins, pin order, outline), scan shift
       simulation of B through all 16 chains
   * - RB-2
     - B was put at 62.6% with 0.16 mm2 of added logic, but the added state
       alone is about 300 scan flops per lane, 0.16 mm2 for eight lanes
       before any logic. Carrying the phase offset in full through the
       8-entry slope queue adds 256 flops per lane (0.14 mm2) and leaves
       0.03 mm2 of the 0.31 mm2 that 65% allows.
     - serious
     - The offset travels as a one-bit tag per queue entry that selects one of
       two held offsets. B is expected near 64%, is synthesized and measured
       before it is routed, and adds only the logic the function needs.
     - B's synthesized area in *Cell counts by unit*, utilization script on
       B's routed database (at most 65%)
   * - RB-3
     - With acceleration, a model delay that saturates inside the recursion
       leaves the polynomial. With ``D = 0.0``, rate -2^-11 and ACCEL 2^-24
       the recursion sits at 0 from ``n = 1``, turns at ``n = 8,192`` and
       gives about 2.0 samples at ``n = 16,384``, where the polynomial is still
       below 0, so the lane stays 2 samples off until the next epoch.
     - serious
     - The model delay is unclamped in a wider signed accumulator (SQ12.54),
       only the value that the delay path reads is clamped, and the closed
       form holds only while neither accumulator saturates.
     - ``+test=saturation`` of the patched testbench, the reference model's
       self-test at these numbers

Speed grade B146
----------------

The plan's section on the speed grade was reviewed the same way before its
design work, by a reviewer who had no part in it and got the requirements,
the plan, the signed-off design's documents, RTL and testbench, and the
flow's timing of revision B's release layout at the grade's period. Rows
SG-1 to SG-3 come from that review, and the plan and the section
*Penola-DSC specification, Speed grade B146* were changed as the fix column
states.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-1
     - A registered release stage in every lane column. With ``rst_n``
       rising after edge E0 the synchronizer releases at E2, the frame timer
       and the bridge leave reset at E3 and the lanes only at E4. A sample
       beat at E3 is lost, the lanes count samples 2 behind the frame timer
       until the next reset, and the testbench never sees it because its
       traffic starts 8 cycles after release. In scan shift a 0 shifted
       through a column's stage resets about 2,300 registers of that lane.
     - serious
     - The release stays unregistered. It is distributed from the
       synchronizer as a balanced buffer tree with one branch per lane
       column, which a flow script builds by finding the columns by query.
     - recovery and removal at both corners on the grade's routed layout,
       the reset X simulation and the scan shift simulation through all 16
       chains on the grade's netlist, the reset-tree check (levels, skew
       between columns)
   * - SG-2
     - The model delay's high half ``M[65:32]`` split across two edges. With
       ``M(k-1) = 0x1901_FFFF`` and a rate of ``0x0000_0001``, an ACTIVE_DELAY
       read in the cycle between the two edges returns ``0x1900_0000`` (100.0
       samples), a value that the model last held 131,071 indices earlier.
       The testbench sees it only if its read falls in that one cycle of 256.
     - serious
     - Only the low halves and their carries are split into registered
       segments. ``M[65:32]`` is written at one edge, and its own path is
       closed without splitting it.
     - ``+test=registers`` and every ACTIVE_DELAY check of the testbench, the
       note in the specification of the edge that writes ``M[65:32]``, the
       argument in the grade's RTL run record that no register read over APB
       holds a partial sum
   * - SG-3
     - Two paths without logic to upsize have little left at 6.836 ns. The
       transport register to the ``rotated_*`` pins keeps about 0.05 ns of
       its 2.69 ns, and the 256x32 read data to the table word register about
       0.09 ns, since the 5% derate also lengthens the macro's 5.44 ns
       clock-to-output. A new clock or reset tree moves the east edge's clock
       arrival against the mean arrival that the port budgets count from.
     - serious
     - Both paths are held to at least 0.1 ns on the flow's timing at the
       grade. The transport registers may be clocked up to about 0.15 ns
       early, since their input side has about 4 ns to spare, and the table
       word register stays at the macro's pins. Hold on the transport is
       checked after any such skew.
     - the flow's and sign-off's timing of both paths on the grade's routed
       layout, with the spread of the port registers' clock arrival

The grade departs from the plan in one place: the rotator is not rebalanced
(see *Penola-DSC specification, Speed grade B146*). No RTL was written for
it, and the departure was reviewed after the grade's sign-off by a reviewer
who had no part in the grade, with the requirements, the plan, the RTL, the
run records and the sign-off results of run s10. The review found no serious
fault. On the signed-off layout every stage of the phase path keeps at least
+0.49 ns at the slow corner in every lane, the rotator's fast-corner hold is
at least +0.100 ns, and the spectrum latency is 7 cycles in every lane. Its
minor findings are rows SG-4 to SG-6.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-4
     - The records did not carry the decision. The specification credited
       stages 3 and 5 with +0.76 and +0.51 ns to run r09, which holds only
       stage 4's +0.429 ns. The area of the two rebalanced variants (11,600
       and 19,200 um2) read as a reason, though both fit in the 0.0915 mm2
       left under 65%. Run r09 said that every planned RTL change was made.
     - minor
     - The specification and runs r09 and r10 were corrected. The decision
       rests on timing, since the plan backs every RTL change with a failing
       path and no rotator path fails at the grade's period.
     - the phase path's slack by stage at sign-off in run s10 (table word
       +0.496, stage 3 +0.635, stage 4 +0.611, stage 5 +0.755 ns)
   * - SG-5
     - The transport registers are not at the east edge. In the grade 235
       of 272 lie west of x = 5,000 um, near their own lane's rotator.
       ``transport.rotated_data[19]`` is at x = 613 um, so its pin at
       x = 5,254 um is 4.64 mm away, inside the 2.69 ns output budget, the
       tightest one. Revisions A and B place 231 and 213 of them the same
       way.
     - minor
     - The specification now describes the placement as it is. Every layout
       meets the budget at sign-off, so no layout was changed. A placement
       region for the transport registers is left for the next layout
       change.
     - sign-off's output budget on ``rotated_data[19]``, +0.457 ns (s10),
       and the timing-model comparison of the hand-off
   * - SG-6
     - SG-3 keeps the table word register at the macro's pins, but no flow
       step holds it there. ``lane[0].lane_unit.table_lookup.word[24]`` is
       placed at x = 1,408 um, 862 um east of lane 0's 256x32 macro.
     - minor
     - None in this layout, since the bit keeps +0.582 ns at sign-off. The
       same placement region as in SG-5 is left for the next layout change.
     - the table word's slack at sign-off, +0.496 ns worst (lane 1, s10)

Layout update 1.2
-----------------

The plan's section on layout update 1.2 (new layouts of A, B and the grade
with sign-off's extraction in the flow, the transport at the east edge and
the table words at their macros) was reviewed the same way before its layout
work, by a reviewer who had no part in it and got the requirements, the plan
and the release 1.1 records. Rows LU-1 to LU-5 come from that review, and the
plan was changed as the fix column states. The runs named in the last column
are in ``runs/`` and in the release notes of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - LU-1
     - One extraction scaled to the slow corner would serve both corners,
       while sign-off times hold at 0.88 times the capacitance. The grade's
       worst hold endpoint (lane 5's packer to ``A_DIN[59]``) read +0.056 ns
       in the flow at 1.0 times and +0.029 ns at sign-off, so at 1.12 times
       the flow would read it about 0.054 ns above sign-off, and a routed
       hold margin of 0.03 ns would pass endpoints that sign-off reads near
       -0.02 ns. The resistance spread net by net (0.69 to 1.38 of sign-off's
       for a tenth of the nets at each end) also leaves about 0.1 ns of
       setup open on paths like the bridge read.
     - serious
     - Routed repairs and the final timing use the LEF's resistance, with
       setup and slew at 1.12 times the capacitance and hold at 0.88 times.
       The grade's routed margins and the hold margin stay until the new
       layouts have measured the remaining gap.
     - the flow's worst setup and hold at each corner beside sign-off's
       (``--only slack``) on each design's routed database, and the net
       ratios of run r12 measured again
   * - LU-2
     - Landing the extraction change first would lay out A, B and the grade
       again at once, because they share the stage scripts. None would have
       passed under it, ``make signoff`` would no longer build a release 1.1
       layout, and every ``[[rebuilt]]`` check would fail on the new Liberty.
     - serious
     - Each change is a setting of each design, landed switched off. A
       design is switched on in the landing that carries its whole sign-off
       pass, run record and renewed views. Once all three are switched, the
       settings are taken out.
     - the release 1.1 layouts rebuilt byte for byte with the settings off
       (r13), and each design's whole sign-off with its renewed views in the
       landing that switched it on (s15)
   * - LU-3
     - A region of 100 x 60 um at the 256x32 macro's data pins covers only
       ``A_DOUT[14]`` to ``[17]``. The 32 outputs span about 400 um of the
       pin edge in two groups of 16, split by the address and control pins,
       and such a region would sit where the address pins' hold buffers go.
     - minor
     - Two strips of about 175 x 30 um, one over each group of 16 data
       outputs, with the middle left free.
     - the floorplan check on every table word register, and the table
       word's slack at sign-off
   * - LU-4
     - A new clock tree moves the mean insertion delay that the chip's top
       balances to, and the hand-off constraints fold in the arrival at the
       port registers. B's insertion was 0.088 ns later than A's at the slow
       corner, and the grade's 0.043 ns later than B's.
     - minor
     - Each design's mean insertion at each corner is held within 0.02 ns of
       release 1.1's, or the integration notes tell the top to balance to the
       new figures and take the new constraints.
     - insertion per corner, release 1.1 against 1.2, in the integration
       notes
   * - LU-5
     - The area room was stated for B and the grade only. Under A's 60% its
       cells may take 2.059 mm2 and have 2.043 mm2, about 0.016 mm2 for every
       buffer that the correlated repairs add, a sixth of B's. The grade's
       room is 0.091 mm2, not 0.093.
     - minor
     - A's room is stated and its cell area is recorded at every stage.
     - cell area per stage in ``runs/``, and the utilization check

Library update 1.3
------------------

The plan's section on library update 1.3 (all three designs implemented and
signed off on the kit's cell library, revision 0.1.4, at every corner) was
reviewed before its layout work against the requirements, the plan and the
release 1.2 records. Rows CL-1 to CL-3 come from that review, and the plan was
changed as the fix column states. The runs named in the last column are in
``runs/`` and in the release notes of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CL-1
     - With revision 0.1.4 the timer loads the launch side of a clock path
       with each pin's least capacitance and the capture side with its
       greatest wherever the two have parted. On a nine-level test tree hold
       lost 7 ps where they part two levels above the flops, 14 ps at five
       levels and 23 to 40 ps at the root at the fast corner, and twice that
       at the slow corner. A's worst hold endpoint of release 1.2 (lane 3's
       ``A_DIN[26]``, +0.010 ns fast) and B's (+0.018 ns) lie inside that
       range, and the flow read A's 0.11 ns above sign-off because it read
       one net's resistance at 4.7 times sign-off's, so the routed hold
       margin of 0.03 ns never repaired it.
     - serious
     - Hold margins are set only after hold has been measured at both
       corners on revision 0.1.4. Endpoints that the flow's extraction
       misreads are repaired after routing by a scripted round on sign-off's
       own parasitics of each corner, or their nets are routed again.
     - sign-off hold at both corners and both modes on the release 1.2
       layouts timed on revision 0.1.4 (r14), then on each new layout; the
       routed round's figures before and after (r14)
   * - CL-2
     - The plan said that the two revisions' delay and power tables match.
       Delay tables differ by under 1%, the reset flops' constraint tables
       by up to 2.7 ps, and 199 internal power tables at the slow corner
       (37 by more than 5%, the largest 29%, on ``sg13g2_sdfrbp_1`` from
       ``RESET_B`` to ``Q``). A cause put on capacitance alone could be
       wrong, and power and static drop move with the library.
     - minor
     - The differences are stated, and power and static drop are compared
       before and after.
     - the cell-by-cell comparison of one setup and one hold path on both
       revisions (r14); power and static drop, release 1.2 against 1.3, in
       the release notes
   * - CL-3
     - With revision 0.1.4 the early and late arrival at one clock pin part
       (test tree: 1.730 and 1.805 ns at the slow corner, where 0.1.3 gave
       1.771 ns for both) while their mean moves 2 to 3 ps, so a comparison
       of mean insertion reports "within 0.02 ns" while each side moves
       about twice that.
     - minor
     - Early and late insertion at each corner are given against release
       1.2's, and LU-4's 0.02 ns is judged on each.
     - the insertion table in the integration notes
