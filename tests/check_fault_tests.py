#!/usr/bin/env python3
# ============================================================================
# check_fault_tests.py  Bench runs against planted one-line RTL faults
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = ["RM_IHPSG13_2P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
BENCH_FILES = ["tb/jrx_axi_master.sv", "tb/jrx_ddr_checker.sv", "tb/jrx_tx_lane.sv", "tb/jrx_tb.sv"]
PERIOD_NS = "7.272"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault replaces one line of the RTL. The copy selects the faulted or
# the released expression from +fault=N, so one build serves every run and
# +fault=0 is the reference. Each fault lists the bench run of the test
# written for it and the test run alone.

FAULTS = [
    {"number": 1, "file": "jrx_clock_switch.sv",
     "old": "            enable_a  <= 1'b1;",
     "new": "            enable_a  <= 1'b0;",
     "runs": ["+test=clock_in_reset", "+test=resets,polarity_resets,clock_in_reset"]},
    {"number": 2, "file": "jrx_ilas_check.sv",
     "old": "                        & ({config_octet[7][7:6], config_octet[7][4:0]} == 7'b00_01111)",
     "new": "                        & ({config_octet[7][7:6], config_octet[7][5:0]} == 7'b00_01111)",
     "runs": ["+test=ilas_unused_bits", "+test=sysref,ilas_unused_bits"]},
]

SELECT = """
    int fault_select;
    initial if (!$value$plusargs("fault=%d", fault_select)) fault_select = 0;
"""


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def selected(old, new, number):
    # An assignment line keeps its target and selects the value, and an
    # expression line selects between the two whole terms.
    indent = old[:len(old) - len(old.lstrip())]
    old_body, new_body = old.strip(), new.strip()
    if old_body.endswith(";") and "<=" in old_body:
        target, old_value = old_body[:-1].split("<=")
        new_value = new_body[:-1].split("<=")[1]
        return f"{indent}{target.strip()} <= (fault_select == {number}) ? {new_value.strip()} : {old_value.strip()};"
    operator = old_body[0]
    return f"{indent}{operator} ((fault_select == {number}) ? ({new_body[1:].strip()}) : ({old_body[1:].strip()}))"


def make_sources(work, inert):
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    for fault in FAULTS:
        path = os.path.join(rtl, fault["file"])
        text = read(path)
        if text.count(fault["old"] + "\n") != 1:
            sys.exit(f"check-fault-tests: FAIL, fault {fault['number']}: line not found once in rtl/{fault['file']}")
        new = fault["old"] if inert else fault["new"]
        text = text.replace(fault["old"] + "\n", selected(fault["old"], new, fault["number"]) + "\n")
        index = text.find(");\n")
        if index < 0:
            sys.exit(f"check-fault-tests: FAIL, port list of rtl/{fault['file']} not found")
        write(path, text[:index + 3] + SELECT + text[index + 3:])


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

def build(work, jobs):
    out = os.path.join(work, "jrx_tb")
    rtl = sorted(os.path.join(work, "rtl", name) for name in os.listdir(os.path.join(work, "rtl")))
    bench = [os.path.join(ROOT, name) for name in BENCH_FILES]
    inputs = rtl + bench + [os.path.join(ROOT, "tb/jrx_bench_common.svh")]
    stamp = "\n".join(f"{name} {read(name)}" for name in inputs)
    stamp_file = os.path.join(out, "sources.stamp")
    if os.path.exists(os.path.join(out, "obj", "bench")) and os.path.exists(stamp_file) and read(stamp_file) == stamp:
        return True
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    pdk = os.environ.get("PDK_ROOT", "")
    srams = [os.path.join(pdk, SRAM_DIR, name) for name in SRAM_MODELS]
    for name in srams:
        if not os.path.exists(name):
            sys.exit(f"check-fault-tests: FAIL, SRAM model {name} missing (PDK_ROOT)")
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--Mdir", os.path.join(out, "obj"),
               "--prefix", "Vbench", "--top-module", "jrx_tb", "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "rtl")] + srams + rtl + bench
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
        if status == 0:
            # The root file of this bench takes tens of minutes at -O1
            status = subprocess.run(["make", "-s", "-C", os.path.join(out, "obj"), "-f", "Vbench.mk", f"-j{jobs}",
                                     "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"],
                                    cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status == 0:
        write(stamp_file, stamp)
    return status == 0


def run(work, plusargs, number):
    binary = os.path.join(work, "jrx_tb", "obj", "bench")
    name = f"{plusargs.strip('+').replace('=', '_').replace(',', '_')}.fault{number}"
    try:
        result = subprocess.run([binary, "+verilator+seed+1", plusargs, f"+fault={number}", f"+period_ns={PERIOD_NS}"],
                                cwd=ROOT, capture_output=True, text=True, timeout=1800)
        output = result.stdout
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + "\ncheck-fault-tests: run timed out\n"
    with open(os.path.join(work, name + ".log"), "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    verdict = "BENCH PASS" if "BENCH PASS" in lines else "BENCH FAIL"
    errors = [line for line in lines if "ERROR" in line or "FAIL" in line]
    return verdict, errors


def main():
    parser = argparse.ArgumentParser(description="bench runs against planted one-line RTL faults")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "fault_tests"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--inert", action="store_true",
                        help="plant the released line in place of each fault, so every fault run must pass "
                             "and the check must fail")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    make_sources(work, arguments.inert)
    if not build(work, arguments.jobs):
        sys.exit(f"check-fault-tests: FAIL, bench build (see {work}/jrx_tb/build.log)")

    runs = [(plusargs, number) for fault in FAULTS for plusargs in fault["runs"] for number in (0, fault["number"])]
    with ThreadPoolExecutor(max_workers=max(1, min(6, arguments.jobs))) as pool:
        results = dict(zip(runs, pool.map(lambda job: run(work, *job), runs)))

    failed = False
    print(f"{'Fault':7}{'Run':46}{'Released RTL':14}{'Faulted RTL':14}First error of the faulted run")
    for fault in FAULTS:
        for plusargs in fault["runs"]:
            reference, _ = results[(plusargs, 0)]
            verdict, errors = results[(plusargs, fault["number"])]
            first = errors[0].strip() if errors else "-"
            print(f"{fault['number']:<7}{plusargs:46}{reference:14}{verdict:14}{first[:120]}")
            if reference != "BENCH PASS" or verdict != "BENCH FAIL":
                failed = True
    if failed:
        print("check-fault-tests: FAIL, a released run failed or a faulted run passed")
        return 1
    print("check-fault-tests: PASS, every faulted run fails and every released run passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
