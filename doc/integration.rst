Penola-DSC integration notes
============================

Penola-DSC reaches the chip's top as one hardened block, ``penola_dsc``, with
eight lanes and 16 SRAMs in a strip of about 4.5 to 1. It sits between the
sample-capture block to the north and the filterbank to the south, and sends
its rotated spectra east to the beamformer. These notes give what the top
needs to place, supply, clock, time and test it. What the block does at its
ports is specified in *Penola-DSC interface*, and how it was laid out in
*Penola-DSC specification, Floorplan*.

The block comes in two revisions with the same outline, pins, macros and
grid, so the top can take either without a change to its floorplan or
supply. Revision A is delivered with the clock tree of r05 and the repairs
after routing of r06 and s05. Revision B, the final RTL drop, adds the
second-order delay model and is laid out in A's outline (r07). Each
revision's final layout was run through the release sign-off (``signoff run
--release``) with its own configuration, run s07 in ``runs/``, called the A
release and the B release below. Both gave ``SIGNOFF PASS``, with 31 checks passed in the
A release and 32 in the B release, whose configuration also holds B's
ports, pins and outline to A's.

Every figure names its source. *A release* and *B release* are those two
runs. *Hand-off A* and *hand-off B* are ``make handoff`` and ``make
handoff-compare`` on copies of the same final databases. The scan chains
come from the project's own floorplan check (``make check-floorplan``,
``make check-floorplan-b``) and scan shift simulation (``make
check-scan-shift``, ``make check-scan-shift-b``) of the same builds.

Revisions
---------

Both revisions are built by the same flow scripts in the same outline. The
flow places macros and pins by name and bus index, and revision B's sign-off
configuration holds its ports, pins, pin order and outline to revision A's
routed DEF. The project's own check (``make check-same-layout``) holds every
macro's name, position and orientation and every power-grid shape identical
between the two, and passes on the final layouts.

The same in both:

* outline, pin positions and pin order (`Pins`_)
* macro placement (`Outline and macros`_)
* supply pins and the TopMetal2 strap pattern that the drop analysis
  assumes (`Power`_)
