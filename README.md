# Venosa-NTA

Venosa-NTA is the ATSC 3.0 bootstrap network timing analyzer of a broadcast
site-monitor SoC. It captures the first 2,048-sample bootstrap symbol, stamps
it against GPS time, correlates it with a stored reference in the frequency
domain and reports when each of up to eight transmitters of a
single-frequency network arrives, to 1/64 sample. It is one flat sky130hd
block, `venosa_nta`, with nine 512x32 SRAM macros, a 79.872 MHz core clock
under a long-life grade, two more asynchronous clocks, a 140-bit pass-through
and an AHB-Lite slave.

![Routed layout, met1 to met4, run m3](runs/m3_layout.png)

The block is not signed off. `make signoff` rebuilt it in one command from a
clean checkout of commit a080749 to GDS and ran the whole sign-off in both
modes at every corner, then the project's own checks (run m3, 11 threads, 3
h 58 min; `runs/m3_make_signoff.rst`): the flow, one ECO round on sign-off's
own extraction of the routed flow output, the hand-off views, `signoff run
--record`, and the clock, scan, reset and floorplan checks. Sign-off passed
23 checks, DRC, LVS, routing, antenna, the power grid, IR drop, gate-level
simulation, equivalence, crossings, bench, coverage and mutants among them;
the scan shift and the four-state reset check pass. The misses: setup by
0.167 ns on the `scan_in[5]` port budget (one endpoint), hold at three
corners (-0.142 ns at ss on 3 endpoints), 126 pins over the transition limit
at ss (antenna diodes and delay cells of the core clock tree), one SRAM
output at 30.12 fF against 27.56, 35 `fifo.memory` clock pins at 282.65 ps
against 150 ps, core clock skew 0.661 ns at ss against 0.6 ns, and 1,941
clock-trunk segments on met1 or met2. `structure` and `record` failed only
on their own stale `signoff/pending` rows (nothing failed under them; the
rows are gone). What is open is listed in `signoff/pending` and below. The
layout above is m3.

Commit 8bef5e6, after m3, hangs the clock gates from the upper root tree: at
the tree step the core clock then arrives at 6.0 to 6.4 ns at ss with 104
delay cells, against 9.3 to 9.8 ns with 889
(`runs/x14_clock_gate_hoist.rst`). Routed without an ECO (run h1), it gives
0.607 ns of core clock skew at ss against 1.139 ns for m3's routed flow
output, and 992 trunk failures against 1,713; `make signoff` has not run it
yet.

RTL freeze: the RTL is frozen at commit 463246e. The first full pass and
m3 called for no RTL change (the open items are physical and in the
constraints); a later RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| forward transform and cross-spectrum | 13,000 cycles | 7,785 | bench `test=workload` |
| longest arrival at one lane | 13,000 + 24,000 / lanes = 37,000 cycles | 34,781 | bench `test=workload` |
| zoom lanes | 1 to 4 | 1 | `runs/zoom_lanes.rst` |
| size | about 38,000 cells | 68,197 cells (miss) | sign-off `size`, run m3 (68,206 at synthesis, run r21) |
| bench runs | BENCH PASS, under 40 s | 10 of 10 pass, 40 s in all within sign-off (m3); 34.4 s in CI at 463246e | sign-off `bench`, run m3 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 (m3, and CI on 8c9f4ad and d1233d8, where sign-off proved mutant 1 equivalent); 25 of 30 when it leaves that proof undecided (see Status) | sign-off `mutants`, run m3 |
| coverage | 90% of lines and branches | pass | sign-off `coverage`, run m3 and CI |
| core clock setup, ss with derates | WNS at least 0 | −0.167 ns at ss on 1 endpoint, the `scan_in[5]` port budget (miss); −0.019 ns in r38, +0.152 ns in m1 | sign-off `slack`, run m3 |
| hold, every corner | WNS at least 0 | −0.142 ns at ss on 3 endpoints, −0.064 ns at tt on 4, −0.041 ns at ff on 1 (miss); met at every corner in r38 after three ECO rounds | sign-off `slack`, run m3 |
| transition and capacitance | Liberty's and the grade's limits | 126 pins over 0.75 ns at ss, most on core clock tree nets; one SRAM output at 30.12 fF against 27.56 (miss) | sign-off `electrical`, run m3 |
| clock transition | 150 ps at tt | 282.65 ps at 35 of 8,083 clock pins, `fifo.memory` (miss) | sign-off `clocks`, run m3 |
| port register skew | 0.5 ns | met (0.271 ns) | sign-off `clocks`, run m3 |
| global-route overflow | 0 | 136, carried to detailed routing (miss) | flow log, run m3 |
| detailed routing | no violation | 0 router violations; sign-off `routing` pass | run m3 |
| antennas | none | none after the ECO's repair rounds | sign-off `antenna`, run m3 |
| LVS | clean | pass (SRAMs as black boxes) | sign-off `lvs`, run m3 (and r37, r38, m2) |
| static IR drop | 3% per rail at 6 mW per SRAM | 0.04% VDD, 0.05% VSS (fed over the met5 pins) | sign-off `ir`, run m3 |
| starting utilization | 45% | 15.2% (miss) | floorplan check, run m3 |
| aspect ratio | about 2 | 1.95 (3,419.3 × 1,749.6 µm) | `doc/specification.rst` |
| core clock skew | 0.6 ns | 0.661 ns at ss (miss), 0.232 ns at ff; 0.558 ns at ss in r38 after three ECO rounds | `make clock-checks`, run m3 |
| clock trunks on met3 and met4 at double width | every trunk segment | 1,941 segments on met1 or met2 beyond pin access (miss); every trunk has the rule | `make clock-checks`, run m3 |
| scan chains | eight, each in one domain | eight; a pattern flushes through every chain of the final netlist | `make scan-shift`, run m3 |
| reset crossing into `hclk` | none unsynchronized | pass; the earlier top fails | `make reset-crossing` in CI |
| zoom lane sums | 44 bits | pass above 2^39; a 40-bit copy fails | `make zoom-lane` in CI |

