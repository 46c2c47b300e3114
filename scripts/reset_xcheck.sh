#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_xcheck.sh
# Four-state reset simulation of warp_engine in Icarus
# ------------------------------------------------------------------
#
# Usage: scripts/reset_xcheck.sh [RTL_DIR]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" && pwd)
out_dir=${XCHECK_OUT:-$root/build/top/xcheck}
mkdir -p "$out_dir"

fail() {
  echo "XCHECK FAIL ($1)"
  exit 1
}

# ------------------------------------------------------------------
# Models
# ------------------------------------------------------------------

bank_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram7_256x32.v
buffer_model=$root/tb/macros/fakeram7_64x256.v
gate_model=$root/tb/xcheck/icg_model.v

for model in "$bank_model" "$buffer_model" "$gate_model"; do
  [ -f "$model" ] || fail "missing $model"
done

# ------------------------------------------------------------------
# Plain Verilog from the RTL
# ------------------------------------------------------------------

[ -f "$rtl_dir/warp_pkg.sv" ] || fail "no warp_pkg.sv in $rtl_dir"
sources=("$rtl_dir/warp_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/warp_pkg.sv" ] || sources+=("$file")
done

# Neither tool parses the edge-sensitive paths in the specify blocks of
# the macro models, and the check needs no timing, so both read copies
# without those blocks.
sed '/^ *specify/,/^ *endspecify/d' "$bank_model" "$buffer_model" > "$out_dir/macro_models.v"

# Yosys reads the models as black boxes, so their instances stay whole.
# Icarus has no model of the Yosys mux cells, which are mapped to gates.
yosys -q -l "$out_dir/yosys.log" -p "
  read_verilog -lib $out_dir/macro_models.v $gate_model
  read_slang ${sources[*]} --top warp_engine
  hierarchy -check -top warp_engine
  proc
  opt_clean
  bmuxmap
  demuxmap
  bwmuxmap
  write_verilog -noattr $out_dir/warp_engine.v
" > /dev/null || fail "yosys, see $out_dir/yosys.log"

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

iverilog -g2012 -o "$out_dir/xcheck.vvp" -s xcheck_tb \
  "$root/tb/xcheck/xcheck_tb.v" \
  "$out_dir/warp_engine.v" \
  "$gate_model" "$out_dir/macro_models.v" \
  > "$out_dir/iverilog.log" 2>&1 || fail "iverilog, see $out_dir/iverilog.log"

timeout 600 vvp -n "$out_dir/xcheck.vvp" > "$out_dir/vvp.log" 2>&1 || fail "vvp, see $out_dir/vvp.log"
grep "^XCHECK" "$out_dir/vvp.log" || fail "no verdict, see $out_dir/vvp.log"

# A pass needs its own line and no other finding
if grep -q "^XCHECK PASS$" "$out_dir/vvp.log" && [ "$(grep -c "^XCHECK" "$out_dir/vvp.log")" -eq 1 ]; then
  exit 0
fi
exit 1
