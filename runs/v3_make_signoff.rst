Run v3: make signoff of the bus pin inset and the met4 setting
=============================================================

``v3`` is ``make signoff`` on a fresh clone of commit f9c9988 (the RTL mend
of c0f559d, the AHB-Lite pins 14 µm inside their column, no global-route
reserve on met4), at 12 threads on cores 0 to 11 (``CPUS=0-11
NUM_CORES=12``). It started at 15:14 on 2026-12-27 and ended at 18:10 with
an error, because ``signoff run`` failed on the clock check.

Flow to the routed database
---------------------------

Synthesis gave the same netlist as run v2 (``1_synth`` 8496997b098b104b1bed),
and the placement equals study x3's at 5 threads from the floorplan through
detailed placement (``3_5_place_dp`` 62d3d173fbe2a052eba0 in both). The tree
step differs (``4_1_cts`` de0f295b59d4f817aed3 against a0ed63e551fd827e9405),
as runs d1 and d2 found at equal thread counts. The first global route then
ended with three routing cells one track over, against none in probe g1 on
x3's tree::

   met3            377146        141248           37.45%             3 /  0 / 68
   met4            284441         94610           33.26%             0 /  3 / 104
   Total          1345318        575068           42.75%             3 /  4 / 173

   comment: capacity:16 usage:17 overflow:1
   bbox = (1214.4000, 1138.5000) - (1221.3000, 1145.4000) on Layer -
   comment: capacity:16 usage:17 overflow:1
   bbox = (1228.2000, 1138.5000) - (1235.1000, 1145.4000) on Layer -
   comment: capacity:14 usage:15 overflow:1
   bbox = (2994.6000, 110.4000) - (3001.5000, 117.3000) on Layer -

Two lie at the south-west corner of ``ref_mem0`` and one beside the
pass-through's east pins, the same places as in v2 and x3; the repairs at
global routing left the same three. Detailed routing took 38 minutes:
44,086 violations after the first iteration and 0 after the fifteenth. The
antenna step found 65 nets, then 3, and left 1 after its two rounds.

ECO rounds on sign-off's extraction
-----------------------------------

``build/eco_rounds.txt``::

   1 routed eco1 | ss -0.599/27 0.049/0 1288 0 tt 5.079/0 -0.027/1 17 0 ff 5.246/0 -0.030/1 17 0 | ss -0.589/37 -0.305/4 161 2 tt 4.746/0 -0.186/22 27 1 ff 5.022/0 -0.091/21 7 1 | setup miss 0.599 to 0.589 ns, hold miss 0.030 to 0.305 ns, next round
   2 eco1 eco2 | ss -0.589/37 -0.305/4 161 2 tt 4.746/0 -0.186/22 27 1 ff 5.022/0 -0.091/21 7 1 | ss -0.217/6 0.297/0 63 0 tt 4.890/0 0.150/0 18 0 ff 5.159/0 0.118/0 0 0 | setup miss 0.589 to 0.217 ns, hold miss 0.305 to 0.000 ns, next round
   3 eco2 eco3 | ss -0.217/6 0.297/0 63 0 tt 4.890/0 0.150/0 18 0 ff 5.159/0 0.118/0 0 0 | ss -0.024/3 0.342/0 33 0 tt 4.837/0 0.168/0 1 0 ff 5.191/0 0.116/0 0 0 | setup miss 0.217 to 0.024 ns, hold miss 0.000 to 0.000 ns, ECO_ROUNDS=3 reached, eco3 goes on

Each round met setup and hold on its own estimate (round 1: +0.074 ns at ss,
+0.100 ns of hold at ff). The first round placed 689 new or resized cells,
doubled seven tree drivers and balanced the core clock (spread 1.201 ns on
the extraction), and routed 1,720 nets and 328 trunk nets again; on its
extraction the core clock reached the launch of the worst setup path
(``zoom/isqrt/busy`` to ``zoom/isqrt/pending[53]``) 1.6 ns after the capture,
through the new ``clkbuf_5_9__f_clk_core_root_half`` (0.369 pF, 0.695 ns)
and five delay cells, and ``fft_bank2``'s port 1 clock 1.5 ns after its
address registers. Rounds 2 and 3, with the balance and the repairs on the
routed parasitics, brought both back. Probe p3 ran round 1 again without
doubling the core clock's tree drivers: setup -0.842 ns and hold -0.562,
-0.283 and -0.130 ns at ss, tt and ff on its extraction, worse than eco1, so
the doubling is not the cause and stays.

Sign-off of eco3
----------------

``signoff run -j 8 --record`` in both modes at every corner::

   SIGNOFF FAIL venosa_nta (not signed off): 24 passed; failed: clocks; open: slack, electrical, goals

========================  ===================================================  =================================================
Check                     Run v1 (release 1.0, b29232b, ECO round 2)           Run v3 (f9c9988, ECO round 3)
========================  ===================================================  =================================================
setup at ss               -0.010 ns, 1 endpoint                                -0.024 ns, 3 of 18,122 endpoints (0.049 ns in all)
hold                      +0.328 / +0.154 / +0.117 ns at ss / tt / ff          +0.342 / +0.168 / +0.116 ns
transition                89 pins at ss, 2 at tt                               33 pins at ss, 1 at tt (each in both modes)
clock transition at tt    145.41 ps, no pin over 150 ps                        196.45 ps, 335 of 8,087 pins over (fail)
core clock skew           0.507 ns at ss, 0.181 ns at ff                       0.338 ns at ss, 0.170 ns at ff
trunk report              980 of 5,751 segments off met3 and met4              1,540 of 8,038 segments, every trunk net ruled
========================  ===================================================  =================================================

