==========================
Sora-EVR Integration Notes
==========================

1. Block
========

Sora-EVR is delivered to the chip as one hardened block, ``sora_evr``, in IHP
SG13G2. It lies between the output driver bank on the north and the host and
readout controller on the south, takes the link words of the PHY on its west
edge and drives one pulse output for each of its eight channels to the driver
bank. Its function, clocks and budgets are given in the Sora-EVR Event
Sequencer Specification, and what is seen at its ports and registers in the
Sora-EVR Interface. These notes give what the chip needs to place, power,
clock, constrain and test the block.

The figures below come from run r18, the build of Release 1.1: the flow
built in a fresh clone, with the stages up to the clock tree taken from
earlier builds of equal inputs, routed and streamed to GDS, and signed off
by ``make signoff`` at commit 7f2f92d with SIGNOFF PASS. Its RTL carries one
change made after the RTL freeze, the refill cancel of the Sora-EVR Design
Review, row 21. The sign-off figures come from the whole sign-off run of
run r18. A few figures that run r18 did not make name the run that did.

Release 1.2, the first ECO, changes only what ``reg_rdata`` shows outside
a read's acknowledge (section 6.2). Its layout is Release 1.1's routed
database with the patch's gates added (116 cells) and the released cone
removed (36 cells). It is not signed off: its misses are listed in the
Sora-EVR Release 1.2 note, and Release 1.1 stays the signed-off layout.
Pins, outline, placement of every released cell, the clock tree and the
grid are those of Release 1.1, so the figures below hold for both releases
within the changes listed in that note.

The main figures of the block are listed below.

=============================  ==============================================  ======================
Figure                         Value                                           Run
=============================  ==============================================  ======================
die                            3,672.00 x 941.22 um                            r13, fixed at RTL
                                                                               freeze
core                           3,648.00 x 910.98 um, lower left corner at      r13
                               (12.00, 15.12) um
standard cells                 67,446, 1,033,511 um2                           r18
SRAM macros                    10, 891,441 um2                                 r18
utilization                    53.1 % at the floorplan, 57.9 % routed          r18
supply                         VDD and VSS, 1.20 V at the typical corner       r18
power on the workload          58.78 mW at the typical corner (estimate)       r18
static IR drop in the block    0.29 % (3.52 mV) on VDD, 0.31 % (3.76 mV) on    r18
                               VSS
=============================  ==============================================  ======================


2. Outline and orientation
==========================

The block is a 4:1 rectangle with its long axis east to west and is placed
in the chip without rotation or mirroring (R0). The north edge then faces the
driver bank, with channel 0 at its west end and channel 7 at its east end, and
the register port lies at the west end of the south edge, toward the host and
readout controller. The link, clock, reset and scan pins are on the west edge,
and the east edge has no pin. Mirroring the block would reverse the pulse
order.

The core sits 12.00 um inside the die on the west and east edges and 15.12 um
on the south and north edges. The eight queue SRAMs stand in two rows along
the north and south core edges, flush east, with their pins facing the spine
at the core's mid-height. The front end, the lookup and the register port
lie in the west region, the lookup between its two SRAMs. The action-list SRAM
stands flush with the west core edge at the north of the west region, pins
facing south, and reaches 37.8 um into the first column. The map SRAM stands
on the south core edge, 30 um west of the channel 1 SRAM, pins facing north.
The register port pins lie on the south edge west of the map SRAM. The
macros of run r13 stand at these places, given in the Sora-EVR Event
Sequencer Specification, section 9.2. Signals are routed on Metal2 to
Metal5, and the power grid uses Metal1, Metal4, Metal5 and TopMetal1. Nothing
of the block is drawn on TopMetal2, which belongs to the chip, and the
TopMetal2 check of the project found no shape on that layer in the GDS of run
r13.


3. Pins
=======

The pins are placed by the pin order, Block pins by edge, layer and position.
It gives every port its edge, layer and position in um from the die's
south-west corner to the pin's centre, y on the west edge and x on the north
and south edges. A bus runs from its first bit at the given position, one
pitch apart per bit. The pin order is summarized below.

