Run v4: make signoff with the trunks kept between ECO rounds
===========================================================

``v4`` is ``make signoff`` of commit 01c1d84 on a fresh clone, at 14
threads (``CPUS=0-13 NUM_CORES=14``), from 23:40 on 2026-12-27. Its build
folder held the routed run of ``make signoff`` of commit 4450d50 (fresh
clone, 8 threads, 22:14 to 23:10; that run was stopped in its first ECO
round), whose inputs list equals 01c1d84's, so ``make signoff`` kept it::

   signoff: build/flow/routed was routed from these inputs and is kept

A first start at 23:35 with only the routed run in the build folder stopped
at sign-off's extraction on the missing ``build/flow/grade/grade.sdc``:
nothing but the flow's own targets made the grade. The second start had the
grade and the SRAM abstract of the same earlier run in the folder as well.
Commit 741317a makes ``make signoff`` build the grade itself.

Routed run (4450d50)
--------------------

Placement equals run v3's (``3_5_place_dp`` 7107b2f6 in both); the tree
step differs again (``4_1_cts`` 2975a324 against v3's 38a04bde). The first
global route ended with total overflow 136 and, after the repairs, one
routing cell one track over at the south-west corner of ``ref_mem0``
(1186.8, 1138.5 µm). Detailed routing went from 44,822 violations to 0 in
nine iterations (38 min at 8 threads), and the antenna rounds left none.
On sign-off's extraction: setup -0.496 ns at ss on 15 endpoints, hold met,
1,173 transition pins at ss, the clock pins at 199.42 ps at tt with 327
over 150 ps. Trunk report: 814 of 5,633 segments off met3 and met4 beyond
pin access on 359 trunk nets.

ECO rounds
----------

``build/eco_rounds.txt``::

   1 routed eco1 | ss -0.496/15 0.073/0 1173 0 tt 5.081/0 0.048/0 28 0 ff 5.246/0 0.032/0 19 0 clock 199.42ps/327 | ss -0.318/8 -0.090/3 206 2 tt 4.721/0 -0.070/11 11 0 ff 5.018/0 -0.061/9 0 0 clock 199.06ps/327 | setup miss 0.496 to 0.318 ns, hold miss 0.000 to 0.090 ns, clock pins over 150 ps 327 to 327, next round
   2 eco1 eco2 | ... | ss -0.174/2 0.008/0 53 0 tt 4.859/0 -0.012/1 0 0 ff 5.167/0 0.041/0 0 0 clock 199.48ps/327 | setup miss 0.318 to 0.174 ns, hold miss 0.090 to 0.012 ns, clock pins over 150 ps 327 to 327, next round
   3 eco2 eco3 | ... | ss 0.032/0 0.122/0 41 0 tt 4.846/0 0.082/0 0 0 ff 5.107/0 0.117/0 0 0 clock 199.57ps/327 | setup miss 0.174 to 0.000 ns, hold miss 0.012 to 0.000 ns, clock pins over 150 ps 327 to 327, next round
   4 eco3 eco4 | ... | ... clock 199.41ps/327 | setup miss 0.000 to 0.035 ns, hold miss 0.000 to 0.000 ns, clock pins over 150 ps 327 to 327, no gain, eco3 goes on

Every round balanced the core clock (spread on the extraction 1.351, 0.878,
0.604 and 0.518 ns; 81 delay cells in round 2, 14 in round 3, 17 in round
4), so under the rule of 01c1d84 (a round whose core clock spread is over
0.5 ns splits no leaf) no leaf was split and the 327 slow clock pins stayed.

The routing of each round: the trunk nets that an edit touched (93, 93, 18
and 22) went through the incremental global route at the default width, with
1,820, 634, 205 and 217 signal nets beside them; after the detailed routes
12, 17 and 15 nets with a path of a single point were found and routed
again (``clk_demod`` in each round), with one to three more in the later
passes, and none was left. Trunk report after each round:

=======  ==========  ==========  ===========================
Run      trunk nets  segments    off met3 and met4 (failing)
=======  ==========  ==========  ===========================
routed   359         5,633       814
eco1     427         6,350       1,061
eco2     508         6,698       1,181
eco3     522         6,721       1,167
=======  ==========  ==========  ===========================

In run v3, which routed every trunk afresh in each round, the same figures
were 808, 1,373, 1,414 and 1,540.

Sign-off of eco3
----------------

::

   SIGNOFF FAIL venosa_nta (not signed off): 22 passed; failed: routing, drc, slack, clocks, electrical; open: goals

- ``routing``: 2,225 met3 and 3 met4 spacing violations, each between a
  signal net and a clock trunk (``bank_p0_write_data[61]`` and
  ``clknet_4_3__leaf_engine/datapath_clk`` at 2088.1, 441.4 µm, the first);
  ``drc``: 1,857 ``m3.2`` and 3 ``m4.2``. The detailed router reported no
  violation in any round. A trunk wire that the router did not draw in its
  own session is read back without the width and spacing of its
  double-width rule: signal wires routed beside it keep only the default
  spacing, and the router's own check does not see the difference. Run v3,
  which drew every trunk again in each round, had none. Keeping the trunks'
  wires between rounds is therefore not usable with this router.
- ``slack``: setup +0.032 ns at ss and hold met at every corner (sign-off's
  hold +0.082 ns at tt is the worst); the check failed only on the pending
  row that listed v3's setup miss, which has nothing under it.
- ``clocks``: 199.57 ps at tt, 327 of 8,087 clock pins over 150 ps, in both
  modes (the leaves of the gated result clocks, as in v3).
- ``electrical``: 41 pins over 0.75 ns at ss (worst ``slew_repeater13330/A``
  1.191 ns), none at tt; the two pending rows for tt have nothing under them.
- ``goals``: the die area, listed.

LVS, antennas, IR drop, power (157.23 mW), the grid, placement, macros,
equivalence, gate-level simulation, crossings, bench, coverage and mutants
passed. The project's checks in the same ``make signoff``: ``make
model-compare`` pass (180 figures, 30 over the tolerance, each explained)
and ``make model-compare-bad`` failed every edited view; ``make
clock-checks`` trunk report 1,167 of 6,721 failing (listed), skew 0.524 ns
at ss and 0.212 ns at ff, and ``make clock-checks-bad`` failed both bad
copies; ``make scan-shift`` pass (8 chains, the longest 1,203) and its bad
copies caught; ``make xcheck`` pass (186 checks); ``make floorplan-check``
with only utilization failing (listed), and ``make listed-miss-bad``. ``make
signoff`` ended with an error, from sign-off. Its ``runs/signoff.csv`` is
not committed: the committed one is eco6's of run v3, whose database has no
routing error.

Probe p5: the leaves split with the balance in the same round
--------------------------------------------------------------

One ECO round on v4's eco3 with a rule in which every round splits the slow
core clock leaves and balances the core clock with the registers of the
split leaves left out of the balance (the next round balances them routed).
It split 16 leaves and put 27 delay cells into the core clock, and met
setup and hold on its own estimate (+0.046 ns at ss, +0.101 ns of hold at
ff). On its extraction::

   eco check: slow setup -0.046 ns 1 failing, hold -0.150 ns 6 failing, 60 transition, 0 capacitance
   eco check: typical setup 4.820 ns 0 failing, hold -0.113 ns 6 failing, 0 transition, 0 capacitance
   eco check: typical clock transition 152.55 ps, 12 of 8105 clock pins over 150 ps
   eco check: fast setup 5.091 ns 0 failing, hold -0.010 ns 1 failing, 0 transition, 0 capacitance

327 clock pins over 150 ps became 12, as in v3's first round with split
leaves (12), and hold missed by up to 0.150 ns where the round's estimate
met it. p5 kept the trunks' wires as v4 did, so its database has the same
kind of spacing errors; its sign-off was not run.

Probe p6: every trunk afresh, with the signal nets beside it
-------------------------------------------------------------

One ECO round on v4's routed run (the routed run of 4450d50) with the ECO
of p5 and every trunk net routed afresh again, as before v4: all 431 trunk
nets through the incremental global route at the default width, their rule
back for detailed routing, and the 5,683 signal nets with a wire on met3 or
met4 in the routing cells of their global routes routed again with them. It
split 16 leaves and met setup and hold on its own estimate (+0.086 ns at
ss, +0.236 ns of hold). Detailed routing went from 28,234 violations to 0,
no net had a path of a single point, and one antenna round left none
(32 min at 7 threads).

``signoff run --only routing,drc`` on p6: both pass (routing 6 of 6 items, DRC 3 of 3). Trunk report: 1,273 of 7,256
segments off met3 and met4 beyond pin access on 431 trunk nets, against
1,373 after run v3's first round, which routed every trunk afresh without
the signal nets beside it (the rounds differ in their edits). On its
extraction::

   eco check: slow setup -0.473 ns 6 failing, hold -0.152 ns 4 failing, 227 transition, 0 capacitance
   eco check: typical setup 4.718 ns 0 failing, hold -0.088 ns 9 failing, 7 transition, 0 capacitance
   eco check: typical clock transition 165.12 ps, 8 of 8105 clock pins over 150 ps
   eco check: fast setup 5.014 ns 0 failing, hold -0.048 ns 6 failing, 0 transition, 0 capacitance

The ECO of commit c44aa47 is that of p6. Not run: further rounds and
sign-off's other checks on p6.

