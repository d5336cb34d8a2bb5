# Venosa-NTA

Venosa-NTA is the ATSC 3.0 bootstrap network timing analyzer of a broadcast
site-monitor SoC. It captures the first 2,048-sample bootstrap symbol, stamps
it against GPS time, correlates it with a stored reference in the frequency
domain and reports when each of up to eight transmitters of a
single-frequency network arrives, to 1/64 sample. It is one flat sky130hd
block, `venosa_nta`, with nine 512x32 SRAM macros, a 79.872 MHz core clock
under a long-life grade, two more asynchronous clocks, a 140-bit pass-through
and an AHB-Lite slave.

![The block after detailed routing and three ECO rounds, run m11 (commit c863034): macros with their names, cells coloured by unit (engine red, peak search orange, zoom blue, cross-spectrum green, sequencer purple, pass-through magenta, front end brown, FIFO olive, clock tree black, repair buffers grey), channels yellow](runs/m11_design.png)

The block is not signed off. Its outline is 3,014.3 × 1,572.3 µm (aspect
ratio 1.92) at 24.4% starting utilization: the 25% outline with the engine
column 32 µm wider, which global routing clears without overflow (run a3,
`runs/a3_zero_overflow.rst`). The locked limits ask for 3,810,000 µm² at
45%: three arrangements at that outline (runs f1, f2 and f3, with f1o as a
diagnosis) failed placement or overflowed global routing by 109,214 to
117,190, because the netlist's routing demand stays while the capacity
outside the nine macros shrinks with the outline; sized up, the grid
overflowed by 26,926 at 30.6%, 349 and 1,436 at 25.0% and 173 at 20.1%
(runs u30, u25, w3, u20; `runs/u25_smallest_outline.rst`). The die area and
the utilization are listed as open in `signoff/pending` with that cause, and
the derivation is in `doc/specification.rst`.

The latest sign-off ran on run m7, `make signoff` of commit d039235 on the
25% outline before the engine column was widened (2,982.3 × 1,573.67 µm),
after its first ECO round: its second round stopped on an assertion in the
detailed router, and the steps after the rounds were run again on the first
round (`runs/m7_eco_rounds.rst`). `signoff run` in both modes at every
corner gave SIGNOFF FAIL with 22 checks passed, LVS, antenna, IR drop,
power, equivalence, gate-level simulation, crossings, bench, coverage and
mutants among them. Routing and DRC failed on one met3 spacing error
between `clk_demod` and `smp_q[15]`. Open are setup (-0.436 ns at ss on two
endpoints, with 1.02 ns of clock skew inside the engine's datapath tree
against the worst), 362 transition pins at ss, two capacitance pins, an
unbuffered `scan_out[6]`, the `clk_demod` port register skew (0.623 ns) and
eight clock pins at 210 ps at tt. Hold was met at every corner (+0.118 ns at
ff). The record check failed because this continued run wrote no record, so
`runs/signoff.csv` keeps the figures of m3.

The flow has since taken a fix for each cause that m7 showed, and none of
them has been through `make signoff` yet: the clock pins stand with 3 µm
free on both sides; the macro rows' pin edges lie just below a
global-routing cell boundary; the engine column is 32 µm wider (no
overflow, and detailed routing ended without a violation, a3); the clock trunks keep double width at the layers' own
spacing (823 trunk segments off met3 and met4 against 1,073 on the same
global routes, run t1, `runs/t1_trunk_spacing.rst`); every `scan_out` port
has a buffer of its own; and an ECO round that fails counts as gaining
nothing, so that the best round goes on. The flow of commit 8dd4831 also
returned the strips' units after global placement, to bring the
pass-through's second stage back to the east strip; its `make signoff` (run
m8, commit e5eac93) overflowed the first global route by 7,118, and commit
7a34b08 took that step out again (`runs/m8_strip_return.rst`). Instead,
each output port's buffer that the placer left more than 200 µm from its pin
is moved to it, so that the resizer buffers the wire from the second stage
(99 `pt_out` buffers, 1,006 µm on average; worst `pt_out` transition at
global routing 0.751 to 0.550 ns), and the `clk_demod` tree is balanced like
the core clock's (its registers' arrivals at ss by placement estimate
2.998 to 4.011 ns in a3, 3.753 to 3.992 ns in a11), both at global routing
without overflow (run a11, `runs/a8_port_buffers_clock.rst`). Splitting the
clock tree nets with 25 to 39 leaf buffers took the clock pins over 0.5 ns
from 360 to 78 at global routing, but overflowed it by 126 to 231 (runs a8
to a10), so the flow does not split them and those nets stay open, as do the
antenna diodes on the clock trunks, the skew inside the engine's datapath
tree and the trunks' pin escapes.

