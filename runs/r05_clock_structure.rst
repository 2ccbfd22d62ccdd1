r05: clock structure and buffer spacing
=======================================

Sign-off s03 measured 3.08 ns of clk insertion delay at the slow corner and
1.31 ns at the fast corner, with a clk skew of 0.261 ns. The tree is one call
of the tree builder from the ``clk`` port. The tree stage's log shows why it
is so late: with a buffer every 160 um the builder needs 22 to 25 levels to
cross half of a 5.2 mm strip, and every register is then balanced to the
farthest one. It built 3,477 buffers with 327 mm of wire, and its latency
runs from 3.01 to 3.15 ns at the slow corner.

First trunk
-----------

We tried a trunk built from the data flow. A buffer at the ``clk`` pin climbs
to the middle of the SRAM-free band (y = 429.8 um, halfway between the sine
tables and the lower delay-buffer row), and from there a binary tree of
``sg13g2_buf_16`` runs east and west along the band to one tap in the middle
of each of the eight 654.2 um columns. Every buffer drives at most one column
width of wire, so the 1,308 um branches get one repeater, and every tap sees
the same six cells and the same wire lengths. Columns, band and pin are found
by query (lane count from the delay buffers' instance names, band from the
SRAM rows, pin from the port). Each clk sink, SRAM clock pins and the 18 clock
gates included, was moved to the tap of the column that holds its pin, and
the tree builder built the leaves with ``-clk_nets``: the gated nets first,
then the eight tap nets with ``pclk``, then each level of trunk nets so that
it could pad the earlier side.

The trunk is symmetric by construction, but the leaves do not balance. The
builder balances each listed net on its own, and a repair pass of the
whole clk tree with the same 0.2 ns limit changed no cell and left 1.34 ns of
skew. Five of the gated nets have sinks spread over 1.1 to 1.9 mm (the
bridge's command and response gates and the setting gates of lanes 1, 6 and
7), so their trees take up to 1.03 ns against 0.46 to 0.72 ns for the
compact ones, and a tap whose column holds one of them is built 0.2 to 0.6 ns
later than its neighbours. Lane 0's tap tree, for
example, reached its registers in 0.55 to 0.67 ns and lane 2's in 1.05 to
1.23 ns. Padding the trunk levels afterwards cut the spread from 0.67 ns to
0.39 ns at the tree stage, but the builder padded with large buffers and the
tree's area tripled.

Results
-------

Both structures were built from the placed database of revision A (commit
24cbef6), each in a build folder of its own, and timed with the flow's own
parasitic estimate: placement estimate after the tree, global-route estimate
after global route. Insertion delay is the mean clk arrival at the 16,168
sinks, each taken midway between early and late as the port budgets count it,
and skew is the spread of those arrivals (largest less smallest).
``report_clock_skew`` reads 1.1 to 1.8 ns on every tree because it pairs a
clock gate's pin with the latest register, so it is not used here. Clock power
is that of the tree's buffers (internal and switching) at the typical corner,
with clocks at their own rate. It is not the workload figure of sign-off,
which read 29.7 mW for the clock on s03. Hold cells are those that repair
added after the tree and after global route together. The figures were read
in a separate session on each saved database.

=============================================  ==================  ==================
Global route unless named                      r05 base            r05 trunk
=============================================  ==================  ==================
clk insertion, slow / fast (ns)                2.99 / 1.30         1.93 / 0.92
clk skew, slow corner (ns)                     0.267               0.513
clk skew after the tree stage (ns)             0.142               0.388
Tree cells, clk and pclk                       3,477 and 64        3,396 and 30
Tree area, clk and pclk (um2)                  52,242 and 2,446    154,043 and 969
Tree power, clk and pclk (mW)                  31.2                78.0
Hold cells (count, um2)                        2,161, 23,912       1,230, 13,973
Setup WNS / TNS, slow corner (ns)              +0.657 / 0          +0.589 / 0
Hold, fast corner (ns)                         +0.100              +0.100
Edges short of tracks                          0                   0
Standard cells (mm2), utilization              2.054, 59.9%        2.144, 61.4%
=============================================  ==================  ==================

