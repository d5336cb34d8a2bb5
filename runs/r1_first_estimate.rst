r1: first-estimate outline
==========================

This run places the full-size RTL in the plan's first-estimate floorplan and
routes it globally, to see whether the channels and logic columns hold their
nets. The RTL is that of commit d28f845 with the working-tree edits of
``nta_xspec.v``, ``nta_zoom.v`` and ``nta_zoom_lane.v``, frozen with
``make snapshot RUN=r1``. You can repeat it with
``make groute RUN=r1 RTL=build/flow/r1/rtl``.

Settings
--------

The outline is 3,059.3 x 1,589.6 um (aspect 1.92). The east-centre column is
420 um instead of the plan's 380 um, because the units assigned to it (FFT
engine, cross-spectrum and subtract, AHB slave) take 360,214 um2 at
synthesis, which is 60.0% of a 380 um column and 54.3% of a 420 um one.

============================  ========================
setting                       value
============================  ========================
strips, west and east         90 um
west-centre column            400 um
east-centre column            420 um
channels, north to south      60, 60, 60, 150 um
macro halo                    5 um, hard blockage
synthesis                     hierarchical, ``-noabc``, ABC area script, no adder map
placement                     density 0.55, routability-driven
============================  ========================

Results
-------

Synthesis gave 119,468 cells and 691,519 um2 of standard cells, about three
times the plan's 38,000 cells. Of these, 52,092 are ``nand2_1``. Placement
and repair brought the count to 129,010.

=====================================  ===========
figure                                 r1
=====================================  ===========
utilization (cells over free core)     32.1%
west-centre column at synthesis        45.8%
east-centre column at synthesis        54.3%
clk_core setup, ss, placed             +1.146 ns
clk_demod setup, ss, placed            +4.328 ns
hclk setup, ss, placed                 +6.167 ns
hold, ff, placed (worst clock)         +0.137 ns
global-route overflow                  158,724
global-route wirelength                12.04 m
place, then global route               32 min, 29 min
=====================================  ===========

The router's final table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            349180        393644          112.73%             9 /  1 / 83160
    met2            366843        370827          101.09%             1 / 11 / 45662
    met3            400265        332915           83.17%            10 /  2 / 22351
    met4            249547        143822           57.63%             1 /  5 / 7551
    Total          1365835       1241208           90.88%            21 / 19 / 158724

The worst setup path of clk_core runs from ``engine/twiddle1[17]`` to
``engine/butterfly1/multiplier/component[1].split_rows[7]`` (+1.146 ns). Its
start drives six ``buf_4`` in series before the first gate, so about 3.4 ns
of the 10.5 ns arrival is spent fanning one twiddle bit out over the
multiplier's partial-product rows.

Diagnosis
---------

The overflow lies in the logic columns, not in the channels. The demand
picture shows both centre columns saturated over their whole height, while
the channels and strips stay below half of the peak. The placer's
routability mode made it worse: it stopped at a target density of 0.933
(GPL-0057), so the columns were packed far beyond the 0.55 asked for.

The netlist itself carries too many wires for columns at 55% on met1 to
met4. The speed options of the synthesis (``-noabc``, ABC area script, no
adder map) map the multipliers and adders into two-input NAND trees, so the
design has three times the planned cells and nets.

.. image:: r1_placement.png

.. image:: r1_demand.png

Channel nets
------------

Each figure counts the nets whose global-route guides enter the channel
segment over a macro column, on any layer, beside the horizontal tracks of
met1 and met3 that fit in its height. Vertical crossings are included, so the
count is an upper bound on the horizontal demand.

=====================  ======  ====  ==========================
channel segment        height  nets  horizontal tracks (met1+3)
=====================  ======  ====  ==========================
south, west            150     763   661
south, centre          150     675   661
south, east            150     634   661
middle-south, west     60      963   264
middle-south, centre   60      926   264
middle-south, east     60      706   264
north-middle, west     60      638   264
north-middle, centre   60      907   264
north-middle, east     60      627   264
north, west            60      564   264
north, centre          60      558   264
north, east            60      596   264
=====================  ======  ====  ==========================

Not checked
-----------

The placed timing rests on the SRAM's typical view and is an estimate. No
clock tree was built, so timing uses ideal clocks. Detailed routing and DRC
were not run.
