r2: outline at 45% utilization
==============================

This run is the trial that the plan asks for: the smallest 2:1 outline at
which the cell area at synthesis fills 45% of the core outside the macros and
their halos, with both centre columns at the 55% limit. It uses the same
frozen RTL and synthesis as r1, so only the outline differs. You can repeat
it with::

    make groute RUN=r2 RTL=build/flow/r2/rtl FLOORPLAN_STRIP=67 \
        FLOORPLAN_WEST_CENTRE=380 FLOORPLAN_EAST_CENTRE=474 \
        FLOORPLAN_CHANNELS="25 25 25 55"

Sizing
------

At 45% the free core must hold 691,519 / 0.45 = 1.54 mm2, and the nine
macros with 5 um halos take 2.66 mm2, so the core is about 4.2 mm2. An
aspect of at most 2.2 then gives a core height of about 1,380 um, which
leaves 130 um for all four channels once the three macro rows (1,249.6 um)
are counted. The columns are sized to 55% of their own units over that
height, and the strips take what is left of the width.

Results
-------

==================================  ========================  ========================
figure                              r1                        r2
==================================  ========================  ========================
outline                             3,059 x 1,590             3,047 x 1,390
aspect                              1.92                      2.19
utilization                         32.1%                     45.2%
west-centre column at synthesis     45.8%                     55.2%
east-centre column at synthesis     54.3%                     55.1%
clk_core setup, ss, placed          +1.146 ns                 +0.036 ns
clk_demod setup, ss, placed         +4.328 ns                 +4.127 ns
hclk setup, ss, placed              +6.167 ns                 +6.590 ns
hold, ff, placed (worst clock)      +0.137 ns                 +0.135 ns
global-route overflow               158,724                   166,936
global-route wirelength             12.04 m                   9.10 m
==================================  ========================  ========================

The router's final table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            246122        315893          128.35%             9 /  1 / 107135
    met2            262983        274530          104.39%             1 / 11 / 35524
    met3            288553        227225           78.75%             7 /  1 / 21414
    met4            179622        112757           62.77%             1 /  5 / 2863
    Total           977280        930405           95.20%            18 / 18 / 166936

The worst clk_core path moved into the zoom lanes
(``zoom/lane[0].lane/sum_real[42]``, +0.036 ns), the accumulator of the
complex multiply-accumulate, since the shorter columns stretch its buses.

Diagnosis
---------

At 45% the design does not route, and the channels of 25 um hold 242 to 389
nets each against 109 horizontal tracks. The columns overflow as in r1. The
total overflow is only 5% above r1's, so at this netlist the outline is not
what limits routing: the logic columns are already saturated at r1's 32%.
The columns also miss the 55% limit by a fraction of a point, because the
macro rows snap to the 6.9 um pitch and the core came out 5 um lower than
sized.

The limit therefore lies in the columns' wiring density, which r3 (placement
density) and r4 (synthesis) take apart before the outline is shrunk further.

.. image:: r2_placement.png

.. image:: r2_demand.png

Not checked
-----------

Timing rests on the SRAM's typical view and ideal clocks and is an estimate.
No clock tree, detailed routing or DRC was run.
