#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py  Strict antenna deck runs and their markers
# ============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Edits that make the kit's deck strict, as they must read in the copy
STRICT_EDITS = [
    "put('has_diode', 0)",
    '{ "d" => diode, var =>',
    "area(d) > 0.16 ? 0 : area(#{var})",
]

# Categories that the deck writes, empty or not
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
CATEGORIES += [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
CATEGORIES += [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]

# Cumulative ratio that each layer's rule compares
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for metal, ratio in zip(METALS, METAL_RATIOS):
    RATIO_OF[f"Ant.b_{metal}"] = RATIO_OF[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(VIAS, VIA_RATIOS):
    RATIO_OF[f"Ant.d_{via}"] = RATIO_OF[f"Ant.f_{via}"] = ratio

# Ratios between the limit and this value are listed apart, and still fail
BAND_LIMIT = 220.0

# Kit layers of the fault layout
FAULT_LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Fault layout
# ----------------------------------------------------------------------------

def write_fault(path):
    """One gate on 60 um of Metal2, whose only diffusion joins on Metal3."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_fault")
    layers = {name: layout.layer(*number) for name, number in FAULT_LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    # Gate and its poly contact
    box("Activ", 0.0, 0.0, 1.0, 0.5)
    box("GatPoly", 0.435, -0.3, 0.565, 1.1)
    box("GatPoly", 0.3, 1.1, 0.7, 1.5)
    box("Cont", 0.42, 1.22, 0.58, 1.38)
    box("Metal1", 0.3, 1.1, 0.7, 1.5)
    box("Via1", 0.405, 1.205, 0.595, 1.395)

    # Long Metal2 wire
    box("Metal2", 0.3, 1.1, 60.3, 1.5)

    # Driver diffusion, reached only over Metal3
    box("Via2", 59.0, 1.2, 59.19, 1.39)
    box("Metal3", 58.8, 1.1, 70.4, 1.5)
    box("Via2", 70.0, 1.2, 70.19, 1.39)
    box("Metal2", 69.8, 1.1, 70.4, 1.5)
    box("Via1", 70.0, 1.2, 70.19, 1.39)
    box("Metal1", 69.8, 0.0, 70.4, 1.5)
    box("Cont", 70.02, 0.17, 70.18, 0.33)
    box("Activ", 69.6, 0.0, 70.6, 0.5)

    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))


# ----------------------------------------------------------------------------
# Report reading
# ----------------------------------------------------------------------------

def parse_polygon(text):
    points = []
    for pair in text.split(";"):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    return points


def read_report(path, top):
    """Markers of a .lyrdb, with the limit and ratio of their rule."""
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CheckError(f"{path}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path}: not a report database")

    categories = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        numbers = re.findall(r"(\d+(?:\.\d+)?)\.?$", description.strip())
        categories[name] = float(numbers[0]) if numbers else None
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise CheckError(f"{path}: categories missing: {' '.join(missing)}")

    # Every marker cell must be placed in the top. A marker in a cell holds
    # for each of its instances, so its place is given in the cell.
    parents = {}
    for cell in root.iterfind("cells/cell"):
        reference = cell.find("references/ref")
        if reference is not None:
            parents[cell.findtext("name")] = reference.findtext("parent")

    def check_placed(cell):
        seen = set()
        while cell != top:
            if cell in seen or cell not in parents:
                raise CheckError(f"{path}: cell {cell} has no path to {top}")
            seen.add(cell)
            cell = parents[cell]

    markers = []
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        marker = {"rule": category, "cell": cell, "shape": None, "values": {}}
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            named = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            shape = re.fullmatch(r"polygon: \((.*)\)", text)
            box = re.fullmatch(r"box: \((.*)\)", text)
            if named:
                marker["values"][named.group(1)] = float(named.group(2))
            elif shape:
                marker["shape"] = parse_polygon(shape.group(1))
            elif box:
                marker["shape"] = parse_polygon(box.group(1))
            else:
                raise CheckError(f"{path}: marker value '{text}' not understood")
        if marker["shape"] is None:
            raise CheckError(f"{path}: marker of {category} without a shape")
        check_placed(cell)
        xs = [x for x, _ in marker["shape"]]
        ys = [y for _, y in marker["shape"]]
        marker["centre"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        marker["limit"] = categories.get(category)
        ratio = RATIO_OF.get(category)
        marker["ratio"] = marker["values"].get(ratio) if ratio else None
        markers.append(marker)
    return markers


def group_nets(markers):
    """Markers of one net share a cell and the ratio of every layer.

    Each rule adds its own cumulative sums to the markers, so only the
    ratios per layer are compared.
    """
    nets = {}
    for marker in markers:
        ratios = [(name, round(value, 4)) for name, value in marker["values"].items() if not name.startswith("sum_")]
        key = (marker["cell"], tuple(sorted(ratios)))
        if not marker["values"]:
            key += (marker["centre"],)
        net = nets.setdefault(key, {"cell": marker["cell"], "rules": {}, "gates": set(), "ratio": None, "limit": None})
        net["gates"].add(marker["centre"])
        net["rules"][marker["rule"]] = net["rules"].get(marker["rule"], 0) + 1
        if marker["ratio"] is not None and (net["ratio"] is None or marker["ratio"] > net["ratio"]):
            net["ratio"], net["limit"] = marker["ratio"], marker["limit"]
    return sorted(nets.values(), key=lambda net: min(net["gates"]))


# ----------------------------------------------------------------------------
# Deck runs
# ----------------------------------------------------------------------------

def check_deck(deck):
    if not deck.exists():
        raise CheckError(f"deck {deck} not found")
    text = deck.read_text()
    for edit in STRICT_EDITS:
        if edit not in text:
            raise CheckError(f"deck {deck} lacks the strict edit {edit}")
    if "script_dir = File" in text:
        raise CheckError(f"deck {deck} still takes its rule values from its own folder")


def start_run(deck, out, name, gds, top, threads):
    report = out / f"{name}.lyrdb"
    log = out / f"{name}.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={out / (name + '.deck.log')}"]
    (out / f"{name}.cmd").write_text(" ".join(command) + "\n")
    handle = open(log, "w")
    try:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        handle.close()
        raise CheckError(f"{name}: klayout did not start: {error}")
    return {"name": name, "top": top, "gds": gds, "report": report, "log": log,
            "process": process, "handle": handle, "start": time.time()}


def finish_run(run, deadline):
    try:
        run["process"].wait(timeout=max(1.0, deadline - time.time()))
    except subprocess.TimeoutExpired:
        run["process"].kill()
        run["process"].wait()
        run["handle"].close()
        raise CheckError(f"{run['name']}: time-out, klayout stopped")
    run["handle"].close()
    minutes = (time.time() - run["start"]) / 60
    if run["process"].returncode != 0:
        raise CheckError(f"{run['name']}: klayout exit {run['process'].returncode} (see {run['log']})")
    errors = [line for line in run["log"].read_text(errors="replace").splitlines() if re.search(r"\berror\b", line, re.I)]
    if errors:
        raise CheckError(f"{run['name']}: klayout reported: {errors[0].strip()}")
    if not run["report"].exists():
        raise CheckError(f"{run['name']}: no report {run['report']}")
    return minutes


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summarize(name, report, markers, minutes):
    lines = [f"{name}: {len(markers)} markers, {report} ({minutes:.1f} min)"]
    if not markers:
        return lines, []

    counts = {}
    for marker in markers:
        counts[marker["rule"]] = counts.get(marker["rule"], 0) + 1
    lines.append(f"  {'rule':<18} {'markers':>7}")
    order = {rule: index for index, rule in enumerate(CATEGORIES)}
    for rule in sorted(counts, key=lambda rule: (order.get(rule, len(order)), rule)):
        lines.append(f"  {rule:<18} {counts[rule]:>7}")

    nets = group_nets(markers)
    lines.append("  Nets by gate, at x and y in their cell (every instance of it):")
    lines.append(f"  {'net':>4} {'cell':<16} {'x (um)':>9} {'y (um)':>9} {'gates':>5} {'ratio':>8} {'limit':>7}  rules")
    band = []
    for index, net in enumerate(nets, 1):
        x, y = min(net["gates"])
        ratio = f"{net['ratio']:.1f}" if net["ratio"] is not None else "--"
        limit = f"{net['limit']:.0f}" if net["limit"] is not None else "--"
        rules = sorted(net["rules"], key=lambda rule: (order.get(rule, len(order)), rule))
        rules = f"{rules[0]} to {rules[-1]} ({len(rules)} rules)" if len(rules) > 2 else " ".join(rules)
        lines.append(f"  {index:>4} {net['cell']:<16} {x:>9.3f} {y:>9.3f} {len(net['gates']):>5} {ratio:>8} {limit:>7}  {rules}")
        if net["ratio"] is not None and net["limit"] is not None and net["limit"] < net["ratio"] <= BAND_LIMIT:
            band.append(f"{name} net {index} at {x:.3f} {y:.3f}: ratio {ratio}")
    return lines, band


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-fault", type=pathlib.Path)
    parser.add_argument("--deck", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=10800.0)
    parser.add_argument("levels", nargs="*", help="NAME=GDS:TOPCELL")
    arguments = parser.parse_args()

    if arguments.write_fault:
        write_fault(arguments.write_fault)
        print(f"antenna fault layout: {arguments.write_fault}")
        return 0

    try:
        if not arguments.deck or not arguments.out or not arguments.levels:
            raise CheckError("usage: antenna_strict.py --deck DECK --out DIR NAME=GDS:TOP ...")
        check_deck(arguments.deck)
        arguments.out.mkdir(parents=True, exist_ok=True)
        levels = []
        for level in arguments.levels:
            name, _, rest = level.partition("=")
            gds, _, top = rest.rpartition(":")
            if not name or not gds or not top:
                raise CheckError(f"level '{level}' is not NAME=GDS:TOPCELL")
            if not os.path.isfile(gds):
                raise CheckError(f"{name}: GDS {gds} not found")
            levels.append((name, os.path.abspath(gds), top))
    except CheckError as error:
        print(f"check-antenna-strict: FAIL, {error}")
        return 1

    # Both levels at once, each on its own threads
    deadline = time.time() + arguments.timeout
    try:
        runs = [start_run(arguments.deck.resolve(), arguments.out.resolve(), name, gds, top, arguments.threads)
                for name, gds, top in levels]
    except CheckError as error:
        print(f"check-antenna-strict: FAIL, {error}")
        return 1

    failures, band, lines = [], [], []
    for run in runs:
        try:
            minutes = finish_run(run, deadline)
            markers = read_report(run["report"], run["top"])
        except CheckError as error:
            failures.append(str(error))
            lines.append(f"{run['name']}: no result, {error}")
            continue
        run_lines, run_band = summarize(run["name"], run["report"], markers, minutes)
        lines += run_lines
        band += run_band
        if markers:
            failures.append(f"{run['name']}: {len(markers)} markers")

    if band:
        lines.append("Ratios between the limit and 220 (they fail too):")
        lines += [f"  {entry}" for entry in band]
    verdict = "PASS" if not failures else "FAIL, " + "; ".join(failures)
    lines.append(f"check-antenna-strict: {verdict}")
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
