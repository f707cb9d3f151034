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

## Release 1.2

Release 1.2 is the first ECO of the signed-off release 1.1. The host bus of
the receiver ORs the read data of its blocks, so `reg_rdata` is now 0 in every
reg_clk cycle except while a read is acknowledged (Sora-EVR Interface,
section 5.1). Before, it held the last value loaded, a write's acknowledge
included. The change is a patch of the register port (`eco/eco1/rtl.patch`)
and of the testbench (`eco/eco1/tb.patch`), which `make` applies to a copy
under `build/eco1/src`. The released RTL, scripts and constraints are as they
were, and `make` still builds release 1.1's database.

The ECO is a scripted stage on release 1.1's final routed database
(`eco/eco1/`). It synthesizes the patched copy with the release's settings,
finds the changed registers by comparing the two netlists (the 32 `reg_rdata`
flops), brings their fan-in cones into the database, sweeps the gates that no
longer drive anything, places only the new cells with every released cell in
place, and routes the nets that the patch changed on Metal2 to Metal4 with
every other wire held. Where the router cannot reach a pin past the held
wires, the held signal nets near it that have no shape from Via4 up are
released to it in the next attempt (73 in run r21); clock nets and the grid
never are. The stage's route record lists every net whose wiring changed and
fails on any clock net or any change of the grid. Release 1.2 hands over the views
of the ECO's database (`make views`).