The figures marked m3 come from `make signoff` on a fresh clone of commit
a080749 (`runs/m3_make_signoff.rst`): its `signoff run --record` in both
modes at every corner (verdict FAIL: `structure` and `record` failed only
on their own stale `signoff/pending` rows, which are now gone; slack,
clocks, electrical and goals are open; 23 checks passed, DRC, LVS,
gate-level simulation, equivalence, crossings, power, IR drop, bench,
coverage and mutants among them), and its own checks. It measured 162.4 mW
on the workload and 8.87 ns of core clock latency at ss, and
`runs/signoff.csv` holds the figures that it recorded. Runs r21 to r38, m1,
m2 and m3 use the RTL of commit 463246e. Figures marked r37 and r38 come
from `signoff run --only` with slack, clocks, electrical, antenna, routing,
LVS and parasitics on the ECO rounds of `runs/r34_second_eco_round.rst`,
and m1 and m2 are the earlier `make signoff` runs (`runs/m1_r30_clean_rebuild_and_balance.rst`,
`runs/r34_second_eco_round.rst`). The CI runs on commits 8c9f4ad and
d1233d8 gave the mutant figures before m3.

## Using the repository

You need Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, Python 3 with numpy, the sky130A kit (`$PDK_ROOT`) and the
`signoff` command, which is the project's sign-off tool.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, four-state reset check, reset-crossing and zoom-lane checks with their bad inputs, sign-off `lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make bench` | the bench alone through `signoff` |
| `make model`, `make cases` | the reference model's checks, and the case files regenerated |
| `make synth`, `make place`, `make groute` | the physical flow, one folder per `RUN` under `build/flow` |
| `make finish` | the flow to GDS: clock tree, routing, fill and the final report |
| `make clock-checks` | the clock-trunk report (layer and width of every trunk segment) and the core clock skew at each corner, on the routed database |
| `make eco RUN=new ECO_FROM=old` | the scripted ECO stage on a copy of a routed run: with the run's extracted parasitics (or sign-off's own, at each corner, from `ECO_PARASITICS`), `flow/venosa_nta/eco.tcl` resizes slow clock gates, buffers slow clock nets among their sinks, repeats `test_mode`, buffers SRAM outputs over their capacitance limit, repairs transition and capacitance, balances the core clock again where its spread exceeds 0.5 ns, and repairs setup and hold; nets that an edit touched take the placement estimate, the others keep the extraction; it then routes the changed nets, repairs antennas and refills, and the flow's final report and GDS follow |
| `make clock-checks-bad` | the same checks on two bad copies of the routed database (a trunk net without its rule, a register behind four delay cells), which must fail |
| `make scan-shift`, `make scan-shift-bad` | the scan shift through every chain of a netlist, and its bad inputs |
| `make signoff` | the whole flow from a clean run folder (`build/flow/routed`), sign-off's extraction of it, one ECO round on that extraction (`build/flow/main`), the hand-off views, `signoff run --record` in both modes at every corner (it rewrites `runs/signoff.csv`), then the project's own checks |
| `make cells` | the cell count at each lane count |
| `make reset-crossing`, `make reset-crossing-bad` | the check that the core-in-reset status reaches the bus logic only through two `hclk` stages, and a top without them, which must fail |
| `make zoom-lane`, `make zoom-lane-bad` | the zoom lane's 44-bit sums above 2^39 at unit level, and a 40-bit copy, which must fail |
| `make views` | the hand-off views of the routed block: GDS, abstract LEF, Liberty at the slow, typical and fast corners (one session a corner), netlist, SPEF and SDC, in `build/views` |

