#!/usr/bin/env python3
# ============================================================================
# check_sysref_capture.py  SDF netlist runs of the SYSREF capture edge
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

CHECK = "check-sysref-capture"
LEVELS = ("jrx_top", "jrx_link")
LINKS = ("u_link_0", "u_link_1", "u_link_2", "u_link_3")
PERIODS = {"a": 7.272, "b": 10.0}
DEVICE_CLOCKS = {"a": "dev_clk_a", "b": "dev_clk_b"}
TOLERANCE = 0.10
CAPTURE_TO_ZERO = 4
SRAM_MODELS = ("RM_IHPSG13_2P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Cells without function or delay arcs, left out of the simulated netlist
# because Icarus looks up every annotated instance by a linear search
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antennanp)\w*$")


def fail(message):
    print(f"{CHECK}: FAIL, {message}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^[ \t]*(?!module\b)([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n",
                      re.M | re.S)


def prepare_netlist(source, target):
    """Drops the physical cells and replaces the dots of escaped names."""
    text = read(source)
    removed = set()

    def drop(match):
        if PHYSICAL_CELLS.match(match.group(1)):
            removed.add(match.group(2).strip().lstrip("\\"))
            return ""
        return match.group(0)

    text = INSTANCE.sub(drop, text)

    # Icarus 13.0 splits SDF instance paths at every dot, escaped or not
    text = re.sub(r"\\\S+", lambda match: match.group(0).replace(".", "_"), text)

    names = [match.group(2).strip() for match in INSTANCE.finditer(text)]
    if len(names) != len(set(names)):
        fail(f"instance names of {source} are not unique once dots are replaced")
    write(target, text)
    return text, {name.replace(".", "_") for name in removed}


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        found[match.group(2).strip()] = (match.group(1), pins)
    return found


def driver(cells, net, pin="Q"):
    names = [name for name, (_, pins) in cells.items() if pins.get(pin) == net]
    if len(names) != 1:
        fail(f"{len(names)} registers drive {net} on {pin}")
    return names[0]


def reference(name):
    """Hierarchical reference to an instance or net of the netlist."""
    return name + " " if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
# Entries that Icarus 13.0 can't take are taken out and counted here, so
# that any SDF message at run time is a failure.

