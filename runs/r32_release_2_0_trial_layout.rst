===============================================================================
Run r32: run r31's layout with the repaired shift session, finished by hand
===============================================================================

Run r32 takes the database that run r31's func session of the repair stage
wrote, runs the stage's shift session on it with the repair stage of commit
996acd5 (the connectivity error of the router caught and the clock nets
that it rewrote routed again from their pins), and finishes and streams the
result with the flow's own finish steps, at 8 threads, in a scratch folder.
It is not a ``make`` run from an empty folder, and it is not a release: it
shows whether the repaired stage gives a layout that sign-off takes, ahead
of the release run. The sign-off command ran every check on it except drc
(the decks take about 85 minutes, run r26) and those of the sources alone
(lock, design, bench, coverage, mutants, which passed on the same RTL in
CI at commit fc5b3b7), and the frozen, rebuilt, levels, faults and record
checks, which have nothing to judge here or compare with the old record.

The shift session
-----------------

The session mended hold in shift mode with eight delay cells, as in r31,
and its router stopped on the same connectivity error. The stage then
found four clock nets rewritten and routed them again::

    [ERROR DRT-0206] checkConnectivity error.
    eco: the detailed router stopped: DRT-0206
    eco: 4 clock nets rewritten, routed again: ev_clk_branch_channel7_1_0
         ev_clk_branch_channel6_1_2 ev_clk_trunk_tree_west_2 ev_clk_trunk_stem_3
    eco: router check, round 1: 0 nets with violations:

The three nets that r31's func session had left open are among them, so the
second routing mended what the first session broke without an error.

Verdicts
--------

The sign-off run ended SIGNOFF FAIL with 22 checks passed and one in error
(``runs/excerpts/r32_signoff.txt``). The error is the goals check, which
found no ``bench_actions_per_cycle`` figure because the bench was not among
the checks run; its power item passed::

    PASS  equiv, rtl, gatesim (24 of 24), routing (6 of 6), lvs (12 of 12),
          parasitics, slack (36 of 36), clocks, electrical, power, ir, ...
    ERROR goals        3 of 4 items passed
            error bench_actions_per_cycle: this run measured no figure bench_actions_per_cycle
    figures: synth_cells=62786 ... power_mw=31.601 ... setup_slack_ns=0.099755 hold_slack_ns=0.001154

The static IR drop is 0.205 % (2.46 mV), the clock-pin slew 137.9 ps at
the typical corner, and the sign-off command's own skew figure 0.517 ns.

The project's own checks on the layout: the trunk report passed at every
corner and mode (``runs/excerpts/r32_trunk.txt``), the test-enable check
found 142 gates in the synthesized netlist and 1,572 in the final one, each
with its test enable from ``scan_en``, and the scan flush passed through
all 16 chains (1,497 shift cycles). On the RTL the four-state simulation
and the latency bench passed (17 cycles worst over four rx_clk phases).

The figures below set r32 against run r26. Slack is in ns, typical power
an estimate.

===========================================  ============================  ============================
Figure                                       r26 (release 1.2's sources)   r32
===========================================  ============================  ============================
workload power, typical                      58.79 mW                      31.60 mW
setup, func, slow / typical / fast           +0.148 / +1.837 / +2.372      +0.100 / +1.986 / +2.480
hold, func                                   +0.241 / +0.168 / +0.089      +0.301 / +0.180 / +0.105
setup, shift                                 +19.972 / +21.200 / +21.928   +19.174 / +20.856 / +21.741
hold, shift                                  +0.202 / +0.127 / +0.052      +0.094 / +0.057 / +0.001
insertion delay, slow / typical / fast (ns)  2.737 / 1.810 / 1.296         2.765 / 1.831 / 1.345
skew, slow / typical / fast (ns)             0.474 / 0.348 / 0.266         0.453 / 0.307 / 0.281
gate spread, slow / typical / fast           90 / 86 / 75 ps               22 / 20 / 24 ps
cells, synthesized / placed                  61,311 / 67,681               62,786 / 71,119
===========================================  ============================  ============================

Hold in shift mode at the fast corner, +0.001 ns, is the thinnest margin.
