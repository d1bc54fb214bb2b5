#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
python="${PYTHON:-/usr/bin/python3}"
passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check, keeps its log, counts the verdict
step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  ${name} ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  ${name} ($((SECONDS - start)) s), last lines of ${log}:"
        tail -15 "$log" | sed 's/^/      /'
    fi
}

# signoff_step NAME ARGS...: signoff exits non-zero on FAIL and ERROR
signoff_step() {
    local name="$1"
    shift
    step "$name" signoff run -j 4 "$@"
}

# Specification, model and reset behaviour
step lock                signoff lock
step model               "$python" model/ldec_model.py --self-test
step cases               "$python" model/ldec_model.py tests/cases/base tests/cases/overflow tests/cases/table
step reset_x             scripts/reset_x_check.sh rtl build/ci/reset_x
step equiv_east          make equiv-east
step flat_timing_verdict tclsh tests/flat_timing/verdict_test.tcl

# Function at every level
for level in ldec_top ldec_lane ldec_recon; do
    signoff_step "function_${level}" signoff/${level}.toml --only lock,design,bench \
        --out build/ci/so_${level}_function
done

# Mutants take longest, so they run beside the flow steps below
( for level in ldec_top ldec_lane ldec_recon; do
      signoff run -j 4 signoff/${level}.toml --only mutants --out build/ci/so_mutants_${level} \
          > build/ci/mutants_${level}.log 2>&1
      echo $? > build/ci/mutants_${level}.rc
  done ) &
mutants_job=$!

# Lane flow through placement, and its floorplan and scan targets
step flow_lane           make place-ldec_lane
step constraints_lane    make check-constraints-ldec_lane
step floorplan_lane      make check-floorplan-ldec_lane
step metrics_lane        make metrics-ldec_lane
step scan_lane           make scan-check-ldec_lane SCAN_NETLIST=build/ldec_lane/place.odb
step scan_self_test_lane make scan-self-test-ldec_lane SCAN_NETLIST=build/ldec_lane/place.odb

# Constraints and taps of every level
step synth_recon         make synth-ldec_recon
step synth_top           make synth-ldec_top
signoff_step early_ldec_lane  signoff/ldec_lane.toml  --early build/ldec_lane/place.odb --out build/ci/so_lane_early
signoff_step early_ldec_recon signoff/ldec_recon.toml --early build/ldec_recon/synth.v --out build/ci/so_recon_early
signoff_step early_ldec_top   signoff/ldec_top.toml   --early build/ldec_top/synth.v   --out build/ci/so_top_early

wait "$mutants_job"
for level in ldec_top ldec_lane ldec_recon; do
    step "mutants_${level}" test "$(cat build/ci/mutants_${level}.rc 2>/dev/null)" = 0
    "$python" -c 'import json, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["mutants"]["items"]:
    print("      mutants " + sys.argv[2] + " " + item["name"] + ": " + item["text"])' \
        build/ci/so_mutants_${level}/report.json ${level} || echo "      mutants ${level}: no report"
done
echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
