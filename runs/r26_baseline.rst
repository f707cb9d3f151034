===============================================================================
Run r26: release 1.2's sources through the released flow, the baseline
===============================================================================

Run r26 is ``make signoff`` of commit 446c9fe in a fresh clone whose build
folder was empty when it began, at 8 threads. That commit folds the first
ECO's RTL and testbench patches into ``rtl/`` and ``tb/`` and leaves the
flow as released, so the run builds release 1.2's function through the
whole flow instead of as an ECO on release 1.1. It is the reference for the
power figures of release 2.0. The clone had no locked files beside it, so
the lock check reads N/A, and its configuration had no power goal yet.

Verdict
-------

The sign-off run ended SIGNOFF FAIL with 25 checks passed. The four that
failed (routing, drc, lvs, parasitics) all come from two clock nets that
the repair stage on the routed layout left in two pieces
(``runs/excerpts/r26_signoff.txt``)::

    fail opens: 2 of 68045 signal nets open: ev_clk_branch_channel3_1_1 (...), ev_clk_branch_always_on_3_0 (...)
    fail rules/Min_Area/Metal4: 4 in .../violations.txt: ev_clk_branch_always_on_3_0 at 1058.400 344.400 um, ...
    fail rule/M4.d: 4 of 'Min. Metal4 area (um2) = 0.144' at (1058.40, 366.24) in sora_evr, ...

The routed stage met setup with one endpoint under the margin, so the
repair stage resized one cell, which made the detailed router route the
layout again. It rewrote six clock nets near the change (route record:
"nets routed again 14, of them clock nets 6") and left two branch nets in
two pieces each, with Metal4 patches under the minimum area at the breaks,
while it reported no violation. Release 1.2 never met this, because its
repair stage had nothing to repair; the project's notes had seen the same
fault in r17. The router's own check of the whole layout
(``drt::check_drc``) finds both nets::

    violation type: Min Area
        srcs: net:ev_clk_branch_channel3_1_1
        bbox = (821.1800, 385.8350) - (821.3800, 386.1250) on Layer Metal4

The repair stage now runs that check after its routing, destroys the wires
of every net with a violation and routes them once more (commits 51e67cf
and 575ff94). A trial of the repair stage on r26's routed layout, at 4
threads, found no broken clock net that time, and two Metal2 spacing
violations on signal nets that came back in place after the second routing
and that sign-off's routing check of r26 had not reported. Those are now
left to sign-off. Release 2.0's run r31 is the first whole run with the
check.

Every project script passed: the placed check, the trunk report, the
four-state simulation, the scan flush, the TopMetal2 check, the latency
bench and the views with their read-backs.

Figures
-------

The timing and trunk figures come close to release 1.2's (run r24). Slack
is sign-off's, in ns.

==========================================  ==========================  ==========================
Figure                                      r24 (release 1.2, ECO)      r26 (baseline)
==========================================  ==========================  ==========================
setup, func, slow / typical / fast          +0.132 / +1.921 / +2.463    +0.148 / +1.837 / +2.372
hold, func, slow / typical / fast           +0.239 / +0.187 / +0.087    +0.241 / +0.168 / +0.089
setup, shift, slow / typical / fast         +19.257 / +20.869 / +21.775 +19.972 / +21.200 / +21.928
hold, shift, slow / typical / fast          +0.213 / +0.116 / +0.017    +0.202 / +0.127 / +0.052
insertion delay, slow / typical / fast      2.710 / 1.812 / 1.299       2.737 / 1.810 / 1.296
skew, slow / typical / fast                 0.451 / 0.351 / 0.266       0.474 / 0.348 / 0.266
cells, synthesized / placed                 61,311 / 67,523             61,311 / 67,681
workload power (typical, an estimate)       58.78 mW                    58.79 mW
==========================================  ==========================  ==========================

Where the power goes
--------------------

``make power``, ``make register-activity`` and ``make idle-power`` measured
r26's final layout and RTL (``runs/excerpts/r26_power.txt``,
``r26_register_activity.txt``, ``r26_idle.txt``). All figures are at the
typical corner and are estimates. The clock network takes 26.64 mW, of
which the 1,398 leaf buffers take 24.15 mW, and the ev_clk flops' internal
power is 22.86 mW. The channel gates are open in 49 to 64 % of the
workload's cycles and the lookup gate in 59 %, and 56.9 % of the ev_clk flop
clock pins see an edge in a mean cycle. The largest storage loads a new
value far less often: the insertion FIFO entries in 3.3 % of cycles, the
window words in 12 and 23 %, the pending, bypass and write words in 13 %,
and the search and shift state, the event FIFO entries and the lookup's
event and queue entries in none. The idle power, with the link sending
idle characters and the queues empty for 2,500 ev_clk cycles, is 9.67 mW,
of which the clock takes 5.12 mW and the always-on flops most of the
sequential 4.05 mW.
