# Venosa-NTA

Venosa-NTA is the ATSC 3.0 bootstrap network timing analyzer of a broadcast
site-monitor SoC. It captures the first 2,048-sample bootstrap symbol, stamps
it against GPS time, correlates it with a stored reference in the frequency
domain and reports when each of up to eight transmitters of a
single-frequency network arrives, to 1/64 sample. It is one flat sky130hd
block, `venosa_nta`, with nine 512x32 SRAM macros, a 79.872 MHz core clock
under a long-life grade, two more asynchronous clocks, a 140-bit pass-through
and an AHB-Lite slave.

![Routed layout, met1 to met4, run r38](runs/r38_layout.png)

The block is not signed off. `make signoff` has rebuilt it from a clean
checkout to GDS and run the whole sign-off in both modes at every corner (run
m1, commit 3453a7f, 3 h 28 min, before the ECO stage joined it): 22 checks
pass, among them DRC, LVS, routing, the power grid, IR drop, gate-level
simulation on the final netlist and equivalence with the synthesised
netlist. The ECO stage now repairs the routed database in two rounds, the
second on sign-off's own extraction of the first. The best routed database
is r38, m1 through three ECO rounds (r32, r37, r38): hold is met at every
corner, the core clock skew is 0.558 ns at ss and passes, setup misses by
0.019 ns on the `scan_in[5]` budget, 97 pins remain over the transition
limit and 35 clock pins over the clock transition limit. Run m2, `make
signoff` with both ECO rounds from a fresh clone, fails `structure` on one
undriven buffer input and setup by 0.484 ns, both left by a setup repair
that stopped inside the ECO. What is open is listed in `signoff/pending`
and below. The layout above is r38.

RTL freeze: the RTL is frozen at commit 463246e. The first full pass called
for no RTL change (setup is met and the open items are physical); a later RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| forward transform and cross-spectrum | 13,000 cycles | 7,785 | bench `test=workload` |
| longest arrival at one lane | 13,000 + 24,000 / lanes = 37,000 cycles | 34,781 | bench `test=workload` |
| zoom lanes | 1 to 4 | 1 | `runs/zoom_lanes.rst` |
| size | about 38,000 cells | 68,206 cells at synthesis (miss) | flow synthesis, commit 463246e (run r21) |
| bench runs | BENCH PASS, under 40 s | 10 of 10 pass, 34.4 s (45 to 50 s on a loaded machine) | sign-off `bench`, commit 463246e |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 when sign-off proves mutant 1 equivalent; 25 of 30 when it leaves that proof undecided (see Status) | sign-off `mutants`, CI on commits 8c9f4ad and d1233d8, run m1 |
| coverage | 90% of lines and branches | pass (99.8% and 99.7% at 2b890b3) | sign-off `coverage` in CI, commit 153ac62 |
| core clock setup, ss with derates | WNS at least 0 | +0.152 ns at ss (m1); −0.019 ns at ss on 2 endpoints, the `scan_in[5]` port budget (r38, miss); −0.484 ns on 35 endpoints (m2) | sign-off `slack`, runs m1, r38 and m2 |
| hold, every corner | WNS at least 0 | met at every corner (r38 and m2); −0.416 ns at ss on 39 endpoints (r32), −0.088 ns at tt (m1) | sign-off `slack`, runs m1, r32, r38 and m2 |
| transition and capacitance | Liberty's and the grade's limits | 97 pins over 0.75 ns at ss, a 482 fF scan path net and one SRAM output at 29.8 fF (r38, miss); 299 and 15 in r32, 551 and 26 in m1 | sign-off `electrical`, runs m1, r32 and r38 |
| clock transition | 150 ps at tt | 227.1 ps at 35 of 8,083 clock pins, `fifo.memory` (r38, miss) | sign-off `clocks`, runs m1, r32 and r38 |
| port register skew | 0.5 ns | met in r32, r37 and r38; 0.629 ns on clk_core at ss in m1 | sign-off `clocks`, runs m1 to r38 |
| global-route overflow | 0 | 132 after 15 iterations, carried to detailed routing (miss) | run r26 |
| detailed routing | no violation | 0 router violations; sign-off `routing` pass | runs r26, r27 |
| antennas | none | none after the ECO's repair rounds; one net in m1 | sign-off `antenna`, runs m1, r32, r37, r38 and m2 |
| LVS | clean | pass (SRAMs as black boxes) | sign-off `lvs`, runs r27, r37 and m2 |
| static IR drop | 3% per rail at 6 mW per SRAM | 0.04% VDD, 0.05% VSS (fed over the met5 pins) | sign-off `ir`, run r27 |
| starting utilization | 45% | 15.2% (miss) | floorplan check, runs r23 and r27 |
| aspect ratio | about 2 | 1.95 (3,419.3 × 1,749.6 µm) | `doc/specification.rst` |
| core clock skew | 0.6 ns | 0.558 ns at ss, 0.293 ns at ff (r38); 0.486 and 0.263 ns (r37); 0.736 ns at ss after one ECO round (r32), 1.376 ns before it (m1) | `make clock-checks`, runs m1, r32, r37 and r38 |
| clock trunks on met3 and met4 at double width | every trunk segment | 2,404 segments on met1 or met2 beyond pin access (r38, miss); every trunk has the rule | `make clock-checks`, run r38 |
| scan chains | eight, each in one domain | eight; a pattern flushes through every chain of the final netlist | `make scan-shift`, runs m1, r32, r37 and r38 |
| reset crossing into `hclk` | none unsynchronized | pass; the earlier top fails | `make reset-crossing` in CI |
| zoom lane sums | 44 bits | pass above 2^39; a 40-bit copy fails | `make zoom-lane` in CI |

