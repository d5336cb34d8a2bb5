Integration notes
=================

``venosa_nta`` is one flat hard block on sky130hd. It contains nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, runs on three asynchronous
clocks and has an AHB-Lite slave, a sample port, a 140-bit pass-through and
eight scan chains. The ports, registers and bus behaviour are described in
*Venosa-NTA interface*, and the function, clocks and floorplan in
*Venosa-NTA specification*.

Every figure in these notes that comes from a layout is from run v6 unless
another run is named. Run v6 is ``make signoff`` of commit d682f45 on a fresh
clone, with the present RTL, outline and pin places. Its final database is
that of the fifth ECO round (eco5), and its figures are
those of that database or of the hand-off views that ``make views`` wrote
from it.
The outline is 3,014.3 × 1,572.3 µm (aspect ratio 1.92, 24.4% starting
utilization).

Sign-off of run v6 did not pass. Setup misses by 0.038 ns at ss on two
endpoints, hold is met at every corner, 44 pins are over the 0.75 ns
transition limit at ss (none at tt or ff), and the die area is over its
goal.

Outline and pins
----------------

The block is a rectangle of 3,014.3 × 1,572.3 µm with its origin at the
lower-left corner. Its own cells and macros stand at least 5 µm inside the
edge.

Pins are placed by the flow inside a band of their edge. West and east pins
are on met3, north and south pins on met2. The abstract LEF of the hand-off
views gives the exact place of every pin.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Edge
     - Band (µm from the lower-left corner)
     - Layer
     - Ports
   * - north
     - x = 5 to 50
     - met2
     - ``pps``
   * - north
     - x = 747.1 to 1,229.1
     - met2
     - ``hresetn``, ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hrdata[31:0]``, ``hreadyout``, ``hresp``, ``irq``
   * - north
     - x = 1,243.1 to 1,926.2
     - met2
     - ``rst_core_n``
   * - west
     - y = 532.54 to 1,144.08
     - met3
     - ``rst_demod_n``, ``smp_i[15:0]``, ``smp_q[15:0]``,
       ``smp_valid``, ``smp_start``
   * - west
     - y = 0 to 110
     - met3
     - ``pt_in[139:0]``
   * - east
     - y = 0 to 110
     - met3
     - ``pt_out[139:0]``
   * - south
     - whole edge
     - met2
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

The three clock pins stand at fixed places, each with no other pin within
3 µm: ``hclk`` at x = 988.31 µm and ``clk_core`` at x = 1,584.47 µm on the
north edge (met2), and ``clk_demod`` at y = 838.1 µm on the west edge
(met3). The 140 pass-through pins on each side stand one met3 track apart
and take about 95 µm of their band (y = 15.3 to 109.82 µm). Place
the demodulator's ``pt_in`` drivers and the capture-buffer controller's
``pt_out`` receivers level with these bands.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Signals inside the block route on met1 to met4. The abstract obstructs li1
and met1 to met4 over the whole outline, except for an opening around each
signal pin on met2 and met3, so no chip wire may cross the block on those
layers. Met5 carries only the block's power straps, which are the ``VDD`` and
``VSS`` pins of the abstract, and the abstract has no met5 obstruction. The
GDS holds no other met5 shape and no met5 fill.

Route no chip signal over the block. The met5 straps alternate every
13.78 µm and leave 12.18 µm between neighbours, and the abstract leaves met5
open only so that the chip's grid can join them. The block's SPEF and timing
views include no coupling to wires above it. If your chip needs met5 fill
over the block, you must add it between the straps, because the block has
none.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at the nominal
1.8 V of sky130hd (1.60 V at ss, 1.80 V at tt and 1.95 V at ff). The grid has
met1 rails under the cell rows, met4 straps of 1.6 µm every 27.14 µm in the
logic columns and channels, and met5 straps of 1.6 µm across the whole core.
The met5 straps run horizontally from x = 5.06 µm to x = 3,008.86 µm, each net
every 27.56 µm, with ``VDD`` and ``VSS`` alternating. They land on the met4
straps and on the met4 ring of every SRAM.

