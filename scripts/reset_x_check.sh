#!/usr/bin/env bash
# ============================================================================
# reset_x_check.sh : four-state reset simulation in Icarus
# ============================================================================
# Usage: scripts/reset_x_check.sh [RTL_DIR] [OUT_DIR]
set -euo pipefail

rtl_dir="${1:-rtl}"
out_dir="${2:-build/reset_x}"
mkdir -p "$out_dir"

# Compile
if ! iverilog -g2012 -o "$out_dir/reset_x.vvp" -s ldec_reset_x_tb \
        "$rtl_dir"/*.sv tests/reset_x/ldec_reset_x_models.v tests/reset_x/ldec_reset_x_tb.sv \
        > "$out_dir/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out_dir/compile.log" | head -20
    echo "reset_x_check: FAIL (compile)"
    exit 1
fi

# Simulate; only an explicit pass line counts
vvp -n "$out_dir/reset_x.vvp" > "$out_dir/sim.log" 2>&1 || true
grep "XCHECK" "$out_dir/sim.log" || true
if grep -q "XCHECK FAIL" "$out_dir/sim.log" || ! grep -q "XCHECK PASS" "$out_dir/sim.log"; then
    echo "reset_x_check: FAIL"
    exit 1
fi
echo "reset_x_check: PASS"