=====  ======================================  ======  ========================  =========
Edge   Pins, first bit first                   Layer   Position (um)             Pitch (um)
=====  ======================================  ======  ========================  =========
West   ``scan_out[0]`` to ``scan_out[15]``     Metal3  329.70 down to 254.10     5.04
West   ``scan_in[0]`` to ``scan_in[15]``       Metal3  410.34 down to 334.74     5.04
West   ``scan_en``, ``scan_mode``,             Metal3  415.38 up to 440.58       5.04
       ``scan_clk``, ``reg_rst_n``,
       ``ev_rst_n``, ``rx_rst_n``
West   ``ev_clk``                              Metal3  470.82, spine height
West   ``link_data[0]`` to ``link_data[15]``   Metal3  501.06 up to 576.66       5.04
West   ``rx_clk``                              Metal3  581.70
West   ``link_k[0]``, ``link_k[1]``            Metal3  586.74, 591.78            5.04
North  ``pulse_out[0]``, ``pulse_out[1]``      Metal4  743.04, 744.00            0.96
North  ``pulse_out[2]``, ``pulse_out[3]``      Metal4  1,476.00, 1,476.96        0.96
North  ``pulse_out[4]``, ``pulse_out[5]``      Metal4  2,208.96, 2,209.92        0.96
North  ``pulse_out[6]``, ``pulse_out[7]``      Metal4  2,941.92, 2,942.88        0.96
South  ``reg_req``, ``reg_wr``                 Metal4  32.16, 36.96              4.80
South  ``reg_addr[0]`` to ``reg_addr[15]``     Metal4  41.76 up to 113.76        4.80
South  ``reg_wdata[0]`` to ``reg_wdata[31]``   Metal4  118.56 up to 267.36       4.80
South  ``reg_clk``                             Metal4  272.16
South  ``reg_rdata[0]`` to ``reg_rdata[31]``   Metal4  276.96 up to 425.76       4.80
South  ``reg_ack``, ``reg_irq``                Metal4  430.56, 435.36            4.80
East   none
=====  ======================================  ======  ========================  =========

The west pins are 0.6 x 0.3 um on Metal3 and the north and south pins 0.3 x
0.6 um on Metal4, as in run r13. The link pins sit together with ``rx_clk``,
because the PHY forwards the clock with the words. Each pair of pulse pins
lies in the routing gap west of its SRAM column, so the chip reaches them
between the north SRAMs.

Run r13 was built with this pin order, and its pins lie where the table above
places them. Runs up to r11 had the register port pins spread over the south
edge of the whole west region.


4. Power
========

4.1 Supply pins and grid
------------------------

The block has one supply, VDD, and its ground, VSS. The SRAM supplies (VDD!
and VDDARRAY! in the macros, VSS!) are joined to them inside the block. The
supply pins are TopMetal1 stripes that run north to south over the full core
height, listed below as built in run r13.

=====  =======  ==========  ===========  ====================  ===================  ==========
Net    Stripes  Width (um)  Length (um)  First centre x (um)   Last centre x (um)   Pitch (um)
=====  =======  ==========  ===========  ====================  ===================  ==========
VSS    49       2.2         911.42       25.6                  3,654.4              75.6
VDD    49       2.2         911.42       30.0                  3,658.8              75.6
=====  =======  ==========  ===========  ====================  ===================  ==========

Below the stripes, Metal5 straps 2.0 um wide run east to west every 100.8 um,
a Metal4 strap lies under each TopMetal1 stripe, and Metal1 rails follow the
cell rows. Over each SRAM, Metal5 straps every 16.8 um join the macro's
Metal4 supply pins to TopMetal1. The strap figures are given in the Sora-EVR
Event Sequencer Specification, section 9.5.

The chip joins its TopMetal2 straps, which run east to west, to the stripes
through TopVia2 where they cross. Every stripe of each net must be joined,
because the block's own drop below is computed with all 49 fed. The chip's
TopMetal2 lines over the block keep the kit's rule TM2.bR, 5 um of spacing
where a line wider than 5 um runs beside another for more than 50 um.

4.2 IR drop
-----------

The specification limits the static IR drop to 3 % of the supply on each
rail, from the chip's supply to every cell, and the drops of the chip's grid
and of the block add. The share that the block leaves for the chip is listed below, at the
typical supply of 1.20 V.

