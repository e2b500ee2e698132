#!/usr/bin/env bash
# ============================================================================
# check_resync.sh  Resynchronization count on the gate netlists
# ============================================================================

set -uo pipefail

fail() {
    echo "check-resync: FAIL, $*"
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
resync_dir=$(realpath -m "${RESYNC_DIR:-build/resync}")
time_limit=${RESYNC_TIME_LIMIT:-600}
build_limit=${RESYNC_BUILD_LIMIT:-1800}
seed=${RESYNC_SEED:-1}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in verilator yosys python3 timeout realpath; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT not set"

cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
    "$sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in design.json scripts/resync_clock_gate.v "$cell_lib" "${sram_models[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done

# Bench top, bench files and the first clock's period, as the RTL runs use them
bench_settings=$(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(bench["top"])
print(design["clocks"][0]["period_ns"])
print(" ".join(bench["files"]))
EOF
) || fail "bench settings not read from design.json"
bench_top=$(sed -n 1p <<< "$bench_settings")
period_ns=$(sed -n 2p <<< "$bench_settings")
read -r -a bench_files <<< "$(sed -n 3p <<< "$bench_settings")"
[[ -n $bench_top && ${#bench_files[@]} -gt 0 ]] || fail "no bench in design.json"
[[ $period_ns =~ ^[0-9.]+$ ]] || fail "first clock period '$period_ns' not understood"
for file in "${bench_files[@]}"; do
    [[ -f $file ]] || fail "$file not found"
done

if [[ $fault -eq 1 ]]; then
    work=$resync_dir/fault
else
    work=$resync_dir/run
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
echo "check-resync: $top_netlist with $link_netlist"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functional models come from the Liberty view. The clock gates are given
# by a statetable only, which yosys skips, so resync_clock_gate.v models them.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
    > /dev/null 2>&1 || fail "cell models not written, see $work/cells.log"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill and decap cells have no pins and are left out to shorten the build
for design in jrx_top jrx_link; do
    if [[ $design == jrx_top ]]; then source_netlist=$top_netlist; else source_netlist=$link_netlist; fi
    sed -E '/^\s*sg13g2_(fill|decap)_[0-9]+\s+\S+\s*\(\s*\);\s*$/d' "$source_netlist" > "$work/$design.v"
    grep -q "^module $design *(" "$work/$design.v" || fail "no module $design in $source_netlist"
done

# Every cell in the netlists has a model
grep -ohE '^module [A-Za-z0-9_]+' "$work/cells.v" scripts/resync_clock_gate.v "${sram_models[@]}" \
    | cut -d' ' -f2 | sort -u > "$work/models.txt"
grep -ohE '^\s*(sg13g2|RM_IHPSG13)_[A-Za-z0-9_]+\s' "$work/jrx_top.v" "$work/jrx_link.v" \
    | tr -d ' \t' | sort -u > "$work/masters.txt"
missing=$(comm -23 "$work/masters.txt" "$work/models.txt" | tr '\n' ' ')
[[ -z $missing ]] || fail "no model for $missing"

# The fault moves the read address of lane 0's elastic buffer in the
# partition one frame ahead. The macro's B_ADDR connection is replaced by a
# new net that carries the old one plus 1.
if [[ $fault -eq 1 ]]; then
    python3 - "$work/jrx_link.v" <<'EOF' || fail "fault not made"
import re
import sys

path = sys.argv[1]
text = open(path).read()
found = []
for module in re.finditer(r"^module\s+(\S+).*?^endmodule", text, re.M | re.S):
    pattern = r"^([ \t]*)RM_IHPSG13_2P_256x16_c2_bm_bist\s+(\S+)\s*\(.*?\);"
    for instance in re.finditer(pattern, module.group(0), re.M | re.S):
        if "u_buffer_0" in module.group(1) + instance.group(2):
            found.append((module.start() + instance.start(), module.start() + instance.end(), instance.group(1)))
if len(found) != 1:
    sys.exit(f"{len(found)} elastic buffer macros of lane 0")
start, end, indent = found[0]
block = text[start:end]
address = re.search(r"\.B_ADDR\((.*?)\)(?=\s*,|\s*\);)", block, re.S)
if not address:
    sys.exit("no B_ADDR connection on the lane 0 macro")
moved = block[:address.start()] + ".B_ADDR(resync_fault_address)" + block[address.end():]
declaration = (f"{indent}wire [7:0] resync_fault_address;\n"
               f"{indent}assign resync_fault_address = {address.group(1)} + 8'd1;\n")
text = text[:start] + declaration + moved + text[end:]
open(path, "w").write(text)
print("check-resync: fault, lane 0 of the partition reads its elastic buffer one address ahead")
EOF
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The generated C++ is compiled without optimization. The build is about
# five times shorter and the runs about three times longer, which is the
# shorter total for two runs.
#
# The cell models reset on an edge of RESET_B. A flop that starts at a
# random value behind a closed clock gate would keep it through a reset that
# was already low at time 0, so --x-initial-edge gives the first value of
# every signal an edge, as the step from X does in a four-state simulator.
start=$(date +%s)
timeout "$build_limit" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial-edge -DFUNCTIONAL --timescale 1ns/1ps --top-module "$bench_top" -Mdir "$work/obj" -Itb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${bench_files[@]}" "$work/jrx_top.v" "$work/jrx_link.v" \
    "$work/cells.v" scripts/resync_clock_gate.v "${sram_models[@]}" \
    > "$work/build.log" 2>&1
status=$?
build_seconds=$(( $(date +%s) - start ))
if [[ $status -ne 0 ]]; then
    grep -E '^%Error' "$work/build.log" | head -20
    [[ $status -eq 124 ]] && fail "build stopped after $build_limit s, see $work/build.log"
    fail "build ended with status $status, see $work/build.log"
fi
[[ -x $work/obj/V$bench_top ]] || fail "no simulator built, see $work/build.log"
echo "check-resync: built in $build_seconds s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every register, memory word and bench variable without an initial value
# starts from the seed, so nothing depends on a start from zeros.
runs=(resync_a resync_b)
start=$(date +%s)
for run in "${runs[@]}"; do
    (
        run_start=$(date +%s)
        timeout "$time_limit" "$work/obj/V$bench_top" +test="$run" +period_ns="$period_ns" \
            +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/$run.log" 2>&1
        echo "$? $(( $(date +%s) - run_start ))" > "$work/$run.status"
    ) &
done
wait
run_seconds=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Settings of the bench's resynchronization runs, and the count that the
# specification derives from them (deterministic latency, resynchronization
# measurement)
slot=3
release_delay=244
sample_delay=0
first_address=$(( 32 * ((slot + 1) % 8) ))
expected=$(( (16 + 2 * ((first_address + 128 + release_delay) % 256) + 2 * sample_delay) % 512 ))

errors=0
for run in "${runs[@]}"; do
    log=$work/$run.log
    mode=${run#resync_}
    mode=${mode^^}
    read -r status seconds < "$work/$run.status" || { echo "check-resync: $run left no status"; errors=$(( errors + 1 )); continue; }
    problems=()

    [[ $status -eq 124 ]] && problems+=("stopped after $time_limit s")
    [[ $status -ne 0 && $status -ne 124 ]] && problems+=("exit status $status")

    # Count of each resynchronization
    counts=()
    rounds=()
    while IFS= read -r line; do
        if [[ $line =~ ^NOTE\ resync\ ([0-9]+)\ \(.*\):\ SYSREF\ to\ first\ sample\ ([0-9]+)\ core\ cycles$ ]]; then
            rounds+=("${BASH_REMATCH[1]}")
            counts+=("${BASH_REMATCH[2]}")
        else
            problems+=("line not understood: $line")
        fi
    done < <(grep '^NOTE resync ' "$log")

    [[ ${#counts[@]} -eq 20 ]] || problems+=("${#counts[@]} resynchronizations reported, 20 expected")
    for index in "${!rounds[@]}"; do
        [[ ${rounds[$index]} -eq $index ]] || { problems+=("resynchronization $index reported as ${rounds[$index]}"); break; }
    done
    distinct=$(printf '%s\n' "${counts[@]}" | sort -un | tr '\n' ' ')
    distinct=${distinct% }
    if [[ ${#counts[@]} -gt 0 ]]; then
        if [[ ! $distinct =~ ^[0-9]+$ ]]; then
            problems+=("counts $distinct differ")
        elif [[ $distinct -ne $expected ]]; then
            problems+=("count $distinct, the specification gives $expected")
        fi
    fi

    # Bench figure and verdict
    figure=$(sed -n 's/^FIGURE resync_spread_cycles \(-\?[0-9]\+\)$/\1/p' "$log" | tail -1)
    [[ -n $figure ]] || problems+=("no FIGURE resync_spread_cycles")
    [[ -z $figure || $figure -eq 0 ]] || problems+=("bench spread $figure core cycles")

    bench_errors=$(grep -c '^ERROR ' "$log")
    [[ $bench_errors -eq 0 ]] || problems+=("$bench_errors bench errors")
    grep -q '^BENCH FAIL' "$log" && problems+=("$(grep -m1 '^BENCH FAIL' "$log")")
    grep -q '^BENCH PASS$' "$log" || problems+=("no BENCH PASS")

    echo "check-resync: mode $mode ($run), ${#counts[@]} resynchronizations, SYSREF to first sample ${distinct:-none}" \
         "core cycles, spread ${figure:-none}, $seconds s"
    if [[ ${#problems[@]} -gt 0 ]]; then
        grep -m5 '^ERROR ' "$log"
        for problem in "${problems[@]}"; do
            echo "check-resync: mode $mode: $problem"
        done
        errors=$(( errors + 1 ))
    fi
done

echo "check-resync: runs took $run_seconds s, logs in $work"
[[ $errors -eq 0 ]] || fail "$errors of ${#runs[@]} modes"
echo "check-resync: PASS, one count of $expected core cycles in both modes"