Connect every met5 strap of both nets to the chip's grid, either from a ring
that meets their ends at the west and east edges or from chip straps that
continue them. The IR drop below assumes that every strap is held at the
supply, and a strap left unconnected puts its current on its neighbours.

The chip allows 3% static IR drop per rail. Sign-off's static analysis of
run v6, at a block power of 157.31 mW, found a worst drop inside the block of
0.943 mV (0.05%) on ``VDD`` and 0.905 mV (0.05%) on ``VSS``, which takes about
1.7% of the chip's budget on each rail. The rest is yours for the chip grid
and package. These figures are estimates, because the power of each SRAM is
only what its typical view states and the 6 mW that sign-off adds for each
macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Edge
     - Contents
   * - ``clk_core``
     - 79.872 MHz
     - 12.520 ns
     - north
     - capture, FFT engine, cross-spectrum, peak search, zoom, sequencer and
       registers, every SRAM
   * - ``clk_demod``
     - 61.44 MHz
     - 16.276 ns
     - west
     - sample front end, PPS stamp, FIFO write side, pass-through
   * - ``hclk``
     - 50 MHz
     - 20.000 ns
     - north
     - AHB-Lite slave and interrupt

The three clocks are asynchronous to each other, and every crossing inside the
block passes a synchronizer or an asynchronous FIFO. They need no phase
relation. Each may run at most at its rated frequency, and ``clk_core`` at no
less than half of its own, which keeps the sample FIFO from filling.
``clk_demod`` must also run at no less than an eighth of the ``clk_core``
frequency, so that after its own reset the front end sees the arm request low
before the core raises it. Declare the clocks asynchronous in the chip's
constraints (``set_clock_groups -asynchronous``). The block was signed off
with each clock pin driven by ``sky130_fd_sc_hd__buf_2``, and the clock
transition at the pin must stay within the grade's 0.5 ns clock limit.

Every register clocks on the rising edge. Balance the chip's clock tree to the
block's clock pins with the insertion delays below. Each is the earliest and
latest arrival of the rising edge at the block's clock sinks after an ideal
edge at the clock pin, timed with the grade's derates on sign-off's
extraction of that corner. They are the figures of the Liberty views, which
carry them as ``min_clock_tree_path`` and ``max_clock_tree_path`` and list
them in their header. The derates widen every range, because the earliest
arrival takes the early derate and the latest the late one, so the spread is
wider than the block's skew. The ``clk_core`` figures are estimates, because
the SRAM clock pins load that tree with their typical-view capacitance.

.. list-table:: Insertion delay of run v6 with the grade's derates, earliest to latest (ns)
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - ``clk_core``
     - 5.055 to 6.436
     - 2.767 to 3.564
     - 1.810 to 2.296
   * - ``clk_demod``
     - 3.825 to 4.761
     - 2.127 to 2.653
     - 1.397 to 1.699
   * - ``hclk``
     - 0.767 to 1.205
     - 0.437 to 0.688
     - 0.300 to 0.454

Port budgets
------------

The block was signed off against the budgets below. Each counts from the mean
arrival of the clock at the domain's registers inside the block, so a chip
register whose clock arrives at that mean sees exactly these figures. An input
budget is the latest time after that clock edge at which the input may change
(its external delay), and every input may change as early as the edge itself
(external minimum delay 0 ns). An output budget is the time the receiver
outside needs before the next edge. Inputs are timed as driven by
``sky130_fd_sc_hd__buf_2`` and every port with a 10 fF load.

.. list-table:: Functional mode (``test_mode`` and ``scan_en`` low)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, input
     - Outside the block, output
   * - ``smp_i``, ``smp_q``, ``smp_valid``, ``smp_start``
     - ``clk_demod``
     - 6.5 ns
     -
   * - ``pt_in``
     - ``clk_demod``
     - 8.1 ns
     -
   * - ``pt_out``
     - ``clk_demod``
     -
     - 7.3 ns
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - 10.0 ns
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     -
     - 10.0 ns
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk_core``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_demod``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 5.0 ns
     - 5.0 ns

