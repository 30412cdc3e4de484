#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

RUNS = ("workload", "idle")
BRANCHES = ("core_data", "core_ao", "core_regs", "core_frame", "core_serial", "rx_ao", "rx_lane", "up_clk", "clk_bc", "sck",
            "pads", "trunk", "controllers", "root_gates")
KINDS = ("driver", "tree_buffer", "dummy_load", "leaf_buffer", "gate", "gate_copy", "gate_buffer", "delay",
         "far_leaf", "inverter", "other")
GATED_ROOTS = ("core_data", "core_ao", "core_regs", "core_frame", "core_serial", "rx_ao", "rx_lane")
TOLERANCE = 0.005

# branch of the power check -> table branch
REPORT_BRANCHES = (
    (r"u_gate_core_data", "core_data"),
    (r"u_gate_core_ao", "core_ao"),
    (r"u_gate_core_regs", "core_regs"),
    (r"u_gate_core_frame", "core_frame"),
    (r"u_gate_core_serial", "core_serial"),
    (r"u_gate_rx_ao", "rx_ao"),
    (r"gen_lane\[\d+\]\.u_gate_rx_lane", "rx_lane"),
    (r"u_up_clk_mux", "up_clk"),
    (r"u_bc_clk_mux", "clk_bc"),
    (r"u_sck_mux", "sck"),
    (r"u_controller_[ab]", "controllers"),
    (r"u_pad_\w+", "pads"),
)

# The first rule whose name pattern matches decides the kind, and the master must then fit it too. Names come
# from the tree builder (clkbuf_*, clkload*), from synthesis (enable_gate_*) and from the flow's own steps
# (its own trees of the always-on and lane branches, *_tree_LEVEL_INDEX_, level 0 at the leaves).
NAME_RULES = (
    (r"clock_trunk_\d+_\d*", r"buf_", "driver"),
    (r"enable_gate_\d+(_copy_\d+)?_(drive|leaf_\d+_)\d*", r"buf_", "gate_buffer"),
    (r"enable_gate_\d+_copy_\d+", r"slgcp_", "gate_copy"),
    (r"enable_gate_\d+", r"slgcp_", "gate"),
    (r"(controller_a_drive|sck_falling_drive|scan_clock_drive_)\d*|.+\.u_cell_drive\d*", r"buf_", "driver"),
    (r".+\.u_cell", r"(s?lgcp|mux2)_", "driver"),
    (r"clkbuf_leaf_.+|(rx_ao|core_ao|lane\d)_tree_0_\d+_\d*", r"buf_", "leaf_buffer"),
    (r"(rx_ao|core_ao|lane\d)_tree_\d+_\d+_\d*", r"buf_", "tree_buffer"),
    (r"clkbuf_.+", r"buf_", "tree_buffer"),
    (r"clkload\d+", r"(buf|inv)_", "dummy_load"),
    (r"clock_(spread|near)_\d+_\d*", r"buf_", "far_leaf"),
    (r"(clock|scan_sck)_delay_\d+_\d*", r"(buf|dlygate)", "delay"),
)
MASTER_RULES = ((r"dlygate", "delay"), (r"inv_", "inverter"))


class TableError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: '{text}' is not a number")


def read_netlist(path):
    masters = {}
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", "\n".join(read_lines(path)), flags=re.S)
    statements = text.split(";")
    if not statements[-1].strip() == "endmodule":
        raise TableError(f"{path}: does not end with endmodule")
    for statement in statements[:-1]:
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            raise TableError(f"{path}: empty statement")
        if words[0] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise TableError(f"{path}: cannot parse '{statement[:80]}'")
        masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def read_instances(path):
    lines = read_lines(path)
    if len(lines) < 4 or lines[0].split() != ["Internal", "Switching", "Leakage", "Total"] \
            or not lines[2].startswith("-----"):
        raise TableError(f"{path}: no report_power -instances header")
    power = {}
    for line_number, line in enumerate(lines[3:], 4):
        fields = line.split()
        if len(fields) != 5:
            raise TableError(f"{path}:{line_number}: cannot parse '{line}'")
        name = fields[4].replace("\\", "")
        if name in power:
            raise TableError(f"{path}:{line_number}: {name} listed twice")
        power[name] = [number(field, path, line_number) for field in fields[:4]]
    return power


