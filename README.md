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
flops), and brings their fan-in cones into the database, taking logic that
the released netlist already has as it is. It sweeps the gates that no
longer drive anything and places only the new cells, with every released
cell in place. A released net whose pins changed keeps its released wire:
the branches that led only to removed pins are cut back, never from Via4 up,
and the router joins the added pins to what stays, on Metal2 to Metal4, with
every other wire held. Where the router cannot clear a violation at a pin,
the held signal nets near it that have no shape from Via4 up are released to
it in the next attempt (9 in run r24); clock nets and the grid never are.
The stage's route record lists every net whose wiring changed and fails on
any clock net or any change of the grid. Release 1.2 hands over the views of
the ECO's database (`make views`).

![Routed layout of the ECO's database (run r24): channels 0 to 7 in colour, lookup black, front end grey, SRAMs light grey](runs/layout.png)

**Release 1.2 is signed off.** Run r24 is one clone whose build folder
was empty when it began: `make finish` of release 1.1 at commit 7a4b939,
then `make signoff` at the ECO's commits. The first three of those were
stopped on faults that the next commit mended (partial parasitics of six
branch nets, the pending row left with nothing under it, one Metal2 piece
below the minimum area); the last, at commit a3d4267, built the ECO stage
and signed off both configurations side by side, with every project script
on both layouts (`runs/r24_release_1_2.rst`). No part after the first
rebuilt release 1.1. Its verdicts:

- sora_evr (release 1.1): SIGNOFF PASS, 28 checks passed (not applicable: lock, frozen, rebuilt, levels, faults, record; the clone had no locked files beside it, and the run wrote its figures with `--record`). The DEF of its final layout equals r18's byte for byte.
- sora_evr-eco1 (release 1.2): SIGNOFF PASS, 29 checks passed, frozen among them (not applicable: lock, rebuilt, levels, faults, record). The project's own checks passed on both databases: trunk report, four-state simulation, scan flush, TopMetal2 check, latency bench (17 cycles worst), hand-off views and read-backs, and the ECO's trunk comparison (0.7 ps at most against 2 ps).

The ECO's targets are stated in `signoff/sora_evr_eco1.toml`: SIGNOFF PASS
with every check of sora_evr, the frozen items unchanged, no clock net
routed again, the trunk report's figures equal to release 1.1's within 2 ps
at every corner and mode, and setup and hold met in both modes at every
corner. The table below gives the specification's targets and the ECO's own
against what run r24 measured on each database.

| Target | Limit | Release 1.1: r24, built at 7a4b939 | Release 1.2 (ECO): r24, built at a3d4267 |
|---|---|---|---|
| Setup, func, slow / typical / fast, 5% OCV, extracted | slack >= 0 | +0.132 / +1.921 / +2.463 ns | +0.132 / +1.921 / +2.463 ns |
| Setup, shift | slack >= 0 | +19.345 / +20.920 / +21.805 ns | +19.257 / +20.869 / +21.775 ns |
| Hold, func | slack >= 0 | +0.239 / +0.187 / +0.087 ns | +0.239 / +0.187 / +0.087 ns |
| Hold, shift | slack >= 0 | +0.213 / +0.116 / +0.015 ns | +0.213 / +0.116 / +0.017 ns |
| Slew, capacitance, fanout | no pin over | none over | none over |
| ev_clk insertion delay, func (trunk report) | <= 3.0 ns | 2.710 / 1.812 / 1.299 ns | 2.710 / 1.812 / 1.299 ns |
| ev_clk skew | <= 0.6 ns | 0.452 / 0.351 / 0.266 ns | 0.451 / 0.351 / 0.266 ns |
| Arrival spread at the nine regional gates | <= 200 ps | 112 / 99 / 81 ps | 112 / 99 / 81 ps |
| ev_clk flops behind regional gates | >= 75% | 93.6% | 93.6% |
| Static IR drop per rail | <= 3% | 0.31% (3.76 mV) | 0.31% (3.76 mV) |
| Sustained appends (workload run) | >= 2.0 actions a cycle | 2.000 | 2.000 |
| Event word to queue entry, uncontended append | <= 17 cycles | 17 worst | 17 worst |
| Die area (outline fixed at the freeze) | 3.450e6 to 3.460e6 um2 | 3.4562e6 um2 | 3.4562e6 um2 |
| Cells | ceiling 62,000 | 61,034 synthesized (55,991 without buffers and ties), 67,446 placed | 61,311 synthesized (56,238), 67,523 placed |
| DRC, LVS | no error | 0 markers, clean | 0 markers, clean |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | unchanged | | unchanged (36 removed gates excepted) |
| ECO: frozen layers Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 | unchanged | | unchanged |
| ECO: clock nets routed again | none | | none (230 nets changed: 112 added, 36 removed, 82 routed again, each keeping part of its released wiring) |
| ECO: trunk figures against release 1.1 | within 2 ps | | 0.7 ps at most (222 figures) |
| ECO: sign-off | SIGNOFF PASS | | SIGNOFF PASS |

The power on the workload is 58.78 mW in both (typical corner, an
estimate). Coverage of the patched sources is 97.9% of lines and 97.1% of
branches, and the mutants are caught at the bars (27 of 30, 18 of 20), in
r24's sign-off run of the ECO.

## Status

What is closed:

- Release 1.2: signed off in run r24 at commit a3d4267, with the ECO's
  targets met (table above). The ECO added 112 cells (102 cone gates, 10
  buffers) and an antenna diode, removed 36, and moved or resized no
  released cell. Of the 82 nets routed again, 73 are the released nets whose
  pins changed, which keep their released wires trimmed and joined to
  branches, and 9 are held nets released to the router near its one
  violation
  (`build/reports/ihp-sg13g2/sora_evr/eco1/route_changes.txt`). No clock net
  and no grid shape changed. `signoff/pending` is empty.
- Release 1.1 stays signed off. Run r24 built it again from an empty build
  folder, and the DEF of its final layout equals r18's byte for byte, as in
  r19 and r21 (`runs/r19_release_1_1_empty_folder.rst`,
  `runs/r21_release_1_2.rst`).
- The `reg_rdata` change in the documents (Sora-EVR Interface, section 5.1;
  specification, section 2.9; integration notes, section 6), with the phase
  latencies of the register port and the interrupt, derived from the RTL and
  measured by the testbench's port runs. The late check at the final write
  of an insert is stated as the RTL has it: present and never taken.
- The testbench patch checks `reg_rdata` against the new definition in every
  reg_clk cycle of every run and adds the directed port run; all twelve runs
  fail on the released RTL.
- A fresh review of the ECO plan before it was built (design review, rows
  22 to 27). Rows 22 and 23, the frozen layers and the copied gates, are
  fixed (run records r23 and r24). Row 26 is covered by the register port
  unit testbench's case `reset_near_done`.
- The ECO stage's scripts for trimming, joining and the route record fail on
  bad cases (`tests/check_eco1_scripts.sh`, in `make test`).
- `make ci` passed in a fresh clone with an empty HOME at commits a3d4267
  and 43c96b4 (ci: 5 passed, 0 failed), with the ECO's sources, bench,
  coverage and mutants and the ECO scripts' cases.

What is open:

- Nothing of the ECO's targets or of sign-off is open.
- `make signoff` at the final commit was not run whole from an empty build
  folder in one go: r24 built release 1.1 once, at 7a4b939, and the ECO and
  both sign-off runs at a3d4267. The commits after a3d4267 change documents,
  run records and `runs/signoff.csv` only.

Weaknesses found on the way, listed so that they are not lost:

- The detailed router could not reach every new pin with all other wires
  held: the stage releases held signal nets within 3 um of a violation that
  it cannot clear, in up to four attempts. In r24 one violation (Metal2
  spacing of a new net to a held one) released 9 nets, routed again on
  Metal2 to Metal4 beside the patch's nets. No clock net and no shape from
  Via4 up was among them.
- The router may end a branch on a minimum-area patch or a via enclosure of
  the kept wire, which the wire's connectivity does not count as a joint.
  `join.py` then adds a connector inside the net's existing shapes (11 nets
  in r24, 0.005 to 0.42 um); a branch that could not be joined so would
  stop the stage. Without the connectors six nets had partial parasitics in
  r24's first build of the ECO.
