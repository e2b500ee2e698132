#!/usr/bin/env python3
# ============================================================================
# flat_summary.py  Tables and limits of the flat timing runs
# ============================================================================

import argparse
import pathlib
import re
import sys
import tomllib

# Clock tree targets (specification, section 11), judged at the slow corner
CLOCK_TARGETS = {"core_clk": (5.1, 0.8)}
CLOCK_TARGETS.update({f"rx_clk_{lane}": (2.7, 0.5) for lane in range(8)})
JUDGED_CORNER = "slow"


def read_run(folder, name):
    """Figures of one session, or None when it did not complete."""
    path = folder / name / "summary.txt"
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        return None
    run = {"boundary": [], "pins": {}}
    for line in lines[:-1]:
        key, _, rest = line.partition(" ")
        rest = rest.strip()
        if key == "run":
            run["mode"], run["corner"] = rest.split()
        elif key == "annotation":
            match = re.match(r"drivers (\d+) partial (\d+) loaded (\d+)(.*)$", rest)
            run["unannotated"] = int(match.group(3))
            run["unannotated_names"] = match.group(4).strip()
        elif key == "check_setup":
            run["check_setup"] = int(rest)
        elif key in ("setup", "hold"):
            match = re.match(r"wns (\S+) tns (\S+)$", rest)
            run[key] = (float(match.group(1)), float(match.group(2)))
        elif key == "boundary":
            link, direction, check, slack, path = rest.split(None, 4)
            run["boundary"].append((link, direction, check, float(slack), path))
        elif key == "pin":
            port, _, setup, _, hold = rest.split()
            run["pins"][port] = (float(setup), float(hold))
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    return run


def worst_boundary(run, check):
    entries = [entry for entry in run["boundary"] if entry[2] == check]
    return min(entries, key=lambda entry: entry[3])


def timing_table(folder, names):
    lines = ["Flat timing of jrx_top with its four jrx_link partitions (ns)", ""]
    lines.append(f"{'Run':<13} {'Setup WNS':>9} {'Setup TNS':>10} {'Hold WNS':>9} {'Hold TNS':>9}"
                 f" {'Boundary setup':>14} {'Boundary hold':>13}")
    failures = []
    runs = {}
    for name in names:
        run = read_run(folder, name)
        if run is None:
            lines.append(f"{name:<13} incomplete, see {folder / name / 'session.log'}")
            failures.append(f"{name}: the session did not complete")
            continue
        runs[name] = run
        label = f"{run['mode']} {run['corner']}"
        lines.append(f"{label:<13} {run['setup'][0]:9.3f} {run['setup'][1]:10.3f} {run['hold'][0]:9.3f}"
                     f" {run['hold'][1]:9.3f} {worst_boundary(run, 'setup')[3]:14.3f}"
                     f" {worst_boundary(run, 'hold')[3]:13.3f}")
        for check in ("setup", "hold"):
            if run[check][0] < 0:
                failures.append(f"{label}: {check} WNS {run[check][0]:.3f} ns")
        if run["unannotated"]:
            failures.append(f"{label}: {run['unannotated']} loaded drivers without parasitics"
                            f" ({run['unannotated_names']})")
        if run["check_setup"]:
            failures.append(f"{label}: check_setup reports {run['check_setup']} warnings")

    lines += ["", "Worst path across each partition boundary", ""]
    for name, run in runs.items():
        for check in ("setup", "hold"):
            link, direction, _, slack, path = worst_boundary(run, check)
            lines.append(f"{run['mode']:<7} {run['corner']:<5} {check:<6} {link} {direction:<6} {slack:8.3f}  {path}")

    lines += ["", "Inputs timed from their clock pins (specification, section 9.2)", ""]
    lines.append(f"{'Input':<10} {'Run':<13} {'Setup':>7} {'Hold':>7}")
    for name, run in runs.items():
        label = f"{run['mode']} {run['corner']}"
        if run["mode"] != "shift" and not run["pins"]:
            failures.append(f"{label}: no pin-referenced figures")
        for port, (setup, hold) in run["pins"].items():
            lines.append(f"{port:<10} {label:<13} {setup:7.3f} {hold:7.3f}")
            for check, slack in (("setup", setup), ("hold", hold)):
                if slack < 0:
                    failures.append(f"{label}: {port} {check} from the pin {slack:.3f} ns")
    return lines, failures