``pps``, ``rst_core_n`` and ``rst_demod_n`` are asynchronous. Each enters
through a synchronizer, so it has no budget against a clock, and only the
wire inside the block to the first stage is bounded, to one core period
(12.52 ns), without a hold check. The Liberty views still carry setup arcs
from them (``pps`` and ``rst_demod_n`` to ``clk_demod``, ``rst_demod_n``
also to ``clk_core``, whose front-end-in-reset synchronizer it clears, and
``rst_core_n`` to ``clk_core`` and to ``hclk``), so declare these inputs
asynchronous in the chip's constraints as well. ``test_mode`` and
``scan_en`` are static in functional mode and are held low there.

The pass-through passes ``pt_in`` to ``pt_out`` through exactly two
``clk_demod`` register stages, one beside the west edge and one beside the
east edge, so ``pt_out`` is ``pt_in`` two cycles later. With 8.1 ns outside at
the input and 7.3 ns at the output, the block has 7.7 ns from ``pt_in`` to the
first stage, a full period between the stages and 8.5 ns from the second stage
to ``pt_out``. The demodulator and the capture-buffer controller both rely on
the two-cycle latency, and it will not change.

Resets
------

Each domain has its own active-low reset, and each side of a crossing is reset
by its own domain's reset only, so you can reset one domain while the others
keep working. Every reset asserts asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Reset
     - Release
     - Minimum length
     - Effect when asserted alone
   * - ``rst_core_n``
     - any time, synchronized to ``clk_core`` inside (two stages)
     - 100 ns
     - The sequencer, every datapath unit and every register return to their
       reset values. A capture or computation in progress ends without a
       result and without an interrupt. Memory contents are kept, except a
       word being written in the reset's first cycle. The AHB-Lite slave
       answers with ERROR every access whose address phase falls from the
       fourth ``hclk`` edge after the fall to the fourth edge after the
       release, one edge either way if a synchronizer settles late.
   * - ``rst_demod_n``
     - any time, synchronized to ``clk_demod`` inside (two stages)
     - 100 ns
     - The front end goes idle and forgets every PPS edge, and both
       pass-through stages clear to zero. A capture that is armed while
       ``rst_demod_n`` is low or just after it rises, or that is in progress
       when it falls, ends with ``STATUS.LOST`` and its interrupt. A reset in
       the last cycles of a capture, after the front end has taken sample
       2047, can instead let the capture complete, and the sequence then ends
       with ``DONE``.
   * - ``hresetn``
     - synchronously to ``hclk``, by the chip
     - 3 ``hclk`` cycles
     - The slave returns to idle with ``hreadyout`` high, ``hresp`` low and
       ``hrdata`` zero. ``irq`` stays low until the core's interrupt has passed
       the synchronizer again (two ``hclk`` edges). A write that was waiting
       for the core may or may not take effect. The core keeps computing.

``hresetn`` has no synchronizer, because the AHB protocol releases it
synchronously, so drive it from the bus reset controller. The minimum lengths
cover three cycles of every clock that must see the reset, with margin. A
shorter pulse also resets the logic, but the bus-side status is guaranteed
only at the minimum length. A transfer can start in the first ``hclk`` cycle
after ``hresetn`` rises.

Test
----

``test_mode`` and ``scan_en`` must be low in normal operation. For scan test,
hold ``test_mode`` high for the whole test and raise ``scan_en`` to shift. In
test mode the reset synchronizers pass the reset pins straight through, so the
tester controls every reset directly, and the clock gates are enabled by
``scan_en``.

Every flip-flop is a scan flip-flop in one of eight chains, each inside one
clock domain. Chain N runs from ``scan_in[N]`` to ``scan_out[N]`` on the south
edge, and every scan enable is driven by ``scan_en``. The chains are stitched
after placement from the flip-flop nearest each ``scan_in`` pin to the one
nearest its ``scan_out`` pin, so their lengths come from the layout.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Length in run v6 (flip-flops)
   * - 0 to 5
     - ``clk_core``
     - ``scan_in[0]`` to ``scan_in[5]``
     - ``scan_out[0]`` to ``scan_out[5]``
     - 1,203 each
   * - 6
     - ``clk_demod``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 774
   * - 7
     - ``hclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 95