The base figures match sign-off s03 closely (2.99 against 3.08 ns, and 0.267
against 0.261 ns of skew), so the estimate serves for this comparison.

The trunk cuts the delay that the chip's top must balance by a third, but
nearly doubles the skew, triples the tree's area and costs 47 mW more clock
power, so it was not adopted.

Note that the 0.2 ns of skew is the flow's own setting (``cts_max_skew``,
passed to the tree builder as ``-max_skew``), not a limit of the
specification. The specification bounds what sign-off's clocks check
measures: every register on a port path within 3% of the period or 500 ps of
the mean arrival (the clock has macros), and a clock-pin slew of at most
150 ps at the typical corner.

The cause of the base tree's delay is the buffer spacing, not the structure.
The same single call without ``-distance_between_buffers`` (r05 no spacing)
built 9 to 10 levels, and measured at global route:

=============================================  ===============
Global route unless named                      r05 no spacing
=============================================  ===============
clk insertion, slow / fast (ns)                1.55 / 0.69
clk skew, slow corner (ns)                     0.290
clk skew after the tree stage (ns)             0.154
Tree cells, clk and pclk                       4,154 and 37
Tree area, clk and pclk (um2)                  48,898 and 1,526
Tree power, clk and pclk (mW)                  29.0
Hold cells (count, um2)                        1,361, 15,891
Setup WNS / TNS, slow corner (ns)              +0.834 / 0
Hold, fast corner (ns)                         +0.100
Edges short of tracks                          0
=============================================  ===============

It halves the insertion delay and its spread between corners (0.86 ns against
1.69 ns), with a smaller tree and fewer hold cells, for 23 ps more skew.

Round two
---------

The no-spacing tree was taken through detailed routing and the final stage in
its own build folder, from the same tree stage, and sign-off's clocks and
slack checks were run on it with a copy of the sign-off configuration whose
files point at that folder. Both checks passed:

::

    PASS  slack        42 of 42 items passed, 264 s
    PASS  clocks       16 of 16 items passed, 690 s
    figures: period_ns=7.8125 setup_slack_ns=0.77348 hold_slack_ns=0.028723

The router ended with no violations, and the final stage's own report reads
+0.808 ns of setup and +0.044 ns of hold. Against s03, from the two sign-off
reports (functional mode, port spread as the largest distance of a register
on a port path from the mean):

=============================================  ========================  ========================
Sign-off                                       s03 (r04)                 r05 no spacing
=============================================  ========================  ========================
clk insertion, slow / typical / fast (ns)      3.084 / 1.938 / 1.312     1.697 / 1.080 / 0.730
clk skew (ns)                                  0.261                     0.216
Port registers from the mean, slow (ns)        0.090                     0.072
Port registers from the mean, typical (ns)     0.066                     0.055
Port registers from the mean, fast (ns)        0.061                     0.051
Clock-pin slew, typical (ps)                   59.8                      60.7
Setup slack, slow / typical / fast (ns)        +0.753 / +2.036 / +2.552  +0.773 / +2.014 / +2.610
Hold slack, slow / typical / fast (ns)         +0.245 / +0.142 / +0.058  +0.213 / +0.093 / +0.029
=============================================  ========================  ========================

The worst hold path at the fast corner now ends at a delay buffer's data
input (``lane[3].lane_unit.delay.buffer.tail_word[2]`` to the macro's
``A_DIN[2]``), at 29 ps, where s03's started at a scan input, at 58 ps. The skew that sign-off measures is 74 ps below the estimate
at global route.

We also built a second trunk that takes on the first trunk's causes. The
trunk keeps the same buffers along the band and one repeater per column width,
with ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``. The five clock gates
whose registers span more than one and a half columns are left off the taps
and fed from a branch of their own, a buffer beside the riser at the ``clk``
pin. The leaves are built without buffer spacing, the gated nets first and
then the taps, the spread branch and ``pclk`` in one call. The script then
measures the mean slow-corner arrival at every tenth sink below each tap and
below the spread branch, and puts delay cells (``sg13g2_dlygate4sd1_1``, then
``sg13g2_buf_2``) ahead of those that are early. The trunk nets are not given
to the builder, so it cannot pad them with large buffers. Lines of the tree
stage's log:

