===============================================================================
Run r02: shared tie cells, core Metal5 straps, repair at placement
===============================================================================

The RTL of commit 9e8717c with a working copy of the queue engine and the top
of commit 5c644a4 (FIFO_DEPTH 5, 16 scan ports) was placed with the flow
changes of commit 817209a, on 8 threads, in a scratch build folder.

Synthesis gave 57,655 cells and 7,002 scan flops. Sharing tie cells between
up to eight neighbouring flops took 6,201 tiehi and 1,962 tielo cells down to
1,257 and 248. The core grid regained its Metal5 straps once Metal4 straps
were added under the TopMetal1 stripes; without them pdngen dropped the rail
vias for about 9 um on each side of every Metal5 strap and failed with
PDN-0179. Utilization was 52.9% at the floorplan and 55.1% after placement,
and the placement-stage global route showed no overflow (Metal2 27%, Metal3
43%, Metal4 1.6%, Metal5 9.7%).

ev_clk showed -2.009 ns, all of it on scan paths: the flow's free-scan view
timed scan_en for setup against ev_clk through a 4.9 ns enable tree, and the
scan ports of chains 14 and 15 had no constraints yet. Leaving out those
paths, the worst functional ev_clk path was +0.10 ns. The fix was in
func.sdc: the 16 scan ports are constrained, and the free-scan view keeps only
the hold check on scan_en.

Inclusive placement regions for the channels stalled global placement
(GPL-0302, overflow held at 1.24), and seeding each channel's cells in its
region before placement cost 25% of wirelength, so neither was kept.

The placed-design check (flow/check_placed.tcl) failed on this run, as it
should: the SDC did not yet constrain the scan ports of chains 14 and 15, and
the check stopped on four unconstrained endpoints (``scan_out[14]``,
``scan_out[15]`` and the first flops of those chains).
