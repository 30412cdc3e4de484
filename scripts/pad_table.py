#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BEGIN = ".. pad table begin"
END = ".. pad table end"
SIDE_ORDER = {"west": 0, "north": 1, "east": 2, "south": 3}
# test pads are timed in shift, every other pad in func
TEST_PADS = re.compile(r"^scan_")


def ring_position(pad):
    # clockwise from the lower left corner: up the west side, along the north, down the east, back along the south
    side, x, y = pad["side"], pad["x"], pad["y"]
    along = {"west": y, "north": x, "east": -y, "south": -x}[side]
    return SIDE_ORDER[side], along


def read_measurements(paths):
    pads = {}
    kinds = {}
    slacks = {}
    corners = {}
    for path in paths:
        lines = [line.rstrip("\n").split("\t") for line in Path(path).read_text().splitlines() if line.strip()]
        if not lines or lines[0][0] != "timing" or len(lines[0]) != 5:
            raise ValueError(f"{path}: no timing line with mode, corner and grade")
        mode, corner, grade = lines[0][1:4]
        corners.setdefault(grade, set()).add(corner)
        for fields in lines[1:]:
            if fields[0] == "pad":
                _, x, y, side, instance, cell, net, direction = fields
                pads[instance] = dict(x=float(x), y=float(y), side=side, instance=instance, cell=cell, net=net,
                                      direction=direction)
            elif fields[0] == "clock":
                kinds[(grade, mode, fields[1])] = "clock"
            elif fields[0] == "slack":
                _, port, setup, hold = fields
                slacks.setdefault((grade, mode, port), []).append((corner, setup, hold))
            else:
                raise ValueError(f"{path}: cannot read {fields}")
    return pads, kinds, slacks, corners


# the views' first line names their grade and its clk_core frequency
def sdc_grade(path):
    first = Path(path).read_text().split("\n", 1)[0]
    found = re.search(r"speed grade (\S+): clk_core \S+ ns \(([0-9.]+ MHz)\)", first)
    if not found:
        raise ValueError(f"{path}: no speed grade in its first line")
    return found.group(1), found.group(2)


def read_sdc(path):
    text = Path(path).read_text().replace("\\\n", " ")
    ports = {}

    def entry(port):
        return ports.setdefault(port, {})

    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
        if words[0] in ("set_input_delay", "set_output_delay") and port and clock:
            item = entry(port.group(1))
            item["clock"] = clock.group(1)
            item["edge"] = "fall" if "-clock_fall" in words else "rise"
            item["kind"] = "in" if words[0] == "set_input_delay" else "out"
            value = float(words[1])
            for bound in ("min", "max"):
                if f"-{bound}" in words or ("-min" not in words and "-max" not in words):
                    item[bound] = value
        elif words[0] == "create_clock" and port:
            entry(port.group(1))["period"] = float(re.search(r"-period (\S+)", line).group(1))
        elif words[0] == "create_generated_clock" and port:
            entry(port.group(1))["forwarded"] = re.search(r"-name (\S+)", line).group(1)
        elif words[0] == "set_case_analysis" and port:
            entry(port.group(1))["static"] = words[1]
        elif words[0] == "set_load" and port:
            entry(port.group(1))["load"] = float(words[-3])
        elif words[0] == "set_driving_cell" and port:
            entry(port.group(1))["driver"] = re.search(r"-lib_cell (\S+)", line).group(1)
        elif words[0] == "set_false_path" and "-hold" in words:
            for name in re.findall(r"\[get_ports \{([^}]+)\}\]", line.split("-to")[0]):
                entry(name)["asynchronous"] = True
    return ports


def number(value):
    return f"{value:g}"


def budget(port, mode, item, kind):
    if "static" in item:
        return "", f"static at {item['static']} in {mode}"
    if kind == "clock" and "forwarded" in item:
        return item.get("clock", ""), "forwarded clock"
    if kind == "clock":
        return "", f"clock, period {number(item['period'])}"
    if item.get("asynchronous") and item.get("min") == item.get("max") == 0.0:
        return "", "asynchronous"
    if "clock" in item:
        return f"{item['clock']} {item['edge']}", f"{item['kind']} {number(item['min'])} to {number(item['max'])}"
    raise ValueError(f"{port}: no constraint in {mode}")