![Routed layout of the ECO's database: channels 0 to 7 in colour, lookup black, front end grey, SRAMs light grey](runs/layout.png)

**Release 1.2 is not signed off.** Run r21 is one clone with a build folder
that was empty when it began: `make finish` of release 1.1 (commit
a6ee781), its sign-off run, and then `make signoff` at the ECO's commits
(d174981, with b84e25d from the second routing attempt of the ECO stage on),
which built the ECO in the same folder and signed off both configurations
side by side (`runs/r21_release_1_2.rst` gives each part). Its verdicts:

- sora_evr (release 1.1): SIGNOFF PASS, 28 checks passed (not applicable: lock, frozen, rebuilt, levels, faults, record; the clone had no locked files beside it, and the run wrote its figures with `--record`), every figure equal to r18's. The separate sign-off run of part 2 gave SIGNOFF PASS with 29 passed, the record check among them.
- sora_evr-eco1 (release 1.2): SIGNOFF FAIL, 26 checks passed; failed: routing and drc (the same 15 Metal2 spacing errors, M2.b); open: frozen (Via4 and Metal5 of ten released nets); not applicable: lock, rebuilt, levels, faults, record. The project's own checks passed on both databases (trunk report, four-state simulation, scan flush, TopMetal2 check, latency bench with 17 cycles worst, hand-off views and read-backs) except the ECO's trunk comparison (6.7 ps against 2 ps).

Two of the ECO's misses have their cause found and the third its likely
cause. The router's Metal2 spacing errors came from the held wires' missing
minimum-area patches: the committed stage keeps them, and run r22 of the
development build routed the ECO again with them and passed sign-off's
routing, antenna, slack and electrical checks. The frozen layers and the
trunk comparison come from released nets that are routed again whole, the
scan_mode port net among them, and their fix is not built. Release 1.1
stays the signed-off release of the block; `make signoff` at the current
commit has not been run whole.

The ECO's targets are stated in `signoff/sora_evr_eco1.toml`: SIGNOFF PASS
with every check of sora_evr, the frozen items unchanged, no clock net
routed again, the trunk report's figures equal to release 1.1's within 2 ps
at every corner and mode, and setup and hold met in both modes at every
corner. The table below gives the specification's targets and the ECO's own
against what run r21 measured on each database.

| Target | Limit | Release 1.1: r21, a6ee781 | Release 1.2 (ECO): r21, b84e25d |
|---|---|---|---|
| Setup, func, slow / typical / fast, 5% OCV, extracted | slack >= 0 | +0.132 / +1.921 / +2.463 ns | +0.136 / +1.919 / +2.462 ns |
| Setup, shift | slack >= 0 | +19.345 / +20.920 / +21.805 ns | +19.368 / +20.934 / +21.790 ns |
| Hold, func | slack >= 0 | +0.239 / +0.187 / +0.087 ns | +0.239 / +0.187 / +0.087 ns |
| Hold, shift | slack >= 0 | +0.213 / +0.116 / +0.015 ns | +0.213 / +0.116 / +0.016 ns |
| Slew, capacitance, fanout | no pin over | none over | none over |
| ev_clk insertion delay, func (trunk report) | <= 3.0 ns | 2.710 / 1.812 / 1.299 ns | 2.713 / 1.814 / 1.300 ns |
| ev_clk skew | <= 0.6 ns | 0.452 / 0.351 / 0.266 ns | 0.453 / 0.352 / 0.267 ns |
| Arrival spread at the nine regional gates | <= 200 ps | 112 / 99 / 81 ps | 112 / 99 / 81 ps |
| ev_clk flops behind regional gates | >= 75% | 93.6% | 93.6% |
| Static IR drop per rail | <= 3% | 0.31% (3.76 mV) | 0.31% (3.76 mV) |
| Sustained appends (workload run) | >= 2.0 actions a cycle | 2.000 | 2.000 |
| Event word to queue entry, uncontended append | <= 17 cycles | 17 worst | 17 worst |
| Die area (outline fixed at the freeze) | 3.450e6 to 3.460e6 um2 | 3.4562e6 um2 | 3.4562e6 um2 |
| Cells | ceiling 62,000 | 61,034 synthesized (55,991 without buffers and ties), 67,446 placed | 61,311 synthesized (56,238), 67,529 placed |
| DRC, LVS | no error | 0 markers, clean | **15 markers (M2.b)**, clean |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | unchanged | | unchanged (36 removed gates excepted) |
| ECO: frozen layers Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 | unchanged | | **Via4 and Metal5 of 10 nets changed** |
| ECO: clock nets routed again | none | | none (289 nets changed: 116 added, 36 removed, 137 routed again) |
| ECO: trunk figures against release 1.1 | within 2 ps | | **6.7 ps** (all trunk targets met) |
| ECO: sign-off | SIGNOFF PASS | | **SIGNOFF FAIL** (routing, drc; frozen open) |

The power on the workload is 58.78 mW in both (typical corner, an
estimate). Coverage of the patched sources is 97.9% of lines and 97.1% of
branches, and the mutants are caught at the bars (27 of 30, 18 of 20).

## Status

What is closed:

- Release 1.1 is signed off, and r21 built it again from an empty build
  folder with the same database (the DEF of its final layout equals r18's)
  and SIGNOFF PASS. Run r19, the same from another empty folder, gave the
  same figures (`runs/r19_release_1_1_empty_folder.rst`).
- The `reg_rdata` change of release 1.2 in the documents (Sora-EVR
  Interface, section 5.1; specification, section 2.9; integration notes,
  section 6), with the phase latencies of the register port and the
  interrupt, derived from the RTL and measured by the testbench's port runs.
  The late check at the final write of an insert is stated as the RTL has
  it: present and never taken.
- The testbench patch checks `reg_rdata` against the new definition in every
  reg_clk cycle of every run and adds the directed port run; all twelve runs
  fail on the released RTL. Mutants of the patched sources: 27 of 30 and 18
  of 20, the same survivors as the release.
- The ECO stage and its record: the 32 changed flops found by comparing the
  netlists, 116 cells added (106 of the cone, 10 buffers), 36 removed, 3
  antenna diodes, no released cell moved, no clock net and no grid shape
  routed again (`build/reports/ihp-sg13g2/sora_evr/eco1/route_changes.txt`).
- A fresh review of the ECO plan before it was built (design review, rows
  22 to 27), with each finding's fix or the reason for none.
- `make ci` passed in a fresh clone with an empty HOME at commit c4fc586
  (ci: 5 passed, 0 failed), with the ECO's sources, bench, coverage and
  mutants; later commits change documents only.

What is open:

- The ECO's sign-off in run r21 (`signoff/pending` holds the frozen row):
  routing and DRC failed on 15 Metal2 spacing
  errors between the ECO's routes and minimum-area patches of held wires,
  which the routing session did not see; the committed stage includes the
  patches, and run r22 (development build, the same ECO) passed sign-off's
  routing, antenna, slack, electrical and LVS checks (its DRC run had not finished when this was written; the decks that had ended, among them the metal deck that found the 15 M2.b markers in r21, found none). The frozen
  layers fail for ten released nets routed again whole (pending row); its
  fix, routing only a branch onto the kept wire, and stopping the cone at
  the gates that the released netlist already has, is not built.
- The ECO's trunk comparison (`make eco1-trunk`): every trunk target is met
  at every corner and mode, but the figures moved by up to 6.7 ps against
  the 2 ps of the ECO's target (r21; 6.4 ps in r22), a uniform shift of the
  whole tree of about 3 ps at the slow corner. The scan_mode port net, routed
  again past the clock muxes on Metal2 to Metal4, is the likely cause; this
  has not been confirmed by a run.
- `make signoff` at the current commit has not been run whole: the commits
  after r21 change the ECO's routing (patches of the held wires, r22), the
  default database of `make views`, the placed check's place in `make
  signoff`, and documents.

Weaknesses found on the way, listed so that they are not lost:

- The ECO routes a changed released net again whole. Nine read-data bits
  and the scan_mode port net had Metal5 and Via4 in their released routes,
  so the frozen layers differ there (`signoff/pending`). The fix, routing
  only a branch from the new pins onto the kept released wire, is not built.
- The ECO's cone copies two gates that the released netlist already has (an
  inv_8 on scan_mode and a nand2b of the ev-reset view in reg_clk), which is
  why the scan_mode net changed (design review, finding of the ECO review).
- The detailed router could not reach every new pin with all other wires
  held: the stage releases held signal nets within 3 um of a violation that
  it cannot clear, in up to four attempts. In r21, 73 such nets were routed
  again on Metal2 to Metal4 beside the patch's 190 (`runs/r20_eco1_routing.rst`).
  No clock net and no shape from Via4 up was among them.
- The router of OpenROAD cannot run a second time in one session after nets
  change (DRT-0053), so each attempt of the ECO's routing is a session of
  its own and takes about ten minutes.
- Hold at the fast corner in shift mode is the thinnest margin of release
  1.1 (+0.015 ns, the register port's `table_wdata[7]` into the lookup's
  `write_data[7]`); the run records of r16 to r18 give the router's
  behaviour when the repair stage mends it.
- The cell count is about twice the first estimate of 31,000, within the
  ceiling of 62,000 (specification, section 14).
- Mutant 20 survives: since release 1.2 it changes no port, but the sign-off
  command's proof does not finish, so it counts as a survivor (design
  review, section 3).
- CI (`make ci`) covers the flow through placement, an early sign-off run
  on the placed database and the ECO's sources, bench, coverage and mutants;
  the ECO's layout stage, the clock tree and routing run only in `make
  signoff`.

## Documents

- `doc/specification.rst`: the plan that is the specification, with the
  floorplan, clocking, budgets and their derivations, and the cell breakdown.
- `doc/interface.rst`: ports, registers, the register port and the outcome of
  every meeting of requests.
- `doc/design_review.rst`: the review table, the tests or runs that cover
  each finding, and the surviving mutants.
- `doc/integration.rst`: what chip integration needs: outline, pins, power,
  clocks, port budgets, resets, scan and the hand-off views.
- `doc/release_1.2.rst`: the release of run r21, the first ECO, its verdicts
  and views; `doc/release_1.1.rst` and `doc/release_1.0.rst`: the earlier
  releases of runs r18 and r13.
- `eco/eco1/`: the first ECO's patches and scripts.
- `constraints/pin_order.txt`: the pin order, from which the floorplan places
  every port.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something.

## Building

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
counts as signed off. The sign-off configurations are `signoff/sora_evr.toml`
(release 1.1) and `signoff/sora_evr_eco1.toml` (the first ECO, release 1.2).

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants of sora_evr and, on the patched copy, of sora_evr-eco1; the flow through placement with its checks and the read-back scripts' bad cases; the early sign-off run |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow stages into `build/`, each rerun when the content of its inputs changes; `eco` repairs negative slack on the routed layout with its own extraction, routes only the nets that it changed (none when it changes nothing), in the flow variant `eco`, and lists the nets routed again; `finish` streams that variant to GDS |
| `make signoff` | outside CI: the flow to GDS and the ECO where their inputs changed, the whole sign-off runs of sora_evr and sora_evr-eco1 side by side with `--record` (renewing their rows of `runs/signoff.csv`), and beside them the placement checks, the trunk report, the four-state simulation, the scan flush, the TopMetal2 check, the latency bench and the hand-off views with their read-backs, on each database; it fails if any of them fails |
| `make eco1-source`, `make eco1-synth`, `make eco1-layout`, `make eco1-finish` | the first ECO: the patches of `eco/eco1/` applied to a copy of the sources under `build/eco1/src`, its synthesis, the cone edit, placement and routing on release 1.1's final database with the route record, and fill and GDS, in the flow variant `eco1` |
| `make eco1-trunk`, `eco1-xsim`, `eco1-scanflush`, `eco1-tm2check`, `eco1-latency`, `eco1-views` | the project's own checks on the ECO's layout and patched sources; `eco1-trunk` also compares the trunk figures with release 1.1's within 2 ps. `make eco1-check` runs the placed check on the ECO's database, where it stops at the hold buffers in the chains, so `make signoff` leaves it out |
| `make views` | the hand-off views of release 1.2, the ECO's database (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC), into `build/views`, each read back |
| `make trunk` | the trunk report at every corner and mode |
| `make latency` | the pin-to-queue latency of uncontended appends against the bound of 17 cycles |
| `make picture` | the layout picture of the newest database |
| `tb/run.sh` | the testbench runs outside sign-off |
| `tests/unit/run*.sh` | the unit testbenches |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files.
