===============================================================================
Run r08: repair on the routed layout with its own extraction
===============================================================================

r08 is ``make eco`` and ``make finish`` on r07's routed database at commit
c155683, on 8 threads. The stage repairs in one session for each mode with
the kit's OpenRCX rules (nominal, scaled by 1.12 and 0.88 for the slow and
fast corners as sign-off scales them), then routes again.

Attempts on the way
-------------------

- Reading the SPEF after an estimate from placement stopped repair::

    [ERROR EST-0104] inconsistent parasitics state

  The stage now reads the SPEF alone; the resizer estimates only the nets it
  changes (``EST-0027``, wire-load models, on those nets).
- Detailed routing of only the changed nets, on the routed database, first
  stopped on wires it could not read back (35 nets, at SRAM and port pins)::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(821.18, 151.96) end=(821.28, 152.46), layer Metal2 on net net416

  With those nets' wires taken off too (1,361 nets with a pin extension), it
  assigned tracks to every net again on top of the old wires::

    [INFO DRT-0199]   Number of violations = 443851.

  and stood there after a second pass, so it was stopped. The stage now takes
  every signal wire off and routes globally and in detail from scratch
  (``flow/eco_route.tcl``).

The run
-------

=============================  =====================  =====================
Session                        before                 after (changed nets
                                                      estimated)
=============================  =====================  =====================
func: setup, slow              -0.576 ns, -34.4 ns    +0.031 ns
func: hold                     -0.038 ns              +0.051 ns
shift: hold                    -0.137 ns              +0.050 ns
=============================  =====================  =====================

The func session gave ten input ports a buffer, inserted 5 buffers in 30 nets
in design repair and 48 hold buffers, and sized 4 cells up for setup; the
shift session added 9 hold buffers. Routing from scratch converged to no
violation in five passes, and three rounds of antenna repair left none.

Sign-off on the result, with --only groups up to clocks (the whole run was
stopped once these had printed, to make room for r09)::

  OPEN  slack        fail setup/func/slow_1p08V_125C: -0.20043 ns (at least 0),
                     u_lookup/action_word[23]$_DFF_P_/Q to u_lookup/push_time[69]$_DFF_P_/D;
                     11 of 14689 endpoints miss, by 0.6582 ns in all
  OPEN  electrical   slew 8 pins over, worst u_reg_port/_1716_/A1 3.244 ns (at most 2.507);
                     capacitance 7 pins over, worst u_lookup/host_addr[2]$_DFFE_PP_/Q 343.6 fF

Hold passed in both modes at every corner, the port buffers passed, and
antenna, parasitics, grid, structure, crossings, equiv, sdc, constrained
and exceptions passed.

Diagnosis
---------

Routing from scratch moved the lookup nets again: the worst path's first net
(``u_lookup/action_word[23]``, now on an sg13g2_sdfrbpq_2) read 278 fF, and
two nand/nor gates of drive 1 on it drove over 100 fF each. Design repair
had found the nets over their limits by extraction, but planned its fix on a
Steiner estimate, which reads the detoured nets short, so it mended little
(5 buffers for 30 nets). r09 therefore sizes up the driver of every pin over
85% of its slew or capacitance limit, buffers SRAM outputs beside the pin,
and repairs setup to a margin of 0.25 ns, to cover what the new routes move.
