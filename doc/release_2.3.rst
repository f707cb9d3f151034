==========================
Sora-EVR Release 2.3
==========================

1. Release
==========

Release 2.3 places an antenna diode at every SRAM input and at every gate
that an SRAM output drives, checks the GDS against the kit's antenna rules
with each diode counted only from the layer that joins it, and adds a
testbench at the ports for a flag clear on an idle channel. The RTL and the
constraints are release 2.2's.

- The GDS of release 2.2 breaks the kit's antenna rule on nets into the
  SRAMs, which neither the router's check nor the kit's antenna deck shows
  (design review, row 40). After the second design repair at global route,
  each of 3,172 sinks (SRAM inputs, tied pins and clock pins included, and
  the gates on SRAM outputs) gets an sg13g2_antennanp of its own, 12.8 um
  from its pin on average and 26.0 um at most (specification, section
  9.6). Two sg13g2_buf_1 of the action-list byte mask, which drive eight
  A_BM pins each, reached the slew limit with their diodes and are sized
  to sg13g2_buf_2.
- Where the route joins tied SRAM inputs to each other below their diodes,
  the repair on the routed layout gives each of them a tie cell of its own
  (specification, section 9.6). ``flow/macro_pin_joins.py`` lists such
  inputs with an estimated ratio, and every listed tie net keeps only the
  input nearest its tie. On release 2.3's route it split 10 tie nets with
  50 new ties, among them the one net that the diodes had left.
- ``make antenna``, part of ``make signoff``, runs a copy of the kit's
  antenna deck, made at run time, in which a driver or diode counts only
  from the layer that joins it to the gate. Its test in ``make test`` has a
  gate with a diode joined only through Metal3, which the kit's deck passes
  and the check fails.
- ``tests/unit/run_flag_clear.sh`` clears the CONFLICT and the OVERFLOW flag
  of an idle channel each alone and checks FLAGS and ``reg_irq`` at the
  ports. It fails on a channel gate enable that opens for those clears only
  together, which passed every earlier test (design review, row 41).
  ``tests/check_flag_clear_mutant.sh`` runs it on the RTL and on that
  mutant in ``make test``.

Since release 2.2 the list of open items of the testbench holds only the
rows of the locked list and the project's own misses, and the need of
``reg_rst_n`` in section 8.2 of the specification is stated in ev_clk
cycles.

2. Results
==========

The strict antenna check was run on the final GDS of release 2.2's flow
(run r41, rebuilt at commit 48a5964), of the diodes alone (run r42) and of
release 2.3 (run r44). The sign-off figures are those of ``make record``
(runs r39, r42 and r45).

===============================  =================  =================  =================
Figure                           Release 2.2 (r41)  Diodes (r42)       Release 2.3 (r44)
===============================  =================  =================  =================
nets over 200, strict deck       9                  1                  0
worst ratio                      229.9 (Metal2)     231.0 (Metal2)     none reported
antenna diodes at the SRAMs      0                  3,170              3,170
tie cells added by the repair    0                  0                  50
setup, worst (sign-off record)   +0.100 ns          +0.068 ns          +0.069 ns
hold, worst (sign-off record)    +0.013 ns          +0.011 ns          +0.011 ns
workload power (estimate)        31.60 mW           31.61 mW           31.61 mW
cell area                        1.0574e6 um2       1.0744e6 um2       1.0748e6 um2
===============================  =================  =================  =================

The net that the diodes left was ``net317``, the tie-low net of the channel
1 queue SRAM's B_BIST_ADDR[2], [3], [6] and [7]. The router had joined
three of the pins to each other and to a Metal2 riser, which reached the
diodes and the tie cell only through Metal3.

3. Verdict
==========

Release 2.3 is not signed off yet. The release run, ``make signoff`` at
commit d7fb5fa in the working checkout (run r46), passed every project
check, the strict antenna check included, and 29 checks of the sign-off
run. The sign-off run ended SIGNOFF FAIL because its mutants check stopped
with its own launch error ("the bench did not start", "Text file busy")
before it ran any mutant. The mutants check alone, run again on the same
layout with its own output folder (run r47), passed 2 of 2. A complete
``make signoff`` that passes is still needed.

4. Rebuilding
=============

Release 2.3 is built by ``make signoff`` at commit d7fb5fa or
later. Release 2.2's layout is built at commit 48a5964.
