===============================================================================
Runs r33 to r35: release candidates of release 2.0
===============================================================================

The three runs are ``make record`` in one fresh clone of the repository,
with an empty build folder and the locked files beside it, at 8 threads:
the whole flow to GDS, then the sign-off run with ``--record``. Runs r34
and r35 pulled the next commit into the clone, and ``make`` built again
the stages whose inputs' content had changed, which were the repair stage
on the routed layout and the GDS. The runs differ from run r31 by the
repair stage's connectivity check on the routed layout
(``flow/open_nets.py``, commit b0bb07a) and by the clock-tree listing that
leaves antenna diodes out of the clock sinks (commit 996acd5).

Run r33: commit b0bb07a
-----------------------

Synthesis, floorplan, placement, the clock tree and routing gave the same
routed database as run r31, byte for byte where a second clone at commit
70fd003 (run r36's build) was compared: ``5_route.odb`` and, later,
``6_final.v`` were equal in both. The repair stage's func session mended
the routed layout's setup miss as in r31 (-0.333 ns to +0.006 ns in its
own timing, on ``u_lookup/push_time``), and its routing again left the three
clock nets of the trunk in two pieces that r31 had left so. The new check
found them, and they were routed again and came out whole. The shift
session mended hold with seven delay cells, and its routing left three
clock nets in two pieces without an error; they too were found and routed
again (``runs/excerpts/r33_repair.txt``)::

    open_nets: ev_clk_branch_channel6_1_2 in 2 pieces
    open_nets: ev_clk_trunk_tree_west_2 in 2 pieces
    open_nets: ev_clk_trunk_stem_3 in 2 pieces
    eco: connectivity, round 1: 71486 nets checked, 3 open
    eco: connectivity, round 2: 71486 nets checked, 0 open

The sign-off run ended SIGNOFF FAIL with 28 checks passed, drc (60
minutes), lvs and routing among them, and one item failed
(``runs/excerpts/r33_signoff.txt``)::

    FAIL  slack        35 of 36 items passed
            fail hold/shift/fast_1p32V_m40C: -0.000173 ns (at least 0), rx_rst_n to
            u_clock_reset/u_rx_reset_ev_sync/first_stage$_DFF_P_/D

The shift session mends hold only under its margin, which was 0, and in its
own timing that endpoint stood at or above 0, so it got no delay cell; in
r31's shift session it had read -0.003 ns and got one. The workload power
was 31.60 mW, setup +0.100 / +1.985 / +2.480 ns in func mode (slow,
typical, fast). Every project check on the layout passed: the placed
check, the trunk report, the test-enable check, the TopMetal2 check, the
scan flush, the latency bench, the four-state simulation, the hand-off
views with their read-backs and the lockstep tests.

The next run mends hold under a margin of 0.01 ns (commit 9ef65a6).

Run r34: commit 9ef65a6
-----------------------

The func session went as in r33: no endpoint of func mode lies under the
new margin. The shift session mended 13 endpoints under 0.01 ns with
delay cells, and its routing again left three clock nets in two pieces,
which the check found and routed again. The rx reset synchronizer's first
stage was not among the 13, and the sign-off run failed the same item
with the same figure, -0.000173 ns (``runs/excerpts/r34_signoff.txt``); it
was stopped during the drc and lvs checks; every other check that had
ended passed.

The stage's own timing of that path was read in a scratch session on the
shift session's input database with its own parasitics, and on the final
layout with sign-off's parasitics. The SDC times each port against the
clock pin nearest the mean arrival, which ``at_mean_arrival`` picks when
the SDC is read. The stage read its SDC ahead of the parasitics, so that
the pin was picked from arrivals without wire::

    SDC read before the parasitics (as in the stage):  reference pin
        gen_channel[6]...bypass_word[24]/CLK, rx_rst_n path +0.0262 ns (fast)
    SDC read after them, input database:   +0.0011 ns
    SDC read after them, final layout with sign-off's parasitics:  +0.0002 ns
    sign-off, fast corner alone:            -0.0002 ns

With the SDC read after the parasitics, the path lies under the margin of
0.01 ns and gets a delay cell. The next run reads it so (commit 03f2cb0),
and its ``make record`` leaves the drc check out, which gives none of the
recorded figures and took 60 of r33's 62 minutes.

Run r35: commit 03f2cb0, the release candidate
----------------------------------------------

The func session gave the same database as in r33 and r34: its timing is
the same with the constraints read after the parasitics, -0.333 ns before
and +0.006 ns after the repair by sizing, and its routing left the same
three clock nets open, which the check found and routed again. The shift
session mended 15 endpoints under 0.01 ns, the two reset synchronizers'
first stages among them::

    eco hold: u_clock_reset/u_rx_reset_ev_sync/first_stage$_DFF_P_/D sg13g2_buf_1,
              hold 0.001 -> 0.036 ns, setup 22.623 -> 22.536 ns
    eco hold: u_clock_reset/u_reg_reset_ev_sync/first_stage$_DFF_P_/D sg13g2_buf_1,
              hold 0.005 -> 0.036 ns, setup 22.606 -> 22.527 ns
    eco hold: 15 endpoints under 0.010 ns, 15 given a delay cell, 0 left
    eco: connectivity, round 1: 71501 nets checked, 3 open
    eco: connectivity, round 2: 71501 nets checked, 0 open

Against the routed stage's layout, the stage routed 76 nets again, 4 of
them clock nets, and added 22 (its route-change listing). ``make record``
ran every sign-off check but drc: 28 passed, none failed, and the 15
figures went into ``runs/signoff.csv`` (``runs/excerpts/r35_signoff.txt``).
The layout's final database is byte for byte the one that run r36 built in
its own clone.

===========================================  ============================  ============================
Figure                                       r33                           r35
===========================================  ============================  ============================
workload power, typical (estimate)           31.60 mW                      31.60 mW
setup, func, slow / typical / fast           +0.100 / +1.985 / +2.480      +0.100 / +1.985 / +2.480
hold, func                                   +0.301 / +0.180 / +0.105      +0.301 / +0.180 / +0.105
setup, shift                                 +19.177 / +20.858 / +21.742   +19.177 / +20.858 / +21.742
hold, shift                                  +0.078 / +0.048 / -0.000173   +0.175 / +0.108 / +0.013
cells, placed                                71,118                        71,126
===========================================  ============================  ============================

The release run is next: ``make signoff`` in the second clone, at the
commit that holds these figures.
