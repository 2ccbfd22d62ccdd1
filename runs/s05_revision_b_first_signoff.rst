s05: first whole sign-off of revision B
=======================================

The whole sign-off of revision B's first routed layout (r07, configuration
``signoff/penola_dsc_b.toml``, ``--record``) ended in ``SIGNOFF FAIL
penola_dsc_b: 29 passed; failed: electrical; not applicable: rebuilt,
levels, faults, record`` in 27 minutes. The frozen table held ports, pins,
pin order and outline to revision A's routed DEF with no change, and the
utilization goal read 63.48% against 65%.

::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst _121636_/B1 1.064 ns (at most 1), _121616_/B1 1.055 ns (at most 1)
    PASS  frozen       4 of 4 items passed
    PASS  goals        6 of 6 items passed
        utilisation_pct 63.478 (at most 65)

The seven pins were 2 to 6% over the limit: two logic inputs behind
``max_cap`` buffers, two clock gates' ``SCE`` on ``scan_en`` and three repair
buffers' outputs. The flow's landing gate had passed the same layout, since
it and the route stage's repairs read the flow's nominal extraction, while
sign-off times the slow corner with 1.12 times that capacitance. The route
stage now repairs against 1.0 / 1.12 ns, and the landing gate holds the same
bound (commit f511495). That change reruns the route stage of both revisions.
On the rerouted layouts the gate reports no pin over the tighter bound, at
+0.679 / +0.051 ns for A and +0.585 / +0.064 ns for B (flow figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - A, s04
     - B, s05
   * - Synthesized cells, registers
     - 104,437, 16,243
     - 110,112, 18,419
   * - Setup slack, slow corner, func / shift
     - +0.771 / +4.123 ns
     - +0.668 / +4.645 ns
   * - Hold slack, fast corner
     - +0.036 ns
     - +0.044 ns
   * - clk insertion, slow / fast
     - 1.70 / 0.73 ns
     - 1.79 / 0.77 ns
   * - clk skew, port-register spread
     - 0.247, 0.165 ns
     - 0.245, 0.144 ns
   * - Power on the workload, clock part
     - 163.2 mW, 28.0 mW
     - 156.4 mW, 26.0 mW
   * - Static drop
     - 0.114%
     - 0.132%
   * - Cell area, utilization
     - 2.043 mm2, 59.7%
     - 2.271 mm2, 63.48%
   * - Coverage, lines / branches
     - 99.7% / 98.8%
     - 99.7% / 98.8%
   * - Mutants caught, all / control
     - 90% / 80%
     - 86.7% / 75%
   * - Bench time in sign-off
     - 11.8 s (s03)
     - 18.9 s

Revision B reads 4% less power than A on its workload run. Each revision's
power comes from its own bench's workload, and we have not traced the
difference, so the two figures are not a like-for-like comparison.

Nine mutants survived. Seven are A's survivors at new numbers. Survivor 30
is new: ``|delay_high_sum[30:0]`` stuck at 0 in lane 0's test of a new model
delay above 512.0, which no run exercised on lane 0 through the recursion
with a zero low half. Survivor 95 (``decided`` stuck at 0 in the scheduler's
``~decided``) is drawn from A's scheduler at a new place in the text.

B's saturation run now steps every lane's model delay from 511.5 over 512.0
by +0.25 a frame with a zero low half and reads ACTIVE_DELAY and STATUS at
each index (commit 5651687). With mutant 30 put on lane 0 alone in a scratch
copy, the old bench passed and the new one failed (``read of 1018 returned
00000001, expected 03``). Mutant 95 can show at no port: ``decided`` is
cleared by the commit at cycle 224 of the slot before every normal frame and
set again only at cycle 66, so it is 0 at every cycle 64 of such a slot. That
argument comes from reading the RTL against the specification's slot rules,
and it is not a proof by a tool.
