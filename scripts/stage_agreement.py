#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tempfile

PAIRS = (("slow", "setup", "max"), ("fast", "hold", "min"))
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class AgreementError(Exception):
    pass


# Sign-off's slack items are named KIND/MODE/CORNER (setup, output_setup, hold, output_hold and so on), with text
# that starts with the worst slack. Each side takes the worst of its kinds, as report_worst_slack does.
def side_of(kind):
    if "pulse" in kind or "width" in kind:
        return None
    if "setup" in kind or "recovery" in kind:
        return "max"
    if "hold" in kind or "removal" in kind:
        return "min"
    return None


def corner_matches(name, corner):
    return name == corner or name.startswith(corner + "_")


def signoff_worst(report, mode, corner, side):
    checks = report.get("checks")
    if not isinstance(checks, dict) or "slack" not in checks:
        raise AgreementError("the report has no slack check")
    found = []
    for item in checks["slack"].get("items", []):
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[1] != mode or not corner_matches(parts[2], corner):
            continue
        if side_of(parts[0]) != side:
            continue
        match = re.match(rf"\s*({NUMBER}) ns\b", item.get("text", ""))
        if not match:
            raise AgreementError(f"slack item {item.get('name')} cannot be read: {item.get('text')!r}")
        found.append((float(match.group(1)), item["name"], item["text"]))
    check = "setup" if side == "max" else "hold"
    figures = dict(report.get("figures") or {})
    for name, entry in (checks["slack"].get("figures") or {}).items():
        figures.setdefault(name, entry.get("value") if isinstance(entry, dict) else entry)
    for name, value in figures.items():
        match = re.fullmatch(rf"{check}_slack_{mode}_(\w+)_ns", name)
        if match and corner_matches(match.group(1), corner):
            if not isinstance(value, (int, float)):
                raise AgreementError(f"figure {name} is not a number: {value!r}")
            found.append((float(value), name, ""))
    if not found:
        raise AgreementError(f"no {check} slack of {mode} at {corner}")
    return min(found)


def stage_worst(reports, stage, mode, corner, check):
    path = os.path.join(reports, f"{stage}_{mode}_{corner}.summary")
    if not os.path.exists(path):
        raise AgreementError(f"no {path}")
    with open(path) as file:
        line = file.readline().strip()
    match = re.match(rf"{stage} {mode} {corner} {check} WNS ({NUMBER}) ns TNS {NUMBER} ns(?: worst (.*))?$", line)
    if not match:
        raise AgreementError(f"{path} cannot be read: {line!r}")
    return float(match.group(1)), match.group(2) or "-"


def compare(report_path, reports, stage, modes, tolerance_ps, out=sys.stdout):
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"cannot read {report_path}: {error}", file=out)
        print("STAGE AGREEMENT FAIL", file=out)
        return None
    columns = "{:<8} {:<6} {:<6} {:>11} {:>9} {:>14}  {:<6} {}"
    print(columns.format("mode", "corner", "check", "signoff_ns", "stage_ns", "difference_ps", "result", "worst"), file=out)
    failed = []
    for mode in modes:
        for corner, check, side in PAIRS:
            try:
                signoff, item, text = signoff_worst(report, mode, corner, side)
                stage_slack, stage_path = stage_worst(reports, stage, mode, corner, check)
            except AgreementError as error:
                print(columns.format(mode, corner, check, "-", "-", "-", "FAIL", str(error)), file=out)
                failed.append((mode, corner))
                continue
            difference = (stage_slack - signoff) * 1000.0
            result = "PASS" if abs(difference) <= tolerance_ps else "FAIL"
            if result == "FAIL":
                failed.append((mode, corner))
            where = text.split(", ", 1)[1].split(";")[0] if ", " in text else item
            print(columns.format(mode, corner, check, f"{signoff:.4f}", f"{stage_slack:.4f}", f"{difference:+.1f}", result,
                                 f"sign-off {where}, stage {stage_path}"), file=out)
    total = len(modes) * len(PAIRS)
    others = sorted({item.get("name", "").split("/")[0] for item in report.get("checks", {}).get("slack", {}).get("items", [])
                     if side_of(item.get("name", "").split("/")[0]) is None})
    if others:
        print(f"slack items not compared: {', '.join(others)}", file=out)
    print(f"{total - len(failed)} of {total} within {tolerance_ps:g} ps", file=out)
    print(f"STAGE AGREEMENT {'FAIL' if failed else 'PASS'}", file=out)
    return failed