====  ===============  =========================  ==================  ===
Rail  Limit            Block                      Left for the chip   Run
====  ===============  =========================  ==================  ===
VDD   3 % (36.0 mV)    0.29 % (3.52 mV)           2.71 % (32.5 mV)    r18
VSS   3 % (36.0 mV)    0.31 % (3.76 mV)           2.69 % (32.2 mV)    r18
====  ===============  =========================  ==================  ===

The block's figure is the sign-off run's static drop at the power of the
workload (section 9), with ideal supplies on its 49 TopMetal1 stripes of each
net. The largest drops lie in the west region, on VSS at the always-on
branch of the ev_clk tree and on VDD at the rx_clk tree. The chip's grid must
therefore hold the drop from its supply to the block's stripes within 2.69 %
on both rails. The average supply current on the workload is 49.0 mA
(58.78 mW at 1.20 V, run r18).


5. Clocks
=========

5.1 Clocks and trees
--------------------

The block takes the four clocks below. Every functional clock passes a clock
mux at its port, which selects ``scan_clk`` when ``scan_mode`` is 1.

========  ========  ===========  ====================  =====  ============================================
Clock     Port      Period (ns)  Setup / hold          Mode   Tree
                                 uncertainty (ns)
========  ========  ===========  ====================  =====  ============================================
ev_clk    ev_clk    7.142        0.21 / 0.05           func   trunk along the spine, nine regional gates,
                                                              always-on branch
rx_clk    rx_clk    7.142        0.21 / 0.05           func   small tree at the west edge
reg_clk   reg_clk   20.0         0.6 / 0.05            func   small tree at the south-west corner
scan_clk  scan_clk  40.0         0.6 / 0.05            shift  through the three clock muxes
========  ========  ===========  ====================  =====  ============================================

5.2 ev_clk and the driver bank
------------------------------

The pulse outputs are timed against the driver bank's clock taken at the
mean arrival of ev_clk at the block's port registers. The chip must therefore
build the driver bank's clock to arrive at that time, and any difference
comes out of the 2.9 ns output budget for setup or out of the hold margin.
The insertion delay of ev_clk is held at 3.0 ns or less at every flop and
SRAM clock pin for that reason. The ev_clk figures of release 2.1 are
listed below, read without the OCV derate. They are those of the trunk
report of run r38 (commit 113303c), read on the final routed database,
each corner on its own parasitics: the nominal extraction at typical, and
its capacitance times 1.12 at slow and 0.88 at fast, which are the files
that the sign-off run of r38 timed (equal to them but for the date line and
the hierarchy divider). The mean arrival at the port registers is that of the same
sign-off run's clock check. The README sets release 1.2's figures beside
them (run r24).

=================================================  =============  ======  =======  ======  ===
Figure                                             Target         Slow    Typical  Fast    Run
=================================================  =============  ======  =======  ======  ===
mean arrival at the ev_clk port registers (ns)                    2.621   1.677    1.140   r38
mean arrival at all ev_clk sinks, func (ns)                       2.6225  1.6780   1.1406  r38
worst insertion delay, func (ns)                   3.0 or less    2.822   1.828    1.292   r38
worst insertion delay, shift (ns)                  3.0 or less    2.836   1.832    1.297   r38
skew, func (ns)                                    0.6 or less    0.455   0.305    0.246   r38
skew, shift (ns)                                   0.6 or less    0.455   0.305    0.246   r38
arrival spread at the nine regional gates (ns)     0.200 or less  0.017   0.017    0.008   r38
ev_clk flops behind a regional gate                75 % or more   93.6 %  93.6 %   93.6 %  r38
=================================================  =============  ======  =======  ======  ===

Run r38 meets every target at every corner and mode. The worst insertion
delay at the slow corner lies 0.164 ns inside its target (shift mode), and
at 2.978 ns with the 5 % late derate. Of the 6,760 ev_clk flops, 5,194 also
lie behind a register-level gate, which is the last stage of their leaf
tree (specification, section 6.8).

5.3 rx_clk, reg_clk and scan_clk
--------------------------------

