===============================================================================
Run r25: release 1.2 in one make signoff from an empty build folder
===============================================================================

Run r25 is ``make signoff`` of commit b8df255 in a fresh clone whose build
folder was empty when it began, with the locked files beside it, at 8
threads. It took 2 h 01 min and ended SIGNOFF PASS for both configurations.
Its figures are those reported for it, and its logs are not kept.

=================  =================================================================
Configuration      Verdict
=================  =================================================================
sora_evr           SIGNOFF PASS, 29 passed, lock among them (not applicable:
                   frozen, rebuilt, levels, faults, record)
sora_evr-eco1      SIGNOFF PASS, 30 passed, lock and frozen among them (not
                   applicable: rebuilt, levels, faults, record)
=================  =================================================================

Every project script passed on both layouts: the trunk reports, the
four-state simulation, the scan flush (16 chains, 7,050 flops), the TopMetal2
check, the latency bench (17 cycles worst), the views and their read-backs,
and the trunk comparison (222 figures, 0.7 ps at most).

Its figures equal run r24's: setup +0.132 ns and hold +0.015 ns for release
1.1, setup +0.132 ns and hold +0.017 ns for the ECO, 82 nets routed again by
the ECO, 112 cells added and 36 removed with no clock net among them, and
58.78 mW on the workload. ``runs/signoff.csv`` came out byte for byte as
committed.

This is the uninterrupted run from an empty folder at the final commit of
release 1.2 that run r24 lacked, and the README no longer lists it as open.
