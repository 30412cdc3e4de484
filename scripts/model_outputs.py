#!/usr/bin/env python3
import csv
import re
import sys
from collections import defaultdict


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError(f"unbalanced braces after offset {start}")


def template_loads(text):
    template = re.search(r"lu_table_template\(template_1\)\s*\{(.*?)\}", text, re.S)
    if not template or "total_output_net_capacitance" not in template.group(1):
        raise ValueError("no output load template template_1")
    return [float(value) for value in re.search(r'index_1\("([^"]+)"\)', template.group(1)).group(1).split(",")]


def read_arcs(path, loads):
    arcs = defaultdict(dict)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["related"], row["edge"], row["output"])
            values = arcs[row["port"]].setdefault(key, {})
            load = float(row["load"])
            entry = [float(row[column]) for column in ("early", "late", "early_slew", "late_slew")]
            if load in values:
                entry = [min(entry[0], values[load][0]), max(entry[1], values[load][1]),
                         min(entry[2], values[load][2]), max(entry[3], values[load][3])]
            values[load] = entry
    for port, entries in arcs.items():
        for key, values in entries.items():
            if sorted(values) != sorted(loads):
                raise ValueError(f"{port} {key}: loads {sorted(values)}, the template has {loads}")
    return arcs


def read_corrections(path):
    corrections = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["port"], row["related"], row["check"], row["edge"], row["transition"])
            corrections[key] = (float(row["correction"]), float(row["value"]) if row["value"] else None, row["source"])
    return corrections


def read_loads(path):
    with open(path) as table:
        return {row["port"]: (float(row["early"]), float(row["late"])) for row in csv.DictReader(table, delimiter="\t")}


def set_capacitance(port, body, loads, column):
    if port not in loads:
        raise ValueError(f"{port}: no load")
    body, count = re.subn(r"capacitance\s*:\s*[-0-9.eE+]+;", f"capacitance : {loads[port][column]:.4f};", body, count=1)
    if count != 1:
        raise ValueError(f"{port}: no capacitance")
    return body


def correct_checks(port, body, corrections):
    pieces = []
    position = 0
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        if timing.start() < position:
            continue
        end = group_end(body, timing.end() - 1)
        group = body[timing.start():end + 1]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not related or not kind:
            raise ValueError(f"{port}: timing group without related_pin or timing_type")
        check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind.group(1))
        if not check:
            raise ValueError(f"{port}: cannot correct timing_type {kind.group(1)}")
        if re.search(r"_constraint\((?!scalar\))", group):
            raise ValueError(f"{port}: constraint tables other than scalar")
        edge = "rise" if check.group(2) == "rising" else "fall"

        # tables of arcs that the timing model leaves out, and the group once none is left
        def keep(table):
            key = (port, related.group(1), check.group(1), edge, table.group(1))
            return "" if key in corrections and corrections[key][2] == "moved" else table.group(0)

        group = re.sub(r'\s*(rise|fall)_constraint\(scalar\)\s*\{\s*values\("[-0-9.eE+]+"\);\s*\}', keep, group)
        if not re.search(r"_constraint\(", group):
            pieces.append(re.sub(r"\n[ \t]*$", "", body[position:timing.start()]))
            position = end + 1
            continue

        def shift(table):
            key = (port, related.group(1), check.group(1), edge, table.group(1))
            if key not in corrections:
                raise ValueError(f"{port}: no slack for the {' '.join(key[1:])} arc")
            correction, value, _ = corrections[key]
            if value is None:
                value = float(table.group(3)) + correction
            return f'{table.group(1)}_constraint(scalar) {{{table.group(2)}values("{value:.5f}")'

        group, count = re.subn(r'(rise|fall)_constraint\(scalar\)\s*\{(\s*)values\("([-0-9.eE+]+)"\)', shift, group)
        if count == 0:
            raise ValueError(f"{port}: {kind.group(1)} arc without a constraint")
        pieces.append(body[position:timing.start()])
        pieces.append(group)
        position = end + 1
    pieces.append(body[position:])
    return "".join(pieces)


def added_checks(port, corrections, indent):
    groups = {}
    for (name, related, check, edge, transition), (_, value, source) in corrections.items():
        if name == port and source == "added":
            groups.setdefault((related, check, edge), []).append((transition, value))
    text = ""
    for (related, check, edge), tables in sorted(groups.items()):
        text += (f'\n{indent}timing() {{\n{indent}  related_pin : "{related}";\n'
                 f"{indent}  timing_type : {check}_{'rising' if edge == 'rise' else 'falling'};\n")
        for transition, value in sorted(tables):
            text += f'{indent}  {transition}_constraint(scalar) {{\n{indent}    values("{value:.5f}");\n{indent}  }}\n'
        text += f"{indent}}}"
    return text