* clock ports, port budgets and reset lengths (`Clocks and resets`_)
* 16 scan chains, with chain 15 holding the ``pclk`` domain
* the pairing of rotated spectra across lanes

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Delay model
     - delay and rate
     - adds the delay acceleration and the phase offset
   * - ACCEL (0x00C) and PHASE_OFFSET (0x010) in every lane's registers
     - read 0, writes ignored
     - read and write, as *Penola-DSC interface, Registers* gives
   * - ID register, revision field
     - 0x0A
     - 0x0B
   * - Synthesized cells (A release, B release)
     - 104,437
     - 110,112
   * - Registers on ``clk`` and ``pclk`` (floorplan check)
     - 16,152 and 91
     - 18,328 and 91
   * - Placed cells (A release, B release)
     - 126,493
     - 136,427
   * - Utilization (A release, B release)
     - 59.74%
     - 63.48% (the specification's limit is 65%)
   * - Power on the bench's workload (A release, B release)
     - 163.2 mW
     - 156.4 mW
   * - Static drop, VDD and VSS (A release, B release)
     - 0.095% and 0.114%
     - 0.121% and 0.132%
   * - Mean ``clk`` insertion, slow, typical and fast (A release, B release)
     - 1.700, 1.082 and 0.731 ns
     - 1.788, 1.143 and 0.771 ns
   * - ``-max`` input delay of ``sample_*`` in the slow functional SDC
       (hand-off A, hand-off B)
     - 4.8852 ns
     - 4.9777 ns (`Port timing`_)
   * - Scan chains 0 to 14 (floorplan check)
     - 1,075 to 1,078 registers
     - 1,221 to 1,223 registers

Software written for revision B runs on revision A with no acceleration and
no offset, because A's ACCEL and PHASE_OFFSET read as zero.

Outline and macros
------------------

The block is placed unrotated (R0), with its origin at the south-west corner
of the die. Its pins, its supply pins and the feed points of its drop
analysis all assume that orientation.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 5,254.08 x 1,186.92 um (A release, B release)
   * - Core
     - 5,233.92 x 1,164.24 um, from (10.08, 11.34) to (5,244.00, 1,175.58) um
       (A release, B release)
   * - Lane column
     - 654.24 um, lane 0 at the west end
   * - Utilization
     - 59.74% in A (A release), 63.48% in B (B release)

The SRAMs stand in three rows. Each sine table is at the south edge of its
own column. The delay buffers are wider than a column, so they alternate
between two rows near the north edge, and the first and last are pulled in
to the core's edges. The origins below are those of both revisions' final
DEFs.

.. list-table::
   :header-rows: 1

   * - Macros
     - Lanes
     - Origin x (um)
     - Origin y (um)
     - Orientation
   * - Delay buffers, 512x64
     - 0, 2, 4, 6
     - 10.08, 1,253.28, 2,561.76, 3,870.24
     - 971.46
     - N
   * - Delay buffers, 512x64
     - 1, 3, 5, 7
     - 599.04, 1,907.52, 3,216.00, 4,459.52
     - 714.42
     - N
   * - Sine tables, 256x32
     - 0 to 7
     - 129.12 + 654.24 n
     - 26.46
     - FS

Pins
----

Every signal pin sits on the die edge, Metal2 on the north and south edges
and Metal3 on the east and west edges. ``make handoff`` writes the exact
order to ``penola_dsc.pins.txt``, one pin a line with its edge, layer and
centre (x, y in um, block coordinates). It lists the north edge first, then
east, south and west. Along the north and south edges pins run from west to
east, along the east and west edges from south to north.

Lane ``n`` owns bits ``[16n+15:16n]`` of the 16-bit buses, ``[32n+31:32n]``
of the 32-bit buses and bit ``n`` of the one-bit buses, and its pins stay in
its own column, so the wires to the neighbours run straight. The counts and
positions below are those of the hand-off pin order, which is the same file
for both revisions.

=====  ======  =============================================  ====  ==============================================
Edge   Layer   Ports                                          Pins  Order
=====  ======  =============================================  ====  ==============================================
north  Metal2  ``sample_data``, ``sample_valid``              136   lane ``n``'s 17 pins spread over its own column
south  Metal2  ``frame_*``, ``spectrum_*``                    432   in lane ``n``'s column, frames west of its sine
                                                                    table and spectra east of it
south  Metal2  ``clk``                                        1     alone, at x = 2,627.04 um, the middle of the
                                                                    edge
east   Metal3  ``rotated_*``                                  272   lane order from the south, lane 0 lowest, from
                                                                    y = 18.48 to 700.98 um, below the delay buffers
west   Metal3  ``pclk``, ``presetn``, ``apb_*``, ``epoch``,   123   in that order from the south, from y = 21.00
               ``rst_n``, ``scan_en``, ``test_mode``,                to 955.50 um, below lane 0's delay buffer
               ``scan_in``, ``scan_out``
=====  ======  =============================================  ====  ==============================================

Within a lane the bus bits come first, lowest bit first, then the one-bit
ports in name order. For example lane 0's frame pins run from
``frame_data[0]`` at x = 18.72 um to ``frame_valid[0]`` at x = 114.24 um.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core. They are 2.2 um wide, and each net repeats every
75.6 um: VDD from x = 60.38 um (69 straps) and VSS from x = 22.58 um
(70 straps), each measured at the strap's west side in the hand-off LEF.
Inside the block, Metal1 rails follow the rows, and Metal5 straps over every
SRAM join its Metal4 supply pins to TopMetal1. Nothing is drawn on
TopMetal2, and the LEF leaves that layer free.

The chip's TopMetal2 straps run east to west over the block and join the
TopMetal1 straps with TopVia2 wherever they cross. The block's drop analysis
assumes one VDD and one VSS strap in every 100 um of the block's height, VDD
25 um and VSS 75 um above the start of each 100 um, counted from the block's
south edge. In this outline that gives 12 VDD rows (y = 25 to 1,125 um) and
12 VSS rows (y = 75 to 1,175 um), so 828 VDD and 840 VSS crossings. The chip
must therefore place the block with its south edge at the start of a 100 um
period of its TopMetal2 pattern. With another offset or orientation the feed
points move, and the block's drop analysis must be run again with them.

The feed points, one at each crossing in the middle of the strap (VDD at
x = 61.48 um, for example), are listed in ``signoff/penola_dsc.power.toml``,
which both revisions' sign-off configurations include.
``signoff/power_sources.py`` writes that list from the routed DEF, and run
on either revision's final DEF it gives the committed list unchanged.

The specification's limit is a static drop of 3% of the supply on each rail,
which is 36 mV at 1.2 V, and the drop of the chip's grid adds to the
block's. The analysis treats every crossing as an ideal source at the full
supply, so the block's figure covers its own grid from the TopMetal2
crossings down to the cells, and the chip's grid must hold the crossings
within the rest. The grid is the same in both revisions, so the chip's share
is set by the larger drop of the two.

.. list-table::
   :header-rows: 1

   * - Rail
     - Revision A (A release)
     - Revision B (B release)
     - Left to the chip's grid
   * - VDD
     - 1.14 mV, 0.095%
     - 1.45 mV, 0.121%
     - 34.5 mV, 2.88%
   * - VSS
     - 1.36 mV, 0.114%
     - 1.59 mV, 0.132%
     - 34.4 mV, 2.87%

Each drop was computed from the power of its own bench workload at the
typical corner, 163.2 mW in A and 156.4 mW in B (A release, B release).
The two benches' workloads differ, so the two powers do not compare like for
like (s05).

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other, and every path between
them inside the block is synchronized and bounded to one ``clk`` period. The
chip therefore needs no relation between them.

The port budgets count from the mean clock arrival at the block's
registers, so the top must balance its own tree to the block's insertion
delay at every corner. The table gives the arrival at the block's
registers, midway between early and late with the 5% derates, from the edge
at the input of the ``sg13g2_buf_4`` that the SDC puts on each clock port.
That driver adds 0.047 to 0.057 ns at the slow corner, 0.031 to 0.037 ns at
the typical and 0.021 to 0.026 ns at the fast one, on either clock in either
revision (timing reports of the A release and B release).

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``, mean
     - A
     - 16,152
     - 1.700
     - 1.082
     - 0.731
   * - ``clk``, range
     - A
     -
     - 1.619 to 1.866
     - 1.029 to 1.171
     - 0.682 to 0.806
   * - ``clk``, mean
     - B
     - 18,328
     - 1.788
     - 1.143
     - 0.771
   * - ``clk``, range
     - B
     -
     - 1.688 to 1.933
     - 1.075 to 1.227
     - 0.721 to 0.846
   * - ``pclk``, mean
     - A
     - 91
     - 1.258
     - 0.808
     - 0.557
   * - ``pclk``, range
     - A
     -
     - 1.249 to 1.272
     - 0.797 to 0.829
     - 0.545 to 0.582
   * - ``pclk``, mean
     - B
     - 91
     - 1.379
     - 0.890
     - 0.615
   * - ``pclk``, range
     - B
     -
     - 1.352 to 1.409
     - 0.866 to 0.917
     - 0.596 to 0.636

The means are the release runs' ``clock_arrival`` figures, and the ranges
come from their timing reports. The mean ``clk`` insertion moves by 0.97 ns
between the slow and fast corners in A and by 1.02 ns in B. The top's tree
to its registers that talk to the block must track that, or the mismatch at
the other corner comes out of the port budgets. Revision B's ``clk`` arrives
0.088 ns later than A's at the slow corner and 0.040 ns later at the fast
one, and its ``pclk`` 0.12 ns later at the slow corner. A top balanced to
one revision loses that difference from the port budgets of the other, so
it must be balanced to the revision that it holds.

Registers on port paths sit close to the mean. There are 998 on ``clk``
and 85 on ``pclk`` in both revisions, and in functional mode the largest
distance of such a register from the mean arrival is (A release,
B release):

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - A
     - 0.087
     - 0.048
     - 0.046
   * - ``clk``
     - B
     - 0.097
     - 0.071
     - 0.061
   * - ``pclk``
     - A
     - 0.014
     - 0.022
     - 0.025
   * - ``pclk``
     - B
     - 0.030
     - 0.027
     - 0.021

Sign-off bounds this spread at 0.5 ns on ``clk`` and 0.6 ns on ``pclk``. In
scan shift every register is on a port path through its chain, and the
largest distance is 0.165 ns in A and 0.144 ns in B, against 1.2 ns.

The functional period of ``clk`` is 7.8125 ns and that of ``pclk`` 20 ns.
In scan shift both run at 40 ns.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both assert asynchronously and are released through two register stages of
their own clock inside the block, so the chip may drive them from any
source. Either can be asserted alone. Their minimum lengths are 2,048 ``clk``
cycles (16 us) for ``rst_n`` and 16 ``pclk`` cycles (320 ns) for
``presetn`` (*Penola-DSC interface, Resets*). These hold for both revisions.

Port timing
-----------

Every port is registered inside the block. The budgets below are the
external part of the period, counted from the mean clock arrival at the
block's registers. Setup uncertainty is 0.25 ns on ``clk`` and 0.6 ns on
``pclk``, and hold uncertainty 0.05 ns. Every port is constrained with an
``sg13g2_buf_4`` driver, a 20 fF load and a 1.0 ns transition limit.

=====================  ==============================================================  ========  ================
Interface              Ports                                                           Clock     Budget (ns)
=====================  ==============================================================  ========  ================
Samples in             ``sample_*``                                                    ``clk``   input 3.1
Spectra in             ``spectrum_*``                                                  ``clk``   input 3.5
Epoch strobe           ``epoch``                                                       ``clk``   input 4.3
Frames out             ``frame_*``                                                     ``clk``   output 3.1
Rotated spectra out    ``rotated_*``                                                   ``clk``   output 3.9
APB                    ``apb_*``                                                       ``pclk``  input and output 10
Scan, chains 0 to 14   ``scan_in[14:0]``, ``scan_out[14:0]``                           ``clk``   input and output 3.9
Scan, chain 15         ``scan_in[15]``, ``scan_out[15]``                               ``pclk``  input and output 10
Resets                 ``rst_n``, ``presetn``                                          own       7.8125 from the pin
=====================  ==============================================================  ========  ================

In scan shift every port gets 16 ns in and out of the 40 ns period, against
``pclk`` for the APB ports, ``presetn`` and chain 15 and against ``clk`` for
the rest.

The hand-off SDCs give each budget as a plain delay from the clock's edge at
its port, one file for each mode and corner. The project's own constraints
count from the clock arrival at the register nearest the mean, found at run
time. The hand-off SDC adds that register's late arrival to each input's
``-max`` delay and its early arrival to each ``-min`` delay, and subtracts
them from the output delays. At the slow corner of revision A that register
is ``lane[1].lane_unit.table_lookup.sine[8]`` for ``clk``, at 1.615 ns early
and 1.785 ns late, so the 3.1 ns sample budget becomes
``set_input_delay -clock clk -max 4.8852`` (hand-off A). In revision B it is
``lane[3].lane_unit.delay.model.rate_low[19]``, at 1.699 and 1.878 ns, which
gives ``-max 4.9777`` (hand-off B). The two revisions' SDCs therefore differ,
and the top must take those of the revision that it holds. Read back alone
on the hand-off netlist and SPEF, every hand-off SDC gives the same slack at
every port as the project's constraints (`Views`_).

Timing models against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner's model was timed in the block's place, in a top that holds only
the block, under that corner's hand-off functional SDC less the SRAMs'
multicycle paths, whose pins are inside the model
(``make handoff-compare``, and with ``FLOW_BUILD=build/penola_dsc_b`` for
revision B). Each port's worst slack was then compared with that of the
block's own netlist and hand-off SPEF under the project's constraints. That
reference reproduces the release runs: its worst setup and hold slacks equal
those of the A release and the B release in both modes at all three corners,
for example +0.771229 ns of setup at the slow corner and +0.036484 ns of hold
at the fast one in A, and +0.667728 ns and +0.044467 ns in B.

The tables give the worst slack over each interface, for the block and for
the model, and the largest difference at any one port, model minus block. A
positive difference means the model is optimistic.

Revision A (hand-off A):

=====================  ======  ======  ===========  ======  ======  ===========
Interface              Setup, slow corner (ns)       Hold, fast corner (ns)
---------------------  ---------------------------  ---------------------------
\                      Block   Model   Largest      Block   Model   Largest
=====================  ======  ======  ===========  ======  ======  ===========
Samples in             2.672   2.673   -0.005       0.091   0.090   -0.002
Spectra in             2.532   2.532   -0.005       0.094   0.093   +0.003
Epoch strobe in        1.629   1.600   -0.030       0.310   0.327   +0.016
APB in                 6.281   6.276   -0.033       0.124   0.122   -0.016
Scan in                2.300   2.301   +0.001       0.108   0.107   -0.001
Frames out             2.798   2.795   -0.005       0.227   0.228   +0.002
Rotated spectra out    0.771   0.768   -0.006       0.158   0.159   +0.002
APB out                6.673   6.672   -0.003       0.411   0.412   +0.002
Scan out               2.099   2.096   -0.005       0.214   0.216   +0.002
=====================  ======  ======  ===========  ======  ======  ===========

Revision B (hand-off B):

=====================  ======  ======  ===========  ======  ======  ===========
Interface              Setup, slow corner (ns)       Hold, fast corner (ns)
---------------------  ---------------------------  ---------------------------
\                      Block   Model   Largest      Block   Model   Largest
=====================  ======  ======  ===========  ======  ======  ===========
Samples in             2.792   2.793   -0.002       0.079   0.078   -0.002
Spectra in             2.138   2.138   +0.002       0.077   0.076   -0.001
Epoch strobe in        1.831   1.811   -0.020       0.280   0.290   +0.010
APB in                 5.752   5.752   -0.016       0.118   0.117   +0.010
Scan in                2.343   2.344   +0.002       0.071   0.070   -0.001
Frames out             2.714   2.710   -0.005       0.235   0.236   +0.002
Rotated spectra out    0.668   0.665   -0.007       0.241   0.243   +0.002
APB out                5.863   5.861   -0.004       0.498   0.500   +0.001
Scan out               1.981   1.978   -0.006       0.240   0.241   +0.002
=====================  ======  ======  ===========  ======  ======  ===========

Over all ports, both checks and all three corners, revision A's models lie
within 39 ps of the block (APB input hold at the slow corner, pessimistic)
and are at most 29 ps optimistic (``epoch`` hold at the slow corner).
Revision B's lie within 20 ps (``epoch`` setup at the slow corner,
pessimistic) and are at most 16 ps optimistic (``epoch`` hold at the slow
corner).

