=========================
Sora-EVR Design Review
=========================

1. Scope
========

The Sora-EVR Event Sequencer Specification was reviewed before design work
against the requirements alone. Each finding is a concrete case worked through
the design, step by step, that fails. The specification was changed as the fix
column says, and every fix is covered by the test or run in the last column.
Rows 13 to 16 are cases found after the first fixes were made.

A finding is serious when the case loses, duplicates or misorders an action or
event, or misses a requirement's target. It is minor when the loss is limited
to throughput or to one host write, or when the fix leaves the architecture
as it is.


2. Findings
===========

The findings and their fixes are listed below.

===  ===============================================  ========  ===============================================  ===============================================
No.  Failing case                                     Severity  Fix                                              Covered by
===  ===============================================  ========  ===============================================  ===============================================
1    Window {1000, 1100}, SRAM {1200, 1300}. 1000     serious   An action enters the window directly only when   ``test=order``, a pop in each cycle around a
     fires and a refill of 1200 starts. An action of            the SRAM part is empty and no refill is in       fire, checked against the reference model, and
     1400 popped one cycle later takes the free                 flight. Otherwise the pop waits for the refill   the channel unit case of a pop in each of the
     slot, the refill finds the window full, and                and is sorted by the normal rules.               eight cycles after a fire
     1200 and 1300 never fire.
2    Window {100, 200}, SRAM 300 to 1200 from         serious   Search bounds and insert position are absolute   ``test=order`` and the channel unit case of two
     ``base``. 250 searches to ``base``. 100 fires              addresses and the lower bound follows ``base``.  fires in the search, with the insert position
     and the refill moves 300 into the window and               Each refill is compared with the pending         at ``base``
     advances ``base``. The shift writes 250 in                 action, which takes the window slot when it is
     front of the new ``base``, so 250 never fires              the earlier, and the insert ends.
     and 300 fires twice.
3    Eight single actions for channel 7 spend eight   serious   Each channel returns a Gray pop count to         ``test=stall``, bursts beyond FIFO_DEPTH after
     credits, then the lookup gate closes with the              always-on credit counters (``evr_credit``), so   sparse and late single actions with every pulse
     event FIFO empty. The returned credits reach               a closed gate delays a credit and never loses    checked, and the RTL assertions that no
     stopped registers and the lookup stalls for                it.                                              insertion FIFO overruns and that no push meets
     ever.                                                                                                       an empty credit counter
4    Channel 2 holds 1000 and 1001 in the window and  serious   An entry fires when its time is not ahead of     ``test=limits`` and the channel unit cases of
     1002 in the SRAM. The refill of 1002 lands two             the sequencer time and sets LATE when it is      entries on consecutive ticks and of an action
     cycles after 1000 fires, so 1002 is first                  behind. Late is checked at insertion, at the     due during a 180-entry shift
     compared at 1003. An equality compare then                 final write of an insert and at firing. The
     waits about 120 ms for the time to wrap and                specification states the on-time spacing.
     blocks the channel.
5    Write pointer 6 (Gray 0101), read pointer 2.     serious   ``rx_rst_n`` and ``ev_rst_n`` each reset both    ``test=reset_rx``, ``test=reset_ev`` and
     ``rx_rst_n`` clears two pointer bits together,             sides of the elastic buffer, and the reader      ``test=reset_all``, each reset in each cycle of
     the ev_clk side can see Gray 0100 and reads a              stays empty until both sides are out of reset    a word's way through the elastic buffer, and
     slot eight writes old, so the event fires                  and restarts at half fill. Row 14 refines the    the front-end unit testbench
     twice. After ``ev_rst_n`` alone, words that                order.
     arrived during the reset are decoded.
6    The 784.48 um action-list SRAM does not fit in   serious   The macro lies on the spine line at the west     runs r01 to r04, their density and congestion
     the west region, and the centre band was given             end of the centre band, and the trunk's root     and the layout picture. The outline derived
     whole to two channel regions and the spine.                crosses it on Metal5.                            from the synthesized area left a west region
     Turned into the west region, it leaves 63 %                                                                 of 739 um, so the macro lies wholly in it
     local density before the tree and repairs.                                                                  (r03)
7    In shift mode scan_clk passes all three clock    serious   scan_clk reaches the rx_clk and reg_clk muxes    sign-off timing in shift mode at every corner
     muxes. The ev_clk trees arrive at about 2.6 ns             through a delay line of its own, in shift mode
     and the rx_clk and reg_clk trees at about 0.9              only, so that those trees arrive near the
     ns, so the link and register port registers                ev_clk mean.
     miss the 1.2 ns limit of port registers at
     every corner.
