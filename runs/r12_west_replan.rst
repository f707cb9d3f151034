===============================================================================
Run r12: first placement and global route of the replanned west region
===============================================================================

r12 is a trial of the replanned west region on the netlist of the RTL freeze
(commit 2af0eb8), in a build folder of its own, on 8 threads, through
placement, the clock tree and global route. It was stopped in global route.
The scripts were those of commits f85ed9a and 70d387d, and each step below
changed them before the next try. Its placed database passed the placed
check in its last form, and the figures below come from its logs and from
queries on its databases.

Lookup region
-------------

An inclusive placement region for the lookup stopped global placement at
once. The placer charged every fixed cell of the core to the region::

  [INFO GPL-0015] Region area:                350991.186 um^2
  [INFO GPL-0017] Fixed instances area:       1003689.792 um^2
  [INFO GPL-0019] Utilization:                   -14.299 %
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

A box 5 um smaller on every side gave the same fixed area. The region was
dropped, and the lookup cells outside the box were brought inside after
global placement instead (row 18 of the design review). Placed freely, 3,020
of the lookup's 5,594 cells (ties included) lay outside the box, 1,300 of
them east of it along the spine and 472 near channels 4 to 7. Brought to
the nearest edge, 1,731 were outside again after legalization, and spread
over a band at 50 % density, 468; at 30 %, 100 cells up to 51 um east of
the box. The rows north of the action-list SRAM, without a blockage, had
taken 1,118 channel 0 cells and 474 elastic buffer cells.

Global route
------------

With every lookup cell in the box, the box held 213,773 um2 of cells in
331,693 um2 (64 %): 86,095 um2 of the lookup, 46,913 of the event FIFO,
18,982 of the register port and the front end. Global route with the layer
reserve of 0.65 on Metal2 and 0.5 on Metal3 did not converge::

  congestion-5.rpt   2,593 gcells over, total overflow 6,316
  congestion-10.rpt  2,279 gcells over, total overflow 5,545
  congestion-15.rpt  2,709 gcells over, total overflow 5,944

Every hot spot lay in the lookup box (x 300 to 700 um, y 300 to 700 um),
with 22 to 24 tracks of capacity per gcell and 23 to 28 in demand. The run
was stopped at the 18th extra iteration.

Clock tree
----------

The lookup's sinks formed one group of 1,408 (r11: 1,132, 144 and 132), so
its leaf tree spans the box alone. With the trunk pitch of 550 um the channel
gates stayed at depth 8, and the balancing rounds held the lookup gate
0.110 ns later than the channel gates on the placement estimate, for its
five long spans fewer::

  ev_clk trunk: round 5, lookup branch -0.047 ns from the channel gates, 0.110 ns of spans to make up

Every padding stage that the rounds report stands in the database.

Outcome
-------

The lookup's cells east of the box now stay where the placer puts them, and
the reserve is 0.55 on Metal2 and 0.4 on Metal3 (commit d9dcca6). Run r13
builds that from a clean checkout, with the RTL change of row 21 of the
design review.
