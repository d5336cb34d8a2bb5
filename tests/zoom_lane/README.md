# Zoom lane check

A zoom lane adds 1,499 complex products into two 44-bit sums. From the
block's ports no captured symbol brings a sum to 2^39, so the top-level
testbench never carries a sum past 40 bits. This check drives
`nta_zoom_lane` directly with words that do, and compares both sums exactly
with values computed from the arithmetic of the Venosa-NTA specification
(sections Phasor and Zoom).

## Running the check

    tests/zoom_lane/run.sh
    tests/zoom_lane/run.sh --bad

You need Python 3, Verilator and the sky130A kit (`PDK_ROOT`) for the clock
gate cell. The script writes the vectors, builds the testbench and simulates
it under `build/zoom_lane/good`, or `build/zoom_lane/bad` with `--bad`
(`BUILD_DIR` moves `build`). The first run spends about 15 s building the
simulator, and later runs reuse it and take about a second. Every case is
printed as it is written and again as it is checked.

| Result | Meaning | Exit code |
| --- | --- | --- |
| `ZOOM LANE PASS, N cases` | both lanes match in every case | 0 |
| `ZOOM LANE FAIL, M of N cases` | M cases differ, each listed above with its sums | 1 |
| `ZOOM LANE FAIL (vectors)`, `(build)` | the check could not run | 2 |

With `--bad` the script first copies `rtl/nta_zoom_lane.v` into the build
folder with both accumulators cut to 40 signed bits, which are sign-extended
to the 44-bit outputs, and checks that copy. It must end with `ZOOM LANE FAIL`
and exit code 1. The cases below 2^39 still match, and every case above it
differs. Exit code 2 in this mode means that the copy could not be made
because the accumulator declarations have changed.

## Testbench

`make_vectors.py` computes each case in Python from the phasor tables and
the sum formulas, independently of the reference model, and writes
`vectors.txt` with the lag, the words and the expected 44-bit sums.
`zoom_lane_tb.v` drives two lanes at once, one without the held copy (as
lane 0 of the zoom unit) and one with it. As in the zoom unit, each lag is
loaded in a two-cycle pulse, the words follow the step by three cycles and
the sums take the products three cycles later. The testbench then pulses
`capture` and compares the direct and the held sums. It also checks that the
held copy keeps the previous case's sums until the capture.

| Case | Lag | Words | Largest sum |
| --- | --- | --- | --- |
| random | random | random, one per cycle | about 2^35 |
| random with gaps | random | random, with up to two idle cycles before a word | about 2^34 |
| lag 0 just below 2^39 | 0 | one constant word | just below 2^39 |
| lag 0 just above 2^39 | 0 | the next constant word | just above 2^39 |
| lag 0 below −2^39 | 0 | its negative | just below −2^39 |
| lag 0 full scale negative | 0 | −32768 in both parts | −2^40.55 |
| in phase, real or imaginary, positive or negative | random | full scale, signs following the phasor | ±2^40.90 |
| in phase, diagonal | random | full scale, both sums large | 2^40.40 in each |
| in phase, four passes long | random | 5,996 words | −2^42.90 |

The lane has no word count, so the last case streams four passes' worth of
words into one sum to carry into bit 42. A real pass never does this.