8    A credit returns about five cycles after it is   minor     FIFO_DEPTH is chosen within max(4, R) to 16,     ``test=workload``, two channels fed every
     spent. At a depth of 4 one channel takes 4                 and the specification states the round trip R.   cycle, and the lookup unit testbench (1.603
     actions in 5 cycles, so two channels fed every                                                              actions per cycle at a depth of 4, 2.000 at 5)
     cycle give 1.6 actions a cycle against 2.
9    A channel has about 532 sinks and three leaf     minor     The trunk uses double-width Metal5 with          trunk report after the first clock tree
     levels at a fanout of 8 reach 512. The gate                sg13g2_buf_16 about every 500 um. The budget is
     takes 0.28 to 0.32 ns at the slow corner                   derived again from the Liberty and the sink
     against 0.25 ns budgeted, which brings the sum             counts, and the insertion delay is read without
     to 2.87 to 3.0 ns.                                         the OCV derate with the derated figure beside
                                                                it.
10   With the mask tied, a host write of action 1 of  minor     The action-list mask is driven from the half     ``test=host``, half-word writes read back in
     word 40 also writes action 0 with whatever is              select, and its hold is mended like the data.    full
     on the low half of the data.
11   With 256 entries in the SRAM, ``base - 1`` is    minor     A 9-bit count. At 256 entries the latest entry   ``test=overflow`` and the channel unit cases of
     the tail slot, so a displaced window entry                 held, counting the new action, is dropped with   a full queue, with inserts at the window, the
     overwrites it and the tail register goes stale.            OVERFLOW. The tail register then reads the       middle and the tail, and fires around them
                                                                entry before the dropped one, so it stays true.
12   An append writes ``base`` while a refill reads   minor     The engine forwards the write data on an         ``test=order``, an append swept over every
     ``base`` at the same edge. The macro has no                address match, so port B never reads the         cycle around a fire, the channel unit case of
     conflict handling, so the read data is                     address that port A writes.                      an append at ``base`` during a refill, and the
     undefined.                                                                                                  RTL assertion that port B never reads the
                                                                                                                 address that port A writes
13   Window {100, 200}, SRAM {300, 400, 500} from     serious   The shift runs on to ``base`` and then ``base``  ``test=order`` and the channel unit case of a
     ``base``. 250 searches to ``base`` and the                 advances past the stale copy, so the count is    shift overtaken at ten fire phases, checked
     shift moves 500 and 400 down. 100 fires, the               unchanged and every action fires exactly once.   against the queue model
     refill of 300 meets 250, which takes the window            The same is done when the action is found late
     slot and ends the insert. 400 is left twice in             at its final write.
     the SRAM and fires twice.
14   ``rx_rst_n`` asserts between two ev_clk edges    serious   ``rx_rst_n`` never clears an ev_clk register     ``test=reset_rx`` in each cycle of a word's way
     and clears the buffer's read-side registers                asynchronously. Its synchronized view stops the  through the buffer, and the front-end unit
     asynchronously, while the decoder takes their              reader first, the writer is cleared only after   testbench at 35 points over 5 cycles
     outputs in the same cycle. A partly cleared                the reader has stopped, and the reader restarts
     word or a false valid is decoded as an event.              after it has seen the writer flushed and
                                                                restarted, at half fill. The word storage has
                                                                no reset.
15   ``ev_rst_n`` asserts during a host write of      serious   No flop that drives an SRAM address, data or     ``test=reset_ev`` and ``test=reset_reg`` in
     ACTION word 40. A reset flop on the address                mask pin has a reset, nor the select that gives  each cycle of a table write, checking word 0,
     clears to 0 while the enables are still high or            the pins to the host. Only the enables are       the words one address bit away and the other
     within the macro's hold window, and word 0 is              reset, so the SRAM write in flight can be lost   half, and the lookup unit testbench, which
     written with the data of word 40.                          but never lands in another word, and the held    asserts the reset 0.3 ns before the SRAM edge
                                                                request makes the access again after the         of a write and reads the whole table back. The
                                                                release.                                         kit's SRAM model has no setup window, so the
                                                                                                                 simulation shows only the registered side.
16   Events arrive every cycle while the lookup       serious   An event that arrives at a full event FIFO is    ``test=stall``, a channel held by long inserts
     stalls on a multi-word event. The event FIFO               dropped whole and sets the sticky                until the event FIFO drops whole events
     fills, the decoder cannot stall, and no rule               EVENT_OVERFLOW flag, which can raise the
     said whether an event is dropped, overwritten              interrupt. The elastic buffer's reader is never
     or corrupts the pointers.                                  stalled.
===  ===============================================  ========  ===============================================  ===============================================
