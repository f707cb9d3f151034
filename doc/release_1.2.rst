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
3. The 32 flops' fan-in cones from the patched netlist (106 gates) are
   copied into the database and tied to the released nets of their leaf
   registers and ports. The released cone (31 mux2, an a21oi, a nor2 and
   three buffers) drives nothing then and is removed.
4. Design repair buffers the two new select nets of fanout 32 (10 buffers),
   with every released net and cell dont_touch.
5. Each new cell is placed on fill or empty sites where Metal2 over its
   signal pins is free, nearest the registers that it feeds. No released
   cell moves.
6. The changed nets are routed on Metal2 to Metal4 in a session in which
   every other net is held as special wiring. Where the detailed router
   cannot clear a violation at a pin, the held signal nets within 3 um of
   it that have no shape from Via4 up are released to it in the next
   attempt. Clock nets and the grid are never released.
7. Antenna diodes of that session are placed in the database, the routes
   are put in, and the layout is finished and streamed as the flow variant
   ``eco1``.

The stage's record lists every net whose wiring changed, from the DEF
before and after, and fails on any clock net or any change of the grid.

Release 1.2 is **not signed off**. Run r21 built Release 1.1 from an empty
build folder and the ECO on it, and signed off both (run record r21):

==============================  =======================================================
Configuration                   Verdict of run r21
==============================  =======================================================
sora_evr, release 1.1           SIGNOFF PASS: 28 checks passed; not applicable: lock
                                (no locked files beside the clone), frozen, rebuilt,
                                levels, faults, record (written with ``--record``)
sora_evr-eco1, release 1.2      SIGNOFF FAIL: 26 checks passed; failed: routing and
                                drc, the same 15 Metal2 spacing errors (M2.b); open:
                                frozen (Via4 and Metal5 of ten released nets); not
                                applicable: lock, rebuilt, levels, faults, record
==============================  =======================================================

The project's own checks ran on both databases in the same target. They
passed on both (trunk report, four-state simulation, scan flush through all
sixteen chains, TopMetal2 check, latency bench with 17 cycles worst, hand-off
views and their read-backs), except the ECO's trunk comparison, which found
the trunk figures moved by up to 6.7 ps against the ECO's 2 ps.

The misses of the ECO, each with its cause, are listed in section 3 and in
``signoff/pending``. Release 1.1 stays the signed-off release of the block.


2. Figures
==========

The figures below are those of run r21's sign-off runs, with extracted
parasitics and 5 % OCV, at the slow / typical / fast corners.

==============================  ==============================  ==============================
Figure                          Release 1.1                     Release 1.2
==============================  ==============================  ==============================
setup WNS, func                 +0.132 / +1.921 / +2.463 ns     +0.136 / +1.919 / +2.462 ns
hold WNS, func                  +0.239 / +0.187 / +0.087 ns     +0.239 / +0.187 / +0.087 ns
setup WNS, shift                +19.345 / +20.920 / +21.805 ns  +19.368 / +20.934 / +21.790 ns
hold WNS, shift                 +0.213 / +0.116 / +0.015 ns     +0.213 / +0.116 / +0.016 ns
slew, capacitance, fanout       no pin over                     no pin over
ev_clk insertion delay, func    2.710 / 1.812 / 1.299 ns        2.713 / 1.814 / 1.300 ns
ev_clk skew                     0.452 / 0.351 / 0.266 ns        0.453 / 0.352 / 0.267 ns
gate arrival spread             112 / 99 / 81 ps                112 / 99 / 81 ps
flops behind regional gates     93.6 %                          93.6 %
power on the workload           58.78 mW (estimate)             58.78 mW (estimate)
static IR drop, worst rail      0.31 % (3.76 mV)                0.31 % (3.76 mV)
cells                           61,034 synthesized,             61,311 synthesized,
                                67,446 placed                   67,529 placed
ECO changes                                                     116 cells added, 36 removed,
                                                                none moved or resized; 289
                                                                nets changed, no clock net
DRC, LVS                        0 markers, clean                15 markers (M2.b), clean
==============================  ==============================  ==============================


3. Open items
=============

The ECO's misses are listed below with their cause and the next step.

=======================================  ==========================================================
Miss                                     Cause and next step
=======================================  ==========================================================
frozen layers Via4 and Metal5            A released net whose pins change is routed again whole on
(10 nets)                                Metal2 to Metal4, and nine read-data bits and the scan_mode
                                         port net had Via4 and Metal5 in their released routes.
                                         Next: keep the released wire and route only a branch from
                                         the new pins onto it. The scan_mode net changes only
                                         because the cone copies two gates that the released
                                         netlist has (design review, row 23); stopping the cone at
                                         such gates takes it out.
routing rules, Metal2 spacing (15)       The held wires in the routing session had no minimum-area
                                         patches (DEF RECT, which the wire path iterator leaves
                                         out), so new routes came within spacing of them. Fixed in
                                         the committed stage, which reads the patches from the DEF;
                                         run r22 (development build) passed
                                         sign-off's routing and LVS. Its DRC run
                                         had not finished; the decks that had
                                         ended, the metal deck among them, found
                                         no marker.
trunk figures within 2 ps                Every trunk target is met, but the figures moved by up to 6.7 ps
                                         (2 ps allowed), about 3 ps uniformly at the slow corner. The
                                         scan_mode port net, routed again past the clock muxes, is the
                                         likely cause, not confirmed by a run. It goes with the fix of
                                         the frozen layers.
=======================================  ==========================================================


4. Views
========

``make views`` builds the hand-off views of the ECO's database (GDS, LEF,
Liberty at three corners, netlists, SPEF and SDC for both modes) into
``build/views`` and reads each back. Run r21 built and read back the views
of both databases (all read-backs passed on both).