Note that the models' clock-to-output arcs carry no on-chip variation,
while their setup and hold arcs do. The chip must apply its own 5% derate
on cell delays to the block's model as to any cell, as the comparison does.
Timed without it on s03's layout, which had the earlier clock tree (3.08 ns
of ``clk`` insertion at the slow corner), the models read 0.23 to 0.28 ns
more slack at every output, for setup and hold alike, at the slow corner,
0.14 to 0.18 ns at the typical and 0.09 to 0.12 ns at the fast one. That
reading was not repeated on the final layouts.

Parasitics of each corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's extraction rules for its own flow (``IHP_rcx_patterns.rules``,
the only set that its LibreLane configuration and the OpenROAD platform
name) are nominal. The kit also ships three sets made with open tools
(``ihp-sg13g2.min``, ``nom`` and ``max.magic.rules``), which its flow
configuration leaves unused. Against their nominal set, the maximum set
has 10 to 20% more capacitance, depending on layer and spacing, and 17%
more resistance on Metal2 to Metal5, and the minimum set as much less.
Sign-off times the slow corner at maximum RC and the fast corner at minimum
by extracting once with the nominal rules and scaling every capacitance by
1.12 and 0.88, with resistance left nominal. We read this from sign-off's
parasitics, whose three SPEFs differ only in the ``*C_UNIT`` line (1.12, 1
and 0.88 pF in the A release). The cuts take their resistance from the
technology LEF.

