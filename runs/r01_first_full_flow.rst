r01: first full flow and sign-off
=================================

The first flow at full size took the whole RTL (commit 1d07886, 104,453
synthesized cells, 16,243 registers) through synthesis, floorplan, scan,
placement, clock trees, routing and GDS in the first core of 5,390.4 x
1,198.3 um. The whole chain from floorplan to GDS took about 1.5 minutes.

At placement, with ideal clocks, setup missed by 0.411 ns and every one of the
worst 20 paths was reset recovery from the core reset synchronizer at the
west end to registers of lanes 6 and 7, 5.4 mm away::

    -0.411  clk_reset.release_sync.second_stage$_DFF_PN0_/Q -> lane[6].lane_unit.rotation.rotated_data[29]$_DFF_PP0_/RESET_B

Repair after the clock tree closed them, and the routed design met setup by
0.704 ns and hold by 0.042 ns with no router markers. The miss at placement was
still over the 5% of the period (0.39 ns) that we allow there, which r02
mends.

Sign-off (s01) ran in full on this layout. It passed 27 checks, with setup
slack +0.769 ns, hold +0.064 ns, DRC and LVS clean, static drop 0.11% fed over
all the TopMetal1 pins, 166.7 mW on the workload, and coverage of 99.7% of
lines and 98.8% of branches. Three checks failed:

::

    FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1]
    FAIL  crossings    fail unlisted/func: 128 crossings with no [[crossing]] entry: apb.request (pclk) to bridge.request_sync.first_stage (clk), ...
    ERROR record       error run: runs/signoff.csv has no row for penola_dsc: run once with --record, and commit it

The byte offset of the APB address is ignored by design, so it is listed as an
allowed unread input. The register crossing's request, acknowledge and
out-of-reset level are listed as synchronizers and its held address, data and
response as qualified words. The record comes from the run on the frozen
outline.

.. list-table::
   :header-rows: 1

   * - Figure (s01)
     - Value
   * - Setup slack, slow corner
     - +0.769 ns
   * - Hold slack, fast corner
     - +0.064 ns
   * - Port skew
     - 0.092 ns
   * - Clock latency, slow corner
     - 3.12 ns
   * - Utilization
     - 56.5%
   * - Power
     - 166.7 mW
   * - Static drop
     - 0.11% (every pin shape a feed, not the chip's crossings)

Not run in s01: the kit's extra DRC rules (left out above 10,000 cells, as at
a release) and the density rules.
