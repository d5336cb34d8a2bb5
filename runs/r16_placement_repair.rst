r16: placement repair held off the registers, and the 100 um channels at global route
=======================================================================================

Run r14 took the settings of r9 (area mapping with the phasor split, commit
4fa5b70, columns of 520 and 540 um, channels of 60, 100, 100 and 150 um,
density 0.40) but spent over 90 minutes in the resizer's ``repair_design``
after global placement, still with 5,673 of 71,673 nets to go. Stack samples
of the running process were all in the parasitic estimate::

    pdr::primDijkstra stt::SteinerTreeBuilder::makeSteinerTree ...
        est::EstimateParasitics::estimateWireParasiticSteiner
        est::EstimateParasitics::updateParasitics rsz::RepairDesign::repairNet

Each time the resizer sized a flip-flop or a clock gate, the load on its ideal
clock net changed, and the Steiner tree of that net of thousands of pins was
built again. r16 restarts r14 from its global placement with every other
size of the register and clock-gate cells barred during that repair
(``flow/venosa_nta/resize_hold.tcl`` and ``resize_release.tcl``, now in the
flow). The repair then took 57 s, with 5,537 slew and 1,134 capacitance
violations mended by 4,165 resized cells and 11,617 buffers. You can repeat it
with ``make place RUN=r16`` at the committed settings.

Results
-------

=================================  ==============
figure                             r16
=================================  ==============
core setup, ss, placed             -1.733 ns (17 endpoints, TNS -10.3 ns)
demod and bus setup, placed        +1.089, +6.502 ns
hold, ff, placed (worst clock)     +0.151 ns
global-route overflow              9,442
global-route wirelength            7.13 m
=================================  ==============

The worst core paths end in the peak search's power units, whose final 32-bit
add takes 10 ns as the area mapping builds it, followed by 2.4 ns of wire
buffers (``engine/peak_search/unit0/power[29]``, -1.733 ns). The zoom
unit's pass lag follows at -0.663 ns. The power units now use the same carry
select as the phasor (run r18).

The 100 um channels did not remove the overflow: 8,105 of the 9,442 still
lie in gcells of zero capacity over ``fft_bank2`` and ``fft_bank0``, now
mostly vertical. The channel segments over the centre macro column carry 931
(north-middle) and 1,216 (middle-south) nets against 441 horizontal tracks.
The cause of the vertical crossings over the macros is not yet found, and
the floorplan does not route.

.. image:: r16_demand.png

Not checked
-----------

Timing rests on the SRAM's typical view and ideal clocks and is an estimate.
r16 went on through the clock tree into global routing with repair; no
detailed routing finished in this study.

Run r18
-------

r18 places commit 5d88df9, with the power units' carry select, at the
committed settings (``make place RUN=r18``)::

    clk_core  setup slow worst   -0.711 ns  total     -9.350 ns  failing     28
    clk_demod setup slow worst    0.885 ns  total      0.000 ns  failing      0
    hclk      setup slow worst    6.597 ns  total      0.000 ns  failing      0

The worst paths now end in the first carry-save stage of one power unit
(``engine/peak_search/unit0/sum``, -0.711 ns). The core clock misses the
placement goal of -0.63 ns by 0.08 ns.
