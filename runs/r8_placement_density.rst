r8: global placement density and the width of the logic columns
=================================================================

In r7 the global placer diverged at a target density of 0.5 and left cells
overlapping. These runs take the sA netlist of r7 (speed mapping, one lane,
commit 6679a5e) and change only the placement and the column widths. The
timing-driven mode was switched off to make each trial take minutes. You can
repeat them with, for example::

    make groute RUN=wA RTL=build/flow/sA/rtl SYNTH_ARGS= ABC_AREA=0 SYNTH_OPERATIONS_ARGS=-booth \
        GPL_ROUTABILITY_DRIVEN=0 GPL_TIMING_DRIVEN=0 PLACE_DENSITY=0.45 \
        FLOORPLAN_WEST_CENTRE=520 FLOORPLAN_EAST_CENTRE=540

Global placement
----------------

=====  ====================  =======  =================================================
run    centre columns, um    density  result of global placement
=====  ====================  =======  =================================================
gA     400, 420              0.50     diverged, reverted at overflow 0.183, HPWL 3.89 m
gB     400, 420              0.65     diverged, overflow 0.285, HPWL above 50 m
gC     400, 420              0.40     converged (0.098), HPWL 5.28 m, cells spread into the strips
wA     520, 540              0.45     converged (0.099), HPWL 3.48 m
wB     600, 620              0.45     converged (0.099), HPWL 3.49 m
=====  ====================  =======  =================================================

At r1's columns the cells fill the two centre columns at about 0.4 with
scan and repair, so a target of 0.5 leaves the placer no room to settle and a
target of 0.4 pushes logic into the 90 um strips, across the outer macro
columns. Columns of 520 and 540 um converge at 0.45 with the shortest
wirelength, and the flow now uses them.

Global route
------------

=================================  ==============  ==============
figure                             wA              wB
=================================  ==============  ==============
outline                            3,299 x 1,590   3,459 x 1,590
global-route overflow              7,835           7,753
met1, met2 usage                   55.3%, 54.9%    51.1%, 50.5%
repair_design at placement         7,157 resized, 5,606 buffers, about 50 minutes
=================================  ==============  ==============

Widening the columns by another 160 um changes nothing, so the remaining
overflow is not in the columns. The router's congestion report places 6,500
of the 7,835 in gcells of zero capacity over ``fft_bank0`` and ``ref_mem0``,
the centre macros of the middle and north rows::

    violation type: Horizontal congestion
        srcs: net:side_read_data\[20\] ... net:capture/net6257 net:capture/net6313
        comment: capacity:16 usage:18 overflow:2
        bbox = (1856.1000, 1076.4000) - (1863.0000, 1083.3000) on Layer -

Before repair, 565 nets have pins on both sides of the centre macro column:
139 of the pass-through, which take the south channel, and 426 between the
two centre logic columns (cross-spectrum, bank write data, reference writes,
the zoom unit's energy and lag inputs, capture). Repair buffers these long
nets along straight lines, so their repeaters land in the north-middle and
middle-south channels, and the router then crosses the macros to reach them.
The three 60 um channels hold about 530 horizontal tracks on met1 and met3,
of which the macro pins take about 200.

.. image:: r8_wA_demand.png

Fix
---

Run r11 raises the north-middle and middle-south channels from 60 to 100 um,
which adds about 230 horizontal tracks where the crossing nets go.

Not checked
-----------

Timing rests on the SRAM's typical view and ideal clocks and is an estimate.
No clock tree, detailed routing or DRC was run in these runs.
