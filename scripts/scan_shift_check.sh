#!/usr/bin/env bash
# ============================================================================
# scan_shift_check.sh : scan shift simulation of one level's netlist
# ============================================================================
# Usage: scripts/scan_shift_check.sh [--self-test] LEVEL NETLIST [SCAN_CHAINS]
# NETLIST is Verilog or a database (.odb). At ldec_top, LANE_NETLIST and
# RECON_NETLIST name the partitions' netlists.
set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
level="${1:-}"
netlist="${2:-}"
chains="${3:-$(dirname "$netlist")/scan_chains.txt}"
build="${BUILD:-$root/build}"
out_dir="${OUT_DIR:-$build/$level/scan_shift}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
threads="${NUM_CORES:-3}"

fail() {
    echo "scan_shift_check: FAIL ($*)"
    exit 1
}

case "$level" in
    ldec_lane|ldec_recon|ldec_top) ;;
    *) fail "unknown level '$level'" ;;
esac
[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -f "$chains" ]  || fail "no chain list '$chains'"
for tool in yosys verilator python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# A database is written out as Verilog first
verilog_of() {
    local name="$1" source="$2"
    verilog="$source"
    if [[ "$source" == *.odb ]]; then
        [ -f "$source" ] || fail "no database '$source'"
        verilog="$out_dir/$name.v"
        printf 'read_db %s\nwrite_verilog %s\n' "$source" "$verilog" > "$out_dir/write_$name.tcl"
        openroad -no_init -exit -threads "$threads" "$out_dir/write_$name.tcl" > "$out_dir/write_$name.log" 2>&1 \
            || fail "openroad could not write $verilog"
    fi
    [ -f "$verilog" ] || fail "no netlist '$verilog'"
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The check must fail on a netlist in which one scan input is moved
if [ "$self_test" = 1 ]; then
    verilog_of "$level" "$netlist"
    broken_dir="$out_dir/broken"
    mkdir -p "$broken_dir"
    python3 "$root/tests/scan/ldec_scan_break.py" "$verilog" "$chains" "$broken_dir/$level.v" \
        || fail "self-test: netlist not broken"
    OUT_DIR="$broken_dir" "$0" "$level" "$broken_dir/$level.v" "$chains"
    if [ $? = 0 ]; then
        echo "scan_shift_check: self-test FAIL (the broken chain passed)"
        exit 1
    fi
    echo "scan_shift_check: self-test PASS (the broken chain failed)"
    exit 0
fi

verilog_of "$level" "$netlist"
netlists=("$verilog")
simulated=("$verilog")

# The partitions' own runs shift their netlists. At the top each partition
# is by default a model of its chain, with the length from its own list, so
# that the run shows the top's wiring in seconds instead of minutes.
# SCAN_PARTITIONS=netlist shifts the partitions' netlists as well.
if [ "$level" = ldec_top ]; then
    for partition in ldec_lane ldec_recon; do
        if [ "$partition" = ldec_lane ]; then
            partition_netlist="${LANE_NETLIST:-$build/ldec_lane/place.odb}"
        else
            partition_netlist="${RECON_NETLIST:-$build/ldec_recon/place.odb}"
        fi
        partition_chains="$(dirname "$partition_netlist")/scan_chains.txt"
        verilog_of "$partition" "$partition_netlist"
        netlists+=("$verilog")
        if [ "${SCAN_PARTITIONS:-model}" = netlist ]; then
            simulated+=("$verilog")
        else
            [ -f "$partition_chains" ] || fail "no chain list '$partition_chains'"
            partition_length=$(awk '$1 == "chain" && $2 == 0 { print $6 }' "$partition_chains")
            [[ "$partition_length" =~ ^[0-9]+$ ]] || fail "no chain 0 in $partition_chains"
            python3 "$root/tests/scan/ldec_scan_partition.py" "$verilog" "$partition_length" \
                "$out_dir/${partition}_chain.v" || fail "no chain model for $partition"
            simulated+=("$out_dir/${partition}_chain.v")
        fi
    done
fi

# ----------------------------------------------------------------------------
# Chain list against the netlist
# ----------------------------------------------------------------------------

chain_count=0
plusargs=()
total_length=0
while read -r keyword chain input output clock length rest; do
    [ "$keyword" = chain ] || continue
    [ "$chain" = "$chain_count" ] || fail "chain $chain out of order in $chains"
    [[ "$length" =~ ^[0-9]+$ ]] || fail "chain $chain has no length in $chains"
    plusargs+=("+length$chain=$length")
    total_length=$((total_length + length))
    chain_count=$((chain_count + 1))
done < "$chains"
[ "$chain_count" -gt 0 ] || fail "no chain in $chains"

# Scan flops in the level, the partitions counted once for each instance
count_flops() {
    grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(L|R|SL)\s' "$1"
}
scan_flops=$(count_flops "${netlists[0]}")
if [ "$level" = ldec_top ]; then
    lanes=$(grep -cE '^\s*ldec_lane\s' "${netlists[0]}")
    recons=$(grep -cE '^\s*ldec_recon\s' "${netlists[0]}")
    scan_flops=$((scan_flops + lanes * $(count_flops "${netlists[1]}") + recons * $(count_flops "${netlists[2]}")))
fi
flop_count_ok=1
if [ "$scan_flops" != "$total_length" ]; then
    echo "scan_shift_check: $scan_flops scan flops in the netlist, $total_length on the chains"
    flop_count_ok=0
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

lib_dir="$flow_home/platforms/asap7/lib/NLDM"
mkdir -p "$out_dir/lib"
libs=()
for tag in L R SL; do
    for group in AO_${tag}VT_SS_nldm_211120 INVBUF_${tag}VT_SS_nldm_220122 \
                 OA_${tag}VT_SS_nldm_211120 SIMPLE_${tag}VT_SS_nldm_211120; do
        zcat "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$out_dir/lib/$group.lib" || fail "no Liberty $group"
        libs+=("$out_dir/lib/$group.lib")
    done
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib")
done
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch ${libs[*]}; write_verilog -noattr $out_dir/cells.v" \
    > "$out_dir/cells.log" 2>&1 || fail "yosys could not model the cells, see $out_dir/cells.log"

# Taps, fill and decaps have no function and no signal pins
grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)\s' "${simulated[@]}" | sort -u \
    | awk '{ print "module " $1 "();\nendmodule" }' > "$out_dir/physical.v"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Unoptimized C++, since compiling takes minutes and the shift only seconds
