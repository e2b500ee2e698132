#!/usr/bin/env python3
# ============================================================================
# check_mutant_reasons.py  Directed runs of the mutants argued equivalent
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = ["RM_IHPSG13_2P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
BENCH_FILES = ["tb/jrx_axi_master.sv", "tb/jrx_ddr_checker.sv", "tb/jrx_tx_lane.sv"]
PERIOD_NS = "7.272"

# Every mutated copy reads its selection from +mutant=N, so one build holds
# all mutants and the reference run is +mutant=0.
SELECT = """
    int mutant_select;
    initial if (!$value$plusargs("mutant=%d", mutant_select)) mutant_select = 0;
"""


def monitor(number, clock, condition, text, tag=""):
    count = f"cycles_{number}{tag}"
    return f"""
    int {count};
    initial {count} = 0;
    always @(posedge {clock}) begin
        if (mutant_select == {number} && ({condition})) begin
            if ({count} == 0) $display("MUTANT {number} {text}, first at %0.1f ns in %m", $realtime);
            {count}++;
        end
    end
    final if ({count} != 0) $display("MUTANT {number} {text} in %0d cycles in %m", {count});
"""


# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each mutant names its module copy, the text it changes and a monitor that
# prints when the mutated value differs from the released one inside the
# copy. Copies are chained where two mutants share a parent, so that the
# partition mutants sit in every link as the partition's own draw has them.

def edit_release_2(text):
    text = text.replace("read_enable    <= 1'b0;", "read_enable_reset <= 1'b0;")
    text = text.replace("read_enable    <= phase;", "read_enable_reset <= phase;")
    body = SELECT + """
    logic read_enable_reset;
    logic read_enable_free;

    always_ff @(posedge clk) begin
        read_enable_free <= phase;
    end

    assign read_enable = (mutant_select == 2) ? read_enable_free : read_enable_reset;
""" + monitor(2, "clk", "read_enable_free !== read_enable_reset", "read_enable differs from the released flip-flop")
    return insert_after_ports(text, body)


def edit_comma_12(text):
    old = "(window[position +: 7] == 7'b0000011)"
    new = "(window[position +: 7] == ((mutant_select == 12 && position == 18) ? 7'b0000001 : 7'b0000011))"
    text = replace_once(text, old, new)
    body = SELECT + monitor(12, "clk", "search && ((window[18 +: 7] == 7'b0000001) != (window[18 +: 7] == 7'b0000011))",
                            "comma hit at position 18 differs during the search")
    return insert_before(text, "    always_comb begin\n        for (int position", body)


def edit_sample_delay_92(text):
    old = """        end else if (!phase) begin
            frame_valid <= output_valid & ~clear;"""
    new = """        end else if (!phase || mutant_select == 92) begin
            frame_valid <= output_valid & ~clear;"""
    text = replace_once(text, old, new)
    body = SELECT + """
    logic        frame_valid_released;
    logic [31:0] frame_data_released;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid_released <= 1'b0;
            frame_data_released  <= 32'd0;
        end else if (!phase) begin
            frame_valid_released <= output_valid & ~clear;
            frame_data_released  <= (output_valid & ~clear) ? memory_data : 32'd0;
        end
    end
""" + monitor(92, "clk", "{frame_valid, frame_data} !== {frame_valid_released, frame_data_released}",
              "frame_data or frame_valid differs from the released register")
    return insert_before(text, "endmodule", body)


def edit_buffer_94(text):
    old = "assign overflow_now  = fill_counted & ~clear & (fill > FILL_MAXIMUM);"
    new = "assign overflow_now  = fill_counted & ((mutant_select == 94) | ~clear) & (fill > FILL_MAXIMUM);"
    text = replace_once(text, old, new)
    body = SELECT + monitor(94, "read_clk", "fill_counted && clear && (fill > FILL_MAXIMUM)",
                            "unmasked overflow check fires during the clear")
    return insert_before(text, "endmodule", body)


def edit_buffer_104(text):
    old = "write_first  <= buffer_write & buffer_first;"
    new = "write_first  <= (mutant_select == 104) | (buffer_write & buffer_first);"
    text = replace_once(text, old, new)
    body = """
    logic write_first_released;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_first_released <= 1'b0;
        end else begin
            write_first_released <= buffer_write & buffer_first;
        end
    end
""" + monitor(104, "write_clk", "write_first !== write_first_released", "write_first differs from the released flip-flop")
    return insert_before(text, "endmodule", body)


def edit_lane_106(text):
    text = replace_once(text, "count_clear_previous <= 1'b0;", "count_clear_previous_reset <= 1'b0;")
    text = replace_once(text, "count_clear_previous <= count_clear_level;", "count_clear_previous_reset <= count_clear_level;")
    body = SELECT + """
    logic count_clear_previous_reset;
    logic count_clear_previous_free;

    always_ff @(posedge rx_clk) begin
        count_clear_previous_free <= count_clear_level;
    end

    assign count_clear_previous = (mutant_select == 106) ? count_clear_previous_free : count_clear_previous_reset;
""" + monitor(106, "rx_clk", "count_clear_previous_free !== count_clear_previous_reset",
              "count_clear_previous differs from the released register") \
      + monitor(106, "rx_clk", "handshake_rst_n && (count_clear_previous_free !== count_clear_previous_reset)",
                "count_clear_previous differs out of reset", "_released")
    return insert_before(text, "    logic sync_rise;", body)


def edit_reset_sync_103(text):
    old = "assign rst_n_out = test_mode ? rst_n : stage2;"
    new = "assign rst_n_out = (test_mode && mutant_select != 103) ? rst_n : stage2;"
    text = replace_once(text, old, new)
    body = SELECT + monitor(103, "clk", "test_mode && (rst_n !== stage2)", "bypassed reset differs from the synchronized one")
    return insert_before(text, "endmodule", body)


def edit_ilas_109(text):
    text = text.replace("frame_count      <= 5'd0;", "frame_count_reset <= 5'd0;")
    text = replace_once(text, "frame_count <= frame_count + 5'd1;", "frame_count_reset <= frame_count + 5'd1;")
    body = SELECT + """
    logic [4:0] frame_count_reset;
    logic [4:0] frame_count_free;

    always_ff @(posedge clk) begin
        frame_count_free <= !frame_valid ? 5'd0 : frame_count + 5'd1;
    end

    assign frame_count = (mutant_select == 109) ? frame_count_free : frame_count_reset;
""" + monitor(109, "clk", "frame_count_free !== frame_count_reset", "frame_count differs from the released register") \
      + monitor(109, "clk", "frame_valid && (frame_count_free !== frame_count_reset)",
                "frame_count differs while frame_valid is 1", "_used")
    return insert_before(text, "    always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            frame_count", body)


# Directed runs: bench top, plusargs, and the condition that the reason
# depends on
MUTANTS = [
    {"number": 2, "level": "top", "runs": [("jrx_tb", "+test=resets")],
     "condition": "rst_n asserted in traffic, with read_enable at 1, and in mode B (run resets)"},
    {"number": 12, "level": "top", "runs": [("jrx_model_cases_tb", "+test=false_comma")],
     "condition": "a false comma (K28.7 then D20.1) in the frames left after a request"},
    {"number": 92, "level": "top", "runs": [("jrx_tb", "+test=sysref"), ("jrx_tb", "+test=mode_switch")],
     "condition": "SYSREF aligns an armed counter while frames are valid"},
    {"number": 104, "level": "top", "runs": [("jrx_tb", "+test=resync_a")],
     "condition": "extra start toggles of lane 0 of link 1 through 20 resynchronizations"},
    {"number": 106, "level": "top", "runs": [("jrx_tb", "+test=resets,polarity_resets"),
                                             ("jrx_tb", "+test=delay_training,polarity"), ("jrx_tb", "+test=counters")],
     "condition": "rst_n after an odd number of COUNT_CLEAR writes, so that the lane half's edge register holds 1"},
    {"number": 94, "level": "link", "runs": [("jrx_tb", "+test=window"), ("jrx_model_cases_tb", "+test=window_edges")],
     "condition": "a request starting in the cycle of a lane's first check, with that lane above the window"},
    {"number": 103, "level": "link", "runs": [("jrx_tb", "+test=resets")],
     "condition": "test_mode at 1 while rst_n rises (not driven by the functional benches)"},
    {"number": 109, "level": "link", "runs": [("jrx_tb", "+test=resets")],
     "condition": "a lane soft reset or rst_n while frame_valid is 1 (run resets)"},
]


# ----------------------------------------------------------------------------
# Text helpers
# ----------------------------------------------------------------------------

def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"check-mutant-reasons: FAIL, '{old.strip()[:60]}' found {text.count(old)} times")
    return text.replace(old, new)


