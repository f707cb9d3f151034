===============================================================================
Runs r16, r17 and r18: the closure
===============================================================================

Each run is ``make`` in a fresh clone of the repository, at 8 threads, with
the stages before the changed one copied from an earlier build whose input
files are equal in content (the stage checksums of the Makefile compare
them; the copies were checked the same way). No run of this record built
every stage from an empty build folder:

- r16: clone at commit 422efc4 (its repair stage would have run 2b15888);
  synthesis, floorplan and placement from r13's build (commit 3e0629c);
  built the clock tree, global and detailed route, then stopped in its
  repair stage (below).
- r17: clone at commit 17e2691; synthesis to placement from r13's build,
  the clock tree from r16's; built global and detailed route, the repair
  on the routed layout, fill and GDS. The clone was then brought to commit
  0f46499, which changes documents and the pending list only (no stage
  input), and ``make signoff`` ran there on that build until LVS failed
  (below).
- r18: r17's clone and build brought to commit 7f2f92d, whose one flow
  change is the hold margin of the repair on the routed layout; ``make
  signoff`` there ran that repair stage again, fill and GDS, then the whole
  sign-off run and the project's own checks.

Changes since r13
-----------------

All of them follow runs r13 and r15 (``runs/r15_hold_margin.rst``):

1. Hold margin 0.15 ns in the repairs after the tree and at global route,
   0.05 ns in the shift-mode session after the tree.
2. Setup margin 0.2 ns in the timing repair at global route.
3. The lookup's trunk branch may lose a padding stage while its gate stays
   within 0.18 ns of the channel gates on the estimate with the span term;
   one stage came off.
4. Branch balance below the gates: the branch of the lookup's crossbar
   registers beside channels 4 to 7 lost its inner buffer and then the one
   at its group. The log calls both "inner branch buffers", though the
   second is the one at the group::

     branch balance: round 1, ev_clk_branch_lookup_1_0_cell, 144 sinks, 3 buffers, +0.153 ns from the sinks beside the gate
     branch balance: round 2, ev_clk_branch_lookup_1_0_cell, 144 sinks, 2 buffers, +0.097 ns from the sinks beside the gate
     branch balance: 2 inner branch buffers removed

5. Each bare input port gets its buffer at global route (six in r17: five
   scan inputs and ``scan_mode``), through the resizer's ``insert_buffer``.
   Made straight in the database, the cells stopped design repair with
   EST-0104, which ended r17's first global route after 5 minutes; r17 was
   started again with the fix (17e2691).
6. The repair on the routed layout repairs only real misses: design repair
   only for a pin over a slew or capacitance limit or over the fanout
   limit without its antenna diodes, with strong buffers alone; setup under
   0 ns by sizing alone; hold under a margin by a delay cell in front of
   each endpoint pin (0.02 ns in r17, 0 ns from r18 on). With nothing to
   change it writes the layout back without routing.

r16
---

Global route::

  [INFO RSZ-0094] Found 3 endpoints with setup violations.      (-0.162 ns, repaired to +0.307 ns)
  [INFO RSZ-0046] Found 184 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 186 hold buffers.
  global route after the second design repair: worst slack max 0.278, worst slack min 0.150

Detailed route: 0 violations, 3,130,187 um of wire, 23 min 51 s. The repair
stage's extraction of the routed layout read setup +0.191 ns and hold
+0.045 ns in func mode. The trunk report on that routed layout passed at
every corner and mode: slow corner, func (shift), gate spread 0.106 ns,
insertion 2.710 (2.722) ns, skew 0.460 ns.

r16 was stopped in the func session of its repair stage. That session would
have added port buffers and hold cells and routed again, and r15's trial of
the same stage on its own layout had shown the detailed router rewriting 6
clock nets of the trunk near such changes, moving the far lookup branch by
0.2 ns (setup +0.229 to -0.020 ns on the crossbar registers). Changes 5 and
6 above were made for that, and r17 took r16's tree.

r17
---

