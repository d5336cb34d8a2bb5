r4: stock synthesis mapping
===========================

r1 and r3 point at the netlist: the speed options of synthesis (``-noabc``,
the ABC area script and no adder map) give 119,468 cells, of which 52,092
are ``nand2_1``. This run synthesizes the same frozen RTL with the flow's
stock mapping (ABC speed script, the platform's adder map) and places it as
in r3, in r1's outline. You can repeat it with::

    make groute RUN=r4 RTL=build/flow/r4/rtl GPL_ROUTABILITY_DRIVEN=0 PLACE_DENSITY=0.5 \
        SYNTH_ARGS= ABC_AREA=0 ADDER_MAP_FILE=$FLOW_HOME/platforms/sky130hd/cells_adders_hd.v

Results
-------

==================================  ========================  ========================
figure                              r3                        r4
==================================  ========================  ========================
cells at synthesis                  119,468                   53,239
cell area at synthesis              691,519 um2               557,375 um2
utilization                         32.1%                     25.9%
east-centre column at synthesis     54.3%                     42.4%
clk_core setup, ss, placed          -1.808 ns                 -7.588 ns
clk_core setup TNS                  -2.678 ns                 -1,468.165 ns (692 endpoints)
clk_demod setup, ss, placed         +5.004 ns                 +3.636 ns
hclk setup, ss, placed              +6.666 ns                 +6.585 ns
hold, ff, placed (worst clock)      +0.144 ns                 +0.137 ns
global-route overflow               128,350                   28,022
global-route wirelength             11.58 m                   7.13 m
place, then global route            74 min                    42 min
==================================  ========================  ========================

The router's final table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            333027        228972           68.75%             5 /  1 / 11506
    met2            366843        250165           68.19%             1 /  5 / 13105
    met3            400265        197631           49.38%             5 /  1 / 2470
    met4            249547         83560           33.48%             0 /  4 / 941
    Total          1349682        760328           56.33%            11 / 11 / 28022

Diagnosis
---------

The stock mapping cuts the cells by 55%, the area by 19% and the overflow by
78%, but it maps the adders to ripple-carry full adders. The 44-bit
accumulator of each zoom lane then takes 18.8 ns from
``zoom/lane[1].lane/accumulator_imag[0]`` to ``accumulator_imag[34]``
(-7.588 ns), through a chain of ``fa_2`` and ``ha_2`` cells, so this
mapping cannot meet the core clock.

The remaining overflow sits over the centre macro column (x 1,250 to
1,750 um in the router's congestion report), where nets between the two
centre logic columns cross the SRAMs. The north-middle channel there holds
741 nets against 264 horizontal tracks. This is the crossing that the plan
meant to keep small by the placement of units, and the placer, left free,
spread units of both columns across it.

.. image:: r4_placement.png

.. image:: r4_demand.png

Not checked
-----------

Timing rests on the SRAM's typical view and ideal clocks and is an estimate.
No clock tree, detailed routing or DRC was run.