def triples(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+", text)]


def endpoint(name):
    """(instance path, pin, has index) of an SDF port path."""
    parts = re.split(r"(?<!\\)/", name)
    return "/".join(parts[:-1]), parts[-1], bool(re.search(r"(?<!\\)\[\d+\]$", parts[-1]))


def prepare_sdf(source, target, removed, partitions):
    text = read(source).replace("\\.", "_")
    counts = {"conditional arcs": 0, "timing check blocks": 0, "physical cell entries": 0,
              "wires to physical cells": 0, "wires to a port bit": 0, "memory bit arcs merged": 0}
    largest = {"conditional arcs": 0.0, "wires to a port bit": 0.0, "memory bit spread": 0.0}
    kept_cells = []
    cells = text.split("\n (CELL\n")
    for index, cell in enumerate(cells):
        if index == 0:
            kept_cells.append(cell)
            continue
        type_match = re.search(r'\(CELLTYPE "([^"]+)"\)', cell)
        instance_match = re.search(r"\(INSTANCE ?([^)]*)\)", cell)
        if not type_match or not instance_match:
            fail(f"{source}: cell {index} not understood")
        if instance_match.group(1).replace("\\", "") in removed:
            counts["physical cell entries"] += 1
            continue

        # Conditional arcs, against the unconditional arc of the same pins
        conditional = re.findall(r"\n\s*\(COND [^\n]*\n\s*\(IOPATH (\S+) (\S+) (.*)\)\)", cell)
        cell = re.sub(r"\n\s*\(COND [^\n]*\n\s*\(IOPATH [^\n]*\)\)", "", cell)
        plain = {(source_pin, target_pin): triples(values) for source_pin, target_pin, values
                 in re.findall(r"\n\s*\(IOPATH (\S+) (\S+) (.*)\)(?=\n)", cell)}
        for source_pin, target_pin, values in conditional:
            base = plain.get((source_pin, target_pin))
            if base is None:
                fail(f"{source}: conditional arc {source_pin} -> {target_pin} of "
                     f"{instance_match.group(1)} has no unconditional entry")
            values = triples(values)
            if len(base) == len(values):
                difference = max(abs(first - second) for first, second in zip(base, values))
                largest["conditional arcs"] = max(largest["conditional arcs"], difference)
            counts["conditional arcs"] += 1

        cell, checks = re.subn(r"\n  \(TIMINGCHECK\n(?:    [^\n]*\n)*  \)", "", cell)
        counts["timing check blocks"] += checks

        # One vector arc per memory output bus, with the latest bit's delays
        if type_match.group(1).startswith("RM_IHPSG13"):
            buses = {}
            for match in re.finditer(r"\n(\s*)\(IOPATH (\w+) (\w+)\[\d+\] (.*)\)(?=\n)", cell):
                buses.setdefault((match.group(1), match.group(2), match.group(3)), []).append(
                    re.findall(r"\(([^()]*)\)", match.group(4)))
                counts["memory bit arcs merged"] += 1
            merged = ""
            for (indent, source_pin, bus), bits in buses.items():
                latest = []
                for position in range(len(bits[0])):
                    values = [triples(bit[position]) for bit in bits]
                    spread = max(max(value) for value in values) - min(min(value) for value in values)
                    largest["memory bit spread"] = max(largest["memory bit spread"], spread)
                    latest.append(":".join("%.4f" % max(value[slot] for value in values) for slot in range(3)))
                merged += f"\n{indent}(IOPATH (posedge {source_pin}) {bus} " + " ".join(f"({triple})" for triple in latest) + ")"
            cell = re.sub(r"\n\s*\(IOPATH \w+ \w+\[\d+\] .*\)(?=\n)", "", cell)
            cell = cell.replace("\n   (ABSOLUTE", "\n   (ABSOLUTE" + merged, 1)

        # Wires
        lines = []
        for line in cell.split("\n"):
            match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$", line)
            if match:
                ends = [endpoint(match.group(1)), endpoint(match.group(2))]
                if any(path.replace("\\", "") in removed for path, _, _ in ends):
                    counts["wires to physical cells"] += 1
                    continue
                if any(indexed and (path == "" or path in partitions) for path, _, indexed in ends):
                    counts["wires to a port bit"] += 1
                    largest["wires to a port bit"] = max(largest["wires to a port bit"],
                                                         max(triples(match.group(3))))
                    continue
            lines.append(line)
        kept_cells.append("\n".join(lines))
    write(target, "\n (CELL\n".join(kept_cells))
    return counts, largest


def window(sdf_file, instance):
    """Setup and hold of the rising D at a register, from the SDF."""
    text = read(sdf_file)
    name = re.escape(instance.lstrip("\\").replace("/", "\\/"))
    match = re.search(r"\(INSTANCE " + name + r"\)(.*?)\n \)", text, re.S)
    if not match:
        fail(f"{instance} not found in {sdf_file}")
    setup = re.search(r"\(SETUP \(posedge D\) \(posedge CLK\) \(([^)]*)\)\)", match.group(1))
    hold = re.search(r"\(HOLD \(posedge D\) \(posedge CLK\) \(([^)]*)\)\)", match.group(1))
    if not setup or not hold:
        fail(f"no setup or hold of D at {instance} in {sdf_file}")
    return max(triples(setup.group(1))), max(triples(hold.group(1)))


def references(path):
    """Insertion and path figures of OpenSTA, by clock."""
    figures = {}
    for line in read(path).splitlines():
        match = re.match(r"reference\s+(\S+)\s+(\S+)\s+insertion ([\d.]+) ns\s+path ([\d.]+) ns\s+register (\S+)", line)
        if match:
            figures[match.group(1)] = (float(match.group(3)), float(match.group(4)), match.group(5))
    if not figures:
        fail(f"no reference figures in {path}")
    return figures


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def simulate(work, run, files, setup, hold, time_limit):
    mode, corner, arrival = run
    log = os.path.join(work, f"mode_{mode}_{corner}_{arrival:.3f}.log")
    command = ["vvp", "-n", os.path.join(work, "bench.vvp"), "-sdf-warn",
               f"+mode={mode}", f"+corner={corner}", f"+arrival={arrival:.4f}",
               f"+setup={setup:.4f}", f"+hold={hold:.4f}",
               f"+top_sdf={files['jrx_top', corner]}", f"+link_sdf={files['jrx_link', corner]}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=time_limit).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return run, log, status, time.time() - start


def parse(log):
    text = read(log)
    found = {"messages": [line for line in text.splitlines()
                          if re.match(r"(SDF|VPI) (ERROR|WARNING|error)|.*ERROR:", line)],
             "errors": re.findall(r"^error: (.*)$", text, re.M)}
    patterns = {
        "insertion": r"^insertion: sample register ([\d.]+) ns \(([\d.]+) to ([\d.]+)\), counter register ([\d.]+) ns",
        "partition": r"^partition: [^,]+, insertion ([\d.]+) ns, path ([\d.]+) ns",
        "sysref": r"^sysref: at the sample register ([\d.-]+) ns after the pin edge, path ([\d.-]+) ns",
        "window": r"^window: ([\d.-]+) ns before the next sample clock, ([\d.e+-]+) ns after",
        "trace": r"^trace:(.*)$",
        "result": r"^result: capture edge (-?\d+), counter at frame 0 phase 0 after edge (-?\d+), (\d+) errors",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        found[key] = match.groups() if match else None
    return found


def compare(measured, expected):
    deviation = (measured - expected) / expected
    return deviation, abs(deviation) <= TOLERANCE


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--sdf-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=3600)
    parser.add_argument("runs", nargs="+", help="MODE:CORNER:ARRIVAL, for example a:slow:0.4")
    arguments = parser.parse_args()

    started = time.time()
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    runs = []
    for text in arguments.runs:
        match = re.fullmatch(r"([ab]):(slow|fast):(-?[\d.]+)", text)
        if not match:
            fail(f"run {text} not understood")
        runs.append((match.group(1), match.group(2), float(match.group(3))))
    corners = sorted({corner for _, corner, _ in runs})

    # Tools and files
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    version = re.search(r"Icarus Verilog version (\d+)", subprocess.run(
        ["iverilog", "-V"], capture_output=True, text=True).stdout)
    if not version or int(version.group(1)) < 13:
        fail("Icarus Verilog 13 or later needed for SDF wire delays")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT not set")
    cell_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    bench = os.path.join(repository, "tests/sysref_capture_tb.v")
    models = [os.path.join(sram_dir, name) for name in SRAM_MODELS]
    sdf_sources = {(level, corner): os.path.join(arguments.sdf_dir, level, corner, f"{level}.sdf")
                   for level in LEVELS for corner in corners}
    reference_files = {(level, corner): os.path.join(arguments.sdf_dir, level, corner, f"reference_{corner}.txt")
                       for level in LEVELS for corner in corners}
    needed = [arguments.top_netlist, arguments.link_netlist, bench, *models,
              os.path.join(cell_dir, "sg13g2_stdcell.v"), os.path.join(cell_dir, "sg13g2_udp.v"),
              *sdf_sources.values(), *reference_files.values()]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Netlists
    top_text, top_removed = prepare_netlist(arguments.top_netlist, os.path.join(work, "jrx_top.v"))
    link_text, link_removed = prepare_netlist(arguments.link_netlist, os.path.join(work, "jrx_link.v"))
    print(f"{CHECK}: netlists {arguments.top_netlist} and {arguments.link_netlist}, "
          f"{len(top_removed)} and {len(link_removed)} fill, decap and diode cells left out")

    # Probes
    top_cells = instances(top_text)
    link_cells = instances(link_text)
    sample = driver(top_cells, "\\u_sysref/sysref_sample")
    counter = driver(top_cells, "lmfc_phase")
    for name in [f"\\lmfc_frame[{bit}]" for bit in range(8)] + ["lmfc_phase", "lmfc_valid"]:
        if not re.search(r"\b(wire|output)\s+" + re.escape(reference(name)), top_text):
            fail(f"counter net {name} not found in the top netlist")
    link_register = references(reference_files["jrx_link", corners[0]])["core_clk"][2]
    link_register = link_register if link_register in link_cells else "\\" + link_register
    if link_register not in link_cells:
        fail(f"partition register {link_register} not found in the partition netlist")
    frame_nets = [reference("\\lmfc_frame[%d]" % bit) for bit in range(7, -1, -1)]
    frame = ", ".join(f"dut.{net}" for net in frame_nets)
    probes = [f"`define SAMPLE_CELL  dut.{reference(sample)}",
              f"`define COUNTER_CELL dut.{reference(counter)}",
              f"`define FRAME        {{{frame}}}",
              "`define PHASE        dut.lmfc_phase",
              "`define VALID        dut.lmfc_valid",
              f"`define LINK_CELL    dut.u_link_0.{reference(link_register)}"]
    write(os.path.join(work, "sysref_probes.vh"), "\n".join(probes) + "\n")
    print(f"{CHECK}: sample register {sample.lstrip(chr(92))}, counter register {counter.lstrip(chr(92))}, "
          f"partition register {link_register.lstrip(chr(92))}")

    # Delays
    files = {}
    for (level, corner), source in sdf_sources.items():
        removed = top_removed if level == "jrx_top" else link_removed
        partitions = set(LINKS) if level == "jrx_top" else set()
        files[level, corner] = os.path.join(work, f"{level}_{corner}.sdf")
        counts, largest = prepare_sdf(source, files[level, corner], removed, partitions)
        origin = re.search(r"^source\s+(.*)$", read(reference_files[level, corner]), re.M)
        if not origin:
            fail(f"no source line in {reference_files[level, corner]}")
        print(f"{CHECK}: {level} {corner}, SDF {source} written by OpenSTA from {origin.group(1)}")
        print(f"{CHECK}:   left out for Icarus: " + ", ".join(f"{count} {name}" for name, count in counts.items())
              + f"; conditional arcs differ from the applied ones by {largest['conditional arcs']:.4f} ns at most,"
              + f" port bit wires are {largest['wires to a port bit']:.4f} ns at most,"
              + f" memory output bits differ by {largest['memory bit spread']:.4f} ns at most")
    windows = {corner: window(sdf_sources["jrx_top", corner], sample) for corner in corners}

    # Compilation, with the cells in picoseconds rather than 10 ps steps
    cells = read(os.path.join(cell_dir, "sg13g2_stdcell.v"))
    cells, steps = re.subn(r"^`timescale 1ns/10ps", "`timescale 1ns/1ps", cells, flags=re.M)
    if steps < 20:
        fail(f"cell models: {steps} time scales replaced")
    write(os.path.join(work, "sg13g2_stdcell.v"), cells)
    command = ["iverilog", "-g2005", "-gspecify", "-ginterconnect", "-Tmax", "-o", os.path.join(work, "bench.vvp"),
               "-s", "sysref_capture_tb", "-I", work, bench, os.path.join(work, "jrx_top.v"),
               os.path.join(work, "jrx_link.v"), *models, os.path.join(work, "sg13g2_stdcell.v"),
               os.path.join(cell_dir, "sg13g2_udp.v")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    write(os.path.join(work, "compile.log"), result.stdout + result.stderr)
    unexpected = [line for line in (result.stdout + result.stderr).splitlines()
                  if line and not re.search(r"warning: Timing checks are not supported|"
                                            r"sorry: ifnone with an edge-sensitive path", line)]
    if result.returncode != 0 or unexpected:
        print("\n".join(unexpected[:20]))
        fail(f"compilation ended with status {result.returncode}, see {work}/compile.log")

    # Runs, a few at a time
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(simulate, work, run, files, *windows[run[1]], arguments.time_limit) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            run, log, status, seconds = future.result()
            outcomes[run] = (parse(log), log, status, seconds)
            print(f"{CHECK}: mode {run[0]} {run[1]:<4} {run[2]:7.3f} ns done in {seconds:5.0f} s")

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    problems = []
    phases = {}
    print()
    print(f"{'mode':<5} {'corner':<7} {'arrival':>8} {'at D':>8} {'to clock':>9} {'capture':>8} "
          f"{'frame 0':>8} {'sample clock':>13} {'OpenSTA':>8} {'path':>7} {'OpenSTA':>8} {'partition':>10} {'OpenSTA':>8}")
    for run in runs:
        mode, corner, arrival = run
        found, log, status, seconds = outcomes[run]
        label = f"mode {mode}, {corner}, {arrival:.3f} ns"
        if status != 0:
            problems.append(f"{label}: simulation ended with status {status}, see {log}")
        for message in found["messages"][:5]:
            problems.append(f"{label}: {message}")
        if len(found["messages"]) > 5:
            problems.append(f"{label}: {len(found['messages']) - 5} further SDF messages")
        for error in found["errors"]:
            problems.append(f"{label}: {error}")
        if not all(found[key] for key in ("insertion", "partition", "sysref", "window", "trace", "result")):
            problems.append(f"{label}: result lines missing, see {log}")
            continue

        capture, zero, errors = (int(value) for value in found["result"])
        phases.setdefault(mode, []).append((run, capture, zero, found["trace"][0].strip()))
        if capture >= 0 and zero != capture + CAPTURE_TO_ZERO:
            problems.append(f"{label}: counter at frame 0 after edge {zero}, not {CAPTURE_TO_ZERO} after "
                            f"the capture edge {capture}")

        # Annotation against OpenSTA
        sta_insertion, sta_path, _ = references(reference_files["jrx_top", corner])[DEVICE_CLOCKS[mode]]
        sta_link, sta_link_path, _ = references(reference_files["jrx_link", corner])["core_clk"]
        insertion = float(found["insertion"][0])
        link_insertion, link_path = (float(value) for value in found["partition"])
        path = float(found["sysref"][1])
        figures = []
        for name, measured, expected in (("sample clock insertion", insertion, sta_insertion),
                                         ("SYSREF path", path, sta_path),
                                         ("partition clock insertion", link_insertion, sta_link),
                                         ("partition data path", link_path, sta_link_path)):
            deviation, close = compare(measured, expected)
            figures.append((measured, expected))
            if not close:
                problems.append(f"{label}: {name} {measured:.4f} ns against {expected:.4f} ns of OpenSTA "
                                f"({100 * deviation:+.1f}%), the SDF is not applied")
        if float(found["insertion"][2]) >= PERIODS[mode]:
            problems.append(f"{label}: clock insertion over one period, edges can't be told apart")
        print(f"{mode:<5} {corner:<7} {arrival:8.3f} {float(found['sysref'][0]):8.3f} {float(found['window'][0]):9.3f} "
              f"{capture:8d} {zero:8d} {figures[0][0]:13.3f} {figures[0][1]:8.3f} {figures[1][0]:7.3f} "
              f"{figures[1][1]:8.3f} {figures[2][0]:10.3f} {figures[2][1]:8.3f}")

    # One phase per mode
    print()
    for mode, entries in sorted(phases.items()):
        captures = sorted({capture for _, capture, _, _ in entries})
        traces = {trace for _, _, _, trace in entries}
        print(f"{CHECK}: mode {mode}, capture edges {captures}, {len(traces)} distinct counter traces over "
              f"{len(entries)} runs")
        if len(captures) > 1 or len(traces) > 1:
            for run, capture, zero, trace in entries:
                print(f"    {run[1]:<4} {run[2]:7.3f} ns  capture edge {capture}, frame 0 after edge {zero}, "
                      f"counter after edges 0 to 9: {' '.join(trace.split()[:10])}")
            problems.append(f"mode {mode}: SYSREF taken on {len(captures)} different core edges")

    summary = os.path.join(work, "summary.txt")
    write(summary, "\n".join(f"{run}: {outcomes[run][0]['result']}" for run in runs) + "\n"
          + "\n".join(problems) + "\n")
    print(f"{CHECK}: {len(runs)} runs in {time.time() - started:.0f} s, logs in {work}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} problems")
    print(f"{CHECK}: PASS, one capture edge and counter phase per mode over {len(runs)} runs")


if __name__ == "__main__":
    main()
