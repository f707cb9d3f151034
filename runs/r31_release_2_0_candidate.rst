===============================================================================
Run r31: release 2.0 from an empty build folder, stopped in the repair stage
===============================================================================

Run r31 is ``make signoff`` in a fresh clone whose build folder was empty
when it began, at 8 threads, started at commit 51e67cf. The clone was moved
to commit 575ff94 while it routed, before its repair stage began, and to
fc5b3b7 before its own checks would have run; both commits change only the
repair stage's routing check, the placed check's utilization band and
documents. Synthesis, floorplan, placement, the clock tree, global and
detailed routing and the repair stage's func session ran. The repair
stage's shift session stopped in the detailed router::

    Error: checkConnectivity break, net ev_clk_branch_channel6_1_2
    Error: checkConnectivity break, net ev_clk_trunk_tree_west_2
    [ERROR DRT-0206] checkConnectivity error.

So the run made no final layout, and release 2.0 is not signed off.

What the run built
------------------

The synthesized netlist holds 142 clock gates (9 regional, 133
register-level). The clock tree cloned the register-level gates into 1,562
last stages for 5,194 flops, gave 1,566 ungated flops 536 balance buffers,
cloned the lookup's regional gate for its two far branches and halved the
lookup's first group, as in run r30. Global routing ended without overflow
(Metal2 49.8 %, Metal3 42.4 % of capacity) and detailed routing with no
violation. The flow's slack was +0.046 ns of setup and +0.150 ns of hold
after the tree, and +0.201 and +0.150 ns at global route.

The repair stage's func session read the routed layout at -0.333 ns of setup
on two endpoints, both crossbar registers of the lookup
(``u_lookup/push_time[188]``), whose load condition now has a multiplexer in
front of the register (design review, row 32). Seven cells resized and four
pin swaps left +0.006 ns on the session's estimate, and routing the 40
changed nets ended with no violation and no net flagged by the router's own
check. The shift session then mended hold with eight delay cells, and its
routing stopped with the error above.

The func session's layout, read by the sign-off command
-------------------------------------------------------

The database that the func session wrote was read by the sign-off command's
power, slack, clocks, parasitics and electrical checks, in a scratch clone
whose final database is that file (``runs/excerpts/r31_signoff_checks.txt``).
The figures are those of a layout before its shift-mode hold repair, fill
and streaming, and are estimates of release 2.0's::

    PASS  electrical   19 of 19 items passed
    FAIL  parasitics   3 of 71486 loaded nets have no or partial parasitics (unrouted or open?):
                       ev_clk_branch_channel6_1_2, ev_clk_trunk_tree_west_2, ev_clk_trunk_stem_3
    FAIL  slack        hold/shift/fast_1p32V_m40C: -0.027733 ns ... 9 of 16202 endpoints miss
    PASS  power        5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=31.559 period_ns=7.142 setup_slack_ns=0.099755 hold_slack_ns=-0.027733

The three nets were already open in this database, so the func session's
routing broke them, as in run r26, without an error of the router and
without a violation in its check of the whole layout. The shift session's
router then found two of them in its own connectivity check. The router's
design-rule check that the repair stage runs since run r26
(``drt::check_drc``) finds patches under the minimum area, but not a piece
of wire that is simply left apart.

The workload power is 31.56 mW against 58.79 mW for release 1.2's sources
(run r26) and the goal of 42 mW. By level (``runs/excerpts/r31_power.txt``):

=================================================  ===============  ===============
Level (typical corner, estimate)                   r26 (mW)         r31 (mW)
=================================================  ===============  ===============
trunk buffers, padding and clock mux               0.98             0.95
regional gates, their drivers and test buffers     0.22             0.22
leaf buffers (balance buffers and SRAM stages in)  24.15            7.91
register-level gates and their clones              0                3.35
ev_clk flops, internal power                       22.86            8.34
rx_clk and reg_clk trees and flops                 2.40             1.93
rest of the block (logic, SRAMs)                   8.18             8.86
total                                              58.79            31.56
=================================================  ===============  ===============

The mean share of ev_clk flop clock pins that see an edge in a workload
cycle fell from 0.569 to 0.205, and 5,194 of the 6,760 ev_clk flops sit
behind a register-level gate. Slack, in ns:

==========================  =======================  =======================
Figure                      slow / typical / fast    
==========================  =======================  =======================
setup, func                 +0.100 / +1.967 / +2.480
hold, func                  +0.294 / +0.160 / +0.067
setup, shift                +19.240 / +20.901 / +21.772
hold, shift                 +0.020 / +0.010 / -0.028 (before the shift session's repair)
==========================  =======================  =======================

The clocks check read 137.9 ps of clock-pin slew at the typical corner, under
its 150 ps limit, and the sign-off skew figure of 0.579 ns (its own measure,
over the registers of port paths and the tree). The trunk report of the
project on this database is in ``runs/excerpts/r31_trunk.txt``.

What followed
-------------

The repair stage now catches the router's connectivity error, finds the
clock nets whose wires the router rewrote and routes them again from their
pins (commit 996acd5). Run r32 ran the shift session so on this run's
database: the error came back, four clock nets were routed again, the three
open ones among them, and sign-off's parasitics and routing checks then
passed. A net that the last routing of the stage leaves open without that
error is still not found before sign-off. The setup miss that started the
func session's routing lies on the crossbar registers' load multiplexer,
which the route stage could also meet with more margin.
