r12: lane 7's north band, and routed margins for the slow corner
================================================================

The whole sign-off of the grade (s08) failed on one net of slew: 8 pins at
1.027 ns against 1.0 ns at the slow corner. The net runs from a repair buffer
north of lane 7's delay buffer to four gates south of it, and the router took
it 3.3 mm round both lane 7's and lane 6's macros for a half-perimeter of
0.35 mm.

Cause
-----

Every pin of a delay buffer lies on its south edge. Lane 7's buffer is the
end macro of the lower row, flush with the core's east edge, and lane 6's
buffer in the upper row closes the band north of it to the west. That band
(about 580 x 250 um) is open only through the 64 um channel between the two
rows. Lane 7's sample inputs enter on the north edge above it, and everything
else of the lane lies south. The placer still filled the band with 2,800
cells, among them 62 of the lane's 64 capture registers and 43 of its reader
registers, so the read data crossed the macro twice. A script over the s08
DEF counted 205 nets whose route is over 0.5 mm longer than their
half-perimeter, the worst 2.96 mm, and the global router's tightest area was
the channel's west mouth at (4,205, 979) um, 120% of what detailed routing
can fill. Lanes 1, 3 and 5 have the same macro row, but their north bands are
open at both ends.

A region for lane 7's capture and reader registers south of the macro was
tried first. It pulled the scheduler and the buffer's interface logic north
instead: 324 detoured nets, a global-route overflow of 3,646 after repair,
and +0.043 ns on the flow's timing. It was dropped.

Fix
---

``flow/penola_dsc/lane7_north_band.tcl``, run at the new point ``placing``
before the first global placement, puts a placement blockage over the band:
from lane 6's macro and its halo east to the core's edge, and from lane 7's
macro and its halo up to a strip of eight rows along the north edge, which
stays for the port buffers and the first registers of the 17 sample inputs.
Only those inputs now cross the macro. Revisions A and B run no step at that
point, and rebuilt with the new place script they give the same DEF and
netlist as release 1.0 (DEF sha256 c56d05cd and 2ba8dee4).

With the band clear, sign-off's slew check passed, but a register read path
through the bridge (``lane[1].lane_unit.registers.table_2`` to
``bridge.response_data[6]``, eleven small inverters and gates on long wires)
met setup by +0.112 ns on the flow's timing and missed by 0.198 ns at
sign-off (``--only slack,electrical``). The route stage repairs on its own
nominal extraction, while sign-off's slow corner has 1.12 times the
capacitance, which costs most on long nets behind small drivers. The grade's
second repair after routing (``flow/penola_dsc/routed_margins.tcl``, formerly
``routed_slew.tcl``) now aims at 0.35 ns of setup margin as well as the slew
limit of 0.85 ns. It moved late long nets to faster layers and added 61 um2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grade layout
     - s08
     - Band kept clear
     - Band and setup margin
   * - Nets detoured by over 0.5 mm
     - 205 (worst 2.96 mm)
     - 48 (0.89 mm)
     - 48 (0.89 mm)
   * - Global route, tracks over the adjusted capacity
     - 413
     - 8
     - 8
   * - Flow setup / hold (ns)
     - +0.299 / +0.064
     - +0.112 / +0.059
     - +0.444 / +0.056
   * - Sign-off setup / hold (ns)
     - +0.205 / +0.061
     - -0.198 / +0.031
     - +0.178 / +0.029
   * - Sign-off worst slew, slow corner (ns)
     - 1.027 (8 pins over)
     - 0.907
     - 0.869
   * - Cell area (mm2), utilization
     - 2.275, 63.5%
     - 2.273, 63.5%
     - 2.273, 63.5%

Sign-off figures are from ``--only slack,electrical`` runs with their own
output folders, except s08. The worst setup paths at sign-off are now the
register read paths into ``bridge.response_data`` (+0.178 ns from lane 4).

Extraction compared
-------------------

An earlier note here said that the flow's extraction read 0.06 pF of wire on
s08's failing net, where sign-off read 0.33 pF. That was wrong. Extracted
again on the s08 database in the router's session, with and without its
options for timing, selective and exact pricing, ``net37738`` has 0.34 pF of
wire every time, and the flow's own ``6_final.spef`` of s08 gives it
0.341 pF. The flow still reads 0.75 ns of slew at its loads, against 1.027 ns
at sign-off.

The difference is the wire resistance. We compared the grade's final
``6_final.spef`` with the slow corner's SPEF of s10, net by net, on the 3,000
nets with the most capacitance outside the clock trees:

.. list-table::
   :header-rows: 1

   * - Sign-off over the flow (median)
     - Capacitance
     - Resistance
   * - Flow's extraction, resistance from the extraction rules
     - 0.97, before sign-off's scale of 1.12
     - 1.89 (10% of nets under 1.53, 10% over 2.46)
   * - Same layout, resistance from the technology LEF (``-lef_res``)
     - 1.00
     - 1.02 (0.69 and 1.38)

So the flow's repairs see about half of the resistance that sign-off times,
on top of the 1.12 scale on capacitance, which costs most on long nets behind
small drivers. That is why the route stage's margins served revisions A and B
but not the grade's long nets. The grade's routed margins cover it. Taking
the resistance from the LEF in the flow's extraction would change every
routed repair, so it is left for the next layout change, and revisions A and
B keep their release layouts.
