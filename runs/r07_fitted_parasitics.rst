===============================================================================
Runs r06 and r07: wire capacitance fitted to the extraction, repair after the
tree, shift-mode hold
===============================================================================

Diagnosis from r05
------------------

r05 read +0.007 ns of setup at global route and -0.663 ns after routing, with
recovery at -0.628 ns. The failing paths ran through a few long nets that
repair had left alone. Sign-off's report on r05, slow corner::

  place22735/X (sg13g2_buf_1)  cap 575.828  slew 3.6199  delay 2.5327
  u_lookup/action_word[25]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  cap 241.1337  slew 1.5161

The flow's own view of the routed r05 database, with the platform's wire
values, showed the same two nets over their limits (0.52 pF on place22735
and on the scan-enable buffer place24455, whose net runs 2.7 mm to the east
gates' test buffers). The nets had been made long after placement's repair:
the trunk step moves each gate's enable logic beside its gate. Repair at
global route did not see them, because the platform puts Metal5 at
0.086 fF/um and these nets run on Metal5. A least-squares fit of r05's
typical-corner extraction against the routed length on each layer (48,628
nets, ``flow/rc_fit.py``) gives:

========  ======================  ======================
Layer     platform (fF/um)        fitted to r05 (fF/um)
========  ======================  ======================
Metal2    0.169                   0.123
Metal3    0.183                   0.157
Metal4    0.166                   0.120
Metal5    0.086                   0.162
========  ======================  ======================

The total over all nets agrees within 2% either way; the long Metal5 nets
are where the platform's values fall short by half.

Changes (commit dfd6846)
------------------------

- ``flow/parasitics.tcl``, written by ``flow/rc_fit.py``: the fitted layer
  values, times 1.12 at the slow corner and 0.88 at the fast one, as the
  sign-off extraction scales them; via resistance per cut as sign-off's.
- Design repair after the tree (ahead of its timing repair) and again after
  the timing repair at global route, both with 15% slew and capacitance
  margins; a setup margin of 0.05 ns.
- Shift-mode hold repair in a session of its own with the shift constraints,
  after the tree (``flow/shift_hold.tcl``).
- Clock roots over a fanout of 8 split one level down; SRAM clock pins join
  only leaf nets with room.

r06: r05's placement, new tree and global route
------------------------------------------------

r06 took r05's placed database through the tree and global route with the
new scripts, on 4 threads, as a check of the scripts before the full run. It
was stopped in detailed routing once r07 had finished. Its lines::

  clock fanout: clkbuf_0_ev_clk_branch_lookup_2_2 drove 32, now 4 buffers
  clock fanout: clkbuf_0_rx_clk_root drove 32, now 4 buffers
  clock fanout: clkbuf_0_reg_clk_root drove 16, now 2 buffers
  shift mode before repair: worst slack min -0.357
  [INFO RSZ-0032] Inserted 165 hold buffers.
  shift mode after repair: worst slack min 0.050
  global route after the second design repair: worst slack max 0.116

r07: the full flow from synthesis
---------------------------------

r07 ran ``make finish`` from an empty build folder at commit dfd6846 on 8
threads (synthesis to GDS in 46 minutes), and then the whole sign-off run
(``signoff run signoff/sora_evr.toml``, 81 minutes, of which DRC 46).

- Floorplan: die 3,672.00 x 941.22 um, core 3,648.00 x 910.98 um, 53.1%
  utilization; placed setup met (the last repair pass ended at +0.056 ns).
- Tree: 708 hold buffers in func mode; 218 in shift mode (-0.364 ns before,
  +0.048 ns after); setup +0.183 ns after the tree.
- Global route: no overflow (23.89% of the resources), setup +0.061 ns,
  hold +0.051 ns, no slew, capacitance or fanout violation in the flow's view.
- Detailed route: no violation, 3,249,913 um of wire.

Sign-off verdict: SIGNOFF FAIL, 26 checks passed, among them drc (0
markers, the kit's deck with the extra rules), lvs, antenna, routing,
crossings, equiv, gatesim, rtl, power (59.05 mW), ir (0.33%, 3.95 mV),
grid and every trunk-related clock item. Failed: clocks, only because its
pending row had nothing left to excuse (the r05 clock-pin slew is gone).
Open: record (no runs/signoff.csv yet), and:

- slack: setup -0.576 ns at the slow corner, ``u_lookup/action_word[27]``
  to ``u_lookup/push_time[69]``, 180 endpoints, -34.4 ns in all; hold in
  shift mode -0.006 ns at the fast corner (one endpoint, register-port table
  data into the lookup). Recovery is met (+2.43 ns on the worst reset path).
- electrical: slew up to 3.05 ns on twelve pins (lookup table-read data to
  the register port), capacitance up to 321 fF on seven (lookup write data,
  the action-list SRAM DOUT at 68.8 fF), and nine scan inputs that meet
  their chains' first flops without a buffer.

============  ========  ========  ========
Mode          slow      typical   fast
============  ========  ========  ========
func setup    -0.576    +2.222    +2.576
func hold     +0.031    +0.060    +0.014
shift setup   +19.221   +20.796   +21.667
shift hold    +0.031    +0.049    -0.006
============  ========  ========  ========

Trunk report on the routed database (extracted), all targets met:

========  ===========  ===========  ===========  ========
Corner    Insertion    Skew (ns)    Gate spread  Gated
          (ns)                      (ns)         share
========  ===========  ===========  ===========  ========
slow      2.946        0.574        0.192        93.6%
typical   1.970        0.406        0.150        93.6%
fast      1.421        0.312        0.120        93.6%
========  ===========  ===========  ===========  ========

The scan flush passed through all sixteen chains (1,503 shift cycles), and
the GDS holds no TopMetal2 shape.

Why setup still missed
----------------------

The failing path at global route and after routing, from the flow's own
report on r07's global-route database and sign-off's on the routed one::

  global route  u_lookup/action_word[27]$_DFF_P_/Q  cap 0.183 pF  delay 1.104   slack +0.061
  routed        u_lookup/action_word[27]$_DFF_P_/Q  cap 259.69 fF delay 1.4403  slack -0.5762

The fitted values hold on long nets too (over r07's nets above 800 um, the
fit reads 7% low), so the difference is the route itself: the detailed
router took these nets around the action-list SRAM on longer paths than
global route had planned. No wire model at global route can see that, so the
last repair is made on the routed layout with its own extraction (r08).
