===============================================================================
Run r05: leaf trees by sink group, routed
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

Routing and sign-off
--------------------

Detailed routing converged to no violation (3,228,361 um of wire), and the
GDS holds no TopMetal2 shape. The trunk report on the routed database, with
extracted parasitics, passed every target:

========  ===========  ===========  ===========
Corner    Insertion    Skew (ns)    Gate spread
          (ns)                      (ns)
========  ===========  ===========  ===========
slow      2.879        0.540        0.196
typical   1.937        0.410        0.151
fast      1.401        0.317        0.119
========  ===========  ===========  ===========

The sign-off command was run on this layout with --only, in two parts (the
checks that failed on r04b, and the function checks on the final netlist).
gatesim, equiv, rtl, structure, crossings (once the crossings were listed),
placement, routing, antenna, grid, parasitics, power and ir pass. Power is
58.8 mW on the workload, of which 26.7 mW is clock power, and the static IR
drop is 0.33% (3.9 mV) against 3%. Sign-off reads a clock latency of 2.68 ns
and a skew of 0.583 ns. These miss:

- slack: setup -0.663 ns at the slow corner (``u_lookup/action_word`` to
  ``action_room``, 42 endpoints) and recovery -0.628 ns (the ev_clk reset
  synchronizer to lookup flops, 22 endpoints); hold in shift mode down to
  -0.263 ns at the fast corner, which the flow does not repair yet. Hold in
  func mode is met at every corner.
- electrical: scan_en reaches the new test buffers of the east gates at 3.96
  ns slew; six clock-tree roots drive 32 loads against 8; the action-list
  SRAM's DOUT carries up to 107.7 fF against 64 fF, because its capture
  registers are not beside the macro.
- clocks: one clock pin at 174.6 ps slew at the typical corner against 150
  ps.

DRC was not run on this GDS, and lock, design, bench, coverage, mutants,
size, macros, lvs, sdc, constrained and exceptions were not rerun here.
