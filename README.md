# Sora-EVR

Sora-EVR is the event-to-pulse action sequencer of a beam-instrumentation
timing receiver. It takes 16-bit event words from the link PHY, stamps each
event with a 24-bit sequencer time, looks the event code up in a 256 x 16 map
and a 256 x 64 action list, and turns every action into a pulse of programmed
width on one of eight outputs, at a delay of up to 2^20 ticks. Each output has
its own sorted queue in a two-port SRAM. The block is one flat level in IHP
SG13G2 with ten SRAMs, closed at 140 MHz on `ev_clk` around a planned,
regionally gated clock trunk, and built from RTL to GDS with
OpenROAD-flow-scripts and the project's own Tcl.

## Release 2.3

Release 2.3 places an antenna diode (sg13g2_antennanp) at each of the 3,172
SRAM inputs and gates on SRAM outputs before detailed routing, since the
GDS of release 2.2 broke the kit's antenna rule on nets into the SRAMs
that no check saw (`doc/release_2.3.rst`, design review rows 40 and 41).
Where the route joins tied SRAM inputs to each other below their diodes,
the repair on the routed layout gives each of them a tie cell of its own
(10 nets, 50 ties). `make antenna`, in `make signoff`, checks the GDS with
a copy of the kit's deck in which a driver or diode counts only from the
layer that joins it to the gate, and reports no item (run r44; nine nets
over 200 in release 2.2, run r41). A testbench at the ports clears each
flag of an idle channel alone, which a mutant of the channel gate enable
had passed. The RTL and constraints are release 2.2's.

