===============================================================================
Run r03: placement with the reworked queue engine
===============================================================================

The RTL of commit 978ea88 (FIFO_DEPTH 5, 16 scan ports, the queue engine with
registered compares) was taken through synthesis, floorplan and placement by
``make ci-place`` into the project's build folder, on 8 threads. The placed
database includes scan flops, shared tie cells and one bounded round of
repair_timing before detailed placement. Timing was read by
flow/report_placed.tcl at the slow corner with placement parasitics, ideal
clocks and the func constraints in the flow's free-scan view.

Size
----

Synthesis gave 59,943 cells (1,706,540 um2 with the ten SRAMs), of which about
4,600 ABC buffers are removed at the floorplan. Each channel is about 176,000
um2 including its SRAM. The derived outline is a core of 3,640.8 x 910.98 um
in a die of 3,664.8 x 941.22 um. Utilization was 52.96% at the floorplan and
54.85% after placement, with 7,018 scan flops in 16 chains.

Timing
------

The following table gives the placed slack per path group.

======================  ==========  ==========  ============================
Group                   WNS (ns)    TNS (ns)    Worst endpoint
======================  ==========  ==========  ============================
ev_clk                  +0.16       0           scan_out[13]
rx_clk                  +2.77       0           scan_out[14]
reg_clk                 +7.60       0           u_reg_port/table_wdata[14]
asynchronous            +0.24       0           a pulse generator RESET_B
ev_clk hold (fast)      -0.24       n/r         a queue SRAM A_DIN
======================  ==========  ==========  ============================

No functional endpoint misses setup. Against r01 the queue engine's worst
path went from -1.243 ns to a met figure. The hold misses at the SRAM inputs
are expected before the tree and hold repair.

Checks
------

flow/check_placed.tcl passed. The floorplan check passed once it was given
the stage settings files, which this run's Makefile did not yet pass to it.

Not checked: the clock tree, routing and sign-off.
