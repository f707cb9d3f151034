==========================
Sora-EVR Release 2.1
==========================

1. Release
==========

Release 2.1 reads the ev_clk targets that the sign-off command does not
measure, the insertion delay, the skew and the arrival spread at the
regional gates, on the parasitics of each corner at which the block is
signed off. Its layout is release 2.0's: the RTL, the constraints and the
flow stages are unchanged, and the final database of its release run equals
release 2.0's byte for byte.

The trunk report (``flow/trunk_report.py``, ``flow/trunk_report.tcl``) is
the only check of those three targets and the trunk report that the block
hands over. In release 2.0 every one of its sessions read one SPEF, the
nominal extraction of the routed layout, while sign-off times the slow
corner with maximum RC and the fast corner with minimum RC. Its slow
figures were therefore slow cells over nominal wire. The changes:

- One procedure extracts the routed layout for the whole project
  (``flow/extract.tcl``): the kit's OpenRCX rules, which are nominal, with
  via resistance set per cut, and the slow and fast files written with the
  capacitance times 1.12 and 0.88. Each file carries its factor in its
  header. The repair stage, the hand-off views and the trunk report call
  it; the repair stage and the views wrote the same files before.
- The trunk report extracts in a session of its own, and each corner's
  sessions read their corner's file. Each session reports the factor of
  the file that it read and the wire capacitance of the trunk nets as it
  timed them; the report fails unless the factor is the corner's and the
  slow and fast capacitance is 1.12 and 0.88 times the typical session's.
  A placed database is estimated with the platform's layer capacitance
  scaled by the same factors.
- The report's test has a bad case whose slow sessions read the nominal
  file (``tests/check_trunk_report.sh``), which the report of release 2.0
  passed, and ``make test-trunk`` hands the slow session of the routed
  layout the nominal file and must see the report fail
  (``tests/check_trunk_spef.sh``, part of ``make signoff``).
- The capacitance script for diagnosis (``flow/net_caps.tcl``) refuses a
  SPEF that is not the slow corner's, and the placed slack report
  (``flow/report_placed.tcl``) reads the project's layer values by corner.

2. Verdict
==========

Release 2.1 is signed off. Run r38, ``make signoff`` in a fresh clone at
commit 113303c with an empty build folder and the locked files beside it,
at 8 threads and uninterrupted at that commit, ended SIGNOFF PASS for
``sora_evr``: 30 checks passed, drc, lvs, routing, slack (36 of 36), power,
goals and the record check among them, and every project check passed on
the layout (the placed check, the trunk report and its test on the routed
layout, the test-enable check, the lockstep tests, the four-state
simulation, the scan flush, the TopMetal2 check, the latency bench and the
hand-off views with their read-backs).

Its final database equals that of run r37, which built release 2.0's
commit 8bec25a afresh; there the trunk report of release 2.0 reproduced
run r36's report line for line, so the layout is release 2.0's. The
parasitics that the sign-off run of r38 timed equal the trunk report's
three files but for the date line and the hierarchy divider
(``runs/r37_r38_trunk_corners.rst``). Sign-off's figures equal release
2.0's: setup +0.100 ns, hold +0.013 ns, workload power 31.60 mW, IR drop
0.205 %.

3. Targets
==========

The ev_clk figures of the trunk report, slow / typical / fast, read without
the OCV derate. Release 2.0's were read on the nominal extraction at every
corner (run r36); release 2.1's on each corner's parasitics, on the same
layout (runs r37 and r38 give the same report).

===========================================  ===============  =========================  =========================
Target                                       Limit            Release 2.0 (r36)          Release 2.1 (r38)
===========================================  ===============  =========================  =========================
ev_clk insertion delay, func                 3.0 ns or less   2.765 / 1.828 / 1.343 ns   2.822 / 1.828 / 1.292 ns
ev_clk insertion delay, shift                3.0 ns or less   2.777 / 1.832 / 1.348 ns   2.836 / 1.832 / 1.297 ns
ev_clk skew, func and shift                  0.6 ns or less   0.458 / 0.305 / 0.279 ns   0.455 / 0.305 / 0.246 ns
arrival spread at the regional gates         200 ps or less   26 / 17 / 22 ps            17 / 17 / 8 ps
rx_clk tree from the ev_clk mean, shift      1.2 ns or less   0.307 / 0.255 / 0.215 ns   0.306 / 0.255 / 0.210 ns
reg_clk tree from the ev_clk mean, shift     1.2 ns or less   0.254 / 0.214 / 0.183 ns   0.246 / 0.214 / 0.182 ns
flops behind a regional gate                 75 % or more     93.6 %                     93.6 %
===========================================  ===============  =========================  =========================

Every target is met at every corner and in both modes. At the slow corner
the worst insertion delay is 0.164 ns inside its target (shift mode), and
2.978 ns with the 5 % late derate, which carries no target. Release 2.0's
skew in shift mode was 0.457 ns at the slow corner. Every other target of
release 2.0 holds with the same figures, since the layout is the same
(Sora-EVR Release 2.0, section 3).

4. Rebuilding
=============

Release 2.1 is built by ``make signoff`` at commit 113303c, or at a later
commit of release 2.1, which changes documents alone. It builds release
2.0's layout. Release 2.0 with its own trunk report is built at commit
8bec25a.