Release 2.3 is not signed off yet. Its release run, `make signoff` at
commit d7fb5fa in the working checkout (run r46), passed every project
check, the antenna check included, and 29 checks of the sign-off run with
setup +0.069 ns, hold +0.011 ns and 31.61 mW, but the sign-off run ended
SIGNOFF FAIL: its mutants check stopped with its own launch error ("the
bench did not start: ... Text file busy") before it ran a mutant. That
check alone, run again on the same layout (r47), passed (2 of 2). A
complete `make signoff` that passes is still needed
(`runs/r44_r46_tie_split.rst`).

![Routed layout of release 2.3 (run r44): channels 0 to 7 in colour, lookup black, front end grey, SRAMs light grey](runs/layout_2_3.png)

## Release 2.2

Release 2.2 corrects the Sora-EVR Interface and the Sora-EVR Event Sequencer
Specification where runs of release 2.0 at its ports found them false or
silent; the block met the requirements in every case, so only the documents
change (`doc/release_2.2.rst`, design review row 39). Its design inputs and
layout are release 2.1's.

- Entries on consecutive ticks fire two in every four cycles: the entry k
  places after the first of a run fires 2 x floor(k/2) cycles late, with
  LATE from k = 2 (the documents said at most two cycles).
- Without a refill the next action is examined 17 + m cycles after an insert
  that moves m entries (the documents said 18 + m); the channel testbench
  prints the count for each insert that it checks.
- Now stated: the cycle E of the pin-to-pulse latency; the first word
  decoded after a reset within 5 rx_clk edges of the release; reg_clk at any
  frequency up to 50 MHz, with `ev_rst_n` and `reg_rst_n` held for 400 ns and
  20 reg_clk cycles; the pulses moving by -1 to +2 cycles after an rx_clk
  phase drift without underflow or overflow; more than 16 events taken after
  the lookup stalls; a delay-9 action that waits in the pending register
  being late.

Release 2.2 is signed off: run r39, `make signoff` in a fresh clone at
commit f9f40b3 with an empty build folder, uninterrupted, ended SIGNOFF PASS
(30 checks passed) with every project check passed; its final database
equals release 2.1's byte for byte and its figures are release 2.1's
(`runs/r39_release_2_2.rst`). The targets table below holds for it.

## Release 2.1

Release 2.1 reads the three ev_clk targets that the sign-off command does
not measure, the insertion delay (3.0 ns), the skew (0.6 ns) and the
arrival spread at the nine regional gates (200 ps), on the parasitics of
each corner at which the block is signed off. Up to release 2.0 the trunk
report, their only check, read the nominal extraction at every corner, so
its slow figures were slow cells over nominal wire. Its layout is release
2.0's: the RTL and constraints are unchanged, and the flow builds the same
database byte for byte.

- One procedure extracts the routed layout for the whole project
  (`flow/extract.tcl`): the kit's nominal OpenRCX rules, via resistance per
  cut, and the slow and fast files with the capacitance times 1.12 and
  0.88, each with its factor in its header. The repair stage, the hand-off
  views and the trunk report call it. In run r38 its three files equal the
  sign-off run's own parasitics but for the date line and the hierarchy
  divider.
- The trunk report extracts in a session of its own and hands each
  corner's sessions their corner's file; it fails unless each session read
  its corner's factor and the trunk nets' wire capacitance at slow and fast
  is 1.12 and 0.88 times the typical session's.
- Its test has a bad case whose slow sessions read the nominal file, which
  the report of release 2.0 passed, and `make test-trunk` (in `make
  signoff`) hands the slow session of the routed layout the nominal file
  and must see the report fail.

Release 2.1 is signed off: run r38, `make signoff` in a fresh clone at
commit 113303c with an empty build folder and the locked files beside it,
uninterrupted at that commit, ended SIGNOFF PASS for `sora_evr` (30 checks
passed, drc, lvs, slack 36 of 36, goals and the record check among them),
and every project check passed on its layout, the trunk report and its test
on the routed layout among them (`runs/r37_r38_trunk_corners.rst`). Its
final database equals that of run r37, which built release 2.0's commit
8bec25a afresh and whose trunk report of release 2.0 reproduced run r36's
line for line. Every target is met at every corner and mode; the worst
insertion delay at the slow corner is 2.836 ns (shift; 2.822 ns in func),
0.059 ns more than release 2.0's report showed on nominal wire.

![Routed layout of releases 2.0 and 2.1 (one database, runs r36 and r38): channels 0 to 7 in colour, lookup black, front end grey, SRAMs light grey](runs/layout.png)

The table gives the specification's targets against release 1.2 (run r24,
the ECO's layout, built at commit a3d4267) and release 2.1 (run r38, built
at commit 113303c). Release 2.0 has release 2.1's layout and figures, except
the trunk report's rows, which it read on nominal wire (run r36: insertion
2.765 / 1.828 / 1.343 ns, skew 0.458 / 0.305 / 0.279 ns, spread 26 / 17 /
22 ps). Release 1.2's trunk rows were read on nominal wire too. Power
figures are at the typical corner and are estimates.

