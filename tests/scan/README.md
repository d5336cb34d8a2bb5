# Scan shift check

Every flip-flop of `venosa_nta` is replaced by a scan flip-flop before
placement, and the flow stitches them into eight chains after global
placement. Chains 0 to 5 are clocked by `clk_core`, chain 6 by `clk_demod` and
chain 7 by `hclk`. Chain N runs from `scan_in[N]` to `scan_out[N]`, and every
scan enable is driven by the port `scan_en`.

The scan shift check takes a structural netlist written by OpenROAD, traces
each chain through it and then shifts a pseudo-random pattern through all
eight chains at once in Icarus Verilog, with the kit's functional cell models
and its SRAM model.

## Running the check

Run `make scan-shift` to check the routed netlist of the run named by `RUN`
(`build/flow/$(RUN)/results/sky130hd/venosa_nta/base/6_final.v`). To check
another netlist, give its path:

    make scan-shift NETLIST=build/scan/placed.v

The chains are stitched after global placement, so a placed database can be
checked too. Write its netlist with OpenROAD first (`read_db`, then
`write_verilog`).

Everything is written under `build/scan/shift`. The check prints one line a
chain and ends with `SCAN PASS` or `SCAN FAIL`. It takes about three minutes
at 60,000 cells and four at 70,000, most of it in the simulation.

| File | Contents |
| --- | --- |
| `trace.log` | the trace of every chain |
| `chains.txt` | every chain flip-flop with its chain, position, domain, parity and shift delay |
| `chains.vh` | the chain lengths and the flip-flop checks, included by the testbench |
| `compile.log`, `sim.log` | the Icarus output |

## Trace

The tracer follows each chain from `scan_in[N]` through the SCD input and Q
output of each scan flip-flop to `scan_out[N]`. Buffers and inverters on the
scan path are allowed, and the tracer counts the inversions. The clock domain
of a flip-flop is the port that reaches its clock pin through buffers,
inverters and clock gates. The chain plan and the synchronizer name pattern
are read from the flow's scan plan.

The trace fails, and the simulation is not run, when:

| Problem | Message |
| --- | --- |
| a link reaches no scan input and no `scan_out` | `chain N is broken after F` |
| a link reaches two scan inputs | `chain N forks after F into ...` |
| a chain ends on another chain's output | `chain N ends at scan_out[M]` |
| two neighbours in a chain have different clocks | `chain N crosses from D1 to D2 at F` |
| a chain is on another clock than the plan gives it | `chain N is on D, but the plan puts it on E` |
| the last flip-flop is a synchronizer's first stage | `chain N ends on the synchronizer first stage F` |
| a scan flip-flop is in no chain | `K scan flip-flops are outside every chain` |
| a net on a scan path has more than one driver | `chain N runs through net X, which has 2 drivers` |
| a scan enable does not come from `scan_en` | `F takes its scan enable from ..., not scan_en` |
| a clock does not come from a port | `F has no clock from a port` |

## Simulation

The testbench holds `test_mode` and `scan_en` high and every reset released,
and runs the three clocks in phase at 40 ns. It drives `scan_in` 10 ns after
each rising edge and samples `scan_out` 1 ns before the next one. It shifts
the length of the longest chain plus 64 bits, so that each output is compared
over at least 64 bits with its own input, delayed by the chain's length and
inverted if the chain's parity is odd.

When an output is wrong, the testbench searches for the delay at which it does
follow its input and reports the chain as too long, too short or broken. After
the last shift, every scan flip-flop must hold its own bit of the pattern, and
one at X fails the check.

The cell models have no timing. Each flip-flop has 1 ns from clock to output,
so the simulation checks the connections of the chains, the clock gates and
the resets in shift mode, but not hold time on the scan paths. Hold is checked
by timing analysis in the shift mode.

## Bad inputs

Run `make scan-shift-bad`, with the same `NETLIST` if you gave one. It writes
three faulty copies of the netlist under `build/scan/bad_*` and passes only
if the check fails on each with the expected message.

| Case | Edit | Caught by |
| --- | --- | --- |
| `cut` | the scan input of a flip-flop in the middle of a chain is tied low | the trace, `is broken after` |
| `swap` | two flip-flops trade places between chain 0 and the first chain on another clock | the trace, `crosses from` |
| `gate` | the test enable of a clock gate in front of a chain flip-flop is tied low | the simulation, that chain fails |

The `gate` case needs a netlist that passes the trace before the edit.