Global route read as r16's (+0.278 ns, hold +0.150 ns). Detailed route: 0
violations, 3,130,661 um of wire, 29 min 33 s. The repair stage::

  eco func, routed, before repair: worst slack max 0.132, worst slack min 0.087
  eco: place23549/X over its fanout limit only with its 7 diodes
  eco: place25169/X over its fanout limit only with its 4 diodes
  eco: 0 pins over a slew, capacitance or diode-free fanout limit
  eco hold: 0 endpoints under 0.020 ns, 0 given a delay cell, 0 left
  eco: func, nothing to repair, no routing
  eco shift, routed, before repair: worst slack max 19.252, worst slack min 0.015
  eco hold: u_lookup/write_data[7]$_DFFE_PP_/D sg13g2_buf_1, hold 0.015 -> 0.050 ns, setup 36.660 -> 36.568 ns
  eco hold: u_lookup/write_data[21]$_DFFE_PP_/D sg13g2_buf_1, hold 0.017 -> 0.052 ns, setup 35.995 -> 35.900 ns

The shift session's two cells were routed again with 8 nets in all, 5 of
them clock nets of the trunk and its branches (``route_changes.txt``)::

  nets before 67834, after 67836
  nets routed again 8, of them clock nets 5
  clock net routed again: ev_clk_branch_always_on_2_0
  clock net routed again: ev_clk_branch_channel6_1_2
  clock net routed again: ev_clk_trunk_always_on_pad_r3
  clock net routed again: ev_clk_trunk_stem_4
  clock net routed again: ev_clk_trunk_tree_west_2

