#!/usr/bin/env python3
"""Flow report check"""

import argparse
import pathlib
import re
import sys


def read_pending(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


# Stages before the routing stage's repair are held to within 5% of the
# 851 ps period, the routed ones to no negative slack.
SETUP_BOUNDS = {"place": -42.5, "groute": -42.5, "cts": -42.5}

FINAL_COUNTS = [
    ("drc_count", "flow_drc"),
    ("antenna_count", "flow_antenna"),
    ("illegal_macros", "flow_macros"),
    ("unconnected_supply", "flow_supply"),
    ("unrouted_nets", "flow_unrouted"),
    ("sdc_unmatched", "flow_constraints"),
    ("check_setup_lines", "flow_constraints"),
]


def figure(text, name, path):
    found = re.findall(rf"^{name}\s+(\S+)\s*$", text, re.M)
    if not found:
        raise ValueError(f"{path}: no line '{name} VALUE'")
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/pnr/reports")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", action="append", default=[], help="stage whose report to hold, e.g. place, groute")
    args = parser.parse_args()
    reports = pathlib.Path(args.reports)
    stages = args.stage or ["place", "groute", "cts", "route", "eco", "final"]
    misses = {}
    faults = []

    # Read each stage's figures
    # A stage's last value of a figure counts, so the lines after repair win
    # over those before it.
    for stage in stages:
        path = reports / f"{stage}.rpt"
        print(f"check_flow: reading {path}")
        try:
            text = path.read_text()
            worst = figure(text, "setup_wns_ps", path)
        except (OSError, ValueError) as error:
            faults.append(f"cannot read the {stage} report: {error}")
            continue
        bound = SETUP_BOUNDS.get(stage, 0.0)
        print(f"check_flow: {stage} worst setup slack {worst} ps, bound {bound} ps")
        if worst < bound:
            misses.setdefault("flow_setup_slack", []).append(f"{stage} {worst} ps")

        # Read hold slack after the clock tree
        # The ECO stage repairs the hold that detailed routing leaves, so the
        # route stage's hold is shown and judged after the ECO instead.
        if stage in ("cts", "route", "eco", "final"):
            try:
                hold = figure(text, "hold_wns_ps", path)
            except ValueError as error:
                faults.append(str(error))
            else:
                print(f"check_flow: {stage} worst hold slack {hold} ps"
                      + (", repaired by the ECO stage" if stage == "route" and hold < 0 else ""))
                if hold < 0 and stage != "route":
                    misses.setdefault("flow_hold_slack", []).append(f"{stage} {hold} ps")

        # Read the global route overflow
        if stage == "groute":
            rows = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
            if not rows:
                faults.append(f"{path}: no overflow table")
            else:
                overflow = int(rows[-1][2])
                print(f"check_flow: global route overflow {overflow} tracks")
                if overflow > 0:
                    misses.setdefault("flow_overflow", []).append(f"{stage} {overflow} tracks")
        # Hold the routing stage to no edge short of tracks, and list its
        # overflow against the adjusted capacity
        if stage == "route":
            try:
                overflow = figure(text, "overflow", path)
                short = figure(text, "edges_short", path)
            except ValueError as error:
                faults.append(str(error))
            else:
                print(f"check_flow: route overflow {overflow:.0f} tracks, {short:.0f} gcell edges short of tracks")
                if overflow > 0:
                    misses.setdefault("flow_overflow", []).append(f"{stage} {overflow:.0f} tracks")
                if short > 0:
                    faults.append(f"{path}: {short:.0f} gcell edges short of tracks")

        # Read the layout and constraint faults of the final database
        if stage == "final":
            for name, key in FINAL_COUNTS:
                try:
                    count = figure(text, name, path)
                except ValueError as error:
                    faults.append(str(error))
                    continue
                print(f"check_flow: final {name} {count:.0f}")
                if count > 0:
                    misses.setdefault(key, []).append(f"{name} {count:.0f}")

    # Read the constraint check of the placed design
    path = reports / "place_checks.rpt"
    print(f"check_flow: reading {path}")
    if not path.exists():
        faults.append(f"{path} is missing")
    else:
        lines = [line for line in path.read_text().splitlines() if line.strip()]
        print(f"check_flow: {len(lines)} lines from the constraint check")
        if lines:
            misses.setdefault("flow_constraints", []).append(lines[0][:100])

    # Hold the misses to the pending list
    pending = read_pending(args.pending) if pathlib.Path(args.pending).exists() else {}
    for key, items in sorted(misses.items()):
        if key in pending:
            print(f"check_flow: listed miss {key}: {'; '.join(items)} ({pending[key]})")
        else:
            faults.append(f"{key}: {'; '.join(items)} is not in {args.pending}")
    for key in sorted(pending):
        if key.startswith("flow_") and key not in misses:
            faults.append(f"{key} is listed in {args.pending}, but nothing fails under it")

    for fault in faults:
        print(f"check_flow: FAIL {fault}")
    print(f"check_flow: {'FAIL' if faults else 'PASS'}, {len(faults)} faults, {sum(len(v) for v in misses.values())} listed misses")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