Shift is timed with all three clocks in phase at 40 ns (25 MHz), the tester
driving every input and sampling every output 10 ns from the clock edge. Run
``make scan-shift`` on a netlist to trace the chains and shift a pattern
through all eight.

Constraints and the long-life grade
-----------------------------------

The block is timed in two modes, ``func`` and ``shift``, by the constraints in
``constraints/`` (``func.sdc`` and ``shift.sdc``, which source ``common.sdc``
and ``ports.sdc``). Both take the long-life grade, which you build from the
installed PDK with::

    make grade

This runs ``flow/grade/make_grade.tcl`` with the technology LEF, the ss and
ff cell libraries and the SRAM's Liberty, and writes into ``build/flow/grade``.
The script checks that the grade only tightens the kit and stops if a limit
would be looser than the library's own. The same target also writes the SRAM
abstract with antenna gate areas on its inputs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Output
     - What it tightens
   * - ``grade.sdc``
     - On-chip variation of 5% early and late on cell and net delays, and 10%
       on the SRAM's own arcs because its view is typical only. For setup,
       cell delays 8% later still (1.13 late, 1.18 on the SRAM). For hold at
       the fast corner, capture clock cells 4% later (1.09). A maximum
       transition of 0.75 ns on signal nets and 0.5 ns on clock nets.
   * - ``clock_trunk_ndr.tcl``
     - A rule of double width (0.6 µm) at the layers' own spacing on met3
       and met4 for the clock trunks, from the root to the last branch point.
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``
     - A copy of the kit's SRAM view without its 0.04 ns transition limit on
       the address and mask pins, which no cell meets at ss. Its setup table is
       flat over that range, and those pins are held to the 0.75 ns limit
       instead.

``grade.sdc`` selects the aging derate by the corner's role from the Tcl or
environment variable ``SIGNOFF_ROLE`` (``slow``, ``typical`` or ``fast``).
Source it in the chip's own constraints with the same role at each corner if
the chip is graded the same way.

Hand-off views
--------------

``make views RUN=<run>`` writes the views of a routed run into ``VIEW_DIR``
(``build/views`` unless you give another folder). It needs sign-off's
extraction of that run at every corner (``build/signoff/<run>/parasitics``)
and stops without it. ``MANIFEST`` lists every file with its size, corner and
source, and ``logs/`` holds the log of every session.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``venosa_nta.gds``
     - The layout with the SRAM layouts merged in and metal fill on met1 to
       met4
   * - ``venosa_nta.lef``
     - The abstract: the outline, every signal pin, obstructions on li1 and
       met1 to met4, and the met5 straps as the ``VDD`` and ``VSS`` pins
   * - ``venosa_nta_slow.lib``, ``venosa_nta_typical.lib``,
       ``venosa_nta_fast.lib``
     - Timing views at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff
       (1.95 V, −40 C)
   * - ``venosa_nta.v``, ``venosa_nta.pg.v``
     - The netlist without and with supply pins
   * - ``venosa_nta_ss_100C_1v60.spef``, ``venosa_nta_tt_025C_1v80.spef``,
       ``venosa_nta_ff_n40C_1v95.spef``
     - Sign-off's extraction of each corner
   * - ``venosa_nta_func.sdc``, ``venosa_nta_shift.sdc``
     - The constraints of each mode as the block was timed, with propagated
       clocks and the grade's derates of the slow corner
   * - ``venosa_nta_clock_trunks.txt``
     - The layer and width of every clock-trunk segment, with a verdict on
       the first line
   * - ``grade/``
     - The grade's output (``grade.sdc``, ``clock_trunk_ndr.tcl`` and the
       SRAM's Liberty view)

Timing views
~~~~~~~~~~~~

