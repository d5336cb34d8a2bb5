r21 to r23: mirrored centre banks, wider columns and taller channels
===================================================================

All three runs use the RTL of commit 463246e and start from the column seeds
of run r19. Each was judged by three iterations of global routing on its
clock-tree database (``global_route -congestion_iterations 3``).

r21 mirrored the centre FFT banks (FN), so that every bank's port 0 controls
face the engine. r19 had pulled the engine's write-address logic west of the
centre macros, toward the centre banks' port 0 controls. Placed wirelength
fell from 3.55 to 3.00 m. The engine's column (440 um) then overflowed once
placement repair had added its buffers, and butterfly cells spilled into the
channels and the east strip, across the east macros.

r22 widened the columns to 660 and 520 um. Cells of the engine outside its
column fell from over 3,000 to about 180. The rest of the overflow lay in the
middle-south channel of the centre column and over the south row: the
pass-through pins stood along the west and east edges beside the south-row
macros, and their nets crossed ``residual_mem2``. r22's full routing step ran
for an hour at about 4,500 of overflow, removing the clock trunks'
double-width rule from one net at a time and starting its 30 iterations
again after each (``GRT-0273``); it was stopped.

r23 keeps the pass-through pins level with the south channel, now 200 um so
that the 140 pins fit two tracks apart, and makes the middle-south channel
130 um. Its first try diverged in global placement at iteration 290 (the
wirelength rose from 2.8 to 120 m); with the step bound at 1.02 instead of
1.05 it converged in 1,353 iterations.

=========================================  ==========  ==========  ==========
figure                                     r21         r22         r23
=========================================  ==========  ==========  ==========
die (um)                                   3,299x1,670 3,419x1,670 3,419x1,750
placed wirelength (m)                      3.00        2.73        2.78
overflow after three iterations            9,998       4,908       685
core setup after tree and repair (flow)    -0.490 ns   +0.018 ns   +0.013 ns
hold buffers after the tree                1,864       817         1,865
delay cells from the clock balance         1,467       1,038       849
core clock skew, ss and ff (estimate)      0.551/0.269 0.361/0.223 not measured
starting utilization                       17.7%       16.6%       15.2%
=========================================  ==========  ==========  ==========

With propagated clocks and placement parasitics, r22 after the tree has
setup -0.01 ns and hold -0.04 ns (TNS -0.26 ns) over both corners. r23's
overflow of 685 lies mostly over the west and centre macros, vertically.

.. image:: r23_demand.png

Not checked
-----------

No run reached detailed routing. r23's full flow was started from these
settings at the commit that records them; its result is not in this record.
Timing rests on placement parasitics and the SRAM's typical view.
