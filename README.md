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

The block is **not signed off**. Run r05 is routed with no violation and
streamed to GDS. The sign-off command passes on it for equivalence, the
final-netlist simulations, crossings, structure, routing, antennas, the grid,
power and IR drop, and misses setup and recovery by about 0.65 ns, hold in
shift mode, a few electrical limits and one clock-pin slew (`signoff/pending`).
The table below gives the targets of the specification against what has been
measured, with the run and commit of each figure. The block is one flat
level, so the sign-off command's timing is its flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, 5% OCV, routed and extracted | slack >= 0 | -0.663 ns, 42 endpoints in the lookup; recovery -0.628 ns: **missed** | r05, c3d6397 |
| Hold, every corner, routed and extracted | slack >= 0 | func met at every corner; shift -0.263 ns at the fast corner: **missed** | r05 |
| ev_clk insertion delay, routed | <= 3.0 ns | 2.879 ns slow, 1.937 typical, 1.401 fast | r05 (trunk report) |
| ev_clk skew, routed | <= 0.6 ns | 0.540 ns slow, 0.410 typical, 0.317 fast | r05 (trunk report) |
| Arrival spread at the nine regional gates, routed | <= 200 ps | 196 ps slow, 151 typical, 119 fast | r05 (trunk report) |
| ev_clk flops behind regional gates | >= 75% | 93.6% | r05 |
| Static IR drop per rail | <= 3% | 0.33% (3.9 mV) at 58.8 mW on the workload | r05, signoff ir |
| Sustained appends | >= 2.0 actions per cycle | 2.000 (`test=workload`, RTL) | signoff bench, 57a7663 |
| Event word at the pins to queue entry, uncontended append | <= 17 cycles | 16 or 17 cycles by design | specification, section 2.6 |
| Starting utilization, 4:1 outline | 53% | 52.96% at the floorplan, 54.85% placed | r03, 978ea88 |
| Cells | 31,000 planned, ceiling 62,000 | 59,943 synthesized (about 55,300 without ABC buffers) | r03, 978ea88 |
| DRC, LVS | no error | DRC clean (the kit's deck with the extra rules, 0 markers) and LVS clean on r04b's GDS; not rerun on r05 | r04b, 2af0eb8 |

## Status

What is closed:

- The RTL of every unit at full size, with all ten SRAMs and eight channels.
- The self-checking testbench and reference model: eleven runs pass on the RTL,
  including the workload run; they catch 27 of 30 mutants over all modules and
  15 of 20 in control logic (bars 26 and 14), and cover 97.8% of the RTL's
  lines and 96.8% of its branches (bar 90%).
- The trunk and its leaf trees: every trunk-report target met on the routed
  layout of r05.
- Routing with no violation; on r05 the final netlist is equivalent to the
  synthesized one and to the RTL, passes the testbench, and has no
  unlisted crossing; DRC and LVS were clean on r04b's GDS.
- The project's own checks: the trunk report, the four-state simulation of
  the RTL, the scan flush through all sixteen chains, the floorplan check and
  the TopMetal2 check pass.

What is open:

- The items of `signoff/pending`: setup and recovery in the lookup at the slow
  corner, hold in shift mode (the flow repairs hold in func mode only), the
  scan-enable slew at the east gates' test buffers, the fanout of six
  clock-tree roots, the action-list SRAM's DOUT load, one clock-pin slew, and
  the sign-off record file, which waits for a run free of misses.
- The RTL freeze, which waits for a sign-off run without these misses.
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
