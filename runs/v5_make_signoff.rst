Run v5: make signoff with the last ECO rounds routed afresh
===========================================================

This record holds four runs of 2026-12-28 on the routing of commit 7e720ac
and its successor 97fdaeb, which differ only after routing:

- ``n1``: ``make signoff`` of 7e720ac on a fresh clone at 15 threads
  (``CPUS=0-14 NUM_CORES=15``), from 03:36. It routed the design and ran two
  ECO rounds; the session ended in its third.
- ``n2``: ``make signoff`` of 7e720ac on a fresh clone at 11 threads, its
  build folder holding n1's routed run, grade and SRAM abstract, which it
  kept (same inputs list). A first start stopped when the disk filled while
  it copied the routed run into ``eco1``; build folders of older runs were
  removed and it was started again. It was stopped in its third round to
  free the cores for v5.
- ``p7``: a probe that routed n1's second ECO round afresh.
- ``v5``: ``make signoff ECO_ROUNDS=4`` of commit 97fdaeb on a fresh clone
  at 15 threads, its build folder holding n1's routed run, grade and SRAM
  abstract, which it kept.

Routed run (n1, 7e720ac)
------------------------

The first global route ended with two routing cells one track over after
the repairs, at the south-west corner of ``ref_mem0``. Detailed routing went
from 46,880 violations to 0 in 13 iterations (27 min at 15 threads). On
sign-off's extraction: setup -0.528 ns at ss on 18 endpoints, hold met at
every corner, 1,269 transition pins at ss, the clock pins at 191.58 ps at tt
with 325 over 150 ps. Trunk report (``trunk_report.tcl`` on its
``6_1_fill.odb``): 921 of 5,570 segments off met3 and met4 beyond pin access,
on 360 trunk nets.

ECO rounds of n1 and n2 (7e720ac)
---------------------------------

Both route every trunk again in each round, with the signal nets beside the
trunks' global routes on met3 and met4. n1's ``build/eco_rounds.txt``::

   1 routed eco1 | ss -0.528/18 0.064/0 1269 2 tt 4.980/0 0.036/0 32 0 ff 5.251/0 0.037/0 19 0 clock 191.58ps/325 | ss -0.196/6 -0.138/3 190 5 tt 4.872/0 -0.132/10 20 1 ff 5.122/0 -0.055/8 7 1 clock 145.40ps/0 | setup miss 0.528 to 0.196 ns, hold miss 0.000 to 0.138 ns, clock pins over 150 ps 325 to 0, next round
   2 eco1 eco2 | ... | ss -0.087/3 -0.051/1 94 0 tt 4.872/0 -0.005/1 4 0 ff 5.194/0 0.058/0 0 0 clock 136.90ps/0 | setup miss 0.196 to 0.087 ns, hold miss 0.138 to 0.051 ns, clock pins over 150 ps 0 to 0, next round

n2's, at 11 threads from the same routed run::

   1 routed eco1 | ... | ss -0.215/4 -0.149/2 183 5 tt 4.874/0 -0.119/7 18 1 ff 5.120/0 -0.047/4 7 1 clock 150.24ps/1 | setup miss 0.528 to 0.215 ns, hold miss 0.000 to 0.149 ns, clock pins over 150 ps 325 to 1, next round
   2 eco1 eco2 | ... | ss -0.053/3 -0.076/1 90 0 tt 4.871/0 -0.033/1 4 0 ff 5.195/0 0.042/0 0 0 clock 136.99ps/0 | setup miss 0.215 to 0.053 ns, hold miss 0.149 to 0.076 ns, clock pins over 150 ps 1 to 0, next round

The split of the slow core clock leaves in the first round took the clock
pins over 150 ps at tt from 325 to 0 (n1) and 1 (n2), where v4, which never
split, kept 327. The two runs differ from the first round on, with the
thread count.

n1's eco2 has 1,395 of 7,429 trunk segments off met3 and met4, on 506
trunk nets. The 146 trunk nets that the rounds added (140 nets between
delay cells of the balance, five halves of split leaves, one ``hclk`` net)
account for 133 of them; the 360 nets of the routed run went from 921 to
1,262. Of the 1,395, 759 have an end within 3 µm of a pin of their net, 649
of them at a ``clkbuf_16``: the wire leaves the pin on met1 or met2 and
climbs to met3 more than 2 µm away.

Probe p7: a round routed afresh
-------------------------------

p7 read n1's eco2, removed the fill, destroyed the wire of every signal net
and kept the global routes (every net of two pins or more had its guides), and ran the detailed
router, the antenna repair (two rounds) and the fill, at 4 threads: 47,923
violations in the first iteration, 0 after the last (about 55 min). The
script, outside the repository::

   read_db eco2/6_1_fill.odb
   source flow/venosa_nta/route_settings.tcl
   remove_fillers
   foreach net [[ord::get_db_block] getNets] { odb::dbWire_destroy on every signal net with a wire }
   global_route -start_incremental
   global_route -end_incremental -allow_congestion
   detailed_route -droute_end_iter 20, then check_antennas / repair_antennas / detailed_route up to 3 times
   filler_placement, global_connect, write_db

