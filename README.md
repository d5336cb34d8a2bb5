# Venosa-NTA

Venosa-NTA is the ATSC 3.0 bootstrap network timing analyzer of a broadcast
site-monitor SoC. It captures the first 2,048-sample bootstrap symbol, stamps
it against GPS time, correlates it with a stored reference in the frequency
domain and reports when each of up to eight transmitters of a
single-frequency network arrives, in steps of 1/64 sample. It is one flat
sky130hd block, `venosa_nta`, with nine 512x32 SRAM macros, a 79.872 MHz core clock
under a long-life grade, two more asynchronous clocks, a 140-bit pass-through
and an AHB-Lite slave.

![The block after detailed routing and five ECO rounds, run v6 (commit d682f45): macros with their names, cells coloured by unit (engine red, peak search orange, zoom blue, cross-spectrum green, sequencer purple, pass-through magenta, front end brown, FIFO olive, clock tree black, repair buffers grey), channels yellow](runs/v6_design.png)

## Status

The block is not signed off. The present RTL (commit c0f559d) mends a hang
of release 1.0: a `rst_demod_n` pulse near an ARM could leave `BUSY` set for
good, with no `LOST` and no interrupt. The front end's reset now reaches the
capture in `clk_core` through a front-end-in-reset status, and a capture that
is armed while the front end is in reset, or in progress when it falls, ends
with `LOST` (specification, Capture). The testbench's `reset_arm` test sweeps
the reset across the ARM handshake and fails on the earlier RTL.