def insert_before(text, marker, body):
    index = text.rfind(marker) if marker == "endmodule" else text.find(marker)
    if index < 0:
        sys.exit(f"check-mutant-reasons: FAIL, '{marker.strip()[:60]}' not found")
    return text[:index] + body + "\n" + text[index:]


def insert_after_ports(text, body):
    index = text.find(");\n")
    if index < 0:
        sys.exit("check-mutant-reasons: FAIL, port list not found")
    return text[:index + 3] + body + text[index + 3:]


def rename_module(text, old, new):
    return replace_once(text, f"module {old} ", f"module {new} ") if f"module {old} " in text \
        else replace_once(text, f"module {old}(", f"module {new}(")


def point_instance(text, module, instance, new_module):
    pattern = re.compile(rf"\b{module}(\s*#\s*\((?:[^()]|\([^()]*\))*\))?(\s+{instance}\s*\()")
    result, count = pattern.subn(lambda match: new_module + (match.group(1) or "") + match.group(2), text)
    if count != 1:
        sys.exit(f"check-mutant-reasons: FAIL, instance {instance} of {module} found {count} times")
    return result


# ----------------------------------------------------------------------------
# Mutated sources
# ----------------------------------------------------------------------------

def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def port_names(text):
    header = text[:text.find(");\n")]
    ports = []
    for match in re.finditer(r"output\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", header):
        ports.append(match.group(1))
    return ports


