===============================================================================
Run r36: release 2.0, make signoff
===============================================================================

Run r36 is the release run of release 2.0: ``make signoff`` in a fresh clone
of the repository with an empty build folder and the locked files beside
it, at 8 threads. It is not one uninterrupted run at a single commit:

- The clone was made at commit 70fd003 with an empty build folder, and
  ``make finish`` built synthesis, floorplan, placement, the clock tree,
  routing, the repair stage and the GDS there.
- The checkout moved to commit 9ef65a6 and then to 03f2cb0, and each time
  ``make finish`` built the repair stage and the GDS again, since their
  inputs' content had changed; the stages before have the same inputs at
  the three commits, and were not built again.
- The checkout moved to commit 01e602a, which holds the figures that
  ``make record`` wrote on the release candidate (run r35), and ``make
  signoff`` then ran the whole sign-off run beside the project's own checks.
  No flow stage was built again.

The routed database of the routing stage equalled run r33's byte for byte,
and the final database equalled run r35's.

Verdict
-------

The sign-off run ended SIGNOFF PASS for ``sora_evr``: 30 checks passed, drc
(53 minutes), lvs, routing, slack (36 of 36), power, goals and the record
check (17 of 17 figures within their bounds of r35's) among them, and the
frozen, rebuilt, levels and faults checks had nothing to judge
(``runs/excerpts/r36_signoff.txt``)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 3209 s
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS sora_evr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same ``make signoff``:

- the placed check (``check_floorplan: passed``)
- the trunk report, PASS at every corner and mode
  (``runs/excerpts/r36_trunk.txt``)
- the test-enable check: 142 gates in the synthesized netlist and 1,572 in
  the final one, each with its test enable from ``scan_en``
- the lockstep tests of the five gated units against release 1.2's, with
  ``scan_en`` at 0 and at 1, and their eight bad cases, each caught
- the four-state simulation (XSIM PASS)
- the scan flush through all 16 chains (1,497 shift cycles of 40 ns)
- the TopMetal2 check (no shape)
- the latency bench, 16 to 17 cycles over four rx_clk phases
- the hand-off views: the GDS equal to the flow's, the LEF with 151 pins in
  the pin order, the Liberty at three corners with the block's ports and
  clocks, and the SDC of both modes, each read back

Figures
-------

Slack in ns, slow / typical / fast; power at the typical corner, an
estimate; trunk figures in func mode unless named.

===========================================  ============================
Figure                                       r36
===========================================  ============================
workload power                               31.60 mW (goal 42.0)
clock network / flops / logic / SRAMs        13.29 / 9.74 / 4.29 / 4.28 mW
setup, func                                  +0.100 / +1.985 / +2.480
hold, func                                   +0.301 / +0.180 / +0.105
setup, shift                                 +19.177 / +20.858 / +21.742
hold, shift                                  +0.175 / +0.108 / +0.013
insertion delay, func                        2.765 / 1.828 / 1.343 ns
insertion delay, shift                       2.777 / 1.832 / 1.348 ns
skew, func                                   0.458 / 0.305 / 0.279 ns
arrival spread at the regional gates         26 / 17 / 22 ps
mean ev_clk arrival at the port registers    2.621 / 1.677 / 1.140 ns
clock-pin slew, typical                      137.9 ps
static IR drop                               0.205 % (2.46 mV)
cells, synthesized / placed                  62,786 / 71,126
cell area (sign-off)                         1,057,380 um2
wire length                                  3,414,800 um
===========================================  ============================

The worst func setup path at the slow corner runs from
``u_reg_port/held_addr[2]`` (reg_clk) to ``u_reg_port/read_data[4]``
(ev_clk) under its maximum delay, +0.100 ns, the same figure as in r32.
The lookup's ``push_time``, whose load multiplexer
missed setup by 0.333 ns on the routed layout, was mended by sizing in the
repair stage (+0.006 ns in its own timing).
Power by clock level and the idle power were read on run r35's layout,
which is this run's: ``runs/excerpts/r35_power.txt`` and
``runs/excerpts/r35_idle.txt``.
