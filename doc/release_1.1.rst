==========================
Sora-EVR Release 1.1
==========================

1. Release
==========

Release 1.1 of Sora-EVR is the block of run r18 (run record of runs r16 to
r18): ``make`` in a fresh clone, with synthesis,
floorplan and placement taken from run r13's build and the clock tree from
run r16's, each built from input files equal in content to those of the
release; global and detailed route built at commit 17e2691 (run r17); and
``make signoff`` at commit 7f2f92d, which built the repair on the routed
layout, fill and GDS again and then ran the whole sign-off run and the
project's own checks. The RTL is that of Release 1.0: the freeze
(commit 2af0eb8) with the refill cancel of row 21 of the Sora-EVR Design
Review (commit 9822e2f).

Against Release 1.0 the RTL, the constraints, the floorplan and the
placement are unchanged. The clock tree, the repairs and the repair on the
routed layout changed:

- hold repaired to 0.15 ns after the tree and at global route (0.05 ns in
  the shift-mode session), setup to 0.2 ns at global route;
- the lookup's trunk branch one padding stage shorter, so that its gate
  leads the channel gates, and the branch of the lookup's crossbar
  registers beside channels 4 to 7 two buffers shorter;
- each bare input port buffered at global route;
- the repair on the routed layout limited to real misses, with no blind
  buffering, and no routing when it changes nothing.

The verdict of the sign-off command on that build is listed below with the
project's own checks, which ``make signoff`` ran after the sign-off run on
the same build; the target ended without error.

==============================  =======================================================
Check                           Result
==============================  =======================================================
sign-off command, whole run     SIGNOFF PASS: 29 checks passed (DRC 0 markers, LVS,
                                antenna, routing, slack, electrical, clocks,
                                equivalence, RTL and final-netlist simulation,
                                crossings, power, IR drop among them); not
                                applicable: frozen, rebuilt, levels, faults, record
placement and floorplan checks  pass
trunk report                    pass at every corner and mode (skew 0.452 ns slow)
four-state RTL simulation       pass
scan flush, sixteen chains      pass (7,050 flops, 1,503 shift cycles)
TopMetal2 check                 pass
latency bench                   pass, 17 cycles worst (bound 17)
hand-off views and read-backs   pass (GDS, LEF, Liberty at three corners, SDC)
==============================  =======================================================


2. Figures
==========

The figures below are those of run r17. Timing is read with the extracted
parasitics of the sign-off run and 5 % OCV.

==============================  =========================================================
Figure                          Run r18
==============================  =========================================================
setup WNS, func                 +0.132 / +1.921 / +2.463 ns (slow / typical / fast)
hold WNS, func                  +0.239 / +0.187 / +0.087 ns
setup WNS, shift                +19.345 / +20.920 / +21.805 ns
hold WNS, shift                 +0.213 / +0.116 / +0.015 ns
slew, capacitance, fanout       no pin over, both modes, every corner
ev_clk gate spread              112 / 99 / 81 ps
ev_clk insertion delay          2.710 / 1.812 / 1.299 ns func, 2.729 / 1.821 / 1.307 ns
                                shift
ev_clk skew                     0.452 / 0.351 / 0.266 ns
flops behind regional gates     93.6 %
power on the workload           58.78 mW (clock network 26.59 mW), typical corner
static IR drop                  0.31 % (3.76 mV) on VSS, 0.29 % (3.52 mV) on VDD
die area                        3,672.00 x 941.22 um, 3.4562e6 um2
cells                           61,034 synthesized, 67,446 placed, 1,033,511 um2
utilization                     57.9 % routed
wire                            3,130,662 um, 0 router violations
DRC, LVS                        0 markers, clean
==============================  =========================================================


3. Open items
=============

Nothing is open in ``signoff/pending``. The weaknesses that the closure
found are listed in the README; the ones that bear on integration are the
thin shift-mode hold margin at the fast corner (+0.015 ns, the register
port's table write data into the lookup) and that the repair on the routed
layout, when it has to change a cell, makes the detailed router rewrite
nearby clock nets of the trunk, which in run r17 left three of them open.


4. Hand-off views
=================

``make views`` builds the views of Release 1.0's section 4 from the routed
database into ``build/views``, and ``make signoff`` built them for run r17;
each view is read back by a script of the project's own. The slow and fast
SPEF are the typical extraction with the capacitance scaled by 1.12 and
0.88, with resistance unscaled, so their figures are estimates.


5. What was not run
===================

The stricter antenna deck of the kit was not run on the GDS. Scan capture
timing and test patterns, DRC and LVS inside the SRAMs, and the density
rules beyond the sign-off deck were not run. The path budget of the search
step was not read apart from its clock group. The project's CI (``make
ci``) covers the flow through placement, which the changes of this release
do not touch.
