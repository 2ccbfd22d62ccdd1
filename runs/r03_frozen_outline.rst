r03: outline fixed at RTL freeze
================================

The routed r02 held 2.047 mm2 of standard cells and 1.597 mm2 of SRAM, 56.4%
of the first core. To put revision A at 60% we fixed the outline at RTL freeze
(commit b1bbdc3) from that area: 3.644 / 0.60 = 6.07 mm2 at 4.5 to 1 gives
10,904 sites by 308 rows, a core of 5,233.9 x 1,164.2 um and a die of 5,254.1
x 1,186.9 um. The columns narrow from 673.8 to 654.2 um and the channel
between the delay-buffer rows is 65.7 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - WNS at placement
     - +0.273 ns
     - +0.364 ns
   * - WNS routed
     - +0.380 ns
     - +0.437 ns
   * - Hold routed
     - +0.066 ns
     - +0.067 ns
   * - Global-route overflow
     - 0
     - 0
   * - Router markers
     - 0
     - 0
   * - Utilization
     - 56.4%
     - 59.9%

The smaller core costs no timing, and the SRAM-free band is 545 um high.
