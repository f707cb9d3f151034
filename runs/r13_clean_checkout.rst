===============================================================================
Run r13: the replanned block from a clean checkout, and its sign-off run
===============================================================================

r13 is ``make signoff`` in a fresh clone beside the working checkout, with an
empty build folder, on 8 threads. It was started at commit d9dcca6 and
resumed twice in the same clone after a fix, each time at the stage whose
inputs the fix changed: from the clock tree at commit 8394f23 (the lookup's
tree, below) and from the repair on the routed layout at commit 3e0629c (a
net that the router left without a wire). Every stage before the resumed one
was built from files equal to those of the final commit. The RTL is that of
commit 9822e2f, the freeze with the change of row 21 of the design review.

Placement
---------

Global placement left 342 of the lookup's 5,591 cells on the far side of a
table SRAM or west of the lookup box, and they were brought inside it::

  lookup region: 5591 cells, 342 brought in, box 12.00 153.90 738.68 610.35 um

The placed check passed (outline, macro sides, lookup box, pin order, keep-
outs, chains).

Clock tree
----------

The lookup's first sink group of 1,156 was halved onto a second driver, and
no padding stage came off the lookup branch::

  ev_clk trunk: lookup first group halved, 578 sinks on a second driver
  ev_clk trunk: round 5, lookup branch -0.063 ns from the channel gates, 0.132 ns of spans to make up
  lookup branch: round 1, channel sinks 2.557 ns, lookup sinks 2.846 ns, gate -0.061 ns with 0.132 ns of spans

Halving did not shorten the lookup's tree: its two halves arrived with the
channel 0 tree (3.126 and 3.073 ns mean on the estimate with the source
latency, against 3.124 ns), and the late lookup sinks are the two branches
to the crossbar registers near channels 4 to 7 (144 and 108 sinks, 3.597
and 3.195 ns mean).

Global route
------------

With 0.55 on Metal2 and 0.4 on Metal3 global route converged after three
extra iterations::

  Metal2          282293        131735           46.67%             0 /  0 /  0
  Metal3          484520        194318           40.11%             0 /  0 /  0
  Total          2010711        428882           21.33%             0 /  0 /  0

  global route after the second design repair:
  worst slack max 0.349
  worst slack min 0.050

The wire capacitance of the 138 nets that missed in r11 (``action_word``,
``host_addr``, ``write_data`` and ``table_rdata``), global route against the
extraction of the routed layout (``flow/net_caps.tcl``,
``flow/compare_caps.py``), slow corner:

===================================  ========================  ========================
Figure                               r11                       r13
===================================  ========================  ========================
sum of the 138 nets, global route    11.175 pF                 3.994 pF
sum of the 138 nets, extracted       12.958 pF (+16.0 %)       3.872 pF (-3.1 %)
median difference of a net           +6.1 %                    -1.5 %
nets of 0.05 pF or more              78, 27 within 10 %,       25, 13 within 10 %,
                                     largest 50.9 %            largest 41.0 %
===================================  ========================  ========================

The nets are a third as long as in r11, and their sum agrees within 3.1 %.
Single nets still differ by up to 41 % (66 % on a net of 0.017 pF), so the
agreement within about 10 % holds for the sum, not for every net.

Routed layout and repair
------------------------

The detailed route and the extraction of the repair stage read, before any
repair on the routed layout::

  eco func, routed, before repair:
  worst slack max 0.187
  worst slack min -0.070

so setup was met from the routed stage on (r11: -0.576 ns before the
repair). The func session of the repair buffered nine input ports, changed
51 cells and destroyed the wires of 42 nets; the detailed router then routed
them with 264, 36, 28 and 0 violations in its first passes and the antenna
repair added 3 diodes. The shift session added 6 hold buffers.

Its first attempt stopped with a clock net of the trunk without a wire. The
router had rewritten it near a change, reported no violation and left it
open::

  Error: eco.tcl, 274 eco: 1 nets without wires: ev_clk_branch_channel4_1_1

The stage now hands such a net to global route again and routes it once
more (commit 3e0629c), which closed it in one round.

Trunk report after the func session, extracted, slow corner::

  gate arrival spread                 0.030 ns  target <= 0.2    met
  insertion delay, worst              2.947 ns  target <= 3.0    met
  skew                                0.703 ns  target <= 0.6    MISSED

