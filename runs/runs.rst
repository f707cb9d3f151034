===============================================================================
Runs
===============================================================================

Each run that decided something has a record beside this table. Slack is read
at the slow corner with the func constraints, hold at the fast corner.

=====  ==========  ========  ==========  ========  ==========  =====  ============  ==================
Run    Stage       WNS (ns)  TNS (ns)    Hold      Overflow    DRC    Area (um2)    Record
=====  ==========  ========  ==========  ========  ==========  =====  ============  ==================
r01    placement   -1.243    -784.2      n/r       n/r         n/r    2,051,419     r01_first_placement
r02    placement   -2.009    -3,854.6    n/r       0           n/r    n/r           r02_ties_and_grid
r03    placement   +0.16     0           -0.24     n/r         n/r    1,819,123     r03_placement_met
r04    global rt   -0.004    -0.004      +0.050    0           n/r    1,902,544     r04_clock_tree
r04b   routed      -1.622    n/r         -0.141    0           0      n/r           r04b_route_and_signoff
r05    global rt   +0.007    0           +0.052    0           n/r    n/r           r05_leaf_trees
r05    routed      -0.663    -3.993      -0.263    0           n/r    n/r           r05_leaf_trees
r06    global rt   +0.116    0           +0.050    0           n/r    n/r           r07_fitted_parasitics
r07    global rt   +0.061    0           +0.051    0           n/r    n/r           r07_fitted_parasitics
r07    routed      -0.576    -34.4       -0.006    0           0      1,911,837     r07_fitted_parasitics
r08    routed      -0.200    -0.658      met       0           n/r    n/r           r08_eco
r09    routed      -0.615    -6.979      -0.057    0           n/r    n/r           r09_r10_eco_attempts
r10    stopped     n/r       n/r         n/r       n/r         n/r    n/r           r09_r10_eco_attempts
r11    routed      -0.200    -0.658      +0.020    0           0      1,913,198     r11_clean_checkout
r12    global rt   n/r       n/r         n/r       5,944       n/r    n/r           r12_west_replan
r13    global rt   +0.349    0           +0.050    0           n/r    n/r           r13_clean_checkout
r13    routed      -0.854    -7.569      +0.050    0           0      1,915,002     r13_clean_checkout
r14    global rt   -0.227    -0.650      +0.047    0           n/r    n/r           r14_far_registers
r14    routed      -1.064    -30.748     -0.095    0           n/r    n/r           r14_far_registers
r15    global rt   +0.116    0           +0.150    0           n/r    n/r           r15_hold_margin
r15    routed      -0.202    -0.202      +0.048    0           n/r    1,925,404     r15_hold_margin
r16    global rt   +0.278    0           +0.150    0           n/r    n/r           r16_r17_closure
r16    routed      +0.191    0           +0.045    0           n/r    1,924,848     r16_r17_closure
r17    global rt   +0.278    0           +0.150    0           n/r    n/r           r16_r17_closure
r17    routed      +0.152    0           +0.009    0           n/r    n/r           r16_r17_closure
r18    routed      +0.132    0           +0.015    0           0      1,924,952     r16_r17_closure
r19    routed      +0.132    0           +0.015    0           0      n/r           r19_release_1_1_empty_folder
r20    ECO routed  n/r       n/r         n/r       0           n/r    n/r           r20_eco1_routing
r21    routed      +0.132    0           +0.015    0           0      1,924,952     r21_release_1_2
r21    ECO routed  +0.136    0           +0.016    0           15     1,925,222     r21_release_1_2
r22    ECO routed  +0.131    0           +0.016    0           n/r    n/r           r21_release_1_2
r23    ECO routed  n/r       n/r         n/r       0           n/r    n/r           r23_eco1_branch_trials
r24    routed      +0.132    0           +0.015    0           0      1,924,952     r24_release_1_2
r24    ECO routed  +0.132    0           +0.017    0           0      1,925,173     r24_release_1_2
r25    ECO routed  +0.132    0           +0.017    0           0      n/r           r25_release_1_2_one_run
r26    routed      +0.148    0           +0.052    0           4      n/r           r26_baseline
r27    clock tree  +0.071    0           +0.150    n/r         n/r    n/r           r27_r30_register_gate_trees
r28    stopped     n/r       n/r         n/r       n/r         n/r    n/r           r27_r30_register_gate_trees
r29    clock tree  n/r       n/r         n/r       n/r         n/r    n/r           r27_r30_register_gate_trees
r30    clock tree  +0.046    0           +0.150    n/r         n/r    n/r           r27_r30_register_gate_trees
r31    stopped     +0.100    0           -0.028    0           n/r    n/r           r31_release_2_0_candidate
r32    routed      +0.100    0           +0.001    0           n/r    1,057,300     r32_release_2_0_trial_layout
r33    routed      +0.100    0           -0.000    0           0      1,057,322     r33_r35_release_candidates
r34    routed      +0.100    0           -0.000    0           n/r    n/r           r33_r35_release_candidates
r35    routed      +0.100    0           +0.013    0           n/r    1,057,380     r33_r35_release_candidates
r36    routed      +0.100    0           +0.013    0           0      1,057,380     r36_release_2_0
r37    routed      n/r       n/r         n/r       0           n/r    n/r           r37_r38_trunk_corners
r38    routed      +0.100    0           +0.013    0           0      1,057,380     r37_r38_trunk_corners
r39    routed      +0.100    0           +0.013    0           0      1,057,380     r39_release_2_2
r41    routed      n/r       n/r         n/r       0           n/r    n/r           r41_r43_sram_diodes
r42    routed      +0.068    0           +0.011    0           n/r    1,074,400     r41_r43_sram_diodes
r44    routed      +0.069    0           +0.011    0           n/r    1,074,770     r44_r46_tie_split
r46    routed      +0.069    0           +0.011    0           0      1,074,770     r44_r46_tie_split
=====  ==========  ========  ==========  ========  ==========  =====  ============  ==================