``make handoff`` does the same: one extraction of the routed DEF with
OpenROAD's extractor and the nominal rules, and the corner's scale in the
unit line of each SPEF. Each timing model reads its own corner's SPEF. The
three hand-off SPEFs of each revision were compared with those of its
release run with ``diff``, and differ only in their date lines.

Views
-----

``make handoff`` builds every view of a revision from its final files,
without rerunning the flow, into ``handoff/`` in the revision's build
folder: ``make handoff`` for revision A from ``build/penola_dsc``, and
``make handoff-b`` (or ``make handoff FLOW_BUILD=build/penola_dsc_b``) for
revision B. It first copies the final DEF, ODB, GDS and netlist and makes
every other view from those copies, so that a flow run in the same folder
meanwhile cannot mix two layouts. A step whose input is missing stops and
names the file.

==========================================  ==============================================  ===========================
File                                        Content                                         Made from
==========================================  ==============================================  ===========================
``penola_dsc.def``, ``penola_dsc.odb``      routed database, as the flow wrote it           ``6_final.def``, ``.odb``
``penola_dsc.gds``                          layout                                          ``6_final.gds``
``penola_dsc.v``                            netlist, with the scan chains                   ``6_final.v``
``penola_dsc.lef``                          abstract, pins on their own layers, Metal1 to   the ODB
                                            TopMetal1 closed over the outline
