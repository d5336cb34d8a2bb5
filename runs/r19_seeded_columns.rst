r19 and r20: units seeded into their columns, and the core clock balanced
=========================================================================

Cause
-----

Run r16 left 9,442 of global-route overflow, 8,105 of it in gcells of zero
capacity over the centre macros. The guides of the worst nets ran from
repeaters in the middle-south channel of the centre column
(``engine/net10762``, ``net7400``) to the east-centre column, across
``fft_bank2``. Counting the nets of r18's global placement with pins on both
sides of the centre macro column gave 610, of which 147 were internal nets of
the FFT engine, 100 of the cross-spectrum unit and 54 of the zoom unit. The
global placer starts from a quadratic placement at the core centre, and it
had spread the engine (peak search 4,521 cells west and 6,008 east) and the
cross-spectrum unit (7,608 west, 6,325 east) over both centre columns.

Fix
---

The units are now split by their connections: the cross-spectrum unit
exchanges 282 nets with the zoom lanes and 272 with the sequencer, but about
140 with the engine, so it joins the west-centre column with the AHB-Lite
slave and the sequencer, and the engine keeps the east-centre column. The
columns are 620 and 440 um wide, in proportion to their cell area (25.7% and
26.0% at synthesis). ``flow/venosa_nta/seed_columns.tcl`` places every unit's
cells in its column before global placement and every other cell at the mean
of its neighbours, and starts the placer from there (``-skip_initial_place``).
Placement regions could not hold the units, because the placer counts every
fixed macro inside each region (runs r5 and r6).

r20 is r19 with the synthesis buffers removed (``REMOVE_ABC_BUFFERS``), after
r19's worst path turned out to be the butterflies' mode select through a
chain of ten synthesis buffers of ten loads each.

The clock tree was rebuilt at the same time (see the clock tree section of
the specification). The tree builder's own balancing added up to 15 delay
buffers to a gated branch and still left 3.49 ns of skew (r18 at the tree,
estimate). With that balancing off (``-no_insertion_delay``,
``-delay_buffer_derate 0``) and the branches balanced by
``flow/venosa_nta/clock_balance.tcl``, the spread fell to about 0.4 ns.

Results
-------

=========================================  ============  ============  ============
figure                                     r18           r19           r20
=========================================  ============  ============  ============
nets across the centre macros, placed      610           264           not counted
of these, the pass-through                 140           140
global placement iterations                437           275
core setup, ss, placed (before repair)     -0.711 ns     -2.879 ns     -6.133 ns
core setup after the tree and repair       +0.007 ns     +0.001 ns     +0.000 ns
core clock skew after the tree, ss, est.   3.493 ns      0.921 ns
same, after a second balance (study)                     0.394 ns
same at ff (study)                                       0.426 ns
delay cells added by the balance                         1,941         1,773
global-route overflow, 3 iterations                      20,158
=========================================  ============  ============  ============

In r19 and r20 the skew step ran with a first estimate of the delay cell
(0.55 ns against the 0.92 ns measured), so its first round overshot and the
tree's insertion delay rose to about 16 ns. The estimate now starts from the
measured delay, and a second balance runs after the last legalization
(``flow/venosa_nta/clock.tcl``). The second-balance figures come from a
study on r19's tree database with that step, measured by
``flow/venosa_nta/clock_skew.tcl`` with placement parasitics.

Global routing still overflows. After three rip-up iterations, 16,834 of
20,158 lay in zero-capacity gcells over the centre and east macros, and the
middle-south channels of the centre and east macro columns overflowed
horizontally (822 and 1,089). The engine's write-address logic and some
butterfly cells were pulled out of the engine column toward the centre
banks' port 0 controls, which face west in orientation N, and toward the east
banks' port 1 controls, which face east. The full 30-iteration global routes
of r19 and r20 were stopped unfinished. Run r21 mirrors the centre banks
(``MY``), so that every bank's port 0 controls face the engine and only the
read-address buses run round the far edges, as the architecture intends.

.. image:: r19_demand.png

Not checked
-----------

r19 and r20 used commit 5d88df9's RTL. No detailed routing was run. The timing
figures rest on placement parasitics, and the hold repair after the tree left
-0.387 ns (r19, ``zoom/lane[0].lane/sum_real[39]`` scan input) unrepaired.
