Penola-DSC integration notes
============================

Penola-DSC reaches the chip's top as one hardened block, ``penola_dsc``, with
eight lanes and 16 SRAMs in a strip of about 4.5 to 1. It sits between the
sample-capture block to the north and the filterbank to the south, and sends
its rotated spectra east to the beamformer. These notes give what the top
needs to place, supply, clock, time and test it. What the block does at its
ports is specified in *Penola-DSC interface*, and how it was laid out in
*Penola-DSC specification, Floorplan*.

The figures come from the routed revision A in the frozen outline
(``build/penola_freeze``), built by ``make gds`` and
``make handoff FLOW_BUILD=build/penola_freeze``. The file named with each
figure lies in that folder unless a path says otherwise.

Outline
-------

The core is set in ``flow/penola_dsc/floorplan.tcl`` as 10,904 sites of
0.48 um by 308 rows of 3.78 um, with 10.08 um of margin east and west and
11.34 um north and south. The block's origin is the south-west corner of the
die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 5,254.08 x 1,186.92 um
     - ``6_final.def``, ``DIEAREA``
   * - Core
     - 5,233.92 x 1,164.24 um
     - ``floorplan.tcl``
   * - Core corners
     - (10.08, 11.34) and (5,244.00, 1,175.58) um
     - ``floorplan.tcl``
   * - Lane column
     - 654.24 um, lane 0 at the west end
     - ``floorplan.tcl``
   * - Utilization
     - 59.9%
     - ``reports/6_final.timing.rpt``

The block is placed unrotated (R0). Its pins, its supply pins and the feed
points of its drop analysis all assume that orientation.

Pins
----

Every signal pin sits on the die edge, Metal2 on the north and south edges
and Metal3 on the east and west edges. ``make handoff`` writes the exact order
to ``handoff/penola_dsc.pins.txt``, one pin a line with its edge, layer and
centre (x, y in um, block coordinates). The file lists the north edge first,
then east, south and west. Along the north and south edges pins run from west
to east, along the east and west edges from south to north.

Lane ``n`` owns bits ``[16n+15:16n]`` of the 16-bit buses, ``[32n+31:32n]``
of the 32-bit buses and bit ``n`` of the one-bit buses. The rule is that each
lane's pins stay in its own column, so the wires to the neighbours run
straight.

=====  ======  =============================================  ====  ==============================================
Edge   Layer   Ports                                          Pins  Order
=====  ======  =============================================  ====  ==============================================
north  Metal2  ``sample_data``, ``sample_valid``              136   lane ``n``'s 17 pins spread over its own column
south  Metal2  ``frame_*``, ``spectrum_*``                    432   in lane ``n``'s column, frames west of its sine
                                                                    table and spectra east of it
south  Metal2  ``clk``                                        1     alone, at x = 2,627.04 um, the middle of the
                                                                    edge
east   Metal3  ``rotated_*``                                  272   lane order from the south, lane 0 lowest, from
                                                                    y = 18.5 to 701.0 um, below the delay buffers
west   Metal3  ``pclk``, ``presetn``, ``apb_*``, ``epoch``,   123   in that order from the south, from y = 21.0
               ``rst_n``, ``scan_en``, ``test_mode``,                to 955.5 um, below lane 0's delay buffer
               ``scan_in``, ``scan_out``
=====  ======  =============================================  ====  ==============================================

Within a lane the bus bits come first, lowest bit first, then the one-bit
ports in name order. For example lane 0's frame pins run from
``frame_data[0]`` at x = 18.72 um to ``frame_valid[0]`` at x = 114.24 um.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core. They are 2.2 um wide, and each net repeats every
75.6 um, VDD from x = 60.38 um (69 straps) and VSS from x = 22.58 um
(70 straps), each measured at the strap's west side (``handoff/penola_dsc.lef``).
Inside the block, Metal1 rails follow the rows and Metal5 straps over every
SRAM join its Metal4 supply pins to TopMetal1. Nothing is drawn on
TopMetal2, and the LEF leaves that layer free.

The chip's TopMetal2 straps run east to west over the block and join the
TopMetal1 straps with TopVia2 wherever they cross. They must come as one VDD
and one VSS strap in every 100 um of the block's height, VDD 25 um and VSS
75 um above the start of each 100 um, counted from the block's south edge. In
the frozen outline that gives 12 VDD rows (y = 25 to 1,125 um) and 12 VSS
rows (y = 75 to 1,175 um), so 828 VDD and 840 VSS crossings. The block's
static drop analysis feeds its grid at exactly these crossings
(``signoff/power_sources.py``), so the chip must place the block with its
south edge at the start of a 100 um period of its TopMetal2 pattern. Another
offset or orientation moves the feed points, and the block's drop analysis
must then be run again with the new ones.

