Run m11: make signoff of c863034
================================

``m11`` is ``make signoff`` on a fresh clone of commit c863034, at 11
threads on cores 0 to 10 (``CPUS=0-10 NUM_CORES=11``), started at 12:53 on
2026-12-26 and ended at 18:17. Its flow is that of ``a11``: the present outline, the
pass-through's output buffers moved to their pins, the demodulator clock
balanced, no split of the tree nets. Its placement has the same database
checksums as ``a10`` and ``a11``; its tree step differs in checksum from
``a11``'s (11 threads against 4), and its global routing likewise ended
without overflow. Its later steps ran after the session's landing
and are recorded here from the run's own folder.

Global and detailed routing
---------------------------

First global route (flow log)::

   Total          1300848        549337           42.23%             0 /  0 /  0

Detailed routing (``5_2_route``, 63 minutes for the stage, the antenna
rounds included): 43,484 violations after the first iteration, 0 after the
tenth; the first antenna round's routing 1,015 to 0, the second 6 to 0.
After the two rounds one net still broke the antenna rule
(``engine/peak_search/unit1/_0360_``, met1 side area ratio 517.29 against
400), where ``a3`` had none.

Own trunk report on the routed database (before any ECO round): 284 trunk
nets, 5,015 segments, 796 failing (``a3``: 810 of 5,185).

On sign-off's extraction, before the ECO
----------------------------------------

``flow/venosa_nta/eco_rounds.sh``'s timing of the routed database::

   eco check: slow setup -0.155 ns 7 failing, hold 0.222 ns 0 failing, 969 transition, 0 capacitance
   eco check: typical setup 5.082 ns 0 failing, hold 0.052 ns 0 failing, 13 transition, 0 capacitance
   eco check: fast setup 5.264 ns 0 failing, hold 0.054 ns 0 failing, 13 transition, 0 capacitance

Hold is met at every corner before any ECO round (``m7`` needed its first
round for it). Of the 969 transition pins at ss (own script on the ss
SPEF), 836 are signal pins, 63 antenna diodes, 68 clock buffer inputs and
two ports: ``test_mode`` at 4.49 ns (its net, which sign-off holds by case
analysis in the functional mode, is repaired by the ECO with the case
analysis lifted) and ``hrdata[16]`` at 0.76 ns. No ``pt_out`` port is over
the limit (43 in ``m7`` after its first round, up to 2.32 ns). The clock
buffer inputs over the limit are the leaf buffers of the overloaded H-tree
nets (``clkbuf_leaf_70_clk_core_root/A`` and its neighbours at 0.95 ns).

ECO round 1
-----------

The round's own figures (``eco.log``, placement estimate for the nets it
changed): the repair took the transition pins at ss from 969 to 75, with
two repeaters on the ``test_mode`` net; the ``clk_demod`` spread on the
extraction was 0.389 ns, under the 0.5 ns that starts a balance; the core
clock's 0.807 ns was balanced; after the setup and hold repair, setup
+0.054 ns at ss and hold +0.100 ns at ff. It placed 885 new or resized
cells, routed 2,040 nets again and the 271 trunk nets afresh, and after
three antenna rounds no net broke the rule.

On sign-off's extraction of ``eco1`` (``eco_rounds.sh``)::

   eco check: slow setup -0.047 ns 2 failing, hold 0.190 ns 0 failing, 167 transition, 0 capacitance
   eco check: typical setup 5.001 ns 0 failing, hold 0.096 ns 0 failing, 2 transition, 0 capacitance
   eco check: fast setup 5.220 ns 0 failing, hold 0.088 ns 0 failing, 0 transition, 0 capacitance
   eco rounds: round 1: setup miss 0.155 to 0.047 ns, hold miss 0.000 to 0.000 ns, next round

Of the 167 transition pins at ss (own script), 83 are signal pins (worst
``engine/twiddle_rom/_1672_/Y`` at 1.36 ns), 16 antenna diodes and the same
68 clock buffer inputs as before the round; no port. ``m7`` after its first
round: setup -0.436 ns, 362, 31 and 18 transition pins at ss, tt and ff, two
capacitance pins. 
ECO rounds 2 and 3
------------------

``build/eco_rounds.txt``::

   2 eco1 eco2 | ... | ss -0.025/5 0.283/0 103 0 tt 4.920/0 0.150/0 0 0 ff 5.208/0 0.111/0 0 0 | setup miss 0.047 to 0.025 ns, hold miss 0.000 to 0.000 ns, next round
   3 eco2 eco3 | ... | ss 0.077/0 0.310/0 102 0 tt 4.914/0 0.159/0 0 0 ff 5.207/0 0.111/0 0 0 | met at every corner, eco3 goes on

