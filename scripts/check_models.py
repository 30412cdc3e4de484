#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

DESIGN = "kasos_efc"
LIMIT = 0.020


def read_slacks(path, grade):
    slacks = {}
    with open(path) as table:
        first = table.readline().strip()
        if first != f"# speed grade {grade}":
            found = re.fullmatch(r"# speed grade (\S+)", first)
            raise ValueError(f"{path.name}: timed at speed grade {found.group(1) if found else 'unknown'}, not {grade}")
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["port", "direction", "setup", "hold"]:
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            slacks[row["port"]] = {check: float(row[check]) if row[check] else None for check in ("setup", "hold")}
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def forwarded_clock_arcs(path):
    text = path.read_text()
    pin = re.search(r'pin\("up_clk_out"\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        raise ValueError(f"{path.name}: no pin up_clk_out")
    return len(re.findall(r'related_pin : "clk_core";', pin.group(1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--grade", required=True)
    arguments = parser.parse_args()
    reports, views = Path(arguments.reports), Path(arguments.views)

    failures = []
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            try:
                block = read_slacks(reports / f"7_views_check_{mode}_{corner}_block.tsv", arguments.grade)
                model = read_slacks(reports / f"7_views_check_{mode}_{corner}_model.tsv", arguments.grade)
            except (OSError, ValueError, KeyError) as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            # the top's up_clk_out is generated through these arcs
            if (views / f"{DESIGN}_{mode}_top.sdc").is_file():
                for library in (f"{DESIGN}_{mode}_{corner}.lib", f"{DESIGN}_{mode}_{corner}_min.lib"):
                    try:
                        if forwarded_clock_arcs(views / library) == 0:
                            failures.append(f"{library}: no arc from clk_core to up_clk_out")
                    except (OSError, ValueError) as error:
                        failures.append(f"{library}: {error}")
            for port in sorted(block):
                for check in ("setup", "hold"):
                    block_slack = block[port][check]
                    model_slack = model.get(port, {}).get(check)
                    if block_slack is None and model_slack is None:
                        continue
                    if block_slack is None:
                        rows.append((port, mode, corner, check, model_slack, None, None, "not timed in the block"))
                        continue
                    if port not in model:
                        failures.append(f"{port} {mode} {corner}: no pin in the top")
                        rows.append((port, mode, corner, check, None, block_slack, None, "FAIL"))
                        continue
                    if model_slack is None:
                        failures.append(f"{port} {mode} {corner} {check}: timed in the block, no arc in the model")
                        rows.append((port, mode, corner, check, None, block_slack, None, "FAIL"))
                        continue
                    difference = model_slack - block_slack
                    verdict = "ok"
                    if abs(difference) > LIMIT + 1e-9:
                        verdict = "FAIL"
                        failures.append(f"{port} {mode} {corner} {check}: model {model_slack:.4f} ns, block "
                                        f"{block_slack:.4f} ns")
                    rows.append((port, mode, corner, check, model_slack, block_slack, difference, verdict))

    def number(value, scale=1.0, digits=4):
        return "-" if value is None else f"{value * scale:.{digits}f}"

    print(f"models against the block at speed grade {arguments.grade}")
    print(f"{'port':14s} {'mode':8s} {'corner':6s} {'check':6s} {'model (ns)':>11s} {'block (ns)':>11s} "
          f"{'diff (ps)':>10s}")
    for port, mode, corner, check, model_slack, block_slack, difference, verdict in rows:
        print(f"{port:14s} {mode:8s} {corner:6s} {check:6s} {number(model_slack):>11s} {number(block_slack):>11s} "
              f"{number(difference, 1000.0, 1):>10s}  {verdict}")
    compared = [row for row in rows if row[6] is not None]
    if compared:
        worst = max(compared, key=lambda row: abs(row[6]))
        print(f"worst difference {worst[6] * 1000.0:+.1f} ps at {worst[0]} {worst[1]} {worst[2]} {worst[3]}, "
              f"{len(compared)} slacks compared against a limit of {LIMIT * 1000.0:.0f} ps")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("MODELS FAIL" if failures or not compared else "MODELS PASS")
    return 1 if failures or not compared else 0


if __name__ == "__main__":
    sys.exit(main())
