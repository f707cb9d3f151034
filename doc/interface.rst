=========================
Sora-EVR Interface
=========================

1. Overview
===========

Sora-EVR receives event words on its link port, turns the actions of each
event into pulses on eight outputs and is configured and read through a
four-phase register port. This document gives what is seen at the ports and
registers of the block ``sora_evr``, including the outcome wherever two
requests can meet on one address or resource. The internal design is given in
the Sora-EVR Event Sequencer Specification.

Times are in cycles of the clock named, and in ev_clk cycles where no clock is
named.


2. Ports
========

The ports of ``sora_evr`` are listed below with the specification's port
budgets. The link inputs are timed against the ``rx_clk`` pin and the other
ports against the mean clock arrival at their port registers. The scan port
width is the parameter SCAN_CHAINS (16).

=============  ===  =====  ========  =====  =============================================================================
Port           Dir  Width  Clock     Edge   Function
=============  ===  =====  ========  =====  =============================================================================
``rx_clk``     in   1      clock     west   PHY recovered word clock, 140 MHz
``link_data``  in   16     rx_clk    west   event code [15:8], distributed data byte [7:0], input delay 0 to 3.2 ns
``link_k``     in   2      rx_clk    west   K flag of the code byte [1] and of the data byte [0], input delay 0 to 3.2 ns
``ev_clk``     in   1      clock     west   event clock, 140 MHz
``scan_clk``   in   1      clock     west   scan shift clock, 25 MHz
``rx_rst_n``   in   1      async     west   link reset, active low
``ev_rst_n``   in   1      async     west   event clock reset, active low
``reg_rst_n``  in   1      async     west   register port reset, active low
``scan_mode``  in   1      static    west   1 selects scan_clk for every clock and holds every reset inactive
``scan_en``    in   1      scan_clk  west   1 shifts the chains and holds every regional gate open
``scan_in``    in   16     scan_clk  west   scan chain inputs
``scan_out``   out  16     scan_clk  west   scan chain outputs
``pulse_out``  out  8      ev_clk    north  pulse of channel k on bit k, channel 0 west, output delay 0 to 2.9 ns
``reg_clk``    in   1      clock     south  register port clock, up to 50 MHz (section 5.1)
``reg_req``    in   1      reg_clk   south  request, input delay 0 to 9 ns
``reg_wr``     in   1      reg_clk   south  1 for a write, input delay 0 to 9 ns
``reg_addr``   in   16     reg_clk   south  word address, input delay 0 to 9 ns
``reg_wdata``  in   32     reg_clk   south  write data, input delay 0 to 9 ns
``reg_rdata``  out  32     reg_clk   south  read data while a read is acknowledged, 0 otherwise, output delay 0 to 8 ns
``reg_ack``    out  1      reg_clk   south  acknowledge, output delay 0 to 8 ns
``reg_irq``    out  1      reg_clk   south  interrupt, active high level, output delay 0 to 8 ns
=============  ===  =====  ========  =====  =============================================================================

In functional mode ``scan_mode`` and ``scan_en`` must be 0. In scan shift both
are 1 and only ``scan_clk`` runs.


3. Link port
============

The PHY delivers one word on every rx_clk cycle. A word is an event when
``link_k[1]`` is 0 and ``link_data[15:8]`` is not 0x00. Every event code is
looked up, including the codes below, which also drive the timestamp.

====  ==================================================================
Code  Timestamp action
====  ==================================================================
0x70  shifts a 0 into the seconds shift register, most significant first
0x71  shifts a 1 into the seconds shift register
0x7D  loads ``seconds`` from the shift register and clears ``tick``
====  ==================================================================

A data byte with ``link_k[0]`` at 0 is stored in DATA_BYTE. The tick counts
every ev_clk cycle. Events enter the event FIFO only while CONTROL.RUN is 1,
and the timestamp and the data byte are kept whatever the value of RUN.

The words cross to ev_clk through an elastic buffer of eight words, which
starts reading at half fill. STATUS.LINK_RUNNING is 1 while its reader runs.
A buffer underflow or overflow raises LINK_ERROR and stops the reader until
the buffer is at half fill again. An underflow loses no word, and an overflow
drops the words that the buffer held. A reset never raises LINK_ERROR.


4. Pulse outputs
================

