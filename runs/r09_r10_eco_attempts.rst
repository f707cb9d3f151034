===============================================================================
Runs r09 and r10: two further ECO attempts, both set aside
===============================================================================

Both started from r07's routed database, as ``make eco`` does, on 8 threads.
Neither is the flow of the current commit: the ECO stage was taken back to
the scripts of commit c155683 (run r08), which gave the best whole result.

r09 (scripts of commit 367b2df)
-------------------------------

The func session sized up the driver of every pin over 85% of its slew or
capacitance limit, set as design-wide limits of 0.255 pF and 2.13 ns, and
repaired setup to a margin of 0.25 ns; routing was again from scratch::

  eco: electrical round 1, 121 drivers sized up or buffered
  eco: electrical round 2, 121 drivers sized up or buffered
  eco func, after repair, changed nets estimated: worst slack max 0.260

The design-wide limit is below the Liberty limit of larger cells, so the
second round found the same drivers again, and cells that had no larger
size (clock buffers of drive 16 among them) got an sg13g2_buf_4 after them,
inside clock nets. Sign-off on the result (the groups up to slack and
electrical had printed when the whole run was stopped; starting the next
ECO had deleted the layout files that its later checks read)::

  fail setup/func/slow_1p08V_125C: -0.61534 ns, u_decoder/seq_time[2]$_DFF_PN0_/Q
       to gen_channel[7].u_channel/u_queue_engine/next_time[23]$_DFF_P_/D; 23 of 14689 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.013631 ns; 17 endpoints
  fail hold/shift/fast_1p32V_m40C: -0.056973 ns; 19 endpoints
  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_reg_port/_1944_/A2 2.865 ns
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lookup/_6608_/Y 301.1 fF

The worst path's clock passed two of the inserted sg13g2_buf_4 cells, and
its data net from the decoder to channel 7 now ran over 0.33 pF on a
buffer of drive 4 that the new route had made longer.

r10 (r09 with the sizing mended, routing only the changed nets)
----------------------------------------------------------------

Only real violations were sized, and clock nets were left out::

  eco: electrical round 1, 10 drivers sized up or buffered
  eco: electrical round 2, 5 drivers sized up or buffered
  eco func, after repair, changed nets estimated: worst slack max 0.058
  eco route: 1588 nets to route
  eco route: guides of 65263 routed nets cleared

Global route then routed the 1,588 nets alone (2.00% of the resources in
demand), and track assignment took 10,602 wires. Detailed routing still
read the kept wires back with violations everywhere::

  Completing 30% with 114701 violations.

as in r08's first attempt, and was stopped.

Outcome
-------

With this router only routing from scratch works after a repair on the
routed database, and a new route moves the long lookup and sequencer-time
nets by up to 0.6 ns from one route to the next (r08: -0.200 ns on the
lookup; r09: -0.615 ns on the sequencer time). The remaining setup and
electrical misses therefore stay open, listed in ``signoff/pending``. What
would close them: a detailed route that keeps the unchanged wires, or
placement that keeps the lookup's logic beside the action-list SRAM's pins
so that its nets need no detour.