The link inputs are timed against the ``rx_clk`` pin, because the PHY
forwards its clock with the words. The chip must route ``rx_clk``,
``link_data`` and ``link_k`` from the PHY as a matched group, and the skew
between them counts against the link input window (section 6.1). The block
absorbs its own rx_clk tree, and hold on the link inputs is mended inside the
block against that tree. The register port is timed from the mean arrival of
reg_clk at its port registers, so the host's clock should arrive at that
time.

In shift mode only ``scan_clk`` runs. It reaches the ev_clk mux directly and
the rx_clk and reg_clk muxes through a delay line of its own, so that the
three trees arrive together. The rx_clk, reg_clk and scan_clk figures are
listed below. The two tree offsets are those of the trunk report of run r38
(commit 113303c), each corner on its own parasitics, and the other figures
those of its sign-off run's clock check.

=====================================================  =======  =====  =======  =====  ===
Figure (ns)                                            Limit    Slow   Typical  Fast   Run
=====================================================  =======  =====  =======  =====  ===
mean arrival at the rx_clk port registers                       0.683  0.426    0.279  r38
mean arrival at the reg_clk port registers                      0.751  0.469    0.305  r38
mean arrival at the scan_clk port registers, shift              2.623  1.672    1.138  r38
rx_clk tree from the ev_clk mean, shift                1.2      0.306  0.255    0.210  r38
reg_clk tree from the ev_clk mean, shift               1.2      0.246  0.214    0.182  r38
scan_clk port registers from their mean, shift         1.2      0.305  0.252    0.205  r38
=====================================================  =======  =====  =======  =====  ===


6. Port budgets and register port
==================================

6.1 Port budgets
----------------

The constraints of the block give the port budgets below by interface. The
link inputs count from the ``rx_clk`` pin, and the other ports from the mean
arrival of their clock at the block's port registers. The budget inside the
block is the one that the Sora-EVR Event Sequencer Specification, section 10,
derives.

=================  ==============================================  ========  ============  ==========================
Interface          Ports                                           Clock     Delay max /   Budget inside the block
                                                                             min (ns)
=================  ==============================================  ========  ============  ==========================
link               ``link_data``, ``link_k``                       rx_clk    in 3.2 / 0.0  3.5 ns plus the rx_clk
                                                                                           insertion, hold mended on
                                                                                           the inputs
pulse outputs      ``pulse_out``                                   ev_clk    out 2.9 /     4.0 ns
                                                                             0.0
register port in   ``reg_req``, ``reg_wr``, ``reg_addr``,          reg_clk   in 9.0 / 0.0  10.2 ns
                   ``reg_wdata``
register port out  ``reg_rdata``, ``reg_ack``, ``reg_irq``         reg_clk   out 8.0 /     11.4 ns
                                                                             0.0
scan, func         ``scan_in[0]`` to ``[13]``, ``scan_out[0]`` to  ev_clk    3.571 / 0.0   half the period
                   ``[13]``, ``scan_clk``, ``scan_mode``,
                   ``scan_en``
scan, func         ``scan_in[14]``, ``scan_out[14]``               rx_clk    3.571 / 0.0   half the period
scan, func         ``scan_in[15]``, ``scan_out[15]``               reg_clk   10.0 / 0.0    half the period
resets             ``rx_rst_n``, ``ev_rst_n``, ``reg_rst_n``       none      7.142 from    asynchronous
                                                                             pin to
                                                                             synchronizer
shift              every port                                      scan_clk  16.0 / 0.0    24.0 ns less uncertainty
=================  ==============================================  ========  ============  ==========================

Every input is driven by an sg13g2_buf_4 and every output loaded with 10 fF
in the constraints. The port registers of each clock lie within 0.5 ns of its
mean arrival (1.2 ns for scan_clk). In run r18 they lay within 0.129 ns for
ev_clk, 0.006 ns for rx_clk, 0.026 ns for reg_clk and 0.215 ns for scan_clk
at the slow corner. Every path from or to a port met setup and hold at every
corner in run r18. The worst output setup slack was +1.277 ns (``scan_out[14]``,
slow corner) and the worst pulse output hold slack +0.237 ns (fast corner).

6.2 Read data on the host bus
-----------------------------

