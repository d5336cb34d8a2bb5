# Reset crossing check

`rst_core_n` asserts asynchronously. It clears the core's flip-flops through
the core reset synchronizer and clears the core-in-reset synchronizer in
`hclk` directly, so all of their outputs change at an arbitrary point of the
`hclk` cycle. `rst_demod_n` does the same to the front-end-in-reset
synchronizer in `clk_core`, which the capture's core side reads. In test mode the reset synchronizers pass the port straight
through, so the port itself changes the same nets. An `hclk` flip-flop that
takes one of these signals through logic can be caught in its setup window,
and the bus state, request and response flip-flops can then disagree. This
check finds every such path in the RTL.

## Running the check

    python3 tests/cdc/reset_crossing.py [--out DIR]
    python3 tests/cdc/reset_crossing.py --bad [--out DIR]

The script reads the RTL files and top named in `design.json` with Yosys. The
kit's cells and the macros are read as blackboxes from `PDK_ROOT`. The design
is flattened and mapped to single-bit cells, and the netlist and `yosys.log`
are written under `build/cdc`, or DIR. A run takes about 30 s and prints its
progress. On the current RTL the check passes, because the status reaches
the AHB-Lite slave only through the two `hclk` stages of `core_ready_stages`.
`make reset-crossing` also runs it with `--reset rst_demod_n --clock clk_core`,
where it passes because the front-end-in-reset status reaches the capture only
through the two `clk_core` stages of `demod_ready_stages`.

For every flip-flop clocked from `hclk` that `rst_core_n` does not clear, the
check follows its data inputs (D, enable and synchronous reset) back through
logic to flip-flop outputs and to the reset port. A flip-flop counts as
cleared by `rst_core_n` when the port reaches its asynchronous reset through
logic or through other cleared flip-flops. A path from such a flip-flop, or
from the port, is accepted only if it enters a chain of two `hclk` flip-flops
that `rst_core_n` does not clear, with nothing else on the first one's output.
Flip-flops that `rst_core_n` clears themselves are not checked, because the
reset holds them while their inputs change. Logic in front of the first stage
is not reported, so the test-mode multiplexer of `core_ready_sync`, which is
static in functional mode, passes.

| Line | Meaning |
| --- | --- |
| `synchronized: S -> F` | S reaches F, the first stage of a synchronizer |
| `UNSYNCHRONIZED S -> R, N bits, for example P` | S reaches N bits of register R through logic, P is one path |
| `RESET CROSSING PASS` | no unsynchronized path, exit code 0 |
| `RESET CROSSING FAIL` | at least one unsynchronized path, exit code 1 |

Exit code 2 means that the check could not run (a missing file, a Yosys
error or a port that the top lacks).

Use `--reset`, `--clock` and `--stages` to check another reset, another
destination clock or a longer synchronizer, and `--files` and `--top` to check
other RTL.

## Bad input

`venosa_nta_bypassed.v` is a copy of `rtl/venosa_nta.v` in which the AHB-Lite
slave takes the core-in-reset status straight from `core_ready_sync`, without
the two `hclk` stages of `core_ready_stages`, and the capture takes the
front-end-in-reset status straight from `demod_ready_sync`, without
`demod_ready_stages`. It is test data, not part of the
design. With `--bad` the check reads it in place of the top, under
`build/cdc/bad` or DIR/bad, and must end with `RESET CROSSING FAIL` and exit
code 1, with these paths, each from both `core_ready_sync.stage2` and
`rst_core_n`:

| Register | Bits |
| --- | --- |
| `ahb_slave.state` | 3 |
| `bus_request` | 1 |
| `hrdata` | 32 |
| `hreadyout` | 1 |
| `hresp` | 1 |

With `--reset rst_demod_n --clock clk_core` it must fail in the same way, with
paths from `rst_demod_n` through `capture.frontend_lost` into the capture's
`capture_lost`, `capture_stamp_valid`, `capture_stamp_word`,
`capture_interval_word`, `capture_fft_write_address` and
`capture_fft_write_data` registers.

The copy must follow the top when its ports or instances change. If it does
not elaborate, the bad run stops with exit code 2 instead of failing on these
paths.
