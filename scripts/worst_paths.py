#!/usr/bin/env python3
"""Worst setup and hold path per mode at slow and fast, from a sign-off run's timing reports."""
import os
import re
import sys

timing, run, commit = sys.argv[1:4]
print(f"Worst setup and hold path per mode at the slow and fast corners, written by")
print(f"scripts/worst_paths.py from the sign-off's timing reports of run {run} (commit {commit},")
print("build/signoff/timing/MODE/CORNER/{setup,hold}.rpt): of the paths in each report, the one")
print("with the least slack.")
for mode in ("func", "shift", "bist"):
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        for kind in ("setup", "hold"):
            report = os.path.join(timing, mode, corner, f"{kind}.rpt")
            print(f"\n==== {mode} {corner} {kind}")
            if not os.path.exists(report):
                print("report missing")
                continue
            worst = None
            worst_slack = None
            for path in re.split(r"(?=^Startpoint:)", open(report).read(), flags=re.M):
                found = re.search(r"^\s*(-?[\d.]+)\s+slack", path, re.M)
                if found and (worst_slack is None or float(found.group(1)) < worst_slack):
                    worst_slack = float(found.group(1))
                    worst = path
            print(worst.rstrip() if worst else "no path in the report")