The static drop limit of 3% of the supply on each rail is the
specification's figure for this block alone. The drop of the chip's own grid,
from the pads down to those TopMetal2 crossings, adds to it and must be
budgeted at the top.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other, and every path between
them inside the block is synchronized and bounded to one ``clk`` period. The
chip therefore needs no relation between them.

The port budgets below count from the mean clock arrival at the block's
registers, so the top must balance its own clock tree to the block's
insertion delay. The models carry it as the clock pin's clock-tree path, for
``clk`` 2.29 to 2.56 ns in the slow model and 1.00 to 1.10 ns in the fast one
(at no input slew). The latencies in this table run from the clock pin to the registers, with the 5%
derates (``handoff/penola_dsc_CORNER.clock.rpt``, frozen build).

========  ==================  ===============  ==================  ==================  ==================
Clock     Functional period   Shift period     Slow (ns)           Typical (ns)        Fast (ns)
========  ==================  ===============  ==================  ==================  ==================
``clk``   7.8125 ns           40 ns            2.177 to 2.684      1.384 to 1.705      0.951 to 1.159
``pclk``  20 ns               40 ns            1.820 to 2.075      1.161 to 1.329      0.805 to 0.926
========  ==================  ===============  ==================  ==================  ==================

The spread over the ``clk`` registers is thus 0.51 ns at the slow corner and
0.21 ns at the fast one. Note that ``reports/4_cts.skew.rpt`` reads 1.60 ns
for ``clk``, because it pairs a register with the clock pin of a clock gate
in the register bridge.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
assert asynchronously and are released through two register stages of their
own clock inside the block, so the chip may drive them from any source. Their
minimum lengths are 2,048 ``clk`` cycles (16 us) for ``rst_n`` and 16
``pclk`` cycles (320 ns) for ``presetn`` (*Penola-DSC interface, Resets*).
Either can be asserted alone.

Port timing
-----------

Every port is registered inside the block. The functional budgets below are
those of ``constraints/penola_dsc.func.sdc``. Each is the external part of
the period, counted from the mean clock arrival at the block's registers.
Setup uncertainty is 0.25 ns on ``clk`` and 0.6 ns on ``pclk``, and hold
uncertainty 0.05 ns. Every port is constrained with an ``sg13g2_buf_4``
driver, a 20 fF load and a 1.0 ns transition limit.

The last two columns are what the timing models give at the pins, relative to
the edge at the block's clock pin, so they include the insertion delay. They
are the worst over the group, read at the first point of each table (no
clock slew, least load). A negative setup means that the data may arrive
after the edge at the pin, because the block's tree delays the capture.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget (ns)
     - Slow model (ns)
     - Fast model (ns)
   * - Samples in
     - ``sample_*``
     - ``clk``
     - input 3.1
     - setup -0.66
     - hold 0.89
   * - Spectra in
     - ``spectrum_*``
     - ``clk``
     - input 3.5
     - setup -0.83
     - hold 0.86
   * - Epoch strobe
     - ``epoch``
     - ``clk``
     - input 4.3
     - setup -1.32
     - hold 0.75
   * - Frames out
     - ``frame_*``
     - ``clk``
     - output 3.1
     - clock to out 3.81
     - clock to out 1.29
   * - Rotated spectra out
     - ``rotated_*``
     - ``clk``
     - output 3.9
     - clock to out 4.78
     - clock to out 1.27
   * - APB in
     - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata``
     - ``pclk``
     - input 10
     - setup 1.52
     - hold 0.69
   * - APB out
     - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - ``pclk``
     - output 10
     - clock to out 4.45
     - clock to out 1.31
   * - Scan, chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - input and output 3.9
     - setup -1.21, clock to out 3.84
     - hold 0.83, clock to out 1.35
   * - Scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - input and output 10
     - setup -1.10, clock to out 3.38
     - hold 0.68, clock to out 1.41
   * - Resets
     - ``rst_n``, ``presetn``
     - own clock
     - 7.8125 from the pin, no hold
     - setup 0.11 (``rst_n``)
     -

