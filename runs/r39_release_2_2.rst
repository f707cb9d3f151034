===============================================================================
Run r39: release 2.2
===============================================================================

Release 2.2 changes documents and one print of the channel testbench; no
design input changed since commit 113303c (release 2.1). Run r39 builds and
signs off its commit all the same.

``make signoff`` in a fresh clone at commit f9f40b3, empty build folder, the
locked files beside it, 8 threads, uninterrupted, 2 h 45 min in all (GDS
written after 1 h 30 min; drc 4,492 s of the sign-off run):

- SIGNOFF PASS for ``sora_evr``, 30 passed; not applicable: frozen, rebuilt,
  levels, faults (``runs/excerpts/r39_signoff.txt``). Its check lines and
  figures equal run r38's but for the order in which the checks ended and
  their times: setup +0.100 ns, hold +0.013 ns, workload power 31.60 mW,
  record 17 of 17. ``make signoff`` ended with exit 0, so every project
  check beside it passed.
- The final database (``6_final.odb``) and the routed database of the
  repair stage are byte-identical to run r38's. The GDS differs from r38's
  only in the date fields of its 390 library and structure records (a
  record-by-record comparison, 98,432,192 bytes each).
- The trunk report equals run r37's (``runs/excerpts/r37_trunk.txt``) line
  for line.

``.ci/run`` passed in another fresh clone at the same commit with an empty
HOME (ci: 3 passed, 0 failed), at the same time as r39 on other cores.

The channel testbench (``tests/unit/run_channel.sh``) was run on this
commit's files in the working checkout before the commit, at FIFO depths 5,
4, 8 and 16: PASS at each, and
the six inserts that it checks printed 26, 39, 42, 45, 86 and 108 cycles
from the examination to the write for 9, 22, 25, 28, 69 and 91 entries
moved, the same at every depth.

The repair stage's connectivity check found three clock nets of the trunk in
two pieces in each session and routed them again, as in runs r31 and r33 to
r38: ev_clk_branch_channel6_1_2, ev_clk_trunk_tree_west_2 and
ev_clk_trunk_stem_3 (func), ev_clk_branch_channel7_1_0,
ev_clk_branch_channel6_1_2 and ev_clk_trunk_tree_west_2 (shift); 0 open
after the second routing in both.
