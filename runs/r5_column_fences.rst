r5: units fenced into their columns
===================================

r4 left its overflow over the centre macro column, where units of both
centre columns had been placed across the SRAMs. This run tried to hold each
unit in its logic column with an inclusive placement region per column
(``odb::dbRegion_create``, ``dbGroup_create``), on r4's netlist, settings and
outline.

Result
------

Global placement stopped at its first iteration::

    [INFO GPL-0014] Region name: west_strip.
    [INFO GPL-0015] Region area:                142165.800 um^2
    [INFO GPL-0017] Fixed instances area:       2681264.045 um^2
    [INFO GPL-0019] Utilization:                    -1.040 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The placer counts all nine SRAMs (2.68 mm2) as fixed area inside each
region, although none lies in it, so every region reads a negative
utilization. A first attempt with the soft channel blockages in place failed
earlier, with GPL-0301 (utilization inf % in the top-level region), because
the placer also counts soft blockages as taken, which left no room for the
cells outside the fences.

The same failure stopped the fenced repeat of r3 (r6) at the same step. The
fences were removed from the flow, and no figures of this run exist.
