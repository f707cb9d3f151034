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

![Layout after the clock tree (run r04): channels 0 to 7 in colour, lookup black, front end grey, SRAMs light grey](runs/layout.png)

The block is **not signed off**. Run r04b was routed with no violation,
streamed to GDS and put through a first whole sign-off run, whose misses are
listed in `signoff/pending` and in its run record. Run r05 rebuilds the clock
tree with the fixes that run called for. The table below gives the targets of the specification against
what has been measured, with the run and commit of each figure. Figures from
placement or global-route parasitics are estimates of the routed result. The
block is one flat level, so the sign-off command's timing is its flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, 5% OCV, func | slack >= 0 | ev_clk +0.16 ns, rx_clk +2.77 ns, reg_clk +7.60 ns (placed, ideal clocks) | r03, 978ea88 |
| Setup after the tree and global route | slack >= 0 | +0.007 ns (global-route parasitics) | r05, c3d6397 |
| Hold after the tree and global route | slack >= 0 | +0.052 ns (global-route parasitics) | r05 |
| Setup and hold, routed, extracted (sign-off) | slack >= 0 | setup -1.622 ns func slow; hold -0.141 ns func fast, -0.375 ns shift typical: **missed** | r04b, 2af0eb8 |
| ev_clk insertion delay | <= 3.0 ns | 2.627 ns slow, 1.724 typical, 1.231 fast (after the tree, placement parasitics); r04b routed: 3.735 ns slow, missed | r05, c3d6397 |
| ev_clk skew | <= 0.6 ns | 0.484 ns slow, 0.323 typical, 0.251 fast (after the tree); r04b routed: 1.704 ns, missed | r05, c3d6397 |
| Arrival spread at the nine regional gates | <= 200 ps | 90 ps slow, 78 typical, 64 fast (after the tree) | r05, c3d6397 |
| ev_clk flops behind regional gates | >= 75% | 93.6% | r05 |
| Static IR drop per rail | <= 3% | not run | |
| Sustained appends | >= 2.0 actions per cycle | 2.000 (`test=workload`, RTL) | signoff bench, 57a7663 |
| Event word at the pins to queue entry, uncontended append | <= 17 cycles | 16 or 17 cycles by design | specification, section 2.6 |
| Starting utilization, 4:1 outline | 53% | 52.96% at the floorplan, 54.85% placed | r03, 978ea88 |
| Cells | 31,000 planned, ceiling 62,000 | 59,943 synthesized (about 55,300 without ABC buffers) | r03, 978ea88 |

## Status

What is closed:

- The RTL of every unit at full size, with all ten SRAMs and eight channels.
- The self-checking testbench and reference model: eleven runs pass on the RTL
  (`signoff run --only lock,design,bench`), including the workload run, and
  they catch 27 of 30 mutants over all modules and 15 of 20 in control logic
  (bars 26 and 14), and cover 97.8% of the RTL's lines and 96.8% of its
  branches (bar 90%).
- Placement with every setup path met in func mode (run r03).
- The trunk and its leaf trees: every trunk-report target met after the tree
  in run r05 (insertion 2.627 ns, skew 0.484 ns, gate spread 90 ps, 93.6% of
  the ev_clk flops gated).
- Routing with no violation, LVS and antennas clean, no TopMetal2 shape
  (run r04b).
- The project's own checks: the four-state simulation of the RTL, the scan
  flush through all sixteen chains, and the TopMetal2 check pass.
- The early sign-off run on the placed database (lock, sdc, constrained,
  exceptions) passes.

What is open:

- Sign-off: the items of `signoff/pending`, from the whole run on r04b's
  layout. LVS, routing, antennas and the placement checks pass there; the
  final netlist could not be read, setup misses at the slow corner and hold in
  both modes, and the kit's DRC deck had not finished.
- The clock figures on a routed layout: r05 meets insertion and skew after the
  tree, and its routing is under way.
- The RTL freeze, which waits for the routed design and its sign-off run.
- The cell count, which is about twice the first estimate of 31,000 and within
  the ceiling of 62,000. Each queue engine is about 5,500 cells.

## Documents

- `doc/specification.rst`: the plan that is the specification, with the
  floorplan, clocking, budgets and their derivations.
- `doc/interface.rst`: ports, registers, the register port and the outcome of
  every meeting of requests.
- `doc/design_review.rst`: the review table and the tests or runs that cover
  each finding.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something.

## Building

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants; the flow through placement with its checks; the early sign-off run |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow stages into `build/`, each rerun when the content of its inputs changes |
| `make trunk` | the trunk report at every corner and mode |
| `make picture` | the layout picture of the newest database |
| `tb/run.sh` | the testbench runs outside sign-off |
| `tests/unit/run*.sh` | the unit testbenches |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files.
