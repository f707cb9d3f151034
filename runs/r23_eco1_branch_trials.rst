===============================================================================
Run r23: the first ECO keeps the released wires of its changed nets
===============================================================================

Run r21 left two misses of the first ECO with one cause each (design review,
rows 22 and 23): every released net whose pins changed was routed again
whole on Metal2 to Metal4, so nine ``read_data`` bits and the ``scan_mode``
port net lost their released Via4 and Metal5 shapes, and the cone copied two
gates that release 1.1 already has, which put a new load on the ``scan_mode``
net. r23 is the development build's trials of the fix at commit 7a4b939 with
the changes of 76f3da7, on release 1.1's database of that build (equal to
r18's), at 6 threads.

The cone
========

``cone.py`` now stops at logic that the released netlist already has: a gate
of the patched cone whose structure down to the same leaves equals a
released gate's becomes a leaf, the released gate's output net. Three gates
are taken so: ``u_clock_reset/_34_`` (the nand2b that drives
``ev_rst_n_reg``), and ``u_reg_port/_1229_`` and ``_2077_`` (inverters of the
done flag and of the request). The cone is 102 gates against 106; the inv_8
on ``scan_mode`` is no longer copied, and no pin of the ``scan_mode`` net
changes. Design repair adds the same 10 buffers on the two select nets, and
36 released cells are removed as before.

The wires
=========

A released net whose pins changed keeps its released wire. ``branch.py``
reads it from the placed DEF and cuts it back, piece by piece from each dead
end, until a kept pin, a branch point or a shape from Via4 up; shapes from
Via4 up are never cut. Before cutting, it takes the point of the wire on
Metal2 to Metal4 nearest to the added pins' centre as the anchor, which
keeps the wire that led towards a removed pin as far as it serves the added
ones. A first version chose the anchor after cutting: for ``read_data[4]``
it was then 449.9 um from the new pin, since the whole run towards the
removed mux had been cut; with the anchor chosen first it is 3.8 um.

The routing session must join the added pins to the kept wire without the
router moving the kept wire. Four ways were tried, each on the previous
one's fault:

==  ==============================================================  ==============================================
#   How the routing session saw the kept wire                       Result
==  ==============================================================  ==============================================
1   special wiring of the released net, added pins on it, a port    the global router routed 112 of 182 nets; it
    (the anchor) on the kept wire for the kept pins                 skips a net with special wiring, so the 70
                                                                    branches had no guides and no wires
2   the same, the special wiring made after global routing          no router violation, but 258 overlaps of new
                                                                    routes with kept wires (a probe of the routed
                                                                    DEF): the detailed router does not see the
                                                                    special wiring of a net that it routes
3   special wiring of the released net, now held; the added pins    65 violations after 20 passes, all between a
    on a net of their own (the branch) with the anchor as port      branch and its own released net at the join,
                                                                    which the router takes for another net
4   the released net held without wires; the branch's port          attempt 1: 1 violation (Metal2 spacing of a
    carries every shape of the trimmed wire (the anchor piece       new net to a held one), 9 held nets released;
    alone at global route)                                          attempt 2: none, then one antenna diode
==  ==============================================================  ==============================================

Way 4 is the committed stage. The port's shapes make the router keep other
nets at their spacing from the kept wire and let the branch land on any of
it. Of the 73 released nets whose pins changed, 70 got a branch and 3 only
lost pins; 220 wire pieces were cut in all, and no shape from Via4 up. The
probe of the routed DEF found no overlap of a new route with a kept wire.

The splice then puts each trimmed wire and its branch's route on the
released net: 191 nets given routes, 70 of them a kept wire with a branch
joined, and 3 trimmed wires alone. The route record (``changes.py``, which
now gives each net's released DEF paths kept and new):

- nets released 67,834, after the ECO 67,910; 82 routed again, 112 added,
  36 removed; supply grid unchanged; no clock net;
- the 82 are the 73 released nets whose pins changed and the 9 held nets
  released near the violation of attempt 1, and every one of them keeps part
  of its released DEF paths (``read_data[8]``: 51 of 59 kept, 8 new);
- against r21: 137 routed again whole and 73 held nets released.

This run's fill and GDS were made, and its sign-off was started and then
stopped: a ``make eco1-trunk`` in the same build saw the changed scripts and
began the ECO stage again, deleting the run's results. The stage was then
run whole by ``make signoff`` in the clean-folder run r24, at 8 threads.
