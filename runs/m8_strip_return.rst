Run m8: the strips' units returned, and global routing overflowed
==================================================================

``m8`` was ``make signoff`` on a fresh clone of commit e5eac93, whose flow
is that of 8dd4831. That flow had taken one more placement step than ``a3``
(the present outline, no overflow): after global placement it returned the
units of the west and east strips as well as the centre columns' units, so
that the pass-through's second stage (140 flip-flops, whose outputs drive the
``pt_out`` ports) stood in the east strip again (run ``a4``: all 140 at x
2,931.6 to 2,996.0 µm after legalization, against 19 in ``a3``). In ``m7``,
43 ``pt_out`` ports had missed the transition limit with the second stage
away from the strip.

The first global route of ``m8`` overflowed (flow log, final congestion
report)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            330176        207935           62.98%             5 /  0 / 2320
   met2            353466        179120           50.68%             2 /  6 / 2580
   met3            377146        164054           43.50%             6 /  0 / 1755
   met4            240027         77228           32.17%             1 /  4 / 463
   Total          1300815        628337           48.30%            14 / 10 / 7118
   [INFO GRT-0018] Total wirelength: 5738895 um
   [INFO GRT-0014] Routed nets: 79957

The overflow lay in the south-east corner (x 2,200 to 3,000 µm, y 0 to
500 µm) and the south-west corner, on pass-through nets. ``m8`` was stopped in
detailed routing. Three probes to global routing (``make grt``, the same
synthesis and floorplan) took the step apart:

.. list-table::
   :header-rows: 1

   * - Run
     - Returned after global placement
     - Overflow
     - Wire (m)
     - Routed nets
   * - ``a3``
     - centre columns
     - 0
     - 5.02
     - 78,230
   * - ``a7``
     - centre columns and the west strip
     - 198
     - 4.96
     - 77,819
   * - ``a6``
     - centre columns and the second stage into the east strip and the
       south channel's east end
     - 5,647
     - 5.46
     - 78,803
   * - ``a5``
     - centre columns, both strips, the first stage into the west end and the
       second into the east end
     - 6,918
     - 5.75
     - 79,406

Moving the second stage is what breaks routing: 0.44 m more wire and about
1,000 more nets (repair buffers) for 140 flip-flops. The half-perimeter of
the nets on those flip-flops grew by only 11 mm (39.2 to 50.1 mm, ``a7``
against ``a6``), so the extra wire comes from what the move displaced, not
from the moved nets alone. The south channel's east segment also holds
``fft_bank3``'s port-0 data pins and the flip-flops beside them, and
``fft_bank3`` write-data nets are among ``a5``'s congested nets; this is a
hypothesis that no probe has tested.

Fix (commit 7a34b08): the flow returns only the centre columns' units, as in
``a3``. The ``pt_out`` transition misses and the ``clk_demod`` port register
skew that the second stage's place caused in ``m7`` stay open; the next step is
to hold the second stage at the east edge during global placement rather
than to move it afterwards.
