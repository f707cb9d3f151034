===============================================================================
Run r04b: detailed routing, GDS and the first whole sign-off run
===============================================================================

The clock-tree database of r04 was globally and detail routed with the
settings of commits 16c29d0 and bbcbcdc, on 8 threads, then finished and
streamed to GDS. The first attempt at global route was stopped after its
stock metrics report had run for over 15 minutes without finishing; the
report is now skipped.

Routing
-------

Global route had no overflow. Detailed routing converged in its third
optimization pass::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 3306560 um.
  [INFO DRT-0198] Complete detail routing.

Antenna repair after detailed routing found one net and inserted one diode.
The GDS (6_final.gds) holds no TopMetal2 shape (make tm2check).

Sign-off
--------

``signoff run signoff/sora_evr.toml`` was run on that layout and RTL of commit
2af0eb8. It ended in SIGNOFF FAIL with 17 checks passed, after 44 minutes of
DRC. Its items are below.

============  =======  ============================================================
Check         Result   Cause or figure
============  =======  ============================================================
lock, design  pass
bench         pass     11 runs on the RTL
coverage      pass     lines 97.8%, branches 96.8%
mutants       pass     27 of 30, and 15 of 20 in control logic
size          pass
placement     pass
macros        pass
routing       pass     router's checker and trace: no violation, open or short
antenna       pass
lvs           pass     the SRAMs as the kit's black boxes
drc           pass     the kit's deck with the extra rules, no marker (density not
                       checked)
goals         pass     2.000 actions per cycle
corners, sdc  pass
constrained   pass
exceptions    pass
gatesim       error    the synthesized netlist passes; the final netlist could not
                       be read
rtl, equiv,   error    the final netlist could not be read: a trunk cell and its
structure,             output net had one name (``ev_clk_always_on`` and 192 more)
crossings,
power, ir
parasitics    fail     the same 193 nets had no parasitics
grid          fail     82 supply pins of dont_touch clock cells on no net, because
                       global_connect skips dont_touch cells
electrical    fail     the east gates' test enables at 4.4 ns slew (scan_en wire
                       unbuffered at a dont_touch pin); action-list SRAM DOUT at up
                       to 103.6 fF against 64 fF; SRAM DIN slew at the typical
                       corner
slack         fail     setup -1.622 ns slow (lookup ``action_word`` to
                       ``action_room``, 661 endpoints); hold -0.045 to -0.141 ns in
                       func mode (channel 7 pop count to the credit registers) and
                       -0.354 ns in shift mode (register-port data into the
                       lookup)
clocks        fail     port registers of ev_clk up to 0.532 ns from the mean (limit
                       0.5 ns)
record        error    no runs/signoff.csv, since no run has been recorded
============  =======  ============================================================

The trunk report on the routed database (flow/trunk_report.py, extracted
parasitics) gave a gate spread of 0.168 ns, an insertion delay of 3.735 ns
and a skew of 1.704 ns at the slow corner (2.505 and 1.212 ns typical), and
93.6% of the ev_clk flops behind the gates. The scan flush passed on all
sixteen chains of r04's clock-tree database (7,050 scan flops), and the
four-state simulation of the RTL passed.

Fixes
-----

The name clash, the open supply pins and the test-enable slew are fixed in
the clock-tree scripts (commits 5fa48c7 and c3d6397), and the leaf trees were
rebuilt to meet the insertion and skew targets (commit f9a9f19). Run r05
carries these. Still open: the action-list DOUT load, which needs its
capture registers beside the macro's pins, and hold repair in shift mode,
which the flow does not yet run.
