#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state Icarus run, control outputs after reset
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${1:-$root/build/four_state}
mkdir -p "$out"

# Kit models of the clock gate, renamed to the LVT flavour that the RTL uses
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sed -n '/^module ICGx2_ASAP7_75t_R/,/^endmodule/p' "$stdcell" | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' > "$out/icg.v"
grep -q 'module ICGx2_ASAP7_75t_L' "$out/icg.v"
sed -n '/^primitive altos_latch/,/^endprimitive/p' "$stdcell" >> "$out/icg.v"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
cd "$root"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  $files sim/*.sv "$out/icg.v" tests/four_state_tb.sv
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"
grep -q '^FOUR-STATE PASS' "$out/four_state.log"
