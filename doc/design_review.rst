=========================
Sora-EVR Design Review
=========================

1. Scope
========

The Sora-EVR Event Sequencer Specification was reviewed before design work
against the requirements alone. Each finding is a concrete case worked through
the design, step by step, that fails. The specification was changed as the fix
column says, and every fix is covered by the test or run in the last column.
Rows 13 to 16 are cases found after the first fixes were made. Rows 17 to 20
are cases found when the west region was replanned after run r11, before the
change was built, and the documents that it made false were rewritten. Row 21
was found after the RTL freeze by a random test and changed the RTL. Rows 22
to 27 were found by a fresh review of the first ECO (release 1.2) before it
was built, against the requirements, the interface change and the ECO plan.
Rows 22 and 23 were fixed after run r21. Rows 28 to 33 were found by a fresh
review of the register-level gating plan of release 2.0 (specification,
section 6.8), which worked its cases on a trial tree of the gated RTL, and
rows 34 and 35 while the gates were written. Row 38 was found by a check of
release 2.0's trunk report against the corners at which the block is signed
off. Row 39 was found by runs of release 2.0 at its ports
against the interface and the specification, and changed the documents
alone. Row 40 was found by a stricter antenna deck on
the GDS of release 2.2, and row 41 by a mutant of the channel gate enable
that the testbenches did not catch.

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
     cycles after 1000 fires, so 1002 is first                  behind. Late is checked when an action is        due during a 180-entry shift
     compared at 1003. An equality compare then                 examined, in the check cycle of each word
     waits about 120 ms for the time to wrap and                refilled during its insert, and at firing. An
     blocks the channel.                                        action due during a long insert meets such a
                                                                check, because the earlier window entries fire
                                                                first and their refills are checked against it.
                                                                The RTL also holds a late check at the final
                                                                write of an insert. It is never taken, because
                                                                the window is then full of earlier entries that
                                                                have not fired, so the action is still ahead of
                                                                the channel time (Sora-EVR Event Sequencer
                                                                Specification, section 3.6). The specification
                                                                states the on-time spacing.
5    Write pointer 6 (Gray 0101), read pointer 2.     serious   ``rx_rst_n`` and ``ev_rst_n`` each reset both    ``test=reset_rx``, ``test=reset_ev`` and
     ``rx_rst_n`` clears two pointer bits together,             sides of the elastic buffer, and the reader      ``test=reset_all``, each reset in each cycle of
     the ev_clk side can see Gray 0100 and reads a              stays empty until both sides are out of reset    a word's way through the elastic buffer, and
     slot eight writes old, so the event fires                  and restarts at half fill. Row 14 refines the    the front-end unit testbench
     twice. After ``ev_rst_n`` alone, words that                order.
     arrived during the reset are decoded.
6    The 784.48 um action-list SRAM does not fit in   serious   The macro stands flush west at the north of the  runs r01 to r04, their density and congestion
     the west region, and the centre band was given             west region, pins facing south, and reaches      and the layout picture. Until run r11 it lay on
     whole to two channel regions and the spine.                37.8 um into column 0, 40 um below the channel   the spine line with its pins facing north, and
     Turned into the west region, it leaves 63 %                0 SRAM's pin edge. The map SRAM faces it from    the lookup was placed on both sides of it (rows
     local density before the tree and repairs.                 the south edge, with the lookup between them     17 and 18)
                                                                (rows 17 and 18).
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
     refill of 300 meets 250, which takes the window            The RTL would do the same for an action dropped
     slot and ends the insert. 400 is left twice in             by its late check at the final write, but that
     the SRAM and fires twice.                                  check is never taken (row 4).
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
17   Run r11 placed the lookup's cells on both sides  serious   The two table SRAMs face each other across the   runs r12 and r13, the placed check's count of
     of the action-list SRAM on the spine line. The             lookup, the action list at the north of the      lookup cells outside the lookup box, and the
     router took the action-word and table nets                 west region and the map on the south edge, and   global-route and extracted capacitance of the
     round the macro (0.18 pF at global route, 0.26             the register port's pins lie west of the map.    listed nets (r13 record)
     pF extracted), which missed setup by 0.200 ns              No net of the lookup or the register port
     and the slew and capacitance limits.                       crosses a macro.
