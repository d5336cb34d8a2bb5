r33 to r36: a second ECO round on sign-off's extraction
=======================================================

Runs r33 to r36 take r32 through the ECO stage again, now reading sign-off's
own extraction of r32 at each corner (``make eco RUN=r3x ECO_FROM=r32
ECO_PARASITICS=build/signoff/r32/parasitics``). Before any edit the timer
read what sign-off had read on r32::

    eco: before: slow setup -0.022 ns, hold -0.416 ns
    eco: before: fast setup 3.788 ns, hold -0.104 ns
    eco: before: 299 transition, 15 capacitance violations

The round adds repairs by position: clock buffers among slow clock sinks,
repeaters on ``test_mode`` (a buffer among each far group of loads and one
between them), a buffer beside each SRAM output over its capacitance limit,
the strongest size for drivers of nets that still break the transition
limit, and a repeater halfway to far loads where the driver is already at
its strongest size.

Stale parasitics (r33)
----------------------

r33 (commit 639bba6) was stopped in detailed routing. A dry run of the same
edits, stopped after legalization, showed why: every net that an edit
touched kept its old SPEF, so a driver whose loads had moved behind a new
buffer still carried the whole old wire, and a new pin on an old net had no
wire at all. The balance then read the core clock spread as 0.909 ns where
the placement estimate of the touched nets gave 1.552 ns. From commit
f94b722 the ECO compares every net's pins with those at extraction, gives
the nets that changed the placement estimate and reads the SPEF again
without them (``flow/venosa_nta/spef_filter.py``). The timer keeps the
estimate on nets that a SPEF leaves out, and keeps the SPEF through
``repair_design`` and ``repair_timing``; both were tried on r32 before the
change went in.

Core clock buffers (r34)
------------------------

r34 (commit f94b722, 4 threads, 104 min) buffered 16 clock nets, 11 of them
on ``clk_core``, balanced with 216 delay cells to an expected spread of
0.378 ns, inserted 270 hold buffers and routed clean with two antenna
rounds. ``make clock-checks RUN=r34``::

    clock skew: earliest 10.056 ns at zoom/data_delayed_3[15]$_DFF_P_/CLK
    clock skew: latest 11.675 ns at fft_bank1.p1_read_data[7]$_DFF_P_/CLK
    clock skew: 1.619 ns, limit 0.6 ns: FAIL
    clock skew: 0.743 ns, limit 0.6 ns: FAIL

The latest sink sits behind a new clock buffer whose input net, from a
33-load tree buffer, still carried 0.42 pF at 0.63 ns of transition: the
split left the driver's wire in place, and the buffers and their delay
cells came out far later than the balance expected. The buffer and its net
also bore one name (``clock_repair15547``), which left 15 nets without
parasitics in sign-off and made the netlist unreadable to the scan shift
check. From commit d3f5299 only ``clk_demod`` and ``hclk`` sinks are
buffered, and from 2a21b60 the nets take their own names.

=========================  ============================  ============================
check                      r32                           r34
=========================  ============================  ============================
setup at ss                -0.022 ns, 1 endpoint         -0.156 ns, 6 endpoints
hold at ss                 -0.416 ns, 39 endpoints       -0.803 ns, 52 endpoints
hold at tt                 -0.147 ns, 34 endpoints       -0.432 ns, 137 endpoints
hold at ff                 met                           -0.159 ns, 33 endpoints
transition at ss           299 pins                      93 pins (clock tree diodes)
capacitance at ss          15 SRAM outputs               1 SRAM output (28.5 fF)
clock transition at tt     35 pins, 249.1 ps             12 pins, 767.0 ps
port register skew at ss   pass                          0.910 ns
core clock skew, ss / ff   0.736 / 0.304 ns              1.619 / 0.743 ns
antenna, routing, LVS      pass                          pass
parasitics                 pass                          15 nets without (name clash)
=========================  ============================  ============================

Sign-off ran only slack, clocks, electrical, antenna, routing, LVS,
parasitics and goals on r34 (``build/signoff/r34``). ``test_mode`` and the
SRAM outputs are repaired; the transition misses left are on core clock
nets, which the ECO no longer touches.

Incremental routing in the resizer (r35)
----------------------------------------

r35 (commit a088779 with d3f5299) stopped in the setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 169 GRT-0703

Its balance had reached only 0.885 ns from 0.909 ns in two rounds: with the
touched nets estimated, every delay cell moves its siblings' arrivals too.
From commit c4c03dd a stopped timing repair keeps its edits and the ECO goes
on.

Balance on renamed pins (r36, r37)
----------------------------------

r36 (commit c4c03dd) was stopped in detailed routing: its balance ended at
0.885 ns, as r35's had, and the first ECO round of run m2 (below) at 0.963 ns. Estimating every net that a delay cell touched also
moved the arrivals of the cell's siblings, so each round chased a target
that its own edits shifted. From commit ef39d4f the balance records which
node each delay cell stands in for, and the ECO renames that pin in the
SPEF (the cell's input takes the node's place on the same wire) instead of
estimating the net. A dry run on r32 then reached::

    clock balance: round 1, 109 delay cells, expected delays 0.932 and 0.251 ns
    clock balance: round 2, 43 delay cells, expected delays 0.928 and 0.241 ns
    clock balance: 152 delay cells, clk_core arrivals 10.357 to 10.676 ns, spread 0.319 ns

