#!/bin/bash
# Four-state reset check of venosa_nta in Icarus Verilog.
# Usage: tests/xcheck/run.sh [--no-reset]
# --no-reset runs the same bench with every reset held high, which must report FAIL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=""
case "${1:-}" in
  "") ;;
  --no-reset) mode="+skip_reset" ;;
  *) echo "usage: $0 [--no-reset]" >&2; exit 2 ;;
esac

build="${BUILD_DIR:-build}/xcheck"
mkdir -p "$build"
cells="${PDK_ROOT:?PDK_ROOT must name the installed kits}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# Icarus cannot bind the memory that the kit model prints before declaring it, so a run-time copy
# drops the read messages and is otherwise unchanged.
sed 's/\$display(\$time," Reading.*$/;/' "$sram" > "$build/sram_model.v"

# Compile the bench first, so its timescale also applies to the RTL
echo "reset_x: compiling"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_x_tb -o "$build/reset_x.vvp" \
    tests/xcheck/reset_x_tb.v rtl/*.v "$build/sram_model.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$build/compile.log" 2>&1; then
  grep -i error "$build/compile.log" | head -20
  echo "reset_x: FAIL (compile)"
  exit 1
fi

# Run, keeping the memory model's access lines out of the console
echo "reset_x: simulating"
vvp -n "$build/reset_x.vvp" $mode > "$build/sim.log" 2>&1
grep -E "^(reset_x|  )" "$build/sim.log"
if grep -q "^reset_x: PASS" "$build/sim.log"; then
  exit 0
fi
grep -q "^reset_x: FAIL" "$build/sim.log" || echo "reset_x: FAIL (no verdict, see $build/sim.log)"
exit 1