| Target | Limit | Release 1.2 (r24) | Release 2.1 (r38) |
|---|---|---|---|
| Workload power, typical (estimate) | <= 42.0 mW | 58.78 mW (r26, its sources through the flow: 58.79) | 31.60 mW |
| Clock network / flops, in the sign-off run's groups | | 26.59 / 24.30 mW | 13.29 / 9.74 mW |
| ev_clk leaf buffers / register-level gates / flops' internal power | | 24.15 / 0 / 22.86 mW (r26) | 7.93 / 3.35 / 8.34 mW (r35, the same layout) |
| ev_clk flop clock pins with an edge in a mean cycle | | 0.569 (r26) | 0.205 (r35) |
| ev_clk flops behind a register-level gate | | 0 | 5,194 of 6,760 (76.8%) |
| ev_clk flops behind a regional gate | >= 75% | 93.6% | 93.6% |
| Idle power, typical (estimate, own script) | | 9.67 mW (r26) | 6.56 mW (r35) |
| Setup, func, slow / typical / fast | slack >= 0 | +0.132 / +1.921 / +2.463 ns | +0.100 / +1.985 / +2.480 ns |
| Setup, shift | slack >= 0 | +19.257 / +20.869 / +21.775 ns | +19.177 / +20.858 / +21.742 ns |
| Hold, func | slack >= 0 | +0.239 / +0.187 / +0.087 ns | +0.301 / +0.180 / +0.105 ns |
| Hold, shift | slack >= 0 | +0.213 / +0.116 / +0.017 ns | +0.175 / +0.108 / +0.013 ns |
| Slew, capacitance, fanout | no pin over | none over | none over (clock-pin slew 137.9 ps at typical) |
| ev_clk insertion delay (trunk report) | <= 3.0 ns | 2.710 / 1.812 / 1.299 ns (nominal wire) | 2.822 / 1.828 / 1.292 ns (shift: 2.836 / 1.832 / 1.297) |
| ev_clk skew (trunk report) | <= 0.6 ns | 0.451 / 0.351 / 0.266 ns (nominal wire) | 0.455 / 0.305 / 0.246 ns |
| Arrival spread at the regional gates (trunk report) | <= 200 ps | 112 / 99 / 81 ps (nominal wire) | 17 / 17 / 8 ps |
| Sustained appends (workload run) | >= 2.0 actions a cycle | 2.000 | 2.000 |
| Event word to queue entry, uncontended append | <= 17 cycles | 17 worst | 17 worst (RTL) |
| Static IR drop per rail | <= 3% | 0.31% (3.76 mV) | 0.21% (2.46 mV) |
| Die area (outline fixed at the freeze) | 3.450e6 to 3.460e6 um2 | 3.4562e6 um2 | 3.4562e6 um2 |
| Cells, synthesized / placed | planned 62,000, bar 93,000 | 61,311 / 67,523 | 62,786 / 71,126 |
| LVS | clean | clean | clean |
| DRC | 0 markers | 0 markers | 0 markers |
| Scan flush, 16 chains | all flops shift | passed | passed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## Release 2.0

Release 2.0 lowers the block's power on the workload, with the function,
outline, pins and targets of release 1.2. In release 1.2 the clock network
took 26.59 of the workload's 58.78 mW and the flops 24.30 mW, because every
flop behind an open regional gate was clocked in every cycle, while most of
the storage (insertion and event FIFO entries, the window, the search state,
the lookup's pipeline) loads a new value in few cycles (run r26,
specification, section 6.9). Release 2.0 gates those registers:

- 133 register-level clock gates in the RTL, each an sg13g2_slgcp_1 behind
  `evr_clock_gate` with its group's load condition as enable and `scan_en`
  as test enable, and the registers keep that condition as their own
  enable, so a gate held open changes nothing (specification, section 6.8).
  5,194 of the 6,760 ev_clk flops sit behind them.
- The leaf trees are built of sg13g2_buf_8 instead of sg13g2_buf_16, each
  gate is cloned by location as the last stage of its leaf tree, and the
  ungated flops get an sg13g2_buf_1 stage of the same drive, so that the
  skew stays within its target (runs r27 to r30).
- The repair on the routed layout checks the connectivity of every net
  after its last routing (`flow/open_nets.py`) and routes a net that came
  out in pieces again, since its detailed router left clock nets of the
  trunk open without an error (run r26: two nets; runs r31 and r33 to r36:
  three in a session). It also routes again the nets that the router's
  design-rule check finds with a violation, mends hold under 0.01 ns, and
  reads its constraints after the parasitics, so that the port budgets'
  reference pin is picked from extracted arrivals, as at sign-off (runs r33
  and r34: a port path at -0.000173 ns at sign-off that the stage had read
  at +0.026 ns).

Release 2.0 is signed off: run r36, `make signoff` in a fresh clone with an
empty build folder, ended SIGNOFF PASS for `sora_evr` with every check
passed, the record check among them against the figures that `make record`
wrote on the release candidate (run r35, commit 03f2cb0), and every project
check passed on its layout. The workload power is 31.60 mW against the goal
of 42 mW and release 1.2's 58.78 mW. The clone was made at commit 70fd003
and its flow built through routing there; the checkout then moved to commits
9ef65a6 and 03f2cb0, whose changes to the repair stage made `make` build that
stage and the GDS again, and to commit 01e602a, which adds the recorded
figures, before `make signoff` (`runs/r36_release_2_0.rst`).