Each channel fires its queued actions in time order. The time of an action is
T = (A + delay) mod 2^24, where A is the sequencer time (SEQ_TIME) of the
cycle in which its event was decoded. Seen from the pins, an action of delay D
in an event whose word is at the link pins in ev_clk cycle E raises its pulse
in cycle E + D + 7, or E + D + 8 when the rx_clk and ev_clk edges nearly
coincide. E is the ev_clk cycle in which the rx_clk edge that captures the
word in the pin registers falls. The figure holds while rx_clk keeps the
phase that it had at the last reset, and can move by one cycle after
``rx_rst_n`` or ``ev_rst_n``. A drift of a cycle or more that causes no
underflow or overflow leaves the reader at a fill of 1 to 4, which moves
every pulse by -1 to +2 cycles until the next reset or LINK_ERROR. The
difference between the rises of two pulses that fire on time equals the
difference of their action times. For an action of time T and width W on
channel k, ``pulse_out[k]`` rises in the cycle after the one in which the
sequencer time equals T + 1, two cycles after it reaches T, and stays high for
exactly W cycles. A fire while the pulse is high restarts the width count, so
the pulse then stays high until W cycles after the last fire.

Each channel compares with its channel time, which is the sequencer time of
the cycle before. An action is dropped and flagged late when T is not ahead of
the channel time when the channel examines it. During an insert by search it
is also dropped and flagged late when a refilled word later than the action
is checked against it and T is no longer ahead of the channel time (section
7). An action is never dropped at the final write of its insert, because it
is always ahead of the channel time there (Sora-EVR Event Sequencer
Specification, section 3.6). An action whose time equals the sequencer time
in the cycle of its examination is queued and fires on time unless it must
wait in the pending register (a refill in flight, or a window change that
meets a fire), after which it is late. The shortest delay that is never late
for an uncontended event is 9 cycles (Sora-EVR Event Sequencer Specification,
section 2.7); the 9-cycle figure holds for a channel on which no such wait
occurs. A queued entry that is behind the channel time when it fires still
fires at once and sets LATE.

An entry fires on time when its time is at least four ticks after the entry
two places ahead of it on the same channel, and it was stored at least four
cycles before it falls due. Entries spaced two ticks or more apart always meet
the first condition. Entries on consecutive ticks fire once each and in order,
two in every four cycles, so the entry k places after the first of the run
fires 2 x floor(k/2) cycles late, with LATE set from k = 2.


5. Register port
================

5.1 Handshake
-------------

The register port is a four-phase request and acknowledge port on reg_clk.
Every transfer is one 32-bit register access.

1. The host drives ``reg_wr``, ``reg_addr`` and, for a write, ``reg_wdata``,
   and raises ``reg_req``. These inputs must stay stable while ``reg_req`` is
   high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data word in every cycle in which ``reg_ack`` is
   high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host raises ``reg_req`` again only after
   it has seen ``reg_ack`` low.

The reg_clk side accepts a request when it is idle, its done flag is low and
the ev_clk side is out of reset. It then captures the address, the write flag
and the data into held registers and raises an internal request, which
crosses into ev_clk through a two-flop synchronizer. The ev_clk side performs
the access and raises a done flag, which crosses back through a two-flop
synchronizer. The reg_clk side then raises ``reg_ack``, loads ``reg_rdata``
and drops its internal request. ``reg_ack`` falls once ``reg_req`` is low and
the done flag has fallen.

A register access takes two ev_clk cycles on the ev_clk side. A MAP or ACTION
access is granted in the first ev_clk cycle in which the lookup sees it,
whatever the lookup is doing, takes its SRAM in the next cycle, and its done
flag follows the table acknowledge three cycles after the grant.

The latency of each phase is listed below in reg_clk cycles, outside resets,
at ev_clk 140 MHz and reg_clk 50 MHz and at any phase between them. A latency counts
from the first reg_clk cycle in which the input has changed at its port to
the first cycle in which the output has changed. The derived figures come from
the RTL and the two clock periods (Sora-EVR Event Sequencer Specification,
section 2.9) and are not measurements. The lower bound holds when each
synchronizer passes its input at the first edge that samples it, and each one
whose first flop resolves late adds a cycle, up to the upper bound.
reg_clk may run at any frequency up to 50 MHz, at which the port is timed;
the latencies of this section and of section 5.3 are then derived again
from the two periods.

The measured figures come from the twelve runs of the top-level testbench on
the sources of release 1.2, at the nominal periods (ev_clk 7.142 ns, reg_clk
20 ns). The testbench counts the rising reg_clk edges after the start of a
phase up to and including the edge at which it ends, which gives the count
defined above, and leaves out transfers whose ``reg_req`` rises within 16
edges of a reset or of scan mode. The simulation is of the RTL, in which every
synchronizer is ideal and its first flop never resolves late, so the measured
figures lie within the derived bounds and are not bounds themselves. Each
figure is the range over every run that made the transfer.

