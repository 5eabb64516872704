#!/usr/bin/env bash
# ======================================================================
# reset_split.sh: one-domain reset simulation of the register bridge
# ======================================================================

set -uo pipefail

fail() {
  echo "RESET SPLIT FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
tree=$(cd "${1:-$root}" 2> /dev/null && pwd) || fail "source tree ${1:-} not found"
work=${2:-$tree/build/reset_split}
models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
time_limit=60

# Tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rtl=("$tree/rtl/vsd_pkg.sv")
for file in "$tree"/rtl/*.sv; do
  [[ $file == */vsd_pkg.sv ]] || rtl+=("$file")
done
for file in "${rtl[@]}" "$root/tb/reset_split_tb.sv" "$root/tb/sram_stub.sv" \
            "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
mkdir -p "$work" || fail "cannot create $work"

# Compilation
# The cell models are read for the clock gate alone. UNIT_DELAY is left
# empty so that the cells add no delay to the zero-delay RTL.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_split_tb \
  -o "$work/reset_split.vvp" \
  "$root/tb/reset_split_tb.sv" "$root/tb/sram_stub.sv" \
  "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "${rtl[@]}" \
  > "$work/reset_split_compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  missing=$(grep -E "error: (Could not find|Unable to bind)" "$work/reset_split_compile.log" \
    | grep -o -E "dut\.u_mem_bridge\.[A-Za-z0-9_]+" | sort -u | tr '\n' ' ')
  [[ -z $missing ]] || fail "forced or probed bridge signals not in the RTL: ${missing% }"
  fail "compilation failed, see $work/reset_split_compile.log"
fi

# Simulation
timeout "$time_limit" vvp -n "$work/reset_split.vvp" > "$work/reset_split.log" 2>&1
status=$?
cat "$work/reset_split.log"
[[ $status -ne 124 ]] || fail "simulation timed out after $time_limit s"
[[ $status -eq 0 ]] || fail "simulator exited with status $status"

# Every line of the log must be one that the testbench writes
hex='[0-9a-fA-FxzXZ]{8}'
access="[A-Za-z0-9 -]+ (read $hex [A-Za-z]+, expected $hex OKAY|write [A-Za-z]+, expected OKAY|(read|write) timed out after [0-9]+ aclk cycles|read answered at [0-9.]+ ns, before the clk domain left reset at [0-9.]+ ns)"
other="[0-9]+ checks, [0-9]+ failed|score_ready high (at [0-9.]+ ns|after the reset)|bridge request not seen after [0-9]+ aclk cycles"
unknown=$(grep -v -E "^((setup|aresetn case|rst_n case): ($access|$other)|RESET SPLIT (PASS|FAIL))$" \
  "$work/reset_split.log")
[[ -z $unknown ]] || fail "unexpected simulator output: $(head -n 1 <<< "$unknown")"
verdict=$(tail -n 1 "$work/reset_split.log")
[[ $verdict != "RESET SPLIT FAIL" ]] || exit 1
[[ $verdict == "RESET SPLIT PASS" ]] || fail "the testbench gave no verdict"