## Status

What is closed:

- Release 2.3: the 9 nets into the SRAMs that broke the antenna rule in
  release 2.2's GDS are mended, 8 by the diodes (run r42) and the last by
  ties of their own for joined tied SRAM inputs, and `make antenna` reports
  no item (runs r44 and r46). The flag-clear testbench catches the channel
  gate mutant that passed every earlier test.
- Release 2.2 is signed off in run r39 at commit f9f40b3 (SIGNOFF PASS, 30
  passed, `runs/excerpts/r39_signoff.txt`); the interface and the
  specification state the eight cases of design review row 39.
- Release 2.1 is signed off in run r38, one uninterrupted `make signoff` at
  commit 113303c from an empty build folder, with every target met at every
  corner and in both modes where it has them, the trunk report's now on
  each corner's parasitics (table above; trunk report in
  `runs/excerpts/r37_trunk.txt`, which r38's equals, sign-off in
  `runs/excerpts/r38_signoff.txt`). The trunk report's test failed against
  the report of release 2.0 before it passed on release 2.1's, and the
  report failed on the routed layout when its slow session was handed the
  nominal file (`runs/excerpts/r37_test_trunk.txt`).
- Release 2.0 is signed off in run r36 with the power goal met (31.60 mW
  against 42 mW) and every target of release 1.2 held, the trunk report's
  read on nominal wire then (`runs/excerpts/r36_trunk.txt`,
  `runs/excerpts/r36_signoff.txt`).
- `make record` ran on three candidates in turn (runs r33 to r35); the
  figures of the last, r35 at commit 03f2cb0, whose sign-off run passed
  every check but the left-out drc, are committed in `runs/signoff.csv`,
  and the release run's record check compared its own figures with them
  and passed (17 of 17).
- The hand-off views of release 2.1 were written and read back by `make
  views` in run r38; their SPEF files equal the trunk report's and the
  sign-off run's but for the date line (and sign-off's hierarchy divider);
  the LEF's pins and the outline are release 1.2's.
- The sources of release 1.2 are folded into `rtl/` and `tb/`; the testbench,
  model and limits equal the locked copy, the open-item list holds the
  locked one's row and the project's own misses (`signoff lock` passes), and the bench's run list is
  release 1.2's, with the port run.
- Release 1.2 in one `make signoff` from an empty build folder at its final
  commit b8df255 (run r25, SIGNOFF PASS for both configurations).
- The baseline (run r26): release 1.2's sources through the released flow,
  with the power by unit and clock level, each register group's load share
  and the idle power measured (`runs/r26_baseline.rst`, specification,
  section 6.9).
- The gating plan in the specification (section 6.8), a fresh review of it
  (design review, rows 28 to 33) and the rows found while writing the gates
  and closing the layout (34 to 37); row 38, the trunk report's parasitics.
- The gated RTL passes the locked bench (12 runs), coverage (96.9% of
  branches, 97.8% of lines, with the false arms of the gates' load
  conditions excluded and the reason given) and the mutant bars (28 of 30,
  18 of 20), in the sign-off run. The gated units match release 1.2's cycle
  by cycle in the lockstep tests, and every clock gate's test enable comes
  from `scan_en` (`make gatecheck`: 142 gates in the synthesized netlist,
  1,572 in the final one).
- `.ci/run` passed in a fresh clone with an empty HOME at commit d7fb5fa
  (ci: 3 passed, 0 failed, 20 min), with the listing and tie-split cases in
  `make test`. The later commits change documents and run records.

What is open:

- Release 2.3 has no passing `make signoff` yet. In run r46 every check
  but one passed, and the sign-off run's mutants check stopped with a
  launch error of the sign-off command ("Text file busy") before any
  mutant ran; the same check alone passed in run r47. No open-item row is
  kept for it, since nothing fails under it now. `make signoff` must be
  run again.
