#!/usr/bin/env bash
# ============================================================================
# check_clock_switch.sh  Netlist simulation of the core clock switch
# ============================================================================

set -uo pipefail

fail() {
    echo "check-clock-switch: FAIL, $*"
    exit 1
}

fault=0
if [[ ${1:-} == --fault ]]; then
    fault=1
    shift
fi
[[ $# -eq 1 ]] || fail "usage: $0 [--fault] TOP_NETLIST"
[[ -f $1 ]] || fail "netlist $1 not found"
netlist=$(realpath "$1")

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
for file in tests/clock_switch_tb.v tests/cases/jrx_link_stub.v \
            "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v"; do
    [[ -f $file ]] || fail "$file not found"
done

if [[ $fault -eq 1 ]]; then
    work=$check_dir/clock_switch_fault
else
    work=$check_dir/clock_switch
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
# Netlist
# ----------------------------------------------------------------------------

cp "$netlist" "$work/jrx_top.v"

# The fault moves the enable and start flops of both branches to the rising
# edge of their device clock. Each branch clock is inverted by one cell whose
# A pin is the device clock, and every CLK pin on that cell's output, inside
# the switch module only, is rewired to the device clock itself:
#   net=$(sed -n '/^module \\jrx_clock_switch\$/,/^endmodule/p' jrx_top.v \
#         | grep -A1 '\.A(dev_clk_a)' | sed -n 's/^ *\.Y(\(.*\)).*/\1/p')
#   sed -i "/^module \\\\jrx_clock_switch\\\$/,/^endmodule/s/\.CLK($net)/.CLK(dev_clk_a)/" jrx_top.v
# and the same for dev_clk_b.
if [[ $fault -eq 1 ]]; then
    for clock in dev_clk_a dev_clk_b; do
        inverted=$(sed -n '/^module \\jrx_clock_switch\$/,/^endmodule/p' "$work/jrx_top.v" \
                   | grep -A1 "\.A($clock)" | sed -n 's/^ *\.Y(\([A-Za-z0-9_]*\)).*/\1/p')
        [[ $(wc -w <<< "$inverted") -eq 1 ]] || fail "no single inverter of $clock in the switch"
        sed -i "/^module \\\\jrx_clock_switch\\\$/,/^endmodule/s/\.CLK($inverted)/.CLK($clock)/" \
            "$work/jrx_top.v"
    done
    moved=$(diff "$netlist" "$work/jrx_top.v" | grep -c '^> *\.CLK(dev_clk_[ab])')
    [[ $moved -ge 2 ]] || fail "fault moved $moved flops only"
    echo "check-clock-switch: fault, $moved switch flops moved to the rising edge"
fi

# ----------------------------------------------------------------------------
# Core clock net
# ----------------------------------------------------------------------------

# core_clk is taken at the output of the test multiplexer u_core_clock_mux,
# the last cell before the core clock tree. In a netlist that keeps the
# hierarchy this is the module port clk_out, in a flat one the net on the
# X pin of the multiplexer cell.
if grep -q '^module \\jrx_clock_mux\$jrx_top\.u_clock_reset\.u_core_clock_mux ' "$work/jrx_top.v"; then
    core_clk_net=dut.u_clock_reset.u_core_clock_mux.clk_out
else
    flat_net=$(awk '/^ *sg13g2_mux2_[0-9]+ +[^ ]*u_clock_reset\.u_core_clock_mux[^ ]* +\($/ { found = 1 }
                    found && /\.X\(/ { sub(/^ *\.X\(/, ""); sub(/\),?$/, ""); print; exit }' \
               "$work/jrx_top.v")
    # A routed netlist names instances with '/', and synthesis may have
    # built the multiplexer from NAND gates: the output is then the one net
    # that a gate of the multiplexer drives outside it.
    if [[ -z $flat_net ]]; then
        flat_net=$(grep -E '^ *sg13g2_[a-z0-9_]+ +\\u_clock_reset/u_core_clock_mux/' "$work/jrx_top.v" \
                   | sed -n 's/.*(\.[XY](\([^ )]*\) *),.*/\1/p' \
                   | grep -v '^\\u_clock_reset/u_core_clock_mux/' | sort -u)
        [[ $(wc -w <<< "$flat_net") -le 1 ]] || fail "several outputs of u_core_clock_mux: $flat_net"
    fi
    [[ -n $flat_net ]] || fail "core clock multiplexer u_core_clock_mux not found in the netlist"
    [[ $flat_net == \\* ]] && flat_net="$flat_net "
    core_clk_net="dut.$flat_net"
fi
echo "check-clock-switch: core_clk measured at $core_clk_net"
echo "\`define CORE_CLK_NET $core_clk_net" > "$work/core_clk_net.vh"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

timeout 300 iverilog -g2005 -o "$work/bench.vvp" -s clock_switch_tb \
    "$work/core_clk_net.vh" tests/clock_switch_tb.v tests/cases/jrx_link_stub.v "$work/jrx_top.v" \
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
result=$(grep '^clock switch: ' "$work/simulation.log" | tail -1)
[[ -n $result ]] || fail "no result line (status $status), see $work/simulation.log"

grep -E '^[0-9.]+ ns: ' "$work/simulation.log" | head -10
echo "$result ($seconds s)"
# The cells carry no SDF delays, only the 100 ps on flop outputs, so
# duty-cycle distortion of the tree is left to sign-off's pulse-width check
echo "check-clock-switch: simulated without SDF delays; duty-cycle distortion of the clock tree is covered by sign-off's pulse-width check"
[[ $status -eq 0 && $result == "clock switch: PASS, "* ]] || exit 1
