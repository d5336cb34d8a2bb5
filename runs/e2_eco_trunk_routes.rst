Probes e1 and e2: how an ECO round routes the clock trunks
==========================================================

Both probes ran one ECO round (``make eco ... ECO_FROM=routed``) on run v3's
routed database with v3's sign-off extraction, at 7 threads on cores 8 to
14, on 2026-12-27. Their edits are those of the ECO of commit 4450d50 (seven
tree drivers doubled, 14 core clock leaves split, no core clock balance,
659 cells new or resized, 1,734 nets to route again); only the routing of
the trunks differs. Until then every round took the wire off every trunk
net and routed it afresh, and v3's trunk report grew from 808 segments off
met3 and met4 beyond pin access in the routed database to 1,373 after one
round and 1,743 after five.

The trunk figures below come from ``flow/venosa_nta/trunk_report.tcl`` on
each database.

e1: untouched trunks keep their wires
-------------------------------------

The ECO of 4450d50 with the step that routes every trunk afresh left out.
Two things went wrong.

The incremental global route, with the trunks' double-width rule on, found
no room for 21 of the trunk nets that it had to route, sent them round the
congestion and then took their rule off::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_3_0_clk_core_root
   ...
   [WARNING GRT-0115] Global routing finished with congestion.

``clknet_4_3_0_clk_core_root``, five pins between x = 1,002 and 1,178 µm,
ran out to x = 2,280 µm and down to y = 15 µm: 11 segments in the routed
database, 214 in e1.

The detailed router lost a segment of 16 trunk nets that it had not been
asked to route (a path of a single point in the wire, the ``clk_demod`` port
net among them), as in runs r28 to r31, and the final report stopped::

   [WARNING ODB-0395] cannot order clk_demod
   [ERROR STA-1670] .../6_final.spef line 410855, syntax error

Trunk report on e1's filled database: 1,449 of 7,830 segments failing.

===========================  =====  ==================  ===================
trunk nets                   nets   failing in routed   failing in e1
===========================  =====  ==================  ===================
untouched                    306    517                 517
rule taken off by GRT-0273   17     82                  383
other routed again           38     209                 340
new                          16     --                  209
===========================  =====  ==================  ===================

e2: trunks routed globally at the default width, broken wires routed again
---------------------------------------------------------------------------

The trunk nets to route (27 whose pins changed, 16 new or without the rule)
went through the incremental global route without their rule, as in the
flow, and got it back for detailed routing: no GRT-0273. After the first
detailed route a check of every wire found 14 nets with a path of a single
point (``clk_demod`` again, 13 trunk nets); they were routed again, and the
check found none after that pass or after the two antenna rounds. The final
report and the GDS were written.

Trunk report: 1,350 of 7,241 segments failing. The 312 untouched trunk nets
kept their 531; the 49 trunk nets routed again went from 277 to 633, and the
16 new ones have 186. ``clock_hoist_27_net``, two pins and 1 mm, routed
again only because its wire had lost a segment, went from 7 segments with
none failing to 73 with 27: routed into a finished layout, a wide trunk
finds met3 and met4 taken by the signal wires beside it and goes down to
met1 and met2. In the flow, the trunks and the signal nets are routed
together.

On e2's sign-off extraction (``eco_check.tcl``)::

   eco check: slow setup -0.189 ns 8 failing, hold -0.033 ns 1 failing, 217 transition, 2 capacitance
   eco check: typical setup 5.083 ns 0 failing, hold -0.085 ns 2 failing, 67 transition, 2 capacitance
   eco check: typical clock transition 208.02 ps, 35 of 8105 clock pins over 150 ps
   eco check: fast setup 5.247 ns 0 failing, hold -0.029 ns 3 failing, 6 transition, 1 capacitance

against the round's own estimate of -0.138 ns of setup and +0.286 ns of
hold at ss. With the leaves split, the core clock was not balanced: the
setup repair worked against a spread of 1.4 ns.

What changed (commit 01c1d84)
-----------------------------

- Trunk nets that the edits do not touch keep their wires.
- The trunk nets to route go through the incremental global route without
  their rule and get it back for detailed routing.
- The signal nets with a wire on met3 or met4 in a routing cell that a
  trunk's global route takes on the same layer are routed again with it
  (3,143 nets for e2's 65 trunk nets, found in 8 s).
- After each detailed route, nets with a path of a single point are routed
  again, at most three times, and the ECO stops if one is left.
- A round whose core clock spread is over 0.5 ns balances it and splits no
  leaf.
- ``eco_check.tcl`` reports the worst clock-pin transition at tt (on v3's
  eco5 and eco6: 188.28 ps with 12 pins over 150 ps and 137.02 ps with
  none, as sign-off measured), and ``eco_rounds.sh`` weighs those pins
  with the setup and hold misses.

Not run: sign-off's other checks on e1 and e2, which were probes. The
clearing of the signal nets beside the trunks was first run in run v4.
