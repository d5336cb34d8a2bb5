#!/bin/bash
# Zoom lane check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

lane=rtl/nta_zoom_lane.v
mode=good
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

build="${BUILD_DIR:-build}/zoom_lane/$mode"
mkdir -p "$build"
cells="${PDK_ROOT:?PDK_ROOT must name the installed kits}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
start=$SECONDS

# Write the stimulus and the expected sums
python3 tests/zoom_lane/make_vectors.py "$build" || { echo "ZOOM LANE FAIL (vectors)"; exit 2; }

# The bad copy holds its sums in 40 bits, sign-extended to the 44-bit outputs
if [ "$mode" = bad ]; then
  sed 's/reg \[43:0\] accumulator_/reg signed [39:0] accumulator_/' rtl/nta_zoom_lane.v > "$build/nta_zoom_lane.v"
  if [ "$(grep -c 'reg signed \[39:0\] accumulator_' "$build/nta_zoom_lane.v")" -ne 2 ]; then
    echo "zoom lane: the 40-bit copy was not made, $lane has changed"
    exit 2
  fi
  lane="$build/nta_zoom_lane.v"
  echo "zoom lane: bad copy with 40-bit sums in $lane"
fi

# Build the lane with its phasor, multiplier and clock gate
echo "zoom lane: building with Verilator"
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module zoom_lane_tb --Mdir "$build/obj" -o zoom_lane \
    tests/zoom_lane/zoom_lane_tb.v "$lane" rtl/nta_phasor.v rtl/nta_phasor_table.v \
    rtl/nta_complex_multiplier.v rtl/nta_clock_gate.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "ZOOM LANE FAIL (build)"
  exit 2
fi

# Simulate
echo "zoom lane: simulating"
"$build/obj/zoom_lane" +vectors="$build/vectors.txt" 2>&1 | tee "$build/sim.log" \
  | grep --line-buffered -E "^(zoom lane|ZOOM LANE)"
echo "zoom lane: $((SECONDS - start)) s"
if grep -q "^ZOOM LANE PASS" "$build/sim.log"; then
  exit 0
fi
grep -q "^ZOOM LANE FAIL" "$build/sim.log" || echo "ZOOM LANE FAIL (no verdict, see $build/sim.log)"
exit 1