====================================================  =======  ========  ============================================
Phase                                                 Derived  Measured  Runs
====================================================  =======  ========  ============================================
``reg_req`` rise to ``reg_ack`` rise, register read   5 to 6   5         all twelve
``reg_req`` rise to ``reg_ack`` rise, register write  5 to 6   5         all twelve
``reg_req`` rise to ``reg_ack`` rise, MAP write       6 to 7   6         all twelve
``reg_req`` rise to ``reg_ack`` rise, MAP read        6 to 7   6         ``test=host``, ``test=port``,
                                                                         ``test=reset_ev``, ``test=reset_reg``
``reg_req`` rise to ``reg_ack`` rise, ACTION write    6 to 7   6         all twelve
``reg_req`` rise to ``reg_ack`` rise, ACTION read     6 to 7   6         the four MAP read runs and
                                                                         ``test=reset_all``
``reg_req`` fall to ``reg_ack`` fall                  1 to 4   1 to 4    ``test=port``, 3 to 4 in the other eleven
====================================================  =======  ========  ============================================

``reg_ack`` falls only after the done flag has fallen, which the reg_clk side
sees 2 to 4 cycles after ``reg_ack`` rose, so the fall latency depends on the
host. It is 2 to 4 cycles when the host drops ``reg_req`` in the cycle after
it samples ``reg_ack`` high, and 1 cycle when ``reg_req`` is first low 4 or
more cycles after the cycle in which ``reg_ack`` rose. The host of every run
drops ``reg_req`` in the cycle after it samples ``reg_ack`` high, which gave 3
to 4 cycles. In ``test=port`` it also holds ``reg_req`` high for one or two
cycles more, which gave the fall latencies down to 1 cycle. The host must
follow the handshake rather than count cycles, because every figure can move
by one cycle with the clock phase.

``reg_rdata`` is driven by flops of reg_clk with no logic after them and is
timed against the 8 ns output delay of section 2. It can change only at the
reg_clk edges at which ``reg_ack`` rises or falls, and at the assertion of
``reg_rst_n``. At the edge at which ``reg_ack`` rises for a read it takes the
data word, at the edge at which ``reg_ack`` rises for a write it is loaded
with 0, and at the edge at which ``reg_ack`` falls it is loaded with 0. Its
value in each reg_clk cycle is listed below.

=============================  ==============
reg_clk cycle                  ``reg_rdata``
=============================  ==============
``reg_rst_n`` low              0
``reg_ack`` high for a read    data word read
``reg_ack`` high for a write   0
every other cycle              0
=============================  ==============

The data word is therefore present from the cycle in which a read's
``reg_ack`` rises to the last cycle before ``reg_ack`` falls, and ``reg_rdata``
is 0 again in the first cycle in which ``reg_ack`` is low. ``reg_rst_n``
clears ``reg_rdata`` asynchronously together with ``reg_ack``, so it is 0
throughout that reset and after the release until a read is acknowledged.
``ev_rst_n`` does not act on ``reg_rdata``, and the rule above holds through
an ev_clk reset, in which ``reg_ack`` is raised only as section 6 allows.

This is the behaviour of release 1.2, the first ECO of the block. Release 1.1
loaded ``reg_rdata`` at every rise of ``reg_ack``, for a write as well, and
held that value until the next rise, so its value was defined only while a
read's ``reg_ack`` was high.

5.2 Register map
----------------

``reg_addr`` is a word address. Unmapped addresses (0xFFFF among them) read 0
and ignore writes, writes to read-only registers have no effect, and bits not
listed read 0 and ignore writes. The registers are listed below.

===============  ===========  ======  ==========  ===============================================================
Address          Name         Access  Reset       Contents
===============  ===========  ======  ==========  ===============================================================
0x0000           ID           RO      0x53455652  block identifier
0x0001           CONTROL      RW      0           [0] RUN, events enter the event FIFO while 1
0x0002           STATUS       RO      0           [0] LINK_RUNNING, [15:8] bit k set while CH_STATUS k is not 0
0x0003           FLAGS        RW1C    0           sticky flags, see below
0x0004           IRQ_ENABLE   RW      0           interrupt enables in the FLAGS layout, bits 7:2 read 0
0x0005           SECONDS      RO      0           ``seconds``, a read also latches ``tick`` into TICK
0x0006           TICK         RO      0           ``tick`` latched by the last SECONDS read, held until the next
0x0007           SEQ_TIME     RO      0           [23:0] sequencer time
0x0008           DATA_BYTE    RO      0           [7:0] last distributed data byte
0x0010 + k       CH_STATUS k  RO      0           [8:0] entries of channel k in its window, refills in flight and
                                                  SRAM part, 0 to 258, one cycle behind
