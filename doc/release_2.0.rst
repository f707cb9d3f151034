==========================
Sora-EVR Release 2.0
==========================

1. Release
==========

Release 2.0 of Sora-EVR lowers the workload power of release 1.2 by gating
the clock of the register groups that hold their value. Its function,
outline, pins, pin positions and targets are those of release 1.2, and its
testbench is release 1.2's, unchanged. Release 1.2 took 58.78 mW on the
workload (run r24), of which 26.59 mW in the clock network and 24.30 mW in
the flops, because every flop behind an open regional gate was clocked in
every cycle, and the workload keeps the regional gates open in half of its
cycles or more.

The sources of release 1.2 are folded into ``rtl/`` and ``tb/``, so the
block is built by the flow from its RTL again, not as an ECO on release
1.1. The changes against release 1.2 are listed below.

- 133 register-level clock gates in the RTL (Sora-EVR Event Sequencer
  Specification, section 6.8): 11 in each channel and 45 in the event FIFO,
  the lookup, the register port and the decoder, each an sg13g2_slgcp_1
  behind ``evr_clock_gate`` with the group's load condition as enable and
  ``scan_en`` as test enable. The registers keep that condition as their own
  enable, so a gate held open changes nothing. 5,194 of the 6,760 ev_clk
  flops sit behind them.
- Loads of head, pipeline and crossbar registers narrowed to the cycles in
  which the loaded value is used (section 6.8).
- The leaf trees of sg13g2_buf_8 in place of sg13g2_buf_16.
- Each register-level gate cloned by location as the last stage of its leaf
  tree, at most five flops and an estimated 27 fF each, and an sg13g2_buf_1
  in the same place for every group of ungated flops.
- Each SRAM clock pin behind an sg13g2_buf_2 of its own, the lookup's
  regional gate cloned for its far branches, and its first sink group
  halved.
- The repair on the routed layout checks the connectivity of every net
  after its last routing in each session (``flow/open_nets.py``) and routes
  a net whose pins lie in more than one piece again; its detailed router
  left three clock nets of the trunk in two pieces in each session of runs
  r31 and r33 to r36 without an error. It also routes again every net that
  the router's own check finds with a violation after its routing (run
  r26), mends hold under 0.01 ns, and reads its constraints after the
  extracted parasitics, so that the port budgets' reference pin is chosen
  from extracted arrivals (runs r33 and r34: a hold miss of 0.000173 ns at
  a port path in shift mode, which the stage had read at +0.026 ns).

2. Verdict
==========

Release 2.0 is signed off. Run r36, ``make signoff`` in a fresh clone with
an empty build folder and the locked files beside it, at 8 threads, ended
SIGNOFF PASS for ``sora_evr``: every check passed, drc, lvs, routing,
slack, power and the record check among them, and every project check
passed on the layout (the placed check, the trunk report, the test-enable
check, the lockstep tests, the four-state simulation, the scan flush, the
TopMetal2 check, the latency bench and the hand-off views with their
read-backs). The record check compared the run's figures with those that
``make record`` wrote on the release candidate, run r35 at commit 03f2cb0,
whose final database equals r36's byte for byte.

