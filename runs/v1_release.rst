Run v1: make signoff of the release candidate b29232b
=====================================================

``v1`` is ``make signoff`` on a fresh clone of commit b29232b, at 11
threads on cores 0 to 10 (``CPUS=0-10 NUM_CORES=11``), started at 19:12 on
2026-12-26 and ended at 23:05. The flow, RTL, constraints and sign-off
configuration of b29232b are those of c863034 (run ``m11``); only
``signoff/pending`` and the records differ. ``make signoff`` ended with an
error because ``signoff run`` failed on setup.

Repeatability
-------------

The database checksums of ``v1`` equal ``m11``'s from synthesis through
detailed placement (``3_5_place_dp`` 9b367264c4a34320a529 in both) and part
at the tree step (``4_1_cts`` a13094988548e21acbe3 in ``m11``,
5008eec50b03167aa484 in ``v1``). The tree builder's own lines are the same in
both logs. The first difference is the order in which the clock gate hoist
(``flow/venosa_nta/clock_gates.tcl``) takes the gates::

   m11: clock gates: sequencer/result\[6\].result_gate/latch from 4.905 ns to clkbuf_3_0_0_clk_core_root (3.093 ns), branch 1.490 ns
   v1:  clock gates: engine/datapath_gate/latch from 4.479 ns to clkbuf_1_1_0_clk_core_root (2.275 ns), branch 2.397 ns

The gates come in the order of ``balance_sinks`` in
``flow/venosa_nta/clock_balance.tcl``, which sorts the timer's pin handles.
Those sort by memory address, which changes from run to run, so the new
buffers take other names and every later step differs. The same order feeds
the balance in the tree step and in each ECO round. The flow is therefore not
repeatable from the tree step on, even at a fixed thread count, and ``v1``'s
figures differ from ``m11``'s. No fix is in this commit.

Flow to the routed database
---------------------------

First global route: overflow 0 (1,300,848 resources, 549,706 used,
42.26%). Detailed routing: 43,932 violations after the first iteration, 0
after the seventeenth; the antenna round found 43 antenna violations and
routed 828 to 0, and no net broke the rule after it.

ECO rounds on sign-off's extraction
-----------------------------------

``build/eco_rounds.txt``::

   1 routed eco1 | ss -0.159/11 0.162/0 967 0 tt 5.073/0 0.018/0 15 0 ff 5.284/0 0.030/0 13 0 | ss -0.134/6 0.328/0 158 0 tt 4.958/0 0.154/0 4 0 ff 5.167/0 0.095/0 0 0 | setup miss 0.159 to 0.134 ns, hold miss 0.000 to 0.000 ns, next round
   2 eco1 eco2 | ss -0.134/6 0.328/0 158 0 tt 4.958/0 0.154/0 4 0 ff 5.167/0 0.095/0 0 0 | ss -0.010/1 0.328/0 89 0 tt 4.956/0 0.154/0 2 0 ff 5.174/0 0.112/0 0 0 | setup miss 0.134 to 0.010 ns, hold miss 0.000 to 0.000 ns, next round
   3 eco2 eco3 | ss -0.010/1 0.328/0 89 0 tt 4.956/0 0.154/0 2 0 ff 5.174/0 0.112/0 0 0 | - | make eco failed (see build/flow/eco3/logs), eco2 goes on

Round 1 balanced the core clock (spread 1.225 ns on the extraction) and
placed 908 new or resized cells. Round 3 had met setup on its own estimate
(+0.062 ns at ss, 20 cells new or resized, 45 nets and 349 trunk nets to
route) when the detailed router stopped while it read the guides::

   /usr/include/c++/14/bits/stl_vector.h:1130: ... std::vector<std::map<int, boost::icl::interval_set<int> > >::operator[] ...
   Signal 6 received
    7# drt::io::GuideProcessor::genGuides(drt::frNet*, std::vector<drt::frRect, std::allocator<drt::frRect> >)

This is the assertion that stopped ``m7``'s second round. The rounds went on
with ``eco2`` as they should. The same round run again by hand on ``eco2``
with its extraction, at 4 threads instead of 11 (``make eco RUN=eco3
ECO_FROM=eco2`` in a copy, probe ``v1eco3``), stopped at the same place, so
the assertion follows the round's data and not the thread count. Which net's
guides it trips on has not been found.

