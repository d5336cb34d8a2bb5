# Venosa-NTA

Venosa-NTA is the ATSC 3.0 bootstrap network timing analyzer of a broadcast
site-monitor SoC. It captures the first 2,048-sample bootstrap symbol, stamps
it against GPS time, correlates it with a stored reference in the frequency
domain and reports when each of up to eight transmitters of a
single-frequency network arrives, to 1/64 sample. It is one flat sky130hd
block, `venosa_nta`, with nine 512x32 SRAM macros, a 79.872 MHz core clock
under a long-life grade, two more asynchronous clocks, a 140-bit pass-through
and an AHB-Lite slave.

![Routing demand at global route, run r16](runs/r16_demand.png)

The block is not signed off. The full RTL passes its bench and
coverage, and the design is placed on the designed floorplan, but global
routing still overflows over the centre macros. The routable floorplan, the
clock tree's skew, detailed routing and the sign-off run are the next work.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| forward transform and cross-spectrum | 13,000 cycles | 7,785 | bench `test=workload` |
| longest arrival at one lane | 13,000 + 24,000 / lanes = 37,000 cycles | 34,781 | bench `test=workload` |
| zoom lanes | 1 to 4 | 1 | `runs/zoom_lanes.rst` |
| size | about 38,000 cells | 68,011 cells at synthesis (miss) | flow synthesis, commit 4fa5b70 |
| bench runs | BENCH PASS, under 40 s | 10 of 10 pass, 30.1 s | sign-off `bench` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` in CI, commit 463246e |
| coverage | 90% of lines and branches | 99.8%, 99.7% | sign-off `coverage` |
| core clock setup at placement, ss with derates | WNS at least −0.63 ns | −0.711 ns, 28 endpoints (miss) | run r18 |
| demodulator and bus clocks at placement | WNS at least 0 | +0.885 ns, +6.597 ns | run r18 |
| global-route overflow | 0 | 9,442 (miss) | run r16 |
| starting utilization | 45% | 17.7% (miss) | floorplan check, run r18 |
| aspect ratio | about 2 | 1.98 (3,299.3 × 1,669.6 µm) | `doc/specification.rst` |
| core clock skew | 0.6 ns | 3.388 ns after the tree, estimate (miss) | run r10 |
| scan chains | eight, each in one domain | eight, shift check passes on a placed netlist | run r9 |

The bench and coverage figures come from commit 2b890b3 (the bench passes
unchanged on 5d88df9), the flow figures from the runs named, each
recorded in `runs/` with its commit. Run r18 is commit 5d88df9 at the
committed settings.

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
| `make scan-shift`, `make scan-shift-bad` | the scan shift through every chain of a netlist, and its bad inputs |
| `make signoff` | the whole flow from a clean run folder, `signoff run` in both modes at every corner, then the project's own checks |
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
the full RTL, the bench with ten runs, coverage in CI, the
four-state reset check, the constraints by mode, the grade script, the flow
through global route with the floorplan and scan checks, and the scripts for
the clock trunks, the skew and the scan shift.

Open, each with its figure above or in `signoff/pending`:

- The cell count is 68,011 against about 38,000. The full-precision complex
  multipliers, the peak search's power units and the mapping's fast adders
  are larger than planned.
- Starting utilization is 17.7% against 45%. The macros take half of the core,
  and the columns and channels are sized by the placer's convergence and by
  the nets that cross between the centre columns (runs r7 to r9).
- The core clock misses by 0.711 ns after placement (5.7% of the period,
  against about 5%), in the first carry-save stage of the peak search's power
  unit (run r18).
- Global routing overflows by 9,442, mostly in gcells of zero capacity over
  the centre macros (run r16). Wider columns and taller channels did not
  remove it, and its cause is not yet found.
- The clock tree leaves the gated branches and the SRAM clock pins about 3 ns
  apart (an estimate from placement parasitics). Detailed routing, the
  clock-trunk report on a routed database and the full sign-off run have not
  been done.
