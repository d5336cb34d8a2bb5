r7: synthesis mapping and the first placements at one lane
============================================================

Runs r1 to r4 showed that the netlist decides routability: the speed options
of synthesis (``-noabc``, the ABC area script, Kogge-Stone adders) doubled the
cells and did not route, while the stock mapping routed better but left
ripple-carry adders 7.6 ns too slow. This study synthesizes the one-lane RTL
of commit 6679a5e (with the SRAM port-1 clock tied to the core clock) with
each mapping and times every netlist at the slow corner with ideal clocks and
no wires, by register group. You can repeat a synthesis with, for example::

    make snapshot RUN=sB
    make synth RUN=sB RTL=build/flow/sB/rtl SYNTH_ARGS= ABC_AREA=1 SYNTH_OPERATIONS_ARGS=-booth

Synthesis
---------

Cells include the nine SRAMs. Cell area is the standard-cell area at
synthesis.

=====  ===========================================  =======  ==========  ==================================
run    mapping                                      cells    area, um2   worst core slack, synthesis
=====  ===========================================  =======  ==========  ==================================
sC     ``-noabc``, ABC area, Kogge-Stone (r1 to r3)  97,359  587,208     +0.236 ns
sE     as sC, Booth multipliers                      97,211  586,976     +0.236 ns
sD     ABC area, Kogge-Stone, Booth                  70,957  504,178     -3.185 ns (zoom fit)
sA     ABC speed, Brent-Kung, Booth                  63,942  548,731     -1.614 ns (zoom fit)
sB     ABC area, Brent-Kung, Booth                   66,698  484,478     -6.271 ns (zoom fit)
sF     stock: ABC speed, full-adder cells            46,382  484,266     -7.944 ns (zoom, butterflies, ...)
sG     stock with Booth                              40,978  458,059     -42.155 ns
=====  ===========================================  =======  ==========  ==================================

The full-adder mapping gives the fewest cells, but every wide adder becomes a
ripple chain, from the butterflies to the cross-spectrum, so it would need the
whole datapath restructured. With Brent-Kung adders and the area script, the
only failing registers were in the zoom control unit, whose shared 48-bit
adder, squarer, divider and square root each closed a carry chain of 46 to 48
bits in one cycle::

    SUMMARY clk_core  worst data   -6.271 below +0.5: 360
        -6.271 zoom/best_value
        -5.121 zoom/below_value
        -2.787 zoom/square_lane
        -2.648 zoom/divider/remainder

Commit 382fc09 splits those chains over two cycles. The same mapping then
gives 67,080 cells and a worst core slack of +1.394 ns at synthesis, and the
longest arrival grows from 34,651 to 34,781 cycles. This mapping (``sB``
settings) is now the flow's.

First placements
----------------

sA and sB were placed at r1's outline (columns of 400 and 420 um), density
0.5, timing-driven, routability mode off, and routed globally
(``make groute``). The global placer diverged in both and fell back to an
earlier iterate (GPL-0998, GPL-0999), with cells still overlapping::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0505868, HPWL increase: 34.4572%.
    [WARNING GPL-0999] Revert to iter:  409 overflow: 0.225 HPWL: 3310571905

=================================  ==============  ==============
figure                             sA              sB
=================================  ==============  ==============
placement overflow at the revert   0.171           0.225
core setup, ss, placed             -1.734 ns       -4.720 ns
core setup TNS                     -275.3 ns       -946.2 ns
demod and bus setup, placed        +3.585, +6.671  +4.307, +6.848
hold, ff, placed (worst clock)     +0.139 ns       +0.135 ns
global-route wirelength            7.11 m          7.02 m
global-route overflow              12,717          22,177
=================================  ==============  ==============

The overflow falls from 128,350 (r3) to 12,717 with a netlist of two thirds
the cells. It is spread over both centre logic columns, mostly on met1 and
met2 (sA: 5,281 and 5,285)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            349099        236713           67.81%             3 /  1 / 5281
    met2            366843        242398           66.08%             1 /  5 / 5285
    met3            400265        200317           50.05%             5 /  0 / 1519
    met4            249547         85083           34.09%             1 /  2 / 632

.. image:: r7_sA_demand.png

The placed core slack of both runs is set by the unsplit zoom unit. The
placer's divergence is taken up in r8.

Not checked
-----------

Timing rests on the SRAM's typical view and ideal clocks and is an estimate.
No clock tree, detailed routing or DRC was run in these runs.