18   An inclusive placement region for the lookup     serious   The lookup box is no placement region. After     run r12, the placed check, and the front end's
     over 60 % of the west region's rows. In this               global placement the lookup cells outside it     place in the layout picture
     OpenROAD global placement diverged on it                   are brought inside its nearest edge once, and
     (GPL-0305), and legalization moved every other             a hard blockage covers the rows north of the
     cell out of a region in a small case (176 of               action-list SRAM, which reach nothing but round
     176, up to 116 um), clock and repair buffers               it.
     included. The front end, the ev_clk mux and the
     trunk root would have left the west pins and
     the spine.
19   With the spine clear of the action-list SRAM,    serious   The trunk pitch is 550 um, which keeps four      runs r12 and r13, trunk report after the tree
     the stem from the west pin to the tree root                stem spans.                                      and on the routed layout
     (2,179 um) takes five spans at the 500 um
     trunk pitch. The channel gates move from depth
     8 to 9 and every sink arrives about 0.075 ns
     later, against 0.054 ns left to the 3.0 ns
     insertion limit in r07.
20   The floorplan check's own test passed no pin     minor     The test passes the pin order and plants faults  ``tests/check_floorplan.sh``
     order once the check came to need one, so it               of the new rules (outline, action-list
     stopped on its usage message and reported none             orientation, lookup cells outside the box, a
     of its planted faults.                                     pin off its place).
21   Window {T, T+1}, SRAM {T+40, T+44} from          serious   When the check drops the action after the first  ``tests/unit/run_channel_late_check.sh``, the
     ``base`` 1. X = T+3 is examined at T-15 and                move, the other refill is cancelled as when the  action pushed at five times from T-20 to T-16,
     moves T+44 and T+40 one place. T and T+1 fire,             action takes slot 0, its word stays in the SRAM  checked against the reference model. It failed
     the first refill lands T+40 and its check                  and ``base`` steps back. A change of the RTL     on the RTL of commit 2af0eb8 (9 errors) and
     drops X as late. The second refill reads the               after the freeze, for this case.                 passes with the change. Found by a random
     moved copy of T+40, which fires twice, T+44                                                                 lockstep test of one channel against the model
     never fires, and the shift that follows wraps                                                               that tripped an assertion of the RTL.
     round the SRAM while a later action waits and
     is dropped.
22   The ECO routes each released net whose pins      serious   Fixed after run r21. A changed released net      the frozen check of ``sora_evr-eco1`` in run
     change again as a whole, on Metal2 to Metal4.              keeps its released wire. The branches that led   r24, the stage's route record (each net routed
     Ten of the 74 such nets carry Via4 and Metal5              only to removed pins are cut back from their     again keeps part of its released wiring), and
     shapes in release 1.1 (``read_data`` bits 0, 4,            dead ends, and never from Via4 up. The router    ``tests/check_eco1_scripts.sh``, whose cases
     8, 9, 12, 14, 19, 21 and 22, and the net from              joins only the added pins to the kept wire,      cut a dead branch back to the anchor and to a
     the ``scan_mode`` port buffer to the three                 through a net of their own whose port carries    Via4 and fail on a kept pin that the wire
     clock muxes). Those shapes are lost, so the                the kept wire's shapes (run r23). The pending    misses
     frozen layers Via4 and Metal5 fail.                        row of the frozen layers is removed.
23   The patched netlist's cone holds two gates that  minor     Fixed after run r21. The cone script takes a     the cone report of the ECO stage (102 gates,
     release 1.1 already has with the same cell and             gate whose structure down to the same leaves     three released gates as leaves) and the route
     inputs, the inv_8 on ``scan_mode``                         equals a released gate's as a leaf, the          record of run r24, which does not list the
     (``u_clock_reset/_12_``) and the nand2b that               released gate's output net. Three gates are      ``scan_mode`` port net
     drives ``ev_rst_n_reg``                                    taken so (``u_clock_reset/_34_``,
     (``u_clock_reset/_34_``). The ECO places copies            ``u_reg_port/_1229_`` and ``_2077_``), and no
     of both, which adds a second inv_8 load to the             pin of the ``scan_mode`` net changes.
     select net of the three clock muxes and makes
     that net a changed net (row 22).
