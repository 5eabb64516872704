#!/usr/bin/env bash
# ======================================================================
# four_state.sh: four-state reset simulation of a netlist
# ======================================================================

set -uo pipefail

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-build/vsd/base/6_final.v}
work=${2:-$(dirname "$netlist")/sim}
models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
time_limit=600

# Tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$root/tb/four_state_tb.sv" "$root/tb/sram_stub.sv" \
            "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
mkdir -p "$work" || fail "cannot create $work"

# Compilation
# UNIT_DELAY puts 1 ns on every flop and latch of the cell models, while
# gates and clock buffers stay at zero delay. Without it a flop behind a
# deeper clock buffer tree would see its neighbour's new value.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb \
  -o "$work/four_state.vvp" \
  "$root/tb/four_state_tb.sv" "$root/tb/sram_stub.sv" \
  "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "$netlist" \
  > "$work/four_state_compile.log" 2>&1 \
  || fail "compilation failed, see $work/four_state_compile.log"

# Simulation
timeout "$time_limit" vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1
status=$?
cat "$work/four_state.log"
[[ $status -ne 124 ]] || fail "simulation timed out after $time_limit s"
[[ $status -eq 0 ]] || fail "simulator exited with status $status"

# Every line of the log must be one that the testbench writes
unknown=$(grep -v -E '^(X at [0-9.]+ ns: [a-z_]+(\[[0-9]+\])? = [xz]|checked [0-9]+ clk cycles from cycle [0-9]+ of reset: [0-9]+ unknown values|ID read [0-9a-fxzXZ]+, response [01xz]+|ID read timed out after [0-9]+ aclk cycles|FOUR STATE (PASS|FAIL))$' \
  "$work/four_state.log")
[[ -z $unknown ]] || fail "unexpected simulator output: $(head -n 1 <<< "$unknown")"
verdict=$(tail -n 1 "$work/four_state.log")
[[ $verdict != "FOUR STATE FAIL" ]] || exit 1
[[ $verdict == "FOUR STATE PASS" ]] || fail "the testbench gave no verdict"
