==========================
Sora-EVR Release 1.0
==========================

1. Release
==========

Release 1.0 of Sora-EVR is the block built by ``make signoff`` from a clean
checkout of commit 3e0629c (run r13, record ``runs/r13_clean_checkout.rst``).
The RTL is that of the freeze (commit 2af0eb8) with one change, the refill
cancel of row 21 of the Sora-EVR Design Review (commit 9822e2f).

The verdict of the sign-off command on that build is listed below with the
project's own checks.

==============================  =======================================================
Check                           Result
==============================  =======================================================
sign-off command, whole run     SIGNOFF FAIL: 27 checks passed (DRC 0 markers, LVS,
                                antenna, routing, equivalence, RTL and final-netlist
                                simulation, crossings, clocks, power, IR drop among
                                them); failed: electrical, on a pending row under
                                which nothing failed any more (the row is now
                                removed); open: slack
placement and floorplan checks  pass
trunk report                    fail: skew 0.700 ns at the slow corner (target 0.6)
four-state RTL simulation       pass
scan flush, sixteen chains      pass
TopMetal2 check                 pass
latency bench                   pass, 17 cycles worst (bound 17)
hand-off views and read-backs   pass
==============================  =======================================================

``make signoff`` ran the project's own checks after the sign-off run, on the
same build folder, and they were also run once alongside it, with the same
results. The target ended with an error for the sign-off verdict and the
trunk report alone.


2. Figures
==========

The figures below are those of run r13. Timing is read with the extracted
parasitics of the sign-off run and 5 % OCV.

==============================  =========================================================
Figure                          Run r13
==============================  =========================================================
setup WNS, func                 -0.854 / +1.924 / +2.424 ns (slow / typical / fast),
                                21 endpoints and -7.569 ns in all at the slow corner
hold WNS, func                  +0.102 / +0.114 / +0.050 ns
setup WNS, shift                +19.246 / +20.883 / +21.790 ns
hold WNS, shift                 +0.101 / +0.114 / +0.050 ns
slew, capacitance, fanout       no pin over, both modes, every corner
ev_clk gate spread              30 / 14 / 19 ps
ev_clk insertion delay          2.945 / 1.944 / 1.375 ns func, 2.957 / 1.948 / 1.380 ns
                                shift
ev_clk skew                     0.700 / 0.492 / 0.351 ns
flops behind regional gates     93.6 %
power on the workload           58.74 mW (clock network 26.62 mW), typical corner
static IR drop                  0.31 % (3.74 mV)
die area                        3,672.00 x 941.22 um, 3.4562e6 um2
cells                           61,034 synthesized, 66,827 placed, 1,023,561 um2
utilization                     57.6 % routed
wire                            3,126,139 um, 0 router violations
DRC, LVS                        0 markers, clean
==============================  =========================================================


3. Open items
=============

Every item that is not signed off stands in ``signoff/pending`` with its
figure and cause. They are listed below.

=======================  ===================================================  ==========================================
Item                     Figure, run r13                                      Cause
=======================  ===================================================  ==========================================
setup, slow corner,      -0.854 ns on 21 endpoints, the sequencer-time bus    the repair on the routed layout timed its
func mode                into channel 5; +0.187 ns on the routed layout       hold repair on wire-load models and put a
                         before the repair                                    1 ns delay cell and a drive-1 fanout
                                                                              buffer on that bus
ev_clk skew, slow        0.700 ns against 0.6 (trunk report); gate spread     crossbar registers beside the far channels
corner                   0.030 ns and insertion 2.945 ns met                  on the lookup's gate against always-on
                                                                              registers of the decoder; three attempts
                                                                              (runs r11, r13, r14)
=======================  ===================================================  ==========================================


4. Hand-off views
=================

``make views`` builds the views below from the routed database into
``build/views``, and ``make signoff`` builds them too. Each view is read
back by a script of the project's own, and each script was seen to fail on
a bad case in ``tests/cases``.

=====================  ==========================  =================================================
View                   Files                       Read back by
=====================  ==========================  =================================================
layout                 ``sora_evr.gds``            a byte compare with the flow's GDS
abstract               ``sora_evr.lef``            ``tests/check_lef.py``: pins against the pin
                                                   order, TopMetal2 empty
timing model, func     ``sora_evr_slow.lib``,      ``tests/check_liberty.py``: pins and clocks
mode                   ``sora_evr_typ.lib``,       against the netlist, corners in order
                       ``sora_evr_fast.lib``
netlist                ``sora_evr.v``,             ``tests/check_liberty.py``
                       ``sora_evr_power.v``
parasitics             ``sora_evr_slow.spef``,     read by the timing-model sessions
                       ``sora_evr_typ.spef``,
                       ``sora_evr_fast.spef``
constraints            ``sora_evr_func.sdc``,      ``tests/check_sdc.sh``: read by OpenSTA on the
                       ``sora_evr_shift.sdc``      netlist with no unmatched object
=====================  ==========================  =================================================

The timing models are written one corner a session, from the func
constraints without their driving cells. The slow and fast SPEF are the
typical extraction with the capacitance scaled by 1.12 and 0.88, with
resistance unscaled, so their figures are estimates.


5. Correction
=============

Run r15 read r13's databases apart (run record of run r15). The 1 ns
delay cell on the sequencer-time bus was already in the routed layout before
the repair on it: the hold repair at global route placed it, on the
estimate, for a scan-data pin on the same net. The repair on the routed
layout added the drive-1 buffer, splitting a net whose fanout of 9 counted
three antenna diodes, which sign-off leaves out of fanout, and timed it
without wire. Section 3 above gives the cause as first written.


6. What was not run
===================

The following were not run for this release. No whole run was made after
the two attempts that followed r13 (a repair on global-route parasitics,
which stopped with EST-0104, and run r14, which moved far registers to their
gates and lost setup); both are recorded in the runs. The stricter antenna
deck of the kit was not run on the GDS. Scan capture timing and test
patterns, DRC and LVS inside the SRAMs, and the density rules beyond the
sign-off deck were not run. The path budget of the search step was not read
apart from its clock group.