Each corner is written in an OpenROAD session of its own, on sign-off's
extraction of that corner, because a session with several corners gave the
fast view the slow clock-to-output times. ``write_timing_model`` sets every
derate aside while it builds the model, so the grade is applied to the delays
first. The session writes the corner's delays as SDF, scales them by the
grade's factors and reads them back before the model is written. The views
thus carry the following derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells, early and late
     - Nets, early and late
     - SRAM arcs, early and late
   * - ss, tt
     - 0.95 and 1.13
     - 0.95 and 1.05
     - 0.90 and 1.18
   * - ff
     - 0.95 and 1.05 (1.09 on clock paths)
     - 0.95 and 1.05
     - 0.90 and 1.10

Do not derate the block again in the chip. If your constraints set a global
derate, set the derate of the block's cell back to 1.0, for example::

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells venosa_nta_slow/venosa_nta]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells venosa_nta_slow/venosa_nta]

A second derate reaches the clock-to-output arcs but not the setup and hold
checks or the insertion delays. On ``pt_out[0]`` at ss it added 0.85 ns in
run v1, the release run.

``VDD`` and ``VSS`` are supply pins of the views (``pg_pin``). Every input
has a transition limit of 0.75 ns, and every clock pin 0.5 ns. A comment at
the head of each view gives the corner, the derates, the insertion delays,
the earliest and latest clock-to-output of each group of outputs at 10 fF,
and under ``ESTIMATES`` the figures that rest on the SRAM's typical view.

The SRAM's typical view
~~~~~~~~~~~~~~~~~~~~~~~

The nine SRAM macros come with a typical Liberty view only (tt, 1.8 V, 25 C).
The block is timed with that view at ss, tt and ff alike, with twice the
grade's variation on the macro's own arcs, so every figure that depends on it
is an estimate. The SRAM clock pins are sinks of the core clock tree and load
it with their typical-view capacitance. In the hand-off views this makes the
following figures estimates:

- the ``clk_core`` insertion delay at every corner,
- the setup and hold of ``scan_in[0]`` to ``scan_in[5]``,
- the clock-to-output of ``scan_out[0]`` to ``scan_out[5]``,
- the setup of ``rst_core_n`` against ``clk_core``.

No other port's arcs reach an SRAM, and neither the ``clk_demod`` nor the
``hclk`` tree does. The power and the IR drop rest on the same view.

Layout views
~~~~~~~~~~~~

The GDS carries metal fill on met1 to met4, made with the flow's fill rules,
and no met5 fill. The views' own check found every fill shape at or above its
layer's minimum area and at least the layer's minimum spacing from other
metal and other fill, and no met5 shape outside the supply straps.

.. list-table:: Metal density of run v6's GDS
   :header-rows: 1

   * - Layer
     - Before fill
     - After fill
   * - met1
     - 24.6%
     - 24.8%
   * - met2
     - 16.0%
     - 18.5%
   * - met3
     - 9.4%
     - 11.7%
   * - met4
     - 10.4%
     - 15.7%

The clock-trunk report of run v6 is not clean. 838 of its 6,232 trunk
segments, on its 607 trunk nets, run on met1 or met2 beyond pin access
instead of on met3 and met4 at double width. Every trunk net has the
double-width rule.

Known limits
~~~~~~~~~~~~

Take the following into account when you time the chip with the views.

