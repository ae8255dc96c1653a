#!/usr/bin/env python3
# Idle and partial-load power ratio check

import argparse
import json
import re
import sys
from pathlib import Path

import check_common as common

RUNS = ("workload", "idle", "partial")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CORNERS = {"slow": "SS", "typical": "TT"}


def window(arguments):
    log = common.read_text(arguments.log)
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        common.fail(f"power: the {arguments.run} run did not pass, see {arguments.log}")
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)", log, re.M))
    start = figures.get(f"{arguments.run}_start_ns")
    end = figures.get(f"{arguments.run}_end_ns")
    if start is None or end is None or int(end) <= int(start):
        common.fail(f"power: no window in {arguments.log}")
    print(f"{int(start) * 1000} {int(end) * 1000}")


def normalize(arguments):
    """Unescape dots and dollar signs in names, which the timer's reader does not match."""
    count = 0
    with open(arguments.input) as source, open(arguments.out, "w") as target:
        for line in source:
            if "\\" in line:
                line = line.replace("\\.", ".").replace("\\$", "$")
                count += 1
            target.write(line)
    if count == 0:
        common.fail(f"power: no escaped name in {arguments.input}")
    common.progress(f"power: {count} escaped names rewritten in {arguments.out}")


def read_saif_duration(path):
    with open(path) as handle:
        head = handle.read(4096)
    match = re.search(r"\(DURATION (\d+)\)", head)
    scale = re.search(r"\(TIMESCALE 1 (\w+)\)", head)
    if match is None or scale is None or scale.group(1) != "ps":
        raise common.CheckError(f"no duration in ps in {path}")
    return int(match.group(1))


def read_report(path, corner, runs=RUNS):
    text = common.read_text(path)
    if "power: design, constraints and parasitics read" not in text:
        raise common.CheckError(f"the power run did not read the design, see {path}")

    # Require every cell library of the corner and none of another
    code = CORNERS[corner]
    found = set()
    for name in re.findall(r"^power: library (\S+)$", text, re.M):
        match = re.match(r"asap7sc7p5t_([A-Z]+)_([A-Z]+)_([A-Z]+)_", name)
        if match is None:
            continue
        if match.group(3) != code:
            raise common.CheckError(f"{path} reads {name} where the {code} libraries belong")
        found.add((match.group(1), match.group(2)))
    missing = [f"{group} {flavour}" for flavour in common.FLAVOURS for group in common.CELL_GROUPS
               if (group, flavour) not in found]
    if missing:
        raise common.CheckError(f"{path} lacks the {code} libraries {', '.join(missing)}")

    results = {}
    for run, body in re.findall(r"^power run (\w+)\n(.*?)^power end \1", text, re.M | re.S):
        groups = {}
        leakage = {}
        for line in body.splitlines():
            fields = line.split()
            if fields and fields[0] in GROUPS and len(fields) >= 5:
                try:
                    groups[fields[0]] = float(fields[4])
                    leakage[fields[0]] = float(fields[3])
                except ValueError:
                    raise common.CheckError(f"unparsed line '{line.strip()}' for {run} in {path}")
        if set(GROUPS) - set(groups):
            raise common.CheckError(f"unparsed power report for {run} in {path}")
        groups["leakage"] = leakage
        results[run] = groups
    for run, annotated, bare in re.findall(r"^power annotation (\w+)\n.*?^saif\s+(\d+)\s*\nunannotated\s+(\d+)",
                                           text, re.M | re.S):
        if run in results:
            results[run]["annotated_pct"] = 100.0 * int(annotated) / (int(annotated) + int(bare))
    missing = [run for run in runs if run not in results or "annotated_pct" not in results[run]]
    if missing:
        raise common.CheckError(f"no power for {missing} in {path}")
    return results