The figures below come from run v6 (`runs/v6_make_signoff.rst`) unless
another run is named: `make signoff` on a fresh clone of commit d682f45,
which kept the routed run of `make signoff` of 7e720ac (the same inputs). Its
first global route left two routing cells one track over at the south-west
corner of `ref_mem0`, and detailed routing ended without a violation. The
first two ECO rounds route the changed nets and every trunk with the signal
nets beside it; the third to fifth route every signal net afresh from its
global route, so that the trunks are routed as in the flow. Each round lays
the clock balance's delay chains end to end beside what they drive. Setup at
ss went from −0.528 ns on the routed run to −0.038 ns on two endpoints after
the fifth round, the Makefile's last, with hold met at every corner and no
clock pin over 150 ps at tt. On the fifth round's database (eco5) `signoff
run` passed 25 checks, failed slack on the setup miss (listed since) and
electrical on two rows for tt that nothing failed under (removed since), and
left transition at ss (44 pins) and the die area open. LVS, DRC,
antennas, routing, IR drop, power, clocks, equivalence, gate-level
simulation, crossings, bench, coverage and mutants passed, and so did the
hand-off views' comparison with the block, the scan shift, the core clock
skew and the four-state reset check. The clock-trunk report (838 of 6,232
segments off met3 and met4) and the floorplan check's utilization fail and
are listed. Beside release 1.0's run v1, v6 has fewer trunk segments off
met3 and met4 (838 against 980) and fewer transition pins (44 at ss and none
at tt, against 89 and 2), misses setup by more (−0.038 ns on two endpoints
against −0.010 ns on one), and has two routing cells over at the first
global route where v1 had none.

Release 1.0 is the commit tagged `v1.0`, with the earlier RTL, and run v1
(`runs/v1_release.rst`) is its layout: SIGNOFF FAIL with 25 checks passed,
setup 0.010 ns short at ss on one endpoint, 89 transition pins at ss and 2
at tt, and the die area listed.

Open, each with its cause in `signoff/pending` where sign-off or one of the
project's checks measures it:

- Setup at ss: −0.038 ns on 2 of 18,122 endpoints (worst
  `xspec/power_doubled[3]` to `xspec/difference_real[21]`), against
  −0.010 ns on one in run v1. The rounds routed afresh went −0.097, −0.059
  and −0.038 ns, and the fifth is the Makefile's last; run v5, whose rounds
  left the delay chains where the balance put them, met setup (+0.056 ns)
  after four.
- The clock-trunk report: 838 of 6,232 trunk segments leave met3 and met4
  beyond pin access (980 in run v1, 1,044 in run v5). The balance's delay
  chains carry 43; most of the rest lie within 3 µm beyond a buffer pin's
  access, where the router climbs to the trunk layers. Routing afresh varies
  the figure by about 10% (954 after the third round, 894 after the fourth).
- Transition: 44 pins at ss (worst the scan data input of
  `fft_bank0.p0_write_data_q[4]`, 1.107 ns), none at tt, against 89 and 2 in
  run v1.
- Global-route overflow: two routing cells one track over at the first
  global route (none in probe g1 on the same placement; the tree step is not
  repeatable, runs d1 and d2). Detailed routing cleared them.
- The outline: 4,739,384 µm² at 24.4% starting utilization against
  3,810,000 µm² at 45%. Three arrangements at the locked outline failed
  placement or overflowed global routing by about 110,000, and 24.4% is the
  smallest outline that global routing clears (runs f1 to f3, f1o, u30, u25,
  u20, a3; derivation in `doc/specification.rst`).
- The cell count is 68,178 at synthesis against about 38,000 (full-precision
  complex multipliers, the peak search's power units and fast adders).

Since release 1.0 the project's own checks fail on every item but a listed
one: the floorplan check, the trunk report and the skew check give each
failing item its own key, a failing check passes on only while
`signoff/pending` lists every key it failed on, and a skew over 0.6 ns fails
whatever is listed. The timing-model comparison fails unless each view
matches the block as signed off, and the pending rows of sign-off name the
items that missed in v6. The flow orders the clock sinks by name, keeps the
AHB-Lite pins 14 µm inside their column and routes met4 globally without a
reserve. Each ECO round gives a second driver to a tree net whose buffer
loads see more than 0.7 ns, splits a core clock leaf whose registers see
more than 0.22 ns at ss behind a second driver among them, removes a clock
cell whose output net has lost its loads, keeps the platform's dont-use
cells out, lays the clock balance's delay chains beside their loads and pads
the tie cells before it legalizes.

RTL freeze: the RTL was frozen at commit 463246e and changed once since, at
commit c0f559d, for the hang that the `reset_arm` test shows. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| forward transform and cross-spectrum | 13,000 cycles | 7,785 | sign-off `bench` (`test=workload`), CI of fa03548; the same in run v6 |
| longest arrival at one lane | 13,000 + 24,000 / lanes = 37,000 cycles | 34,781 | sign-off `bench`, CI of fa03548; the same in run v6 |
| zoom lanes | 1 to 4 | 1 | `runs/zoom_lanes.rst`; sign-off `goals`, run v6 |
| size | about 38,000 cells | 68,178 cells at synthesis (miss); sign-off's own limit (65,223 logic cells against 114,000) passes | sign-off `size`, run v6 |
| bench runs | BENCH PASS, under 40 s | 11 of 11 pass; 28.3 s of RTL simulation, of which `abort` 5.2 s and `ahb` 2.7 s | sign-off `bench`, CI of fa03548 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%, mutants 1 and 8 proved equivalent) and 18 of 20 (90%, mutant 107 proved equivalent) | sign-off `mutants`, CI of fa03548 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | sign-off `coverage`, CI of fa03548 |
| core clock setup, ss with derates | WNS at least 0 | −0.038 ns on 2 of 18,122 endpoints (miss), worst `xspec/power_doubled[3]` to `xspec/difference_real[21]`; −0.528 ns before the ECO rounds; −0.010 ns on one endpoint in run v1, +0.056 ns in run v5 | sign-off `slack`, run v6, ECO round 5 |
| hold, every corner | WNS at least 0 | +0.228 ns at ss, +0.143 ns at tt, +0.117 ns at ff | sign-off `slack`, run v6, ECO round 5 |
| transition and capacitance | Liberty's and the grade's limits | 44 pins over 0.75 ns at ss (miss), none at tt or ff (worst the scan data input of `fft_bank0.p0_write_data_q[4]`, 1.107 ns at ss; run v1 had 89 at ss and 2 at tt); no capacitance pin; every port buffered; 1,269 pins at ss before the ECO rounds | sign-off `electrical`, run v6, ECO round 5 |
| clock transition | 150 ps at tt | 134.02 ps at `sequencer/result[6].amplitude[19]`, 0 of 8,087 clock pins over; 191.58 ps and 325 pins before the ECO rounds | sign-off `clocks`, run v6, ECO round 5 |
| port register skew | 0.5 ns | 0.106 ns on `clk_demod` (314 port registers), 0.137 ns on `clk_core`, 0.144 ns on `hclk` (limit 0.6 ns), at ss | sign-off `clocks`, run v6, ECO round 5 |
| global-route overflow | 0 | 2 routing cells one track over at the first global route (miss), none after detailed routing; 0 in probe g1 on the same placement | flow log, run v6 (routed run of `make signoff` of 7e720ac) |
| detailed routing | no violation | none (46,880 after the first iteration, 0 after the thirteenth and after the antenna rounds and each ECO round) | sign-off `routing` and `drc`, run v6, ECO round 5 |
| antennas | none | none | sign-off `antenna`, run v6, ECO round 5 |
| LVS | clean | pass (SRAMs as black boxes) | sign-off `lvs`, run v6, ECO round 5 |
| static IR drop | 3% per rail at 6 mW per SRAM | 0.052% VDD, 0.050% VSS (fed over the met5 pins) | sign-off `ir`, run v6, ECO round 5 |
| power | no limit | 157.31 mW at the workload's activity (SRAMs 93.85 mW, clock network 22.12 mW) | sign-off `power`, run v6, ECO round 5 |
| starting utilization | 45% | 24.4% (miss): at 45% global routing overflowed by 109,214 to 117,190 or placement failed | floorplan check, run v6; runs f1 to f3, f1o (`runs/u25_smallest_outline.rst`) |
| aspect ratio, die width over height | 1.8 to 2.2 | 1.92 (3,014.3 × 1,572.3 µm) | sign-off `goals`, run v6, ECO round 5 |
| die area | at most 3,810,000 µm² | 4,739,384 µm² (miss) | sign-off `goals`, run v6, ECO round 5 |
| core clock skew | 0.6 ns | 0.349 ns at ss, 0.198 ns at ff | `make clock-checks`, run v6, ECO round 5 |
| clock trunks on met3 and met4 at double width | every trunk segment | 838 of 6,232 segments off met3 and met4 beyond pin access (miss; 980 in run v1, 1,044 in run v5); 1,306 after the second ECO round, before the rounds routed afresh; every trunk net has the rule | `make clock-checks`, run v6, ECO round 5 |
| scan chains | eight, each in one domain | eight; a pattern flushes through every chain of the final netlist | `make scan-shift`, run v6, ECO round 5 |
| hand-off views against the block | the model's error within 20 ps or 2% | pass: 180 figures, 30 beyond the tolerance explained by the single output table, none by the model itself; an underated view fails | `make model-compare` and `model-compare-bad`, run v6, ECO round 5 |
| reset crossings into `hclk` and `clk_core` | none unsynchronized | pass; the bypassed top fails both | `make reset-crossing` in CI |
| zoom lane sums | 44 bits | pass above 2^39; a 40-bit copy fails | `make zoom-lane` in CI |

The mutant bar holds only when sign-off proves mutants 1 and 8 equivalent
within its time limit, as the CI runs of commits 0049f4e, 069eb20 and fa03548 and a local run of the
same RTL did. Mutant 8 (bit 27 of an AND in the peak search's
majority compressor held at 0) is new in the draw since the RTL mend. No test
can catch mutant 1 (the lost reset of `zoom.last_pipe`): the zoom and the
sequencer share one reset, the zoom stays idle for at least ten core cycles after any reset ends while every cycle shifts a zero
into `last_pipe`, and `last_pipe` is read only in the streaming state, so
its six stale bits are gone before the first read under every reset that
the specification allows. A scratch bench that kept the stale bits and
compared them at every read found no difference in ten runs. Runs v1, m11
and m3 and the CI runs of commits 8c9f4ad and d1233d8 proved it and caught 26
of 30; run m1 and two local CI runs, each beside a flow on the same machine,
left it undecided and caught 25. The other four survivors cannot be seen at
the block's outputs under the specification's conditions, so no test within
them can catch them. Mutant 2 changes the phasor's rounding only on an exact
half, which no pair of table entries gives (every one of the 32 × 32 pairs
was checked, and the 4,096 rounded phases were simulated against a mutated
copy, in a study that is not part of the repository). Mutant 7 removes a
saturation that the first butterfly never reaches after the
block-floating-point shift. Mutant 23 matters only with 7 to 9 words in the
FIFO, which never fills. Mutant 30 adds reads past the last group whose data
nothing uses. The control survivors 97 and 109 are of the same kind (a read
pointer that is drained either way, idle reads of address 0).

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
| `make clock-checks` | the clock-trunk report (layer and width of every trunk segment) and the core clock skew at each corner, on the routed database; each kind of trunk miss has its own key (`clock-trunks-unrouted`, `-rule`, `-layers`, `-width`) and passes on only while `signoff/pending` has a row for it, and a skew over 0.6 ns at either corner always fails |
| `make eco RUN=new ECO_FROM=old` | the scripted ECO stage on a copy of a routed run: with the run's extracted parasitics (or sign-off's own, at each corner, from `ECO_PARASITICS`), `flow/venosa_nta/eco.tcl` resizes slow clock gates, buffers slow clock nets among their sinks, gives a tree net with slow buffer loads a second driver beside the first, splits a core clock leaf with slow registers behind a second driver among them, repeats `test_mode`, buffers SRAM outputs over their capacitance limit, repairs transition and capacitance, balances the core clock again where its spread exceeds 0.5 ns (leaving out the registers of the leaves split in the round, which the next round balances routed), repairs setup and hold, and removes clock cells whose output net has lost its loads; nets that an edit touched take the placement estimate, the others keep the extraction. It then routes the changed nets and every trunk net afresh: the trunks go through the incremental global route at the default width and get their double-width rule back for detailed routing, and the signal nets with a wire on met3 or met4 beside them (in a routing cell of the trunk's global route, on the same layer) are routed again with them; after each detailed route, a net whose wire has a path of a single point is routed again, at most three times, or the ECO stops. It repairs antennas and refills, and the flow's final report and GDS follow |
| `make clock-checks-bad` | `make clock-checks` on two bad copies of the routed database (a trunk net without its rule, a register behind four delay cells), which must fail whatever trunk miss is listed |
| `make scan-shift`, `make scan-shift-bad` | the scan shift through every chain of a netlist, and its bad inputs |
| `make signoff` | the flow to GDS in `build/flow/routed`, kept from an earlier `make signoff` when `flow/venosa_nta/routed_inputs.sh` lists the same inputs as it did then (the committed files that the flow reads up to the filled database, the Makefile without its comments, the kit and flow files and the tools' versions; the list is `build/flow/routed/inputs.txt`), else routed afresh in a clean run folder; then ECO rounds (`flow/venosa_nta/eco_rounds.sh`): each round runs sign-off's extraction of the run before it, times it at ss, tt and ff on that extraction and measures the worst clock-pin transition at tt (`flow/venosa_nta/eco_check.tcl`), and runs the ECO on it, until setup and hold are met with no clock pin over 150 ps, a round shrinks none of the setup miss, the hold miss and those clock pins, a round fails, or `ECO_ROUNDS` (5) rounds have run; the round with the fewest such clock pins, and among those the least setup and hold miss, becomes `build/flow/main`, and each round is a line of `build/eco_rounds.txt`; then the hand-off views (log in `build/signoff/views.log`) beside `signoff run -j 8 --record` in both modes at every corner (it rewrites `runs/signoff.csv`), the views' comparison with the block and its bad input, and the project's own checks |
| `make placement-check-bad` | the global placement divergence check (`flow/venosa_nta/placement_check.tcl`, which stops the flow) on the placer's lines of a diverged run, which it must fail; in CI |
| `make cells` | the cell count at each lane count |
| `make reset-crossing`, `make reset-crossing-bad` | the check that the core-in-reset status reaches the bus logic only through two `hclk` stages and the front-end-in-reset status reaches the capture only through two `clk_core` stages, and a top without them, which must fail both |
| `make zoom-lane`, `make zoom-lane-bad` | the zoom lane's 44-bit sums above 2^39 at unit level, and a 40-bit copy, which must fail |
| `make views` | the hand-off views of `RUN` in `VIEW_DIR` (`build/views`), on sign-off's extraction of that run at each corner, which must exist. Liberty at ss, tt and ff, one session a corner and the three side by side, with the grade's derates, supply pins, transition limits and a header of insertion delays, clock-to-output ranges and the estimates that rest on the SRAM's typical view. The abstract LEF, obstructed on li1 and met1 to met4 with the met5 straps as `VDD` and `VSS` pins, the GDS with metal fill on met1 to met4, the netlists, the SPEF of each corner, the SDC of each mode, the grade, the clock-trunk report with its verdict, checks and a `MANIFEST` |
| `make model-compare` | each Liberty view of `VIEW_DIR` against the routed block of `RUN` at ss, tt and ff, on sign-off's extraction in `COMPARE_SIGNOFF` (`build/signoff/$(RUN)`), which must have been made from the same database. It compares the setup and hold of sample inputs, the clock-to-output of sample outputs, the insertion delays and the area with the block as signed off, writes `model_compare.csv` and `.rst` beside the views and fails on any difference over the larger of 20 ps and 2% other than the earliest output's single table, naming the condition (no derates, the flow's extraction) that the view matches instead |
| `make model-compare-bad` | the same comparison at tt on two copies of the typical view, one with a setup arc shifted and a hold arc removed and one without the grade's derates, each of which must fail with its own messages |
| `make floorplan-check`, `make floorplan-check-bad`, `make listed-miss-bad` | the floorplan and scan targets on a placed or routed database, each failing item under its own key (`floorplan-utilization`, `floorplan-pin-sides`, `floorplan-macro-orientation` and so on) that passes on only while `signoff/pending` has a row for it; the bad cases (wrong routing layers, a flipped macro, a pin on the wrong side, a chain across two domains), which must fail the check, and must fail `make floorplan-check` itself while utilization is listed |

The specification, with the floorplan, is in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`, the design review in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.
Run records are in `runs/`, and every open item is in `signoff/pending`.