No round failed. Three rounds took from 14:49 to 17:31.

Sign-off of eco3
----------------

``signoff run signoff/venosa_nta.toml -j 8 --record``, both modes, every
corner::

   SIGNOFF FAIL venosa_nta (not signed off): 24 passed; failed: slack, clocks; open: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

* slack and clocks failed on one item each, ``pending/*``: "nothing fails
  under the pending row venosa_nta:slack: remove the row", and likewise for
  clocks. Every other item passed: setup +0.077 ns at ss, hold +0.111 ns at
  ff (+0.310 at ss, +0.159 at tt); ``clk_demod`` port register skew 0.257 ns
  against 0.5 with none of 314 over (``m7``: 0.623 ns); clock pin transition
  at tt 146.91 ps against 150, none of 8,083 over (``m7``: 210.16 ps). The
  two rows are taken out of ``signoff/pending``.
* electrical (open, listed): 102 pins over 0.75 ns at ss in each mode, none
  at tt or ff, no capacitance pin, every port buffered. By own script on the
  ss SPEF: 68 leaf clock buffer inputs on two H-tree nets,
  ``clknet_5_3__leaf_clk_core_root`` (41) and
  ``clknet_5_13__leaf_clk_core_root`` (27); 30 signal pins, 25 of them in
  ``engine/twiddle_rom`` (worst ``_1434_/A`` 1.267 ns); 4 antenna diodes.
* goals (open, listed): the die area.
* routing, drc (no violation), antenna, LVS, IR (0.05%), power (156.83 mW),
  equivalence, gate-level simulation, crossings, bench, coverage, mutants
  (86.7% and 90%) and the rest passed. The run wrote its figures to
  ``runs/signoff.csv``.

``make signoff`` ended with an error because ``signoff run`` failed on the
two stale rows.

Views and own checks
--------------------

* ``make views`` (beside sign-off) ended without error;
  ``make model-compare``: PASS, 180 figures, 30 over tolerance with their
  causes, 0 problems; ``make model-compare-bad`` failed as it must.
* ``make scan-shift``: SCAN PASS; every bad copy was caught.
* ``make clock-checks``: core clock skew 0.346 ns at ss and 0.195 ns at ff
  (limit 0.6, pass); trunk report 1,121 of 5,946 segments off met3 and met4
  (386 trunk nets; fail, listed).
* ``make floorplan-check``: one item failed, the starting utilization
  (24.4%, listed).

Weaknesses found on the final database
--------------------------------------

These come from reading m11's final database and views after the run, in
OpenROAD sessions on sign-off's ss extraction, and are not fixed.

* The twiddle ROM's slow nets are short nets with long wires. The worst,
  ``engine/twiddle_rom/_0410_`` (a ``nor2_8`` with 13 loads inside
  151 × 41 µm), carries 0.176 pF of wire, and ``_0695_`` (one load 44 µm
  away) 0.065 pF, several times what their spans need, so their routes
  detour around x = 2,090 to 2,240 µm, y = 380 to 430 µm. The ECO's own
  repair found only 9 slew violations there and resized 3 cells.
* The two overloaded H-tree nets are each driven by one ``clkbuf_16``:
  ``clknet_5_3__leaf_clk_core_root`` has 40 leaf buffers and 0.327 pF of
  wire (0.61 to 0.64 pF in all, 0.958 ns at the driver), and
  ``clknet_5_13__leaf_clk_core_root`` 26 leaf buffers and 0.310 pF.
* One core clock leaf buffer, ``clkbuf_leaf_108_clk_core_root``, drives no
  load after the ECO rounds. The trunk report lists its net as not routed,
  and the first line of the views' trunk report counts it as a segment
  (1,121 of 5,947 on 197 nets, against 1,120 of 5,946 off met3 and met4 on
  196 nets in the report's own log).
* ``make model-compare-bad`` compared the edited view with the block on the
  flow's extraction, the nearer of the two, so besides the two planted
  faults (four lines) it reported 15 further differences. It still failed on both
  planted faults, as it must.
* The fast view's header gives two earliest insertion delays rounded twice
  (``clk_demod`` 1.173 ns and ``hclk`` 0.301 ns against 1.172 and 0.302 ns
  in the arcs).