Area is the placed design area (cells and macros). n/r: not reached or not read
in that run. The DRC column of r04b is the kit's deck with the extra rules. r04b's slack is sign-off's,
with extracted parasitics, while 193 clock nets lacked them. Routed rows give
sign-off's slack over both modes; r05's routed hold is in shift mode, and its
func-mode hold is met. r11 is the whole flow from a clean checkout and
repeats r08 exactly; its area is sign-off's cell and macro area. r12 stopped
in global route, and its overflow is the total of the last congestion report.
r14's, r15's and r16's routed rows are the extraction of the repair stage
before any repair, and hold there is read in func mode; their areas are the
detailed router's design area. r17's and r18's routed rows are sign-off's,
over both modes; r17's come from a run of the timing checks alone, on a
layout that LVS then failed (three open clock nets), and r18's area is
sign-off's cell and macro area. r19's figures are those reported for it, and
its logs are not kept. The ECO rows are the first ECO's layout on release
1.1's routed database: r20 the development build's trials, r21 the ECO of
the clean-folder run, r22 its routing with the held wires' patches, in the
development build, r23 the development build's trials of the kept released
wires, and r24 the ECO of the next clean-folder run.

r25 is release 1.2 in one ``make signoff`` from an empty build folder, with
the figures reported for it. r26 is release 1.2's sources through the
released flow; its DRC column counts the four Metal4 minimum-area markers of
the two broken clock nets. r27 to r30 are clock trees of release 2.0 read at
the clock-tree stage, whose setup and hold are the flow's after the tree
(r28 stopped, r29's were not kept). r31 stopped in the repair stage's shift session; its
slack is sign-off's on the func session's database, before the shift-mode
hold repair. r32 is r31's database with the repaired shift session, finished
by hand; its area is sign-off's cell area.

r33 to r35 are ``make record`` in one fresh clone, r34 and r35 after
pulling the next commit, which made ``make`` build the repair stage and the
GDS again; r33's and r34's hold is -0.000173 ns, and r34's sign-off run was
stopped during drc and lvs. r35's ran every check but drc. r36 is the
release run, ``make signoff`` in a second clone. Their area is sign-off's
cell area.

r37 is release 2.0's sources (commit 8bec25a) built to the final layout in
a fresh clone, read by the trunk report before and after it reads each
corner's parasitics. r38 is release 2.1's run, ``make signoff`` in a fresh
clone at commit 113303c with an empty build folder, uninterrupted; its
final database equals r37's byte for byte.

r39 is release 2.2's run, ``make signoff`` in a fresh clone at commit f9f40b3
with an empty build folder, uninterrupted; its final database equals r38's
byte for byte.

r41 is release 2.2's flow (commit 48a5964) from the tree on, rebuilt to
the final layout to run the strict antenna check on it. r42 is release
2.3's candidate with the SRAM antenna diodes, read by ``make record``
(every check but drc) and the strict antenna check.

r44 is the repair stage and the GDS rebuilt on r42's route with the tied
SRAM inputs split to ties of their own, read by the strict antenna check
and by ``make record`` (run r45, every check but drc). r46 is release
2.3's ``make signoff`` in the working checkout at commit d7fb5fa, whose
sign-off run ended SIGNOFF FAIL on its mutants check's launch error alone;
r47 ran that check again, which passed.