24   The ECO removes the 36 released gates that the   serious   The 36 gates are listed as exceptions of the     the frozen check of ``sora_evr-eco1``, runs r21
     patched cone replaces (31 mux2, an a21oi, a                frozen table of ``sora_evr-eco1``, with their    and r24 (in r24 13 of 13 items passed, with the
     nor2 and three buffers). The frozen placement              reason. The frozen check showed that the fill    36 removed gates allowed)
     check fails on any start cell moved or removed,            cells removed under the new gates are not
     and the ECO's frozen table kept placement with             counted, so no fill is listed.
     no exception.
25   From release 1.2 a write's acknowledge loads 0   minor     The answer for mutant 20 and the text after the  the mutants check of ``sora_evr-eco1``, 27 of
     into ``reg_rdata``, and every read loads the               table of section 3.3 are rewritten for release   30 caught over all modules and 18 of 20 in
     ev_clk side's read data register again before              1.2. The mutant changes no port and stays a      control logic
     its own acknowledge. The extra SRAM read that              survivor, because the sign-off command has not
     mutant 20 makes on an ACTION write then reaches            proved it equivalent.
     no port, and the answer for that mutant in
     section 3.3 no longer held.
26   A register access starts in ev_clk cycle E0 and  minor     Sora-EVR Interface, section 6, now says that     the case ``reset_near_done`` of the register
     ``reg_rst_n`` clears the request just before               the done flag of an access in flight can still   port unit testbench: ``reg_rst_n`` swept in 0.5
     edge E1. The synchronized request lags by two              rise or stay high for up to three ev_clk         ns steps over the start of a register read and
     edges, so the access registered at E1 raises               cycles, which has no effect, because             write and of a table read and write (370
     its done flag at E2, and the flag falls at E3.             ``reg_rst_n`` holds the done synchronizer of     points). The done flag rose after the reset at
     The interface said that the ev_clk side raises             the reg_clk side in reset. This holds for a      29 of the 71 points of each register access (in
     no done flag after ``reg_rst_n``.                          table access too, when the reset asserts in the  E0 and E1, the nearest 0.03 ns before E1) and
                                                                ev_clk cycle before its table acknowledge or in  at 29 of the 114 of each table access (in the
                                                                the one after it. A comment in the released      cycles before and after the table acknowledge),
                                                                register port RTL still states the old rule.     and stayed high for up to three cycles. No
                                                                                                                 acknowledge came without a request, and the
                                                                                                                 first access after each reset was right. A copy
                                                                                                                 of the RTL without the done flag term of
                                                                                                                 ``accept`` passes the case, since the flag
                                                                                                                 falls long before the reset of at least 400 ns
                                                                                                                 ends.
27   The host drops ``reg_req`` in cycle n and reads  minor     Sora-EVR Integration Notes, section 6.2, now     no test, a change of the documents alone
     another block in cycle n+1. The word of                    says that the host must see ``reg_ack`` low
     Sora-EVR stays on ``reg_rdata`` until                      before it captures the read data of another
     ``reg_ack`` falls, up to 4 cycles after                    block.
     ``reg_req``, so the host bus ORs the two words.
     Sora-EVR Integration Notes, section 6.2, let
     the chip OR ``reg_rdata`` onto the bus and gave
     the host no rule for this.
28   The last stages of the leaf trees were cut by    serious   Each last stage's group is also held to an       the sign-off clocks check (clock-pin slew at
     count alone (five flops). One group's flops                estimated 27 fF of pins and wire                 the typical corner) on the layout of run r31
     spread over their region, so that a five-flop              (flow/register_gates.tcl), and a group over it
     piece of the channel 4 write register spanned              is cut again across its longer side.
     340 um. In a trial tree 132 of 1,098 gate cells
     and 84 of 322 balance buffers drove clock pins
     at more than 150 ps at the typical corner (372
     ps and 416 ps at worst).