Run m11, `make signoff` of commit c863034 (this flow), routed without
global-route overflow and without a detailed-routing violation, and met
setup and hold at every corner after its third ECO round (+0.077 ns at ss,
+0.111 ns at ff). Its sign-off gave SIGNOFF FAIL with 24 checks passed:
slack and clocks failed only because their rows in `signoff/pending` no
longer matched a miss (the `clk_demod` port register skew was 0.257 ns and
the clock pin transition 146.91 ps at tt), and those rows are gone; open
are 102 transition pins at ss (68 leaf clock buffer inputs on two H-tree
nets, 30 signal pins, 4 diodes) and the die area. The table below still
gives m7's figures where m11 has not replaced them in it
(`runs/m11_make_signoff.rst`).

The first floorplan (3,419.3 × 1,749.6 µm at 15.2%) went through a full
sign-off in `make signoff` of commit a080749 (run m3, `runs/m3_make_signoff.rst`),
which passed 23 checks and missed setup on the `scan_in[5]` port budget,
hold at three corners, 126 transition pins, one SRAM output's capacitance,
35 `fifo.memory` clock pins at tt, the core clock skew (0.661 ns at ss) and
1,941 clock-trunk segments.

Since m3, the scan chains run from the flop nearest each `scan_in` pin to the
flop nearest its `scan_out` pin (the `scan_in[5]` miss came from a chain head
4.6 mm from its pin), `make signoff` repeats ECO rounds on sign-off's own
extraction until setup and hold are met at ss, tt and ff or a round gains
nothing (at most three, each recorded), the clock gates hang from the upper
root tree, the flip-flops that SRAM outputs drive move to their pins after
global placement, and the flow stops when the global placer diverges (it did
so once, run w1, on a real divergence).

