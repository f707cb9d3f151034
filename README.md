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

![Routed layout of run r18: channels 0 to 7 in colour, lookup black, front end grey, SRAMs light grey](runs/layout.png)

The block is **signed off**: `make signoff` on the build of run r18 ends
SIGNOFF PASS for sora_evr, and every project script that it runs passes on
that build (`runs/r16_r17_closure.rst`, `doc/release_1.1.rst`). Run r18 is
`make` in a fresh clone: synthesis, floorplan and placement come from run
r13's build and the clock tree from run r16's, each built from input files
equal in content to the release's (the Makefile's stage checksums compare
them); the clone built global and detailed route at commit 17e2691, whose
route inputs equal the release's, and at commit 7f2f92d the repair stage,
fill, GDS, the sign-off run and the project's own checks. The whole
sign-off run passed 29 checks, among them DRC (0 markers) and LVS, and
found 5 not applicable: `frozen`, `rebuilt`, `levels` and `faults` (the
configuration freezes nothing and lists no rebuilt view, hardened block or
fault) and `record` (its figures are written to `runs/signoff.csv`, not
compared). The table below gives the targets of the specification against
what has been measured, with the run and commit of each figure. The block
is one flat level, so the sign-off command's timing is its flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, 5% OCV, routed and extracted | slack >= 0 | met: func +0.132 / +1.921 / +2.463 ns, shift +19.345 / +20.920 / +21.805 ns (slow / typical / fast) | r18, 7f2f92d |
| Hold, every corner and mode, routed and extracted | slack >= 0 | met: func +0.239 / +0.187 / +0.087 ns, shift +0.213 / +0.116 / +0.015 ns (slow / typical / fast) | r18, 7f2f92d |
| Slew, capacitance, fanout | no pin over | none over, both modes, every corner (antenna diodes aside in fanout, as sign-off counts it) | r18, 7f2f92d |
| ev_clk insertion delay, routed | <= 3.0 ns | 2.710 ns slow (2.729 in shift mode), 1.812 typical, 1.299 fast | r18 (trunk report) |
| ev_clk skew, routed | <= 0.6 ns | 0.452 ns slow, 0.351 typical, 0.266 fast | r18 (trunk report) |
| Arrival spread at the nine regional gates, routed | <= 200 ps | 112 ps slow, 99 typical, 81 fast; the lookup gate leads the channel gates by design (specification, section 6.3) | r18 (trunk report) |
| ev_clk flops behind regional gates | >= 75% | 93.6% | r18 (trunk report) |
| Static IR drop per rail | <= 3% | 0.31% on VSS (3.76 mV), 0.29% on VDD (3.52 mV), at 58.8 mW on the workload | r18, signoff ir |
| Sustained appends | >= 2.0 actions per cycle | 2.000 (`test=workload`, RTL and final netlist) | r18, signoff bench and gatesim |
| Event word at the pins to queue entry, uncontended append | <= 17 cycles | 17 cycles worst, at rx_clk phase 0.00 (16 at the other phases) | r18 (`make latency`, the latency bench) |
| Starting utilization, 4:1 outline | 53% | 53.1% at the floorplan; die 3,672.00 x 941.22 um (3.4562e6 um2, goal 3.450e6 to 3.460e6), core 3,648.00 x 910.98 um | r18, 7f2f92d |
| Cells | 31,000 planned, ceiling 62,000 | 61,034 synthesized (55,991 without buffers and ties, sign-off's count); 67,446 placed | r18, 7f2f92d |
| DRC, LVS | no error | DRC clean (the kit's deck, 862 rules, 0 markers), LVS clean (12 of 12 items) | r18, 7f2f92d |

## Status

What is closed:

- The RTL of every unit at full size, with all ten SRAMs and eight channels.
  **RTL freeze: commit 2af0eb8**, with one change since, at commit 9822e2f:
  a refill check that drops the held action after the first move now
  cancels the other refill, which had read the moved copy (row 21 of the
  design review, found by a random test, covered by the late-check channel
  bench). The whole testbench, coverage and mutants were run again on it.
- The self-checking testbench and reference model: the runs pass on the RTL
  and on the final netlist, including the workload run; they catch 27 of 30
  mutants over all modules and 18 of 20 in control logic, and every survivor
  is answered in the design review (four equivalent at the ports, and
  mutant 20, which only changes a read-back value that the interface does
  not define); coverage is 97.9% of lines and 97.1% of branches.
- The floorplan of the closure: the two table SRAMs face each other across
  the lookup, whose cells keep between their pin edges, and no lookup or
  register-port net crosses a macro. The outline is fixed at the freeze
  numbers, and every pin is placed from the team-written pin order.
- Timing at every corner and mode, closed before detailed routing: hold is
  repaired to 0.15 ns after the tree and at global route (0.05 ns in the
  shift-mode session), setup to 0.2 ns at global route, and each bare input
  port gets its buffer there. The routed layout of r17 and r18 read
  +0.132 ns of setup and +0.087 ns of hold in func mode, and +0.015 ns of
  hold in shift mode, on the repair stage's extraction, and sign-off read
  the same figures.
- The trunk, balanced by delay with the long spans that the estimate
  misses: the lookup gate leads the channel gates by about 0.1 ns on purpose,
  since it drives the largest tree, and the branch of the lookup's crossbar
  registers beside channels 4 to 7 loses the stages that put it 0.19 ns
  behind the rest of the lookup (r13). Every trunk target is met at every
  corner and mode, after three attempts at the skew that did not close it
  (r11, r13, r14; `runs/r14_far_registers.rst`).
- The repair on the routed layout repairs only real misses, with no blind
  buffering: in r18 neither of its sessions changed anything, and it did not
  route (0 of 67,834 nets routed again).
- Hand-off views (`make views`), each read back by a script of its own, the
  pin order, the integration notes and the release notes.
- The project's own checks on r18, run by its `make signoff` after the
  sign-off run on the same build, all pass: the placement and floorplan
  checks, the trunk report, the four-state simulation, the scan flush
  through all sixteen chains (7,050 flops), the TopMetal2 check, the latency
  bench (17 cycles worst) and the hand-off views with their read-backs. The
  target ended without error.
- `make ci` passed in a fresh clone with an empty HOME at commit 10bd110,
  the release commit (ci: 3 passed, 0 failed, 12 min 30 s); later commits
  change documents only.

What is open:

Nothing is open in `signoff/pending`. Weaknesses found on the way, listed
so that they are not lost:

- The repair on the routed layout routes again whenever it changes a cell,
  and OpenROAD's detailed router then also rewrites clock nets of the trunk
  near the change: in r17, for two hold cells, it routed 5 clock nets again
  and left three of them in two pieces while it reported no violation;
  sign-off LVS found the opens, and the stage's own check for nets without
  wires did not. The stage now acts only on negative slack and did not
  route in r18; a layout that needs it would meet the same router.
- Hold at the fast corner in shift mode is met by 0.015 ns at worst (the
  register port's `table_wdata[7]` into the lookup's `write_data[7]`), the
  thinnest margin of the block; r17's repair stage mended it with a delay
  cell, and that repair's routing broke three clock nets.
- The cell count is about twice the first estimate of 31,000, within the
  ceiling of 62,000 (specification, section 14).
- Mutant 20 survives: it changes only a read-back value after a table write
  that the interface does not define (design review, section 3).
- The specification and the interface describe a late check at the final
  write that the RTL cannot reach (design review, section 3).
- No `make signoff` of Release 1.1 started from an empty build folder: r18
  took synthesis to placement from r13's build and the clock tree from
  r16's, each built from input files equal in content. The flow repeats
  exactly at a fixed thread count (r11 repeated r08), but a run from an
  empty folder has not been made to show it for this release.
- CI (`make ci`) covers the flow through placement and an early sign-off run
  on the placed database; the clock tree, routing and repair stages are
  exercised only by `make signoff`.
- The register port's phase latencies and the interrupt latency are still
  pending in the specification (section 13).

## Documents

- `doc/specification.rst`: the plan that is the specification, with the
  floorplan, clocking, budgets and their derivations, and the cell breakdown.
- `doc/interface.rst`: ports, registers, the register port and the outcome of
  every meeting of requests.
- `doc/design_review.rst`: the review table, the tests or runs that cover
  each finding, and the surviving mutants.
- `doc/integration.rst`: what chip integration needs: outline, pins, power,
  clocks, port budgets, resets, scan and the hand-off views.
- `doc/release_1.1.rst`: the release of run r18, its verdict and views;
  `doc/release_1.0.rst`: the earlier release of run r13.
- `constraints/pin_order.txt`: the pin order, from which the floorplan places
  every port.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something.

## Building

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants; the flow through placement with its checks and the read-back scripts' bad cases; the early sign-off run |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow stages into `build/`, each rerun when the content of its inputs changes; `eco` repairs negative slack on the routed layout with its own extraction, routes only the nets that it changed (none when it changes nothing), in the flow variant `eco`, and lists the nets routed again; `finish` streams that variant to GDS |
| `make signoff` | outside CI: the flow to GDS where its inputs changed, the whole sign-off run with `--record` (renewing `runs/signoff.csv`), then the placement checks, the trunk report, the four-state simulation, the scan flush, the TopMetal2 check, the latency bench and the hand-off views with their read-backs; it fails if any of them fails |
| `make views` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) into `build/views`, each read back |
| `make trunk` | the trunk report at every corner and mode |
| `make latency` | the pin-to-queue latency of uncontended appends against the bound of 17 cycles |
| `make picture` | the layout picture of the newest database |
| `tb/run.sh` | the testbench runs outside sign-off |
| `tests/unit/run*.sh` | the unit testbenches |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files.
