===============================================================================
Run r14: registers moved to their gates, a third attempt at the trunk skew
===============================================================================

r14 is a trial on r13's placed database, in a build folder of its own, on 4
to 6 threads, through the clock tree, global and detailed route and the
extraction of the repair stage. Its two script changes were not kept, and
the repository holds neither (they are described below).

Cause
-----

r13 met the gate spread (0.030 ns) and the insertion delay (2.945 ns) at
the slow corner, and missed the skew (0.700 ns against 0.6). Its latest
sinks are crossbar registers of the lookup that the placer drew beside
channels 4 to 7, 2 mm from the lookup gate, and its earliest are always-on
registers of the decoder: the always-on branch was balanced on the placement
estimate without the long-span term of the gates, so its sinks arrived
0.10 ns before the channels' as routed.

Changes tried
-------------

1. In the trunk script, every register of a gated region more than 600 um
   from its gate (channel k's sticky flags beside the register port, and the
   lookup's crossbar registers more than 300 um east of its box) was moved
   to the spine beside its gate before the sinks were grouped: 278
   registers.
2. In the repair after the tree, the always-on branch was padded to the
   channel sinks' mean arrival plus the long-span term.

Figures
-------

The trunk report after the tree, on the placement estimate, slow corner,
against r13 at the same stage:

=============================  =======  =======
Figure                         r13      r14
=============================  =======  =======
gate arrival spread (ns)       0.082    0.073
worst insertion delay (ns)     2.781    2.588
skew (ns)                      0.644    0.461
=============================  =======  =======

The moved registers' data wires cost the setup slack::

  r13 global route after the second design repair: worst slack max 0.349
  r14 global route after the second design repair: worst slack max -0.227, tns max -0.650
  r14 eco func, routed, before repair: worst slack max -1.064, tns max -30.748, worst slack min -0.095

On the routed layout, extracted, the trunk report passed at every corner and
mode. Slow corner, against r13's final layout:

=============================  =======  =======
Figure                         r13      r14
=============================  =======  =======
gate arrival spread (ns)       0.030    0.160
worst insertion delay (ns)     2.945    2.785
skew (ns)                      0.700    0.528
=============================  =======  =======

r14's latest sink is an always-on credit register beside channel 6
(``u_credit/gen_channel[6].pop_arrived[0]``) and its earliest the same
decoder register as in r13. The gate spread grew because the lookup's gate
now balances a tree that holds the moved crossbar registers.

Outcome
-------

Moving the far registers to their gates closes the skew on the estimate but
loses 1.25 ns of setup on the routed layout (-1.064 against +0.187 ns), more
than a repair can recover, so the change was not kept. The skew of r13 stays
open in ``signoff/pending`` under the trunk report. A register that is kept
beside its far loads needs a clock from a gate near it, which the RTL of the
freeze does not have (one gate for each region).
