===============================================================================
Run r01: first synthesis and placement
===============================================================================

The first full synthesis of the RTL at commit 2868c0f (FIFO_DEPTH 8, 14 scan
ports) was taken through floorplan and global and detailed placement with the
flow of commit 9e8717c, on 8 threads. Timing was read at the slow corner with
placement parasitics, ideal clocks and the func constraints. No timing repair
beyond the placer's own repair_design had run.

Size
----

The synthesized netlist held 66,880 cells and 1,804,892 um2, of which 891,441
um2 are the ten SRAMs. About 4,560 ABC buffers were removed at the floorplan,
and the floorplan step then added 7,224 tie cells, one for each flop without a
reset. The queue engine alone came to about 5,900 cells a channel, against
2,800 in the first estimate, and the logic area to 1,043,766 um2 with scan
flops. The outline derived from that area at 53% and 4:1 gave a core of
3,821.76 x 956.34 um and a die of 3,845.76 x 986.58 um (52.9% at the
floorplan, 56% after placement).

Timing
------

The worst paths were all inside the queue engines::

  Startpoint: gen_channel[2].u_channel/u_queue_engine/pending_word[16]
  Endpoint:   gen_channel[2].u_channel/u_queue_engine/window_word[0][8]
     7.807   data arrival time
     6.564   data required time
    -1.243   slack (VIOLATED)

The path runs through a 24-bit order compare of about 20 gates and then a
select that fans out through 1.6 ns of placement buffers to the 64 bits of the
head window.

The following table gives the placed slack per clock.

======================  ==========  ==========  =========
Clock                   WNS (ns)    TNS (ns)    Failing
======================  ==========  ==========  =========
ev_clk                  -1.243      -784.2      1,943
rx_clk                  +2.83       0           0
reg_clk                 +7.29       0           0
crossings (max delay)   +0.31       0           0
======================  ==========  ==========  =========

Decisions
---------

The queue engine's select fan-out and compares are reworked in the RTL, and
the scan ports go from 14 to 16, because 7,722 ev_clk flops did not fit in
twelve chains of 600. FIFO_DEPTH goes from 8 to 5, the smallest depth that
covers the credit round trip of 5 cycles, since the cell count is well over
the first estimate. Tie cells are to be shared between neighbouring flops.

Not checked: hold at the fast corner in func mode, congestion beyond the
placer's weighted figure of 1.11, and the clock tree.
