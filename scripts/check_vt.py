"""Threshold voltage share and starting outline"""

import argparse
import os
import random
import re
import sys
import time

SLVT_LIMIT_PCT = 25.0
FROZEN_OUTLINE_UM = {
    "die_width": 304.128,
    "die_height": 235.440,
    "core_width": 300.672,
    "core_height": 231.120,
}
ROW_SNAP_UM = 2.16
COLUMN_SNAP_UM = 1.728
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def kit_lefs():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in FLAVORS]
    return paths + [os.path.join(lef_dir, f"{name}.lef") for name in MACROS]


def read_masters(paths):
    """Return {master: (class, width_um, height_um)} from LEF files."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"check: no LEF {path}")
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not kind or not size:
                sys.exit(f"check: master {name} in {path} has no class or size")
            masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    return masters


def read_def(path):
    """Return the units, die box, rows and (instance, master) pairs of a DEF."""
    if not os.path.exists(path):
        sys.exit(f"check: no DEF {path}")
    units = None
    die = None
    rows = []
    components = []
    expected = None
    with open(path) as def_file:
        in_components = False
        for line in def_file:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1), match.group(2)))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                fields = line.split()
                site, x, y = fields[2], int(fields[3]), int(fields[4])
                count_x, count_y, step_x = int(fields[7]), int(fields[9]), int(fields[11])
                rows.append((site, x, y, count_x, count_y, step_x))
            elif line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                in_components = True
    if units is None or die is None or expected is None:
        sys.exit(f"check: {path} has no UNITS, DIEAREA or COMPONENTS")
    if len(components) != expected:
        sys.exit(f"check: {path} declares {expected} components, {len(components)} read")
    if not rows:
        sys.exit(f"check: {path} has no rows")
    return units, die, rows, components


def write_report(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"check: report in {path}")


def flavor_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else None


def check_vt(args):
    """SLVT share of the standard cells, fillers, decaps and taps left out."""
    masters = read_masters(kit_lefs())
    print(f"vt check: reading {args.def_file}")
    units, die, rows, components = read_def(args.def_file)

    # Count the cells by flavor
    # Fillers and decaps (class CORE SPACER) and taps (CORE WELLTAP) hold no
    # logic. Tie cells count, and the SRAMs are no standard cells.
    counts = {flavor: 0 for flavor in FLAVORS}
    left_out = {}
    unknown = []
    for name, master in components:
        if master not in masters:
            unknown.append(f"{name} {master}")
            continue
        kind = masters[master][0]
        if kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("BLOCK"):
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        flavor = flavor_of(master)
        if flavor is None:
            unknown.append(f"{name} {master}")
            continue
        counts[flavor] += 1
    if unknown:
        sys.exit(f"vt check: {len(unknown)} instances of unknown or unflavored masters, first {unknown[0]}")
    total = sum(counts.values())
    if not total:
        sys.exit("vt check: no standard cells counted")
    share = 100.0 * counts["SL"] / total

    # Write the report
    passed = share <= SLVT_LIMIT_PCT
    lines = [f"def {args.def_file}", f"cells {total}"]
    lines += [f"cells_{FLAVORS[flavor]} {counts[flavor]}" for flavor in FLAVORS]
    lines += [f"left_out {kind.replace(' ', '_')} {count}" for kind, count in sorted(left_out.items())]
    lines.append(f"slvt_share_pct {share:.2f} limit {SLVT_LIMIT_PCT:.0f}")
    lines.append("PASS" if passed else "FAIL slvt_share")
    write_report(args.report, lines)
    return 0 if passed else 1


def mutate_vt(args):
    """Write a DEF copy with three in ten LVT cells turned SLVT."""
    masters = read_masters(kit_lefs())
    random.seed(1)
    changed = 0
    with open(args.def_file) as source, open(args.mutate, "w") as copy:
        in_components = False
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            match = in_components and re.match(r"(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_L(\s.*)", line, re.S)
            if match and masters.get(f"{match.group(2)}_ASAP7_75t_L", ("",))[0] == "CORE" and random.random() < 0.3:
                slvt = f"{match.group(2)}_ASAP7_75t_SL"
                if slvt in masters:
                    line = f"{match.group(1)}{slvt}{match.group(3)}"
                    changed += 1
            copy.write(line)
    print(f"vt check: bad copy in {args.mutate}, {changed} LVT cells made SLVT")
    return 0


def read_floorplan_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 3 and fields[0] in ("core_um", "die_um"):
                figures[fields[0]] = (float(fields[1]), float(fields[2]))
            elif len(fields) == 2 and fields[0] == "start_utilization_pct":
                figures[fields[0]] = float(fields[1])
    for key in ("core_um", "die_um", "start_utilization_pct"):
        if key not in figures:
            sys.exit(f"outline check: no {key} in {path}")
    return figures


def measure(path, masters):
    """Return die, core and area figures of a DEF, in um."""
    units, die, rows, components = read_def(path)

    # Measure die and core
    # The core is the box around every row.
    heights = {round(masters[name][2] * units) for name in masters if masters[name][0] == "CORE"}
    if len(heights) != 1:
        sys.exit("outline check: the cells have more than one height")
    row_height = heights.pop()
    figures = {
        "die_width": (die[2] - die[0]) / units,
        "die_height": (die[3] - die[1]) / units,
        "core_width": (max(row[1] + row[3] * row[5] for row in rows) - min(row[1] for row in rows)) / units,
        "core_height": (max(row[2] for row in rows) + row_height - min(row[2] for row in rows)) / units,
        "cell_area": 0.0,
        "cells": 0,
        "macro_area": 0.0,
        "macros": 0,
        "taps": 0,
    }

    # Sum the cells and macros
    # Taps are not part of the netlist and are left out.
    for name, master in components:
        if master not in masters:
            sys.exit(f"outline check: unknown master {master} of {name}")
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            figures["macro_area"] += width * height
            figures["macros"] += 1
        elif kind in ("CORE WELLTAP", "CORE SPACER"):
            figures["taps"] += 1
        else:
            figures["cell_area"] += width * height
            figures["cells"] += 1
    figures["core_area"] = figures["core_width"] * figures["core_height"]
    figures["aspect"] = figures["core_width"] / figures["core_height"]
    figures["utilization"] = 100.0 * (figures["cell_area"] + figures["macro_area"]) / figures["core_area"]
    return figures


def same_outline(first, second):
    keys = ("die_width", "die_height", "core_width", "core_height")
    return all(abs(first[key] - second[key]) < 0.001 for key in keys)


def check_outline(args):
    """Starting utilization and outline of the scan netlist."""
    masters = read_masters(kit_lefs())
    print(f"outline check: reading {args.def_file}")
    start = measure(args.def_file, masters)

    # Hold the outline to the one fixed at RTL freeze
    failures = []
    if not same_outline(start, FROZEN_OUTLINE_UM):
        failures.append("frozen_outline")

    lines = [
        f"def {args.def_file}",
        f"die_um {start['die_width']:.3f} x {start['die_height']:.3f} "
        f"area_um2 {start['die_width'] * start['die_height']:.1f} aspect {start['die_width'] / start['die_height']:.3f}",
        f"core_um {start['core_width']:.3f} x {start['core_height']:.3f} "
        f"area_um2 {start['core_area']:.1f} aspect {start['aspect']:.3f}",
        f"cells {start['cells']} area_um2 {start['cell_area']:.1f}",
        f"macros {start['macros']} area_um2 {start['macro_area']:.1f}",
        f"taps_left_out {start['taps']}",
        f"frozen_die_um {FROZEN_OUTLINE_UM['die_width']:.3f} x {FROZEN_OUTLINE_UM['die_height']:.3f} "
        f"core_um {FROZEN_OUTLINE_UM['core_width']:.3f} x {FROZEN_OUTLINE_UM['core_height']:.3f}",
        f"start_utilization_pct {start['utilization']:.2f}",
    ]

    # Compare with the floorplan report
    if args.floorplan:
        if not os.path.exists(args.floorplan):
            sys.exit(f"outline check: no floorplan report {args.floorplan}")
        report = read_floorplan_report(args.floorplan)
        listed = {
            "die_width": report["die_um"][0],
            "die_height": report["die_um"][1],
            "core_width": report["core_um"][0],
            "core_height": report["core_um"][1],
        }
        if not same_outline(start, listed):
            failures.append("floorplan_report")
        lines.append(
            f"floorplan_report core_um {listed['core_width']:.3f} x {listed['core_height']:.3f} "
            f"die_um {listed['die_width']:.3f} x {listed['die_height']:.3f} "
            f"start_utilization_pct {report['start_utilization_pct']:.1f}"
        )

    # Add the placed netlist
    # Placement repair adds buffers, so its utilization is shown but not
    # judged. Its outline must still be the floorplan's.
    if args.placed:
        print(f"outline check: reading {args.placed}")
        placed = measure(args.placed, masters)
        if not same_outline(start, placed):
            failures.append("placed_outline")
        lines.append(
            f"placed_cells {placed['cells']} added {placed['cells'] - start['cells']} "
            f"area_um2 {placed['cell_area']:.1f} utilization_pct {placed['utilization']:.2f}"
        )

    lines.append(f"FAIL {' '.join(failures)}" if failures else "PASS")
    write_report(args.report, lines)
    return 1 if failures else 0


def mutate_outline(args):
    """Write a DEF copy without the top fifth of the rows."""
    units, die, rows, components = read_def(args.def_file)
    tops = sorted({row[2] for row in rows})
    cut = tops[len(tops) * 4 // 5]
    dropped = 0
    with open(args.def_file) as source, open(args.mutate, "w") as copy:
        for line in source:
            if line.startswith("ROW ") and int(line.split()[4]) >= cut:
                dropped += 1
                continue
            copy.write(line)
    print(f"outline check: bad copy in {args.mutate}, {dropped} rows from y = {cut / units:.3f} um dropped")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("vt", "outline"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--floorplan", help="floorplan report to compare die and core with")
    parser.add_argument("--placed", help="placed DEF whose utilization is shown beside")
    parser.add_argument("--mutate", metavar="DEF", help="write a bad copy of the DEF, then stop")
    args = parser.parse_args()
    start = time.time()
    if args.mutate:
        result = (mutate_vt if args.check == "vt" else mutate_outline)(args)
    else:
        result = (check_vt if args.check == "vt" else check_outline)(args)
    print(f"check: {args.check} took {time.time() - start:.0f} s")
    return result


if __name__ == "__main__":
    sys.exit(main())
