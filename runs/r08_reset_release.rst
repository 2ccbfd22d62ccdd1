r08: release of the core reset
==============================

The core reset ``rst_n`` is released by one two-stage synchronizer
(``clk_reset``) placed in the middle of the strip (r02), and its second stage
drives the asynchronous reset of the ``clk`` registers, of which there are
16,152 in revision A and 18,328 in revision B. Its recovery check is the release reaching the
farthest register within the period, and its removal check the release not
arriving so early that a register sees it in the same edge. We read both from
sign-off's timing of the functional mode, where the release is a timed path
like any other (the reset's crossing scheme covers only the asynchronous
assertion).

.. list-table::
   :header-rows: 1

   * - Slack of the core reset's release
     - A, s04
     - B, s05
   * - Recovery, slow corner
     - +1.122 ns (14.4% of the period)
     - +1.047 ns (13.4%)
   * - Recovery, fast corner
     - +5.117 ns
     - +4.892 ns
   * - Removal, slow corner
     - +1.006 ns
     - +1.072 ns
   * - Removal, fast corner
     - +0.369 ns
     - +0.395 ns

In A the worst recovery path ends at the register bridge's write data at the
west end, and in B at lane 6's delay-buffer write state near the east end.
Revision B's 2,176 added registers cost 0.075 ns of recovery slack at the
slow corner. Both revisions keep more than the 10% of the period (0.78 ns)
that we set as the point at which the release would be distributed, for
example by a registered stage for each lane column, so the single
synchronizer stays. The worst removal path is at the fast corner in both,
with more than 0.3 ns of margin.

s05 timed B's layout before the route stage's slew margin (commit
f511495), which changed only repair buffers after routing. The release runs of
both revisions repeat these checks on the final layouts.