Trunk report: 960 of 6,313 segments off met3 and met4 (837 on the routed
run's 360 nets, 123 on the added ones), against 1,395 of 7,429 before. On
sign-off's extraction (the database through ``make eco`` with a copy
script, for the final report, the GDS and sign-off's parasitics):

=================  ================  ================
Figure             eco2              p7 (eco2 afresh)
=================  ================  ================
setup at ss        -0.087 ns, 3      -0.132 ns, 5
hold at ss         -0.051 ns, 1      -0.036 ns, 1
hold at tt         -0.005 ns, 1      0.000 ns, 0
hold at ff         +0.058 ns         +0.068 ns
transition at ss   94 pins           127 pins
clock pins at tt   136.90 ps, 0      136.60 ps, 0
trunk report       1,395 of 7,429    960 of 6,313
=================  ================  ================

Routing afresh brings the trunks back to the routed run's quality, but moves
every net's parasitics, and setup at ss by 0.045 ns on this database. A
reroute after the last round would therefore leave timing that no round has
repaired. Commit 97fdaeb routes every signal net afresh in the rounds from
the third on (``ECO_AFRESH_FROM``, default 3), so that those rounds repair
timing on the parasitics of a layout routed afresh, and only such rounds can
be chosen.

Run v5 (97fdaeb)
----------------

``make signoff ECO_ROUNDS=4 CPUS=0-14 NUM_CORES=15`` from 07:33; the rounds
ended at 09:39 and sign-off, the views and the project's checks followed.
``build/eco_rounds.txt`` (rounds 1 and 2 route the nets beside the trunks,
rounds 3 and 4 every signal net afresh)::

   1 routed eco1 corridors | ss -0.528/18 0.064/0 1269 2 tt 4.980/0 0.036/0 32 0 ff 5.251/0 0.037/0 19 0 clock 191.58ps/325 trunk 921 of 5570 | ss -0.185/5 -0.138/3 178 5 tt 4.877/0 -0.144/9 18 1 ff 5.116/0 -0.062/8 7 1 clock 148.87ps/0 trunk 1386 of 7161 | next round (none routed afresh yet)
   2 eco1 eco2 corridors | ... | ss -0.053/2 -0.087/5 77 0 tt 4.955/0 -0.023/4 4 0 ff 5.198/0 0.042/0 0 0 clock 137.81ps/0 trunk 1420 of 7356 | next round (none routed afresh yet)
   3 eco2 eco3 afresh | ... | ss -0.041/3 0.226/0 130 0 tt 4.850/0 0.120/0 4 0 ff 5.223/0 0.117/0 0 0 clock 136.99ps/0 trunk 1117 of 6514 | next round
   4 eco3 eco4 afresh | ... | ss 0.056/0 0.231/0 102 0 tt 4.849/0 0.127/0 4 0 ff 5.223/0 0.118/0 0 0 clock 135.04ps/0 trunk 1044 of 6441 | met at every corner, eco4 goes on

Sign-off of eco4 (``build/signoff/full``)::

   SIGNOFF FAIL venosa_nta (not signed off): 25 passed; failed: slack; open: electrical, goals

- ``slack`` failed only on the pending row of run v3's setup miss: setup is
  met at every corner (+0.056 ns at ss, worst ``zoom/isqrt/busy`` to
  ``zoom/isqrt/pending[25]``), hold too (+0.231, +0.127 and +0.118 ns at ss,
  tt and ff, both modes). The row is removed. ``signoff run --only
  slack,electrical,goals --out build/signoff/rows`` with the new rows on the
  same database: slack PASS (48 of 48), electrical OPEN (its four rows);
  goals cannot be judged alone (no die area without the layout checks), and
  was OPEN on the die area row in the full run.
- ``electrical``: 102 pins over 0.75 ns at ss and 4 at tt in each mode, worst
  the scan data input of ``xspec/reference_imag[4]`` and its antenna diode
  (1.558 ns at ss, 0.933 ns at tt), then ``max_cap8616/A`` and the register
  output that drives it (1.401 and 0.800 ns). Run v1 had 89 and 2, run v3 33
  and 1. Each round routed afresh reads the repairs' nets with the routing
  of the round before, and routing afresh moves every net (probe p7: 94 to
  127 pins at ss with no edit).
- ``clocks`` passed: 135.04 ps at tt, no pin over 150 ps; port register skew
  at ss 0.145 ns (``hclk``), 0.112 ns (``clk_core``), 0.166 ns (``clk_demod``).
- ``routing``, ``drc``, ``antenna``, ``lvs`` (308,932 instances), ``ir``
  (0.052% VDD, 0.050% VSS), ``power`` (157.1 mW), ``equiv``, ``gatesim``,
  ``crossings``, ``bench``, ``coverage`` and ``mutants`` passed.
- ``goals``: die area 4,739,384 µm² against 3,810,000, listed.

Project checks in the same ``make signoff``: model comparison PASS (180
figures, 0.1 ps rms at ss, 0.0 at tt and ff, 30 over the tolerance by the
single output table alone), and ``model-compare-bad`` failed its bad views
as it must; clock checks: trunk report 1,044 of 6,441 failing, listed, skew
0.440 ns at ss and 0.211 ns at ff, pass, and ``clock-checks-bad`` failed as
it must; scan shift: eight chains (1,203 × 6, 774, 95) hold the pattern,
and the bad copies were caught; reset X check PASS (186 checks);
floorplan check: only ``floorplan-utilization`` (24.4%) failed, listed, and
every bad case of ``listed-miss-bad`` failed. ``make signoff`` exited 1 on
the sign-off verdict above.

Trunk report of eco4: the routed run's 360 trunk nets carry 924 of the
1,044 (921 in the routed run), the 187 that the rounds added (181 between
delay cells of the balance) 120. 867 lie within 8 µm of a pin of their net,
704 within 3 µm. Routing afresh took the same nets back to the routed run's
figure, but the nets that the balance adds keep it above run v1's 980.
eco3's report had 1,117, 141 of them on two gated result clock nets that ran
on met2 along x = 1,059 µm; eco4 routed them on met3 and met4: the figure
varies by about 10% from one route to the next.

Layout picture: ``runs/v5_design.png``.
