import sys

SIGNALS = ["rst_n", "clk_core", "core_root_clock", "up_divider", "up_clk_out", "up_data_c2p", "up_data"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trace_table.py TRACE_VCD LAST_STEP")
    path, last_step = sys.argv[1], int(sys.argv[2])

    # top-level signals only, as sby writes one global clock step every 10 time units
    codes = {}
    widths = {}
    depth = 0
    values = {}
    steps = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1 and words[4] in SIGNALS:
                codes[words[3]] = words[4]
                widths[words[4]] = int(words[2])
            elif words[0].startswith("#"):
                if time is not None and time % 10 == 0:
                    steps[time // 10] = dict(values)
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                values[codes[words[0][1:]]] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
                name = codes[words[1]]
                bits = words[0][1:]
                digits = (widths[name] + 3) // 4
                values[name] = f"{int(bits, 2):0{digits}x}" if set(bits) <= {"0", "1"} else bits
    if time is not None and time % 10 == 0:
        steps[time // 10] = dict(values)
    missing = [name for name in SIGNALS if name not in codes.values()]
    if missing:
        sys.exit(f"{path}: no {' '.join(missing)}")
    if last_step not in steps:
        sys.exit(f"{path}: no step {last_step}")

    print("step " + " ".join(SIGNALS))
    for step in range(max(0, last_step - 5), last_step + 1):
        row = [str(step).rjust(4)] + [steps[step].get(name, "?").rjust(len(name)) for name in SIGNALS]
        print(" ".join(row))


main()
