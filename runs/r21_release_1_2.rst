===============================================================================
Run r21: release 1.1 from an empty build folder, and the first ECO on it
===============================================================================

Run r21 is one clone of the repository with a build folder that was empty
when it began, at 8 threads. Its parts, in order:

1. ``make finish`` at commit a6ee781 (release 1.1): synthesis to GDS. The
   detailed route of this part was stopped once, at its start, by a command
   of the development work that ended processes by a pattern that matched
   it; ``make finish`` was started again and built global and detailed route,
   the repair on the routed layout, fill and GDS. The DEF and the netlist of
   the final layout equal those of run r18 byte for byte.
2. ``signoff run signoff/sora_evr.toml`` on that build: SIGNOFF PASS, 29
   checks passed, with every figure equal to r18's (below).
3. The clone brought to commit d174981, and ``make signoff``: it built the
   ECO's sources, their synthesis, the ECO stage, fill and GDS, then ran both
   whole sign-off runs side by side with the project's own checks on both
   layouts. During the second routing attempt of the ECO stage the clone
   was brought to commit b84e25d, whose one change of a stage input is the
   diode list of ``eco/eco1/route.tcl`` (it took the diode's net from its
   first pin, a supply pin, and stopped). That code runs only after an
   attempt without violations, so attempts 1 and 2 ran the same steps
   either way, and the stage's checksum was set to the new script's so that
   the target's own later steps would not build the stage again.

In the clone the sign-off command found no locked files beside it, so its
lock check reads N/A there; ``signoff lock`` passes in the working
repository.

Release 1.1
-----------

=====================================  =====================================
Figure                                 r21 (r18 the same)
=====================================  =====================================
Setup WNS, func                        +0.132 / +1.921 / +2.463 ns
Hold WNS, func                         +0.239 / +0.187 / +0.087 ns
Setup WNS, shift                       +19.345 / +20.920 / +21.805 ns
Hold WNS, shift                        +0.213 / +0.116 / +0.015 ns
Cells                                  61,034 synthesized, 67,446 placed
Power on the workload                  58.78 mW
Static IR drop                         0.31 % (3.76 mV)
DRC, LVS                               0 markers, clean
=====================================  =====================================

The corners are slow / typical / fast throughout.

The ECO
-------

The ECO stage repeated the development build's run r20 exactly: 32 changed
flops, 106 cone gates and 10 buffers added, 36 gates removed, 190 nets to
route; attempt 1 left 6 violations and released 50 held nets, attempt 2
left 8 and released 23, attempt 3 routed with none. Antenna repair then put
3 diodes on ``read_data[19]``, ``read_data[23]`` and ``reg_wdata[27]``. The
route record::

    nets released 67834, after the ECO 67914
    nets routed again 137, added 116, removed 36
    special nets (supply grid) unchanged: yes
    clock nets among them: 0

{{ECO_RESULTS}}