def make_sources(work):
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    source = {name[:-3]: read(os.path.join(rtl, name)) for name in os.listdir(rtl) if name.endswith(".sv")}
    added = {}

    # partition mutants, in every link
    added["jrx_elastic_buffer_m94"] = rename_module(edit_buffer_94(source["jrx_elastic_buffer"]),
                                                    "jrx_elastic_buffer", "jrx_elastic_buffer_m94")
    added["jrx_reset_sync_m103"] = rename_module(edit_reset_sync_103(source["jrx_reset_sync"]),
                                                "jrx_reset_sync", "jrx_reset_sync_m103")
    added["jrx_ilas_check_m109"] = rename_module(edit_ilas_109(source["jrx_ilas_check"]),
                                                 "jrx_ilas_check", "jrx_ilas_check_m109")
    lane_109 = point_instance(source["jrx_lane_rx"], "jrx_ilas_check", "u_ilas_check", "jrx_ilas_check_m109")
    added["jrx_lane_rx_m109"] = rename_module(lane_109, "jrx_lane_rx", "jrx_lane_rx_m109")
    link = source["jrx_link"]
    link = point_instance(link, "jrx_elastic_buffer", "u_buffer_0", "jrx_elastic_buffer_m94")
    link = point_instance(link, "jrx_reset_sync", "u_core_reset", "jrx_reset_sync_m103")
    link = point_instance(link, "jrx_lane_rx", "u_lane_0", "jrx_lane_rx_m109")
    write(os.path.join(rtl, "jrx_link.sv"), link)

    # top mutants 2, 12 and 106 in link 0
    added["jrx_release_m2"] = rename_module(edit_release_2(source["jrx_release"]), "jrx_release", "jrx_release_m2")
    added["jrx_comma_align_m12"] = rename_module(edit_comma_12(source["jrx_comma_align"]),
                                                 "jrx_comma_align", "jrx_comma_align_m12")
    lane_12 = point_instance(added["jrx_lane_rx_m109"], "jrx_comma_align", "u_comma_align", "jrx_comma_align_m12")
    added["jrx_lane_rx_m12"] = rename_module(lane_12, "jrx_lane_rx_m109", "jrx_lane_rx_m12")
    added["jrx_lane_rx_m106"] = rename_module(edit_lane_106(source["jrx_lane_rx"]), "jrx_lane_rx", "jrx_lane_rx_m106")
    link_0 = point_instance(link, "jrx_release", "u_release", "jrx_release_m2")
    link_0 = point_instance(link_0, "jrx_lane_rx", "u_lane_1", "jrx_lane_rx_m106")
    link_0 = point_instance(link_0, "jrx_lane_rx_m109", "u_lane_0", "jrx_lane_rx_m12")
    added["jrx_link_u0"] = rename_module(link_0, "jrx_link", "jrx_link_u0")

    # top mutants 92 and 104 in link 1
    added["jrx_sample_delay_m92"] = rename_module(edit_sample_delay_92(source["jrx_sample_delay"]),
                                                  "jrx_sample_delay", "jrx_sample_delay_m92")
    buffer_104 = edit_buffer_104(added["jrx_elastic_buffer_m94"])
    added["jrx_elastic_buffer_m104"] = rename_module(buffer_104, "jrx_elastic_buffer_m94", "jrx_elastic_buffer_m104")
    link_1 = point_instance(link, "jrx_sample_delay", "u_sample_delay", "jrx_sample_delay_m92")
    link_1 = point_instance(link_1, "jrx_elastic_buffer_m94", "u_buffer_0", "jrx_elastic_buffer_m104")
    added["jrx_link_u1"] = rename_module(link_1, "jrx_link", "jrx_link_u1")

    top = source["jrx_top"]
    top = point_instance(top, "jrx_link", "u_link_0", "jrx_link_u0")
    top = point_instance(top, "jrx_link", "u_link_1", "jrx_link_u1")
    write(os.path.join(rtl, "jrx_top.sv"), top)
    for name, text in added.items():
        write(os.path.join(rtl, name + ".sv"), text)

    # Port log of the pins and of every partition instance
    top_ports = port_names(source["jrx_top"])
    link_ports = port_names(source["jrx_link"])
    log = ["`timescale 1ns/1ps",
           "module jrx_port_log #(parameter int WIDTH = 1) (input logic [WIDTH-1:0] ports);",
           "    always @(ports) $display(\"PORTS %m %0.3f %h\", $realtime, ports);",
           "endmodule",
           f"bind jrx_top jrx_port_log #(.WIDTH($bits({{{', '.join(top_ports)}}}))) u_port_log "
           f"(.ports({{{', '.join(top_ports)}}}));"]
    for module in ["jrx_link", "jrx_link_u0", "jrx_link_u1"]:
        log.append(f"bind {module} jrx_port_log #(.WIDTH($bits({{{', '.join(link_ports)}}}))) u_port_log "
                   f"(.ports({{{', '.join(link_ports)}}}));")
    write(os.path.join(work, "jrx_port_log.sv"), "\n".join(log) + "\n")


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