``penola_dsc_CORNER.spef``                  parasitics at the corner's RC                   the DEF
``penola_dsc_CORNER.lib``                   timing model of one corner                      the ODB and that SPEF
``penola_dsc_CORNER.MODE.sdc``              plain constraints of one mode at one corner     ``constraints/``
``penola_dsc_CORNER.clock.rpt``             clock latency and skew as the model sees them   the ODB and that SPEF
``penola_dsc.pins.txt``                     pin order                                       the DEF
``signoff/``                                sign-off configuration with what it includes    ``signoff/``
``MANIFEST``                                commit and checksum of every view               the views
==========================================  ==============================================  ===========================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the modes ``func`` and ``shift``. The SRAMs' fast
views are the kit's ``fast_1p32V_m55C``. Each timing model is written in a
session of its own, with only that corner's Liberty loaded, because with
several corners in one session every model would get the slow
clock-to-output. It reads the functional SDC of its corner without
``set_driving_cell``, so that no driver's delay is counted into the arcs.
The models leave out the exceptions between the two clocks, whose paths stay
inside the block.

Each hand-off SDC is written by running the project's SDC against stand-ins
of the SDC commands, which write every command out with its loops,
variables and sourced files resolved. It needs nothing beyond the netlist.
``make handoff`` then reads each one back in a fresh timer session on the
hand-off netlist and SPEF of its corner. The step fails on any warning or
error, such as an object that matches nothing, and on any port whose worst
setup or hold slack differs by more than 0.5 ps from that under the
project's own constraints. On the final layouts all six SDCs of revision A
read back with no slack difference, and those of revision B within 0.1 ps
(hand-off A, hand-off B). The step was seen to fail on an SDC with a
misspelt port, which the timer reported as not found, and on one whose
sample budget was 0.34 ns short, where 136 port slacks differed.

``make handoff-compare`` times each model in the block's place against the
block's own netlist and parasitics (`Timing models against the block`_). It
is not part of ``make handoff``.

The LEF abstract and the three timing models of revision A are committed in
``views/a/``, and revision B's in ``views/b/`` (``make views``,
``make views-b``). Each file's first line says that ``make handoff``
generates it. Sign-off's ``rebuilt`` check holds each revision's committed
files to those in its own ``handoff/`` folder, and it passed in both release
runs. ``make handoff`` must therefore run before sign-off, and ``make
views`` after any change to the layout.

Rotated spectra across lanes
----------------------------

Every lane's rotated spectra leave through one register stage at the east
edge, exactly 7 cycles after their input beats, on every lane, in both
revisions (bench, A release and B release). The beamformer pairs lanes by
count, not by arrival. The ``m``-th rotated spectrum of each lane after
``rst_n`` belongs to frame index ``m + 2``, as long as no spectrum is
dropped for want of a slope. A lane that has taken a delay step spends slots
on replays, whose spectra leave no output, and lags the other lanes until
the spare slots have caught it up. Lanes can therefore be up to 8 spectra
apart, and the beamformer must buffer that skew per lane (*Penola-DSC
interface, Spectra and rotation*). For example, after a step on lane 2
alone, lane 2's next rotated spectrum arrives several frames after the other
lanes' spectra of the same index. The bench's ``one_lane_step`` run measured
a skew of 4 spectra in both revisions (A release, B release). The bound
assumes the same filterbank latency on every lane, and any difference
between lanes adds to it. Both revisions pair lanes the same way.