# doctored inputs in sign-off's layout, each with the pairs that must fail
def self_test():
    modes = ("func", "shift", "capture")
    slacks = {("func", "slow"): 0.5670, ("func", "fast"): 0.0450, ("shift", "slow"): 1.9021,
              ("shift", "fast"): 0.0502, ("capture", "slow"): 0.3088, ("capture", "fast"): 0.0295}
    corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

    def report_with(changes):
        items = []
        for (mode, corner), slack in slacks.items():
            kind = "setup" if corner == "slow" else "hold"
            items.append({"name": f"{kind}/{mode}/{corners[corner]}", "status": "pass",
                          "text": f"{slack:g} ns (at least 0), a_reg/Q to b_reg/D; 0 of 100 endpoints miss, by 0 ns in all"})
            items.append({"name": f"output_{kind}/{mode}/{corners[corner]}", "status": "pass",
                          "text": f"{slack + 0.5:g} ns (at least 0), c_reg/Q to up_data[0]; 0 of 9 endpoints miss, by 0 ns in all"})
            items.append({"name": f"{kind}/{mode}/typ_1p20V_25C", "status": "pass", "text": "-9 ns (at least 0), x to y"})
        for name, change in changes.items():
            for item in items:
                if item["name"] == name:
                    if change is None:
                        items.remove(item)
                        break
                    if isinstance(change, str):
                        item["text"] = change
                    else:
                        item["text"] = f"{change:g}" + item["text"][item["text"].index(" ns"):]
        return {"verdict": "OPEN", "figures": {"setup_slack_ns": 0.3088, "hold_slack_ns": 0.0295},
                "checks": {"slack": {"status": "pass", "items": items, "figures": {}, "notes": []}}}

    def summaries(folder, changes):
        for (mode, corner), slack in slacks.items():
            check = "setup" if corner == "slow" else "hold"
            slack = changes.get((mode, corner), slack)
            with open(os.path.join(folder, f"6_final_{mode}_{corner}.summary"), "w") as file:
                if isinstance(slack, str):
                    file.write(slack + "\n")
                else:
                    file.write(f"6_final {mode} {corner} {check} WNS {slack + 0.004:.4f} ns TNS 0.0000 ns worst a_reg/Q -> b_reg/D\n")

    cases = [
        ("agreeing figures", {}, {}, []),
        ("func setup 25 ps apart", {"setup/func/slow_1p08V_125C": 0.5920}, {}, [("func", "slow")]),
        ("a port worse than the registers", {"output_hold/capture/fast_1p32V_m40C": 0.0100}, {("capture", "fast"): 0.0100}, []),
        ("a port worse than the stage", {"output_hold/shift/fast_1p32V_m40C": 0.0100}, {}, [("shift", "fast")]),
        ("shift hold missing", {"hold/shift/fast_1p32V_m40C": None, "output_hold/shift/fast_1p32V_m40C": None}, {},
         [("shift", "fast")]),
        ("an unread slack item", {"setup/capture/slow_1p08V_125C": "no paths"}, {}, [("capture", "slow")]),
        ("an unread summary", {}, {("func", "fast"): "6_final func fast hold WNS"}, [("func", "fast")]),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, report_changes, summary_changes, expected in cases:
            path = os.path.join(folder, "report.json")
            with open(path, "w") as file:
                json.dump(report_with(report_changes), file)
            summaries(folder, summary_changes)
            with open(os.devnull, "w") as quiet:
                failed = compare(path, folder, "6_final", modes, 20.0, quiet)
            described = ", ".join(" ".join(pair) for pair in failed or []) or "nothing"
            if failed == expected:
                print(f"PASS  {name}: fails at {described}, as it should")
            else:
                print(f"FAIL  {name}: fails at {described}, where {', '.join(' '.join(pair) for pair in expected) or 'nothing'} should")
                failures += 1
    print(f"stage agreement self-test: {len(cases) - failures} of {len(cases)} cases as expected")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="stage timing reports against sign-off's slack at each mode and corner")
    parser.add_argument("report", nargs="?", help="sign-off's report.json")
    parser.add_argument("reports", nargs="?", help="the build folder's reports")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.report is None or arguments.reports is None:
        parser.error("give sign-off's report.json and the reports folder")
    failed = compare(arguments.report, arguments.reports, arguments.stage, arguments.modes, arguments.tolerance_ps)
    return 0 if failed == [] else 1


if __name__ == "__main__":
    sys.exit(main())