defines=(-DLDEC_DUT="$level" -DLDEC_CHAINS="$chain_count")
[ "$level" = ldec_top ] && defines+=(-DLDEC_CFG_CLOCK)
rm -rf "$out_dir/obj"
if ! timeout 900 verilator --binary --timing -j "$threads" --Mdir "$out_dir/obj" \
        --top-module ldec_scan_tb "${defines[@]}" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        -CFLAGS -O0 \
        "$root/tests/scan/ldec_scan_tb.sv" "$root/tests/scan/ldec_scan_models.v" \
        "$out_dir/cells.v" "$out_dir/physical.v" "${simulated[@]}" > "$out_dir/build.log" 2>&1; then
    grep -E '%Error' "$out_dir/build.log" | head -10
    fail "verilator build, see $out_dir/build.log"
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

timeout 600 "$out_dir/obj/Vldec_scan_tb" "${plusargs[@]}" +seed="${SEED:-1}" > "$out_dir/sim.log" 2>&1
grep '^SCAN' "$out_dir/sim.log"
if ! grep -q '^SCAN PASS' "$out_dir/sim.log" || grep -q '^SCAN FAIL' "$out_dir/sim.log"; then
    fail "shift mismatch or no result, see $out_dir/sim.log"
fi
[ "$flop_count_ok" = 1 ] || fail "scan flops outside the chains"
echo "scan_shift_check: PASS ($level, $chain_count chains, $total_length flops)"