def timing_groups(entries, loads, column, indent):
    index = ", ".join(f"{load:.5f}" for load in loads)
    groups = []
    for related, edge in sorted({(related, edge) for related, edge, _ in entries}):
        lines = [f"{indent}timing() {{",
                 f'{indent}  related_pin : "{related}";',
                 f"{indent}  timing_type : {'rising_edge' if edge == 'rise' else 'falling_edge'};"]
        for output in ("rise", "fall"):
            values = entries.get((related, edge, output))
            if values is None:
                continue
            for table, offset in (("cell", 0), ("transition", 2)):
                row = ",".join(f"{values[load][column + offset]:.5f}" for load in loads)
                name = f"cell_{output}" if table == "cell" else f"{output}_transition"
                lines += [f"{indent}  {name}(template_1) {{",
                          f'{indent}    index_1("{index}");',
                          f'{indent}    values("{row}");',
                          f"{indent}  }}"]
        lines.append(f"{indent}}}")
        groups.append("\n".join(lines))
    return groups


def write_model(text, arcs, corrections, capacitances, column, library, header, path):
    loads = template_loads(text)
    pins = list(re.finditer(r'^([ \t]*)pin\("([^"]+)"\)\s*\{', text, re.M))
    found = set()
    pieces = []
    position = 0
    for pin in pins:
        end = group_end(text, pin.end() - 1)
        body = text[pin.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise ValueError(f"pin {pin.group(2)} has no direction")
        if direction.group(1) == "input":
            if pin.group(2) in capacitances or "timing()" in body:
                body = set_capacitance(pin.group(2), body, capacitances, column)
            if "timing()" in body and "clock_tree_path" not in body:
                body = correct_checks(pin.group(2), body, corrections)
            if "clock_tree_path" not in body:
                body = body.rstrip() + added_checks(pin.group(2), corrections, pin.group(1) + "  ") + "\n" + pin.group(1)
            pieces.append(text[position:pin.end()])
            pieces.append(body)
            position = end
            continue
        if direction.group(1) != "output":
            continue
        found.add(pin.group(2))
        kept = body
        while True:
            timing = re.search(r"^\s*timing\(\)\s*\{", kept, re.M)
            if not timing:
                break
            kept = kept[:timing.start()] + kept[group_end(kept, timing.end() - 1) + 1:]
        indent = pin.group(1) + "  "
        groups = timing_groups(arcs.get(pin.group(2), {}), loads, column, indent)
        pieces.append(text[position:pin.end()])
        pieces.append(kept.rstrip() + "".join("\n" + group for group in groups) + "\n" + pin.group(1))
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)
    missing = sorted(set(arcs) - found)
    if missing:
        raise ValueError(f"arcs measured at ports that are no output pin of the model: {missing}")
    result, renamed = re.subn(r"^library \(\S+\)", f"library ({library})", result, count=1, flags=re.M)
    if renamed != 1:
        raise ValueError("no library group")
    with open(path, "w") as model:
        if header:
            model.write(f"/* {header} */\n")
        model.write(result)


def main(raw, table, inputs, pin_loads, late_path, early_path, header=""):
    with open(raw) as model:
        text = model.read()
    loads = template_loads(text)
    arcs = read_arcs(table, loads)
    library = re.search(r"^library \((\S+)\)", text, re.M).group(1)
    corrections = read_corrections(inputs)
    capacitances = read_loads(pin_loads)
    write_model(text, arcs, corrections, capacitances, 1, library, header, late_path)
    write_model(text, arcs, corrections, capacitances, 0, library + "_min", header, early_path)
    for port in sorted(arcs):
        print(f"{port}: arcs from {', '.join(sorted({f'{related} {edge}' for related, edge, _ in arcs[port]}))}")


def list_checks(raw):
    with open(raw) as model:
        text = model.read()
    for pin in re.finditer(r'^[ \t]*pin\("([^"]+)"\)\s*\{', text, re.M):
        body = text[pin.end():group_end(text, pin.end() - 1)]
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.start():group_end(body, timing.end() - 1)]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            check = re.search(r"timing_type\s*:\s*(setup|hold)_(rising|falling)\b", group)
            if not check:
                continue
            for transition in re.findall(r"(rise|fall)_constraint\(", group):
                edge = "rise" if check.group(2) == "rising" else "fall"
                print(f"{{{pin.group(1)}}} {related.group(1)} {check.group(1)} {edge} {transition}")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--checks":
        try:
            list_checks(sys.argv[2])
        except (OSError, ValueError, AttributeError) as error:
            sys.exit(f"model_outputs.py: {error}")
        sys.exit(0)
    # the header becomes each library's first line, a comment
    header = ""
    arguments = sys.argv[1:]
    if len(arguments) > 1 and arguments[0] == "--header":
        header, arguments = arguments[1], arguments[2:]
    if len(arguments) != 6 or "*/" in header:
        sys.exit("usage: model_outputs.py [--header TEXT] RAW_LIB OUTPUT_ARCS INPUT_SLACKS INPUT_LOADS LATE_LIB EARLY_LIB")
    try:
        main(*arguments, header)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        sys.exit(f"model_outputs.py: {error}")