29   A trial tree of the gated RTL read 0.859 ns of   serious   The lookup gate is cloned for its far branches,  the trunk report at the clock tree of run r30
     skew at the slow corner (release 1.2: 0.500 ns             so that a regional gate drives at most two       (0.468 ns, placement estimate) and on the
     at the same stage). The lookup's sinks arrived             buffers, the lookup's first group is halved at   routed layout of run r31
     0.38 ns after the channels', because its gate              1.25 times a channel's, and each SRAM clock pin
     drove four buffers (0.43 ns against 0.20 ns),              hangs behind an sg13g2_buf_2 of its own, about
     and each SRAM clock pin was tapped a whole last            0.1 ns ahead of the flops.
     stage early (channel 1 queue SRAM at 2.096 ns).
30   The SRAM clock tap is chosen by distance, not    serious   The tap stays early by less than before, and     sign-off hold at every SRAM pin, both modes,
     by arrival. In the trial tree the action-list              hold at the SRAM inputs is repaired after the    every corner, on the layout of run r31
     SRAM's tap lay one leaf level deeper than the              tree and on the routed layout, as at every
     gate clone of write_data, so that A_DIN[33]                other endpoint.
     missed hold by 0.525 ns at the slow corner
     before repair, and the hold repair after the
     tree ended at -0.181 ns (RSZ-0064).
31   The false arm of if (<group>_load) in a gated    serious   Those arms are excluded from coverage in the     the sign-off coverage check on the gated RTL
     register is never taken, because the register's            sign-off configuration, with the reason.         (branches 96.9 %, lines 97.8 %)
     clock rises only when the condition holds.
     Branch coverage fell to 90.7 %, three arms
     above the bar of 90 %.
32   The hold condition of action_word and map_word   minor     The capture registers keep their load            sign-off setup slack at every corner
     puts a multiplexer between the SRAM output and             condition, which the gate needs, and the
     its capture register, where section 5.3 had no             specification states the multiplexer (section
     logic.                                                     6.8). The queue SRAM's ram_word stays ungated
                                                                with no logic in front.
33   The trunk report's check of the flops behind     minor     The report refuses a count of flops behind       tests/check_trunk_report.sh with its bad case
     register-level gates compared the count with               register-level gates above that behind regional
     itself, so it could never fail.                            gates.
34   Yosys with read_slang dropped the flops of an    serious   Each entry of such an array is written as a      the sign-off checks rtl and equiv, and the
     unpacked array whose elements are written from             variable of its own inside its generate block.   lockstep unit tests against release 1.2
     separate always_ff blocks, one for each gate
     (480 in the event FIFO, 330 in the lookup),
     while Verilator simulated them correctly.
35   A register with an asynchronous reset behind a   minor     The gate of such a register is also open while   the decoder's unit testbench, and the bench and
     gate whose enable starts low is never reset in             the reset is asserted.                           gate-level runs from random starts
     simulation when the reset starts low without an
     edge, as at power-up. The decoder's unit
     testbench failed 74 times.
36   The detailed router of the repair stage on the   serious   After the last routing of each session the       tests/check_open_nets.sh (three connected and
     routed layout left clock nets of the trunk in              stage writes the layout, and flow/open_nets.py   four broken small databases); on run r31's func
     two pieces with no violation and no error: two             joins each net's wire and pin shapes; a net      database the script lists exactly the three
     in run r26 and three in run r31's func session,            whose pins lie in more than one piece is routed  nets that sign-off found open; the repair
     which the shift session's router then stopped              again, twice at most, and a net still open       stage's logs of runs r33 to r36
     on (DRT-0206). Its design-rule check after                 stops the stage.
     routing finds such a net only where the break
     leaves a patch under the minimum area.
37   The repair stage read its SDC before the         serious   The stage reads its SDC after the parasitics     the sign-off slack check of runs r35 and r36
     extracted parasitics, and at_mean_arrival then             (+0.001 ns in its own timing, so the path falls  (hold, shift, fast)
     chose the port budgets' reference pin from                 under its hold margin, now 0.01 ns, and gets a
     arrivals without wire. In shift mode at the                delay cell).
     fast corner the stage read the path from
     rx_rst_n to the rx reset synchronizer at +0.026
     ns, where sign-off reads -0.000173 ns, so it
     left the path unmended (runs r33 and r34, the
     sign-off slack check failed).