The specification, with the floorplan, is in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`, the design review in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.
Run records are in `runs/`, and every open item is in `signoff/pending`.

## Status

Closed: the specification and floorplan, the bit-exact model and its cases,
the full RTL (frozen at 463246e), the bench with ten runs, mutants and
coverage in CI, the four-state reset check, the reset-crossing and zoom-lane
checks, the constraints by mode, the grade script, scan insertion with eight
chains (the shift simulation passes on the final netlist), the flow to GDS
with global routing that ends (`runs/r24_global_route_loop.rst`), detailed
routing and antenna repair without violation, the hand-off views (`make
views`), the first full sign-off run (`runs/r26_first_full_pass.rst`), and
`make signoff` in one command from a clean checkout to GDS and a complete
sign-off report in both modes, with the ECO stage in it (run m3,
`runs/m3_make_signoff.rst`). The ECO's setup repair no longer stops on
GRT-0703 (commit a080749): it removes no buffers.

Open, each with its figure above or in `signoff/pending`:

- Timing after m3's single ECO round: setup misses by 0.167 ns on the
  `scan_in[5]` port budget (one endpoint), and hold by 0.142 ns at ss on
  three endpoints, by 0.064 ns at tt and 0.041 ns at ff. The worst hold path
  has two clock paths that part about 3.4 ns after the edge, one through
  five of the balance's delay cells: the grade's derates act on both. Three
  ECO rounds (r38) met hold at every corner, but `make signoff` runs one.
- Core clock skew 0.661 ns at ss against 0.6 ns (m3; 0.558 ns in r38), and
  about 9 ns of core clock insertion delay at ss, against a 12.52 ns period:
  the tree builder hangs each clock gate from a root-tree leaf, and the
  balance delays everything else to the gated branches. Commit 8bef5e6
  hangs the gates from the upper root tree: at the tree step the balance
  then adds 104 delay cells instead of 889, and the core clock arrives at
  6.0 to 6.4 ns instead of 9.3 to 9.8 ns (runs x1 to x20 and h1,
  `runs/x14_clock_gate_hoist.rst`). Routed without an ECO (h1), the skew
  at ss is 0.607 ns against 1.139 ns for m3's routed flow output, and the
  trunk failures 992 against 1,713. `make signoff` has not run it.
- Electrical: 126 pins over the transition limit at ss (antenna diodes,
  delay cells and buffers on core clock tree nets, and 31 signal pins), one
  SRAM output at 30.12 fF against 27.56 after the ECO's routing, and 35
  `fifo.memory` clock pins at 282.65 ps against 150 ps at tt: their
  `clk_demod` leaf net spans 730 um, and the ECO's buffer sits at the
  centroid of its slow sinks rather than among each group.
- Clock-trunk segments run on met1 or met2 more than 2 um from a pin (1,941
  in m3, 2,404 in r38): the detailed router leaves the trunks' met3 and met4
  guides near pins and to pass obstacles. In r38, 863 of them were on the
  balance's delay-cell nets and 1,229 on 126 tree nets.
- Global routing leaves 136 of overflow (m3), carried to detailed routing,
  which ends clean.
- The locked aspect-ratio goal names figures that sign-off does not measure
  (listed in `signoff/pending`; the die is 1.95).
- The cell count is 68,197 against about 38,000. The full-precision complex
  multipliers, the peak search's power units and the mapping's fast adders
  are larger than planned.
- Starting utilization is 15.2% against 45%. The macros take half of the core,
  and the columns and channels are sized by the placer's convergence and by
  routing (runs r7 to r9, r19 to r23).
- The global placer, started from the column seeds, diverged once with
  taller channels (run r23, first try); nothing yet checks a placement for
  divergence.
- The mutant bar holds only when sign-off proves mutant 1 (the lost reset of
  `zoom.last_pipe`) equivalent within its time limit. The CI runs of commits
  8c9f4ad and d1233d8 and run m3 proved it and caught 26 of 30. Run m1 and
  two local CI runs, each beside a flow on the same machine, left it
  undecided and caught 25. The other four survivors cannot be seen at the block's outputs under
  the specification's conditions, so no test within them can catch them.
  Mutant 2 changes the phasor's rounding only on an exact half, which no
  pair of table entries gives (every one of the 32 × 32 pairs was checked,
  and the 4,096 rounded phases were simulated against a mutated copy, in a
  study that is not part of the repository). Mutant 7 removes a saturation
  that the first butterfly never reaches
  after the block-floating-point shift. Mutant 23 matters only with 7 to 9
  words in the FIFO, which never fills. Mutant 29 adds reads past the last
  group whose data nothing uses. The control survivors 97 and 109 are of the
  same kind (a read pointer that is drained either way, idle reads of address
  0).