- The router of OpenROAD cannot run a second time in one session after nets
  change (DRT-0053), so each attempt of the ECO's routing is a session of
  its own and takes about eight minutes.
- The placed check traces scan chains flop to flop as they stand after
  placement; on a routed database the hold buffers in the chains stop it, so
  `make signoff` runs the scan flush on the ECO instead.
- Hold at the fast corner in shift mode is the thinnest margin (+0.015 ns
  in release 1.1, the register port's `table_wdata[7]` into the lookup's
  `write_data[7]`); the run records of r16 to r18 give the router's
  behaviour when the repair stage mends it.
- The cell count is about twice the first estimate of 31,000, within the
  ceiling of 62,000 (specification, section 14).
- Mutant 20 survives: since release 1.2 it changes no port, but the sign-off
  command's proof does not finish, so it counts as a survivor (design
  review, section 3). No test at the port can catch the removal of the
  done-flag term of the register port's `accept` either, because the flag
  falls long before the shortest `reg_rst_n` ends (design review, row 26).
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
- `doc/release_1.2.rst`: the release of run r24, the first ECO, its verdicts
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
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants of sora_evr and, on the patched copy, of sora_evr-eco1; the flow through placement with its checks, and the bad cases of the read-back and ECO scripts; the early sign-off run |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow stages into `build/`, each rerun when the content of its inputs changes; `eco` repairs negative slack on the routed layout with its own extraction, routes only the nets that it changed (none when it changes nothing), in the flow variant `eco`, and lists the nets routed again; `finish` streams that variant to GDS |
| `make signoff` | outside CI: the flow to GDS and the ECO where their inputs changed, the whole sign-off runs of sora_evr and sora_evr-eco1 side by side with `--record` (renewing their rows of `runs/signoff.csv`), and beside them the placement checks, the trunk report, the four-state simulation, the scan flush, the TopMetal2 check, the latency bench and the hand-off views with their read-backs, on each database; it fails if any of them fails |
| `make eco1-source`, `make eco1-synth`, `make eco1-layout`, `make eco1-finish` | the first ECO: the patches of `eco/eco1/` applied to a copy of the sources under `build/eco1/src`, its synthesis, the cone edit and placement on release 1.1's final database, the trimming of the changed released nets' wires, the routing of the new nets and branches with the route record, and fill and GDS, in the flow variant `eco1` |
| `make eco1-trunk`, `eco1-xsim`, `eco1-scanflush`, `eco1-tm2check`, `eco1-latency`, `eco1-views` | the project's own checks on the ECO's layout and patched sources; `eco1-trunk` also compares the trunk figures with release 1.1's within 2 ps. `make eco1-check` runs the placed check on the ECO's database, where it stops at the hold buffers in the chains, so `make signoff` leaves it out |
| `make views` | the hand-off views of release 1.2, the ECO's database (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC), into `build/views`, each read back |
| `make trunk` | the trunk report at every corner and mode |
| `make latency` | the pin-to-queue latency of uncontended appends against the bound of 17 cycles |
| `make picture` | the layout picture of the newest database |
| `tb/run.sh` | the testbench runs outside sign-off |
| `tests/unit/run*.sh` | the unit testbenches |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files.
