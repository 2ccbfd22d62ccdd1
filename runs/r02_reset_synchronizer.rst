r02: core reset synchronizer in the middle of the strip
=======================================================

The r01 miss at placement was reset recovery over 5.4 mm from the core reset
synchronizer, which the placer had put beside its pin at the west end. We
placed its two flip-flops by script in the middle of the SRAM-free band
(commit 040fce9), so no register is more than half the strip away. The same
commit keeps the end delay buffers inside the core after snapping to the
site grid, where the east one had stood 0.16 um past the edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - WNS at placement
     - -0.411 ns
     - +0.273 ns
   * - TNS at placement
     - -4.127 ns
     - 0
   * - WNS routed
     - +0.704 ns
     - +0.380 ns
   * - Hold routed
     - +0.042 ns
     - +0.066 ns

The worst paths at placement are now the rotated spectra's east-edge outputs
(+0.273 ns) and the delay model's adder (+0.346 ns). Reset recovery comes in
at +0.563 ns. The routed slack is lower than r01's because repair after
routing stops once setup is met, and its spread between runs of this size is
a few hundred picoseconds. The sign-off command was not run on r02.