- The sign-off command's own antenna and drc checks do not see antenna
  faults at the SRAM edges, since check_antennas stops at the SRAM
  abstracts and the kit's deck counts a driver that only a higher metal
  joins. `make antenna` is the project's check for them, outside the
  sign-off command, and a layout that fails it fails `make signoff`.
- Only tie nets are split where SRAM inputs share metal below their
  diodes. A net with another driver and several SRAM inputs (the
  action-list byte mask, for one) is listed by the repair stage but left
  to `make antenna`; none was listed in runs r42 and r44. The listing's
  ratio is an estimate from the LEF's partial metal areas, not the deck's
  figure.
- In every session of the repair stage the detailed router leaves about
  three clock nets of the trunk in two pieces without an error (r31, r33
  to r39 and r41; four in r42 and r44), always near the lookup's changed nets. The stage's check finds
  them and routes them again, and sign-off then passes, but why the router
  breaks them is not known, and a net that it broke in a way that
  `flow/open_nets.py` reads as joined would still reach sign-off.
- The crossbar registers `push_time` carry a load multiplexer now, and the
  routed layout missed setup there by 0.333 ns before the repair stage
  mended it by sizing (design review, row 32). With the SRAM diodes the
  worst setup before repair is -0.145 ns (r42 and r44); that path was not
  read.
- The synthesized cell count is above the 62,000 planned (specification,
  section 14), within the sign-off bar of 1.5 times that.

Weaknesses found on the way, listed so that they are not lost:

- Yosys with `read_slang` dropped the flops of an unpacked array written
  from separate `always_ff` blocks, while Verilator simulated them correctly
  (design review, row 34). The RTL avoids that form.
- The lockstep tests compare outputs that the next unit reads only with
  their valid flag in those cycles alone, since the narrowed loads change
  what the registers hold in the others; they start both versions from
  zeros, with resets shorter than the specified minimum, and need release
  1.2's sources from the git history, so CI leaves them out.
- The test-enable check accepts only buffers on the way from `scan_en`; a
  hold delay cell there would make it fail.
- `flow/open_nets.py` leaves the router's patches out, and stops on a block
  via, which the router has not written here.
- The idle power and the workload power rest on simulations without cell
  delays and on the typical corner alone.
- Mutant 20 survives as before (design review, section 3), and so do
  mutants 15, 95 and 110 of the gated RTL's draw, which are release 1.2's
  14, 94 and 107 under new numbers.
- The placed check's utilization band is 52.5 to 55% since the outline is
  fixed and the gated netlist fills it to 53.7%.
- `make test-trunk` writes the trunk wire tables of its two sessions into
  the folder of the SPEF that it is handed, which is `make trunk`'s, over
  that report's own tables of the same sessions; the database is the same,
  so the content is too.
- The slow corner's margin on the worst ev_clk insertion delay is 0.164 ns
  (shift mode), and the derated figure, which carries no target, is 2.978
  ns.

## Earlier releases

