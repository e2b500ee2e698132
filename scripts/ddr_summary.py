#!/usr/bin/env python3
# ============================================================================
# ddr_summary.py  Tables and limits of the DDR skew runs
# ============================================================================

import argparse
import csv
import pathlib
import re
import sys

LINKS = range(4)
BUS_WIDTH = 32
CORNERS = ("slow", "typ", "fast")

# Skew limit at the pins, both out_clk_N edges (specification, section 9.1)
SKEW_LIMIT = 1.0

# Sign-off uncertainty, setup 3% of the core period T and hold 50 ps. The
# window at the pins is [-1.0 + 0.05, 1.0 - 0.03 T]:
#   mode_a  T = 7.272 ns  0.03 T = 0.218 ns  window -0.95 to +0.782 ns
#   mode_b  T = 10.0 ns   0.03 T = 0.300 ns  window -0.95 to +0.700 ns
SETUP_SHARE = 0.03
HOLD_UNCERTAINTY = 0.05


def window(period):
    return -SKEW_LIMIT + HOLD_UNCERTAINTY, SKEW_LIMIT - SETUP_SHARE * period


def read_run(path):
    """Figures of one session; raises ValueError on anything not understood."""
    if not path.exists():
        raise ValueError("no summary, the session did not complete")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise ValueError("the session did not complete")
    run = {"slack": {}, "data": {}, "clock": {}}
    for line in lines[:-1]:
        key, _, rest = line.partition(" ")
        fields = rest.split()
        if key == "run":
            run["mode"], run["corner"] = fields
        elif key == "period":
            run["period"] = float(fields[0])
        elif key == "annotation":
            run["unannotated"] = int(fields[0])
            run["unannotated_names"] = " ".join(fields[1:])
        elif key == "slack":
            match = re.fullmatch(r"(\d) setup (\S+) (\d+) (\S+) hold (\S+) (\d+) (\S+)", rest.strip())
            if not match:
                raise ValueError(f"line not understood: {line}")
            link = int(match.group(1))
            run["slack"][link] = {
                "setup": float(match.group(2)), "setup_endpoints": int(match.group(3)),
                "setup_uncertainty": float(match.group(4)),
                "hold": float(match.group(5)), "hold_endpoints": int(match.group(6)),
                "hold_uncertainty": float(match.group(7))}
        elif key == "data":
            link, early, late, early_bit, late_bit = fields
            run["data"][int(link)] = (float(early), float(late), early_bit, late_bit)
        elif key == "clock":
            link, edge, early, late, label, skew_min, skew_max = fields
            if label != "skew" or edge not in ("rise", "fall"):
                raise ValueError(f"line not understood: {line}")
            run["clock"].setdefault(int(link), {})[edge] = (float(early), float(late),
                                                            float(skew_min), float(skew_max))
        else:
            raise ValueError(f"line not understood: {line}")
    for field in ("mode", "corner", "period", "unannotated"):
        if field not in run:
            raise ValueError(f"no {field} line")
    return run