def build(work, bench_top, bench_file, jobs, source=ROOT):
    out = os.path.join(work, bench_top)
    rtl = sorted(os.path.join(work, "rtl", name) for name in os.listdir(os.path.join(work, "rtl")))
    bench = [os.path.join(source, name) for name in BENCH_FILES + [bench_file]]
    inputs = rtl + bench + [os.path.join(source, "tb/jrx_bench_common.svh"), os.path.join(work, "jrx_port_log.sv")]
    stamp = "\n".join(f"{name} {read(name)}" for name in inputs)
    stamp_file = os.path.join(out, "sources.stamp")
    if os.path.exists(os.path.join(out, "obj", "bench")) and os.path.exists(stamp_file) and read(stamp_file) == stamp:
        return True
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    pdk = os.environ.get("PDK_ROOT", "")
    srams = [os.path.join(pdk, SRAM_DIR, name) for name in SRAM_MODELS]
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--Mdir", os.path.join(out, "obj"),
               "--prefix", "Vbench", "--top-module", bench_top, "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-I" + os.path.join(source, "tb"), "-I" + os.path.join(source, "rtl")] + srams + rtl + bench \
        + [os.path.join(work, "jrx_port_log.sv")]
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


def run(work, bench_top, plusargs, number):
    binary = os.path.join(work, bench_top, "obj", "bench")
    name = f"{bench_top}.{plusargs.strip('+').replace('=', '_')}.{number}"
    result = subprocess.run([binary, "+verilator+seed+1"] + plusargs.split() + [f"+mutant={number}",
                            f"+period_ns={PERIOD_NS}"], cwd=ROOT, capture_output=True, text=True, timeout=1800)
    lines = result.stdout.splitlines()
    with open(os.path.join(work, name + ".log"), "w") as handle:
        handle.write(result.stdout)
    ports = [line for line in lines if line.startswith("PORTS ")]
    notes = [line for line in lines if line.startswith("MUTANT ")]
    verdict = "BENCH PASS" if lines and any(line == "BENCH PASS" for line in lines) else "BENCH FAIL"
    return ports, notes, verdict


