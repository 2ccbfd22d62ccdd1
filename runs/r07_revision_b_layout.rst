r07: revision B in revision A's outline
=======================================

Revision B's RTL (the patch of commit 68b6b50, applied by ``make
rev-b-source``) was synthesized and laid out with revision A's stage scripts
and settings in ``build/penola_dsc_b`` (``make gds-b``). The floorplan stage
runs A's floorplan and grid scripts on B's netlist, so macros, pins and the
grid are placed by name and bus index as in A, and the scan swap runs on B's
netlist. The clock tree is r05's and the route stage r06's, so A and B went
through the same scripts.

We judged the layout at placement and global route before routing.
Placement gave 61.7% utilization (A: 58.4% at the same stage) and +0.366 ns
of setup slack, the same as A's +0.364 ns. Of its worst 20 paths, 16 are the
rotator's multiplier paths that bind A too, and four are new: the model's low
halves (``rate_low`` to ``delay_low``, +0.385 ns, ``rate_low`` to itself and
``delay_low`` to the carry register). They are the two-cycle step's first half, with the whole
frame slot to spare in function but timed as single-cycle paths, so no
exception was added for them.

The global route ended with 240 tracks of overflow on 126 gcell edges, none
of them short of tracks, against 8 on r05's tree for A. The congestion report
puts 102 of those edges in lane columns 6 and 7 between y = 800 and 1,000 um,
where the two rows of delay buffers meet the east end of the strip, and the
rest are single edges near the sine tables. They are 1 or 2 tracks over on
Metal2 and Metal3, with the tightest gcell at 99% of what detailed routing can
fill, so we routed on. The router finished with no markers.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - A (r06)
     - B (r07)
   * - Synthesized cells
     - 104,453
     - 110,128
   * - Placed cells, utilization at placement
     - 58.4%
     - 61.7%
   * - Setup slack at placement
     - +0.364 ns
     - +0.366 ns
   * - Setup slack at global route
     - +0.718 ns
     - +0.716 ns
   * - Global-route overflow (tracks on edges, edges short)
     - 8 on 8, 0
     - 240 on 126, 0
   * - Router markers
     - 0
     - 0
   * - Worst setup slack, routed
     - +0.679 ns
     - +0.585 ns
   * - Worst hold slack, routed
     - +0.050 ns
     - +0.064 ns
   * - Utilization, routed (own check)
     - 59.7%
     - 63.48%

The project's own checks of B pass on this layout: macros, outline and every
one of the 52,831 VDD and 53,720 VSS shapes equal A's (``make
check-same-layout``), utilization 63.48% under the specification's 65%
(``make check-utilization-b``), the floorplan and scan plan (16 chains of
1,221 to 1,223 registers and one of 91 on ``pclk``), the scan shift through
every chain and the four-state reset check on B's routed netlist. The stages
are deterministic: B's clock tree stage rebuilt at 8 threads gave the same
database byte for byte as the run at 4 threads, and A's route stage gave the
same DEF at 7 and 8 threads.
