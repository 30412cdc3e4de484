"""Tables of failing endpoints by class from the sessions of scripts/timing_classes.sh."""
import csv
import glob
import os
import sys

RUN_SETS = {
    "clock": [("3_place", "func", "setup"), ("3_place", "capture", "setup"), ("4_cts", "func", "setup"),
              ("4_cts", "capture", "setup"), ("4_cts", "func", "hold"), ("4_cts", "capture", "hold"),
              ("4_cts", "shift", "hold")],
    "final": [("6_final", "func", "setup"), ("6_final", "shift", "setup"), ("6_final", "capture", "setup"),
              ("6_final", "func", "hold"), ("6_final", "shift", "hold"), ("6_final", "capture", "hold")],
}
# the stage of the lane tables
DETAIL_STAGE = {"clock": "4_cts", "final": "6_final"}


def read(folder):
    rows = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.tsv"))):
        with open(path) as f:
            for row in csv.DictReader(f, delimiter="\t"):
                rows[(row["stage"], row["mode"], row["check"], row["class"])] = row
    return rows


def cell(rows, run, name):
    row = rows.get(run + (name,))
    if row is None:
        raise KeyError(f"no {name} in {run}")
    if row["worst_slack"] == "-":
        return "-"
    return f"{int(row['failing'])} / {float(row['worst_slack']):+.3f}"


def main():
    arguments = sys.argv[1:]
    stages = "clock"
    if arguments[:1] == ["--stages"]:
        stages = arguments[1]
        arguments = arguments[2:]
    if stages not in RUN_SETS or len(arguments) != 1:
        raise SystemExit("usage: timing_classes.py [--stages clock|final] FOLDER")
    RUNS = RUN_SETS[stages]
    detail = DETAIL_STAGE[stages]
    folder = arguments[0]
    rows = read(folder)
    for run in RUNS:
        if not any(key[:3] == run for key in rows):
            raise SystemExit(f"cannot make the class table: no {' '.join(run)} rows in {folder}")
    names = sorted({key[3] for key in rows if "_from_" not in key[3]}, key=lambda n: (n.startswith("other"), n))

    print("failing endpoints / worst slack (ns) by class; setup at slow, hold at fast")
    heads = ["class"] + [f"{stage} {mode} {check}" for stage, mode, check in RUNS]
    widths = [18] + [18] * len(RUNS)
    print("  ".join(h.ljust(w) for h, w in zip(heads, widths)))
    for name in names:
        values = [name] + [cell(rows, run, name) for run in RUNS]
        print("  ".join(v.ljust(w) for v, w in zip(values, widths)))

    print()
    print(f"SRAM reads at {detail}, setup at slow (ns): B_CLK arrival, B_DOUT delay with derate, wire,")
    print("capture clock at the read_data register, library setup, slack")
    print("lane  mode     B_CLK  B_DOUT  wire   capture  setup   slack    endpoint")
    for lane in range(10):
        for mode in ("func", "capture"):
            row = rows[(detail, mode, "setup", f"sram_read_{lane}")]
            print(f"{lane:<5} {mode:<8} {row['launch_clock']:>6} {row['start_delay']:>7} {row['path_delay']:>6} "
                  f"{row['capture_clock']:>7} {row['check_time']:>7} {float(row['worst_slack']):+.3f}   {row['end']}")

    print()
    print(f"up_data lanes at {detail}, setup at slow (ns): clk_core latency at the output register (capture clock")
    print("of its input path), the input path's slack from the bit counter and from the frame register in each mode,")
    print("and the port's slack in func")
    print("lane  func latency  from counter  from frame  capture latency  from counter  from frame  func port")
    for lane in range(8):
        func = rows[(detail, "func", "setup", f"uplink_register_{lane}")]
        capture = rows[(detail, "capture", "setup", f"uplink_register_{lane}")]
        port = rows[(detail, "func", "setup", f"uplink_port_{lane}")]
        split = []
        for mode in ("func", "capture"):
            for start in ("counter", "frame"):
                value = rows[(detail, mode, "setup", f"uplink_register_{lane}_from_{start}")]["worst_slack"]
                if value == "-":
                    raise SystemExit(f"no path from the {start} to up_data[{lane}] in {mode}")
                split.append(float(value))
        print(f"{lane:<5} {func['capture_clock']:>12} {split[0]:+13.3f} {split[1]:+11.3f} {capture['capture_clock']:>16} "
              f"{split[2]:+13.3f} {split[3]:+11.3f} {float(port['worst_slack']):+10.3f}")

    print()
    print("worst path of each class that fails")
    for run in RUNS:
        for name in names:
            row = rows[run + (name,)]
            if row["failing"] != "0" and row["worst_slack"] != "-":
                print(f"{' '.join(run)} {name}: {float(row['worst_slack']):+.4f} {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