The worst setup path is ``zoom/lane[0].lane/multiplier/product_imag[0]`` to
``zoom/lane[0].lane/sum_imag[43]``. The worst transition pin at ss is the
input of ``slew_repeater13346`` (1.308 ns), which round 1 put halfway along
``bank_p0_write_data[60]``, and at tt ``wire10548/A`` (0.7519 ns).

The clock check failed at tt in both modes. Every pin over 150 ps is on a
leaf of a gated clock: the leaves ``clknet_3_2__leaf`` and
``clknet_3_7__leaf`` of each ``sequencer/result[k].result_clk`` (25
registers on one ``clkbuf_16``, 327 pins) and ``clknet_leaf_7`` of
``engine/datapath_clk`` (8 pins). On the extraction of eco3 the 335 pins are
exactly those over 0.25 ns at ss, and no other register clock pin is over
0.2 ns. No repair of the ECO touches a core clock leaf, and run v1's tree
had none so slow.

LVS, DRC, antennas, IR drop, power, the grid, routing, placement, macros,
equivalence, gate-level simulation, crossings, bench, coverage and mutants
passed. The project's checks in the same ``make signoff``:

- ``make model-compare``: pass, 180 figures, 30 beyond the tolerance and
  each explained, no problem; ``make model-compare-bad``: each edited view
  failed, the one without the grade's derates among them (its first run on
  real views).
- ``make clock-checks``: trunk report 1,540 of 8,038 segments off met3 and
  met4 beyond pin access on 539 trunk nets (listed), skew 0.338 ns at ss and
  0.170 ns at ff; ``make clock-checks-bad``: both bad copies failed.
- ``make scan-shift``: pass, 8 chains, the longest 1,203 flip-flops; its bad
  copies were caught. ``make xcheck``: pass.
- ``make floorplan-check``: only utilization fails (24.4%, listed);
  ``make listed-miss-bad``: every bad case failed.

Probe p4: the slow leaves split
-------------------------------

Commit 71b4b75 splits a core clock leaf whose registers see more than
0.22 ns at ss, the far half behind a second ``clkbuf_16`` at its registers'
centroid on the same input net. Run as a fourth round on eco3 with eco3's
extraction (``make eco RUN=eco4 ECO_FROM=eco3``), it split 15 leaves and met
setup and hold on its own estimate (+0.065 ns at ss, +0.100 ns of hold at
ff). On its extraction::

   eco check: slow setup -0.237 ns 4 failing, hold -0.749 ns 38 failing, 54 transition, 0 capacitance
   eco check: typical setup 4.771 ns 0 failing, hold -0.493 ns 74 failing, 18 transition, 0 capacitance
   eco check: fast setup 5.157 ns 0 failing, hold -0.252 ns 29 failing, 15 transition, 0 capacitance

The worst hold path runs from ``zoom/amplitude[9]`` to
``sequencer/result[5].amplitude[9]``, whose clock passes a
``clkdlybuf4s50_1`` of 0.900 ns that the round's core clock balance added
("round 2, 2 delay cells, expected delays 0.938 and 0.252 ns"). The balance
read the new halves on their placement estimate, early, and padded their
branch, which came out late once routed. Its sign-off run was stopped.

ECO rounds 4 and 5 without the core clock balance
-------------------------------------------------

Commit 829ebca leaves the core clock unbalanced in a round that splits
leaves. With its ECO scripts, two more rounds ran by hand on cores 0 to 11
and 12 to 14 in the same clone, each on sign-off's extraction of the round
before (``make eco RUN=eco5 ECO_FROM=eco3``, then ``RUN=eco6
ECO_FROM=eco5``); ``make signoff`` itself stops after ``ECO_ROUNDS`` (3).

=====  ===============  ================  =============================  ===========  ========================
Round  Leaves split     Setup at ss       Hold at ss / tt / ff           Transition   Clock transition at tt
=====  ===============  ================  =============================  ===========  ========================
3      none             -0.024 ns, 3      +0.342 / +0.168 / +0.116 ns    33 and 1     196.45 ps, 335 pins over
4      15               -0.132 ns, 2      +0.334 / +0.170 / +0.118 ns    30 and 1     188.28 ps, 12 pins over
5      3                -0.048 ns, 2      +0.343 / +0.171 / +0.118 ns    33 and 1     137.02 ps, none over
=====  ===============  ================  =============================  ===========  ========================

The figures are sign-off's (``signoff run -j 8`` on eco5 and ``-j 6`` on
eco6, each with ``--record``, and the views and the project's checks of
``make signoff`` after it). On eco6 the clock check passes at every corner and
mode; it failed only on the two pending rows that listed v3's clock
transition, which sign-off asks to remove::

   fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row venosa_nta:clocks:slew/func/tt_025C_1v80: remove the row

With the two rows removed, ``signoff run --only clocks`` on eco6 passed 22
of 22 items. The project's checks on eco6: ``make model-compare`` pass (180
figures, 30 beyond the tolerance and each explained) and ``make
model-compare-bad`` failed every edited view; trunk report 1,743 of 8,601
segments off met3 and met4 beyond pin access on 539 trunk nets, every one
ruled (listed), skew 0.412 ns at ss and 0.178 ns at ff; ``make
clock-checks-bad``, ``make scan-shift`` (8 chains, the longest 1,203) and
its bad copies, ``make xcheck``, ``make floorplan-check`` with only
utilization failing (listed), and ``make listed-miss-bad``.

The worst setup path is again ``zoom/lane[0].lane/multiplier/product_imag[0]``
to ``zoom/lane[0].lane/sum_imag[43]`` (-0.048 ns); in round 4 it was
``sequencer/unit_abort`` to ``zoom/state[0]`` (-0.132 ns), whose registers sit
on split leaves. eco6 is the present final database.
