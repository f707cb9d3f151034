==========================
Sora-EVR Release 1.2
==========================

1. Release
==========

Release 1.2 of Sora-EVR is the first ECO of Release 1.1. The receiver's host
bus ORs the read data of its blocks, so ``reg_rdata`` is now 0 in every
reg_clk cycle except from the cycle in which a read's ``reg_ack`` rises to
the last cycle before it falls (Sora-EVR Interface, section 5.1). Release
1.1 held the value loaded at the last acknowledge, a write's included.

The change is made as an ECO on Release 1.1's routed database. Release 1.1's
RTL, testbench, scripts and constraints are unchanged, and ``make`` still
builds its database. The RTL change and the testbench change are patches in
``eco/eco1/``, which ``make`` applies to a copy under ``build/eco1/src``. The
scripted ECO stage (``eco/eco1/``) works as follows.

1. The patched copy is synthesized with the release's settings.
2. The released and patched netlists are compared register by register,
   within the patched file's registers: 482 endpoints, 211 different in
   structure, 32 different in function (the ``reg_rdata`` flops), the rest
   equal over every input or on 4,096 random patterns.
3. The 32 flops' fan-in cones from the patched netlist are copied into the
   database, down to the leaf registers and ports, and down to logic that
   the released netlist has with the same structure, whose gate is used as
   it is (three gates). That leaves 102 new gates. The released cone (31
   mux2, an a21oi, a nor2 and three buffers) drives nothing then and is
   removed.
4. Design repair buffers the two new select nets of fanout 32 (10 buffers),
   with every released net and cell dont_touch.
5. Each new cell is placed on fill or empty sites where Metal2 over its
   signal pins is free, nearest the registers that it feeds. No released
   cell moves.
6. A released net whose pins changed keeps its released wire. The branches
   that led only to removed pins are cut back from their dead ends, never
   from Via4 up, and where the cut leaves vias alone on a layer a stub is
   kept for the minimum area.
7. The new nets are routed on Metal2 to Metal4 in a session in which every
   other net is held as special wiring, and so are branches from each kept
   wire to its added pins. Where the detailed router cannot clear a
   violation at a pin, the held signal nets within 3 um of it that have no
   shape from Via4 up are released to it in the next attempt. Clock nets
   and the grid are never released.
8. Each branch is joined to its kept wire, the antenna diodes of the routing
   session are placed in the database, and the layout is finished and
   streamed as the flow variant ``eco1``.

The stage's record lists every net whose wiring changed, with the share of
its released DEF paths that stays, and fails on any clock net or any change
of the grid.

Release 1.2 is **signed off**. Run r24 built Release 1.1 from an empty
build folder, then the ECO on it, and signed off both (run record r24; the
ECO and both sign-off runs at commit a3d4267):

==============================  =======================================================
Configuration                   Verdict of run r24
==============================  =======================================================
sora_evr, release 1.1           SIGNOFF PASS: 28 checks passed; not applicable: lock
                                (no locked files beside the clone), frozen, rebuilt,
                                levels, faults, record (written with ``--record``)
sora_evr-eco1, release 1.2      SIGNOFF PASS: 29 checks passed, frozen among them;
                                not applicable: lock, rebuilt, levels, faults, record
==============================  =======================================================

The project's own checks ran on both databases in the same target and
passed on both: trunk report, four-state simulation, scan flush through all
sixteen chains, TopMetal2 check, latency bench with 17 cycles worst,
hand-off views and their read-backs. The ECO's trunk comparison found the
trunk figures within 0.7 ps of Release 1.1's, against the 2 ps allowed.


2. Figures
==========

The figures below are those of run r24's sign-off runs, with extracted
parasitics and 5 % OCV, at the slow / typical / fast corners.

==============================  ==============================  ==============================
Figure                          Release 1.1                     Release 1.2
==============================  ==============================  ==============================
setup WNS, func                 +0.132 / +1.921 / +2.463 ns     +0.132 / +1.921 / +2.463 ns
hold WNS, func                  +0.239 / +0.187 / +0.087 ns     +0.239 / +0.187 / +0.087 ns
setup WNS, shift                +19.345 / +20.920 / +21.805 ns  +19.257 / +20.869 / +21.775 ns
hold WNS, shift                 +0.213 / +0.116 / +0.015 ns     +0.213 / +0.116 / +0.017 ns
slew, capacitance, fanout       no pin over                     no pin over
ev_clk insertion delay, func    2.710 / 1.812 / 1.299 ns        2.710 / 1.812 / 1.299 ns
ev_clk skew                     0.452 / 0.351 / 0.266 ns        0.451 / 0.351 / 0.266 ns
gate arrival spread             112 / 99 / 81 ps                112 / 99 / 81 ps
flops behind regional gates     93.6 %                          93.6 %
power on the workload           58.78 mW (estimate)             58.78 mW (estimate)
static IR drop, worst rail      0.31 % (3.76 mV)                0.31 % (3.76 mV)
cells                           61,034 synthesized,             61,311 synthesized,
                                67,446 placed                   67,523 placed
ECO changes                                                     112 cells added and an antenna
                                                                diode, 36 removed, none moved
                                                                or resized; 230 nets changed
                                                                (112 added, 36 removed, 82
                                                                routed again), no clock net
frozen items                                                    unchanged, Via4 to TopMetal2
                                                                included (36 removed gates
                                                                excepted)
DRC, LVS                        0 markers, clean                0 markers, clean
==============================  ==============================  ==============================

Each of the 82 nets routed again keeps part of its released wiring. 73 are
the released nets whose pins changed; 9 are held nets that the stage
released to the router near the one violation of its first routing
attempt.


3. Open items
=============

No target of the ECO and no sign-off check is open, and ``signoff/pending``
is empty. Run r24 did not build the final commit in one ``make signoff``
from an empty folder: it built Release 1.1 at commit 7a4b939 and the ECO at
commit a3d4267, and the commits after a3d4267 change documents and run
records only. The weaknesses of the ECO stage are listed in the README: the
held nets that the router needs released near a violation, the connectors
that join a branch ending on a patch or a via enclosure, and one routing
session for each attempt.


4. Views
========

``make views`` builds the hand-off views of the ECO's database (GDS, LEF,
Liberty at three corners, netlists, SPEF and SDC for both modes) into
``build/views`` and reads each back. Run r24 built and read back the views
of both databases, and every read-back passed on both.