# Clock, budget and slack of a pad at each grade. A budget that differs between the grades is given for each.
def signal_row(pad, mode, grades, constraints, kinds, slacks):
    port = pad["net"]
    clocks, budgets, slack_cells = [], [], []
    for grade, label in grades:
        item = constraints[grade][mode].get(port, {})
        kind = kinds.get((grade, mode, port))
        clock, text = budget(port, mode, item, kind)
        clocks.append(clock)
        budgets.append((text, label))
        found = slacks.get((grade, mode, port), [])
        setup = [float(entry[1]) for entry in found if entry[1] != "-"]
        hold = [float(entry[2]) for entry in found if entry[2] != "-"]
        slack = ", ".join(f"{min(values):+.3f}" if values else "-" for values in (setup, hold))
        if kind == "clock" or "static" in item:
            slack = "-"
        elif not found:
            raise ValueError(f"{port}: no slack measured in {mode} at speed grade {grade}")
        slack_cells.append(slack)
    if len(set(clocks)) != 1:
        raise ValueError(f"{port}: related to {clocks} at the grades {[grade for grade, _ in grades]}")
    if len({text for text, _ in budgets}) == 1:
        budget_cell = budgets[0][0]
    elif all(text.startswith("clock, period ") for text, _ in budgets):
        budget_cell = "clock, period " + ", ".join(f"{text[len('clock, period '):]} at {label}" for text, label in budgets)
    else:
        budget_cell = ", ".join(f"{text} at {label}" for text, label in budgets)

    item = constraints[grades[0][0]][mode].get(port, {})
    if pad["direction"] == "output":
        load = f"{number(item['load'])} pF" if "load" in item else "-"
    else:
        load = item.get("driver", "-")
    return [f"``{port}``", pad["side"], f"{pad['x']:.1f}, {pad['y']:.1f}", pad["cell"],
            {"input": "in", "output": "out"}[pad["direction"]], clocks[0], budget_cell, *slack_cells, load]


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--target", default="pad-table")
    parser.add_argument("--views", action="append", required=True, help="GRADE=FOLDER, one for each grade")
    parser.add_argument("--doc", required=True)
    parser.add_argument("measurements", nargs="+")
    arguments = parser.parse_args()

    pads, kinds, slacks, corners = read_measurements(arguments.measurements)
    grades = []
    constraints = {}
    for entry in arguments.views:
        grade, _, folder = entry.partition("=")
        labels = set()
        constraints[grade] = {}
        for mode in ("func", "shift"):
            path = Path(folder) / f"kasos_efc_{mode}.sdc"
            written, label = sdc_grade(path)
            if written != grade:
                raise ValueError(f"{path}: written for speed grade {written}, not {grade}")
            labels.add(label)
            constraints[grade][mode] = read_sdc(path)
        if len(labels) != 1:
            raise ValueError(f"{folder}: constraint views of different frequencies {sorted(labels)}")
        grades.append((grade, labels.pop()))
    if not pads or sorted(corners) != sorted(grade for grade, _ in grades):
        raise ValueError(f"need the pads and measurements of the grades {[grade for grade, _ in grades]}, "
                         f"have {sorted(corners)}")
    for grade, found in corners.items():
        if sorted(found) != ["fast", "slow"]:
            raise ValueError(f"need the slow and fast measurements at speed grade {grade}, have {sorted(found)}")

    signal_rows = []
    supply_rows = []
    for pad in sorted(pads.values(), key=ring_position):
        if pad["direction"] == "supply":
            supply_rows.append([pad["instance"], pad["side"], f"{pad['x']:.1f}, {pad['y']:.1f}", pad["cell"],
                                f"``{pad['net']}``"])
        else:
            mode = "shift" if TEST_PADS.match(pad["net"]) else "func"
            signal_rows.append(signal_row(pad, mode, grades, constraints, kinds, slacks))

    block = [BEGIN, "",
             f"Written by ``make {arguments.target} RUN={arguments.run}`` (``scripts/pad_table.tcl`` and "
             f"``scripts/pad_table.py``) from the final database of run {arguments.run}, timed at "
             f"{' and '.join(label for _, label in grades)} with the constraints of each grade.", ""]
    slack_widths = [12] * len(grades)
    block += list_table("Signal pads", [11, 6, 11, 15, 5, 11, 13, *slack_widths, 9],
                        ["Pad", "Side", "Centre x, y (um)", "Cell", "Dir", "Clock", "Budget (ns)",
                         *[f"Slack at {label}, setup, hold (ns)" for _, label in grades], "Load or driver"],
                        signal_rows)
    block += [""]
    block += list_table("Supply pads", [24, 10, 20, 26, 20],
                        ["Pad cell", "Side", "Centre x, y (um)", "Cell", "Net"], supply_rows)
    block += ["", END]

    doc = Path(arguments.doc)
    text = doc.read_text()
    pattern = re.compile(re.escape(BEGIN) + r"\n(?:.*?\n)?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        raise ValueError(f"{doc} has no '{BEGIN}' ... '{END}' block")
    doc.write_text(pattern.sub(lambda match: "\n".join(block) + "\n", text, count=1))
    print(f"{doc}: {len(signal_rows)} signal pads, {len(supply_rows)} supply pads, run {arguments.run}, "
          f"speed grades {', '.join(grade for grade, _ in grades)}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"pad_table: {error}")
