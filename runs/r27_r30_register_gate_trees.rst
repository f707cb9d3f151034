===============================================================================
Runs r27 to r30: clock trees with register-level gates
===============================================================================

Runs r27 to r30 built the clock tree of release 2.0 on placed databases and
read it with the trunk report, at 8 threads. Every figure here is a
placement estimate at the clock-tree stage (clock wires at Metal5 values),
at the slow corner and in func mode. Release 1.2's sources read, through the
same stage and report, 0.500 ns of skew and 2.644 ns of insertion delay
(placed database of run r26).

=====  ===========================================================  =========  ========  ====================
Run    Tree                                                         Insertion  Skew      Result
=====  ===========================================================  =========  ========  ====================
r27a   release 1.2's netlist, sg13g2_buf_8 leaves, last stages of   2.903 ns   0.815 ns  skew missed
       five flops by count, SRAM pins a last stage early
r27b   as r27a, groups within 40 um, SRAM pins behind an            2.712 ns   0.567 ns  met, 2,978 balance
       sg13g2_buf_2 of their own                                                          buffers
r27    gated RTL, groups within 60 um                               2.848 ns   0.707 ns  skew missed
r28    r27 with the far branches on the gate driver's output        n/r        n/r       stopped, ODB-0370
r29    r27 with the lookup's first group halved                     2.858 ns   0.717 ns  skew missed
r30    r29 with the lookup gate cloned for its far branches, groups 2.611 ns   0.468 ns  met at every corner
       cut by estimated load (27 fF)
=====  ===========================================================  =========  ========  ====================

Leaf buffers
------------

Release 1.2's tree builder chose sg13g2_buf_16 for every leaf buffer, and
its 1,384 leaf buffers took 24.03 mW of the workload's 58.78 mW (run r24).
On a leaf net of eight sinks sg13g2_buf_8 is as fast and takes half the
internal energy and input capacitance, so the leaf trees of r27 onwards use
it alone. On release 1.2's netlist the channels' mean arrivals came out
within 0.02 ns of the sg13g2_buf_16 tree's (r27a against r26).

Last stages
-----------

In r27a the balance buffers were cut by count alone. A leaf net's outlying
flops then shared a last stage with flops 300 to 400 um away, and the worst
took 0.50 ns with a 0.55 ns slew::

    delay 0.495 span 413.1 slew 0.548 ev_clk_gate_driver_lookup_half_balance_61_cell
    delay 0.412 span 312.5 slew 0.440 ev_clk_gate_driver_channel0_balance_1_cell
    mean delay 0.209 mean span 57.8
    span>60um: 402

A limit of 40 um on the group's half perimeter (r27b) more than doubled the
balance buffers (2,978 for 6,784 flops), and 60 um (r27) gave 1,713 gate
clones and 634 balance buffers on the gated RTL. From r30 a group is held to
an estimated 27 fF of pins and wire, which gave 1,429 clones and 536 balance
buffers.

SRAM clock pins
---------------

On the input net of the nearest last stage, the channel 1 queue SRAM's
``B_CLK`` arrived at 2.087 ns, 0.2 ns before the region's first flop, and set
the earliest arrival of r27a. Behind an sg13g2_buf_2 of its own it arrives
about 0.1 ns before the flops on that net, and no SRAM pin was the earliest
sink from r27b on.

The lookup
----------

In r27 the lookup's sinks arrived 0.3 ns after the channels' on average
(2.716 against 2.30 to 2.50 ns), and its latest sink set the skew. Its gate
drove the gate driver and the first buffers of two far branches and took
0.35 ns, against 0.20 ns for a channel gate with one buffer::

    ev_clk_trunk_lookup_pad_r3_cell     sg13g2_buf_16    arr 1.344
    u_clock_reset/u_lookup_gate/u_cell  sg13g2_slgcp_1   arr 1.697  fanout 3

In r28 the branches started from the driver's output, which is a leaf net
that the tree builder takes whole, and it stopped on the branch's first
buffer::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance ev_clk_branch_lookup_2_0_cell

In r29 the lookup's first group, 1.6 times a channel's, was halved, which
took one leaf level off the lookup's tree but gave its gate a fourth load
(0.43 ns), and the lookup's sinks arrived 0.38 ns after the channels'. In
r30 the gate drives the driver and the second half's driver, and a clone of
it on the same clock, enable and test enable drives the two branches. The
lookup's sinks then arrived 0.15 ns after the channels' (2.732 against
2.577 ns, the repair stage's estimate), and the trunk report read::

    slow corner, func mode
      gate arrival spread                 0.080 ns  target <= 0.2    met
      insertion delay, worst              2.611 ns  target <= 3.0    met
      skew                                0.468 ns  target <= 0.6    met
      flops behind a gate                 0.936     target >= 0.75   met
      flops behind a register-level gate 5194 of 6760 (76.8%)

The repair after the tree left setup at +0.071 ns and hold at +0.150 ns in
r27. Hold and setup after the tree of r30 and the routed figures are those
of run r31.