0x0100 + code    MAP          RW      none        [15:8] count, [7:0] start of the event code, [31:16] read 0
0x0200 + 2w + h  ACTION       RW      none        action h (0 or 1) of action-list word w (0 to 255)
===============  ===========  ======  ==========  ===============================================================

CH_STATUS reads 258 for a full queue. It counts neither the insertion FIFO
nor the action being examined, so it can read 0 while the channel still has
actions to take.

The fields of FLAGS are listed below. Each bit is set by its event and stays
set. A write sends a one-cycle clear to the unit that holds each bit written
as 1, and a bit written as 0 is left alone. The channel flags are held in the
channels, EVENT_OVERFLOW in the event FIFO and LINK_ERROR in the register
port.

=====  ==============  =========================================================
Bits   Field           Set when
=====  ==============  =========================================================
0      EVENT_OVERFLOW  an event arrives while the event FIFO is full
1      LINK_ERROR      the elastic buffer underflows or overflows
15:8   LATE[k]         channel k dropped a late action or fired an entry late
23:16  CONFLICT[k]     channel k dropped an action with the time of a queued one
31:24  OVERFLOW[k]     channel k dropped an entry because its SRAM held 256
=====  ==============  =========================================================

A MAP word and an ACTION word have the formats below. The tables are SRAMs
without reset, so the host must write every MAP word (a count of 0 for an
unused code) before it sets RUN.

====  =====  ====================================================
Bits  Field  Use
====  =====  ====================================================
15:8  count  number of action-list words of the event, 0 for none
7:0   start  first action-list word, the address wraps modulo 256
====  =====  ====================================================

=====  =======  =================================================
Bits   Field    Use
=====  =======  =================================================
31     last     the event ends after this action
30:28  channel  output channel
27:20  width    pulse width in ev_clk cycles, 0 for a null action
19:0   delay    delay from the arrival time in ev_clk cycles
=====  =======  =================================================

An event ends at its first action with ``last`` set or after ``count`` words,
whichever comes first. Action 0 of a word is executed before action 1. A null
action is not queued, but its ``last`` bit still ends the event.

5.3 Interrupt
-------------

``reg_irq`` is the OR of FLAGS and IRQ_ENABLE. It is registered on ev_clk and
passed through a two-flop synchronizer into reg_clk, whose second flop drives
the port. It is a level and stays high until every enabled flag is cleared or
disabled. The interrupt level follows a clear on ev_clk after the done flag of
the clearing write is raised, so ``reg_irq`` can still be high in the cycle in
which ``reg_ack`` rises.

The latencies of ``reg_irq`` are listed below in reg_clk cycles, at the clock
frequencies and with the bounds and measurements of section 5.1, for an
enabled flag and with no other enabled flag set. The rise after a flag is set
counts from the reg_clk cycle in which the ev_clk edge that sets the flag
falls. The other phases count from the cycle in which ``reg_ack`` rises for
the write named, and a negative figure means that ``reg_irq`` changes before
that cycle (-1 is one reg_clk edge before the edge at which ``reg_ack``
rises). Every measured figure comes from ``test=port``, which raises LATE of
channel 3 in 32 rounds with an event whose only action has a delay of 0.

==================================================================================  ===========  ============
Phase                                                                               Derived      Measured
==================================================================================  ===========  ============
``reg_irq`` rise after a flag is set                                                2 to 4       not measured
``reg_irq`` rise after the event word of a late action is at the link pins          not derived  7 to 8
``reg_irq`` rise after the ``reg_ack`` rise of an IRQ_ENABLE write for a set flag   -2 to 1      -1
``reg_irq`` fall after the ``reg_ack`` rise of the clearing write                   -2 to 1      -1 to 0
==================================================================================  ===========  ============

The setting of a flag is not seen at the ports, so the testbench measures the
rise from the reg_clk cycle in which the event word is at the link pins
instead. That figure also holds the event's way through the elastic buffer,
the decoder, the lookup and the channel up to the examination that drops the
action, and no bound is derived for it. The derived rise after a flag is set
is kept, and has no measured figure. An IRQ_ENABLE write takes effect at the
ev_clk edge that raises its done flag, as a LINK_ERROR clear does, so its
bound is that of the fall.

