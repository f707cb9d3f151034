===============================================================================
Runs r41 to r43: antenna diodes at the SRAMs
===============================================================================

Cause
=====

The SRAM abstracts carry only part of the metal and gate area behind each
pin, and the kit's antenna deck sets a net's diode flag from the whole net,
so a driver that only a higher metal joins also excuses the layers below.
The sign-off command's antenna check and drc passed release 2.2's GDS,
while the kit's deck with each diffusion counted only from its joining
layer (``make antenna``) reports nine nets into SRAMs over the ratio of 200.

Runs
====

All three share one database up to the clock tree, built in this session's
working checkout at commit 48a5964 with 8 threads; the test files added
since change no stage input.

- r41: release 2.2's flow from the tree on, in a second checkout at commit
  48a5964, 8 threads, to the final GDS (98,432,192 bytes, as in release
  2.2). Its repair stage read -0.333 ns of setup before repair, as releases
  2.0 to 2.2 did. ``make antenna``'s check ran 1,234 s: 92 items, nine nets
  from 202.1 to 229.9, four of them over 220 (``runs/excerpts/r41_antenna.txt``).
- A first route with the diodes alone was stopped in detailed routing: at
  global route the two sg13g2_buf_1 that drive eight A_BM pins of the
  action-list SRAM each were at the slew limit (0.60 ns) with their eight
  diodes. The diode step now sizes such a driver up (to sg13g2_buf_2).
- r42: the candidate, commit 658c5d2, in the working checkout. 3,170 diodes
  were added for 3,172 sinks (two already had one of the flow's antenna
  repair), 12.8 um from their pins on average and 26.0 um at most. The
  detailed router ended with 0 violations. The repair stage read -0.145 ns
  before repair (func) and mended it; its connectivity check found four
  trunk clock nets in two pieces in each session and routed them again.
  ``make record``: 28 checks passed, drc left out, setup +0.068 ns, hold
  +0.011 ns, 31.61 mW, cell area 1.0744e6 um2 (``runs/excerpts/r42_record.txt``,
  ``runs/signoff.csv``). ``make antenna``: one net left, 12 items
  (``runs/excerpts/r42_antenna.txt``).
- r43: ``make signoff`` at commit c288658 in the working checkout, whose
  stages were built from the same file content. After one hour its
  sign-off run had passed 27 checks, every one but drc and the project
  checks that end the run (goals, record), and drc was still running.
  Beside it the placed check, the trunk report (slow insertion 2.834 ns in
  func and 2.848 ns in shift, skew 0.467 / 0.295 / 0.234 ns, all targets
  met), its test, the test-enable check (142 and 1,572 gates), the
  lockstep tests, the four-state simulation, the scan flush and the
  TopMetal2 check passed, and the antenna check failed on ``net317`` as in
  r42, so ``make signoff`` fails. The latency bench, the views and drc had
  not ended when this record was written, and no verdict was read.

The net left
============

``net317`` is the tie-low net of the channel 1 queue SRAM's
B_BIST_ADDR[2], [3], [6] and [7]. Each pin has its own diode, 10 to 15 um
beyond the pin edge past the halo, and the tielo cell stands beside them,
yet the gates of pins [2], [3] and [7] read 231.0 on Metal2 (222.7 in
r41). The routed net, read from a DEF of the final database, shows why:
those three pins are joined on Metal2 to each other and to a 13.9 um Metal2
riser (x = 1083.84 um, y = 153.30 to 167.16 um), and that riser reaches the
four diodes and the tie cell only through Metal3. No fix was tried.

=========================  ==============  ==============
Figure                     r41             r42
=========================  ==============  ==============
nets over 200 (strict)     9               1
worst ratio                229.9           231.0
setup before repair        -0.333 ns       -0.145 ns
setup, sign-off            +0.100 (r39)    +0.068 ns
hold, sign-off             +0.013 (r39)    +0.011 ns
trunk nets mended          3 and 3         4 and 4
=========================  ==============  ==============
