Run m7: ECO rounds and sign-off on the 25% outline
==================================================

``m7`` is ``make signoff`` on a fresh clone of d039235 (the 25% outline,
2,982.3 × 1,573.67 µm). Its flow part is in ``runs/z5_density_penalty.rst``.
Its ECO rounds and sign-off did not finish in the session that started it,
so they were run again from its routed database, with the scripts of
79a150b, which changed nothing in the flow or the ECO after d039235:
``flow/venosa_nta/eco_rounds.sh routed`` with three rounds at most, then the
steps of ``make signoff`` after it. ``signoff run`` had ``-j 8`` and no
``--record``, so ``runs/signoff.csv`` keeps the figures of ``m3``.

ECO rounds
----------

``build/eco_rounds.txt``, in the script's own words (setup and hold worst
slack in ns with failing endpoints, then transition and capacitance pins)::

    1 routed eco1 | ss -0.118/1 -0.340/1 1146 2 tt 4.818/0 -0.185/2 36 1 ff 5.054/0 -0.073/2 16 0 | ss -0.436/2 0.327/0 362 2 tt 4.799/0 0.175/0 31 0 ff 5.086/0 0.118/0 18 0 | setup miss 0.118 to 0.436 ns, hold miss 0.340 to 0.000 ns, next round

Round 1 met hold at every corner and balanced the core clock, whose
registers' arrivals it read spread over 1.261 ns, with 36 delay cells. Its
own estimate before routing was setup +0.057 ns at ss; on sign-off's
extraction after routing, two endpoints missed by 0.436 and 0.180 ns.

Round 2 estimated setup +0.006 ns and hold met before routing, and then the
detailed router stopped on an assertion while it read the global routes::

    stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
    Signal 6 received
     7# drt::io::GuideProcessor::genGuides(drt::frNet*, std::vector<drt::frRect, ...>)

``eco_rounds.sh`` stopped with it, and nothing after the rounds could run.
The ECO round script now records a round that fails as gaining nothing, and
the best round so far goes on. ``eco1`` was signed off in its place.

What the ECO left
-----------------

On sign-off's extraction of ``eco1`` at ss, the 362 pins over the transition
limit are 169 signal pins, 52 antenna diodes, 43 output ports and 98 clock
buffer inputs:

* 43 ``pt_out`` ports, up to 2.32 ns. Only 21 of the 140 flip-flops of the
  pass-through's second stage stood in the east strip. The others lay
  between x = 32 and 2,750 µm, 76 of them in the engine column, and 93 of
  the 135 output buffers stood with them: ``output378`` drives ``pt_out[0]``
  from x = 1,052 µm, 1,929 µm from its pin. The flow returned only the
  centre columns' units after global placement, and ``a3`` placed the stage
  the same way (19 in the strip). Commit 8dd4831 returned the strips' units
  too (``flow/venosa_nta/unit_columns.tcl``): in ``a4``, a placement of
  ``a3``'s netlist, 175 west-strip and 140 east-strip cells were returned,
  and every flip-flop of the second stage stood at x = 2,931.6 to 2,996.0 µm
  after legalization, in the east strip or the south channel beside it. That
  return overflowed global routing by 7,118 in run ``m8`` and was taken out
  again in commit 7a34b08 (``runs/m8_strip_return.rst``).
* ``engine/butterfly1/_0419_``, a net of 324 µm between a ``nand2_8`` and an
  ``o21ai_0`` input, carries 14 antenna diodes and 0.901 pF in the SPEF
  (8,994 Ω): the router detoured it, each antenna round added a diode at the
  gate, and its transition is 7.39 ns. It lies in the engine column's
  congested band (``runs/a3_zero_overflow.rst``).
