#!/usr/bin/env python3
# ============================================================================
# handoff_abstract_compare.py  Port timing of the top's view against flat
# ============================================================================

import argparse
import re
import sys

# Like for like, the view must give the flat figures to within a tenth of
# the hold uncertainty
TOLERANCE = 0.005

INPUT_GROUPS = (("sysref", r"sysref$"), ("rx_data_N", r"rx_data_\d\["), ("AXI4-Lite inputs", r"s_axi_"))
OUTPUT_GROUPS = (("sync_n_N", r"sync_n_\d$"), ("out_data_N", r"out_data_\d\["), ("out_clk_N", r"out_clk_\d$"),
                 ("AXI4-Lite outputs", r"s_axi_"))


def read_figures(path):
    """{(variant, port, clock): (kind, first, second)}, None for no path."""
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"abstract timing: FAIL, {error}")
    if len(lines) < 3 or not lines[0].startswith("run ") or lines[-1] != "complete":
        sys.exit(f"abstract timing: FAIL, {path} is incomplete")
    for line in lines[1:-1]:
        words = line.split()
        if len(words) != 6 or words[1] not in ("input", "output"):
            sys.exit(f"abstract timing: FAIL, {path}: line not understood: {line}")
        variant, kind, port, clock, first, second = words
        value = [None if word == "-" else float(word) for word in (first, second)]
        figures[(variant, port, clock)] = (kind, *value)
    return lines[0].split()[1:], figures


def group_of(kind, port):
    for name, pattern in INPUT_GROUPS if kind == "input" else OUTPUT_GROUPS:
        if re.match(pattern, port):
            return name
    return None


def clock_group(clock):
    return re.sub(r"rx_clk_\d$", "rx_clk_N", clock)


def worst(values, largest=True):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return max(values) if largest else min(values)


def text(value):
    return "-" if value is None else f"{value:8.3f}"


def ddr_windows(figures, variant):
    """Data minus forwarded clock at the pins, earliest and latest, per link and clock."""
    windows = {}
    for (entry_variant, port, clock), (kind, latest, earliest) in figures.items():
        match = re.match(r"out_data_(\d)\[", port)
        if entry_variant != variant or not match or latest is None:
            continue
        link = match.group(1)
        _, clock_latest, clock_earliest = figures[(variant, f"out_clk_{link}", clock)]
        low, high = windows.get((link, clock), (None, None))
        low = earliest - clock_latest if low is None else min(low, earliest - clock_latest)
        high = latest - clock_earliest if high is None else max(high, latest - clock_earliest)
        windows[(link, clock)] = (low, high)
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    flat_run, flat = read_figures(options.flat)
    view_run, view = read_figures(options.view)
    faults = []
    if flat_run[1] != view_run[1]:
        faults.append(f"corners differ: flat {flat_run[1]}, view {view_run[1]}")

    # Every port and clock on both sides, with a path on both or on neither
    for key in sorted(set(flat) | set(view)):
        if key not in flat or key not in view:
            faults.append(f"{' '.join(key)} only in the {'view' if key in view else 'flat'} figures")
            continue
        for index, label in ((1, "setup or latest"), (2, "hold or earliest")):
            if (flat[key][index] is None) != (view[key][index] is None):
                faults.append(f"{' '.join(key)}: {label} has a path in only one of the two")

    # Per group and clock: worst figure of each side and largest difference
    rows = []
    groups = {}
    for key in sorted(set(flat) & set(view)):
        variant, port, clock = key
        kind = flat[key][0]
        name = group_of(kind, port)
        if name is None:
            faults.append(f"{port}: no interface group")
            continue
        groups.setdefault((variant, kind, name, clock_group(clock)), []).append(key)
    for (variant, kind, name, clock), keys in sorted(groups.items()):
        columns = ("setup", "hold") if kind == "input" else ("latest", "earliest")
        for index, column in enumerate(columns, 1):
            largest = column != "earliest"
            flat_worst = worst([flat[key][index] for key in keys], largest)
            view_worst = worst([view[key][index] for key in keys], largest)
            differences = [(view[key][index] - flat[key][index], key[1]) for key in keys
                           if flat[key][index] is not None and view[key][index] is not None]
            if not differences:
                continue
            difference, port = max(differences, key=lambda item: abs(item[0]))
            rows.append((variant, name, clock, column, flat_worst, view_worst, difference, port))

            # Like for like, each figure within the tolerance. A view arc
            # holds one delay, the latest, so an earliest arrival may lie
            # anywhere between the flat earliest and latest.
            if variant != "nominal":
                continue
            for key in keys:
                flat_value, view_value = flat[key][index], view[key][index]
                if flat_value is None or view_value is None:
                    continue
                if column == "earliest":
                    low, high = flat_value - TOLERANCE, flat[key][1] + TOLERANCE
                    if not low <= view_value <= high:
                        faults.append(f"{key[1]} {key[2]} earliest {view_value:.4f} outside the flat "
                                      f"{flat_value:.4f} to {flat[key][1]:.4f}")
                elif abs(view_value - flat_value) > TOLERANCE:
                    faults.append(f"{key[1]} {key[2]} {column} {view_value:.4f}, flat {flat_value:.4f}")

    corner = flat_run[1]
    with open(options.table, "w") as handle:
        handle.write(f"Port timing of the top, {corner} corner: flat netlist with parasitics against the view\n")
        handle.write("Inputs: setup and hold at the pin. Outputs: latest and earliest arrival at the pin. ns.\n\n")
        handle.write(f"{'variant':8s} {'interface':18s} {'clock':9s} {'figure':8s} {'flat':>8s} {'view':>8s} "
                     f"{'largest':>8s}  port\n")
        for variant, name, clock, column, flat_worst, view_worst, difference, port in rows:
            handle.write(f"{variant:8s} {name:18s} {clock:9s} {column:8s} {text(flat_worst)} {text(view_worst)} "
                         f"{difference:8.3f}  {port}\n")
        handle.write("\nDDR data minus out_clk at the pins, earliest and latest, without derates\n\n")
        flat_windows = ddr_windows(flat, "nominal")
        view_windows = ddr_windows(view, "nominal")
        for link, clock in sorted(flat_windows):
            low, high = flat_windows[(link, clock)]
            view_low, view_high = view_windows.get((link, clock), (None, None))
            handle.write(f"link {link} {clock:9s} flat {low:7.3f} {high:7.3f}   view {text(view_low)} {text(view_high)}\n")
        for fault in faults:
            handle.write(f"FAIL  {fault}\n")

    print("".join(line for line in open(options.table) if not line.startswith("FAIL")), end="")
    for fault in faults[:40]:
        print(f"FAIL  {fault}")
    if len(faults) > 40:
        print(f"FAIL  ... {len(faults) - 40} more in {options.table}")
    verdict = "FAIL" if faults else "PASS"
    print(f"abstract timing: {verdict}, {corner}, {len(flat)} flat and {len(view)} view figures, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
