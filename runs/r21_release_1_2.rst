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

The sign-off run of the ECO ended SIGNOFF FAIL with 26 checks passed. Its
misses:

- routing and drc: 15 Metal2 spacing errors (M2.b, 0.21 um), each between a
  route of the ECO and a held net, at the end of a minimum-area patch of the
  held net (for example ``clknet_4_2__leaf_reg_clk_root``'s Metal2 patch at
  367.58 to 367.78 x 80.91 to 81.48 um, with ``net8262`` 0.06 um below it).
  The routing session built the held nets' special wiring from the wire path
  iterator, which leaves out the patches (DEF RECT); the detailed router saw
  no metal there and reported no violation.
- frozen (open, ``signoff/pending``): Via4 and Metal5 changed on ten released
  nets that are routed again whole, nine read-data bits and the scan_mode
  port net.

Every other check passed, among them slack (setup +0.136 ns, hold +0.016 ns
at worst), electrical, clocks, equivalence and RTL against the patched
sources, gate simulation, crossings, antenna, LVS, power (58.78 mW) and IR
drop (3.76 mV). Frozen placement passed with the 36 removed gates excepted,
and frozen ports, pins, pin order, outline and clock tree passed.

The project's own checks on the ECO's layout passed except the trunk
comparison: every trunk target is met, but the figures moved by up to 6.7 ps
(reg_clk tree in shift mode at the slow corner), and by 3.2 to 3.4 ps
uniformly over the gates and regions at the slow corner. The ECO changed no
clock net, so the shift comes from a neighbour; the scan_mode port net, which
was routed again on Metal2 to Metal4 past the clock muxes near the west
edge, is the likely cause, not confirmed by a run. The placed check was also
run on the ECO's database and found the scan chains broken at their hold
buffers (551 of 7,050 flops), because it traces chains flop to flop as they
stand after placement; the scan flush traced all sixteen chains of the same
database and passed, and ``make signoff`` no longer runs the placed check on
the ECO.

Run r22
-------

Run r22 is the ECO stage of the development build with the held wires'
patches read from the DEF (``eco/eco1/patches.py``, 111,540 patches), at the
commit after r21. It took three routing attempts as r21 did (6 violations,
then 8, then none; 72 held nets released in all) and 3 diodes, and changed
no clock net (136 nets routed again, 116 added, 36 removed). The sign-off
checks run on it:

=====================================  ==================  ==================
Check                                  r21                 r22
=====================================  ==================  ==================
routing                                FAIL (15 spacing)   PASS (6 of 6)
antenna                                PASS                PASS
slack                                  PASS                PASS
electrical                             PASS                PASS
frozen                                 open (10 nets)      open (10 nets)
LVS                                    PASS                PASS
DRC                                    FAIL (15 M2.b)      not finished [1]
trunk comparison (own)                 6.7 ps              6.4 ps
=====================================  ==================  ==================

[1] When this record was written the DRC run of r22 had not finished. The
decks that had ended found no marker: the metal deck, which found the 15
M2.b markers in r21, and the front-end, well and four of the six extra rule
decks.

The whole sign-off run of r22's layout has not been made.
