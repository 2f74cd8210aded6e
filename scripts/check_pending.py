#!/usr/bin/env python3
"""Layout check failures against the pending list"""

import argparse
import pathlib
import sys

REPORTS = {
    "clock-check": ["clocks.rpt"],
    "vt-check": ["vt.rpt"],
    "outline-check": ["outline.rpt"],
    "rule-check": ["rules.rpt", "gds_rules.rpt", "lef_rules.rpt", "wseg_rules.rpt"],
    "views-check": ["views_slow.rpt", "views_fast.rpt"],
    "mode-check": ["mode_func.rpt", "mode_shift.rpt"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, choices=sorted(REPORTS))
    parser.add_argument("--reports", default="build/checks")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the failed items of each report
    failed = []
    for name in REPORTS[args.check]:
        path = pathlib.Path(args.reports) / name
        if not path.exists():
            print(f"check_pending: {path} is missing, so {args.check} could not run")
            return 1
        lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
        if not lines or lines[-1][0] not in ("PASS", "FAIL"):
            print(f"check_pending: {path} has no verdict line")
            return 1
        if lines[-1][0] == "FAIL":
            failed += lines[-1][1:] or ["unnamed"]

    # Hold them to the pending rows of this check
    prefix = f"wseg_layout:{args.check}:"
    rows = {}
    for line in pathlib.Path(args.pending).read_text().splitlines():
        key, _, reason = line.strip().partition(" ")
        if key.startswith(prefix):
            rows[key[len(prefix):]] = reason.strip()
    faults = 0
    for item in failed:
        if item in rows:
            print(f"check_pending: listed miss {args.check}:{item} ({rows[item][:100]})")
        else:
            print(f"check_pending: FAIL {args.check}:{item} is not in {args.pending}")
            faults += 1
    for item in sorted(set(rows) - set(failed)):
        print(f"check_pending: FAIL {prefix}{item} is listed, but nothing fails under it")
        faults += 1
    print(f"check_pending: {args.check} {'FAIL' if faults else 'PASS'}, {len(failed)} failed items, {faults} not listed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