* Three clock tree nets: ``clknet_5_3__leaf_clk_core_root`` (39 leaf
  buffers, 0.92 ns), ``clknet_5_13__leaf_clk_core_root`` (31, 0.79 ns) and
  ``clknet_3_3_0_clk_demod_root`` (25 leaf buffers in the west strip, driven
  from x = 738 µm across the west macro column, 0.91 ns). The tree builder's
  H-tree ends at these nets with more leaf buffers than a 16x buffer drives
  within the limit once the trunk is routed at double width.
* ``clock_hoist_1_net`` carries 15 antenna diodes on 16 clock-gate inputs
  (0.79 ns at the gates): the issue's case of diodes on a trunk.

The worst setup path (-0.436 ns) runs through a multiplier's carry chain in
``engine/butterfly0`` and has 1.019 ns of clock skew against it: the launch
register's leaf branch (``clkbuf_2_1_0`` of ``engine/datapath_clk``, behind
a balance cell of round 1) arrives at 6.267 ns, the capture branch
(``clkbuf_2_2_0``) at 5.248 ns.

Sign-off of eco1
----------------

``signoff run signoff/venosa_nta.toml -j 8`` on ``eco1``, both modes at
every corner, in 45 minutes::

    SIGNOFF FAIL venosa_nta (not signed off): 22 passed; failed: routing, drc, record; open: slack, clocks, electrical, goals

* routing and drc: one met3 spacing error between ``clk_demod`` and
  ``smp_q[15]`` at (1.19, 775.27) µm, the pins one track apart
  (``runs/a3_zero_overflow.rst``).
* slack: setup -0.436 ns at ss on 2 of 18,116 endpoints; hold met at every
  corner, +0.118 ns at ff at worst.
* electrical: the 362, 31 and 18 transition pins at ss, tt and ff above,
  the two capacitance pins (917 fF at ``engine/butterfly1/_2341_``, the
  detoured net's driver, and 146.8 fF against 138.3 at
  ``engine/twiddle_rom/_1622_``), and ``scan_out[6]``, which the stitch had
  joined to the last flip-flop's net, where it also fed the pass-through.
  The stitch now puts a buffer of its own in front of every ``scan_out``
  (checked on the placed database of ``a4``).
* clocks: the ``clk_demod`` port register skew, 0.623 ns against 0.5 with 75
  of 314 port registers over, and 210.16 ps at tt against 150 ps at 8 of
  8,083 clock pins.
* goals: the die area, 4,693,158 µm², as listed.
* record: this run wrote no record, so ``runs/signoff.csv`` keeps ``m3``'s
  figures and the check finds them different.

Passed, among the 22: LVS, antenna, IR drop (0.05% on ``VDD`` and ``VSS``),
power (156.16 mW), equivalence, gate-level simulation, crossings, the bench,
coverage and mutants (26 of 30 and 18 of 20; mutant 1 proved).

The project's own checks on ``eco1`` (the scripts of 79a150b):

* ``make clock-checks``: core clock skew 0.526 ns at ss and 0.245 ns at ff
  (pass); trunk report 1,482 of 11,038 segments off met3 and met4 (fail).
  The ECO routes every trunk again after the signal nets, and 1,073 failed
  before it.
* ``make scan-shift``: eight chains (1,203 × 5, 1,199, 774, 95 flip-flops),
  every scan flip-flop holds the pattern (pass).
* ``make floorplan-check``: fails on the starting utilization alone, 25.0%
  against 45% (listed).

The hand-off views of ``eco1`` were built by ``make views`` with the
present Makefile, whose three corner sessions run side by side: 46 minutes
in all, each corner's session about 34 (one session alone took 42 minutes
at ss beside sign-off). ``make model-compare`` passed (180 figures, 30
flagged for the single output table alone, the largest +0.841 ns on the
earliest clock-to-output of ``pt_out[0]`` at ss), and ``make
model-compare-bad`` failed on the edited view as it must. Their figures are
in ``doc/integration.rst``. The GDS check found no fill shape under its
minimum area or too close to other metal; no full DRC ran on the filled GDS.

Not run: ECO rounds 2 and 3 (round 2 stopped), and the ``--record`` of
sign-off.
