#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh  Four-state reset simulation of the gate netlists
# ============================================================================

set -uo pipefail

fail() {
    echo "check-reset-x: FAIL, $*"
    exit 1
}

fault=0
if [[ ${1:-} == --fault ]]; then
    fault=1
    shift
fi
[[ $# -eq 2 ]] || fail "usage: $0 [--fault] TOP_NETLIST LINK_NETLIST"
[[ -f $1 ]] || fail "netlist $1 not found"
[[ -f $2 ]] || fail "netlist $2 not found"
top_netlist=$(realpath "$1")
link_netlist=$(realpath "$2")

cd "$(dirname "$0")/.." || fail "repository not found"
check_dir=$(realpath -m "${CHECK_DIR:-build/checks}")
time_limit=${CHECK_TIME_LIMIT:-600}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout realpath; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT not set"

# Icarus 12 leaves the delayed nets of the kit's timing checks undriven, and
# every flop of the kit then stays unknown.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[[ ${version:-0} -ge 13 ]] || fail "Icarus Verilog 13 or later needed, found '${version:-none}'"

cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
    "$sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in tests/reset_x_tb.v "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v" \
            "${sram_models[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done

if [[ $fault -eq 1 ]]; then
    work=$check_dir/reset_x_fault
else
    work=$check_dir/reset_x
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Icarus runs the kit's models without delays, so a flop behind a clock
# buffer can take data that another flop changed in the same time step. A
# 100 ps delay on every flop and latch output orders these events.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cell_dir/sg13g2_stdcell.v" \
    > "$work/sg13g2_stdcell_qdelay.v"
delayed=$(grep -c 'buf #(0.1)' "$work/sg13g2_stdcell_qdelay.v")
[[ $delayed -ge 20 ]] || fail "flop output delay added to $delayed outputs only"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

cp "$top_netlist" "$work/jrx_top.v"
cp "$link_netlist" "$work/jrx_link.v"
grep -q '^module jrx_link *(' "$work/jrx_link.v" || fail "no module jrx_link in $link_netlist"
grep -q '^module jrx_top *(' "$work/jrx_top.v" || fail "no module jrx_top in $top_netlist"

# The fault ties high the reset pin of the s_axi_bvalid flop in the AXI slave,
# which holds its value while no write is in flight:
#   sed -i '/^module \\jrx_axi_slave\$/,/^endmodule/{/\.Q(s_axi_bvalid)/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/}' jrx_top.v
if [[ $fault -eq 1 ]]; then
    sed -i '/^module \\jrx_axi_slave\$/,/^endmodule/{/\.Q(s_axi_bvalid)/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/}' \
        "$work/jrx_top.v"
    tied=$(diff "$top_netlist" "$work/jrx_top.v" | grep -c "^> *\.RESET_B(1'b1)")
    [[ $tied -eq 1 ]] || fail "fault tied $tied reset pins instead of one"
    echo "check-reset-x: fault, reset pin of the s_axi_bvalid flop tied high"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

timeout 300 iverilog -g2005 -DFUNCTIONAL -o "$work/bench.vvp" -s reset_x_tb \
    tests/reset_x_tb.v "$work/jrx_top.v" "$work/jrx_link.v" "${sram_models[@]}" \
    "$work/sg13g2_stdcell_qdelay.v" "$cell_dir/sg13g2_udp.v" \
    > "$work/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
    fail "compilation ended with status $status, see $work/compile.log"
fi

start=$(date +%s)
timeout "$time_limit" vvp -n "$work/bench.vvp" > "$work/simulation.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[[ $status -eq 124 ]] && fail "simulation stopped after $time_limit s, see $work/simulation.log"
result=$(grep '^reset x: ' "$work/simulation.log" | tail -1)
[[ -n $result ]] || fail "no result line (status $status), see $work/simulation.log"

grep -E '^[0-9.]+ ns: ' "$work/simulation.log" | head -20
echo "$result ($seconds s)"
[[ $status -eq 0 && $result == "reset x: PASS, "* ]] || exit 1
