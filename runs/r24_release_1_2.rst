===============================================================================
Run r24: release 1.1 from an empty build folder, and the first ECO on it
===============================================================================

Run r24 is one clone of the repository whose build folder was empty when it
began, at 8 threads. It built release 1.1 once, and then the ECO stage and
both sign-off runs at four later commits, since each of the first three
found a fault of the ECO stage or of the pending list that the next commit
mended. The parts are listed in the table below.

=====  ========  =====================================================================
Part   Commit    What ran, and what it found
=====  ========  =====================================================================
1      7a4b939   ``make finish``: release 1.1 from synthesis to GDS in 75 minutes. The
                 DEF of the final layout equals r18's byte for byte.
2      76f3da7   ``make signoff``: the ECO stage with kept released wires (run r23,
                 way 4), then both sign-off runs. Stopped once the ECO's parasitics
                 check had failed, because six branch nets had partial parasitics.
                 Each of those branches ended on a patch of its kept wire, 0.42 um
                 from the wire's end, which the wire's connectivity does not count.
3      ced7f6c   ``make signoff``: the ECO stage again, with ``join.py`` (11
                 connectors inside the nets' shapes). Parasitics passed. The frozen
                 check passed 13 of 14 items, and the 14th asked for the pending
                 row's removal, since nothing failed under it. Stopped.
4      013427f   ``make signoff`` with the pending list emptied, the ECO as in part 3.
                 The routing check found one Metal2 piece below the minimum area
                 (``read_data[2]``, a Via2 enclosure that the trimming had left
                 alone). Stopped.
5      a3d4267   ``make signoff``: the ECO stage again, with a stub kept for the
                 minimum area where the trimming leaves vias alone on a layer, then
                 both sign-off runs and every project script on both layouts.
=====  ========  =====================================================================

No later part rebuilt release 1.1. In the clone the sign-off command found
no locked files beside it, so its lock check reads N/A there.

The ECO in part 5
-----------------

The cone comparison found the 32 ``reg_rdata`` flops changed, as in r21. The
cone took three released gates as leaves (``u_clock_reset/_34_``,
``u_reg_port/_1229_`` and ``_2077_``), so 102 gates were copied; design
repair added 10 buffers, and the same 36 released cells were removed. Of the
73 released nets whose pins changed, 70 got a branch to their added pins and
3 only lost pins. The trimming cut 220 wire pieces and no shape from Via4 up,
and kept a stub for the minimum area on ``read_data[2]`` and
``read_data[19]``. The router's own lines, attempt by attempt::

    route: 182 nets to route, 0 of them released nets
    route: 70 branch ports given 2757 shapes of the trimmed wires
    [INFO DRT-0199]   Number of violations = 94.     (pass 0)
    [INFO DRT-0199]   Number of violations = 1.      (passes 11 to 19)
    route: 1 violations left by the detailed router, 9 held nets released
    route: 191 nets to route, 9 of them released nets
    [INFO DRT-0199]   Number of violations = 97.     (pass 0)
    [INFO DRT-0199]   Number of violations = 0.      (pass 9)
    [INFO ANT-0002] Found 1 net violations.
    [INFO DRT-0199]   Number of violations = 0.      (after one diode)

The one violation of attempt 1 was a Metal2 spacing error between the new
net ``eco1_net_78`` and the held ``u_reg_port/net25445``. The diode went on
``read_data[29]``'s branch. ``join.py`` joined 11 branches by connectors of
0.005 to 0.42 um. The route record::

    nets released 67834, after the ECO 67910
    nets routed again 82, added 112, removed 36
    special nets (supply grid) unchanged: yes
    clock nets among them: 0
    nets routed again that keep part of their released wiring: 82 of 82

The 82 are the 73 released nets whose pins changed and the 9 held nets
released in attempt 2. The ``scan_mode`` port net is not among them. Against
r21 (137 nets routed again whole, 73 held nets released), most of each
changed net's released wiring now stays (``read_data[8]``: 51 of 59 DEF
paths kept, 9 new; ``table_wr``: 20 of 21 kept, 20 new).

Sign-off in part 5
------------------

Both whole sign-off runs ended SIGNOFF PASS (``runs/excerpts/r24_signoff.txt``):

- sora_evr (release 1.1): 28 passed; not applicable: lock, frozen, rebuilt,
  levels, faults, record (its 15 figures written with ``--record``).
- sora_evr-eco1 (release 1.2): 29 passed, frozen among them (13 of 13 items,
  with the 36 removed gates allowed); not applicable: lock, rebuilt, levels,
  faults, record.

The DRC decks found no marker on either GDS, and LVS was clean on both.
Timing before and after the ECO, sign-off's WNS at the slow / typical /
fast corners:

=====================  ==============================  ==============================
Mode, check            Release 1.1                     Release 1.2 (ECO)
=====================  ==============================  ==============================
func, setup            +0.132 / +1.921 / +2.463 ns     +0.132 / +1.921 / +2.463 ns
func, hold             +0.239 / +0.187 / +0.087 ns     +0.239 / +0.187 / +0.087 ns
shift, setup           +19.345 / +20.920 / +21.805 ns  +19.257 / +20.869 / +21.775 ns
shift, hold            +0.213 / +0.116 / +0.015 ns     +0.213 / +0.116 / +0.017 ns
=====================  ==============================  ==============================

Sign-off counted 112 cells added (102 cone gates and 10 buffers; the
antenna diode is not counted among them), 36 removed, none resized or
moved, and 230 nets changed (112 added, 36 removed, 82 routed again). Cells
are 61,311 synthesized and 67,523 placed; power on the workload 58.78 mW
(typical corner, an estimate) and static IR drop 0.31 % (3.76 mV), as in
release 1.1.

The project's scripts passed on both layouts in the same target: the
placed check (release 1.1), the trunk reports, the four-state simulation,
the scan flush (16 chains, 7,050 flops), the TopMetal2 check, the latency
bench (17 cycles worst) and the hand-off views with their read-backs. The
ECO's trunk comparison passed: 222 figures compared, the largest difference
0.7 ps, against 6.7 ps in r21. The ECO's trunk at the slow / typical / fast
corners in func mode: insertion delay 2.710 / 1.812 / 1.299 ns, skew 0.451
/ 0.351 / 0.266 ns, gate arrival spread 112 / 99 / 81 ps, 93.6 % of the
ev_clk flops behind a regional gate.
