===============================================================================
Runs r44 to r47: ties of their own for joined SRAM inputs
===============================================================================

Cause
=====

After the SRAM diodes of run r42 one net still broke the antenna rule in
``make antenna``: ``net317``, the tie-low net of the channel 1 queue SRAM's
B_BIST_ADDR[2], [3], [6] and [7], at 231.0 on Metal2. Tie sharing at
placement had put the four pins on one tie cell, and the router joined
three of them on Metal2 to each other and to a riser that reached their
diodes and the tie only through Metal3. Each of these pins brings about
13 um2 of the SRAM's own Metal2 (ANTENNAPARTIALMETALAREA in the LEF), so
the joined piece held three pins' metal over one gate.

Fix
===

``flow/macro_pin_joins.py`` reads the routed database and, for each SRAM
input and each layer, joins the net's wires, vias and pins on that layer
and below. A piece that holds an SRAM input and another gate but no diode
or driver gets an estimated ratio from the pins' partial metal areas and
the piece's wire. On r42's final database it gives ``net317`` 230.7, where
the deck read 231.0, and lists 21 pins on 10 nets at 100 or more (the
other nine from 147 to 159). At the start of each repair session every
listed tie net keeps the SRAM input nearest its tie, and each other SRAM
input moves to a new tie cell with the nearest diode
(``flow/macro_ties.tcl``). A pin alone on its net can't be listed again.

Runs
====

- r44: the repair stage and the GDS at commit 917a413 on release 2.3's
  route (run r42's, whose inputs are unchanged), 8 threads. The func
  session split the 10 nets (50 ties). Both sessions list no SRAM input
  after their last routing. The detailed router found no violation, and
  the connectivity check again found four trunk clock nets in two pieces
  in each session and routed them again. ``make antenna`` passed with no
  item in 31 categories (``runs/excerpts/r44_antenna.txt``), in 1,621 s.
- r45: ``make record`` on r44's layout, with 28 checks passed and drc left
  out (``runs/excerpts/r45_record.txt``). It renewed ``runs/signoff.csv``.
- r46: ``make signoff`` at commit d7fb5fa in the working checkout, whose
  stages up to the route were built in run r42 from the same file content.
  Every project check passed: the placed checks, the trunk report (slow
  insertion 2.834 ns in func and 2.848 ns in shift, skew 0.467 ns) and its
  test, the test-enable check (142 and 1,572 gates), the lockstep tests,
  the four-state simulation, the scan flush, the TopMetal2 check, the
  antenna check (no item, 1,421 s), the latency bench (16 and 17 cycles)
  and the views. The sign-off run passed 29 checks, drc among them
  (6,697 s, beside the project checks and a CI run), and ended SIGNOFF
  FAIL on mutants, which stopped before any mutant ran
  (``runs/excerpts/r46_signoff.txt``)::

    ERROR mutants      0 of 1 items passed, 272 s
            error run: the bench did not start: prlimit: failed to execute
            .../mutants/bench0/test=reset_all,rx_phase=0.95,seed=9.sh: Text file busy

- r47: ``signoff run --only mutants`` on the same layout, own output
  folder: 2 of 2 items passed, with the known survivors
  (``runs/excerpts/r47_mutants.txt``).

The repair stage's log (``runs/excerpts/r44_repair.txt``)::

  worst slack max -0.145
  macro_pin_joins: 1221 nets checked, 21 pins listed on 10 nets
  macro_ties: 10 listed nets, 50 ties added, 0 nets with another driver left:
  eco: after routing, 0 SRAM inputs listed on 0 nets

=========================  ==============  ==============
Figure                     r42             r44 / r45
=========================  ==============  ==============
nets over 200 (strict)     1               0
worst ratio, strict deck   231.0           none reported
SRAM inputs listed         21 (10 nets)    0
setup, sign-off record     +0.068249 ns    +0.068598 ns
hold, sign-off record      +0.010543 ns    +0.010543 ns
workload power (estimate)  31.613 mW       31.613 mW
cell area                  1.0744e6 um2    1.07477e6 um2
wire length                3.42234e6 um    3.42333e6 um
trunk nets mended          4 and 4         4 and 4
=========================  ==============  ==============

Not checked
===========

No complete ``make signoff`` has passed on this layout, since r46's
mutants check did not run. The estimate is not the deck's figure, and only
the deck judges the GDS. Nets whose driver is not a tie are listed but not
split; none was listed in r42 or r44.