The latest sink is a crossbar register on the lookup's branch near channel
6 (``u_lookup/push_time[153]``) and the earliest an always-on register of
the decoder (``u_decoder/seq_time[2]``, 2.245 ns). The always-on branch was
balanced on the placement estimate without the long-span term, and its sinks
arrived 0.10 ns before the channels' as routed (2.424 against 2.52 ns on
average).

Repair on the routed layout
---------------------------

The repair changed 72 routed nets of 67,166 and added 57 (the nets routed
again, from ``reports/.../eco/route_changes.txt``)::

  nets before 67166, after 67223
  nets routed again 72, of them clock nets 6
  nets added 57, removed 0

The six clock nets are branch nets of the trunk (``ev_clk_branch_*``) and one
tree net (``ev_clk_trunk_tree_west_1``), which the detailed router rewrote
near a change. The trunk report below is read on the final layout, after
them.

The repair also did harm. Its resizer had no parasitics of its own with the
extraction read in, and said so::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0046] Found 42 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 39 hold buffers.

On wire-load models it put a 1 ns delay cell (``hold27350``,
sg13g2_dlygate4sd3_1) at the driver of ``seq_time[10]``, the sequencer time
bus to every channel, and repair_design a drive-1 fanout buffer
(``fanout27660``) on 0.296 pF of it. Sign-off read -0.854 ns there
(``runs/excerpts/r13_worst_setup.txt``), where the routed layout had +0.187
ns before the repair. The same blindness stood behind r08's and r09's
repairs.

A repair on global-route parasitics was tried on r13's routed layout in a
build folder of its own: ``estimate_parasitics -global_routing`` after
``global_route -start_incremental``. They read the layout at +0.342 ns of
setup and +0.025 ns of hold, against +0.187 and -0.070 ns extracted, and the
first resizer command then stopped, also after a second estimate::

  [ERROR EST-0104] inconsistent parasitics state

A repair on placement parasitics, with the margins raised by 0.15 ns for
setup and 0.10 ns for hold, got through the func session (538 hold buffers,
580 nets routed again, 1,309 and then 0 violations), but the detailed route
of the shift session stopped on a branch net of the trunk that it had
rewritten::

  [ERROR DRT-0206] checkConnectivity error.

so the repair stage stayed as r13 ran it, and neither variant was checked by
sign-off. A hold margin raised by 0.10 ns
in the clock-tree and global-route repairs, where the resizer has its own
parasitics, would leave the repair on the routed layout no hold to mend; no
run tested it.

Sign-off
--------

Verdict::

  SIGNOFF FAIL sora_evr (not signed off): 27 passed; failed: electrical; open: slack;
  not applicable: frozen, rebuilt, levels, faults, record

Every electrical item passed, and the check failed on its pending row alone::

  fail pending/*: nothing fails under the pending row sora_evr:electrical: remove the row

The row is removed. The open item::

  fail setup/func/slow_1p08V_125C: -0.85388 ns (at least 0), u_decoder/seq_time[10]$_DFF_PN0_/Q
       to gen_channel[5].u_channel/u_queue_engine/next_time[23]$_DFF_P_/D; 21 of 14688 endpoints
       miss, by 7.569 ns in all

DRC (the kit's deck with the extra rules) found 0 markers in 3,266 s, LVS
passed 12 of 12 items, and antenna, routing, equivalence, the RTL and
final-netlist simulations, crossings, clocks, power (58.74 mW on the
workload) and IR drop (0.31 %, 3.74 mV) passed. The run wrote
``runs/signoff.csv``.

======================  ========  =========  ========
WNS (ns)                slow      typical    fast
======================  ========  =========  ========
func setup              -0.854    +1.924     +2.424
func hold               +0.102    +0.114     +0.050
shift setup             +19.246   +20.883    +21.790
shift hold              +0.101    +0.114     +0.050
======================  ========  =========  ========

Against r11: the lookup's setup miss, slew and capacitance misses are gone,
and hold in shift mode keeps the repair's margin of 0.05 ns at the fast
corner (r11: +0.020 ns). The project's own checks, run in the same clone,
pass except the trunk report (skew 0.700 ns at the slow corner,
``runs/excerpts/r13_trunk.txt``).
