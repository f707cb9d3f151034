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

![Routed layout of run r11: channels 0 to 7 in colour, lookup black, front end grey, SRAMs light grey](runs/layout.png)

The block is **not signed off**. Run r11, built by `make signoff` from a
clean checkout, is routed with no violation and streamed to GDS. Its whole
sign-off run ends SIGNOFF FAIL with 27 checks passed, DRC (0 markers) and
LVS among them. It misses setup by 0.200 ns on eleven lookup endpoints and a
few slew and capacitance limits on the same lookup nets, both listed in
`signoff/pending`; the check `record` failed on a pending row for the record
file, which the run had read at its start and which is now removed (the run
wrote `runs/signoff.csv`). The project's trunk report misses its gate
spread, skew and insertion targets at the slow corner. The table below gives
the targets of the specification against what has been measured, with the
run and commit of each figure. The block is one flat level, so the sign-off
command's timing is its flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, 5% OCV, routed and extracted | slack >= 0 | -0.200 ns, 11 endpoints in the lookup, -0.658 ns in all: **missed**; recovery met | r11, 787a1cb |
| Hold, every corner and mode, routed and extracted | slack >= 0 | met: func +0.090 / +0.088 / +0.032 ns, shift +0.090 / +0.088 / +0.020 ns (slow / typical / fast) | r11, 787a1cb |
| ev_clk insertion delay, routed | <= 3.0 ns | 2.990 ns slow (3.008 in shift mode: **missed**), 2.017 typical, 1.462 fast | r11 (trunk report) |
| ev_clk skew, routed | <= 0.6 ns | 0.629 ns slow: **missed**; 0.454 typical, 0.353 fast | r11 (trunk report) |
| Arrival spread at the nine regional gates, routed | <= 200 ps | 224 ps slow: **missed**; 178 typical, 145 fast | r11 (trunk report) |
| ev_clk flops behind regional gates | >= 75% | 93.6% | r11 (trunk report) |
| Static IR drop per rail | <= 3% | 0.33% (3.99 mV) at 59.1 mW on the workload | r11, signoff ir |
| Sustained appends | >= 2.0 actions per cycle | 2.000 (`test=workload`, RTL) | r11, signoff bench |
| Event word at the pins to queue entry, uncontended append | <= 17 cycles | 16 or 17 cycles by design | specification, section 2.6 |
| Starting utilization, 4:1 outline | 53% | 53.1% at the floorplan (die 3,672.00 x 941.22 um, core 3,648.00 x 910.98 um) | r11, 787a1cb |
| Cells | 31,000 planned, ceiling 62,000 | 60,641 synthesized, sign-off's count (55,605 of them logic cells by its count) | r11, 787a1cb |
| DRC, LVS | no error | DRC clean (the kit's deck with the extra rules, 0 markers), LVS clean | r11, 787a1cb |

The trunk targets were all met on r07 (commit dfd6846) before the repair on
the routed layout: insertion 2.946 ns, skew 0.574 ns and gate spread 0.192
ns at the slow corner. That repair routes the whole design again, the clock
trunk included, and the new route moved the lookup gate 0.22 ns ahead of the
channel gates (`runs/r11_clean_checkout.rst`).

## Status

What is closed:

- The RTL of every unit at full size, with all ten SRAMs and eight channels.
  **RTL freeze: commit 2af0eb8.** Every layout from run r04b on is built from
  it. An RTL change after it needs a reason from a report, a review or a
  failing test.
- The self-checking testbench and reference model: eleven runs pass on the RTL,
  including the workload run; they catch 27 of 30 mutants over all modules and
  15 of 20 in control logic (bars 26 and 14), and cover 97.8% of the RTL's
  lines and 96.8% of its branches (bar 90%). Coverage is in CI.
- Routing with no violation and no antenna violation; on r11 the final
  netlist is equivalent to the synthesized one and to the RTL, passes the
  testbench, and has no unlisted crossing; hold is met in both modes at every
  corner.
- The project's own checks on r11: the scan flush through all sixteen chains,
  the four-state simulation of the RTL, the TopMetal2 check of the GDS and the
  placement utilization and floorplan checks pass; the trunk report fails at
  the slow corner (above).

What is open:

- The items of `signoff/pending`: setup on eleven lookup endpoints, and slew
  and capacitance on the lookup's nets to and from the action-list SRAM. The
  detailed router takes those nets around the SRAM, since the lookup's cells
  lie on both sides of it; global route plans them shorter, so repair before
  routing misses them. The repair on the routed layout (`make eco`) fixes
  them on its own extraction, but this router can only route the design again
  from scratch afterwards, which moves them again (runs r08 to r10).
- The trunk report's slow-corner targets, missed after that second route.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow stages into `build/`, each rerun when the content of its inputs changes; `eco` repairs the routed layout on its own extraction and routes it again, in the flow variant `eco`, and `finish` streams that variant to GDS |
| `make signoff` | outside CI: the flow to GDS where its inputs changed, the whole sign-off run with `--record` (renewing `runs/signoff.csv`), then the trunk report, the four-state simulation, the scan flush, the TopMetal2 check and the placement checks; it fails if any of them fails |
| `make trunk` | the trunk report at every corner and mode |
| `make picture` | the layout picture of the newest database |
| `tb/run.sh` | the testbench runs outside sign-off |
| `tests/unit/run*.sh` | the unit testbenches |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files.
