r09: revision B at the speed grade's period, before any change
===============================================================

These are the before figures of every change of the speed grade B146. We
timed revision B's released routed layout (s07, ``build/penola_dsc_b``) with
the grade's functional constraints (``constraints/penola_dsc_b146.func.sdc``,
``clk`` at 6.8359375 ns) on the flow's own extraction, with no new layout
(``flow/lib/retime.tcl``). The flow's extracted timing reads about 0.08 ns
above sign-off's on these layouts.

::

    worst setup slack (slow corner) -0.392 ns
    total negative setup slack -21.461 ns
    worst hold slack (fast corner) 0.064 ns
    Failing setup endpoints: 196

.. list-table::
   :header-rows: 1

   * - Unit and register
     - Failing endpoints
     - Worst (ns)
     - Worst path
   * - ``delay_model``, ``rate_low``
     - 15
     - -0.392
     - ``accel[0]`` to ``rate_low[31]``, a ripple carry over 32 bits
   * - ``delay_model``, ``delay_low``
     - 20
     - -0.293
     - ``rate_low[0]`` to ``delay_low[31]``
   * - ``delay_model``, ``rate_carry``, ``delay_carry``
     - 6, 7
     - -0.211, -0.162
     - the carries out of the low halves
   * - ``delay_model``, ``delay_high``
     - 13
     - -0.129
     - ``delay_carry`` through the 35-bit high sum and its overflow test to the
       select of all 34 bits
   * - ``delay_model``, clock-gate enable of ``delay_low``
     - 2
     - -0.017
     -
   * - ``rotator``, stage 4 (``real_high``, ``real_low``, ``imag_high``,
       ``imag_low``)
     - 120
     - -0.320
     - ``table_lookup.sine[10]`` to ``rotation.real_high[23]``
   * - ``phase_slope``, ``phase_next``
     - 12
     - -0.231
     - the accumulator's 32-bit sum
   * - ``rotated_data`` pins
     - 1
     - -0.065
     - transport register to ``rotated_data[68]``

The paths with no logic to upsize (row SG-3 of *Penola-DSC plan review*):

::

    256x32 read data to the table word register: worst 0.082 ns over 256 endpoints
    transport register to rotated_* pins: worst -0.065 ns over 272 endpoints
    transport register to rotated_* pins, hold at the fast corner: worst 0.146 ns
    core reset release: recovery 0.158 ns (slow)
    core reset release: recovery 3.870 ns (fast)
    core reset release: removal 0.980 ns (slow)
    core reset release: removal 0.360 ns (fast)

The core reset's worst recovery path runs from the synchronizer through 35
repair buffers in series to ``lane[6]``'s delay buffer, 6.0 ns after the
synchronizer's clock edge.

Revision B's RTL at the grade's constraints
-------------------------------------------

Synthesis is timing driven, so we also laid out revision B's unchanged RTL
with the grade's constraints and no other change (``build/b146_trial``, the
variant's settings without the reset tree). Synthesis at 6.836 ns maps the
model's and rotator's adders for speed and gave 111,402 cells (110,112 at
128 MHz), and the layout met the period:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Cell area (mm2)
     - Utilization
   * - placement
     - -0.610
     - -0.233 (before repair)
     - 2.168
     - 61.8%
   * - clock tree
     - +0.018
     - +0.100
     - 2.250
     - 63.1%
   * - global route (42 edges over by 70 tracks, all with free tracks)
     - +0.497
     - +0.091
     - 2.267
     - 63.4%
   * - routed and extracted
     - +0.252
     - +0.066
     - 2.267
     - 63.4%

Its worst routed paths are the transport registers to the ``rotated_*``
pins (+0.252 ns) and the rotator's stage 4 (+0.429 ns). The table word
register keeps +0.561 ns, and the core reset's recovery +0.717 ns at the slow
corner, through 4 to 30 repair buffers. Sign-off's timing checks alone
(``--only slack,clocks,electrical,sdc,constrained,exceptions``) passed on
this layout with +0.118 ns of setup slack, on the transport register to
``rotated_data[14]``, and +0.047 ns of hold at the fast corner. So synthesis for the
new period closes the baseline's paths by itself, at no cost in area. The
planned RTL changes to the delay model and the phase accumulator are still
made, because each removes a path that failed in the baseline and gives
margin against sign-off, and they are judged against this run. The rotator is
left as it is (run r10).