The receiver's host bus ORs the read data of all its blocks. From release
1.2, the first ECO of the block, ``reg_rdata`` is 0 in every reg_clk cycle
except those in which ``reg_ack`` is high for a read, and in those it holds
the data word read. It is 0 during a write's acknowledge, throughout
``reg_rst_n`` and after its release until the next read is acknowledged. The
chip can therefore OR ``reg_rdata`` onto the bus without a gate of its own.
The data word stays on ``reg_rdata`` until ``reg_ack`` falls, which can be up
to 4 cycles after the host drops ``reg_req``. The host must therefore see
``reg_ack`` low before it captures the read data of another block, or the two
words are ORed. The exact timing is given in the Sora-EVR Interface, section 5.1, Handshake.

``reg_rdata`` stays a flop output of reg_clk, so the chip's path from the
pin through the OR to the host controller's capture register must stay within
the 8 ns output delay of section 6.1. Release 1.1 held ``reg_rdata`` at the
last value loaded, also after a write's acknowledge, so its read data had to
be gated before the OR.

6.3 Register port latencies
---------------------------

The latency of each phase of the handshake, in reg_clk cycles at ev_clk
140 MHz and reg_clk 50 MHz, is given in the Sora-EVR Interface, section 5.1,
Handshake, and that of ``reg_irq`` in section 5.3, Interrupt. Their bounds
are derived from the RTL and the clock periods. The testbench runs of release
1.2 measured figures within those bounds at the nominal periods, for example
5 cycles from ``reg_req`` to ``reg_ack`` for a register access and 6 for a
MAP or ACTION access. Those simulations have ideal synchronizers, so the
measured figures are not bounds, and the chip must be designed to the derived
ones. Every figure can move by one cycle with the phase between the clocks,
so the host controller must follow the four-phase handshake rather than count
cycles. reg_clk may run at any frequency up to 50 MHz, at which the port is
timed; at a lower one the figures are derived again from the two periods, as
the Sora-EVR Event Sequencer Specification, section 2.9, does at 50 MHz.


7. Resets
=========

The three resets are active low. Each is asserted asynchronously in its own
domain and released on the second edge of that domain's clock through a
synchronizer inside the block, so the chip may assert and release them at any
time. Each must be held for at least its minimum length with every clock
running, at power-up as well. The minimum lengths of the Sora-EVR Event
Sequencer Specification, section 8.2, are listed below.

=============  ==============  ==================  ====================================================
Reset          Domain          Minimum             Longest need
=============  ==============  ==================  ====================================================
``rx_rst_n``   rx_clk          150 ns              elastic buffer flush, 7 cycles
``ev_rst_n``   ev_clk          400 ns and 20       elastic buffer flush and the register port handshake
                               reg_clk cycles
``reg_rst_n``  reg_clk         400 ns and 20       capture in ev_clk and the register port handshake
                               reg_clk cycles
=============  ==============  ==================  ====================================================

No port accepts a transfer while the logic behind it is in reset. The effect
of each reset on every domain is given in the Sora-EVR Interface, section 6.
In shift mode ``scan_mode`` holds every synchronized reset inactive, so a
reset pin held by the tester cannot stop the chains.


8. Scan
=======

The flops of the block are scan flops in 16 chains, each inside one clock
domain and none longer than 600 flops. The flops behind the regional gates count as ev_clk. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and the chains are stitched by
location after placement. The chains of run r18 are listed below, with the
same lengths as those of runs r11 and r13.

=========  ========  =====================
Chain      Domain    Flops
=========  ========  =====================
0 to 12    ev_clk    485 each
13         ev_clk    479
14         rx_clk    175
15         reg_clk   91
all                  7,050
=========  ========  =====================

The scan controls are held as listed below.

=====================  =============  ===========  ============================================
Mode                   ``scan_mode``  ``scan_en``  Clocks
=====================  =============  ===========  ============================================
func                   0              0            ev_clk, rx_clk and reg_clk
shift                  1              1            scan_clk at 25 MHz alone
=====================  =============  ===========  ============================================

In func both controls are static, and the chip holds them at 0. In shift the
clock muxes select ``scan_clk``, ``scan_en`` holds every regional gate open
and shifts the chains, and ``scan_mode`` holds the synchronized resets
inactive. A load of the longest chain takes 485 cycles, 19.4 us at 25 MHz.