Scan test
---------

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 hold the ``clk`` domain and chain 15 holds the whole ``pclk``
domain, so no chain crosses between the clocks. In shift, ``scan_en`` and
``test_mode`` are held at 1 and both clocks run at 25 MHz. ``test_mode``
bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` act
directly. No SRAM is enabled while ``scan_en`` is 1.

The scan shift simulation of both final netlists shifted 64 bits through
every chain, each in exactly as many cycles as the chain has registers, and
no SRAM was enabled while shifting:

=========  ================================  ================================
Chains     Registers per chain, revision A   Registers per chain, revision B
=========  ================================  ================================
0 to 14    1,075 to 1,078                    1,221 to 1,223
15         91                                91
=========  ================================  ================================

A full load of the longest chain takes 1,078 cycles in A (43.1 us at
25 MHz) and 1,223 cycles in B (48.9 us). Revision B's 2,176 added ``clk``
registers lengthen each of chains 0 to 14 by about 145.

Capture cycles can still write the sine tables, so all eight tables must be
loaded again after a scan test, before rotation is enabled. A table can be
read or written only while its lane's rotation is idle (*Penola-DSC
interface, Registers*).

Speed grade B146
----------------

The speed grade B146 is revision B with ``clk`` at 146.29 MHz (6.8359375 ns),
for stations that sample at 256 MSps. Its outline, pins, pin order, macros,
supply pins and grid are revision A's, which its sign-off configuration and
the project's own check hold (s10), so the top changes only its clock and
takes the grade's views and SDCs. Its port budgets keep revision B's values in
ns against the new period (*Penola-DSC specification, Speed grade B146*). The
views come from ``make handoff-b146`` into ``build/penola_dsc_b146/handoff/``,
and the committed LEF and Liberty are in ``views/b146/``.

Figures of the grade's whole sign-off run s10 (*grade run* below) and of
``make handoff-b146`` and ``make handoff-compare`` on the same final files
(*hand-off B146*):

.. list-table::
   :header-rows: 1

   * - Item
     - Speed grade B146
   * - ``clk`` period
     - 6.8359375 ns (146.29 MHz); ``pclk`` 20 ns, scan shift 40 ns as before
   * - Mean ``clk`` insertion, slow, typical and fast (grade run)
     - 1.831, 1.184 and 0.813 ns
   * - Spread of the port registers' ``clk`` arrival about the mean, slow corner (grade run)
     - 0.085 ns
   * - Power on the bench's workload at 146.29 MHz (grade run)
     - 178.8 mW
   * - Static drop, VDD and VSS (grade run)
     - 0.138% and 0.145%
   * - Utilization (grade run, own check)
     - 63.50% (the specification's limit is 65%)
   * - Core reset release
     - a balanced tree of 12 buffer levels from the synchronizer to all 18,358
       ``clk`` registers, spread 0.058 ns between lane columns (own check on
       the layout of s10)
   * - Timing models against the block (hand-off B146)
     - every port's worst slack within 0.009 ns, the model at most 0.005 ns
       optimistic, over setup and hold at all three corners

The hand-off SDCs of the grade read back on its hand-off netlist and SPEF with
the same slack at all 964 ports as the project's constraints, in both modes at
all three corners (hand-off B146). As for revisions A and B, the models'
clock-to-output arcs carry no on-chip variation derate.

Release 1.2
-----------

Release 1.2 lays out all three designs again in the same outline, pins, pin
order, macro placement and power grid (*Penola-DSC release notes, Release
1.2*). The chip's floorplan, supply and pin connections stay as they are.
The top takes the new LEF, Liberty, SDC and SPEF from ``make handoff``,
``make handoff-b`` and ``make handoff-b146`` (committed LEF and Liberty in
``views/``), and balances its clock to the new insertion figures below. The
tables above that name the A release, B release or grade run give release
1.1's figures.

Figures of the whole sign-off runs s15 and of the hand-off on the same files:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
     - Speed grade B146
   * - Mean ``clk`` insertion, slow, typical, fast, release 1.1 (ns)
     - 1.700, 1.082, 0.731
     - 1.788, 1.143, 0.771
     - 1.831, 1.184, 0.813
   * - Mean ``clk`` insertion, slow, typical, fast, release 1.2 (ns)
     - 1.815, 1.156, 0.780
     - 1.882, 1.209, 0.826
     - 1.709, 1.098, 0.751
   * - Mean ``pclk`` insertion, slow, typical, fast, release 1.2 (ns)
     - 0.906, 0.577, 0.389
     - 1.248, 0.798, 0.548
     - 1.036, 0.667, 0.459
   * - Port registers' spread about the mean, slow corner (ns)
     - 0.109
     - 0.156
     - 0.148
   * - Clock-to-output at ``rotated_*``, slow corner (ns)
     - 2.55 to 3.25
     - 2.64 to 3.34
     - 2.37 to 3.09
   * - Clock-to-output at ``rotated_*``, fast corner (ns)
     - 0.98 to 1.14
     - 1.02 to 1.21
     - 0.91 to 1.09
   * - Slack of the ``rotated_*`` output budget, slow corner setup and fast
       corner hold (ns)
     - +2.320, +0.192
     - +2.297, +0.183
     - +1.386, +0.147
   * - Power on the bench's workload
     - 167.9 mW
     - 162.7 mW
     - 188.1 mW
   * - Static drop, VDD and VSS
     - 0.118% and 0.128%
     - 0.161% and 0.124%
     - 0.187% and 0.140%
   * - Timing models against the block, over both checks and all three corners
     - within 0.043 ns, at most 0.031 ns optimistic
     - within 0.022 ns, at most 0.021 ns optimistic
     - within 0.038 ns, at most 0.004 ns optimistic

The mean ``clk`` insertion moved by 0.05 to 0.12 ns in every design and at
every corner, more than the 0.02 ns that the top could absorb (row LU-4 of
*Penola-DSC plan review*). The transport region and the reset release tree
change the tree's loads. The top must therefore balance its ``clk`` tree to
the release 1.2 figures of the design that it holds, and take that design's
release 1.2 SDCs, whose port delays fold in the new arrival at the port
registers. ``pclk`` moved as well (A's by -0.35 ns at the slow corner), and
the same holds for it.

The clock-to-output at the ``rotated_*`` pins now comes from transport
registers at the east end of the band, 150 um at most from the pins'
edge, so it spreads by at most 0.66 ns across a lane's 34 pins at the slow
corner, where release 1.1 spread by up to 1.39 ns (``make path-figures``).
The lanes' spectrum latency is unchanged, seven cycles in every lane.

Clock-to-output at each lane's 34 ``rotated_*`` pins in functional mode, from
the ``clk`` pin's edge, in ns (``make path-figures`` on the hand-off's
parasitics). The shift mode gives the same arrivals:

.. list-table::
   :header-rows: 1

   * - Lane
     - A, slow
     - A, fast
     - B, slow
     - B, fast
     - Grade, slow
     - Grade, fast
   * - 0
     - 2.62 to 3.08
     - 1.00 to 1.12
     - 2.68 to 3.34
     - 1.02 to 1.21
     - 2.46 to 3.09
     - 0.93 to 1.09
   * - 1
     - 2.55 to 3.01
     - 0.98 to 1.10
     - 2.71 to 3.09
     - 1.03 to 1.13
     - 2.37 to 2.76
     - 0.91 to 1.03
   * - 2
     - 2.61 to 3.16
     - 0.99 to 1.14
     - 2.65 to 3.15
     - 1.02 to 1.15
     - 2.40 to 2.94
     - 0.92 to 1.05
   * - 3
     - 2.59 to 3.25
     - 0.99 to 1.14
     - 2.63 to 3.18
     - 1.02 to 1.15
     - 2.46 to 2.94
     - 0.93 to 1.05
   * - 4
     - 2.60 to 3.01
     - 0.99 to 1.09
     - 2.68 to 3.08
     - 1.03 to 1.13
     - 2.44 to 2.92
     - 0.93 to 1.05
   * - 5
     - 2.57 to 3.03
     - 0.99 to 1.10
     - 2.67 to 3.12
     - 1.02 to 1.14
     - 2.45 to 2.84
     - 0.93 to 1.03
   * - 6
     - 2.63 to 3.13
     - 1.00 to 1.14
     - 2.74 to 3.12
     - 1.05 to 1.14
     - 2.45 to 2.76
     - 0.93 to 1.02
   * - 7
     - 2.71 to 2.95
     - 1.03 to 1.09
     - 2.69 to 2.92
     - 1.03 to 1.09
     - 2.43 to 2.61
     - 0.93 to 0.98


Not checked yet
---------------

The views have not been placed in a chip floorplan with routing to the
pins, the chip has not been timed flat against the models, and the GDS has
not been compared with the LEF. The release runs leave out the kit's extra
DRC rules, as a release does above 10,000 cells, and the density rules.

Release 1.3
-----------

Release 1.3 is signed off on the kit's own revision of the SG13G2 standard
cell library, revision 0.1.4, at every corner, where release 1.2 was signed
off on the platform's copy, revision 0.1.3 (*Penola-DSC specification,
Library update 1.3*). The outline, pins, pin order, macro placement, power
grid, RTL and constraints are those of release 1.2, and all three designs
are laid out again. The chip's top must time the block on revision 0.1.4
too: its Liberty gives each input pin a capacitance range, whose greatest
value the timer takes for setup and slew and whose least for hold, and the
timing models of release 1.3 were written with it. The top takes the new
LEF, Liberty, SDC and SPEF from ``make handoff``, ``make handoff-b`` and
``make handoff-b146`` (committed LEF and Liberty in ``views/``).

Figures of the hand-offs of the release 1.3 layouts (``make handoff``,
``make handoff-compare`` and ``make path-figures`` on each design's final
files), of sign-off on the same files (run r14) and of release 1.2's
(release notes, release 1.2):

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
     - Speed grade B146
   * - Cell library, release 1.2 and 1.3
     - 0.1.3, 0.1.4
     - 0.1.3, 0.1.4
     - 0.1.3, 0.1.4
   * - Clock-to-output at ``rotated_*``, slow corner, 1.2 and 1.3 (ns)
     - 2.55 to 3.25; 2.48 to 3.15
     - 2.64 to 3.34; 2.54 to 3.09
     - 2.37 to 3.09; 2.51 to 3.45
   * - Clock-to-output at ``rotated_*``, fast corner, 1.2 and 1.3 (ns)
     - 0.98 to 1.14; 0.93 to 1.10
     - 1.02 to 1.21; 0.95 to 1.08
     - 0.91 to 1.09; 0.95 to 1.20
   * - Slack of the ``rotated_*`` output budget, slow corner setup and fast
       corner hold, 1.2 and 1.3 (ns)
     - +2.320, +0.192; +2.370, +0.177
     - +2.297, +0.183; +2.459, +0.193
     - +1.386, +0.147; +1.148, +0.173
   * - Power on the bench's workload, 1.2 and 1.3 (mW)
     - 167.9; 168.3
     - 162.7; 162.9
     - 188.1; 186.9
   * - Static drop, VDD and VSS, 1.2 and 1.3
     - 0.118%, 0.128%; 0.171%, 0.107%
     - 0.161%, 0.124%; 0.142%, 0.122%
     - 0.187%, 0.140%; 0.206%, 0.177%
   * - Timing models against the block, over both checks and all three
       corners, 1.3
     - within 0.048 ns, at most 0.028 ns optimistic
     - within 0.023 ns, at most 0.015 ns optimistic
     - within 0.046 ns, at most 0.011 ns optimistic

Power moves by under 1% and the static drop stays under 0.21% of the 3%
allowed, although 199 of the library's internal power tables at the slow
corner differ between the revisions (row CL-2 of *Penola-DSC plan review*):
the workload is timed at the typical corner, and the layouts differ too, so
the change is not the tables' alone.

Clock insertion
~~~~~~~~~~~~~~~

The early and late arrival of each clock at the register nearest its mean
arrival, release 1.2 against release 1.3, in the functional mode
(``flow/lib/handoff_insertion.py`` on the two hand-offs' arrival files). The
two sides include the 5% early and late derates, and with revision 0.1.4
they also part by the capacitance ranges (row CL-3), so each side is judged
against the 0.02 ns that the top can absorb (row LU-4):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - A early / late, 1.2 → 1.3 (ns)
     - B early / late, 1.2 → 1.3 (ns)
     - Grade early / late, 1.2 → 1.3 (ns)
   * - ``clk``, slow
     - 1.724 / 1.906 → 1.632 / 1.854
     - 1.788 / 1.976 → 1.659 / 1.888
     - 1.624 / 1.795 → 1.690 / 1.911
   * - ``clk``, typical
     - 1.098 / 1.214 → 1.038 / 1.180
     - 1.149 / 1.270 → 1.050 / 1.205
     - 1.043 / 1.153 → 1.071 / 1.220
   * - ``clk``, fast
     - 0.741 / 0.819 → 0.699 / 0.798
     - 0.784 / 0.867 → 0.704 / 0.806
     - 0.713 / 0.788 → 0.722 / 0.826
   * - ``pclk``, slow
     - 0.860 / 0.951 → 0.805 / 0.914
     - 1.185 / 1.310 → 1.136 / 1.280
     - 0.983 / 1.087 → 0.959 / 1.083
   * - ``pclk``, typical
     - 0.548 / 0.606 → 0.516 / 0.589
     - 0.758 / 0.837 → 0.738 / 0.836
     - 0.632 / 0.698 → 0.592 / 0.673
   * - ``pclk``, fast
     - 0.370 / 0.409 → 0.344 / 0.396
     - 0.520 / 0.575 → 0.511 / 0.583
     - 0.438 / 0.484 → 0.416 / 0.472

``clk`` moved by more than 0.02 ns on at least one side at every corner in
every design: by up to 0.092 ns early in A, 0.129 ns early in B and
0.117 ns late in the grade, at the slow corner. The early side moved more
than the late side in A and B (0.092 against 0.052 ns in A), which is the
capacitance ranges' parting on top of a new tree. Only B's ``pclk`` at the
typical and fast corners stayed within 0.02 ns on both sides. The top must
therefore balance its ``clk`` and ``pclk`` trees to the release 1.3 figures
of the design that it holds, with its own timing on revision 0.1.4, and take
that design's release 1.3 SDCs, whose port delays fold in the new arrival at
the port registers.

Release 1.4
-----------

Release 1.4 keeps release 1.3's outline, pins, pin order, macro placement,
power grid, constraints and cell library, and mends four faults in the RTL
(*Penola-DSC releases, Release 1.4*). Two of them change what the top sees at
the ports, both only around ``rst_n``:

* An APB access that ``rst_n`` cuts ends with the addressed block's own
  answer or with ``apb_slverr``, and a table write that ``rst_n`` cuts is
  done whole or not at all.
* A spectrum beat is accepted from the sixth ``clk`` edge after ``rst_n``
  rises, where it was the third. Sample beats are accepted from the third, as
  before.

All three designs are laid out again, so the top takes new LEF, Liberty, SDC
and SPEF from ``make handoff``, ``make handoff-b`` and ``make handoff-b146``
(committed LEF and Liberty in ``views/``). Figures of the release 1.4
hand-offs (``make handoff``, ``make handoff-compare`` and ``make
path-figures`` on each design's final files) and of sign-off on the same
files (s24), against release 1.3's:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
     - Speed grade B146
   * - Clock-to-output at ``rotated_*``, slow corner, 1.3 and 1.4 (ns)
     - 2.48 to 3.15; 2.38 to 3.33
     - 2.54 to 3.09; 2.46 to 3.05
     - 2.51 to 3.45; 2.50 to 3.10
   * - Clock-to-output at ``rotated_*``, fast corner, 1.3 and 1.4 (ns)
     - 0.93 to 1.10; 0.88 to 1.15
     - 0.95 to 1.08; 0.91 to 1.07
     - 0.95 to 1.20; 0.93 to 1.08
   * - Slack of the ``rotated_*`` output budget, slow corner setup and fast
       corner hold, 1.3 and 1.4 (ns)
     - +2.370, +0.177; +2.055, +0.189
     - +2.459, +0.193; +2.416, +0.184
     - +1.148, +0.173; +1.352, +0.192
   * - Power on the bench's workload, 1.3 and 1.4 (mW)
     - 168.3; 170.5
     - 162.9; 162.4
     - 186.9; 189.7
   * - Static drop, VDD and VSS, 1.3 and 1.4
     - 0.171%, 0.107%; 0.131%, 0.127%
     - 0.142%, 0.122%; 0.136%, 0.113%
     - 0.206%, 0.177%; 0.423%, 0.217%
   * - Timing models against the block, over both checks and all three
       corners, 1.4
     - within 0.035 ns, at most 0.012 ns optimistic
     - within 0.017 ns, at most 0.013 ns optimistic
     - within 0.020 ns, at most 0.019 ns optimistic

The early and late arrival of each clock at the register nearest its mean
arrival, in the functional mode, from the hand-offs' arrival files (the 1.3
figures are those of `Clock insertion`_):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - A early / late, 1.3 → 1.4 (ns)
     - B early / late, 1.3 → 1.4 (ns)
     - Grade early / late, 1.3 → 1.4 (ns)
   * - ``clk``, slow
     - 1.632 / 1.854 → 1.526 / 1.723
     - 1.659 / 1.888 → 1.593 / 1.803
     - 1.690 / 1.911 → 1.549 / 1.770
   * - ``clk``, typical
     - 1.038 / 1.180 → 0.962 / 1.091
     - 1.050 / 1.205 → 1.010 / 1.151
     - 1.071 / 1.220 → 1.000 / 1.144
   * - ``clk``, fast
     - 0.699 / 0.798 → 0.638 / 0.729
     - 0.704 / 0.806 → 0.676 / 0.773
     - 0.722 / 0.826 → 0.689 / 0.790
   * - ``pclk``, slow
     - 0.805 / 0.914 → 0.876 / 0.990
     - 1.136 / 1.280 → 0.954 / 1.072
     - 0.959 / 1.083 → 0.988 / 1.116
   * - ``pclk``, typical
     - 0.516 / 0.589 → 0.563 / 0.640
     - 0.738 / 0.836 → 0.608 / 0.688
     - 0.592 / 0.673 → 0.632 / 0.719
   * - ``pclk``, fast
     - 0.344 / 0.396 → 0.379 / 0.434
     - 0.511 / 0.583 → 0.411 / 0.468
     - 0.416 / 0.472 → 0.428 / 0.490

``clk`` arrives earlier on both sides in every design and at every corner,
by up to 0.141 ns (the grade's early side at the slow corner), and ``pclk``
moves by up to 0.208 ns (B's late side at the slow corner). The top must
balance its trees to the release 1.4 figures of the design that it holds and
take that design's release 1.4 SDCs.
