r3: placement without the routability mode
==========================================

r1 showed the placer packing the logic columns to a target density of 0.933
in its routability mode. This run repeats r1 with the same frozen RTL,
synthesis and outline, and changes only the placement: the routability mode
is off and the target density is 0.5, so the cells spread evenly over each
column. You can repeat it with::

    make groute RUN=r3 RTL=build/flow/r3/rtl GPL_ROUTABILITY_DRIVEN=0 PLACE_DENSITY=0.5

Results
-------

==================================  ========================  ========================
figure                              r1                        r3
==================================  ========================  ========================
placement density                   0.55, routability on      0.5, routability off
clk_core setup, ss, placed          +1.146 ns                 -1.808 ns
clk_core setup TNS                  0                         -2.678 ns (19 endpoints)
clk_demod setup, ss, placed         +4.328 ns                 +5.004 ns
hclk setup, ss, placed              +6.167 ns                 +6.666 ns
hold, ff, placed (worst clock)      +0.137 ns                 +0.144 ns
global-route overflow               158,724                   128,350
global-route wirelength             12.04 m                   11.58 m
place, then global route            61 min                    74 min
==================================  ========================  ========================

The router's final table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            349088        375186          107.48%             9 /  2 / 68103
    met2            366843        355855           97.00%             1 / 11 / 35400
    met3            400265        321152           80.23%            10 /  1 / 19488
    met4            249547        131755           52.80%             1 /  4 / 5359
    Total          1365743       1183948           86.69%            21 / 18 / 128350

Diagnosis
---------

Spreading the cells removes a fifth of the overflow but does not make the
design routable, and met1 and met2 stay above 97% usage. It costs 3 ns of
core setup slack: the worst path now ends at ``zoom/lane[0].lane/phase[16]``
(-1.808 ns), the phase accumulator of a zoom lane, whose carry chain and
fan-out grew longer with the wider spread. The flow therefore keeps r1's
placement settings.

.. image:: r3_placement.png

.. image:: r3_demand.png

Not checked
-----------

Timing rests on the SRAM's typical view and ideal clocks and is an estimate.
No clock tree, detailed routing or DRC was run.
