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
    for path in paths:
        lines = [line.rstrip("\n").split("\t") for line in Path(path).read_text().splitlines() if line.strip()]
        if not lines or lines[0][0] != "timing":
            raise ValueError(f"{path}: no timing line")
        mode, corner = lines[0][1], lines[0][2]
        for fields in lines[1:]:
            if fields[0] == "pad":
                _, x, y, side, instance, cell, net, direction = fields
                pads[instance] = dict(x=float(x), y=float(y), side=side, instance=instance, cell=cell, net=net,
                                      direction=direction)
            elif fields[0] == "clock":
                kinds[(mode, fields[1])] = "clock"
            elif fields[0] == "slack":
                _, port, setup, hold = fields
                slacks.setdefault((mode, port), []).append((corner, setup, hold))
            else:
                raise ValueError(f"{path}: cannot read {fields}")
    return pads, kinds, slacks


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


def signal_row(pad, mode, constraints, kinds, slacks):
    port = pad["net"]
    item = constraints.get(port, {})
    if "static" in item:
        clock, budget = "", f"static at {item['static']} in {mode}"
    elif kinds.get((mode, port)) == "clock" and "forwarded" in item:
        clock, budget = item.get("clock", ""), "forwarded clock"
    elif kinds.get((mode, port)) == "clock":
        clock, budget = "", f"clock, period {number(item['period'])}"
    elif item.get("asynchronous") and item.get("min") == item.get("max") == 0.0:
        clock, budget = "", "asynchronous"
    elif "clock" in item:
        clock = f"{item['clock']} {item['edge']}"
        budget = f"{item['kind']} {number(item['min'])} to {number(item['max'])}"
    else:
        raise ValueError(f"{port}: no constraint in {mode}")

    found = slacks.get((mode, port), [])
    setup = [float(entry[1]) for entry in found if entry[1] != "-"]
    hold = [float(entry[2]) for entry in found if entry[2] != "-"]
    slack = ", ".join(f"{min(values):+.3f}" if values else "-" for values in (setup, hold))
    if kinds.get((mode, port)) == "clock" or "static" in item:
        slack = "-"
    elif not found:
        raise ValueError(f"{port}: no slack measured in {mode}")

    if pad["direction"] == "output":
        load = f"{number(item['load'])} pF" if "load" in item else "-"
    else:
        load = item.get("driver", "-")
    return [f"``{port}``", pad["side"], f"{pad['x']:.1f}, {pad['y']:.1f}", pad["cell"],
            {"input": "in", "output": "out"}[pad["direction"]], clock, budget, slack, load]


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
    parser.add_argument("--views", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("measurements", nargs="+")
    arguments = parser.parse_args()

    pads, kinds, slacks = read_measurements(arguments.measurements)
    constraints = {mode: read_sdc(Path(arguments.views) / f"kasos_efc_{mode}.sdc") for mode in ("func", "shift")}
    corners = sorted({corner for rows in slacks.values() for corner, _, _ in rows})
    if not pads or corners != ["fast", "slow"]:
        raise ValueError(f"need the pads and the slow and fast measurements, have corners {corners}")

    signal_rows = []
    supply_rows = []
    for pad in sorted(pads.values(), key=ring_position):
        if pad["direction"] == "supply":
            supply_rows.append([pad["instance"], pad["side"], f"{pad['x']:.1f}, {pad['y']:.1f}", pad["cell"],
                                f"``{pad['net']}``"])
        else:
            mode = "shift" if TEST_PADS.match(pad["net"]) else "func"
            signal_rows.append(signal_row(pad, mode, constraints[mode], kinds, slacks))

    block = [BEGIN, "",
             f"Written by ``make {arguments.target} RUN={arguments.run}`` (``scripts/pad_table.tcl`` and "
             f"``scripts/pad_table.py``) from the final database of run {arguments.run}.", ""]
    block += list_table("Signal pads", [12, 6, 12, 16, 5, 12, 14, 14, 9],
                        ["Pad", "Side", "Centre x, y (um)", "Cell", "Dir", "Clock", "Budget (ns)",
                         "Slack setup, hold (ns)", "Load or driver"], signal_rows)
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
    print(f"{doc}: {len(signal_rows)} signal pads, {len(supply_rows)} supply pads, run {arguments.run}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"pad_table: {error}")
