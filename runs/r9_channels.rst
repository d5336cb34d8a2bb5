r9: taller channels and the placer's convergence
=================================================

r8 traced the remaining overflow to the 426 nets between the two centre logic
columns, whose repeaters crowd the 60 um channels across the centre macro
column. These runs raise the north-middle and middle-south channels and look
for a placement setting that still converges. They use the area mapping with
the split zoom unit (commit 382fc09, run folder ``r12``) and columns of 520
and 540 um. You can repeat one with, for example::

    make ci-flow RUN=p1 PLACE_DENSITY=0.40 FLOORPLAN_CHANNELS="60 100 100 150"

=====  ====================  ==============  =======  ==========================================
run    channels, north to    timing-driven   density  global placement
       south (um)
=====  ====================  ==============  =======  ==========================================
r8     60, 60, 60, 150       no              0.45     converged (0.100), HPWL 3.27 m
r12    60, 100, 100, 150     yes             0.45     diverged, reverted at overflow 0.216
r13    60, 100, 100, 150     no              0.45     diverged, overflow 0.28, HPWL above 25 m
p1     60, 100, 100, 150     no              0.40     converged (0.099), HPWL 3.51 m
p2     60, 100, 100, 150     no              0.50     diverged, reverted at overflow 0.217
p3     60, 80, 80, 150       no              0.45     converged (0.100), HPWL 3.26 m
=====  ====================  ==============  =======  ==========================================

The timing-driven mode diverged with this netlist in every outline tried. The
speed-mapped netlist converged with it at 0.45 (run r10), but its zoom adders
then missed by 2.06 ns after placement, against 1.46 ns for the area mapping
without it (r8), so the flow keeps the area mapping and places without the
timing-driven mode.

With the 100 um channels the placer converges only at 0.40. The flow takes
those channels and that density (p1), which give the crossing nets about 230
more horizontal tracks. Run r15 carries the 80 um channels at 0.45 (p3) to
global route beside it.

The placed netlist of p1 passes the scan shift check, with chains of 1,203,
1,203, 1,203, 1,203, 1,203 and 1,199 flip-flops on ``clk_core``, 774 on
``clk_demod`` and 93 on ``hclk``::

    make scan-shift NETLIST=build/scan/p1/placed.v
    scan: all 8081 scan flip-flops hold the pattern
    SCAN PASS

Not checked
-----------

These runs stop at global placement. Their global route and timing come with
runs r14 and r15.