r37 (commit ef39d4f, 8 threads, 53 min to GDS) routed clean with one
antenna round. ``make clock-checks RUN=r37``::

    clock skew: earliest 9.950 ns at fft_bank1.p1_read_data[10]$_DFF_P_/CLK
    clock skew: latest 10.436 ns at fft_bank2.p1_macro_address[1]$_DFF_P_/CLK
    clock skew: 0.486 ns, limit 0.6 ns: pass
    clock skew: 0.263 ns, limit 0.6 ns: pass
    trunk report: 1267 trunk nets, 14749 segments (4508 pin access on met1 and met2), 2435 failing

``signoff run --only slack,clocks,electrical,antenna,routing,lvs,parasitics,goals``
on r37 (no sign-off; DRC, mutants and the other checks were not run on r37),
and ``make scan-shift RUN=r37`` (pass):

=========================  ============================  ============================
check                      r32                           r37
=========================  ============================  ============================
setup at ss                -0.022 ns, 1 endpoint         -0.035 ns, 2 endpoints
                                                         (``scan_in[5]`` port budget)
hold                       -0.416 ns at ss, 39           -0.012 ns at ff, 1 endpoint
                           endpoints; -0.147 ns at tt
transition at ss           299 pins                      117 pins
capacitance at ss          15 SRAM outputs               1 pin (482.9 fF)
clock transition at tt     249.1 ps, 35 pins             248.0 ps, 35 pins
port register skew         pass                          pass
core clock skew, ss / ff   0.736 / 0.304 ns              0.486 / 0.263 ns (pass)
trunk failures             2,281                         2,435
antenna, routing, LVS      pass                          pass
parasitics                 not run                       pass
=========================  ============================  ============================

The skew check reads the flow's extraction. On sign-off's extraction at ss
the balance had expected 0.319 ns before routing.

What is left:

- The worst transition is a scan path net of 482.9 fF from
  ``xspec/reference_data_q[15]`` to a hold buffer in front of
  ``ref_mem0.p0_write_data_q[5]`` (6.78 ns at ss), which came out of this
  round's hold repair and routing. The others are on core clock nets (delay
  cell and leaf buffer inputs and their antenna diodes, up to 1.3 ns), which
  the ECO now leaves alone.
- The 35 ``fifo.memory`` clock pins: a buffer among the sinks of one
  ``clk_demod`` leaf net did not lower their transition at tt.
- Setup misses by 0.035 ns on the ``scan_in[5]`` input budget, and hold by
  0.012 ns at ff inside the front end.
- Each round adds delay cells: the core clock's insertion delay is now about
  10 ns at ss against a 12.52 ns period.

make signoff from a clean clone (m2)
------------------------------------

m2 ran ``make signoff`` on a fresh clone of commit 639bba6 (7 threads). The
flow reached GDS in 133 min, and the first ECO round stopped at once::

    Error: eco.tcl, 116 invalid command name "NULL"

``insert_buffer`` gives the ``test_mode`` port a new net, and the script
looked for the buffer on the old one (fixed in c4c03dd). The clone then
took the later commits, which changed only the ECO scripts, and the rest of
the recipe ran from the same folder. The first round's balance read 0.963
ns; sign-off's extraction of that round read a spread of 1.940 ns and hold
at -0.881 ns at ss, and the second round balanced to 0.417 ns, with the core
clock arriving 11.0 to 11.4 ns after its edge at ss. Its setup repair
stopped on GRT-0703 and left -0.377 ns at ss before routing. The second
round, the views and the sign-off of m2 had not finished when this record
was written.

A third round (r38)
-------------------

r38 is r37 through the ECO once more, on sign-off's extraction of r37
(commit 803f1d7, 6 threads, 47 min to GDS). The timer read a spread of
0.380 ns, so nothing was balanced, and the round changed 71 cells. Sign-off
(slack, clocks, electrical, antenna, routing, LVS and parasitics only) and
the own checks on r38:

=========================  ============================  ============================
check                      r37                           r38
=========================  ============================  ============================
setup at ss                -0.035 ns, 2 endpoints        -0.019 ns, 2 endpoints
                                                         (``scan_in[5]`` port budget)
hold                       -0.012 ns at ff, 1 endpoint   met at every corner
transition at ss           117 pins                      97 pins
capacitance at ss          1 pin (482.9 fF)              2 pins (482 fF; an SRAM
                                                         output at 29.8 fF)
clock transition at tt     248.0 ps, 35 pins             227.1 ps, 35 pins
core clock skew, ss / ff   0.486 / 0.263 ns              0.558 / 0.293 ns (pass)
trunk failures             2,435                         2,404
antenna, routing           pass                          pass
scan shift                 pass                          pass
DRC                        pass (``--only drc``)         not run
=========================  ============================  ============================

The 482 fF scan path net from ``xspec/reference_data_q[15]`` is still there:
it is a long route to a hold buffer, which the ECO does not see as far loads.

m2 sign-off
-----------

The second ECO round of m2 routed clean. ``signoff run`` in both modes at
every corner on m2 (``build/signoff/full`` of the clone) failed ``structure``
on one undriven input, ``engine/wire11333/A``: the setup repair that stopped
on GRT-0703 had left a new buffer without its driver. It also showed setup
at -0.484 ns at ss on 35 endpoints, which that stopped repair left, hold met
at every corner, 97 pins over the transition limit, one SRAM output at
27.69 fF and the clock transition at 42 pins. Bench, coverage, mutants (26
of 30), gate-level simulation, equivalence, crossings, grid, power, IR drop,
placement, routing, antenna and LVS passed. From commit 6dc47da the ECO fails
on any undriven cell input after its repairs (``eco_undriven_inputs``, which
finds ``engine/wire11333/A`` in m2 and nothing in r37).