## History

The first floorplan (3,419.3 × 1,749.6 µm at 15.2%) went through a full
sign-off in `make signoff` of commit a080749 (run m3,
`runs/m3_make_signoff.rst`), which passed 23 checks and missed setup on the
`scan_in[5]` port budget, hold at three corners, 126 transition pins, one
SRAM output's capacitance, 35 `fifo.memory` clock pins at tt, the core
clock skew (0.661 ns at ss) and 1,941 clock-trunk segments. Since then the
scan chains run from the flop nearest each `scan_in` pin to the flop nearest
its `scan_out` pin, `make signoff` repeats ECO rounds on sign-off's own
extraction until setup and hold are met or a round gains nothing (at most
three, each recorded), the clock gates hang from the upper root tree, the
flip-flops that SRAM outputs drive move to their pins after global
placement, and the flow stops when the global placer diverges (run w1).

The locked outline (3,810,000 µm² at 45%) was tried in three arrangements
(runs f1, f2 and f3, with f1o as a diagnosis), which failed placement or
overflowed global routing by 109,214 to 117,190, because the netlist's
routing demand stays while the capacity outside the nine macros shrinks
with the outline. Sized up, the grid overflowed by 26,926 at 30.6%, 349 and
1,436 at 25.0% and 173 at 20.1% (runs u30, u25, w3, u20;
`runs/u25_smallest_outline.rst`). The 25% outline with the engine column
32 µm wider clears global routing without overflow (run a3,
`runs/a3_zero_overflow.rst`) and is the present outline.