def read_members(path):
    lines = read_lines(path)
    if not lines or lines[0].split() != ["branch", "kind", "group", "instance", "activity_per_s", "power_w"]:
        raise TableError(f"{path}: no branch listing header")
    members = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6 or fields[1] not in ("clock", "register") \
                or not re.fullmatch(r"tree|(un)?gated_.+", fields[2]):
            raise TableError(f"{path}:{line_number}: cannot parse '{line}'")
        branch, kind, group, name = fields[:4]
        if (kind == "register" and group == "tree") or (kind == "clock" and group.startswith("ungated_")):
            raise TableError(f"{path}:{line_number}: a {kind} cannot be in group {group}")
        if name in members:
            raise TableError(f"{path}:{line_number}: {name} listed twice")
        members[name] = dict(report_branch=branch, kind=kind, group=group,
                             activity=number(fields[4], path, line_number), watts=number(fields[5], path, line_number))
    return members


def read_log(path, run):
    groups = None
    branches = {}
    database = None
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "database":
            database = line
        elif fields[0] == "POWER":
            values = dict(field.split("=", 1) for field in fields[2:] if "=" in field)
            if fields[1] != run or "clock_mw" not in values or "sequential_mw" not in values:
                raise TableError(f"{path}:{line_number}: cannot parse '{line}'")
            groups = {key: number(values[key], path, line_number) for key in ("clock_mw", "sequential_mw")}
        elif fields[0] == "BRANCH" and fields[2] != "branch":
            if len(fields) != 10 or fields[1] != run:
                raise TableError(f"{path}:{line_number}: cannot parse '{line}'")
            branches[fields[2]] = (number(fields[3], path, line_number), number(fields[4], path, line_number))
    if groups is None or "total" not in branches:
        raise TableError(f"{path}: no POWER or BRANCH total line of the {run} run")
    return database, groups, branches


def read_nets(path):
    lines = read_lines(path)
    if not lines or lines[0].split() != ["branch", "group", "driver", "net", "pin_cap_f", "wire_cap_f",
                                         "activity_per_s"]:
        raise TableError(f"{path}: no clock net listing header")
    nets = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 7 or fields[1] not in ("tree", "gated"):
            raise TableError(f"{path}:{line_number}: cannot parse '{line}'")
        pin, wire, activity = (number(field, path, line_number) for field in fields[4:])
        nets.append(dict(report_branch=fields[0], group=fields[1], driver=fields[2], net=fields[3], pin=pin, wire=wire))
    return nets


def table_branch(report_branch):
    for pattern, branch in REPORT_BRANCHES:
        if re.fullmatch(pattern, report_branch):
            return branch
    raise TableError(f"unknown clock branch {report_branch}")


def classify(name, master, report_branch):
    for name_pattern, master_pattern, kind in NAME_RULES:
        if re.fullmatch(name_pattern, name):
            if not re.match(f"sg13g2_{master_pattern}", master):
                raise TableError(f"{name} is a {master}, which does not fit its name")
            break
    else:
        kind = next((kind for pattern, kind in MASTER_RULES if re.match(f"sg13g2_{pattern}", master)), "other")
    branch = table_branch(report_branch)
    if kind == "driver" and branch in GATED_ROOTS and re.fullmatch(re.escape(report_branch) + r"\.u_cell(_drive\d*)?",
                                                                   name):
        branch = "root_gates"
    elif name.startswith("clock_trunk_"):
        branch = "trunk"
    return branch, kind


def close(found, expected):
    return abs(found - expected) <= TOLERANCE * abs(expected) + 2e-4