RTL freeze: the RTL is frozen at commit 463246e. The outline change called
for no RTL change; a later RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| forward transform and cross-spectrum | 13,000 cycles | 7,785 | bench `test=workload` |
| longest arrival at one lane | 13,000 + 24,000 / lanes = 37,000 cycles | 34,781 | bench `test=workload` |
| zoom lanes | 1 to 4 | 1 | `runs/zoom_lanes.rst` |
| size | about 38,000 cells | 68,197 cells (miss) | sign-off `size`, runs m3 and m7 (68,206 at synthesis, run r21) |
| bench runs | BENCH PASS, under 40 s | 10 of 10 pass, 40 s in all within sign-off (m3); 34.4 s in CI at 463246e | sign-off `bench`, run m3 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 (m7 and m3, and CI on 8c9f4ad, d1233d8 and 79a150b, where sign-off proved mutant 1 equivalent); 25 of 30 when it leaves that proof undecided (see Status) | sign-off `mutants`, runs m7 and m3 |
| coverage | 90% of lines and branches | pass | sign-off `coverage`, run m3 and CI |
| core clock setup, ss with derates | WNS at least 0 | −0.436 ns at ss on 2 endpoints, a multiplier carry chain in `engine/butterfly0` with 1.02 ns of clock skew against it (miss); −0.167 ns in m3 | sign-off `slack`, run m7 after ECO round 1 |
| hold, every corner | WNS at least 0 | met: +0.327 ns at ss, +0.175 ns at tt, +0.118 ns at ff | sign-off `slack`, run m7 after ECO round 1 (`eco_check.tcl` for ss and tt) |
| transition and capacitance | Liberty's and the grade's limits | 362 pins over 0.75 ns at ss, 31 at tt, 18 at ff: 43 `pt_out` ports, one detoured net with 14 antenna diodes (7.39 ns), three clock tree nets and a clock hoist net with 15 diodes; two capacitance pins (917 fF on the detoured net's driver, 146.8 fF against 138.3); `scan_out[6]` without a port buffer (miss) | sign-off `electrical`, run m7 after ECO round 1 |
| clock transition | 150 ps at tt | 210.16 ps at 8 of 8,083 clock pins, `engine/peak_search` (miss); 282.65 ps at 35 `fifo.memory` pins in m3 | sign-off `clocks`, run m7 after ECO round 1 |
| port register skew | 0.5 ns | 0.623 ns on `clk_demod`, 75 of 314 port registers over, the pass-through's second stage away from its strip (miss); 0.271 ns in m3 | sign-off `clocks`, run m7 after ECO round 1 |
| global-route overflow | 0 | 0 at the present outline (a3); 285 in m7 on the 25% outline, 136 on the first floorplan (m3) | flow log, runs a3, m7 and m3 |
| detailed routing | no violation | 1 met3 spacing error, `clk_demod` against `smp_q[15]` (miss); none at the present outline, with the clock pins apart, after the antenna rounds too (a3) | sign-off `routing` and `drc`, run m7 after ECO round 1; router log, run a3 |
| antennas | none | none | sign-off `antenna`, runs m7 and m3 |
| LVS | clean | pass (SRAMs as black boxes) | sign-off `lvs`, runs m7 and m3 |
| static IR drop | 3% per rail at 6 mW per SRAM | 0.05% VDD, 0.05% VSS (fed over the met5 pins) | sign-off `ir`, run m7 after ECO round 1 |
| starting utilization | 45% | 24.4% (miss): at 45% global routing overflowed by 109,214 to 117,190 or placement failed (runs f1 to f3, f1o) | floorplan check; `runs/u25_smallest_outline.rst`, `runs/a3_zero_overflow.rst` |
| aspect ratio, die width over height | 1.8 to 2.2 | 1.92 (3,014.3 × 1,572.3 µm) | `tclsh flow/venosa_nta/outline.tcl die` at this commit; 1.90 in m7 |
| die area | at most 3,810,000 µm² | 4,739,384 µm² (miss); 4,693,158 µm² in m7 | the same; sign-off `goals`, run m7 |
| core clock skew | 0.6 ns | 0.526 ns at ss, 0.245 ns at ff (met); 1.161 ns at ss before the ECO's balance, 0.661 ns at ss in m3 | `make clock-checks`, run m7 after ECO round 1 |
| clock trunks on met3 and met4 at double width | every trunk segment | 1,482 of 11,038 segments off met3 and met4 beyond pin access, after the ECO routed every trunk again (miss); 1,073 before the ECO; 810 of 5,185 at the present outline before any ECO (a3) and 823 on m7's global routes (t1), with the layers' own spacing; every trunk has the rule | `make clock-checks`, run m7; trunk report, runs a3 and t1 |
| scan chains | eight, each in one domain | eight; a pattern flushes through every chain of the final netlist | `make scan-shift`, run m3 |
| reset crossing into `hclk` | none unsynchronized | pass; the earlier top fails | `make reset-crossing` in CI |
| zoom lane sums | 44 bits | pass above 2^39; a 40-bit copy fails | `make zoom-lane` in CI |

The figures marked m7 come from run m7: `make signoff` on a fresh clone of
commit d039235, whose ECO rounds and later steps were run again from its
routed database with the scripts of commit 79a150b, which changed nothing
in the flow or the ECO (`runs/m7_eco_rounds.rst`); its `signoff run` wrote no
record. The outline rows come from this commit, and a3 and t1 are runs of
its flow at global and detailed routing (`runs/a3_zero_overflow.rst`,
`runs/t1_trunk_spacing.rst`). The figures marked m3 come from `make signoff`
on a fresh clone of commit a080749 (`runs/m3_make_signoff.rst`), which is
what `runs/signoff.csv` holds. Runs r21 to r38 and m1 to m7 use the RTL of
commit 463246e.

## Using the repository

You need Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, Python 3 with numpy, the sky130A kit (`$PDK_ROOT`) and the
`signoff` command, which is the project's sign-off tool.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, four-state reset check, reset-crossing and zoom-lane checks with their bad inputs, the placement divergence check's bad input, sign-off `lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make bench` | the bench alone through `signoff` |
| `make model`, `make cases` | the reference model's checks, and the case files regenerated |
| `make synth`, `make place`, `make groute` | the physical flow, one folder per `RUN` under `build/flow` |
| `make grt`, `make grt-report` | the flow through global routing with the clock tree in, and its judgement: timing by clock with the routes' parasitics, the nets through each channel, and pictures of the cell density, routing demand and overflow |
| `make design-picture PICTURE_ODB=...` | the picture of a database: macros with their names, cells coloured by unit, channels |
| `make finish` | the flow to GDS: clock tree, routing, fill and the final report |
| `make clock-checks` | the clock-trunk report (layer and width of every trunk segment) and the core clock skew at each corner, on the routed database |
| `make eco RUN=new ECO_FROM=old` | the scripted ECO stage on a copy of a routed run: with the run's extracted parasitics (or sign-off's own, at each corner, from `ECO_PARASITICS`), `flow/venosa_nta/eco.tcl` resizes slow clock gates, buffers slow clock nets among their sinks, repeats `test_mode`, buffers SRAM outputs over their capacitance limit, repairs transition and capacitance, balances the core clock again where its spread exceeds 0.5 ns, and repairs setup and hold; nets that an edit touched take the placement estimate, the others keep the extraction; it then routes the changed nets, repairs antennas and refills, and the flow's final report and GDS follow |
| `make clock-checks-bad` | the same checks on two bad copies of the routed database (a trunk net without its rule, a register behind four delay cells), which must fail |
| `make scan-shift`, `make scan-shift-bad` | the scan shift through every chain of a netlist, and its bad inputs |
| `make signoff` | the whole flow from a clean run folder (`build/flow/routed`), then ECO rounds (`flow/venosa_nta/eco_rounds.sh`): each round runs sign-off's extraction of the run before it, times it at ss, tt and ff on that extraction (`flow/venosa_nta/eco_check.tcl`) and runs the ECO on it, until setup and hold are met, a round shrinks neither miss or fails, or `ECO_ROUNDS` (3) rounds have run; the best round becomes `build/flow/main` and each round is a line of `build/eco_rounds.txt`; then the hand-off views (log in `build/signoff/views.log`) beside `signoff run -j 8 --record` in both modes at every corner (it rewrites `runs/signoff.csv`), the views' comparison with the block and its bad input, and the project's own checks |
| `make placement-check-bad` | the global placement divergence check (`flow/venosa_nta/placement_check.tcl`, which stops the flow) on the placer's lines of a diverged run, which it must fail; in CI |
| `make cells` | the cell count at each lane count |
| `make reset-crossing`, `make reset-crossing-bad` | the check that the core-in-reset status reaches the bus logic only through two `hclk` stages, and a top without them, which must fail |
| `make zoom-lane`, `make zoom-lane-bad` | the zoom lane's 44-bit sums above 2^39 at unit level, and a 40-bit copy, which must fail |
| `make views` | the hand-off views of `RUN` in `VIEW_DIR` (`build/views`), on sign-off's extraction of that run at each corner, which must exist. Liberty at ss, tt and ff, one session a corner and the three side by side, with the grade's derates, supply pins, transition limits and a header of insertion delays, clock-to-output ranges and the estimates that rest on the SRAM's typical view. The abstract LEF, obstructed on li1 and met1 to met4 with the met5 straps as `VDD` and `VSS` pins, the GDS with metal fill on met1 to met4, the netlists, the SPEF of each corner, the SDC of each mode, the grade, the clock-trunk report with its verdict, checks and a `MANIFEST` |
| `make model-compare` | each Liberty view of `VIEW_DIR` against the routed block of `RUN` at ss, tt and ff, on sign-off's extraction in `COMPARE_SIGNOFF` (`build/signoff/$(RUN)`) if it was made from the same database. It compares the setup and hold of sample inputs, the clock-to-output of sample outputs, the insertion delays and the area, splits each difference into derates, extraction, the single output table and the model's own error, writes `model_compare.csv` and `.rst` beside the views and fails when the model's own error exceeds the larger of 20 ps and 2% |
| `make model-compare-bad` | the same comparison at tt on a copy of the typical view with one setup arc shifted and one hold arc removed, which must fail on both |