Sign-off of eco2
----------------

``signoff run signoff/venosa_nta.toml -j 8 --record``, both modes, every
corner::

   SIGNOFF FAIL venosa_nta (not signed off): 25 passed; failed: slack; open: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

* slack (failed, not listed): setup -0.010 ns at ss on one of 18,124
  endpoints (``engine/twiddle1[21]`` to
  ``engine/butterfly1/multiplier/component[1].split_rows[10]``); hold
  +0.328 ns at ss, +0.154 ns at tt, +0.117 ns at ff (removal +0.112 ns at
  ff).
* electrical (open, listed): 89 pins over 0.75 ns at ss, 2 at tt (the clock
  pins of ``ref_mem0.p0_read_gate`` at 0.887 ns and
  ``fft_bank0.port1.p1_read_gate`` at 0.808 ns), none at ff; no capacitance
  pin; every port buffered. By own script on the ss SPEF: 66 leaf clock
  buffer inputs and the outputs of their two drivers
  (``clkbuf_5_3__f_clk_core_root`` at 0.93 ns and
  ``clkbuf_5_13__f_clk_core_root``), the two clock gate pins (1.304 and
  1.16 ns, each at the end of a hoist buffer's wire), 15 signal pins (6 in
  ``engine/twiddle_rom``) and 4 antenna diodes.
* goals (open, listed): the die area, 4,739,384 µm².
* clocks passed: ``clk_demod`` port registers 0.105 ns from their mean
  (314), ``clk_core`` 0.192 ns (12), ``hclk`` 0.142 ns (91); clock pin
  transition 145.41 ps at tt, none of 8,083 over.
* routing and DRC without a violation, antenna, LVS, IR drop (0.052% on
  VDD, 0.050% on VSS), power (156.86 mW), equivalence, gate-level
  simulation, crossings, bench (10 of 10, 30.9 s of RTL simulation),
  coverage (99.8% of lines, 99.7% of branches), mutants (26 of 30 with
  mutant 1 proved equivalent, 18 of 20) and the rest passed. The run wrote
  its figures to ``runs/signoff.csv``.

Views and own checks
--------------------

* ``make views`` (beside sign-off) built every view from ``eco2`` on
  sign-off's extraction; ``make model-compare``: PASS, 180 figures, 30 over
  tolerance with their causes, 0 problems; ``make model-compare-bad`` failed
  as it must.
* ``make clock-checks``: core clock skew 0.507 ns at ss and 0.181 ns at ff
  (limit 0.6, pass); trunk report 980 of 5,751 segments failing on 350
  trunk nets (fail, listed).
* ``make scan-shift``: SCAN PASS, every bad copy caught.
* ``make xcheck``: PASS (186 checks).
* ``make floorplan-check``: one item failed, the starting utilization
  (24.4%, listed).

Release bars
------------

``signoff run signoff/venosa_nta.toml --release -j 4`` on the same checkout
and database (cores 11 to 14, 22:20 to 23:39, beside ``make signoff``'s own
sign-off)::

   SIGNOFF FAIL venosa_nta (not signed off): 26 passed; failed: slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

Slack failed on the unlisted setup miss. Electrical and goals failed on the
misses that ``signoff/pending`` lists, because the release bars allow
nothing open. The record check passed against the ``runs/signoff.csv`` that
``make signoff`` had just written.

Against m11
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - m11 (c863034)
     - v1 (b29232b)
   * - ECO rounds completed
     - 3
     - 2 (round 3 stopped in the router)
   * - setup at ss
     - +0.077 ns
     - −0.010 ns (1 endpoint)
   * - hold at ff
     - +0.111 ns
     - +0.117 ns
   * - transition pins at ss / tt / ff
     - 102 / 0 / 0
     - 89 / 2 / 0
   * - ``clk_demod`` port register skew at ss
     - 0.257 ns
     - 0.105 ns
   * - clock pin transition at tt
     - 146.91 ps
     - 145.41 ps
   * - core clock skew at ss / ff
     - 0.346 / 0.195 ns
     - 0.507 / 0.181 ns
   * - trunk segments failing
     - 1,121 of 5,946
     - 980 of 5,751
   * - power
     - 156.83 mW
     - 156.86 mW

Not run on ``v1``: the own trunk report on the routed database before the
ECO rounds.
