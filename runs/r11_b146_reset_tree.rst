r11: the core reset release tree of the speed grade
===================================================

In revisions A and B the core reset's release leaves the synchronizer as one
net to about 18,300 asynchronous reset pins, and the electrical repair of the
place stage buffers it. Those buffers follow the placement, not a plan: on
revision B's release layout the farthest registers sat behind 35 repair
buffers in series, and recovery at the grade's period kept +0.158 ns (r09).
The grade builds the release as a balanced, unregistered buffer tree instead
(``flow/penola_dsc/reset_tree.tcl``, run at the point ``placed`` of the place
stage, before electrical repair). It stays unregistered, because a register
stage per column would release the lanes one edge after the frame timer and
the bridge and reset a lane in the middle of scan shift (row SG-1).

The step finds the synchronizer's second stage and the ``test_mode`` bypass
behind it, takes out the buffers that the timing-driven placement had put on
the net (3,210), legalizes the sinks and gives each to the lane column it
stands in, with the columns found from the eight delay-buffer macros. Each
column gets a sub-tree of equal groups of at most 8 sinks by location, cut
again at the delay-buffer macro so that no net crosses it. The columns are
joined in pairs to a root in the middle of the strip, with repeaters at most
every 600 um, and shallower branches get more repeaters, so that every sink
is 12 buffers from the bypass: 2 in the feed, 6 in the trunk with its
repeaters and 4 in the column. The tree's buffers and nets are kept from the
later repairs. A second step at the point ``clocked``
(``flow/penola_dsc/reset_tree_sizes.tcl``) sizes every tree buffer again on its
placed loads, with the rule that built it.

The first build grouped sinks by their global placement, before
legalization. One register of lane 7 then moved from over the delay buffer's
halo to the row north of the macro, and its leaf net went round the macro
(0.295 pF). Column 7's last sink arrived 0.221 ns after the earliest column's,
over the check's bound of 0.2 ns. Legalizing the sinks before grouping them
cured it.

The project's own check (``make check-reset-tree-b146``,
``checks/reset_tree.tcl``) traces the tree on the routed layout and its
extraction at the slow corner:

::

    PASS  root _004088_ from the bypass _097165_, 2664 buffers, 18358 sinks
    PASS  reach: 18358 of 18358 reset pins of clk through the tree, 0 of other clocks, 0 other pins
    PASS  levels: 12 to 12 buffers from the bypass to a sink
    PASS  fanout: at most 8 pins on 2665 tree nets, limit 8
      column  sinks  first ns   mean ns   last ns
           0   2273     1.798     1.826     1.875
           1   2677     1.853     1.895     1.934
           2   2430     1.835     1.881     1.945
           3   2184     1.857     1.917     1.973
           4   2458     1.756     1.861     1.922
           5   2302     1.816     1.873     1.922
           6   2269     1.869     1.903     1.946
           7   1765     1.872     1.921     1.955
    PASS  skew between columns 0.098 ns of the last sink, 0.095 ns of the mean, bound 0.200 ns
    RESET TREE PASS

The bound of 0.2 ns is the clock tree's own skew bound, so the lanes see the
release about as evenly as the edge it is timed against. The check fails on a
tree whose levels differ, a sink outside the tree, a net of more than 8 pins,
skew over the bound, or a missing file (seven cases in ``check-negative``).

.. list-table::
   :header-rows: 1

   * - Flow's extracted timing at 6.836 ns
     - Revision B's release layout (r09)
     - B's RTL, repair buffers (r09 trial)
     - Grade, tree
   * - Recovery, slow corner (ns)
     - +0.158
     - +0.717
     - +3.540
   * - Recovery, fast corner (ns)
     - +3.870
     - +4.139
     - +5.298
   * - Removal, slow corner (ns)
     - +0.980
     - +1.122
     - +2.058
   * - Removal, fast corner (ns)
     - +0.360
     - +0.423
     - +0.814
   * - Buffers from the bypass to a sink
     - up to 35
     - 4 to 30
     - 12
   * - Spread of the latest sink between columns (ns)
     -
     - 0.944
     - 0.098

The tree has 2,664 buffers, mostly ``sg13g2_buf_2`` at the leaves, about
31,300 um2, some 3,900 um2 more than the repair buffers it replaces. The reset
X simulation and the scan shift simulation through all 16 chains pass on the
grade's routed netlist. Not checked: crosstalk on the tree's long nets, since
the extraction carries no coupling capacitance.