The project's scan flush shifted 1,503 cycles of 40 ns through every chain of
the final netlist of run r18, with all 7,050 flops in chains, and passed.
These two timing modes are the only ones constrained. Capture with
``scan_mode`` at 1 and ``scan_en`` at 0 is not timed, and the block comes
with no test patterns (section 11).


9. Power
========

The sign-off run computes the power of the final netlist with its extracted
parasitics in func mode at the typical corner (1.20 V, 25 C), because the
sign-off configuration names no other mode or corner. The activity comes from
the testbench's workload run (``test=workload``, rx_clk phase 0.50, seed 10)
on the final netlist, with ev_clk and rx_clk at 7.142 ns and reg_clk at
20 ns. This run sustains two actions per cycle spread over the eight channels
(Sora-EVR Event Sequencer Specification, section 2.8). The simulation has no
cell delays, so glitch power is left out. The idle power comes from a
gate-level run of the project's own (``make idle-power``): the link sends
only idle characters, the queues are empty and the host is quiet for 2,500
ev_clk cycles after a short burst of events has drained. The figures are
listed below.

=====================================  ===============  =================
Figure (typical corner, estimates)     Release 1.2      Release 2.0
=====================================  ===============  =================
workload power                         58.79 mW (r26)   31.60 mW (r36)
clock network                          26.64 mW         13.29 mW
flops                                  24.30 mW         9.74 mW
combinational logic                    3.57 mW          4.29 mW
SRAM macros                            4.28 mW          4.28 mW
idle power (own script)                9.67 mW          6.56 mW (r35)
=====================================  ===============  =================

The release 2.0 figures come from the sign-off run of run r36, and the idle
power from run r35's layout, which is r36's byte for byte. The clock
network, flop, combinational and SRAM figures of each release add up to
its total.

Every figure rests on the typical corner alone and is an estimate for the
other corners. In release 2.0, 5,194 of the 6,760 ev_clk flops sit behind a
register-level gate, whose enable is the load condition of its registers
(specification, section 6.8), and 93.6 % of them behind a regional gate.


10. Hand-off views
==================

``make views`` builds the hand-off views from the final routed database and
reads each one back with a script of the project's own. The views are listed
below.

================  ===================================================================
View              Content
================  ===================================================================
GDS               the layout streamed from the routed database, with the kit's
                  SRAM layouts merged
LEF               abstract of the block with its outline, signal pins, TopMetal1
                  supply pins and obstructions
Liberty           timing model of the block in func mode, one each at the slow
                  (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
                  corners, with the parasitics of its corner
netlist           Verilog of the final netlist, once without and once with supply
                  pins
SPEF              parasitics extracted from the routed database, one file for each
                  corner. The kit's extraction rules are nominal, so the slow and
                  fast files scale the capacitance by 1.12 and 0.88; in run r38
                  the three files equal those that sign-off timed but for the
                  date line and the hierarchy divider.
SDC               constraints of func mode and of shift mode
================  ===================================================================

The pin order, Block pins by edge, layer and position, is handed over with
the views, and ``make trunk`` gives the trunk report with the gate arrivals and
the gated-flop share at every corner and mode. The Liberty models cover func
mode alone, so timing of scan shift at the chip level uses the netlist, the
SPEF and the shift-mode SDC.


11. Sign-off and what it leaves out
===================================

The whole sign-off run of run r18 ended SIGNOFF PASS for sora_evr, with 29
checks passed, DRC (0 markers) and LVS among them, and nothing listed as
pending. Setup is met at every corner and mode, with +0.132 ns at the slow
corner in func mode (a crossing path of the register port into its read
data, under its max-delay bound), and hold with +0.015 ns at the fast corner
in shift mode and +0.087 ns in func mode. The release note, Sora-EVR
Release 1.1, lists the whole result.

The following have not been run or are not covered by the sign-off run:

- DRC and LVS inside the SRAM macros, which the decks take as black boxes,
  and the density rules
- power and IR drop at the slow and fast corners, and the idle power
- timing of scan capture, and test patterns
- reading the hand-off views into a chip-level flow
