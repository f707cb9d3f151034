===============================================================================
Run r19: release 1.1 from an empty build folder
===============================================================================

Run r19 is ``make signoff`` of commit a6ee781 in a fresh clone with an empty
build folder, at 8 threads, made to try release 1.1 as a new user would. It
took 2 h 01 min and ended with SIGNOFF PASS for sora_evr (29 checks passed;
not applicable: frozen, rebuilt, levels, faults, record). Every project
script that the target runs passed after it: the trunk report, the
four-state simulation, the scan flush, the TopMetal2 check, the latency
bench (17 cycles) and the hand-off views with their read-backs. Its logs are
not kept, and the figures below are those reported for the run.

The figures equal those of run r18, so the flow repeats exactly from an
empty folder at a fixed thread count.

=====================================  ===================  ===================
Figure                                 r18                  r19
=====================================  ===================  ===================
Setup, func, slow corner               +0.132 ns            +0.132 ns
Hold, worst (shift, fast corner)       +0.015 ns            +0.015 ns
Cells synthesized                      61,034               61,034
Cells placed                           67,446               67,446
Power on the workload                  58.78 mW             58.78 mW
Static IR drop, worst rail             3.76 mV              3.76 mV
DRC markers                            0                    0
=====================================  ===================  ===================

This closes the weakness that no sign-off of release 1.1 had started from
an empty build folder.