The clone of run r36 was made at commit 70fd003, and its flow was built
through routing there. The checkout then moved to 9ef65a6 and 03f2cb0,
whose changes to the repair stage made ``make`` build that stage and the
GDS again each time (the
stages before it have the same inputs at both commits, and the routed
database equalled the candidate's), and to 01e602a, which holds the
recorded figures, before ``make signoff``. It is therefore not one
uninterrupted run at a single commit (``runs/r36_release_2_0.rst``).

3. Targets
==========

The targets are those of release 1.2. The table compares run r24 (release
1.2, the ECO's layout) with run r36 (release 2.0). Insertion, skew and
spread are the trunk report's, in func mode, read then on the nominal
extraction at every corner. On each corner's parasitics the same layout
reads 2.822 / 1.828 / 1.292 ns, 0.455 / 0.305 / 0.246 ns and 17 / 17 / 8 ps
(Sora-EVR Release 2.1, section 3).

=====================================  ===============  ===========================  ============================
Target                                 Limit            Release 1.2 (r24)            Release 2.0 (r36)
=====================================  ===============  ===========================  ============================
workload power, typical                42.0 mW or less  58.78 mW                     31.60 mW
setup, func, slow / typical / fast     slack >= 0       +0.132 / +1.921 / +2.463 ns  +0.100 / +1.985 / +2.480 ns
hold, func                             slack >= 0       +0.239 / +0.187 / +0.087 ns  +0.301 / +0.180 / +0.105 ns
setup, shift                           slack >= 0       +19.257 / +20.869 /          +19.177 / +20.858 /
                                                        +21.775 ns                   +21.742 ns
hold, shift                            slack >= 0       +0.213 / +0.116 / +0.017 ns  +0.175 / +0.108 / +0.013 ns
slew, capacitance, fanout              no pin over      none over                    none over
ev_clk insertion delay                 3.0 ns or less   2.710 / 1.812 / 1.299 ns     2.765 / 1.828 / 1.343 ns
ev_clk skew                            0.6 ns or less   0.451 / 0.351 / 0.266 ns     0.458 / 0.305 / 0.279 ns
arrival spread at the regional gates   200 ps or less   112 / 99 / 81 ps             26 / 17 / 22 ps
flops behind a regional gate           75 % or more     93.6 %                       93.6 %
flops behind a register-level gate                      0                            76.8 %
static IR drop per rail                3 % or less      0.31 %                       0.21 %
LVS                                    clean            clean                        clean
DRC                                    no marker        0 markers                    0 markers
sign-off                               SIGNOFF PASS     SIGNOFF PASS                 SIGNOFF PASS
=====================================  ===============  ===========================  ============================

4. Power
========

The workload power (the sign-off run's power check: func mode, typical
corner, the testbench's workload run on the netlist) falls from 58.79 mW for
release 1.2's sources through the flow (run r26) to 31.60 mW in run r36,
against the goal of 42 mW. The levels of the ev_clk network and the rest of
the block are listed below (``make power``), for release 2.0 on run r35's
layout and the files of its record run; r35's final database is r36's,
byte for byte (``runs/excerpts/r35_power.txt``).

=================================================  ==========  ==========
Level (typical corner, estimates)                  r26 (mW)    r35 (mW)
=================================================  ==========  ==========
trunk buffers, padding and clock mux               0.98        0.98
regional gates, their drivers and test buffers     0.22        0.22
leaf buffers, balance buffers and SRAM stages      24.15       7.93
register-level gates and their clones              0           3.35
ev_clk flops, internal power                       22.86       8.34
rx_clk and reg_clk trees and flops                 2.40        1.93
rest of the block (logic, SRAMs)                   8.18        8.86
total                                              58.79       31.60
=================================================  ==========  ==========

The mean share of ev_clk flop clock pins that see an edge in a workload
cycle falls from 0.569 to 0.205. The register-level gates and their clones
(1,562 cells) take 3.35 mW and save 14.5 mW of flop power and 16.2 mW in
the leaf buffers, whose count falls from 1,398 sg13g2_buf_16 to 1,068
cells, most of them sg13g2_buf_8, sg13g2_buf_1 and sg13g2_buf_2. The idle
power (``make idle-power``, typical corner, an estimate) is 6.56 mW on run
r35's layout, against 9.67 mW for release 1.2's sources (run r26).

5. Views
========

``make views`` writes the hand-off views of the final layout (flow variant
``eco``) into ``build/views``: GDS, LEF, Liberty at the slow, typical and
fast corners, the netlist with and without supplies, SPEF at three corners
and the SDC of both modes, each read back. The pin positions and the LEF's
pins are release 1.2's, and the Liberty has the same ports and clocks.

6. Rebuilding
=============

Release 2.0 is built by ``make signoff`` at commit 01e602a, the first that
holds its recorded figures in ``runs/signoff.csv``, or at a later commit
of release 2.0 up to 8bec25a, which change documents alone. Release 2.1's
commits build the same layout, with the trunk report on each corner's
parasitics. Releases 1.1 and 1.2 are
built by ``make signoff`` at commit b8df255, which builds release 1.1's
layout and the first ECO on it (run r25). Release 1.1 alone is built at
commit 10bd110 (run r18).