Run m7, `make signoff` of commit d039235 on the 25% outline, stopped in its
second ECO round on an assertion in the detailed router
(`GuideProcessor::genGuides`, cause unknown, not seen since) and was signed
off after its first round: setup −0.436 ns at ss, 362 transition pins at ss,
two capacitance pins, one met3 spacing error, the `clk_demod` port register
skew at 0.623 ns and eight clock pins at 210 ps at tt
(`runs/m7_eco_rounds.rst`). The fixes that followed are the clock pins with
3 µm free on both sides, the macro rows' pin edges below a global-routing
cell boundary, the wider engine column, the trunks' double width at the
layers' own spacing (run t1), a buffer for every `scan_out` port, a failed
ECO round counted as gaining nothing, each output port buffer that the
placer left more than 200 µm from its pin moved to it, and the `clk_demod`
tree balanced like the core clock's (runs a8 to a11,
`runs/a8_port_buffers_clock.rst`). Returning the strips' units after global
placement overflowed run m8's first global route by 7,118 and was taken out
again (`runs/m8_strip_return.rst`). Splitting the clock tree nets with many
leaf buffers took the clock pins over 0.5 ns from 360 to 78 at global
routing but overflowed it by 126 to 231 (runs a8 to a10, and 220 with only
six nets split in a13), so the flow does not split them. Run m11 was the
first `make signoff` with all of these fixes: it met setup and hold after
three ECO rounds and left 102 transition pins at ss
(`runs/m11_make_signoff.rst`). Run v1, the release run, is the second.

After the RTL mend, run v2 (`make signoff` of c0f559d,
`runs/v2_make_signoff.rst`) overflowed its first global route by 230 in 14
routing cells, and its first ECO round routed a core clock trunk net
3,975 µm long through the congested engine column (setup −1.696 ns at ss,
hold missed at every corner), so it was not signed off. The AHB-Lite pins
moved 14 µm inside their column and met4 lost its global-route reserve
(studies x1 to x3 and probe g1, `runs/x3_bus_pins_met4_reserve.rst`), and
run v3 followed.

Runs r21 to r38, m1 to m11, v1 and the probes up to g1b use the RTL of
commit 463246e, and runs v2 and v3 and the probes and studies from p2 on
that of c0f559d.
Every run has a row in `runs/runs.csv`.
