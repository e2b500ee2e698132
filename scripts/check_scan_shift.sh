#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh  Scan shift simulation through every chain
# ============================================================================

set -uo pipefail

fail() {
    echo "check-scan-shift: FAIL, $*"
    exit 1
}

usage="usage: $0 [--fault] jrx_link LINK_NETLIST LINK_CHAINS
       $0 [--fault] jrx_top TOP_NETLIST TOP_CHAINS LINK_NETLIST LINK_CHAINS"

fault=0
if [[ ${1:-} == --fault ]]; then
    fault=1
    shift
fi
design=${1:-}
case $design in
    jrx_link) [[ $# -eq 3 ]] || fail "$usage" ;;
    jrx_top)  [[ $# -eq 5 ]] || fail "$usage" ;;
    *)        fail "$usage" ;;
esac
shift
for file in "$@"; do
    [[ -f $file ]] || fail "$file not found"
done
inputs=()
for file in "$@"; do inputs+=("$(realpath "$file")"); done

cd "$(dirname "$0")/.." || fail "repository not found"
scan_dir=$(realpath -m "${SCAN_DIR:-build/scan}")
time_limit=${SCAN_TIME_LIMIT:-1200}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout realpath awk python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT not set"

# Icarus 12 leaves the delayed nets of the kit's timing checks undriven, and
# every flop of the kit then stays unknown.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[[ ${version:-0} -ge 13 ]] || fail "Icarus Verilog 13 or later needed, found '${version:-none}'"

cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
             "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
             "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
             "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in tests/scan_shift_tb.v "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v" "${sram_models[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done

work=$scan_dir/shift_$design
[[ $fault -eq 1 ]] && work=${work}_fault
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# A database is written out as a flat netlist first
netlist_of() {
    local input=$1 output=$2
    if [[ $input == *.odb ]]; then
        command -v openroad > /dev/null || fail "openroad not found"
        echo "read_db {$input}"         > "$work/write_$(basename "$output" .v).tcl"
        echo "write_verilog {$output}" >> "$work/write_$(basename "$output" .v).tcl"
        openroad -no_init -no_splash -exit "$work/write_$(basename "$output" .v).tcl" \
            > "$work/write_$(basename "$output" .v).log" 2>&1 \
            || fail "netlist of $input not written, see $work/write_$(basename "$output" .v).log"
    else
        cp "$input" "$output"
    fi
    grep -q '^module ' "$output" || fail "$output holds no module"
}

if [[ $design == jrx_top ]]; then
    netlist_of "${inputs[0]}" "$work/jrx_top.v"
    netlist_of "${inputs[2]}" "$work/jrx_link.v"
    top_chains=${inputs[1]}
    link_chains=${inputs[3]}
    netlists=("$work/jrx_top.v" "$work/jrx_link.v")
else
    netlist_of "${inputs[0]}" "$work/jrx_link.v"
    link_chains=${inputs[1]}
    netlists=("$work/jrx_link.v")
fi

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# The stitching report holds one line per chain: chain, clocks, length,
# wire length, first and last register. A chain through a partition has no
# length at the top and names the partition's pins instead, so it takes the
# length of the partition's chain with that scan_in bit.

read_chains() {
    awk 'NR > 1 && $1 ~ /^[0-9]+$/ && NF == 6 { print $1, $3, $5 } /^$/ { exit }' "$1"
}

read_chains "$link_chains" > "$work/link_chains.txt"
[[ -s $work/link_chains.txt ]] || fail "no chain read from $link_chains"
if [[ $design == jrx_top ]]; then
    read_chains "$top_chains" > "$work/chains.txt"
else
    cp "$work/link_chains.txt" "$work/chains.txt"
fi
[[ -s $work/chains.txt ]] || fail "no chain read from the report"

: > "$work/scan_lengths.vh"
chains=0
own_registers=0
while read -r chain length first; do
    [[ $chain -eq $chains ]] || fail "chain $chains missing from the report"
    if [[ $length == - ]]; then
        [[ $first =~ ^u_link_[0-3]/scan_in\[([0-9]+)\]$ ]] || fail "chain $chain: '$first' is no partition pin"
        length=$(awk -v inner="${BASH_REMATCH[1]}" '$1 == inner { print $2 }' "$work/link_chains.txt")
        [[ $length =~ ^[0-9]+$ ]] || fail "chain $chain: no length for partition chain ${BASH_REMATCH[1]}"
    else
        [[ $length =~ ^[0-9]+$ && $length -gt 0 ]] || fail "chain $chain: length '$length' not understood"
        own_registers=$(( own_registers + length ))
    fi
    echo "        length[$chain] = $length;" >> "$work/scan_lengths.vh"
    chains=$(( chains + 1 ))
done < "$work/chains.txt"

# Every scan flop of the netlist is in one of its chains
scan_flops=$(grep -c '^ *sg13g2_sdf' "${netlists[0]}")
[[ $scan_flops -eq $own_registers ]] \
    || fail "$design has $scan_flops scan flops, its chains hold $own_registers"
if [[ $design == jrx_top ]]; then
    link_flops=$(grep -c '^ *sg13g2_sdf' "$work/jrx_link.v")
    link_registers=$(awk '{ sum += $2 } END { print sum + 0 }' "$work/link_chains.txt")
    [[ $link_flops -eq $link_registers ]] \
        || fail "jrx_link has $link_flops scan flops, its chains hold $link_registers"
fi
echo "check-scan-shift: $design, $chains chains, $scan_flops scan flops of its own"

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The fault takes the first register of the block's first stitched chain out
# of the chain. The next register's scan input is moved from the first one's
# output to the net on the first one's scan input, so the chain is one
# register short. Repair buffers on the way are followed.

if [[ $fault -eq 1 ]]; then
    fault_chain=$(awk '$2 != "-" { print $1; exit }' "$work/chains.txt")
    [[ -n $fault_chain ]] || fail "no stitched chain for the fault"
    python3 - "${netlists[0]}" "$fault_chain" <<'EOF' || fail "fault not made"
import re
import sys

path, chain = sys.argv[1], sys.argv[2]
text = open(path).read()
cells = []
loads = {}
for block in re.findall(r"^ sg13g2_\w+ .*?\);$", text, re.M | re.S):
    master = block.split()[0]
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?=,|\);)", block, re.S))
    cells.append((master, pins, block))
    for name, net in pins.items():
        loads.setdefault(net.strip(), []).append((len(cells) - 1, name))

# Scan inputs reached from a net, through buffers. An escaped name keeps
# its closing space where it is written back.
def scan_loads(net):
    found = []
    for index, name in loads.get(net.strip(), []):
        master, pins, block = cells[index]
        if name == "SCD":
            found.append(index)
        elif name == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
            found += scan_loads(pins["X"])
    return found

first = scan_loads(f"scan_in[{chain}]")
if len(first) != 1:
    sys.exit(f"{len(first)} registers on scan_in[{chain}]")
first_pins = cells[first[0]][1]
second = scan_loads(first_pins["Q"])
if len(second) != 1:
    sys.exit(f"{len(second)} registers after the first of chain {chain}")
block = cells[second[0]][2]
moved = re.sub(r"\.SCD\(.*?\)(?=,|\);)", lambda match: f".SCD({first_pins['SCD']})", block, count=1, flags=re.S)
open(path, "w").write(text.replace(block, moved, 1))
print(f"check-scan-shift: fault, chain {chain} skips its first register")
EOF
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Icarus runs the kit's models without delays, so a register behind a clock
# gate or tree buffer could take the bit that its neighbour on a shorter
# branch clocked out in the same time step. A 100 ps delay on every flop and
# latch output keeps each bit in place until every register has clocked.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cell_dir/sg13g2_stdcell.v" \
    > "$work/sg13g2_stdcell_qdelay.v"
delayed=$(grep -c 'buf #(0.1)' "$work/sg13g2_stdcell_qdelay.v")
[[ $delayed -ge 20 ]] || fail "flop output delay added to $delayed outputs only"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

defines=(-DFUNCTIONAL -DSCAN_CHAINS="$chains")
[[ $design == jrx_top ]] && defines+=(-DSCAN_TOP)

timeout 600 iverilog -g2005 "${defines[@]}" -I "$work" -o "$work/bench.vvp" -s scan_shift_tb \
    tests/scan_shift_tb.v "${netlists[@]}" "$work/sg13g2_stdcell_qdelay.v" "$cell_dir/sg13g2_udp.v" \
    "${sram_models[@]}" > "$work/compile.log" 2>&1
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
result=$(grep '^scan shift: ' "$work/simulation.log" | tail -1)
[[ -n $result ]] || fail "no result line (status $status), see $work/simulation.log"

grep '^chain ' "$work/simulation.log"
echo "$result ($design, $seconds s)"
[[ $status -eq 0 && $result == "scan shift: PASS, "* ]] || exit 1