def judge_link(run, link):
    """One table row, or None with the failures, for a link of a run."""
    label = f"{run['mode']} {run['corner']} link {link}"
    failures = []
    if link not in run["slack"] or link not in run["data"] or set(run["clock"].get(link, {})) != {"rise", "fall"}:
        return None, [f"{label}: figures missing"]
    slack = run["slack"][link]
    clock = run["clock"][link]
    skew_min = min(figures[2] for figures in clock.values())
    skew_max = max(figures[3] for figures in clock.values())
    low, high = window(run["period"])
    row = {
        "mode": run["mode"], "corner": run["corner"], "link": link, "period_ns": run["period"],
        "skew_min_ns": skew_min, "skew_max_ns": skew_max,
        "to_skew_low_ns": skew_min + SKEW_LIMIT, "to_skew_high_ns": SKEW_LIMIT - skew_max,
        "window_low_ns": low, "window_high_ns": high,
        "to_window_low_ns": skew_min - low, "to_window_high_ns": high - skew_max,
        "setup_slack_ns": slack["setup"], "hold_slack_ns": slack["hold"],
        "setup_uncertainty_ns": slack["setup_uncertainty"], "hold_uncertainty_ns": slack["hold_uncertainty"],
        "earliest_bit": run["data"][link][2], "latest_bit": run["data"][link][3],
    }
    for name, text in (("to_skew_low_ns", f"data - clock {skew_min:.3f} below -{SKEW_LIMIT}"),
                       ("to_skew_high_ns", f"data - clock {skew_max:.3f} above +{SKEW_LIMIT}"),
                       ("to_window_low_ns", f"data - clock {skew_min:.3f} below the window's {low:.3f}"),
                       ("to_window_high_ns", f"data - clock {skew_max:.3f} above the window's {high:.3f}"),
                       ("setup_slack_ns", f"setup slack {slack['setup']:.3f}"),
                       ("hold_slack_ns", f"hold slack {slack['hold']:.3f}")):
        if row[name] < 0:
            failures.append(f"{label}: {text} ns")
    for check in ("setup", "hold"):
        if slack[f"{check}_endpoints"] != BUS_WIDTH:
            failures.append(f"{label}: {slack[f'{check}_endpoints']} of {BUS_WIDTH} bits have a {check} check")
    row["result"] = "FAIL" if failures else "pass"
    return row, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    failures = []
    runs = {}
    for name in arguments.runs:
        path = arguments.folder / name / "summary.txt"
        try:
            run = read_run(path)
            if f"{run['mode']}_{run['corner']}" != name:
                raise ValueError(f"the summary is of {run['mode']} {run['corner']}")
            runs[name] = run
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}, see {arguments.folder / name / 'session.log'}")

    lines = []
    rows = []
    modes = sorted({name.rsplit("_", 1)[0] for name in arguments.runs})
    for mode in modes:
        names = [name for name in arguments.runs if name.rsplit("_", 1)[0] == mode]
        done = [runs[name] for name in names if name in runs]
        if done:
            low, high = window(done[0]["period"])
            uncertainty = sorted({(run["slack"][link]["setup_uncertainty"], run["slack"][link]["hold_uncertainty"])
                                  for run in done for link in LINKS if link in run["slack"]})
            text = ", ".join(f"setup {setup:.3f} hold {hold:.3f}" for setup, hold in uncertainty)
            lines += [f"DDR skew at the pins, {mode}, core period {done[0]['period']:.3f} ns", "",
                      "Data - clock is the arrival at the data pin less that of the out_clk_N edge at its pin,",
                      "each counted from the core_clk edge that launches it and without OCV derates, over all 32",
                      "bits, both data transitions and both clock edges. It is 0 for a clock in the middle of the",
                      f"bit. Distances are to the skew limits of -{SKEW_LIMIT} and +{SKEW_LIMIT} ns and to the window of"
                      f" {low:.3f} to +{high:.3f} ns that the",
                      "sign-off uncertainty leaves, positive inside. Slack is that of out_data_N against out_clk_N",
                      f"with the top's constraints, OCV included (uncertainty on out_clk_N: {text or 'none'}).", ""]
        else:
            lines += [f"DDR skew at the pins, {mode}", ""]
        lines.append(f"{'Link':<4} {'Corner':<6} {'Min':>7} {'Max':>7} {'To -1.0':>8} {'To +1.0':>8}"
                     f" {'To low':>7} {'To high':>7} {'Setup':>7} {'Hold':>7}  Result")
        for link in LINKS:
            for corner in CORNERS:
                name = f"{mode}_{corner}"
                if name not in names:
                    continue
                if name not in runs:
                    lines.append(f"{link:<4} {corner:<6} incomplete")
                    continue
                row, found = judge_link(runs[name], link)
                failures += found
                if row is None:
                    lines.append(f"{link:<4} {corner:<6} figures missing")
                    continue
                rows.append(row)
                lines.append(f"{link:<4} {corner:<6} {row['skew_min_ns']:7.3f} {row['skew_max_ns']:7.3f}"
                             f" {row['to_skew_low_ns']:8.3f} {row['to_skew_high_ns']:8.3f}"
                             f" {row['to_window_low_ns']:7.3f} {row['to_window_high_ns']:7.3f}"
                             f" {row['setup_slack_ns']:7.3f} {row['hold_slack_ns']:7.3f}  {row['result']}")
        lines.append("")
        for run in done:
            if run["unannotated"]:
                failures.append(f"{run['mode']} {run['corner']}: {run['unannotated']} loaded drivers without"
                                f" parasitics ({run['unannotated_names']})")

    lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
    table = arguments.folder / "summary.txt"
    table.write_text("\n".join(lines) + "\n")
    records = arguments.folder / "ddr_skew.csv"
    with records.open("w", newline="") as handle:
        fields = ["mode", "corner", "link", "period_ns", "skew_min_ns", "skew_max_ns", "to_skew_low_ns",
                  "to_skew_high_ns", "window_low_ns", "window_high_ns", "to_window_low_ns", "to_window_high_ns",
                  "setup_slack_ns", "hold_slack_ns", "setup_uncertainty_ns", "hold_uncertainty_ns",
                  "earliest_bit", "latest_bit", "result"]
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})
    print("\n".join(lines))
    print(f"table: {table}")
    print(f"records: {records}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