38   The trunk report read every corner on the        minor     One extraction procedure for the project         tests/check_trunk_report.sh (slow sessions on
     nominal extraction, so its slow insertion,                 (flow/extract.tcl) writes the slow and fast      the nominal file; the report before the fix
     skew and gate spread were slow cells over                  files with capacitance times 1.12 and 0.88;      passed it), tests/check_trunk_spef.sh on the
     nominal wire, where the slow corner at which               each corner's sessions of the report read        routed layout (make test-trunk); runs r37 and
     the block is signed off has 12 % more wire                 their corner's file, and the report fails        r38
     capacitance. It is the only check of the                   unless each read its corner's factor and the
     insertion, skew and spread targets; its slow               trunk's wire capacitance at slow and fast is
     insertion delay read 0.057 ns (func) and 0.059             1.12 and 0.88 times the typical session's.
     ns (shift) under the figure at the slow
     corner's parasitics (run r37).
39   Release 2.0 run at its ports: five entries on    minor     The design is unchanged; the documents state     the channel testbench's insert-length runs,
     consecutive ticks fired at T + 0, 1, 4, 5 and              what the block does: two fires in four cycles    which print 17 + m (m = 9 to 91); no run was
     8, not at most two cycles late, and an insert              on consecutive ticks, 17 + m, the cycle E,       made for the other seven cases, whose fix
     moving m entries let the next action be                    rx_clk edges after a release, reg_clk up to      changed documents alone
     examined 17 + m cycles after it, not 18 + m.               50 MHz with the minimum resets in reg_clk
     The documents left six outcomes at the ports               cycles, the phase drift, the lookup's queues
     open: the cycle E of the pin-to-pulse latency,             before an event drop, and the delay-9 action
     the clock of "5 cycles after the release", the             that waits in the pending register (Sora-EVR
     reg_clk frequencies allowed, an rx_clk phase               Interface, sections 2, 4, 5.1, 6 and 7;
     drift, the events taken before the first drop,             specification, sections 1, 2.4, 2.6 to 2.9,
     and a delay-9 action that waits in the pending             3.4, 3.9, 8.1 and 8.2).
     register.
40   The GDS of release 2.2 broke the kit's antenna   serious   Every SRAM input and every gate that an SRAM     tests/check_antenna.sh (a diode joined only
     rule on nine nets into the SRAMs (202 to 229.9             output drives has an antenna diode of its own,   through Metal3 fails, the kit's deck passes
     against 200 on Metal2 and Metal3, run r41), and            placed before detailed routing, and the repair   it); tests/check_macro_pin_joins.sh (joined,
     no check of the project or of sign-off saw it.             on the routed layout gives a split net its       guarded and single pins, the tie split); make
     The SRAM abstracts carry part of each pin's                diode again. Where the route joins tied SRAM     antenna on the final GDS in make signoff
     metal and gates, and the kit's antenna deck                inputs to each other below their diodes (run
     counts a driver that only a higher metal joins.            r42: one net left at 231.0), the repair gives
                                                                each of them a tie of its own (specification,
                                                                section 9.6). The GDS is checked with a copy of
                                                                the kit's deck in which a diffusion counts only
                                                                from its joining layer; it reports no item in
                                                                run r44.
41   A channel gate enable that opens for a CONFLICT  serious   The design is unchanged. A testbench at the      tests/unit/sora_evr_flag_clear_tb.sv, run on
     or OVERFLOW clear only together with the other             ports clears each flag of an idle channel alone  the RTL and on the mutant by
     one passed every test: the top-level testbench             and checks FLAGS and reg_irq (Sora-EVR           tests/check_flag_clear_mutant.sh in make test
     clears FLAGS only with every bit set, which                Interface, sections 5.2 and 7).
     also clears LATE and so opens every gate.