def judge(arguments):
    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    try:
        windows = {}
        for run in RUNS:
            start, end = map(int, common.read_text(Path(arguments.activity_dir) / f"{run}.window").split())
            duration = read_saif_duration(Path(arguments.activity_dir) / f"{run}.saif")
            if abs(duration - (end - start)) > 2000:
                raise common.CheckError(f"{run} activity covers {duration} ps, its window {end - start} ps")
            windows[run] = (start, end)
        corners = {"slow": read_report(arguments.slow_report, "slow"),
                   "typical": read_report(arguments.typical_report, "typical")}
    except common.CheckError as error:
        common.fail(f"power: {error}")

    limits = {"idle": arguments.max_idle_pct, "partial": arguments.max_partial_pct}
    figures = {"windows_ns": {run: [start / 1000, end / 1000] for run, (start, end) in windows.items()},
               "limits_pct": {"idle": limits["idle"], "partial": limits["partial"],
                              "annotated_min": arguments.min_annotated_pct}}
    misses = []
    for corner, results in corners.items():
        code = CORNERS[corner]
        cells = {run: (results[run]["Total"] - results[run]["Macro"]) * 1e3 for run in RUNS}
        if cells["workload"] <= 0:
            common.fail(f"power: no standard-cell power at full load at {code}")
        ratios = {run: 100.0 * cells[run] / cells["workload"] for run in limits}
        for run in RUNS:
            common.progress(f"power: {code} {run:8s} {windows[run][0] / 1000:9.0f} to {windows[run][1] / 1000:9.0f} ns, "
                            f"cells {cells[run]:8.3f} mW (clock {results[run]['Clock'] * 1e3:7.3f}), "
                            f"macros {results[run]['Macro'] * 1e3:7.3f} mW, "
                            f"{results[run]['annotated_pct']:.1f}% of pins annotated")
        common.progress(f"power: {code} idle {ratios['idle']:.2f}% and partial {ratios['partial']:.2f}% of full load")
        leakage = {run: (results[run]["leakage"]["Total"] - results[run]["leakage"]["Macro"]) * 1e3 for run in RUNS}
        common.progress(f"power: {code} standard-cell leakage " +
                        ", ".join(f"{run} {value:.3f} mW" for run, value in leakage.items()))

        # Collect this corner's misses
        corner_misses = [f"{run} over {limit}%" for run, limit in limits.items() if ratios[run] > limit]
        for run in RUNS:
            if results[run]["annotated_pct"] < arguments.min_annotated_pct:
                corner_misses.append(f"{run} activity annotates {results[run]['annotated_pct']:.2f}% of pins, "
                                     f"at least {arguments.min_annotated_pct}% needed")
        if cells["workload"] <= max(cells["idle"], cells["partial"]):
            corner_misses.append("full load draws no more than idle or partial load")
        misses += [(miss, code) for miss in corner_misses]

        figures[corner] = {
            "standard_cell_mw": {run: round(value, 4) for run, value in cells.items()},
            "macro_mw": {run: round(results[run]["Macro"] * 1e3, 4) for run in RUNS},
            "clock_mw": {run: round(results[run]["Clock"] * 1e3, 4) for run in RUNS},
            "standard_cell_leakage_mw": {run: round(value, 4) for run, value in leakage.items()},
            "idle_pct": round(ratios["idle"], 2),
            "partial_pct": round(ratios["partial"], 2),
            "annotated_pct": {run: round(results[run]["annotated_pct"], 2) for run in RUNS},
            "misses": corner_misses}
    out.write_text(json.dumps(figures, indent=2) + "\n")

    # Name both corners in the verdict, whichever missed
    summary = ", ".join(f"{run} {figures['slow'][run + '_pct']}% at SS and {figures['typical'][run + '_pct']}% at TT "
                        f"(at most {limit}%)" for run, limit in limits.items()) + " of full load"
    if misses:
        grouped = {}
        for miss, code in misses:
            grouped.setdefault(miss, []).append(code)
        reasons = [f"{miss} at {' and '.join(codes)}" for miss, codes in grouped.items()]
        common.fail("power: " + "; ".join(reasons) + "; " + summary)
    print(f"PASS power: {summary}")


def shift(arguments):
    """Power of a shift of every chain, at SS and TT, reported beside the functional figures"""
    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    try:
        result = {"window_ps": read_saif_duration(Path(arguments.activity_dir) / "shift.saif")}
        for corner, report in (("slow", arguments.slow_report), ("typical", arguments.typical_report)):
            groups = read_report(report, corner, runs=("shift",))["shift"]
            if groups["annotated_pct"] < arguments.min_annotated_pct:
                raise common.CheckError(f"only {groups['annotated_pct']:.1f}% of the {corner} nets have activity")
            result[CORNERS[corner]] = {"total_mw": round(groups["Total"] * 1e3, 3),
                                       "standard_cells_mw": round((groups["Total"] - groups["Macro"]) * 1e3, 3),
                                       "clock_mw": round(groups["Clock"] * 1e3, 3),
                                       "annotated_pct": round(groups["annotated_pct"], 1)}
    except common.CheckError as error:
        common.fail(f"shift power: {error}")
    out.write_text(json.dumps(result, indent=1) + "\n")
    print(f"shift power over {result['window_ps'] / 1e6:.2f} us: SS {result['SS']['total_mw']} mW "
          f"({result['SS']['standard_cells_mw']} mW standard cells), TT {result['TT']['total_mw']} mW "
          f"({result['TT']['standard_cells_mw']} mW standard cells)")


def main():
    parser = argparse.ArgumentParser(description="idle and partial-load power ratio check")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("window")
    step.add_argument("--log", required=True)
    step.add_argument("--run", required=True, choices=RUNS)
    step = commands.add_parser("normalize")
    step.add_argument("--input", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--activity-dir", required=True)
    step.add_argument("--slow-report", required=True)
    step.add_argument("--typical-report", required=True)
    step.add_argument("--max-idle-pct", type=float, default=15.0)
    step.add_argument("--max-partial-pct", type=float, default=40.0)
    step.add_argument("--min-annotated-pct", type=float, default=95.0)
    step.add_argument("--out", required=True)
    step = commands.add_parser("shift")
    step.add_argument("--activity-dir", required=True)
    step.add_argument("--slow-report", required=True)
    step.add_argument("--typical-report", required=True)
    step.add_argument("--min-annotated-pct", type=float, default=95.0)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"window": window, "normalize": normalize, "judge": judge, "shift": shift}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
