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

![Routed layout of run r13: channels 0 to 7 in colour, lookup black, front end grey, SRAMs light grey](runs/layout.png)

The block is **not signed off**. Release 1.0 is run r13: `make signoff` from a
clean checkout of commit 3e0629c, routed with no violation and streamed to GDS
(`runs/r13_clean_checkout.rst`, `doc/release_1.0.rst`). Its whole sign-off run
ends SIGNOFF FAIL with 27 checks passed, DRC (0 markers) and LVS among them.
It failed on a pending row under which nothing failed any more (electrical: no
pin is over its slew, capacitance or fanout limit; the row is now removed) and
left one item open: setup misses by 0.854 ns at the slow corner (21 endpoints,
-7.569 ns in all) on the sequencer-time bus into channel 5. The repair on the
routed layout fixed 42 hold endpoints on the resizer's wire-load models, which
saw no wires, and put a 1 ns delay cell on that bus, where the routed layout
had +0.187 ns before the repair. Hold is met in both modes at every corner.
The project's trunk report meets the gate spread and the insertion delay and
misses the skew at the slow corner (0.700 ns against 0.6). The table below
gives the targets of the specification against what has been measured, with
the run and commit of each figure. The block is one flat level, so the
sign-off command's timing is its flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, 5% OCV, routed and extracted | slack >= 0 | -0.854 ns, 21 endpoints (sequencer time into channel 5): **missed**; +0.187 ns on the routed layout before the repair on it | r13, 3e0629c |
| Hold, every corner and mode, routed and extracted | slack >= 0 | met: func +0.102 / +0.114 / +0.050 ns, shift +0.101 / +0.114 / +0.050 ns (slow / typical / fast); the shift-mode margin is the repair stage's 0.05 ns | r13, 3e0629c |
| Slew, capacitance, fanout | no pin over | none over, both modes, every corner | r13, 3e0629c |
| ev_clk insertion delay, routed | <= 3.0 ns | 2.945 ns slow (2.957 in shift mode), 1.944 typical, 1.375 fast | r13 (trunk report) |
| ev_clk skew, routed | <= 0.6 ns | 0.700 ns slow: **missed**; 0.492 typical, 0.351 fast | r13 (trunk report) |
| Arrival spread at the nine regional gates, routed | <= 200 ps | 30 ps slow, 14 typical, 19 fast | r13 (trunk report) |
| ev_clk flops behind regional gates | >= 75% | 93.6% | r13 (trunk report) |
| Static IR drop per rail | <= 3% | 0.31% (3.74 mV) at 58.7 mW on the workload | r13, signoff ir |
| Sustained appends | >= 2.0 actions per cycle | 2.000 (`test=workload`, RTL and final netlist) | r13, signoff bench and gatesim |
| Event word at the pins to queue entry, uncontended append | <= 17 cycles | 17 cycles worst, at rx_clk phase 0.00 (16 at the other phases) | r13 (`make latency`, the latency bench) |
| Starting utilization, 4:1 outline | 53% | 53.1% at the floorplan; die 3,672.00 x 941.22 um (3.4562e6 um2, goal 3.450e6 to 3.460e6), core 3,648.00 x 910.98 um | r13, 3e0629c |
| Cells | 31,000 planned, ceiling 62,000 | 61,034 synthesized, sign-off's count; 66,827 placed | r13, 3e0629c |
| DRC, LVS | no error | DRC clean (the kit's deck with the extra rules, 0 markers), LVS clean (12 of 12 items) | r13, 3e0629c |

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
  not define); coverage is 97.9% of lines and 97.1% of
  branches.
- The floorplan of the closure: the two table SRAMs face each other across
  the lookup, whose cells keep between their pin edges, and no lookup or
  register-port net crosses a macro. The lookup nets that missed in r11
  total 3.99 pF at global route and 3.87 pF extracted (r11: 11.18 and
  12.96 pF), and setup was met on the routed layout before any repair
  (+0.187 ns, r13). The outline is fixed at the freeze numbers, and every
  pin is placed from the team-written pin order.
- The trunk is balanced by delay, with the long spans that the estimate
  misses counted: the gate spread fell from 224 ps (r11) to 30 ps, and the
  insertion delay is met at every corner and mode.
- The repair on the routed layout routes only the nets that it changed (72
  of 67,166 in r13, 6 of them clock nets) and lists them.
- Hand-off views (`make views`), each read back by a script of its own, the
  pin order, the integration notes and the release note.
- The project's own checks on r13, run by its `make signoff`: the placement
  and floorplan checks, the four-state simulation, the scan flush through all sixteen chains, the TopMetal2
  check, the latency bench and the hand-off views with their read-backs
  pass; the trunk report fails on the skew at the slow corner.
- `make ci` passed in a fresh clone with an empty HOME at commit caef39d.

What is open (each in `signoff/pending` with its figure and cause):

- Setup at the slow corner, -0.854 ns on the sequencer-time bus, made by the
  repair on the routed layout. The resizer timed its hold repair on wire-load
  models, since it had no parasitics of its own with the extraction read in
  (EST-0027). Repairing on global-route parasitics instead stopped the
  resizer with an inconsistent parasitics state (EST-0104), and on placement
  parasitics the detailed route of the shift session stopped on a trunk
  branch net (DRT-0206), so no other repair reached sign-off. A larger hold
  margin in the tree and global-route repairs, which would leave the routed
  layout no hold to mend, is the next step and has not been run.
- The ev_clk skew at the slow corner, 0.700 ns against 0.6, after three
  attempts: balancing by buffer depth (r11, 0.629 ns), by delay with the
  long spans (r13, 0.700 ns, spread and insertion met), and moving the far
  registers to their gates (r14, 0.528 ns, but 1.25 ns of setup lost). The
  latest sinks are crossbar registers beside the far channels, on the
  lookup's gated clock, and the earliest are always-on registers.
- The cell count, about twice the first estimate of 31,000 and within the
  ceiling of 62,000 (specification, section 14).

## Documents

- `doc/specification.rst`: the plan that is the specification, with the
  floorplan, clocking, budgets and their derivations, and the cell breakdown.
- `doc/interface.rst`: ports, registers, the register port and the outcome of
  every meeting of requests.
- `doc/design_review.rst`: the review table, the tests or runs that cover
  each finding, and the surviving mutants.
- `doc/integration.rst`: what chip integration needs: outline, pins, power,
  clocks, port budgets, resets, scan and the hand-off views.
- `doc/release_1.0.rst`: the release, its verdict, open items and views.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow stages into `build/`, each rerun when the content of its inputs changes; `eco` repairs the routed layout on its own extraction and routes only the nets that it changed, in the flow variant `eco`, and lists the nets routed again; `finish` streams that variant to GDS |
| `make signoff` | outside CI: the flow to GDS where its inputs changed, the whole sign-off run with `--record` (renewing `runs/signoff.csv`), then the placement checks, the trunk report, the four-state simulation, the scan flush, the TopMetal2 check, the latency bench and the hand-off views with their read-backs; it fails if any of them fails |
| `make views` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) into `build/views`, each read back |
| `make trunk` | the trunk report at every corner and mode |
| `make latency` | the pin-to-queue latency of uncontended appends against the bound of 17 cycles |
| `make picture` | the layout picture of the newest database |
| `tb/run.sh` | the testbench runs outside sign-off |
| `tests/unit/run*.sh` | the unit testbenches |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files.
