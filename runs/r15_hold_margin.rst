===============================================================================
Run r15: hold margin before routing, lookup gate one stage earlier, and the
repair on the routed layout read apart
===============================================================================

r15 is a trial on r13's placed database (synthesis, floorplan and placement
built from files equal to those of commit 422efc4), in a build folder of its
own, at 8 threads, through the clock tree, global and detailed route and the
func session of the repair on the routed layout. It was stopped in the shift
session of that repair, because its func session had split a net with a
delay cell (below). Beside it, two trials of the repair stage ran on r13's
routed layout, at 4 threads.

What r13's repair did
---------------------

r13's routed layout read +0.187 ns of setup and -0.083 ns of hold (42
endpoints under the 0.05 ns margin, -0.139 ns in all) in the func session of
the repair. Its sign-off setup of -0.854 ns came from two cells on one path
from ``u_decoder/seq_time[10]`` into channel 5, read in the databases of r13:

- ``hold27350``, a 1 ns ``sg13g2_dlygate4sd3_1`` between the flop and the
  buffer that fans the bus out to the channels, was already in the routed
  database. The hold repair at global route put it there, on the estimate,
  for a scan-data pin on the same net.
- ``fanout27660``, a drive-1 buffer, was added by the design repair of the
  repair stage, for a fanout "violation" of 9 that counted three antenna
  diodes of the detailed router. It drove 0.27 pF as extracted. Sign-off
  leaves antenna diodes out of fanout ('signoff help timing': "IHP: 8, on
  clocks too; antenna diodes aside"), and the resizer, with the extraction
  read in, timed its new nets on wire-load models (EST-0027), that is with
  no wire at all.

The first trial of a new repair stage on r13's routed layout barred the
drive-1, -2 and -4 buffers from the design repair. The resizer then took a
``sg13g2_dlygate4sd3_1`` as the fanout buffer, and an extraction of the
result read -1.199 ns (the repair stage's extraction session run on the
result, then a timing session with the func constraints and both corners). The trial's hold repair, a delay cell in front
of each endpoint pin under the margin, mended all 42 endpoints (25 drive-1
buffers, 9, 7 and 1 delay cells of the three sizes) with the setup slack of
each pin kept above 0.3 ns.

Changes of r15
--------------

1. Hold margin 0.15 ns in the repairs after the tree and at global route
   (0.05 ns before), so that the routed layout has little hold to mend.
2. The lookup's trunk branch may lose a padding stage while its gate stays
   within 0.18 ns of the channel gates on the estimate with the long-span
   term (0.10 ns before). In r13 the estimate read -0.061 ns and the routed
   gate +0.030 ns, so no stage came off.
3. Branch balance below the gates: a branch whose sinks arrive more than
   0.6 of a stage after those beside its gate loses an inner buffer.

The tool's lines::

  lookup branch: round 1, channel sinks 2.557 ns, lookup sinks 2.846 ns, gate -0.061 ns with 0.132 ns of spans
  lookup branch: round 2, channel sinks 2.557 ns, lookup sinks 2.744 ns, gate -0.163 ns with 0.132 ns of spans
  branch balance: round 1, ev_clk_branch_lookup_1_0_cell, 144 sinks, 3 buffers, +0.153 ns from the sinks beside the gate
  branch balance: round 2, ev_clk_branch_lookup_1_0_cell, 144 sinks, 2 buffers, +0.097 ns from the sinks beside the gate
  [INFO RSZ-0046] Found 1663 endpoints with hold violations.     (tree, func)
  [INFO RSZ-0032] Inserted 746 hold buffers.
  [INFO RSZ-0046] Found 124 endpoints with hold violations.      (tree, shift)
  [INFO RSZ-0032] Inserted 159 hold buffers.
  [INFO RSZ-0046] Found 160 endpoints with hold violations.      (global route)
  [INFO RSZ-0032] Inserted 160 hold buffers.
  global route after the second design repair: worst slack max 0.116, worst slack min 0.150
  eco func, routed, before repair: worst slack max -0.202, tns max -0.202, worst slack min 0.048

Figures of the routed layout
----------------------------

Hold was +0.048 ns at worst in func mode as extracted (r13: -0.083 ns), and
only 3 endpoints lay under 0.05 ns. Setup, slow corner, extracted by the
repair stage, before any repair on the routed layout::

  -0.202  u_reg_port/read_data[7]  from u_reg_port/held_addr[1]   (crossing into ev_clk, max-delay bound)
  +0.062  gen_channel[5]...next_time[23]  from u_decoder/seq_time[4]
  +0.229  u_lookup/push_time[157]  from u_lookup/action_word[21]

The -0.202 ns path starts through ``hold28138``, a 1.055 ns delay cell that
the shift-mode hold repair placed on ``held_addr[1]`` at the 0.15 ns margin
(it is in ``4_cts.odb`` and not in ``4_1_cts.odb``). r13, repaired to 0.05 ns
in that session, read this path at +0.229 ns.

The trunk report on r15's routed layout (``make trunk`` on
``5_route.odb``, extracted) passed at every corner and mode:

===========================  =========  =========  =========
Figure, func (shift)          slow       typical    fast
===========================  =========  =========  =========
gate arrival spread (ns)      0.110      0.098      0.081
worst insertion delay (ns)    2.824      1.889      1.353
                              (2.836)    (1.893)    (1.358)
skew (ns)                     0.570      0.430      0.324
===========================  =========  =========  =========

The lookup gate arrived at 1.300 ns against 1.402 to 1.410 ns for the
channel gates (slow, func). The latest sinks were still the crossbar
registers beside channels 4 to 7 (2.80 to 2.82 ns, against 2.62 to 2.67 ns
for the rest of the lookup), and the earliest the decoder's
``seq_time[2]`` (2.254 ns).

Outcome
-------

The hold margin before routing works: the routed layout needs almost no
hold repair. The skew is met, with 30 ps to spare at the slow corner. For
the next run (r16):

- the shift-mode hold repair keeps 0.05 ns, as in r13;
- the timing repair at global route keeps 0.2 ns of setup (0.05 ns before),
  since the routed layout reads long nets heavier than global route;
- a far branch with two buffers left loses the one at its group too, so
  that the crossbar registers' branch sheds its last extra stage;
- the repair on the routed layout runs design repair only when a pin is over
  a slew or capacitance limit or over the fanout limit without its diodes,
  with strong buffers alone, repairs setup by sizing only, and mends hold
  with a delay cell in front of each endpoint pin.
