#!/usr/bin/env python3
"""Wainwright-SEG rule report from the rule checks of the final layout."""

import argparse
import re
import sys


def read_report(path, kind):
    try:
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report]
    except OSError as error:
        sys.exit(f"rule report: can't read the {kind} check's report: {error}")
    if not lines or lines[-1] not in ("PASS",) and not lines[-1].startswith("FAIL"):
        sys.exit(f"rule report: the {kind} check's report {path} has no verdict line")
    return lines


def find(lines, pattern, kind):
    for line in lines:
        found = re.fullmatch(pattern, line)
        if found:
            return found
    sys.exit(f"rule report: no line '{pattern}' in the {kind} check's report")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="report of the database rule check")
    parser.add_argument("--gds", required=True, help="report of the GDS rule check")
    parser.add_argument("--lef", required=True, help="report of the abstract rule check")
    parser.add_argument("--report", required=True, nargs="+", help="files to write the report to")
    args = parser.parse_args()

    database = read_report(args.database, "database")
    gds = read_report(args.gds, "GDS")
    lef = read_report(args.lef, "abstract")
    failures = []

    # Reserved tracks
    source = find(database, r"database (\S+)", "database").group(1)
    tracks = find(database, r"reserved_tracks (\d+) of (\d+) M7", "database")
    reserved, total = int(tracks.group(1)), int(tracks.group(2))
    grid = find(database, r"reserved_track_grid first_um (\S+) pitch_um (\S+) period (\d+) die_west_um (\S+)",
                "database")
    first, pitch, period, west = float(grid.group(1)), float(grid.group(2)), int(grid.group(3)), float(grid.group(4))
    matches = find(database, r"track_grid_matches_kit (\d)", "database").group(1) == "1"
    on_track = {
        "database": int(find(database, r"shapes_on_reserved_tracks (\d+)", "database").group(1)),
        "GDS": int(find(gds, r"shapes_on_reserved_tracks (\d+)", "GDS").group(1)),
        "abstract": int(find(lef, r"rectangles_on_reserved_tracks (\d+)", "abstract").group(1)),
    }
    for kind, lines in (("GDS", gds), ("abstract", lef)):
        other = find(lines, r"reserved_tracks (\d+) of (\d+) M7", kind)
        if (int(other.group(1)), int(other.group(2))) != (reserved, total):
            failures.append(("reserved_tracks", f"the {kind} check counts {other.group(1)} of {other.group(2)} reserved tracks"))
    if period != 3 or reserved != (total + period - 1) // period or not matches:
        failures.append(("reserved_tracks", "the reserved tracks are not every third M7 track of the kit's grid"))
    for kind, count in on_track.items():
        if count:
            failures.append(("reserved_tracks", f"{count} block shapes on reserved tracks in the {kind}"))

    # Clock trunks
    trunks = find(database, r"clock_nets (\d+) trunk_nets (\d+)", "database")
    lengths = {}
    for line in database:
        found = re.fullmatch(r"trunk_wire (M\d) (\S+) um", line)
        if found:
            lengths[found.group(1)] = float(found.group(2))
    if not lengths:
        sys.exit("rule report: no trunk wire lines in the database check's report")
    reach = float(find(database, r"trunk_pin_reach_um (\S+)", "database").group(1))
    stray = int(find(database, r"trunk_stray_shapes (\d+) nets (\d+), longest first", "database").group(1))
    if stray:
        failures.append(("clock_trunks", f"{stray} trunk wire shapes off M6 and M7 beyond pin access"))

    # Padding
    padded = find(database, r"padded_masters_used (\d+) padded_instances (\d+)", "database")
    gaps = find(database, r"padding_violations (\d+) cells_outside_rows (\d+)", "database")
    qualifying, short_gaps, off_row = int(padded.group(2)), int(gaps.group(1)), int(gaps.group(2))
    if short_gaps or off_row:
        failures.append(("padding", f"{short_gaps} gaps under one site beside padded instances, {off_row} cells outside the rows"))

    # The checks' own verdicts
    for kind, lines in (("database", database), ("GDS", gds), ("abstract", lef)):
        if lines[-1] != "PASS":
            failures.append(("check_verdict", f"the {kind} check ended '{lines[-1]}'"))

    upper = sum(length for layer, length in lengths.items() if layer in ("M6", "M7"))
    lower = {layer: length for layer, length in lengths.items() if layer not in ("M6", "M7")}
    lines = [
        "Wainwright-SEG rule report",
        f"layout {source}",
        "",
        "Reserved M7 tracks",
        f"  {total} tracks, counted from the die's west edge at x = {west:.3f} um: the first at "
        f"x = {first:.3f} um, then every {pitch:.3f} um",
        f"  {reserved} reserved: the first and every {period}rd track after it",
        f"  block shapes on reserved tracks: database {on_track['database']}, GDS {on_track['GDS']}, "
        f"abstract {on_track['abstract']}",
        "",
        f"Clock trunks ({trunks.group(2)} nets above the last buffer level)",
        f"  on M6 and M7: {lengths.get('M6', 0.0):.1f} and {lengths.get('M7', 0.0):.1f} um",
        "  below M6, only within {:.1f} um of a pin (pin access): {}".format(
            reach, ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(lower.items())) or "none"),
        f"  shapes below M6 beyond pin access: {stray}",
        f"  share on M6 and M7: {100.0 * upper / sum(lengths.values()):.2f}%",
        "",
        "Padding",
        f"  instances with six or more signal pins: {qualifying}",
        f"  with one site of padding on each side: {qualifying - short_gaps if not short_gaps else 'not all'}"
        f" ({short_gaps} gaps under one site, {off_row} cells outside the rows)",
        "",
    ]
    lines += [f"fault: {text}" for _, text in failures]
    keys = sorted({key for key, _ in failures})
    lines.append(f"FAIL {' '.join(keys)}" if keys else "PASS")
    for path in args.report:
        with open(path, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