===  ===============================================  ========  ===============================================  ===============================================

The review of the first ECO also examined the items below and found no fault
in them. Its figures come from its own static timing on the routed database
of release 1.1, not from sign-off.

- the qualified crossing of ``read_data`` into ``reg_rdata``, whose bits
  still reach each flop only through a gate opened by the synchronized done
  flag
- ``read_data`` held stable at capture, through ``ev_rst_n`` and
  ``reg_rst_n`` and for an abandoned transfer (the timing of the ``ev_rst_n``
  assertion was not run on its own)
- a stale done flag, which cannot answer a new request
- the resets, after which ``reg_rdata`` is non-zero only while a read's
  ``reg_ack`` is high, as Sora-EVR Interface, section 5.1, states
- scan shift, in which the chain order is unchanged and the rerouted Q nets
  of ``reg_rdata`` can only add to the +0.16 ns hold margin of release 1.1
  (the scan flush of the ECO was not run by the review)
- hold on the new paths, which have at least as many stages as the released
  ones, although only sign-off can confirm it because the ECO has no hold
  repair
- the clock nets, none of which is among the changed released nets, and the
  clock spine, which lies far from the new cells


3. Surviving mutants
====================

3.1 Runs
--------

The mutants check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic, and counts a mutant as caught when a run of the
top-level testbench fails on it. The check was run on the RTL of commit
69c52d2, once with the testbench of that commit and once with the cases of
section 3.2 added. The RTL was not changed. The results are listed below.

===================  =================  =================  ===========
Testbench            All modules        Control logic      Check time
===================  =================  =================  ===========
commit 69c52d2       27 of 30 caught    15 of 20 caught    330 s
with section 3.2     27 of 30 caught    18 of 20 caught    319 s
===================  =================  =================  ===========

The survivors of the first run were mutants 14, 19 and 20 of the draw over
all modules and 94, 99, 107, 109 and 111 of the draw in control logic. The
second run caught 99, 109 and 111.

3.2 Added cases
---------------

The cases below were added to ``test=order``. Each sends events of four
action-list words, one action for each channel, so that every channel runs
the same case.

=======================================  =====================================================================
Case                                     Content
=======================================  =====================================================================
search over a long SRAM part             50 entries 6 ticks apart, then one insert in each channel at a
                                         position of its own in an SRAM part of 48 entries, and a second
                                         in 49. Most of the positions are found only when both search
                                         bounds narrow at every step. Nothing fires during the inserts, and
                                         the pulses are checked against the reference model.
probe finds X after a refill             X equals SRAM entry 6 and is examined one cycle before window
                                         entry 0 fires, so the refill moves the lower bound past ``base``
                                         and the search probes X at its third read and drops it. The next
                                         action lies 13 ticks after entry 0. Its pulse and a clear LATE are
                                         checked.
tail conflict after an abandoned shift   X1 lands after SRAM entry 0 and takes the window slot during its
                                         shift, which runs on to ``base``. X2 equals the tail, waits for
                                         that shift and is dropped at its examination (Sora-EVR Event
                                         Sequencer Specification, section 3.2, rule 2). The next action
                                         lies 45 ticks after entry 0. Its pulse and a clear LATE are checked.
=======================================  =====================================================================

The reference model keeps an action behind a conflict optional, because it
cannot tell the length of the conflict. The last two cases therefore check
that action directly. Its time leaves a margin of 2 cycles after its
examination in the RTL in the first of them and 4 in the second, so a
conflict that holds the channel for three more search steps or for a whole
search makes it late.

3.3 Survivors and their answers
-------------------------------

Each survivor of the first run is listed below with the test that now catches
it or the reason that no test can.

===  =================  =====================================  ===================================================
No.  Module             Mutation                               Test, or reason
===  =================  =====================================  ===================================================
14   evr_clock_reset    ``~ev_rst_n_ev`` inverted in the       Equivalent at the ports. During ev_clk reset the
                        channel gate enables, so the eight     channel flops with reset are held by their
                        gates follow their enables during      asynchronous clear whatever the clock, and the
                        ev_clk reset and are open at all       queue SRAM enables come from cleared registers.
                        other times                            The flops without reset are reloaded before their
                                                               next use. After the reset the gates are open in
                                                               every cycle, as for mutant 19, on all channels.
