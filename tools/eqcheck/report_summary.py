#!/usr/bin/env python3
# Equivalence report summary

import json
import sys

report_path, status = sys.argv[1], int(sys.argv[2])

# Read the report of the run
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    print(f"eqcheck: exit {status}, no report ({error})")
    sys.exit(0)

# Print the verdict, time and memory
resources = report.get("resources") or {}
print(f"eqcheck: {report.get('verdict')}, exit {status}, "
      f"{resources.get('wall_s', 0):.0f} s wall, {resources.get('cpu_s', 0):.0f} s CPU, "
      f"{resources.get('peak_rss_mb', 0)} MB peak, {resources.get('hardware_threads')} threads")
if status != 0:
    print("eqcheck: only exit 0 is a pass")
