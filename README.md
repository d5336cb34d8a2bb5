# Venosa-NTA

Venosa-NTA is the ATSC 3.0 bootstrap network timing analyzer of a broadcast
site-monitor SoC. It captures the first 2,048-sample bootstrap symbol, stamps
it against GPS time, correlates it with a stored reference in the frequency
domain and reports when each of up to eight transmitters of a
single-frequency network arrives, to 1/64 sample. It is one flat sky130hd
block, `venosa_nta`, with nine 512x32 SRAM macros, a 79.872 MHz core clock
under a long-life grade, two more asynchronous clocks, a 140-bit pass-through
and an AHB-Lite slave.

![Placement density of run r1](runs/r1_placement.png)

The block is not signed off. This is the trial netlist: the full RTL passes
its bench, and the design is placed on the designed floorplan. Routing, the
clock tree and the sign-off run come next.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| forward transform and cross-spectrum | 13,000 cycles | 7,785 | bench `test=workload`, commit 8cda684 |
| longest arrival at one lane | 13,000 + 24,000 / lanes = 37,000 cycles | 34,651 | bench `test=workload`, commit 8cda684 |
| zoom lanes | 1 to 4 | 1 | `runs/zoom_lanes.rst` |
| size | about 38,000 cells | 49,484 (stock synthesis, one lane) | `make cells`, commit 8cda684 |
| bench runs | BENCH PASS, under 40 s | 11 of 11 pass, 25 to 46 s | sign-off `bench`, commit 8cda684 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (miss), control passed | sign-off `mutants`, commit 8cda684 |
| core clock setup at placement, ss with derates | WNS at least −0.63 ns | +1.146 ns (two lanes) | `runs/r1_first_estimate.rst` |
| demodulator and bus clocks at placement | WNS at least 0 | +4.33 ns, +6.17 ns | `runs/r1_first_estimate.rst` |
| global-route overflow | 0 | 158,724 (r1), 166,936 (r2, 45% outline) | `runs/r1_first_estimate.rst`, `runs/r2_outline_at_45.rst` |
| starting utilization | 45% | 32.1% at the first-estimate outline | `runs/r1_first_estimate.rst` |
| aspect ratio | 1.8 to 2.2 | 1.92 | `runs/r1_first_estimate.rst` |

## Using the repository

You need Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, Python 3 with numpy, the sky130A kit (`$PDK_ROOT`) and the
`signoff` command, which is the project's sign-off tool.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, four-state reset check, sign-off `lock,design,bench,mutants`, the flow through global placement with its checks, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make bench` | the bench alone through `signoff` |
| `make model`, `make cases` | the reference model's checks, and the case files regenerated |
| `make synth`, `make place`, `make groute` | the physical flow, one folder per `RUN` under `build/flow` |
| `make cells` | the cell count at each lane count |

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`. Run records are in `runs/`.

## Status

Closed in this milestone: the specification, the bit-exact model and its ten
cases, the full RTL of every unit, the bench with eleven runs, the four-state
reset check, the constraints by mode, the grade script and the flow through
global placement and global route.

Open, each with its figure above or in `signoff/pending`:

- The cell count is 49,484 against about 38,000, because the full-precision
  complex multipliers and the peak search's power units are larger than
  planned.
- Mutants: 25 of 30 caught, one short of the bar.
- Global routing overflows in the logic columns in every run so far. The
  flow's speed-oriented synthesis doubles the cell count and gives 158,724
  (r1). The stock mapping halves the cells and gives 28,022 (r4), but its
  ripple-carry accumulators leave the core clock at −7.588 ns after placement.
  The utilization at the committed outline is 27.2% against 45%.
- Routing, the clock tree, scan stitching and the full sign-off run are the
  next milestone.

The figures in this README come from commit 8cda684 and from the runs it names.
