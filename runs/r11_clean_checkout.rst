===============================================================================
Run r11: the whole flow from a clean checkout, and the whole sign-off run
===============================================================================

r11 is ``make signoff`` in a fresh clone with an empty build folder, on 8
threads: synthesis to GDS with the ECO stage of commit c155683 (the flow
files of commit 787a1cb are the same), 1 h 24 min beside other runs. The clone's own sign-off
run was stopped after its first checks, and ``make signoff`` was run again
from the working checkout over the same build folder, which rebuilt nothing
(every stage's inputs were unchanged) and ran the whole sign-off run with
``--record`` and then the project's own checks.

The flow repeats exactly at a fixed thread count: r11's ECO stage printed the
same repairs and the same detailed-route violation counts, pass by pass, as
r08 (28, 0; antenna 14 nets; 266, 33, 10, 0; ...), and sign-off read the same
slack and electrical figures.

Sign-off
--------

Verdict::

  SIGNOFF FAIL sora_evr (not signed off): 27 passed; failed: record; open: slack, electrical

The record check failed only on its pending row::

  fail pending/*: nothing fails under the pending row sora_evr:record: remove the row
  note: 15 figures were written to runs/signoff.csv, not compared

The row was taken out of ``signoff/pending`` while the run was going, since
the run was to write the record file, but the run had read the file at its
start. 27 checks passed, among them drc (the kit's deck with the extra
rules, 0 markers, 53 minutes), lvs, antenna, routing (0 violations),
crossings, equiv, rtl, gatesim, structure, grid, parasitics, clocks, sdc,
constrained, exceptions, power (59.11 mW on the workload, 26.99 mW of it
clock power) and ir (0.33%, 3.99 mV). Cell area 1,021,758 um2 and macro
area 891,441 um2 in a core of 3,648.00 x 910.98 um (57.6%), 3,255,386 um of
wire.

======================  ========  =========  ========
WNS (ns)                slow      typical    fast
======================  ========  =========  ========
func setup              -0.200    +1.764     +2.309 
func hold               +0.090    +0.088     +0.032 
shift setup             +19.279   +20.834    +21.691
shift hold              +0.090    +0.088     +0.020 
======================  ========  =========  ========

The misses::

  fail setup/func/slow_1p08V_125C: -0.20043 ns (at least 0), u_lookup/action_word[23]$_DFF_P_/Q
       to u_lookup/push_time[69]$_DFF_P_/D; 11 of 14689 endpoints miss, by 0.6582 ns in all
  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_reg_port/_1716_/A1 3.244 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_lookup/host_addr[2]$_DFFE_PP_/Q 343.6 fF (at most 300)
  fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_lookup/host_addr[2]$_DFFE_PP_/Q 308.7 fF (at most 300)

and the same slew and capacitance items in shift mode. All of them lie on
the lookup's nets to and from the action-list SRAM: the layout picture
(``runs/layout.png``) shows the lookup's cells on both sides of that SRAM,
so that the detailed router takes these nets around it.

The project's own checks
------------------------

- Trunk report on the routed database: **failed** at the slow corner, where
  the gate arrival spread is 0.224 ns (target 0.2), the skew 0.629 ns (0.6)
  and, in shift mode, the worst insertion delay 3.008 ns (3.0); the typical
  and fast corners meet every target, and 93.6% of the ev_clk flops are
  behind a regional gate. The lookup gate arrives 0.22 ns ahead of the
  channel gates. r07, before the ECO, met every target (spread 0.192 ns,
  skew 0.574 ns, insertion 2.946 ns): the ECO routes the trunk again from
  scratch with everything else, and the new route of the lookup branch
  moved it. Excerpt: ``runs/excerpts/r11_trunk.txt``.
- Scan flush through all sixteen chains (7,050 flops): passed.
- Four-state simulation of the RTL: passed, no control output unknown after
  reset.
- TopMetal2 check of the GDS: passed, no shape.
- Placement utilization and floorplan checks: passed.