In scan shift (``constraints/penola_dsc.shift.sdc``) every port gets 16 ns
in and out of the 40 ns period, against ``pclk`` for the APB ports,
``presetn`` and chain 15 and against ``clk`` for the rest.

Views
-----

``make handoff`` builds the views from the flow's final files into
``handoff/`` beside them, in about 25 s on 8 threads. It does not rerun the
flow. A step whose input is missing or empty stops and names the file.

==================================  =================================================  ==================
File                                Content                                            Made from
==================================  =================================================  ==================
``penola_dsc.gds``                  layout                                             ``6_final.gds``
``penola_dsc.lef``                  abstract, pins on their own layers, Metal1 to      ``6_final.odb``
                                    TopMetal1 closed over the outline
``penola_dsc_CORNER.lib``           timing model of one corner                         ``6_final.odb``
``penola_dsc_CORNER.spef``          extracted parasitics read by that model            ``6_final.odb``
``penola_dsc_CORNER.clock.rpt``     clock latency and skew at that corner              ``6_final.odb``
``penola_dsc.v``                    netlist                                            ``6_final.v``
``penola_dsc.func.sdc``,            constraints of each mode, with the shared          ``constraints/``
``penola_dsc.shift.sdc``            settings inlined
``penola_dsc.pins.txt``             pin order                                          ``6_final.def``
==================================  =================================================  ==================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Each model is written in a run of its own, with only
that corner's Liberty loaded, because with several corners in one session
every model would get the slow clock-to-output. The SRAMs' fast views are
the kit's ``fast_1p32V_m55C``. Each run reads the functional SDC without its
``set_driving_cell`` line, so that no driver's delay is counted into the
arcs, and reads the SPEF that it has just extracted.

Note that the kit's extraction rules hold a single RC model. The three SPEFs
are therefore the same nominal extraction, and the models carry no RC corner.
The delivered SDCs source the sign-off command's SDC helper for
``at_mean_arrival``, which the chip's timer needs as well.

We read the views of the frozen build back by hand, outside ``make``:

* The LEF reads in OpenROAD 26Q2 as one ``BLOCK`` of 5,254.08 x 1,186.92 um
  with 966 pins (964 signal pins, ``VDD`` and ``VSS``). Its pin shapes are
  569 on Metal2, 395 on Metal3 and 139 on TopMetal1, and it has one
  obstruction on each layer from Metal1 to TopMetal1 and none on TopMetal2.
* Each Liberty reads in OpenSTA 3.1.0 without a warning, with 490 input and
  474 output bits.
* For every one of the 474 outputs the clock-to-output of the slow model is
  larger than the typical one's, and that larger than the fast one's. On
  ``clk`` they span 2.99 to 4.78 ns (slow), 1.90 to 3.02 ns (typical) and
  1.30 to 2.03 ns (fast). The slow model's minimum ``clk`` period is 7.38 ns,
  which matches the flow's final setup slack of 0.437 ns.

Not checked yet: the views in a chip floorplan with routing to the pins,
flat timing of the chip against the models, and the GDS against the LEF.

Rotated spectra across lanes
----------------------------

Every lane's rotated spectra leave through one register stage at the east
edge, exactly 7 cycles after their input beats, on every lane. The beamformer
pairs lanes by count, not by arrival. The ``m``-th rotated spectrum of each
lane after ``rst_n`` belongs to the same frame index, as long as no spectrum
is dropped for want of a slope. A lane that has taken a delay step spends
slots on replays, whose spectra leave no output, and lags the other lanes
until the spare slots have caught it up. Lanes can therefore be up to 8
spectra apart, and the beamformer must buffer that skew (*Penola-DSC
interface, Spectra and rotation*). For example, after a step on lane 2 alone, lane 2's next rotated
spectrum can arrive several frames after the other lanes' spectra of the same
index.

Scan test
---------

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 hold the ``clk`` domain and chain 15 holds the whole ``pclk``
domain, so no chain crosses between the clocks. ``make check-scan-shift``
prints each chain's length. In shift, ``scan_en`` and ``test_mode`` are held
at 1 and both clocks run at 25 MHz. ``test_mode`` bypasses the reset
synchronizers, so ``rst_n`` and ``presetn`` act directly. No SRAM is enabled
while ``scan_en`` is 1.

Capture cycles can still write the sine tables, so all eight tables must be
loaded again after a scan test, before rotation is enabled. A table can be
read or written only while its lane's rotation is idle (*Penola-DSC
interface, Registers*).