- Setup and hold are measured from an ideal edge at the port (no driving
  cell, no transition) and leave out clock uncertainty. A slower edge raises
  the setup requirement and lowers the hold requirement. Timed on run v1's
  (the release run's) final database with sign-off's extraction, in sessions like those of the
  model comparison, a 0.15 ns transition at the inputs that the comparison
  times raised the setup requirement by 0.071 to 0.079 ns and lowered the hold
  requirement by 0.060 to 0.066 ns at ss (0.026 to 0.065 ns and 0.023 to
  0.059 ns at ff). Add that much setup margin at the ports, or time the
  block flat with your drivers.
- The clock-to-output arcs carry the latest arrival only. The earliest is
  listed in the view's header, and a chip hold check on the arcs is
  optimistic by the difference between the two. In run v1, the release
  run, that is up to 1.54 ns on ``pt_out`` (``pt_out[12]``) and 1.53 ns on ``scan_out``
  (``scan_out[2]``) at ss, 0.84 and 0.84 ns at tt, and 0.35 and 0.39 ns at
  ff. Check hold at the receivers against the header's earliest figures.
- The clock-to-output tables are timed at each of their loads with the
  block's own output net inside, so the output pins carry no capacitance of
  their own. Your timer reads the tables at your load alone.
- The fill is not in the SPEF or the timing views, which were extracted
  before it.
- No full DRC has been run on the filled GDS. The fill was checked only as
  described above.
- The SDC files carry the slow corner's derates and name registers of the
  run's own netlist as the budgets' reference pins, so they fit that netlist
  only. To time the block flat at tt or ff, source ``grade.sdc`` with the
  corner's role instead.

Timing model against the block
------------------------------

``make model-compare RUN=<run> VIEW_DIR=<folder>`` times the block of the run
and each of its Liberty views at the block's ports and writes
``model_compare.csv`` and ``model_compare.rst`` into the views' folder, with
the sessions in ``build/checks/model_compare``. At each corner the block is
read from its routed database with the functional constraints, propagated
clocks, the grade's derates and sign-off's extraction of that corner
(``COMPARE_SIGNOFF``, by default ``build/signoff/<run>``, which must have been
made from the same database). The view is read as the
only cell of a one-instance top with the same clocks and port conditions. The
comparison covers the setup and hold requirement of a few inputs of each
interface against the clock edge at the clock pin, the clock-to-output of
``pt_out[0]``, ``pt_out[139]``, ``hrdata[0]``, ``hreadyout`` and ``irq``, and
each clock's insertion delay. It also checks that the view's area is the
block's outline.

A difference within 20 ps or 2% of the block's figure, whichever is larger,
is accepted. That is the usual agreement of an extracted model with its block,
which keeps one check value per arc and one load table per output. The script
fails on any larger difference from the block as signed off, except the
earliest output's, which the view's single table for the earliest and latest
output sets. It also fails when the block was not timed on sign-off's
extraction, or when a port, a figure or a file is missing. For each flagged
difference it gives the part that the derates and the extraction account for,
and where the view matches the block without derates or on the flow's
extraction better than the block as signed off, it says which. ``make
model-compare-bad`` runs it on two copies of the typical view, which it must
fail on: one with a setup arc shifted and a hold arc removed, and one with the
grade's derates taken out of every compared arc.

The views of run v6 were compared with ``make model-compare RUN=main
COMPARE_SIGNOFF=build/signoff/full`` in its ``make signoff``. They match the
block as signed off to 0.1 ps rms at ss and 0.0 ps rms at tt and ff, so
neither derates nor extraction are missing from them. The table below gives
the largest differences in the comparison table that this command wrote
beside the views.

.. list-table:: Largest difference of run v6's views, model less block as signed off (ns)
   :header-rows: 1

   * - Quantity
     - ss
     - tt
     - ff
   * - setup requirement
     - 0.000
     - 0.000
     - 0.000
   * - hold requirement
     - 0.000
     - 0.000
     - 0.000
   * - clock to output, latest
     - −0.001 (``pt_out[0]``)
     - 0.000
     - 0.000
   * - clock to output, earliest
     - +1.277 (``pt_out[139]``)
     - +0.696 (``pt_out[139]``)
     - +0.315 (``pt_out[139]``)
   * - insertion delay, earliest and latest
     - 0.000
     - 0.000
     - 0.000

The setup and hold requirements, the insertion delays and the latest
clock-to-output agree to within 1 ps. The earliest clock-to-output differs by
the single table, as the known limits above describe, so ``make
model-compare`` passes with 30 of its 180 figures flagged for that reason
alone. ``make model-compare-bad`` on the same views fails on the shifted
setup arc and the missing hold arc, and on the view without the grade's
derates, as it must.

Software
--------

Load the reference through the reference window after power-up, because the
memories are not reset, and again only when the reference changes. Write
``CONFIG`` and ``THRESHOLD``, enable the interrupt and write ``ARM``. After the
interrupt, read the results and write 1 to ``DONE``. The results are in units
of the forward transform's output, so scale amplitudes by
:math:`2^{e_f}` before you compare captures.
