Runs a8 to a11: port buffers at their pins, the tree's split and the demodulator clock's balance
=================================================================================================

Run ``m7`` missed three items that its placement and tree explain
(``runs/m7_eco_rounds.rst``): 43 ``pt_out`` ports over the transition limit,
whose buffers the placer had left up to 1,929 µm from their pins with the
pass-through's second stage; 98 clock buffer inputs over the limit, on H-tree
nets with up to 39 leaf buffers; and the ``clk_demod`` port register skew
(0.623 ns against 0.5). Run ``m8`` showed that moving the second stage itself
breaks global routing (``runs/m8_strip_return.rst``). Four attempts, each
judged at global routing with the clock tree in (``make grt`` at 4 or 6
threads, the synthesis and floorplan of ``a3``):

* ``a8``: after global placement, each output port's buffer that stands more
  than 20 µm from its pin is moved to it, and the resizer buffers the wire
  from its register (``flow/venosa_nta/port_buffers.tcl``); after the tree,
  each tree net whose loads are all clock buffers and number more than
  twelve is split by location into groups behind a ``clkbuf_16`` each.
* ``a9``: ``a8``'s placement, with ``clk_demod`` balanced by the core
  clock's balancing step as well (``flow/venosa_nta/clock_balance.tcl``).
* ``a10``: as ``a9`` from synthesis, with the port buffers moved only beyond
  200 µm.
* ``a11``: ``a10``'s placement without the split.

What each changed
-----------------

The placer left the output buffers at these distances from their pins in
``a3`` (own script on ``3_3_place_gp.odb``): the 32 ``hrdata`` buffers 119 µm
on average and 185 µm at most, ``irq`` 174 µm, ``hresp`` 85 µm, and 125 of
the 140 ``pt_out`` buffers more than 20 µm, 811 µm on average and 2,215 µm at
most. ``a8`` moved 160 buffers (660 µm on average), ``a10`` 99, all of them
``pt_out`` (1,006 µm on average). At global routing with the grade's limits
at ss (own script, ``estimate_parasitics -global_routing``), the worst
``pt_out`` transition fell from 0.751 ns (``a3``) to 0.550 ns (``a10``).

The split cut 13 tree nets with 15 to 37 buffer loads into groups of at most
12 (``clknet_5_3__leaf_clk_core_root``: 37 in 4 groups). By placement
estimate at ss after the tree step, the clock input pins over 0.5 ns fell
from 354 to 121 and the worst from 0.942 to 0.717 ns (``a3`` against ``a8``);
at global routing, 360 to 78, worst 0.890 to 0.758 ns (``a3`` against
``a10``).

With the tree builder's balancing off, the ``clk_demod`` registers arrived
2.936 to 4.143 ns at ss by placement estimate in ``a8`` (2.998 to 4.011 ns in
``a3``), and the pass-through's 280 registers spanned that whole range. The
balance put 9 delay cells into the early branches: 3.850 to 4.121 ns
(``a9``), 3.753 to 3.992 ns in ``a11``.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Split
     - Trunk nets
     - Overflow (met2/met3/met4)
     - Wire (m)
     - Setup at ss (ns, failing)
   * - ``a3``
     - no
     - 315
     - 0
     - 5.021
     - -0.199, 20
   * - ``a8``
     - yes
     - 325
     - 141 (6/51/84)
     - 5.042
     - -0.104, 6
   * - ``a9``
     - yes
     - 330
     - 126
     - 5.042
     - -0.117, 5
   * - ``a10``
     - yes
     - 339
     - 231 (1/140/90)
     - 5.047
     - -0.106, 13
   * - ``a11``
     - no
     - 280
     - 0
     - 5.041
     - -0.226, 3

Router's report of ``a10`` (the first route)::

   met1            330206        185280           56.11%             0 /  0 /  0
   met2            353466        150124           42.47%             0 /  1 /  1
   met3            377146        140831           37.34%             3 /  1 / 140
   met4            240027         76194           31.74%             0 /  2 / 90
   Total          1300845        552429           42.47%             3 /  4 / 231

The two-dimensional congestion map of ``a8`` and ``a10`` was clear after
the last iteration but for one to five routing cells at the north edge over
the AHB-Lite pins; the overflow is in the layer assignment on met3 and met4,
where every trunk net has the double-width rule and clock nets route on
those layers only. The split adds 6 mm of wire (``a10`` against ``a11``) but
about 50 trunk nets, and with it the overflow came back whatever the port
buffers did (``a8`` with 160 moved, ``a10`` with 99). Per-layer usage from
the guides (own script) rose over the west-centre and engine columns without
one hot spot, so the budget of met3 and met4 there has little room: ``a7``
(198) and ``a3`` (0) differ as little.

Decision
--------

Commit f858356 took all three steps, and its ``make signoff`` (``m10``) was
stopped after its tree step once ``a11`` routed without overflow; commit
c863034 keeps the port buffers (beyond 200 µm) and the ``clk_demod`` balance
and leaves the split out. The clock tree nets with more than twelve buffer
loads stay open in ``signoff/pending``. A later probe, ``a13``, split only
the six nets over 24 buffer loads, two groups each (12 new nets), on an
11-thread tree of the same placement: the first global route overflowed by
220, so the overflow does not scale with the number of added nets, while
both unsplit trees (``a11`` at 4 threads, ``m11`` at 11) routed without
overflow. Where the split buffers land and how their pins are reached has
not been examined; a split whose buffers stand at the driver has not been
tried.