The specification, with the floorplan, is in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`, the design review in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.
Run records are in `runs/`, and every open item is in `signoff/pending`.

## Status

Closed: the specification and floorplan, the bit-exact model and its cases,
the full RTL (frozen at 463246e), the bench with ten runs, mutants and
coverage in CI, the four-state reset check, the reset-crossing and zoom-lane
checks, the constraints by mode, the grade script, scan insertion with eight
chains stitched from the flop nearest each scan pin, the flow to GDS, the
hand-off views (`make views`), `make signoff` in one command from a clean
checkout to GDS and a complete sign-off report in both modes (run m3 on the
first floorplan), with ECO rounds on sign-off's own extraction, and the
floorplan study at the locked outline with its design review
(`doc/design_review.rst`, rows F1 to F16).

Open, each with its figure above or in `signoff/pending`:

- The outline: 4,739,384 µm² and 24.4% against 3,810,000 µm² and 45%. Three
  arrangements at the locked outline failed placement or overflowed global
  routing by about 110,000, and the outline search found 25% the smallest
  that global routing nearly clears (runs f1 to f3, f1o, g1, u30, u25, u20);
  with the engine column 32 µm wider it clears without overflow (a3).
  Turning the residual memories by 90 degrees did not help and left about
  140 detailed-routing errors a macro in a probe (`runs/f2_rotated_residuals.rst`).
- Sign-off of run m7 after one ECO round (see above and the table): setup,
  transition, capacitance, one port buffer, the `clk_demod` port register
  skew, clock transition at tt, one spacing error, and the die area. The
  fixes of the flow since m7 wait for the next `make signoff`. The clock
  tree nets with 25 to 39 leaf buffers, the antenna diodes on clock trunks,
  the skew inside the engine's datapath tree and the trunks' pin escapes
  have no fix yet; most failing trunk segments lie within 8 µm of a pin of
  their net, where the router drops from the trunk layers to a buffer pin,
  and whether a pin fails does not depend on how many other trunk pins stand
  near it (run t1).
- The ECO's second round stopped on an assertion in the detailed router in
  m7 (`GuideProcessor::genGuides`); the cause is not known, and the rounds
  now go on with the best round before it.
- Release 1.0 is not marked: it needs `make signoff` of the release commit
  with the hand-off views built from its database. The views and their
  comparison with the block ran on run m7's first ECO round, of the outline
  before the engine column was widened, and `doc/integration.rst` gives and
  names those figures.
- The cell count is 68,197 against about 38,000. The full-precision complex
  multipliers, the peak search's power units and the mapping's fast adders
  are larger than planned.
- The mutant bar holds only when sign-off proves mutant 1 (the lost reset of
  `zoom.last_pipe`) equivalent within its time limit, and no test can catch
  it: the zoom and the sequencer share one reset, the zoom stays idle for at
  least ten core cycles after any reset ends while every cycle shifts a zero
  into `last_pipe`, and `last_pipe` is read only in the streaming state, so
  its six stale bits are gone before the first read under every reset that
  the specification allows. A scratch bench that kept the stale bits and
  compared them at every read found no difference in ten runs. The CI runs
  of commits 8c9f4ad and d1233d8 and run m3 proved it and caught 26 of 30;
  run m1 and two local CI runs, each beside a flow on the same machine,
  left it undecided and caught 25. The other four survivors cannot be seen
  at the block's outputs under the specification's conditions, so no test
  within them can catch them. Mutant 2 changes the phasor's rounding only on
  an exact half, which no pair of table entries gives (every one of the
  32 × 32 pairs was checked, and the 4,096 rounded phases were simulated
  against a mutated copy, in a study that is not part of the repository).
  Mutant 7 removes a saturation that the first butterfly never reaches
  after the block-floating-point shift. Mutant 23 matters only with 7 to 9
  words in the FIFO, which never fills. Mutant 29 adds reads past the last
  group whose data nothing uses. The control survivors 97 and 109 are of the
  same kind (a read pointer that is drained either way, idle reads of address
  0).
