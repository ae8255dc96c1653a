#!/usr/bin/env python3
"""Group a stage's worst setup endpoints by where their paths start and end.

Reads the JSON paths of report_endpoints.tcl and the stage's total negative slack, and
prints one row a group: endpoints, worst slack, the group's share of the total negative
slack, and the mean logic depth, cell delay and wire delay of its worst path, from which
the limit of each group is read (logic depth, wire, threshold, clock).
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Ordered rules: the first whose pattern matches "start -> end" names the group
GROUPS = [
    ("ports", r"(^[a-z_]+(\[\d+\])? ->)|(-> [a-z_]+(\[\d+\])?$)"),
    ("SRAM read paths", r"u_ram[^ ]* ->|\.ram[^ ]* ->|fakeram"),
    ("SRAM write paths", r"-> .*(u_ram|\.ram)"),
    ("crossbar", r"u_crossbar"),
    ("backward sweep rank compare", r"-> \S*u_backward"),
    ("search minimum trees", r"-> \S*u_search"),
    ("minima capture", r"-> \S*u_minima"),
    ("forward sweep", r"-> \S*u_forward"),
    ("check-node buffer", r"-> \S*u_buffer"),
    ("scheduler", r"u_scheduler"),
    ("loader and output", r"u_loader|u_output"),
    ("write queue", r"u_write_queue|u_queue"),
]


# Output pins of the kit's cells: each cell on a path is counted once, at its output
OUTPUTS = {"Y", "Q", "QN", "SN", "CON", "GCLK"}


def module(name):
    """Hierarchy of a pin's instance with indices generalized, e.g. u_core.g_unit[*].u_cnu.u_search"""
    name = re.sub(r"/[^/]+$", "", name)
    parts = name.split(".")
    if len(parts) > 1:
        parts = parts[:-1]
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--log", required=True, help="log of report_endpoints.tcl with wns and tns")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=200)
    args = parser.parse_args()

    log = Path(args.log).read_text()
    tns_match = re.search(r"^tns (\S+) ps", log, re.M)
    wns_match = re.search(r"^wns (\S+) ps", log, re.M)
    count_match = re.search(r"^violating endpoints (\d+)", log, re.M)
    if not (tns_match and wns_match and count_match):
        sys.exit(f"FAIL endpoints: {args.log} has no wns, tns or violating endpoint count")
    tns = float(tns_match.group(1))
    data = json.loads(Path(args.paths).read_text())
    checks = data.get("checks", data if isinstance(data, list) else None)
    if not checks:
        sys.exit(f"FAIL endpoints: {args.paths} holds no paths")
    # Every path group's worst paths are written; keep the worst endpoints over all groups
    checks = sorted(checks, key=lambda check: float(check["slack"]))[:args.count]

    groups = defaultdict(list)
    for check in checks:
        start = check["startpoint"]
        end = check["endpoint"]
        slack = float(check["slack"]) * 1e12
        points = check.get("source_path", []) + check.get("target_path", [])
        data_points = check.get("source_path", [])
        cells = [p for p in data_points if "instance" in p and p.get("pin", "").split("/")[-1] not in ("CLK", "clk")]
        depth = 0
        cell_delay = 0.0
        wire_delay = 0.0
        previous = None
        for point in data_points:
            arrival = float(point.get("arrival", 0.0)) * 1e12
            if previous is not None:
                step = arrival - previous[1]
                pin_is_input = point.get("pin", "") and previous[0].get("instance") != point.get("instance")
                if pin_is_input:
                    wire_delay += step
                else:
                    cell_delay += step
                    depth += 1
            previous = (point, arrival)
        flavours = Counter()
        for point in data_points:
            cell = point.get("cell", "")
            if point.get("instance") and "ASAP7_75t_" in cell and point.get("pin", "").rsplit("/", 1)[-1] in OUTPUTS:
                flavours[cell.rsplit("_", 1)[-1]] += 1
        key = f"{start} -> {end}"
        name = next((group for group, pattern in GROUPS if re.search(pattern, key)), None)
        if name is None:
            name = f"{module(start)} -> {module(end)}"
        groups[name].append({"start": start, "end": end, "slack": slack, "depth": depth,
                             "cell": cell_delay, "wire": wire_delay,
                             "vt": "/".join(f"{flavours[f]}{f}" for f in ("SL", "L", "R"))})

    rows = []
    for name, items in groups.items():
        worst = min(items, key=lambda item: item["slack"])
        negative = sum(min(0.0, item["slack"]) for item in items)
        rows.append({"group": name, "endpoints": len(items), "worst_ps": round(worst["slack"], 1),
                     "tns_ps": round(negative, 1), "tns_share_pct": round(100.0 * negative / tns, 1) if tns < 0 else 0.0,
                     "worst_depth": worst["depth"], "worst_cell_ps": round(worst["cell"], 1),
                     "worst_wire_ps": round(worst["wire"], 1), "worst_vt": worst["vt"], "worst_start": worst["start"], "worst_end": worst["end"]})
    rows.sort(key=lambda row: row["worst_ps"])
    summary = {"stage": args.stage, "wns_ps": float(wns_match.group(1)), "tns_ps": tns,
               "violating_endpoints": int(count_match.group(1)), "endpoints_read": len(checks), "groups": rows}
    Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"endpoints {args.stage}: wns {summary['wns_ps']} ps, tns {tns} ps, {summary['violating_endpoints']} violating, "
          f"worst {len(checks)} read")
    print(f"{'group':44} {'ends':>5} {'worst':>7} {'tns':>9} {'share':>6} {'depth':>5} {'cell':>6} {'wire':>6}")
    for row in rows:
        print(f"{row['group'][:44]:44} {row['endpoints']:5d} {row['worst_ps']:7.1f} {row['tns_ps']:9.1f} "
              f"{row['tns_share_pct']:5.1f}% {row['worst_depth']:5d} {row['worst_cell_ps']:6.1f} {row['worst_wire_ps']:6.1f}")
        print(f"    {row['worst_start']} -> {row['worst_end']}, cells {row['worst_vt']} (SLVT/LVT/RVT)")


if __name__ == "__main__":
    main()