By the derived bound of the fall, ``reg_irq`` is low at the latest in the
cycle after the one in which the clearing write's ``reg_ack`` rises.


6. Resets
=========

The three resets are active low and asynchronous at the pins. Each must be
held for at least its minimum length with every clock running, as given in the
Sora-EVR Event Sequencer Specification, section 8.2. The effect of each on
every domain is listed below.

=========  ======================================  ===========================================  =================================
Reset      rx_clk domain                           ev_clk domain                                reg_clk domain
=========  ======================================  ===========================================  =================================
rx_rst_n   Link pin registers clear at once (word  The buffer reader stops two ev_clk edges     none
           0, no event). The buffer's write        after the assertion, and LINK_RUNNING reads
           pointer clears after the reader has     0 until the reader restarts at half fill
           stopped.                                after the release. Queued actions fire on
                                                   time throughout.
ev_rst_n   The buffer's write pointer clears and   Everything clears: sequencer time, seconds,  ``reg_ack`` is not raised while
           is held through ``ev_rst_n_rx``, so     tick, event FIFO, lookup, credits, queues,   ``ev_rst_n_reg`` is low. A
           words arriving during the reset are     flags, RUN and IRQ_ENABLE. The pulses go     transfer in progress is kept and
           never written.                          low. The tables keep their contents.         completes after the reset, a
                                                                                                register write then acting on the
                                                                                                cleared registers and a table
                                                                                                write landing. A transfer whose
                                                                                                done flag rose just before the
                                                                                                reset can still be acknowledged
                                                                                                within three reg_clk cycles.
                                                                                                ``reg_irq`` falls.
reg_rst_n  none                                    The ev_clk side completes an access that it  The request, ``reg_ack``,
                                                   has started and starts none while            ``reg_rdata`` and ``reg_irq``
                                                   ``reg_rst_n_ev`` is low. The done flag of a  clear. A transfer in progress is
                                                   register or table access in flight can       abandoned, and its write may or
                                                   still rise or stay high for up to three      may not take effect.
                                                   cycles, which has no effect, because
                                                   ``reg_rst_n`` holds the done synchronizer
                                                   of the reg_clk side in reset for longer.
                                                   The registers keep their values.
=========  ======================================  ===========================================  =================================

No port accepts a transfer while the logic behind it is in reset. Link words
are dropped during rx_clk or ev_clk reset, the pulse outputs are low during
ev_clk reset, and the register port does not acknowledge during reg_clk or
ev_clk reset. Words that the elastic buffer held when ``rx_rst_n`` or
``ev_rst_n`` asserted are lost once. No word is decoded twice, no word
captured during a reset is decoded, and a link reset never creates an event.
The first word decoded after either reset was captured at most 5 rx_clk edges
after the release, the first edge after the release counting as one, and no
reset sets LINK_ERROR. The map and action-list contents survive every reset. A table write in progress lands when ``ev_rst_n``
asserts, because the request is made again after the release, and may or may
not land when ``reg_rst_n`` asserts. No other table word is changed by any
reset.


7. Meeting requests
===================

The cases below are those in which two requests meet on one address or
resource. For each the outcome is given, or the statement that the order is
free and either outcome is correct.

=======================================================  ============================================================================
Case                                                     Outcome
=======================================================  ============================================================================
Host write to a table word that a lookup reads           The host access is granted in the first cycle in which the lookup sees it
                                                         and takes the SRAM in the next cycle, in which the lookup reads only the
                                                         other SRAM. A lookup read issued after the host's SRAM cycle sees the new
                                                         value and one issued before it the old value. An event whose map read came
                                                         before the write can read the new action words, so actions are changed
                                                         safely by writing new words at unused addresses first and the MAP word last.
Host read of a table word during lookups                 The read returns the stored word, and the lookup reads nothing from that
                                                         SRAM for one cycle.
Host write of one ACTION half                            Only that half of the 64-bit word changes.
Host access to a channel whose gate is closed            A CH_STATUS read opens the channel's gate for the cycle of the read, and a
                                                         flag clear opens it in the cycle of the clear. The access completes as for
                                                         an open gate, and STATUS and FLAGS read the current state.
Flag set and cleared in the same cycle                   The flag stays set, for every flag in FLAGS.
SECONDS read in the cycle of a 0x7D event                SECONDS and the TICK latch are sampled in the same ev_clk cycle and 0x7D
                                                         updates both at one edge, so the pair read is either the old one or the new
                                                         one.
