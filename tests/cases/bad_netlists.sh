#!/usr/bin/env bash
# ======================================================================
# bad_netlists.sh: netlists that the netlist scripts must reject
# ======================================================================

set -euo pipefail

netlist=${1:?netlist}
out=${2:?output folder}
mkdir -p "$out"

# One flop's scan input tied low, so chain 7 is cut
sed '/\\u_axi_regs\.read_ready_reg /,/;/ s/\.SCD([^)]*)/.SCD(1'"'"'b0)/' "$netlist" > "$out/chain_cut.v"

# One clock gate's test enable tied low, so its flops stop in shift
sed '/\\u_fanout_unit\.g_exit\[0\]\.u_gate\.u_cell /,/;/ s/\.SCE([^)]*)/.SCE(1'"'"'b0)/' "$netlist" > "$out/gate_closed.v"

# The axi_bvalid register without its reset
sed '/\\u_axi_regs\.axi_bvalid_reg /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' "$netlist" > "$out/no_bvalid_reset.v"

for file in chain_cut gate_closed no_bvalid_reset; do
  cmp -s "$netlist" "$out/$file.v" && { echo "bad_netlists: $file.v equals the netlist"; exit 1; }
done
echo "bad_netlists: chain_cut.v gate_closed.v no_bvalid_reset.v in $out"
