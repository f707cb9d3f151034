===============================================================================
Run r20: the first ECO's routing with every other wire held
===============================================================================

The first ECO (``reg_rdata`` at 0 outside a read's acknowledge) was built on
release 1.1's routed database in the development build, at 8 threads. The
cone comparison found the 32 ``reg_rdata`` flops changed and no other
register: 482 endpoints are written in the patched file, 211 of them differ
in structure after synthesis, 32 in function, 137 are equal over every input
and 42 are equal on 4,096 random patterns (over 20 leaves). The patched
netlist's cone is 106 gates (36 inverters, 33 nand2, 32 o21ai, an inv_8 and
four others), and the old one, 31 mux2, an a21oi, a nor2 and three buffers,
is swept. Design repair buffered the two select nets of fanout 32 (10
buffers), so 116 cells are added and 36 removed. 190 nets are routed: 116
new ones and 74 released nets whose pins changed (the read-data and
feedback nets and five control nets); 36 nets are removed.

The patch's nets are routed in a scratch session from the DEF, with every
other net turned into special wiring (67,722 nets, 890,894 shapes), on
Metal2 to Metal4. Each trial below changed one thing that the previous one's
violation report pointed at.

==  ==============================================================  ==========================
#   Change                                                          Router violations left
==  ==============================================================  ==========================
1   legalizer placement, global route with the held wires special   176 after 9 passes, stopped
2   global route before the wires are held (it counts them)         147 after 7 passes, stopped
3   own site search, Metal2 landing free over each pin              43 after 5 passes
4   landing and 1.5 um of wire free                                 33 after 20 passes
5   six access points a pin                                         7 after 8 passes, 6 after 50
6   twelve access points a pin                                      11 after 50 passes
7   every Metal2 track over a pin free (search out to 60 um)        16 after 20 passes
==  ==============================================================  ==========================

Trials 1 and 2 left shorts at Via1 landings where held Metal2 wires ran over
the new cells' pins: global route had seen empty gcells in trial 1, and in
both the legalizer had put cells under held wires. The site search of trial
3 places each new cell on fill or empty sites only where a Metal2 track over
each signal pin is free, nearest to the mean position of the registers that
it feeds. The rest were at pins: the router picks its access points without
seeing the held wires, and six access points a pin gave it room. Trial 7
pushed cells further away and left more. What the router could not clear
was a handful of shorts and spacing errors between a patch net and a held
signal net at a pin.

A second router session cannot follow the first in one session once nets
change (DRT-0053, "updateGCWorker cannot find frNet"), so the stage now
routes in attempts, each a session of its own. After an attempt with
violations, every held signal net without shapes from Via4 up that comes
within 3 um of a violation is released to the router in the next attempt
and routed again on Metal2 to Metal4. Releasing only the nets named in the
violations moved them to the next neighbours (6 violations before and after
releasing four nets). Clock nets and the grid are never released, and the
route record lists every released net among the nets routed again.
