Studies x1 to x3 and g1: global-route overflow after run v2
===========================================================

Run v2's global routing ended one track short in 14 routing cells of the two
centre logic columns. Most of the first pass's overflow was on met4 (171 of
230), and the demand picture shows both centre columns near capacity over
their whole height, with the channels lightly used. Three of the cells lay
under the AHB-Lite pins at the east end of their band, two of them without
any capacity, where ``hwdata[25]`` entered at x = 1,243 µm over the halo of
``ref_mem0``::

   violation type: Horizontal congestion
           srcs: net:hwdata[25]
           comment: capacity:0 usage:1 overflow:1
           bbox = (1242.0000, 1552.5000) - (1248.9000, 1559.4000) on Layer -

Each study ran the flow from v2's synthesis (the same netlist as c0f559d)
through global routing at 5 threads, in the work tree of 1083a85 with the
change named. x1, x2 and x3 ran side by side, g1 afterwards.

========  ============================================================  ==========  ==================
Study     Change                                                        First pass  Cells left at end
========  ============================================================  ==========  ==================
v2        none (run v2, 12 threads)                                     230         14
x1        bus pins 14 µm inside the column, soft blockages 35 µm into   343         96
          the column over each channel mouth
x2        as x1 with 70 µm blockages                                    431         not run to the end
x3        bus pins 14 µm inside the column                              304         10
g1        x3's clock tree database, met4 without the 10% reserve        0           0
========  ============================================================  ==========  ==================

The inset cleared the cells under the pins: x3's ten cells lie at the
south-west corner of ``ref_mem0``, at the south-east corner of ``fft_bank0``
and at the east edge beside the pass-through pins. The blockages over the
channel mouths made the overflow worse, since they pack the same logic into
less of the column, and were dropped.

met4's capacity is already net of the grid's 1.6 µm straps, and the router's
10% reserve took one of about seven tracks from each routing cell. Without
it, x3's clock tree database routed with no overflow at the first pass and
after the repairs (g1)::

   met1            330265        188790           57.16%             0 /  0 /  0
   met2            353466        158900           44.95%             0 /  0 /  0
   met3            377146        137486           36.45%             0 /  0 /  0
   met4            284441         86589           30.44%             0 /  0 /  0
   Total          1345318        571765           42.50%             0 /  0 /  0

The detailed router already used those tracks: run v2 routed its overflow to
no violation. The flow's estimate at ss after the repairs at global routing
was -0.221 ns on 12 endpoints in x3 and -0.289 ns on 16 in g1, with hold
at ff +0.015 and -0.032 ns (9 endpoints), both to be repaired on sign-off's
extraction by the ECO rounds. Commit f9c9988 keeps the inset and the met4
setting. Detailed routing of g1 was not run; the full run of f9c9988 (run v3)
is its test.
