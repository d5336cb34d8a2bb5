m3: make signoff in one command from a clean checkout
=====================================================

m3 is ``make signoff`` on a fresh clone of commit a080749, started once and
left alone (``taskset -c 0-10 make signoff CPUS=0-10 NUM_CORES=11``, build
folder under ``/var/cache``). It is the first run of the whole recipe in one
command with the ECO stage in it. Two changes came before it.

Before the run (commit a080749)
-------------------------------

- The setup repair inside the ECO stopped on GRT-0703 in runs r35 and m2::

      26* |  2 | 14 | 1 | 1 | 1 | +0.0% | -0.377 | ... | xspec/difference_imag\[21\]$_DFF_P_/D
      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
      eco: setup repair stopped: GRT-0703

  Both stops came right after a buffer removal (the "Removed Buffers"
  column had just grown). Removing a buffer makes the global router merge
  the routes of the buffer's two nets, and it stops when the merged route
  has no segment that ends at a pin. The ECO's setup repair now runs with
  ``-skip_buffer_removal``. In m2 the stop left a buffer without a driver
  (``structure``) and 0.484 ns of setup; in m3 the repair ran to its end.
- ``make signoff`` had run two ECO rounds, the first on the flow's own
  extraction. In m2 that first round balanced the core clock to 0.963 ns by
  its own figures, and sign-off's extraction of the result read a spread of
  1.940 ns and hold at -0.881 ns. The recipe is now one round on sign-off's
  extraction of the routed flow output, as runs r37 and r38 did, and the
  full sign-off writes its figures (``--record``).

The run
-------

=======================================  =============  ==================
step                                     time           end
=======================================  =============  ==================
flow to GDS (``build/flow/routed``)      2 h 02 min     11:03 to 13:05
sign-off's extraction of it              7 min          13:12
ECO round (``build/flow/main``)          47 min         13:59
hand-off views (slow, fast)              2 min          14:01
``signoff run --record``                 49 min         14:50
own checks                               11 min         15:01
whole run                                3 h 58 min
=======================================  =============  ==================

The ECO round read sign-off's extraction::

    eco: before: slow setup 0.145 ns, hold -0.084 ns
    eco: before: fast setup 3.846 ns, hold -0.212 ns
    eco: before: 508 transition, 29 capacitance violations
    eco: 27 clock gates resized
    eco: 1 clock nets buffered
    eco: repaired: slow setup -0.183 ns, hold -0.710 ns
    eco: clk_core spread 2.027 ns, balancing
    clock balance: 153 delay cells, clk_core arrivals 9.293 to 9.655 ns, spread 0.362 ns
    eco: edited: slow setup 0.097 ns, hold 0.124 ns
    eco: edited: fast setup 4.038 ns, hold 0.100 ns
    eco: 1125 cells new or resized
    eco: 0 nets break the antenna rule after 2 rounds

Sign-off
--------

``signoff run --record`` in both modes at every corner:

::

    PASS  drc          3 of 3 items passed, 2911 s
    OPEN  goals        5 of 6 items passed, 0 s
            error aspect_ratio: this run measured no figure width_um; ...
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row venosa_nta:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL venosa_nta (not signed off): 23 passed; failed: structure, record;
      open: slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

``structure`` failed the same way as ``record``: its pending row (m2's
undriven input) had nothing left under it. Both rows are gone.

The figures (``build/signoff/full`` of the clone; ``runs/signoff.csv`` holds
what ``--record`` wrote):

====================  ==================================================
check                 m3
====================  ==================================================
setup                 -0.167 ns at ss, 1 of 18,149 endpoints:
                      ``scan_in[5]`` to ``ref_mem1.p0_write_data_q[24]``
                      SCD, the scan input's port budget
hold                  -0.142 ns at ss (3 endpoints), -0.064 ns at tt (4),
                      -0.041 ns at ff (1)
transition            126 pins at ss, 11 at tt; worst 1.285 ns at the
                      antenna diodes of a core clock tree net
capacitance           1 pin: ``fft_bank1.sram/dout1[3]`` at 30.12 fF
                      (27.56)
clock transition      282.65 ps at tt on 35 of 8,083 clock pins
                      (``fifo.memory``)
structure             fails only on its own pending row (nothing failed
                      under it)
