==========================
Sora-EVR Release 2.2
==========================

1. Release
==========

Release 2.2 corrects two statements of the Sora-EVR Interface and the
Sora-EVR Event Sequencer Specification that were false, and states six
outcomes at the ports that they left open. Runs of release 2.0 at its ports
found each case; in every one the block meets the requirements, so the
documents change and the design does not. The RTL, the constraints, the flow
and the layout are release 2.1's.

The two corrections:

- Entries on consecutive ticks fire two in every four cycles, so the entry k
  places after the first of a run fires 2 x floor(k/2) cycles late, with LATE
  set from k = 2. The documents gave at most two cycles, which holds for runs
  of up to four entries (Interface, section 4; specification, section 3.9).
- Without a refill an insert that moves m entries lets the next action be
  examined 17 + m cycles after its own examination, one cycle within the
  requirements' 18 cycles plus one per entry moved. The documents gave
  18 + m, the count of the channel testbench, which counts both end cycles
  (specification, sections 1, 2.8 and 3.4). The channel testbench now
  prints the difference for each insert that it checks: 26, 39, 42, 45, 86
  and 108 cycles for 9, 22, 25, 28, 69 and 91 entries moved, at each FIFO
  depth that it runs.

The outcomes stated:

- The cycle E of the pin-to-pulse latency is the ev_clk cycle in which the
  rx_clk edge that captures the word falls (Interface, section 4;
  specification, section 2.6).
- The first word decoded after a reset was captured at most 5 rx_clk edges
  after the release, the first edge after it counting as one (Interface,
  sections 6 and 7; specification, section 8.1).
- reg_clk may run at any frequency up to 50 MHz, at which the port is timed,
  and the port latencies are then derived again; ``ev_rst_n`` and
  ``reg_rst_n`` must last both 400 ns and 20 reg_clk cycles (Interface,
  sections 2 and 5.1; specification, sections 2.9 and 8.2; integration
  notes, sections 6.3 and 7).
- The latency figures hold while rx_clk keeps its phase of the last reset;
  a drift that causes no underflow or overflow moves every pulse by -1 to +2
  cycles until the next reset or LINK_ERROR, and an uncontended append can
  then take 19 cycles to its queue (Interface, section 4; specification,
  section 2.6).
- More than 16 events can be taken after the lookup stalls, because events
  also wait in its own queues; an event is dropped when the event FIFO holds
  16 (Interface, section 7; specification, section 2.4).
- An action that waits in the pending register adds that cycle to its
  latency, so a delay-9 action that waits is late; the 9-cycle figure holds
  for a channel on which no such wait occurs (Interface, sections 4 and 7;
  specification, section 2.7).

The Sora-EVR Design Review lists the cases as row 39.

2. Verdict
==========

The design inputs of release 2.2 are those of release 2.1 (commit 113303c):
no file of the RTL, the constraints, the flow, the sign-off configuration,
the testbench or the model has changed, and the only changed test is the
channel testbench's added print.

Release 2.2 is signed off. Run r39, ``make signoff`` in a fresh clone at
commit f9f40b3 with an empty build folder and the locked files beside it,
at 8 threads and uninterrupted, ended SIGNOFF PASS for ``sora_evr`` (30
checks passed) with every project check passed. Its final database equals
run r38's byte for byte, its trunk report equals run r37's, and its
sign-off figures equal release 2.1's: setup +0.100 ns, hold +0.013 ns,
workload power 31.60 mW (``runs/r39_release_2_2.rst``).

3. Rebuilding
=============

Release 2.2 is built by ``make signoff`` at commit f9f40b3, or at a later
commit of release 2.2, which changes documents and run records alone. It
builds release 2.1's layout.
