#!/usr/bin/env python3
"""Prints runs/signoff.csv from the report.json of sign-off runs: one row for each figure of each level's report, in
name order. Usage: scripts/signoff_figures.py REPORT.json [REPORT.json ...] > runs/signoff.csv"""
import json
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: signoff_figures.py REPORT.json [REPORT.json ...]")
    rows = []
    for path in sys.argv[1:]:
        with open(path) as f:
            report = json.load(f)
        figures = report.get("figures")
        if not figures:
            sys.exit(f"{path}: no figures")
        for name in sorted(figures):
            rows.append((report["name"], name, format(figures[name], "g")))
    print("name,figure,value")
    for row in sorted(rows):
        print(",".join(row))


if __name__ == "__main__":
    main()
