Run v6: make signoff with the balance's delay chains laid beside their loads
===========================================================================

This record holds three runs of 2026-12-28:

- ``q0``: a probe that routed run v5's fourth ECO round afresh, nothing
  edited (7 threads).
- ``q1``: a probe: one ECO round (``make eco``, ``ECO_ROUTE=afresh``) of
  commit d682f45 on run v5's fourth round, at 8 threads.
- ``v6``: ``make signoff`` of commit d682f45 on a fresh clone at 15 threads
  (``CPUS=0-14 NUM_CORES=15``), the Makefile's five ECO rounds at most, its
  build folder holding run n1's routed run, grade and SRAM abstract, which it
  kept (same inputs list; ``runs/v5_make_signoff.rst``).

Cause
-----

Run v5's trunk report (1,044 of 6,441 segments off met3 and met4 beyond pin
access) was read net by net. The 320 nets between delay cells of the clock
balance and from the last delay cell to its branch carried 170 of the 1,044
on 988 segments; the other 227 trunk nets 874 on 5,453. Among the balance
nets, by the gap between the driving and the driven cell:

==============  ====  ==================
gap             nets  segments failing
==============  ====  ==================
0 (abutting)     134     6
under 3 µm        78    23
3 to 6 µm         37    20
6 to 12 µm        32    59
12 µm and more    31    62
==============  ====  ==================

The balance puts each delay cell at its branch's clock input and the
legalizer spread a chain of them (up to 11 cells) round that point, so that
the nets inside a chain crossed each other on met1 and met2. Commit d682f45
lays each chain, in each ECO round, into the free sites nearest its load's
input: the whole chain in one stretch when one lies within four rows'
height, else cell by cell, each cell's output beside the next one's input,
and keeps those places through the legalization. On v5's fourth round it
moved 308 delay cells of 127 chains (the other 12 drive SRAM clock pins or
more than one load) in 1.5 s, the legalizer moved none of them, and 210 of
the 320 balance nets then joined abutting cells (135 before).

Probes q0 and q1
----------------

=====================  ===================  ===================
Figure                 q0 (afresh only)     q1 (chains laid)
=====================  ===================  ===================
trunk report           1,033 of 6,407       912 of 6,259
on the balance nets    182 of 1,004         59 of 656
on the other nets      851 of 5,403         853 of 5,603
=====================  ===================  ===================

The other nets stay within 2% of each other and of v5 (874); the balance
nets lose two thirds of their failing segments. q0's script is run p7's
(``runs/v5_make_signoff.rst``) at 7 threads. Timing was not measured on
either probe; run v6 measures it.

Run v6 (d682f45)
----------------

``make signoff CPUS=0-14 NUM_CORES=15`` from 16:04; the five rounds ended at
about 19:00 and sign-off, the views and the project's checks followed until
19:28. ``build/eco_rounds.txt`` (rounds 1 and 2 route the nets beside the
trunks, rounds 3 to 5 every signal net afresh)::

   1 routed eco1 corridors | ss -0.528/18 0.064/0 1269 2 tt 4.980/0 0.036/0 32 0 ff 5.251/0 0.037/0 19 0 clock 191.58ps/325 trunk 921 of 5570 | ss -0.100/7 -0.031/1 165 2 tt 4.857/0 -0.061/5 17 0 ff 5.129/0 -0.050/4 3 0 clock 150.88ps/1 trunk 1356 of 7282 | setup miss 0.528 to 0.100 ns, hold miss 0.000 to 0.061 ns, clock pins over 150 ps 325 to 1, next round (none routed afresh yet)
   2 eco1 eco2 corridors | ... | ss -0.094/4 -0.094/1 120 0 tt 4.892/0 -0.033/1 0 0 ff 5.195/0 0.042/0 0 0 clock 136.78ps/0 trunk 1306 of 7490 | setup miss 0.100 to 0.094 ns, hold miss 0.061 to 0.094 ns, clock pins over 150 ps 1 to 0, next round (none routed afresh yet)
   3 eco2 eco3 afresh | ... | ss -0.097/6 -0.228/57 151 0 tt 4.849/0 -0.132/64 0 0 ff 5.191/0 -0.059/39 0 0 clock 136.98ps/0 trunk 954 of 6397 | setup miss 0.094 to 0.097 ns, hold miss 0.094 to 0.228 ns, clock pins over 150 ps 0 to 0, next round
   4 eco3 eco4 afresh | ... | ss -0.059/3 0.115/0 78 0 tt 4.813/0 0.057/0 0 0 ff 5.207/0 0.094/0 0 0 clock 133.86ps/0 trunk 894 of 6279 | setup miss 0.097 to 0.059 ns, hold miss 0.228 to 0.000 ns, clock pins over 150 ps 0 to 0, next round
   5 eco4 eco5 afresh | ... | ss -0.038/2 0.228/0 44 0 tt 4.812/0 0.143/0 0 0 ff 5.206/0 0.117/0 0 0 clock 134.02ps/0 trunk 838 of 6232 | setup miss 0.059 to 0.038 ns, hold miss 0.000 to 0.000 ns, clock pins over 150 ps 0 to 0, ECO_ROUNDS=5 reached, eco5 goes on