def in_scope(clock, pin):
    """core_clk counts every register, a lane clock its capture registers
    and the registers of the partition that receives the lane."""
    if clock == "core_clk":
        return True
    lane = int(clock.rsplit("_", 1)[1])
    return pin.startswith(f"u_phy_capture_{lane}/") or pin.startswith(f"u_link_{lane // 2}/")


def offset_registers(config):
    """Registers that the sign-off configuration clocks apart on purpose."""
    settings = tomllib.loads(config.read_text())
    names = set()
    for entry in settings.get("timing", {}).get("offset", []):
        names.update(entry["name"])
    return names


def clock_table(folder, names, config):
    offsets = offset_registers(config)
    lines = ["Clock insertion and skew across the levels of the flat design (ns)", "",
             "The arrival at a register is the mean of its early and late arrival at its clock pin,",
             "counted from the clock's port: dev_clk_a (mode_a) or dev_clk_b (mode_b) through the",
             "multiplexers for core_clk, and the rx_clk_N pin for rx_clk_N. Insertion is the latest",
             "arrival and skew the latest less the earliest. core_clk counts every flip-flop and latch",
             "on it in the top and all four partitions, rx_clk_N those of its capture registers in the",
             "top and of the partition that receives lane N, and the other registers of the lane",
             "clock (reset synchronizers, lockup latches) are listed as left out. SRAM clock pins,",
             "clock gates and dividers are no registers here, and the registers clocked apart for",
             f"pin timing ({len(offsets)}) are left out. Limits apply at the {JUDGED_CORNER} corner;",
             "other corners are for information.", ""]
    lines.append(f"{'Clock':<9} {'Run':<12} {'Registers':>9} {'Left out':>8} {'Earliest':>8} {'Insertion':>9}"
                 f" {'Skew':>6} {'Limits':>11}  Result")
    failures = []
    for name in names:
        run = read_run(folder, name)
        path = folder / name / "arrivals.txt"
        if run is None or not path.exists():
            lines.append(f"{name:<22} incomplete, see {folder / name / 'session.log'}")
            failures.append(f"{name}: the session did not complete")
            continue
        label = f"{run['mode']} {run['corner']}"
        arrivals = {}
        excluded = 0
        for line in path.read_text().splitlines():
            clock, time, pin = line.split()
            if pin.rsplit("/", 1)[0] in offsets:
                excluded += 1
                continue
            arrivals.setdefault(clock, []).append((float(time), pin))
        if excluded != len(offsets):
            failures.append(f"{label}: {excluded} of the {len(offsets)} offset registers found")
        for clock, (insertion_limit, skew_limit) in CLOCK_TARGETS.items():
            registers = arrivals.get(clock, [])
            times = sorted(entry for entry in registers if in_scope(clock, entry[1]))
            left_out = len(registers) - len(times)
            if not times:
                lines.append(f"{clock:<9} {label:<12} no registers")
                failures.append(f"{label}: {clock} reaches no register")
                continue
            earliest, latest = times[0][0], times[-1][0]
            skew = latest - earliest
            judged = run["corner"] == JUDGED_CORNER
            missed = insertion_limit < latest or skew_limit < skew
            result = ("FAIL" if missed else "pass") if judged else "information"
            lines.append(f"{clock:<9} {label:<12} {len(times):9d} {left_out:8d} {earliest:8.3f} {latest:9.3f} {skew:6.3f}"
                         f" {insertion_limit:5.1f} {skew_limit:5.1f}  {result}")
            if judged and missed:
                failures.append(f"{label}: {clock} insertion {latest:.3f} (at most {insertion_limit}),"
                                f" skew {skew:.3f} (at most {skew_limit}), from {times[0][1]}"
                                f" to {times[-1][1]}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "clocks"])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("signoff/jrx_top.toml"))
    arguments = parser.parse_args()

    if arguments.check == "timing":
        lines, failures = timing_table(arguments.folder, arguments.runs)
        table = arguments.folder / "summary.txt"
    else:
        lines, failures = clock_table(arguments.folder, arguments.runs, arguments.config)
        table = arguments.folder / "clocks.txt"

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"table: {table}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
