r26 and r27: the first full pass to GDS
=======================================

r26 runs the flow of commit 00d316f (with the antenna and trunk hooks of this
record's commit, read by the flow as its steps started) from r23's synthesis
(RTL of commit 463246e) to GDS, on 10 threads in 1 h 55 min (6,926 s; peak
6.3 GB). r27 is r26 through the scripted ECO stage (``make eco``), which
renames three cells, and then the flow's final report and GDS again. Sign-off
ran on r27 (``build/flow/main``).

Global routing and repair
-------------------------

With the macros 0.47 um higher, global routing took 180 s for 15 iterations
and left 132 of overflow (190 in r24)::

    Total          2059822        563024           27.33%             3 /  5 / 132

The overflow at the macros' edges did not go: each macro row's routing cells
that hold the macro's top 1.27 um count no vertical track (``capacity:0``),
so a pin there still counts one. The rest lies in the 60 um north channel at
the port 0 corner of ``ref_mem0`` (usage one or two above 14 to 16). The
flow's incremental routings and the antenna repair carried it, as planned.

Repair at global-route parasitics took setup from -1.474 ns to +0.001 ns and
hold from -0.460 ns to +0.050 ns (the flow's figures, both corners, margin
0.05 ns), with 163 buffers for slew and capacitance and 11 hold buffers.
Antenna repair with a 30% margin found 1,081 nets and took five rounds
(326 jumpers, then diodes; the router reported 1,959, 568, 131, 28 and 5),
leaving 4 nets inside the margin. The trunk rule then went on 1,470 nets.

Detailed routing
----------------

The router started at 37,068 violations, mostly met1 shorts, and reached 0 in
its ninth iteration (36 min)::

    [INFO DRT-0199]   Number of violations = 37068.
    [INFO DRT-0199]   Number of violations = 1411.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check after routing found 88 nets; ``route_antennas.tcl`` put 111
diodes on them and routed again (0 violations), then 28 diodes on the 7 nets
left (0 violations), and ended with no antenna violation. In its first round
the global router took the rule off one trunk net to reduce overflow::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_15_0_clk_core_root

``route_antennas.tcl`` now takes the trunks' rules off while the router works
and puts them back before detailed routing, as ``route_layers.tcl`` does.

ECO (r27)
---------

Sign-off's netlist checks stopped on r26's netlist::

    ERROR: Cannot add cell `\clk_core_root' because a signal with the same name was already created

The clock root buffers bore the names of their nets, which a Verilog netlist
cannot hold (the scan shift simulation failed on it too, and the SPEF reader
lost the root nets' parasitics). ``flow/venosa_nta/eco.tcl`` renames any cell
named after a net (three here) in ``6_1_fill.odb``; the flow's final report
and GDS then run again. The layout is unchanged. ``clock_roots.tcl`` now names
the buffers ``*_root_buffer``.

Figures of r27 (project's own checks)
-------------------------------------

=============================================  ===============================
check                                          r27
=============================================  ===============================
scan shift, final netlist (``make scan-shift``) pass: 8,083 flip-flops in 8 chains
scan shift bad copies                           all three caught
floorplan check on ``6_final.odb``              pass; utilization 15.2% (miss)
core clock skew, slow (SPEF)                    1.314 ns (miss, limit 0.6 ns)
core clock skew, fast (SPEF)                    0.501 ns (pass)
clock trunk report                              1,384 failing of 8,999 segments
                                                on 922 trunk nets (miss)
clock checks' bad copies                        both caught
hand-off views (``make views``)                 written
=============================================  ===============================

Skew. At the slow corner the core clock's registers arrive from 8.278 ns
(zoom lane phasor) to 9.592 ns (``ref_mem0`` read-data registers); the middle
80% span 0.69 ns. The balance (``clock_balance.tcl``) evened the branches to
0.36 ns with placement parasitics (r22). After routing the spread grows at the
slow corner only (fast 0.50 ns), so it is in the cells' delays: the balance's
delay cells and small buffers drive routed wires on met3 and met4, many at
double width. The next step is a second balance on the routed database with
its own parasitics, as an ECO stage, and leaving the delay cells' nets at the
default width.

Trunks. Of the trunk nets' 59,900 um of wire, 50,000 um lie on met3 and
met4 at double width; 4,700 um are pin access within 2 um of a pin; 1,376
segments, 5,160 um in all (median 2.9 um, longest 39 um), run on met1 or met2
further from a pin; 7 nets between a delay cell and a clock gate never got the
rule, because ``route_trunks.tcl`` ran with the earlier trunk definition (a
net that drives a tree buffer) and the report uses the present one (a net
that drives only tree cells). The detailed router does not keep to the clock
nets' met3 and met4 guides near their pins.

.. image:: r27_layout.png

Not checked
-----------

The flow's own timing report was not read (``SKIP_REPORT_METRICS``); timing
figures come from sign-off. No second balance or trunk ECO has run.

Sign-off (r27)
--------------

``signoff run signoff/venosa_nta.toml -j 8 --record`` on r27, both modes,
three corners, about an hour on 8 cores::

    SIGNOFF FAIL venosa_nta (not signed off): 23 passed; failed: rtl, crossings, slack, clocks, electrical, goals

- Passed: lock, design, size, structure (after ``htrans[0]`` was listed as an
  unread input), equiv, antenna, placement, grid, coverage, power
  (161.7 mW), parasitics, corners, macros, gatesim (20 runs), ir (0.052%),
  constrained, exceptions, sdc, routing, lvs, mutants, bench, drc (3,481 s;
  density not checked).
- slack: setup +0.088 ns at ss (both modes); hold -0.069 ns at ff and
  -0.058 ns at tt on 4 endpoints, ``residual_mem1.p0_read_data[14]`` to the
  scan input of ``residual_mem0.p0_write_data_q[22]``.
- electrical: 672 pins over 0.75 ns at ss, worst the reset inputs' nets to
  their synchronizers (4.83 ns), ``test_mode`` (4.57 ns) and the clock
  gates' outputs (2.18 ns); 34
  SRAM data outputs over 27.56 fF (92.15 fF).
- clocks: 241.6 ps of clock transition at tt on 16 of 8,083 pins
  (``fifo.memory``).
- rtl: ``design.json`` gave ``hresetn`` as synchronous, and the RTL resets
  with it asynchronously; crossings: no ``[[crossing]]`` entries were listed.
  Both were mended after the run (``hresetn`` asynchronous, the seven schemes
  of the specification's crossing table listed), and ``signoff run --only
  design,rtl,crossings`` on the same layout passed all three.
- goals: the locked aspect-ratio goal reads ``width_um``, which sign-off does
  not measure; listed in ``signoff/pending``.

The figures are in ``runs/signoff.csv``, written by ``--record``. The full run
was not repeated after the two mendings.