mutants               26 of 30, 18 of 20 in control; mutant 1 proved
everything else       pass: design, size, equiv, crossings, bench,
                      placement, grid, antenna, macros, coverage,
                      parasitics, corners, gatesim, power (162.4 mW), routing,
                      exceptions, constrained, sdc, ir (0.04% VDD, 0.05%
                      VSS), rtl, lvs, drc; goals open on the misstated
                      aspect-ratio limit
====================  ==================================================

Own checks
----------

::

    trunk report: 1111 trunk nets, 13748 segments (4106 pin access on met1 and met2), 1941 failing
    clock skew: clk_core at slow, 7232 sinks, parasitics from 6_final.spef
    clock skew: earliest 8.943 ns at ref_mem1.p0_enable_q$_DFF_PN0_/CLK
    clock skew: latest 9.604 ns at xspec/reference_data_q[12]$_DFFE_PP_/CLK
    Error: clock_skew.tcl, 73 clock skew: 0.661 ns, limit 0.6 ns: FAIL
    clock skew: 0.232 ns, limit 0.6 ns: pass                      (fast)
    clock-checks: failed, listed as open in signoff/pending
    clock-checks-bad: the trunk report failed on the net without its rule, as it must
    clock-checks-bad: the skew check failed on the delayed register, as it must
    scan: all 8083 scan flip-flops hold the pattern
    SCAN PASS
    scan-shift-bad: every bad copy was caught
    reset_x: PASS (186 checks)
    floorplan-check: miss utilization 15.2% (496494 um2 of cells over 3270173 um2), target 45%

The 1,941 trunk failures are 687 segments on met1 and 1,254 on met2. The
target then exits with status 1, since the sign-off verdict is FAIL.

Diagnosis of the misses
-----------------------

- Hold at ss. The worst path runs from ``engine/write_bank_q[1]`` straight
  into the scan input of ``engine/butterfly1/result_first[26]``. The
  launching register's clock passes five ``clkdlybuf4s50`` delay cells of
  the balance (3.98 ns), the capturing one's the ``engine/datapath`` clock
  gate and its four-level tree; the two part at ``clkbuf_5_26_0``, about
  3.4 ns after the edge, so the grade's early and late derates act on some
  5 ns of clock on each side. The clock arrives 8.01 ns (launch, early) and
  9.94 ns (capture, late) after the edge, and the 0.6 ns of pessimism that
  removes is not enough. The same register was m2's latest clock sink.
  Shorter divergent clock paths are the cure (``runs/x14_clock_gate_hoist.rst``).
- Clock transition on ``fifo.memory``: the registers at 784, 835 um share a
  ``clk_demod`` leaf net with registers in the west strip (the net spans x
  53 to 783 um). The ECO buffered the net's slow sinks at their centroid
  (``clock_repair15058`` at 186, 820 um), which is far from both groups; a
  buffer for each group of slow sinks is the fix.
- Transition at ss: antenna diodes and delay cells on core clock tree nets
  (``ANTENNA_450/DIODE`` 1.285 ns), the balance's long single-fanout
  chains; fewer delay cells shorten them.
- ``fft_bank1.sram/dout1[3]`` was under the capacitance limit on the
  extraction that the ECO read, and over it after the round's routing.

m2, finished
------------

m2's ``signoff run`` ended after the last record: DRC passed (4,120 s), and
the verdict was FAIL (structure) with slack, clocks, electrical, goals and
record open and 23 checks passed. Its own checks: 2,312 trunk failures,
core clock skew 0.797 ns at ss (fail; earliest 10.510 ns at
``ref_mem1.p0_write_data_q[22]``, latest 11.307 ns at
``engine/write_bank_q[1]``) and 0.341 ns at ff, scan shift pass. LVS on r38
(sign-off ``lvs``) passed, 10 of 10 items, after the last landing.

What follows
------------

Commit 8bef5e6 (after m3) hangs the clock gates from the upper root tree: at
the tree step 104 delay cells instead of 889 and about 3.4 ns less insertion
delay, judged through global routing, and after detailed routing (run h1, no
ECO) 0.607 ns of skew at ss against 1.139 ns. The next ``make signoff`` runs
it. The fifo clock buffer by groups, and the SRAM outputs' margin, go into
the ECO.
