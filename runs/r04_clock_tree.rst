===============================================================================
Run r04: trunk, leaf trees and global route
===============================================================================

The RTL of commit 57a7663 with the flow of commit 955e723 was taken through
synthesis, placement and the clock-tree stage by ``make cts``, on 8 threads,
then through global route with the settings of commit 16c29d0. Synthesis gave
60,651 cells (1,714,428 um2 with the SRAMs). The design area was 1,824,120 um2
after placement and 1,902,544 um2 (57%) after the tree and its repair.

Trunk
-----

The trunk hook placed 41 buffers from the ev_clk pin along the spine, a
balanced tree from the middle of the channel span with every channel gate at
depth 8, and padded the lookup and always-on branches to the channel gates in
four rounds::

  ev_clk trunk: round 4, channel gates 1.331 to 1.332 ns, their outputs 1.540 ns
  ev_clk trunk: round 4, lookup branch +0.006 ns from the channel gates
  ev_clk trunk: round 4, always_on branch +0.001 ns from the channel gates

The leaf trees below the nine gate drivers, the always-on branch and the
rx_clk and reg_clk roots were then built by clock_tree_synthesis with clusters
of 8 and a buffer every 100 um.

The trunk report (flow/trunk_report.py, placement parasitics) gave the
figures below. The gate spread and the gated share meet their targets. The
insertion delay misses at the slow corner and the skew at every corner, since
the leaf trees below the gates take up to about 2.7 ns.

========  ===========  ==============  ===========  =========  ============
Corner    Gate spread  Insertion (ns)  Skew (ns)    Gated      Shift offset
          (ns)                                      share      rx / reg (ns)
========  ===========  ==============  ===========  =========  ============
slow      0.006        4.026           1.705        93.6%      0.089 / 0.191
typical   0.017        2.852           1.340        93.6%      0.009 / 0.070
fast      0.022        2.187           1.127        93.6%      0.071 / 0.002
target    <= 0.200     <= 3.0          <= 0.6       >= 75%     <= 1.2
========  ===========  ==============  ===========  =========  ============

Timing
------

After the tree, the SDC was read again with the tree built, and repair left
one setup miss of -0.061 ns on the channel 6 gate enable (the crossbar push)
and inserted 361 hold buffers. In r03 the same path missed by 1.69 ns with an
unbuffered 2.3 ns enable net, before the enable driver was moved beside its
gate.

Global route finished with no overflow (Metal2 49.4%, Metal3 44.9%, Metal4
9.9%, Metal5 15.2%) and 4,534,956 um of wire. Its repair left one setup
endpoint at -0.004 ns and inserted 160 hold buffers. Antenna repair inserted
44 jumpers and 38 diodes and ended with no violation.

Not checked in this run: detailed routing, extracted parasitics, and the
sign-off checks.
