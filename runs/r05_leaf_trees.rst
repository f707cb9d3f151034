===============================================================================
Run r05: leaf trees by sink group, through global route
===============================================================================

Run r05 took r04's placed database through the clock-tree stage again with
the scripts of commits f9a9f19 and 5fa48c7, then through global route, on 8
threads. The leaf trees were rebuilt as location groups of each region's
sinks, each with its own buf_16 branch from beside the gate, the SRAM clock
pins were hung on their region's nearest leaf input instead of being padded,
and buffers stand 300 um apart. Clock cells are named apart from their nets,
each gate's test enable has its own buffer beside the gate, and the supply
hook joined the open supply pins of the dont_touch clock cells::

  supply_connect: 160 supply pins of dont_touch cells joined

Trunk
-----

The trunk report on the clock-tree database (placement parasitics) passed
every target. The table below sets r05 beside r04.

========  ==================  ==================  =================  ========
Corner    Insertion (ns)      Skew (ns)           Gate spread (ns)   Gated
          r04 / r05           r04 / r05           r04 / r05          share
========  ==================  ==================  =================  ========
slow      4.026 / 2.627       1.705 / 0.484       0.006 / 0.090      93.6%
typical   2.852 / 1.724       1.340 / 0.323       0.017 / 0.078      93.6%
fast      2.187 / 1.231       1.127 / 0.251       0.022 / 0.064      93.6%
target    <= 3.0              <= 0.6              <= 0.200           >= 75%
========  ==================  ==================  =================  ========

In shift mode the rx_clk and reg_clk trees arrive within 0.173 ns of the
ev_clk mean at the slow corner (window 1.2 ns).

Timing
------

After the tree and its repair, setup was +0.028 ns and hold +0.048 ns, with
788 hold buffers (997 endpoints failed hold before repair, against 506 in
r04, because the SRAM clocks now arrive one stage ahead of their nearest
flops). Global route had no overflow (23.7% of the resources used), and its
repair left setup at +0.007 ns and hold at +0.052 ns.

Not checked in this record: detailed routing, which was running when the
record was written, extracted timing, and the sign-off checks on this
layout.
