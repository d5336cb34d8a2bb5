#!/bin/bash
# Scan shift check
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST [OUTPUT_DIR]" >&2
  exit 2
fi
netlist=$(realpath "$1")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out="${2:-build/scan/shift}"
mkdir -p "$out"
export TMPDIR=$(realpath "$out")
rm -f "$out/chains.vh" "$out/scan.vvp" "$out/sim.log"

cells="${PDK_ROOT:?PDK_ROOT must name the installed kits}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
start=$SECONDS

# Trace the chains and write the testbench include
if [ ! -f "$netlist" ]; then
  echo "scan: no netlist $netlist"
  echo "SCAN FAIL"
  exit 1
fi
python3 tests/scan/trace_chains.py "$netlist" --models "$cells/sky130_fd_sc_hd.v" "$sram" --out "$out" 2>&1 \
  | tee "$out/trace.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "SCAN FAIL"
  exit 1
fi

# Icarus cannot bind the memory that the kit's SRAM model prints before it is
# declared, so the model is read through a filter that drops its access
# messages. The filter writes no copy.
# UNIT_DELAY gives every flip-flop 1 ns from clock to output, so that a flip-flop
# behind a clock buffer or gate never takes its neighbour's new value.
echo "scan: compiling"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$out" -s scan_shift_tb -o "$out/scan.vvp" \
    tests/scan/scan_shift_tb.v "$netlist" <(sed 's/\$display(\$time,.*$/;/' "$sram") \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1; then
  grep -i error "$out/compile.log" | head -20
  echo "SCAN FAIL"
  exit 1
fi

# Simulate, keeping the console to the testbench's own lines
echo "scan: simulating"
vvp -n "$out/scan.vvp" 2>&1 | tee "$out/sim.log" | grep --line-buffered -E "^(scan|SCAN)"
echo "scan: $((SECONDS - start)) s"
if grep -q "^SCAN PASS" "$out/sim.log"; then
  exit 0
fi
grep -q "^SCAN FAIL" "$out/sim.log" || echo "SCAN FAIL (no verdict, see $out/sim.log)"
exit 1
