r24 to r26: ending the global router's loop
===========================================

r22 and r23 did not finish global routing. r24 and r25 restart from r23's
clock-tree database (RTL of commit 463246e, committed settings of 075d3bd);
r26 starts again from r23's synthesis with the macros moved.

What the router did
-------------------

In r23 the overflow stood at 111, 106 and 106 after 10, 20 and 30 iterations.
The router then took the non-default rule off one clock net and ran its 30
iterations again, six times::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ref_mem0.p0_read_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_13_0_clk_core_root

It ended after 35 minutes with 193 of overflow, of which one edge beside
``residual_mem1`` held 197 on its own (``capacity:3 usage:200`` for the clock
net whose rule it had just taken off), and the flow's next routing after
repair stopped on it::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Of the 229 nets with a rule, 181 had the grade's ``clock_trunk`` rule and 48
the tree builder's own (``CTS_NDR_*``: double spacing on every layer), which
``clock_tree_synthesis`` gives the roots of the gated trees by default. The
trunk walk stopped at the balance's delay cells, so those roots never got the
grade's rule.

Fix (r24)
---------

- ``route_layers.tcl`` takes every rule off before global routing; the clock
  nets are still routed on met3 and met4 only. ``route_trunks.tcl`` gives the
  trunks the grade's rule back after global routing, so that detailed routing
  draws them at double width.
- The tree builder runs with ``-apply_ndr none``, and the trunk walk passes
  through the delay cells (1,398 trunk nets instead of 181).
- The flow's routing after each repair gets ``-allow_congestion``, so that the
  overflow left is carried to detailed routing.
- 15 router iterations instead of 30.

r24's global routing took 162 s (15 iterations), with 190 of overflow. Repair
at global route parasitics then met setup (+0.006 ns in the flow's report,
from -1.664 ns) with 6 hold buffers. Antenna repair with a 30% margin found
1,101 nets, put 288 jumpers on 275 and 1,993 diodes on the rest, and its
routing after the diodes stopped on the same error: ``repair_antennas`` has
its own ``-allow_congestion`` flag and resets the router's setting without
it. r25 ran r24's settings through a fresh clock tree (``-apply_ndr none``):
1,865 hold buffers and 192 of overflow, as r24; it was stopped at global
routing to give its cores to r26.

Where the overflow was
----------------------

Of r24's overflow, about half lay at the top edges of the macros, one net
each, in routing cells with no free track (``capacity:0``), for example::

    Vertical congestion  fft_bank0.p1_macro_data[0]  capacity:0 usage:1  (1946.3, 1166.1)

The SRAM's pins are 1.06 um deep. With the top edges 0.8 um above a multiple
of the router's 6.9 um cell, each top pin reached 0.26 um into the cell
below, inside the macro, and its connection crossed a blocked edge. The rest
lay in the 60 um north channel over the west-centre and centre columns
(capacity 14 to 16, usage one or two more), at the port 0 corner of
``ref_mem0``.

r26 moves every macro up 0.47 um, so that both rows of pins lie whole in one
cell, 0.21 um clear of its edges (top edges 1.27 um and bottom edges 5.63 um
above a multiple of 6.9 um). The antenna repair after global routing and
after detailed routing (``route_antennas.tcl``, in place of the flow's own
loop) both carry the overflow.