def run_table(folder, nets_folder, run, masters):
    database, groups, log_branches = read_log(folder / f"{run}_power.log", run)
    power = read_instances(folder / f"{run}_instances.rpt")
    members = read_members(folder / f"{run}_branches.rpt")
    nets = read_nets(nets_folder / f"{run}_clock_nets.rpt")

    cells = defaultdict(lambda: [0, 0.0, 0.0])
    registers = defaultdict(lambda: [0, 0, 0.0, 0.0])
    by_report_branch = defaultdict(lambda: [0.0, 0.0])
    clock_cells = {}
    for name, member in members.items():
        if name not in power:
            raise TableError(f"unknown instance {name}: not in the {run} instance listing")
        internal, switching, leakage, total = power[name]
        if abs(total - member["watts"]) > 1e-5 * abs(total) + 1e-14:
            raise TableError(f"{name}: {member['watts']} W in the branch listing, {total} W in the instance listing")
        watts = 1e3 * total
        if member["kind"] == "register":
            branch = table_branch(member["report_branch"])
            gated = member["group"].startswith("gated_")
            registers[branch][1 if gated else 0] += 1
            registers[branch][3 if gated else 2] += watts
            by_report_branch[member["report_branch"]][1] += watts
            continue
        if name not in masters:
            raise TableError(f"unknown instance {name}: not in the netlist")
        branch, kind = classify(name, masters[name], member["report_branch"])
        clock_cells[name] = (branch, kind)
        row = cells[branch, kind]
        row[0] += 1
        if member["group"] == "tree":
            row[1] += watts
        elif kind in ("gate", "gate_copy"):
            # the clock pin toggles whether or not the gate is open, its output only when it is open
            row[1] += 1e3 * (internal + leakage)
            row[2] += 1e3 * switching
        else:
            row[2] += watts
        by_report_branch[member["report_branch"]][0] += watts

    # the sums must meet the groups of report_power and each branch of the power check
    clock = sum(row[1] + row[2] for row in cells.values())
    sequential = sum(row[2] + row[3] for row in registers.values())
    if not close(clock, groups["clock_mw"]):
        raise TableError(f"the table holds {clock:.4f} mW of the {groups['clock_mw']:.4f} mW clock group of the {run} run")
    if not close(sequential, groups["sequential_mw"]):
        raise TableError(f"the registers hold {sequential:.4f} mW of the {groups['sequential_mw']:.4f} mW sequential "
                         f"group of the {run} run")
    for report_branch, (clock_mw, register_mw) in log_branches.items():
        if report_branch == "total":
            continue
        found = by_report_branch.get(report_branch, [0.0, 0.0])
        if not close(found[0], clock_mw) or not close(found[1], register_mw):
            raise TableError(f"branch {report_branch} of the {run} run: {found[0]:.4f} and {found[1]:.4f} mW in the "
                             f"listing, {clock_mw:.4f} and {register_mw:.4f} mW in the log")
    if set(by_report_branch) - set(log_branches):
        raise TableError(f"branches {sorted(set(by_report_branch) - set(log_branches))} missing in the {run} log")

    lines = [f"clock power of the {run} run, {database or 'database not named in the log'}",
             f"clock group {groups['clock_mw']:.4f} mW, cells below {clock:.4f} mW "
             f"({100 * (clock / groups['clock_mw'] - 1):+.2f}%)", ""]
    row_format = "{:<9} {:<12} {:<12} {:>6} {:>15} {:>16} {:>9} {:>7}"
    lines.append(row_format.format("run", "branch", "kind", "cells", "every_cycle_mW", "behind_gates_mW", "total_mW",
                                   "share"))

    def cell_row(branch, kind, row):
        total = row[1] + row[2]
        return row_format.format(run, branch, kind, row[0], f"{row[1]:.4f}", f"{row[2]:.4f}", f"{total:.4f}",
                                 f"{100 * total / clock:.1f}%")

    kind_totals = defaultdict(lambda: [0, 0.0, 0.0])
    for branch in BRANCHES:
        branch_total = [0, 0.0, 0.0]
        for kind in KINDS:
            if (branch, kind) not in cells:
                continue
            row = cells[branch, kind]
            lines.append(cell_row(branch, kind, row))
            for totals in (branch_total, kind_totals[kind]):
                for index in range(3):
                    totals[index] += row[index]
        if branch_total[0]:
            lines.append(cell_row(branch, "all", branch_total))
    grand_total = [0, 0.0, 0.0]
    for kind in KINDS:
        if kind in kind_totals:
            lines.append(cell_row("all", kind, kind_totals[kind]))
            for index in range(3):
                grand_total[index] += kind_totals[kind][index]
    lines.append(cell_row("all", "all", grand_total))

    # registers
    lines.append("")
    row_format = "{:<9} {:<12} {:>9} {:>9} {:>7} {:>11} {:>9} {:>9}"
    lines.append(row_format.format("run", "branch", "registers", "ungated", "gated", "ungated_mW", "gated_mW",
                                   "total_mW"))
    for branch in BRANCHES + ("all",):
        if branch == "all":
            row = [sum(values[index] for values in registers.values()) for index in range(4)]
        elif branch in registers:
            row = registers[branch]
        else:
            continue
        lines.append(row_format.format(run, branch, row[0] + row[1], row[0], row[1], f"{row[2]:.4f}", f"{row[3]:.4f}",
                                       f"{row[2] + row[3]:.4f}"))

    # nets of the part ahead of the enable gates
    lines.append("")
    row_format = "{:<9} {:<12} {:>5} {:>8} {:>8} {:>13} {:>13}"
    lines.append(row_format.format("run", "branch", "nets", "pin_pF", "wire_pF", "switching_mW", "wire_share_mW"))
    capacitance = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for net in nets:
        if net["group"] != "tree":
            continue
        driver = net["driver"]
        if driver == net["report_branch"] and re.fullmatch(r"u_pad_\w+", driver):
            branch = "pads"
        elif driver in clock_cells:
            branch = clock_cells[driver][0]
        else:
            raise TableError(f"unknown instance {driver}: drives {net['net']} but is not in the branch listing")
        if driver not in power:
            raise TableError(f"unknown instance {driver}: not in the {run} instance listing")
        switching = 1e3 * power[driver][1]
        load = net["pin"] + net["wire"]
        for row in (capacitance[branch], capacitance["all"]):
            row[0] += 1
            row[1] += 1e12 * net["pin"]
            row[2] += 1e12 * net["wire"]
            row[3] += switching
            row[4] += switching * net["wire"] / load if load > 0 else 0.0
    for branch in BRANCHES + ("all",):
        if branch in capacitance:
            row = capacitance[branch]
            lines.append(row_format.format(run, branch, row[0], f"{row[1]:.3f}", f"{row[2]:.3f}", f"{row[3]:.4f}",
                                           f"{row[4]:.4f}"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="clock power by branch and cell kind from a power check folder")
    parser.add_argument("folder", type=Path, help="work folder of scripts/check_power.sh")
    parser.add_argument("--nets", type=Path, help="folder of the <run>_clock_nets.rpt files (the same by default)")
    arguments = parser.parse_args()
    try:
        masters = read_netlist(arguments.folder / "netlist.v")
        lines = []
        for run in RUNS:
            lines += run_table(arguments.folder, arguments.nets or arguments.folder, run, masters) + [""]
    except TableError as error:
        print(f"cannot make the clock power table: {error}")
        return 1
    print("every_cycle: cells ahead of the enable gates, which toggle whenever their branch clock runs, and the")
    print("gates' internal and leakage power")
    print("behind_gates: cells behind the enable gates, and the gates' switching power")
    print("nets: the nets ahead of the enable gates, with the switching power of their drivers (for the pads, part of")
    print("the pad group of report_power) and its part that charges the wire, net by net in proportion to the")
    print("wire capacitance")
    print()
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
