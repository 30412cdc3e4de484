#!/usr/bin/env python3
import re
import sys
from pathlib import Path

DESIGN = "kasos_efc"
# clk_core period of each speed grade (constraints/clocks.tcl)
GRADE_PERIODS = {"120": 8.3167, "160": 6.2375}


def verilog_ports(path):
    text = path.read_text()
    module = re.search(r"\bmodule\s+" + DESIGN + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module {DESIGN}")
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in declaration.group(4).split(","):
            name = name.strip()
            if declaration.group(2) is None:
                ports.add(name)
            else:
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
    if not ports:
        raise ValueError(f"module {DESIGN} declares no ports")
    return ports


def lef_pins(path):
    text = path.read_text()
    if not re.search(r"^MACRO\s+" + DESIGN + r"\s*$", text, re.M):
        raise ValueError(f"no MACRO {DESIGN}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[pin.group(1)] = len(re.findall(r"\bRECT\b", pin.group(2)))
    return pins


def liberty_pins(path):
    text = path.read_text()
    if not re.search(r'cell\s*\(\s*"?' + DESIGN + r'"?\s*\)', text):
        raise ValueError(f"no cell {DESIGN}")
    pins = {}
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        depth = 1
        position = pin.end()
        while depth > 0 and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[pin.end():position]
        arcs = frozenset(zip(re.findall(r'related_pin\s*:\s*"([^"]+)"', body),
                             re.findall(r"timing_type\s*:\s*(\w+)", body)))
        pins[pin.group(1)] = (re.search(r"direction\s*:\s*(\w+)", body).group(1), "timing" in body, arcs)
    return pins


def grade_line(path, grade):
    with path.open() as view:
        first = view.readline()
    found = re.search(r"speed grade (\S+): clk_core ([0-9.]+) ns", first)
    if not found:
        return f"{path.name}: no speed grade in its first line"
    if found.group(1) != grade or abs(float(found.group(2)) - GRADE_PERIODS[grade]) > 5e-5:
        return f"{path.name}: written for speed grade {found.group(1)} (clk_core {found.group(2)} ns), not {grade}"
    return None


def main(grade, paths):
    failures = []
    files = [Path(name) for name in paths]
    for path in files:
        if not path.is_file():
            failures.append(f"{path}: missing")
        elif path.stat().st_size == 0:
            failures.append(f"{path}: empty")
        else:
            print(f"ok    {path.name:28s} {path.stat().st_size:>12,d} bytes")

    def present(suffix):
        return [path for path in files if path.name.endswith(suffix) and path.is_file() and path.stat().st_size > 0]

    try:
        netlist = next(path for path in present(".v") if not path.name.endswith("_power.v"))
        power_netlist = next(path for path in present("_power.v"))
        signal_ports = verilog_ports(netlist)
        all_ports = verilog_ports(power_netlist)
    except (StopIteration, ValueError) as error:
        failures.append(f"netlists: {error or 'not given'}")
        signal_ports = all_ports = set()

    for path in present(".lef"):
        try:
            pins = lef_pins(path)
        except ValueError as error:
            failures.append(f"{path.name}: {error}")
            continue
        missing = sorted(all_ports - set(pins))
        extra = sorted(set(pins) - all_ports)
        bare = sorted(name for name, rects in pins.items() if rects == 0)
        if missing or extra or bare:
            failures.append(f"{path.name}: ports without a pin {missing[:8]}, pins that are no port {extra[:8]}, "
                            f"pins without a shape {bare[:8]}")
        else:
            print(f"ok    {path.name}: {len(pins)} pins, one for every port of {power_netlist.name}")

    models = {}
    for path in present(".lib"):
        try:
            pins = liberty_pins(path)
        except (ValueError, AttributeError) as error:
            failures.append(f"{path.name}: {error or 'pin without a direction'}")
            continue
        missing = sorted(signal_ports - set(pins))
        if missing:
            failures.append(f"{path.name}: ports without a pin {missing[:8]}")
            continue
        models[path.name] = pins
        untimed = sorted(name for name in signal_ports if pins[name][0] == "output" and not pins[name][1])
        print(f"ok    {path.name}: every port of {netlist.name}; outputs without arcs: {', '.join(untimed) or 'none'}")

    # each late model comes with an early one of the same arcs
    for name, pins in sorted(models.items()):
        if name.endswith("_min.lib"):
            continue
        early = name[:-len(".lib")] + "_min.lib"
        if early not in models:
            failures.append(f"{name}: no early model {early}")
        elif {pin: arcs for pin, (_, _, arcs) in pins.items()} != {pin: arcs for pin, (_, _, arcs) in models[early].items()}:
            failures.append(f"{name}: arcs differ from those of {early}")
        else:
            print(f"ok    {name}: the same arcs as {early}")

    # timing views name their grade in the first line
    for path in present(".sdc") + present(".lib"):
        problem = grade_line(path, grade)
        if problem:
            failures.append(problem)
        else:
            print(f"ok    {path.name}: speed grade {grade}")

    for path in present(".sdc"):
        if path.name.endswith("_top.sdc"):
            if not re.search(r"^create_generated_clock -name up_clk_out\b", path.read_text(), re.M):
                failures.append(f"{path.name}: no generated clock up_clk_out")
            continue
        if not re.search(r"^create_clock\b", path.read_text(), re.M):
            failures.append(f"{path.name}: no create_clock")
        core = re.search(r"^create_clock -name clk_core -period (\S+)", path.read_text(), re.M)
        if not core or abs(float(core.group(1)) - GRADE_PERIODS[grade]) > 5e-5:
            failures.append(f"{path.name}: clk_core period {core.group(1) if core else 'not found'}, "
                            f"not {GRADE_PERIODS[grade]} ns of speed grade {grade}")

    for path in present(".spef"):
        with path.open() as spef:
            head = spef.read(2000)
        if not head.startswith("*SPEF") or not re.search(r'^\*DESIGN\s+"?' + DESIGN, head, re.M):
            failures.append(f"{path.name}: no SPEF header for {DESIGN}")

    for path in present(".gds"):
        with path.open("rb") as gds:
            if gds.read(4) != b"\x00\x06\x00\x02":
                failures.append(f"{path.name}: no GDSII header")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("VIEWS FAIL" if failures else "VIEWS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 4 or sys.argv[1] != "--grade" or sys.argv[2] not in GRADE_PERIODS:
        print(f"usage: check_views.py --grade {{{','.join(sorted(GRADE_PERIODS))}}} VIEW_FILE...")
        print("VIEWS FAIL")
        sys.exit(1)
    sys.exit(main(sys.argv[2], sys.argv[3:]))
