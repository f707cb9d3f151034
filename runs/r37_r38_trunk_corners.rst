===============================================================================
Runs r37 and r38: the trunk report at each corner's parasitics
===============================================================================

Up to release 2.0 every session of the trunk report read one SPEF, the
nominal extraction of the routed layout, so its slow figures were slow cells
over nominal wire (sign-off's slow corner has 12 % more wire capacitance)
and its fast figures fast cells over more wire than sign-off's fast corner
(12 % less). Commit 113303c makes the report extract the layout in a session of
its own and hand each corner's sessions the nominal file with its
capacitance times 1.12 (slow), 1 (typical) or 0.88 (fast), from the same
procedure (``flow/extract.tcl``) that the repair stage and the hand-off
views now call. Each session reports the factor that its file carries and
the trunk nets' wire capacitance as it timed them, and the report holds
both to the corner.

Run r37: release 2.0's layout
-----------------------------

A fresh clone at commit 8bec25a (release 2.0's sources and flow), empty
build folder, ``make finish`` at 8 threads. Then, on its final database:

- ``make trunk`` in that clone, which is the report before the change: its
  ``trunk_report.txt`` equals run r36's (``runs/excerpts/r36_trunk.txt``)
  line for line, so the layout is release 2.0's.
- ``flow/trunk_report.py`` of commit 113303c from another checkout, every
  corner and mode: PASS (``runs/excerpts/r37_trunk.txt``), 5 minutes for
  the extraction and the six sessions.
- ``tests/check_trunk_spef.sh`` of the same commit on the same database,
  with the slow and typical func sessions handed the nominal file: the
  report failed on the slow session's factor (1.000 against 1.12) and on
  its trunk capacitance (1.000 times the typical session's), and on nothing
  else, so the check passed. Handed the nominal file, the slow session read
  exactly the figures of the report before the change (insertion 2.765 ns,
  skew 0.458 ns, spread 26 ps).

In a scratch copy of commit 99f7d18 whose report compares neither a
session's factor with its corner nor the capacitance ratio, both tests
failed: ``tests/check_trunk_report.sh`` with "the report returned 0 on
nominal slow parasitics, 1 expected", and ``tests/check_trunk_spef.sh`` on
this database with "the report returned 2 with the nominal file at the slow
corner, 1 expected".

The nominal SPEF of the report before the change and the typical file of
the changed report are equal but for their date line, so the per-cut via
resistance that the shared procedure sets changes nothing here; the
typical figures are unchanged.

Figures, ns, before (nominal wire at every corner) and after (each corner's
parasitics), on the same database:

==========================================  =======================  =======================
Figure                                      Before (r36, r37 old)    After (r37)
==========================================  =======================  =======================
worst insertion delay, func, slow/typ/fast  2.765 / 1.828 / 1.343    2.822 / 1.828 / 1.292
worst insertion delay, shift                2.777 / 1.832 / 1.348    2.836 / 1.832 / 1.297
derated late insertion, func                2.903 / 1.919 / 1.410    2.963 / 1.919 / 1.357
derated late insertion, shift               2.916 / 1.924 / 1.416    2.978 / 1.924 / 1.362
skew, func                                  0.458 / 0.305 / 0.279    0.455 / 0.305 / 0.246
skew, shift                                 0.457 / 0.305 / 0.279    0.455 / 0.305 / 0.246
gate arrival spread, func and shift         0.026 / 0.017 / 0.022    0.017 / 0.017 / 0.008
mean ev_clk arrival at all sinks, func      n/r                      2.6225 / 1.6780 / 1.1406
rx_clk tree from the ev_clk mean, shift     0.307 / 0.255 / 0.215    0.306 / 0.255 / 0.210
reg_clk tree from the ev_clk mean, shift    0.254 / 0.214 / 0.183    0.246 / 0.214 / 0.182
trunk wire capacitance (34 nets, pF)        0.716 (one file)         0.802 / 0.716 / 0.630
==========================================  =======================  =======================

Every target is still met at every corner and in both modes. The margin of
the worst insertion delay at the slow corner falls from 0.223 to 0.164 ns
(shift mode; func 0.178 ns); the derated figure, which carries no target,
is 2.978 ns. The latest sink is the same crossbar credit register
(``u_credit/gen_channel[3].pop_arrived[3]``). The gate spread at the slow
corner shrinks: the channel gates stand further along the trunk than the
lookup gate, so the added capacitance delays them more (+0.039 to +0.040
ns against +0.012 ns), and the lookup gate, 11 to 26 ps after them before,
now arrives 1 to 17 ps ahead of them.

The mean arrival over all 6,778 ev_clk sinks at the slow corner, 2.6225 ns
in func mode, lies 1.5 ps from the mean arrival at the port registers that
sign-off's clock check reads at maximum RC (2.621 ns in run r36), where the
report before the change gave slow arrivals on nominal wire.

Run r38: release run
--------------------

Run r38 is release 2.1's release run: ``make signoff`` in a fresh clone at
commit 113303c with an empty build folder and the locked files beside it,
at 8 threads, uninterrupted at that commit. The flow took 86 minutes to the
GDS and the sign-off run 68, most of them in drc (4,089 s).

- The final database equals run r37's byte for byte, and so does the
  routed database; the repair stage's SPEF files differ from r37's only in
  their date line, so the shared extraction procedure writes what the
  stage wrote before. The GDS differs only in its time stamps.
- The sign-off run ended SIGNOFF PASS for ``sora_evr``: 30 passed, drc,
  lvs, routing, slack (36 of 36), power, goals and the record check (17 of
  17 against run r35's figures) among them; frozen, rebuilt, levels and
  faults had nothing to judge (``runs/excerpts/r38_signoff.txt``). Its
  figures equal run r36's: setup +0.100 ns and hold +0.013 ns (shift,
  fast), 31.60 mW, 0.205 % drop.
- Every project check of the same ``make signoff`` passed: the placed
  check, the trunk report (PASS at every corner and mode, its report equal
  to r37's line for line), ``make test-trunk`` (the slow session handed the
  nominal file failed as it must), the test-enable check (142 and 1,572
  gates), the lockstep tests with their eight bad cases, the four-state
  simulation, the scan flush, the TopMetal2 check, the latency bench (16 to
  17 cycles) and the hand-off views with their read-backs.
- The sign-off run's own parasitics (``parasitics/*.spef`` of its out
  folder) equal the trunk report's three files but for the date line and
  the hierarchy divider (``|`` against ``/``): compared by ``diff`` after
  both date lines were dropped and the divider mapped, with no other line
  different. Sign-off's wire capacitance over the block, 600.92 / 536.54 /
  472.15 pF, is 1.12 and 0.88 times the typical one. The hand-off views'
  SPEF files equal the report's but for the date line.
- Sign-off's clock check reads the mean ev_clk arrival at the port
  registers as 2.621 / 1.677 / 1.140 ns, as in r36; it also records a
  clock_skew_ns figure of 0.517 ns, which no item of its clocks check
  judges.
- The repair stage's connectivity check again found three trunk or branch
  clock nets in two pieces in each of its two sessions, and routed them
  again.
