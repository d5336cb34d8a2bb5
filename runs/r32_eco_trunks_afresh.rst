r32: the repair ECO routed to GDS
=================================

r32 is m1's routed database through the ECO stage of commit d84c05a
(``make eco RUN=r32 ECO_FROM=m1``, 7 threads, 78 min). The edits are those of
r30 (``runs/m1_r30_clean_rebuild_and_balance.rst``): 27 clock gates to
``sdlclkp_4``, ``test_mode`` buffered, 56 cells resized and 10 buffers for
slew and capacitance, 157 delay cells in the second balance and 475 hold
buffers. The change is in the route: every trunk net that kept a wire (880
of them) lost it before detailed routing and was routed afresh from its
global route.

Route
-----

Detailed routing went from 4,583 violations to 0. Three antenna rounds
followed, and the last check found none::

    eco: 0 nets break the antenna rule after 3 rounds

The final report read its parasitics without a warning: ``clk_demod`` is
connected again, and the stage reached GDS for the first time.

Clock checks
------------

``make clock-checks RUN=r32``::

    clock skew: earliest 9.435 ns at residual_mem0.p0_write_data_q[14]$_DFF_P_/CLK
    clock skew: latest 10.171 ns at engine/butterfly1/multiplier/component[0].split_rows[15]$_DFF_P_/CLK
    clock skew: 0.736 ns, limit 0.6 ns: FAIL
    clock skew: 0.304 ns, limit 0.6 ns: pass
    trunk report: 1114 trunk nets, 14071 segments (4041 pin access on met1 and met2), 2281 failing

=====================  ========  =========  ========
figure                 m1        r30        r32
=====================  ========  =========  ========
skew at ss             1.376 ns  0.828 ns   0.736 ns
skew at ff             0.604 ns  0.334 ns   0.304 ns
trunk nets             928       --         1,114
trunk failures         1,409     --         2,281
=====================  ========  =========  ========

The balance's estimate before routing was 0.434 ns. The routed spread is
larger because the new delay cells' nets and the rerouted trunks carry wire
that the estimate did not see; a second ECO round on r32's own parasitics is
the next step. Every trunk failure is a segment on met1 or met2 more than
2 um from a pin (10,468 of 98,008 um of trunk, median 2.7 um, longest
156.9 um); none lacks the rule. The trunks now number 1,114 because antenna
diodes no longer end a trunk and the delay cells' nets join it, and routing
them afresh put more of their length on the lower layers than the flow's
first route did.

Sign-off
--------

``signoff run --only slack,clocks,electrical,antenna,routing,lvs,goals`` on
r32 (no sign-off; DRC, mutants and the other checks were not run on r32):

=========================  ===============================  ===============================
check                      m1                               r32
=========================  ===============================  ===============================
setup at ss                +0.152 ns                        -0.022 ns, 1 endpoint
hold                       -0.088 ns at tt, 4 endpoints     -0.416 ns at ss, 39 endpoints;
                                                            -0.147 ns at tt; met at ff
transition at ss           551 pins                         299 pins (test_mode 2.40 ns)
capacitance at ss          26 pins                          15 SRAM data outputs (78.7 fF)
clock transition at tt     249.1 ps, 35 pins                249.1 ps, 35 pins
port register skew         0.629 ns (fail)                  pass
antenna                    1 net                            pass
routing                    pass                             pass
LVS                        pass                             pass
=========================  ===============================  ===============================

The goals check errs in a run limited to these checks, because the goals
read figures from the checks left out.

The worst hold path runs from ``engine/stage_cycle[2]`` to
``engine/peak_search/index_1[2]``. The ECO repaired hold against the arrivals
that its balance expected, and routing then spread them again (0.434 ns
expected, 0.736 ns routed), so the same registers that it left with 0.05 ns
miss now. ``test_mode`` got its port buffer, but the new net had no
parasitics when repair_design ran, so nothing repeated it across the 1.7 mm
to the reset synchronizers; the SRAM data outputs were not buffered either.

Next
----

A second ECO round on r32, with r32's own parasitics: hold and setup repair
against the routed tree, repeaters on ``test_mode``'s net and a buffer at each
SRAM data output over its capacitance limit, both placed by position, and a
third balance only where the spread is still over the limit.
