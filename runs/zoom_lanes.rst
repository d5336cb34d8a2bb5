Zoom lane count from the first synthesis
========================================

The specification sets ``ZOOM_LANES`` to the value whose first synthesis
comes nearest 38,000 cells. Each lane count was synthesized on the same RTL
with ``scripts/count_cells.ys.tcl`` (``make cells``), which maps flat with the
stock Yosys script and ABC at the core period against the ss Liberty. Nothing
was added or removed to move the count.

.. list-table::
   :header-rows: 1

   * - ``ZOOM_LANES``
     - Cells
     - Cell area (µm²)
     - Arrival budget (cycles)
   * - 1
     - 49,484
     - 435,773
     - 37,000
   * - 2
     - 57,959
     - 502,673
     - 25,000
   * - 3
     - 66,419
     - 569,447
     - 21,000
   * - 4
     - 74,682
     - 635,208
     - 19,000

One lane is nearest 38,000, so ``ZOOM_LANES`` is 1. A lane costs about
8,400 cells against the planned 6,500, and the whole design is 11,500 cells
over the plan even at one lane. The units' own syntheses put the excess in the
full-precision 16×16 complex multipliers (about 4,500 cells each, seven of
them), the four power units of the peak search (1,600 each) and the subtract
unit's own phasor. The count stays a listed miss against the planned size.

At one lane the workload's longest arrival takes 34,651 cycles against the
limit of 37,000 (bench run ``test=workload``).

The physical flow maps for delay (``ABC_AREA`` and ``-noabc``), which makes
about twice as many cells, most of them smaller. Its first synthesis at two
lanes gave 116,937 cells. Both counts are above the plan, so both give the same
choice.