The bench and coverage figures come from the CI run of commit 153ac62 and
the mutant figures from CI on commits 8c9f4ad and d1233d8; the flow figures
come from the runs named, each recorded in `runs/` with its commit. Runs r21
to r37 and m1 use the RTL of commit 463246e. The sign-off figures marked m1
come from the `signoff run` that `make signoff` made on a fresh clone of
commit 3453a7f (verdict FAIL: mutants, antenna and record fail, and slack,
clocks, electrical and goals are open). It measured 161.9 mW on the
workload, 0.052% IR drop and 8.46 ns of core clock latency at ss. Figures
marked r27 come from `signoff run --record` on run r27 (`runs/signoff.csv`).
Figures marked r32, r37 and r38 come from `signoff run --only` with slack,
clocks, electrical, antenna, routing, LVS (not finished on r38), parasitics
and goals on those runs (no sign-off); DRC ran alone on r37 and passed, and
power, IR drop and the rest did not run on them. r37 is r32 through the ECO
of commit ef39d4f on sign-off's extraction of r32, and r38 is r37 through
the ECO of commit 803f1d7 on sign-off's extraction of r37. m2 is `make
signoff` on a fresh clone of commit 639bba6, finished from the same folder
on the scripts of commit ef39d4f after its first ECO round stopped
(`runs/r34_second_eco_round.rst`); its `signoff run` had not finished DRC
when this was written.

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
| `make signoff` | the whole flow from a clean run folder (`build/flow/routed`), a first ECO round on it (`build/flow/repaired`), sign-off's extraction of that round, a second ECO round on that extraction (`build/flow/main`), the hand-off views, `signoff run` in both modes at every corner, then the project's own checks |
| `make cells` | the cell count at each lane count |
| `make reset-crossing`, `make reset-crossing-bad` | the check that the core-in-reset status reaches the bus logic only through two `hclk` stages, and a top without them, which must fail |
| `make zoom-lane`, `make zoom-lane-bad` | the zoom lane's 44-bit sums above 2^39 at unit level, and a 40-bit copy, which must fail |
| `make views` | the hand-off views of the routed block: GDS, abstract LEF, Liberty for each corner (one session a corner), netlist, SPEF and SDC, in `build/views` |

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
views`, run r27), the first full sign-off run (`runs/r26_first_full_pass.rst`)
`make signoff` from a clean checkout (run m1,
`runs/m1_r30_clean_rebuild_and_balance.rst`) and the core clock skew after
the second and third ECO rounds (runs r37 and r38).

Open, each with its figure above or in `signoff/pending`:

- The ECO stage (`make eco`) repairs the routed database. After three
  rounds (run r38, `runs/r34_second_eco_round.rst`) setup misses by 0.019 ns
  on the `scan_in[5]` budget, 97 pins are over the transition limit (a scan
  path net of 482 fF behind a hold buffer, and core clock tree nets, which
  the ECO leaves to the balance) and 35 `fifo.memory` clock pins over the
  clock transition limit.
- `make signoff` with both ECO rounds ran as run m2: the flow from a fresh
  clone of commit 639bba6 in 133 min, then the ECO rounds, views and
  sign-off from the same folder on the scripts of commit ef39d4f, after the
  first ECO round stopped on a script error (fixed in c4c03dd). Its sign-off
  fails `structure` (one undriven buffer input) and misses setup by 0.484 ns
  on 35 endpoints, both from a setup repair that stopped inside the ECO;
  hold is met, and bench, coverage, mutants, gate-level simulation,
  equivalence, crossings, grid, power, IR drop, routing, antenna and LVS
  pass.
- A setup repair inside the ECO can stop on GRT-0703 (runs r35 and m2). The
  ECO keeps its edits and goes on, and fails since commit 6dc47da if they
  left a cell input undriven; the setup left is then not repaired.
- Clock-trunk segments run on met1 or met2 more than 2 um from a pin (2,404
  in r38, 1,409 in m1): the detailed router leaves the clock nets' met3 and
  met4 guides near pins.
- Global routing leaves 132 of overflow, carried to detailed routing, which
  ends clean: at the macros' top pins and in the 60 um north channel.
- The locked aspect-ratio goal names figures that sign-off does not measure
  (listed in `signoff/pending`; the die is 1.95).
- The cell count is 68,206 against about 38,000. The full-precision complex
  multipliers, the peak search's power units and the mapping's fast adders
  are larger than planned.
- Starting utilization is 15.2% against 45%. The macros take half of the core,
  and the columns and channels are sized by the placer's convergence and by
  routing (runs r7 to r9, r19 to r23).
- The global placer, started from the column seeds, diverged once with
  taller channels (run r23, first try); nothing yet checks a placement for
  divergence.
- The clock balance adds about 850 delay cells in the flow and about 150 to
  230 more in each ECO round, and the core clock's insertion delay is about
  8.5 ns at the slow corner after the flow, 10.4 ns after two ECO rounds
  (r37, r38) and 11.0 to 11.4 ns in m2's second round, against a 12.52 ns
  period.
- The mutant bar holds only when sign-off proves mutant 1 (the lost reset of
  `zoom.last_pipe`) equivalent within its time limit. The CI runs of commits
  8c9f4ad and d1233d8 proved it and caught 26 of 30. Run m1 and two local CI
  runs, each beside a flow on the same machine, left it undecided and caught
  25. The other four survivors cannot be seen at the block's outputs under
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