RUN written while events are decoded                     Events decoded from the cycle after the write takes effect follow the new
                                                         value.
RUN cleared while events are queued                      Only the push into the event FIFO stops. Events already in the event FIFO or
                                                         the lookup are executed, and queued actions fire.
IRQ_ENABLE bit set while its flag is set                 ``reg_irq`` rises.
Two actions of one word for one channel                  Action 0 is pushed first and action 1 in a later cycle.
Actions for different channels in one cycle              Both are pushed in the same cycle.
Two actions with equal time on one channel               The one examined second is dropped and sets CONFLICT, whether the first is
                                                         in the window, the tail register, the SRAM part (found by the search) or a
                                                         refilled word.
Equal times on different channels                        Both pulses rise in the same cycle.
Action for a channel whose insertion FIFO is full        The lookup holds the action until the channel's credit returns, and the
                                                         events behind it wait in the event FIFO. No action is lost, and the event
                                                         FIFO can then overflow as below.
Action time not ahead of the channel time when examined  The action is dropped and sets LATE. An action whose time equals the
                                                         sequencer time in the cycle of its examination is one tick ahead of the
                                                         channel time, so it is queued and fires on time unless it must wait in the
                                                         pending register (a refill in flight, or a window change that meets a
                                                         fire), after which it is late. The 9-cycle figure of section 4 holds for a
                                                         channel on which no such wait occurs.
Entry exactly due in the window                          It fires on time.
Fire and push on one channel in one cycle                Both take effect. An action whose window entry would meet the fire in that
                                                         cycle waits one cycle in the pending register. Appends and drops do not
                                                         wait.
Refill meeting an insert                                 The refilled word enters the window and is checked against the action one
                                                         cycle later. An earlier word stays and the insert goes on. An equal word
                                                         stays and the action is dropped with CONFLICT. A later word stays and the
                                                         action is dropped with LATE when the action is no longer ahead of the
                                                         channel time. Otherwise a later word makes the action the earliest entry,
                                                         so the action takes the word's window slot, the insert ends and every entry
                                                         fires exactly once. Each refill can lengthen the insert by up to four
                                                         cycles.
Action arriving at a queue of 256 SRAM entries           OVERFLOW is set and the latest entry held, counting the new action, is
                                                         dropped. That is the new action for an append, and the last SRAM entry both
                                                         for an insert by search and for an action earlier than window entry 1, which
                                                         then enters the window. The tail register then holds the time of the new
                                                         latest entry, so an accepted entry is never dropped in favour of a later one
                                                         (Sora-EVR Event Sequencer Specification, section 3.7). The other entries
                                                         fire as queued.
Event arriving while the event FIFO is full              The event is dropped whole and EVENT_OVERFLOW is set, even when the lookup
                                                         pops an entry in the same cycle. The link is never stalled. Events also
                                                         wait in the lookup's own queues (three events behind the map and three
                                                         action-list words), so more than 16 events can be taken after the lookup
                                                         stalls; an event is dropped when the event FIFO itself holds 16.
``rx_rst_n`` in mid-word or mid-event                    The word in transfer is dropped or decoded once, never twice. Events already
                                                         in the event FIFO are executed.
``ev_rst_n`` during a register access                    The transfer is kept and acknowledged after the ev_clk side leaves reset, a
                                                         write then acting on the cleared registers. A transfer whose done flag rose
                                                         just before the reset can be acknowledged within three reg_clk cycles.
``ev_rst_n`` during a table write                        The SRAM cycle may be lost, but the request is still held, so the access is
                                                         made again after the release and the write lands. No other word is changed.
``ev_rst_n`` while a pulse is high                       The pulse falls at once and every queued action is lost.
``reg_rst_n`` during a register access                   The transfer is abandoned and not acknowledged. The ev_clk side finishes an
                                                         access that it has started, so a write may or may not have taken effect.
Register access in the first cycle after a reset ends    The request is accepted once the reg_clk side is out of reset and
                                                         ``ev_rst_n_reg`` is high, and completes as usual. A request raised earlier
                                                         waits.
Link word in the first cycle after a reset ends          Words are dropped until the buffer writer restarts, four rx_clk edges after
                                                         the release of ``rx_rst_n`` and two after that of ``ev_rst_n``. The first
                                                         word decoded was captured at most 5 rx_clk edges after the release, the
                                                         first edge after the release counting as one.
=======================================================  ============================================================================