def run_all(work, chosen, jobs):
    runs = sorted({(bench, plusargs, 0) for mutant in chosen for bench, plusargs in mutant["runs"]}
                  | {(bench, plusargs, mutant["number"]) for mutant in chosen for bench, plusargs in mutant["runs"]})
    with ThreadPoolExecutor(max_workers=max(1, min(6, jobs))) as pool:
        return dict(zip(runs, pool.map(lambda job: run(work, *job), runs)))


def report(chosen, results):
    failed = False
    print(f"{'Mutant':8}{'Run':44}{'Reference':12}{'Mutant run':12}{'Pins':8}{'Partitions':12}Condition")
    for mutant in chosen:
        for bench, plusargs in mutant["runs"]:
            reference_ports, _, reference_verdict = results[(bench, plusargs, 0)]
            ports, notes, verdict = results[(bench, plusargs, mutant["number"])]
            reached = [note for note in notes if note.startswith(f"MUTANT {mutant['number']} ")]
            verdicts = {}
            differences = []
            for group, prefix in [("pins", f"PORTS {bench}.dut.u_port_log "), ("partitions", f"PORTS {bench}.dut.u_link_")]:
                before = [line for line in reference_ports if line.startswith(prefix)]
                after = [line for line in ports if line.startswith(prefix)]
                verdicts[group] = "same" if before == after else "DIFFER"
                if before != after:
                    for left, right in zip(before, after):
                        if left != right:
                            differences.append(f"{group}, first difference: '{left}' against '{right}'")
                            break
                    else:
                        differences.append(f"{group}: {len(before)} against {len(after)} changes")
            run_name = f"{bench} {plusargs}"
            print(f"{mutant['number']:<8}{run_name:44}{reference_verdict:12}{verdict:12}{verdicts['pins']:8}"
                  f"{verdicts['partitions']:12}{'reached' if reached else 'not reached'}: {mutant['condition']}")
            for note in reached + differences:
                print(f"        {note}")
            if reference_verdict != "BENCH PASS":
                failed = True
    return failed


def main():
    parser = argparse.ArgumentParser(description="directed runs of the mutants argued equivalent")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant_reasons"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", type=int, nargs="*")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    make_sources(work)

    benches = {"jrx_tb": "tb/jrx_tb.sv", "jrx_model_cases_tb": "tests/jrx_model_cases_tb.sv"}
    chosen = [mutant for mutant in MUTANTS if not arguments.only or mutant["number"] in arguments.only]
    needed = sorted({bench for mutant in chosen for bench, _ in mutant["runs"]})
    with ThreadPoolExecutor(max_workers=2) as pool:
        built = dict(zip(needed, pool.map(lambda bench: build(work, bench, benches[bench], arguments.jobs), needed)))
    for bench, status in built.items():
        if not status:
            sys.exit(f"check-mutant-reasons: FAIL, build of {bench} (see {work}/{bench}/build.log)")

    results = run_all(work, chosen, arguments.jobs)
    if report(chosen, results):
        print("check-mutant-reasons: FAIL, a reference run did not pass")
        return 1
    print("check-mutant-reasons: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
