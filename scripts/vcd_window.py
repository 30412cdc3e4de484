import re
import sys

UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: vcd_window.py SOURCE FROM_NS TO_NS TARGET")
    source, start_ns, end_ns, target = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    if end_ns <= start_ns:
        sys.exit(f"empty window {start_ns} to {end_ns} ns")

    with open(source) as vcd, open(target, "w") as out:
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            sys.exit(f"{source}: no $enddefinitions")
        scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\b", "".join(header))
        if not scale:
            sys.exit(f"{source}: no $timescale")
        unit_ns = int(scale.group(1)) * UNITS_NS[scale.group(2)]
        out.writelines(header)

        # The values at the window's start become the first dump and times count from there. The last timestamp
        # marks the window's end, because a reader takes the activity over the span of the file.
        start = round(start_ns / unit_ns)
        end = round(end_ns / unit_ns)
        values = {}
        inside = False
        first_time = None
        last_time = None
        written = start
        for line in vcd:
            if line.startswith("#"):
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                    if time > start:
                        sys.exit(f"{source} starts at {time * unit_ns:.0f} ns, after {start_ns:.0f} ns")
                last_time = time
                if time > end:
                    break
                if not inside and time >= start:
                    out.write("#0\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                    inside = True
                if inside and time > start:
                    out.write(f"#{time - start}\n")
                    written = time
            elif inside:
                out.write(line)
            else:
                text = line.strip()
                if not text or text.startswith("$"):
                    continue
                key = text.split()[-1] if text[0] in "bBrR" else text[1:]
                values[key] = line
        if last_time is None or last_time < end:
            ended = 0 if last_time is None else last_time * unit_ns
            sys.exit(f"{source} ends at {ended:.0f} ns, before {end_ns:.0f} ns")
        if written < end:
            out.write(f"#{end - start}\n")
    print(f"window {start_ns:.0f} to {end_ns:.0f} ns of {source} written to {target}")


if __name__ == "__main__":
    main()