Release 2.2 is rebuilt by `make signoff` at commit 48a5964 (its layout is
release 2.1's).

Release 2.1 is rebuilt by `make signoff` at commit 113303c; it has release
2.2's layout and the documents before release 2.2.

Release 2.0 is rebuilt by `make signoff` at commit 8bec25a (its trunk
report then reads every corner on the nominal extraction); release 2.1's
commits build the same layout.

Release 1.2 is the first ECO of release 1.1 (`reg_rdata` at 0 outside a read
acknowledge), signed off in run r24 and built again in one `make signoff`
from an empty build folder in run r25. Releases 1.1 and 1.2 are rebuilt by
`make signoff` at commit b8df255, which builds release 1.1's layout and the
ECO on it and signs off both; release 1.1 alone is rebuilt at commit 10bd110
(run r18). The ECO's patches, scripts and sign-off configuration stay in
`eco/eco1/` as the record of how release 1.2 was made. Their release notes
are `doc/release_1.2.rst`, `doc/release_1.1.rst` and `doc/release_1.0.rst`.

## Documents

- `doc/specification.rst`: the plan that is the specification, with the
  floorplan, clocking, the register-level gates (section 6.8), the power by
  clock level (section 6.9), budgets and their derivations, and the cell
  breakdown.
- `doc/interface.rst`: ports, registers, the register port and the outcome of
  every meeting of requests.
- `doc/design_review.rst`: the review table, the tests or runs that cover
  each finding, and the surviving mutants.
- `doc/integration.rst`: what chip integration needs: outline, pins, power,
  clocks, port budgets, resets, scan and the hand-off views.
- `doc/release_2.3.rst`: this release; `doc/release_2.2.rst`, `doc/release_2.1.rst`,
  `doc/release_2.0.rst`, `doc/release_1.2.rst`, `doc/release_1.1.rst` and `doc/release_1.0.rst`:
  the earlier ones.
- `eco/eco1/`: the first ECO's patches, scripts and sign-off configuration,
  the record of release 1.2.
- `constraints/pin_order.txt`: the pin order, from which the floorplan places
  every port.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something, and `runs/excerpts/` with short report excerpts.

## Building

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, git (the lockstep tests
read release 1.2's units from the history), and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off. The sign-off configuration is `signoff/sora_evr.toml`. The
testbench (`tb/`), the model (`model/`) and the limits are held equal to a
locked copy; the list of open items (`tb/pending`) holds the locked
copy's row and, under keys of their own, the project's misses.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants; the flow through placement with its checks, the bad cases of the project's scripts, and the flag-clear testbench on the RTL and on its mutant; the early sign-off run |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow stages into `build/`, each rerun when the content of its inputs changes; `eco` repairs negative slack on the routed layout with its own extraction, routes only the nets that it changed (none when it changes nothing), those that the router's check then finds with a violation and those that `flow/open_nets.py` finds in pieces, in the flow variant `eco`, and lists the nets routed again; it first gives tied SRAM inputs that the route joins below their diodes ties of their own (`flow/macro_pin_joins.py`, `flow/macro_ties.tcl`); `finish` streams that variant to GDS |
| `make signoff` | outside CI: the flow to GDS where its inputs changed, the whole sign-off run, which compares its figures with `runs/signoff.csv`, and beside it the placement checks, the trunk report and its test on the routed layout, the test-enable check, the lockstep tests, the four-state simulation, the scan flush, the TopMetal2 check, the antenna check, the latency bench and the hand-off views with their read-backs; it fails if any of them fails |
| `make record` | the sign-off run with `--record` and every check but drc (which gives no recorded figure), once on a release candidate, which renews `runs/signoff.csv` for its commit |
| `make power`, `make register-activity`, `make idle-power` | the workload power by unit and clock level from the sign-off run's files, the load share of every register group in the workload run of the RTL, and the idle power of the final netlist (typical corner, estimates) |
| `make gatecheck`, `make lockstep` | every clock gate's test enable from `scan_en` in the synthesized and final netlists; the gated units against release 1.2's, cycle by cycle, with bad cases |
| `make views` | the hand-off views of the final layout (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC), into `build/views`, each read back |
| `make trunk` | the trunk report at every corner and mode, each corner on its own parasitics (routed) or its own scaled estimate (placed) |
| `make test-trunk` | the trunk report on the routed layout with its slow session handed the nominal file, which must fail |
| `make antenna` | the kit's antenna rules on the final GDS, with a run-time copy of the kit's deck in which a driver or diode counts only from the layer that joins it to the gate |
| `make latency` | the pin-to-queue latency of uncontended appends against the bound of 17 cycles |
| `make picture` | the layout picture of the newest database |
| `tb/run.sh` | the testbench runs outside sign-off |
| `tests/unit/run*.sh` | the unit testbenches, and `run_flag_clear.sh`, which clears each flag of an idle channel alone at the ports |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files.