19   evr_clock_gate     SCE of the channel 7 gate inverted,    Equivalent at the ports in functional mode. The
                        so the gate is open in every           enable is low only when the channel was idle in
                        functional cycle                       the cycle before (no push, no FIFO entry, no
                                                               engine activity, pulse low), no push arrives and
                                                               no host access or flag clear is made. An edge in
                                                               such a cycle leaves every flop with reset as it
                                                               is. It changes only flops without reset that are
                                                               reloaded before their next use: the channel time
                                                               register, the SRAM read register, the FIFO head
                                                               word and the words and flags of empty window
                                                               slots. In shift mode the mutant closes the gate,
                                                               which only the stitched scan chains of the
                                                               netlist can show.
20   evr_sram_action    ``write`` stuck at 0 in the read       Not caught, and not proved equivalent. A host
                        enable, so a host write to the         ACTION write then also reads the SRAM. The lookup
                        action list also reads                 never reads the SRAM output in the cycle after a
                                                               host write, so the word read reaches only the read
                                                               data register of the port's ev_clk side. From
                                                               release 1.2 ``reg_rdata`` is 0 in a write's
                                                               acknowledge (Sora-EVR Interface, section 5.1), and
                                                               every later read loads that register again before
                                                               its own acknowledge, so the mutant changes no
                                                               port. The sign-off bench's mutants of the ECO
                                                               configuration still count it as a survivor,
                                                               because the sign-off command's own proof did not
                                                               finish within its time limit.
94   evr_queue_engine   late check at the final write of an    Equivalent. The RTL drops X with LATE and ends the
                        insert never taken                     insert when X is not ahead of the channel time at
                                                               its final write (Sora-EVR Event Sequencer
                                                               Specification, section 3.6), but that case never
                                                               arises. At a final write no refill is in flight,
                                                               wanted or in its check cycle. Every word refilled
                                                               during the insert was checked against X, and a
                                                               word equal to or later than X ends the insert, so
                                                               every window entry is earlier than X and the SRAM
                                                               part still holds the entries later than X, the
                                                               tail among them. With the SRAM part not empty and
                                                               no refill wanted, the window is full. If X were
                                                               not ahead of the channel time, window entry 0,
                                                               being earlier, was due in the cycle before, when
                                                               it was already in slot 0 because a landing then
                                                               would make this cycle a check cycle. It would have
                                                               fired and left a free slot. So X is always ahead
                                                               at its final write, and no run takes the check.
99   evr_queue_engine   tail-equal flag cleared one cycle      ``test=order``, tail conflict after an abandoned
                        after it is formed unless an action    shift. X2 then runs a full search before it is
                        is taken                               dropped, and the action behind it is late.
107  evr_queue_engine   ``!insert_end`` inverted in the late   Equivalent, as for mutant 94. The changed
                        check at the final write               condition needs an earlier end of the insert in
                                                               the cycle of the final write, and neither a check
                                                               cycle nor a search step can fall in that cycle,
                                                               so the late check is never taken, as in the RTL.
109  evr_queue_engine   lower search bound does not follow     ``test=order``, probe finds X after a refill. The
                        ``base`` during the search             search then probes X at its sixth read, and the
                                                               action behind X is late.
111  evr_queue_engine   upper search bound never narrows       ``test=order``, search over a long SRAM part. The
                                                               inserts of channel 5 land at wrong places, fire
                                                               out of order and set LATE.
===  =================  =====================================  ===================================================

Mutants 94 and 107 change only the late check at the final write of an
insert, which the RTL holds and never takes (Sora-EVR Event Sequencer
Specification, sections 3.4 and 3.6). Mutant 20 changes no port from release
1.2 on, but stays a survivor, because the sign-off command has not proved it
equivalent. The sign-off bench's mutants of the ECO configuration caught 27 of
30 over all modules and 18 of 20 in control logic, with the same survivors as
the release (14, 19, 20, 94 and 107).