::

    Spread clock gates: {lane\[7\].lane_unit.registers.setting_gate.gate} {lane\[6\].lane_unit.registers.setting_gate.gate} {lane\[1\].lane_unit.registers.setting_gate.gate} bridge.response_gate.gate bridge.command_gate.gate
    Branch clk_tap_0: 1.935 ns, 0.272 ns early
    Branch clk_tap_3: 2.208 ns, 0.000 ns early
    Branch clk_tap_7: 1.890 ns, 0.317 ns early
    Branch clk_spread: 1.802 ns, 0.405 ns early

Six delay cells were added. The leaves now balance (0.224 ns of spread at the
tree stage), but the builder, given several nets in one call, built them with
1,838 ``sg13g2_buf_8`` and 1,323 ``sg13g2_buf_16``, where the single call uses
310 and 87 and otherwise ``sg13g2_buf_2`` and ``sg13g2_buf_4``. A second try
with only ``sg13g2_buf_2`` and ``sg13g2_buf_4`` for the leaves (r05 second
trunk, small leaves) brought area and power back near the base tree's, with
eleven delay cells. Both were measured as in round one:

=============================================  ==================  ==================  ==============================
Global route unless named                      r05 no spacing      r05 second trunk    r05 second trunk, small leaves
=============================================  ==================  ==================  ==============================
clk insertion, slow / fast (ns)                1.55 / 0.69         2.01 / 0.88         2.31 / 0.99
clk skew, slow corner (ns)                     0.290               0.321               0.267
clk skew after the tree stage (ns)             0.154               0.224               0.174
Tree cells, clk and pclk                       4,154 and 37        3,313 and 30        3,784 and 32
Tree area, clk and pclk (um2)                  48,898 and 1,526    104,633 and 969     73,398 and 437
Tree power, clk and pclk (mW)                  29.0                53.3                31.1
Hold cells (count, um2)                        1,361, 15,891       1,334, 15,716       1,791, 20,793
Setup WNS / TNS, slow corner (ns)              +0.834 / 0          +0.632 / 0          +0.672 / 0
Hold, fast corner (ns)                         +0.100              +0.100              +0.100
Edges short of tracks                          0                   0                   0
Standard cells (mm2), utilization              2.046, 59.8%        2.099, 60.6%        2.068, 60.1%
=============================================  ==================  ==================  ==============================

The trunk itself is what costs the delay. At global route the root's input
sees the clock at 0.22 ns at the slow corner and the taps that got no delay
cell at 1.04 to 1.07 ns, and each column's leaf tree then adds 0.6 to 1.0 ns.
The single call reaches every register of the strip in 1.55 ns, which no
tree hung below these taps can match.

Decision
--------

The clock script is now the single call of the tree builder without buffer
spacing, and ``cts_buffer_distance`` has left the set-up. It has the lowest
insertion delay at both corners and the smallest spread between them, the
smallest tree area and the least clock power, with about as many hold cells
as the second trunk (1,361 against 1,334). Routed and checked by sign-off, it
passes the clocks and slack checks with 1.70 ns of insertion against s03's
3.08 ns. The trunk is not pursued, because at global route it alone takes
1.04 ns of the 1.55 ns in which the single call reaches every register.

The no-spacing layout was built with the variable still in the set-up. With
the scripts as they now stand, a fresh build from synthesis through the tree
stage wrote a tree-stage DEF identical to that layout's.

Not checked
-----------

Only the clocks and slack checks of sign-off were run on the no-spacing
layout. Electrical, power, routing, DRC and the rest were not, so the
workload's clock power is not measured for it. The trunks were judged at
global route only. Every stage of the default build reads the set-up, so all
of them are redone, and the hand-off views and the figures taken from them
must be written again from that build.

Later sign-off
--------------

The whole sign-off of the adopted tree came later, with r06's repairs after
routing (s04, and the release run s07 on the same layout). On the workload
the clock took 28.0 mW of 163.2 mW, against 29.7 mW of 165.1 mW in s03, and
the tree kept 1.70 ns of insertion at the slow corner, 0.73 ns at the fast
one and 0.247 ns of skew.
