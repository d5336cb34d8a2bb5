x1 to x15: why the core clock arrives 9 ns late, and hanging the clock gates higher
===================================================================================

The routed runs balance the core clock at 9.0 to 11.4 ns of insertion delay
at ss (r38, m2) against a 12.52 ns period, with 889 delay cells in r38. The
grade's derates act on every clock path after the branches part: in the
path below they take 16% off the early arrival, so a long divergent tree
costs setup and hold, and the long delay-cell chains break the transition
limit (r38: 97 pins, most of them core clock tree nets). Runs x1 to x15
rebuild only the tree step (``do-4_1_cts``, about 2 to 9 minutes, 2 threads)
from r38's placement, with probes in place of, or around, the post-tree hook.
They are a study on commit a080749: none of it is in the flow yet, and no
run went past the tree step. The scripts stay outside the repository (the
build cache's ``scratch/cts``); the next flow change takes them in.

What the probe read (x1, x5)
----------------------------

x1 is the flow's own tree step without the balance. Arrivals at ss with
placement parasitics, grouped by the clock gate above each sink::

    ungated                          3330 sinks  4.193 .. 5.226 ns  depth 8
    engine/datapath_gate/latch       1492 sinks  9.060 .. 9.219 ns  depth 13
    engine/peak_gate/latch            551 sinks  8.794 .. 9.015 ns  depth 13
    zoom/lane[0].lane/lane_gate       737 sinks  8.890 .. 9.210 ns  depth 13
    SRAM read gates (9)                32 sinks  6.0 .. 8.4 ns      depth 11
    sequencer result and cycle gates   86/16     5.7 .. 6.6 ns      depth 11

The three large gated branches arrive 4 ns after the ungated registers, and
the balance then delays everything else to meet them. The clock path of one
``engine`` register (x5, ``report_checks -format full_clock_expanded``)
shows where the time goes::

     1    0.101    0.502    4.517 ^ clkbuf_leaf_311_clk_core_root/X (clkbuf_16)
     1    2.202    1.998    6.515 ^ engine/datapath_gate/latch/GCLK (sdlclkp_1)
     4    0.352    1.213    7.728 ^ clkbuf_0_engine/datapath_clk/X (clkbuf_16)
     ...
    13    0.098    0.391    9.141 ^ clkbuf_leaf_54_engine/datapath_clk/X

The clock gate hangs from a leaf of the root tree (depth 8), is the weakest
size, and drives 0.147 pF to the root of its own tree, which the tree
builder put among the branch's registers: 2.2 ns of transition and 3.2 ns
over two stages. The gated tree then adds four more levels.

A second finding: 13 to 14 nets of the root tree span more than 1.2 mm
(``clknet_5_31_0_clk_core_root``: one buffer at 2368, 370 um driving leaf
buffers from 2287, 656 to 3308, 1695 um). The H-tree splits the sink region
as if sinks were even, but half the core is SRAM, so the branch points over
the macros get no sinks and their neighbours take the excess from far away.
Neither ``-no_obstruction_aware`` (x2) nor ``-balance_levels`` (x3, x4)
changed this; ``-clustering_unbalance_ratio 0.9`` (x9) cut the nets over
1.2 mm from 13 to 6.

Experiments
-----------

Each run's tree step, with the flow's post-tree hook (balance, timing
repair, second balance) unless marked as a probe:

====  ======================================  ===========  ==============  ===========  =====================
run   change                                  delay cells  arrivals, ss    hold         setup before repair
====  ======================================  ===========  ==============  ===========  =====================
r38   the flow as it stands                   827 + 62     9.29 - 9.78 ns  2,226 ends,  -2.043 ns, 222 ends
                                                                           914 buffers
x8    every clock gate sdlclkp_4, gates with  712 + 37     7.44 - 7.84 ns  1,015 ends,  186 ends
      64 or more registers moved to their                                  898 buffers
      registers' centroid before the tree
x10   x8, and gates with 64 or more           500 + 24     7.48 - 7.87 ns  1,634 ends,  206 ends
      registers hang from the root tree                                    1,499
      buffer (within 900 um) whose arrival
      leaves their branch on time
x12   x10 within 1,300 um                     444 + 16     7.60 - 8.01 ns  1,843 ends,  204 ends
                                                                           1,650
x14   x12 for gates with 16 or more           207 + 2      6.53 - 6.92 ns  1,109 ends,  -2.042 ns, 180 ends
      registers (28 gates)                                                 1,066
x19   x14 with a clkbuf_16 beside each        119 + 1      5.96 - 6.33 ns  703 ends,    167 ends
      chosen source, which drives the gates                                652
      hung from it (0.4 ns allowed for it)
x18   x19 with -clustering_unbalance_ratio    70 + 0       5.65 - 6.05 ns  905 ends,    139 ends
      0.9                                                                  861
====  ======================================  ===========  ==============  ===========  =====================

Setup repair after the tree met its margin in every run (+0.005 ns, +0.025
ns in x18). In x14 (probe x15, before the balance) the big gated branches
arrive at 4.9 to 5.4 ns, the ungated registers at 4.6 to 6.1 ns (the hoisted
gates load the upper tree nets), and three SRAM read gates stay at 6.45 to
6.57 ns, which then set the target. The hoisted gates' clock inputs see 0.40
to 0.56 ns of transition at ss, inside the 0.75 ns limit, over wires up to
1.3 mm. With a buffer beside each source (probes x16 and x17, before the
balance) every core clock sink arrives between 4.3 and 5.8 ns, and between
4.0 and 5.6 ns with the looser split.

In the flow (commit 8bef5e6, run h1)
------------------------------------

Commit 8bef5e6 puts this into the flow (``flow/venosa_nta/clock_gates.tcl``):
``gates_to_registers 16`` before the tree (every gate sdlclkp_4; a gate with
16 or more registers onto the place of the register nearest their
centroid), ``-clustering_unbalance_ratio 0.9``, and ``hoist_gates 16 1300
0.4`` before the balance: each such gate hangs behind a clkbuf_16 of its own
beside the latest root-tree buffer that lets its branch end with the
ungated registers, or else the earliest one within 1,300 um. Probe x20 of
that code read every core clock sink between 4.1 and 6.0 ns before the
balance (``residual_mem0``'s read gate, which finds no early source within
reach, is the latest).

h1 runs the flow of commit 8bef5e6 from r38's placement through global
routing (4 threads), against the same stage of m3 (the flow of commit
a080749 on the same placement):

=================================  ======================  ======================
at the tree step / global route    m3 (a080749)            h1 (8bef5e6)
=================================  ======================  ======================
delay cells of the balance         827 + 62                95 + 9
core clock arrivals, ss, after     9.29 - 9.78 ns          6.04 - 6.37 ns
the tree step
hold repair at the tree step       2,226 endpoints,        1,028 endpoints,
                                   914 buffers             792 buffers
global-route overflow              136                     170
setup repair at global route       265 endpoints to        225 endpoints to
                                   +0.001 ns               +0.006 ns
hold repair at global route        389 endpoints; +0.039   82 endpoints, 82
                                   ns against 0.05         buffers, +0.050 ns
                                   (RSZ-0064), 3 buffers
=================================  ======================  ======================

Routability is about the same (overflow 136 and 170, both carried to
detailed routing as before), and timing repair at global route meets its
margins in less than half the time (260 s against 599 s).

h1 then went through detailed routing (0 violations, 107 min at 4 threads)
and the flow's finish. ``make clock-checks`` on it and on m3's routed flow
output (``build/flow/routed`` of m3's clone, before the ECO round), both on
the flow's own extraction::

    m3 routed  trunk report: 957 trunk nets, 12420 segments (3611 pin access on met1 and met2), 1713 failing
    m3 routed  clock skew: earliest 8.222 ns ... latest 9.361 ns: 1.139 ns at slow (FAIL), 0.530 ns at fast
    h1         trunk report: 288 trunk nets, 11565 segments (1645 pin access on met1 and met2), 992 failing
    h1         clock skew: earliest 5.379 ns ... latest 5.985 ns: 0.607 ns at slow (FAIL), 0.223 ns at fast

The core clock arrives about 3.3 ns earlier, the skew at ss falls from
1.139 to 0.607 ns before any ECO, and the trunk failures from 1,713 to 992.
The flow's worst setup slack at ss is the same (+0.53 ns, +0.54 ns in m3's
routed output). ``make signoff`` has not run this commit; its first run
decides it.

What is left
------------

- The gates' enable paths lose up to 3.5 ns of clock latency; setup repair
  met them at the tree step and at global route, and sign-off has to show
  it on a routed run.
- Root-tree nets over the SRAM rows still span up to 1.2 mm.
- 863 of r38's 2,404 trunk failures lie on the balance's delay-cell nets,
  and 1,229 on 126 tree nets; the first kind shrinks with the delay cells.