Each round laid the chains beside their loads: 193 delay cells of 104
chains in round 1, 284 of 127 in round 2, 353 of 140 in round 3 and 367 of
140 in rounds 4 and 5; no chain's net had an antenna diode. The trunk report
went 1,306 after the second round (routed by corridors), then 954, 894 and
838 in the rounds routed afresh. Round 3 balanced both clocks again on its
input's extraction (``clk_demod`` spread 1.097 ns, ``clk_core`` 0.851 ns)
and ended with hold -0.228 ns at ss on 57 endpoints; round 4 repaired it.
Round 5 is the Makefile's last (``ECO_ROUNDS`` 5) and goes on with setup
-0.038 ns at ss.

Sign-off of eco5 (``build/signoff/full``)::

   SIGNOFF FAIL venosa_nta (not signed off): 25 passed; failed: slack, electrical; open: goals

- ``slack``: setup -0.038 ns at ss on 2 of 18,122 endpoints (-0.063 ns in
  all), worst ``xspec/power_doubled[3]`` to ``xspec/difference_real[21]``,
  with no pending row (run v5 had met setup, and its row was removed). Hold
  met at every corner in both modes: +0.228, +0.143 and +0.117 ns at ss, tt
  and ff. The setup row is added in the commit that records this run.
- ``electrical``: 44 pins over 0.75 ns at ss in each mode, worst the scan
  data input of ``fft_bank0.p0_write_data_q[4]`` (1.107 ns) and
  ``wire10446/A`` (1.101 ns); none at tt and ff, so the two pending rows for
  tt failed with nothing under them. They are removed, and the ss rows give
  the new figure.
- ``clocks`` passed: 134.02 ps at tt, no pin over 150 ps; port register skew
  at ss 0.144 ns (``hclk``), 0.137 ns (``clk_core``), 0.106 ns
  (``clk_demod``).
- ``routing``, ``drc``, ``antenna``, ``lvs`` (308,977 instances), ``ir``
  (0.052% VDD, 0.050% VSS), ``power`` (157.3 mW), ``equiv``, ``gatesim``,
  ``crossings``, ``bench``, ``coverage`` and ``mutants`` passed.
- ``goals``: die area 4,739,384 µm² against 3,810,000, listed.

``signoff run --only slack,electrical,goals --out build/signoff/rows`` on
the same database with the new rows: slack OPEN (47 of 48 items passed, the
setup row's item open) and electrical OPEN (17 of 19, its two ss rows);
goals cannot be judged alone (no die area without the layout checks), and
was OPEN on the die area row in the full run.

Project checks in the same ``make signoff``: model comparison PASS (180
figures, 0.1 ps rms at ss, 0.0 at tt and ff, 30 over the tolerance by the
single output table alone), and ``model-compare-bad`` failed its bad views
as it must; clock checks: trunk report 838 of 6,232 failing, listed, skew
0.349 ns at ss and 0.198 ns at ff, pass, and ``clock-checks-bad`` failed as
it must; scan shift: eight chains (1,203 × 6, 774, 95) hold the pattern,
and the bad copies were caught; reset X check PASS (186 checks); floorplan
check: only ``floorplan-utilization`` (24.4%) failed, listed, and every bad
case of ``listed-miss-bad`` failed. ``make signoff`` exited 1 on the
sign-off verdict above.

Trunk report of eco5 (``trunk_report.tcl`` on ``6_final.odb``): 838 of
6,232 segments off met3 and met4 on 607 trunk nets. The 360 trunk nets of
the routed run carry 756 (921 when routed), the 247 that the rounds added
82; the balance's nets carry 43 of their 765 segments (v5: 170 of 988).

Issue items: the trunk report (838) is within run v1's 980; setup at ss
(-0.038 ns on two endpoints) is not within run v1's -0.010 ns on one. Run v5,
with the chains where the balance left them, met setup after four rounds;
here the rounds routed afresh went -0.097, -0.059, -0.038 ns, and the
Makefile stops at five.

Layout picture: ``runs/v6_design.png``.

Probe q2: a sixth round
-----------------------

After run v6, ``make eco RUN=eco6 ECO_FROM=eco5`` with ``ECO_ROUTE=afresh``
on v6's build folder at 15 threads (about 25 min), on sign-off's extraction
of eco5, then sign-off's extraction of eco6 and ``eco_check.tcl`` at each
corner: setup +0.065 ns at ss with no failing endpoint, hold +0.226, +0.140
and +0.119 ns at ss, tt and ff, 52 transition pins at ss and none at tt,
clock pins 135.54 ps at tt with none over 150 ps, trunk report 838 of
6,258. Neither clock needed a balance in that round (spread 0.223 and
0.430 ns). Sign-off itself was not run on eco6, and it is not a
``make signoff`` result: the Makefile's five rounds stop before it.