The stem and tree nets routed again moved the channel gates apart: at the
slow corner channels 2 and 3 arrive at 1.287 ns and channels 4 to 7 at 1.357
to 1.360 ns (r16's routed layout: 1.389 to 1.403 ns).

Trunk report on r17's final layout (``make trunk``, extracted):

===========================  =========  =========  =========
Figure, func (shift)          slow       typical    fast
===========================  =========  =========  =========
gate arrival spread (ns)      0.073      0.065      0.058
worst insertion delay (ns)    2.701      1.799      1.288
                              (2.721)    (1.808)    (1.296)
skew (ns)                     0.487      0.347      0.267
flops behind a gate           93.6 %     93.6 %     93.6 %
===========================  =========  =========  =========

Every target is met at every corner and mode. The latest sink at the slow
corner is ``u_lookup/write_data[18]`` (2.701 ns) and the earliest
``gen_channel[1]...loads_done[0]`` (2.214 ns). The lookup's mean arrival is
2.644 ns and the always-on branch's 2.429 ns.

A sign-off run of the timing checks alone (``signoff run --only
slack,electrical,clocks``) on the finished layout, before the whole run:
electrical and clocks passed; slack passed every item and failed only on
its pending row, which was then removed with the trunk row::

  figures: period_ns=7.142 setup_slack_ns=0.15224 hold_slack_ns=0.008954

r17's whole sign-off run (``make signoff``) was stopped after its LVS
check failed on three opens, all on clock nets that the repair stage's shift
session had routed again::

  FAIL  lvs          11 of 12 items passed, 722 s
        fail opens: 3 opens: ev_clk_branch_always_on_2_0 is in 2 pieces, the smallest with
        ev_clk_branch_always_on_2_1_cell/A (1422.96, 391.23), ev_clk_trunk_stem_4 is in 2 pieces,
        the smallest with ev_clk_trunk_tree_west_1_cell/A (1842.96, 466.83), ev_clk_trunk_tree_west_2
        is in 2 pieces, the smallest with ev_clk_trunk_tree_west_east_1_cell/A (1841.04, 478.17)

The detailed router had reported no violation, and the repair stage's own
check for nets without wires passed, since each of the three nets kept a
wire. Until then the run had passed lock, design, size, bench, coverage,
mutants, crossings, equiv, macros, clocks, constrained, exceptions, sdc,
gatesim, rtl and ir. The trunk report and the timing run above read this
layout, opens included; their figures are r17's and are replaced by r18's.

Both hold endpoints of the shift session lay above 0 ns before it, so the
repair stage now mends only negative hold (commit 7f2f92d), and on r17's
routed layout it then changes nothing and does not route.

r18
---

``make signoff`` in r17's clone at commit 7f2f92d ran the repair stage
again on r17's routed layout, then fill and GDS::

  eco func, routed, before repair: worst slack max 0.132, worst slack min 0.087
  eco: 0 pins over a slew, capacitance or diode-free fanout limit
  eco hold: 0 endpoints under 0.000 ns, 0 given a delay cell, 0 left
  eco: func, nothing to repair, no routing
  eco shift, routed, before repair: worst slack max 19.252, worst slack min 0.015
  eco: shift, nothing to repair, no routing
  nets before 67834, after 67834
  nets routed again 0, of them clock nets 0

The whole sign-off run::

  PASS  lvs          12 of 12 items passed, 735 s
  PASS  drc          3 of 3 items passed, 3782 s
  SIGNOFF PASS sora_evr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

WNS, ns (slow / typical / fast):

==============  ================================  ================================
Mode            Setup                             Hold
==============  ================================  ================================
func            +0.132 / +1.921 / +2.463          +0.239 / +0.187 / +0.087
shift           +19.345 / +20.920 / +21.805       +0.213 / +0.116 / +0.015
==============  ================================  ================================

The worst setup path is the register port's crossing from
``held_addr[0]`` into ``read_data[7]`` under its max-delay bound; the worst
of the ev_clk group is ``u_lookup/action_word[21]`` to ``push_time[183]``
(+0.287 ns), and the sequencer-time paths into the channels read +0.352 ns
(``runs/excerpts/r18_worst_setup.txt``). The worst hold is in shift mode at
the fast corner, from the register port's ``table_wdata[7]`` into the
lookup's ``write_data[7]`` (+0.015 ns), the endpoint that r17's repair
stage had mended. The repair stage's extraction read the same worst func
setup and the same worst hold of both modes as sign-off, to the
picosecond. No pin is over a slew, capacitance
or fanout limit. Power on the workload 58.78 mW, IR drop 0.31 % (3.76 mV)
on VSS and 0.29 % (3.52 mV) on VDD; 61,034 cells synthesized and 67,446
placed; DRC 0 markers; LVS clean.

The trunk report on r18's final layout (``runs/excerpts/r18_trunk.txt``)
passes at every corner and mode:

===========================  =========  =========  =========
Figure, func (shift)          slow       typical    fast
===========================  =========  =========  =========
gate arrival spread (ns)      0.112      0.099      0.081
worst insertion delay (ns)    2.710      1.812      1.299
                              (2.729)    (1.821)    (1.307)
skew (ns)                     0.452      0.351      0.266
flops behind a gate           93.6 %     93.6 %     93.6 %
===========================  =========  =========  =========

The lookup gate leads the channel gates by 0.098 to 0.112 ns at the slow
corner (1.302 against 1.400 to 1.414 ns), as planned. The latest sink is
the crossbar register ``u_lookup/push_time[166]`` (2.710 ns) and the
earliest the decoder's ``seq_time[2]`` (2.258 ns).

The project's own checks, run by ``make signoff`` after the sign-off run on
the same build, all passed, and the target ended without error::

  check_placed: passed
  check_floorplan: passed
  trunk report: PASS
  XSIM PASS
  SCAN FLUSH PASS                     (16 chains, 7,050 flops, 1503 shift cycles of 40 ns)
  TOPMETAL2 PASS: no shape
  0 of 4 runs failed                  (latency bench: 16, 16, 16 and 17 cycles)
  GDS PASS, LEF PASS, LIBERTY PASS, SDC PASS (func and shift)

The sign-off run wrote its figures to ``runs/signoff.csv``, which is
committed. ``runs/layout.png`` is r18's final layout.
