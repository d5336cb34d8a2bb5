Probe p1: a second driver for the overloaded tree nets
======================================================

In ``m11`` 68 of the 102 transition pins at ss were the inputs of the leaf
buffers on two H-tree nets, each driven by one ``clkbuf_16``:
``clknet_5_3__leaf_clk_core_root`` with 40 leaf buffers and 0.327 pF of wire
(0.958 ns at the driver) and ``clknet_5_13__leaf_clk_core_root`` with 26
and 0.310 pF. Splitting such nets in the tree step, behind new buffers,
overflowed global routing in every variant (runs a8 to a10, a13), so this
probe repairs them on the routed database in the ECO instead.

Change (in a scratch copy of the flow, not in this commit):

* ``eco_clone_tree_drivers`` in ``flow/venosa_nta/eco_repair.tcl``: a tree
  net whose buffer loads see more than a set transition gets a second cell of
  its driver's type beside it, on the same input net, which takes the half of
  the loads beyond the median along the net's longer side. Both halves keep
  the driver's place in the tree, and the ECO routes the three nets afresh.
* ``eco_remove_unloaded_clock_cells``: a clock tree cell whose output net
  has lost every load is removed with that net (``m11`` ended with one,
  ``clkbuf_leaf_108_clk_core_root``).
* ``balance_sinks`` in ``flow/venosa_nta/clock_balance.tcl`` orders the
  sinks by name (see ``runs/v1_release.rst``, Repeatability).

Both probes ran one ECO round (``make eco``) on ``m11``'s final database
(``eco3``) with sign-off's extraction of it, at 4 threads on cores 11 to 14.

p1 (stopped)
------------

With a limit of 0.6 ns the clone step doubled nine drivers, seven of them on
nets that were within the 0.75 ns limit. The removal step then took out 495
cells: the tree's dummy loads (``clkload*``), which have no output net. The
run was stopped and both steps were changed: the limit became 0.7 ns, and only
a cell whose output net exists without a load is removed.

p1b
---

ECO log (placement estimate on the nets it changed)::

   eco: before: 102 transition, 0 capacitance violations
   eco: clkbuf_5_13__f_clk_core_root_half takes 13 of 26 loads of clknet_5_13__leaf_clk_core_root (0.783 ns at its loads)
   eco: clkbuf_5_3__f_clk_core_root_half takes 20 of 40 loads of clknet_5_3__leaf_clk_core_root (0.961 ns at its loads)
   eco: clkbuf_5_14__f_clk_core_root_half takes 16 of 32 loads of clknet_5_14__leaf_clk_core_root (0.733 ns at its loads)
   eco: 3 tree drivers doubled
   eco: repaired: slow setup 0.084 ns, hold -0.380 ns
   eco: repaired: 16 transition, 0 capacitance violations
   eco: clk_core spread 1.333 ns, balancing
   eco: edited: slow setup 0.084 ns, hold 0.328 ns
   eco: edited: fast setup 5.091 ns, hold 0.100 ns
   eco: clkbuf_leaf_108_clk_core_root has no load and is removed

Detailed routing and one antenna round ended with no net over the antenna
rule. On sign-off's extraction of the result (``eco_check.tcl``)::

   eco check: slow setup -0.006 ns 2 failing, hold -0.078 ns 3 failing, 18 transition, 0 capacitance
   eco check: typical setup 4.717 ns 0 failing, hold -0.143 ns 14 failing, 0 transition, 0 capacitance
   eco check: fast setup 5.014 ns 0 failing, hold -0.071 ns 8 failing, 0 transition, 0 capacitance

.. list-table::
   :header-rows: 1

   * - Figure on sign-off's extraction
     - ``m11`` eco3
     - p1b
   * - transition pins at ss / tt / ff
     - 102 / 0 / 0
     - 18 / 0 / 0
   * - setup at ss
     - +0.077 ns
     - −0.006 ns (2)
   * - hold at ss / tt / ff
     - +0.310 / +0.159 / +0.111 ns
     - −0.078 / −0.143 / −0.071 ns

The second drivers cleared the overloaded nets: the transition pins at ss
fell from 102 to 18. The lighter nets move their sinks' arrivals early, and
the core clock's spread rose to 1.333 ns, which the balance in the same round
judged on placement estimates for the changed tree nets. On the extraction,
hold then missed at every corner, so one round is not enough. Not run: a
second round, a full sign-off, and a look at the 18 pins that remain.
