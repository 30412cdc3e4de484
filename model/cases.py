import argparse
from fractions import Fraction
import functools
import json
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kasos_efc_model  # noqa: E402
from kasos_efc_model import (  # noqa: E402
    BC_PERIOD, CORE_NOMINAL, CORNERS, COUNTER_NAMES, EVENTS, FRAME_CYCLES, LANES, OWED_LIMIT, RX_NOMINAL, Ambiguous,
    Clocks, Corner, Model, Scenario, Window, bc_after, bc_edge, core_after, core_edge, core_period, rx_after, rx_edge,
    use_clocks,
)

REG_MASK = {0x01: 0x0007, 0x02: 0x03FF, 0x04: 0x01FF, 0x05: 0x01FF, 0x06: 0x000F, 0x20: 0x1F01, 0x21: 0x00FF}
for _a in range(0x30, 0x3A):
    REG_MASK[_a] = 0x01FF

CHECK_CODE = {"exact": 0, "model": 0, "range": 1, "stat": 2, "capture": 3, "none": 4, "variant": 5,
              "linear": 6, "table": 7, "sum": 8, "total": 9}
STAT_EVENTS, STAT_TRUNCATED, STAT_SKIPPED, STAT_MISSING, STAT_MISMATCH = range(5)
MODE_EXACT, MODE_ANY, MODE_FREE = 0, 1, 2

RESET_HIGH = 100.0
SPI_GAP = 150.0


# stimulus helpers

class StripChips:
    """Answers each trigger on every lane, one packet after the other."""

    def __init__(self, scenario, offset=0):
        self.scenario = scenario
        self.next_free = [0] * LANES
        self.offset = offset

    def send(self, lane, earliest_ns, tag, clusters, **kw):
        start = max(rx_after(earliest_ns), self.next_free[lane])
        p = self.scenario.packet(lane, start, tag, clusters, **kw)
        self.next_free[lane] = p.end + 1
        return p

    def train(self, lane, earliest_ns, tag, count, clusters=0, position=0, step=1):
        start = max(rx_after(earliest_ns), self.next_free[lane])
        train = self.scenario.packet_train(lane, start, tag, count, clusters, position, step)
        self.next_free[lane] = train.packets[-1].end + 1
        return train

    def idle_until(self, lane, edge):
        self.next_free[lane] = max(self.next_free[lane], edge)


def bunch_crossing(scenario, cycle):
    """The chip's bunch-crossing number for a trigger in this clk_bc cycle (nominal timing)."""
    model = Model(scenario, CORNERS[0])
    model.power_on()
    model.build_schedule()
    saved = scenario.triggers
    scenario.triggers = [cycle]
    try:
        result = model.bc_pass()
    finally:
        scenario.triggers = saved
    return result[0][1] if result else None


class Sequencer:
    """Keeps SPI accesses in order and apart."""

    def __init__(self, scenario, time):
        self.scenario = scenario
        self.time = time

    def at(self, time):
        self.time = max(self.time, time)
        return self

    def write(self, address, data, **kw):
        access = self.scenario.write(self.time, address, data, **kw)
        self.time = access.end + SPI_GAP
        return access

    def read(self, address, **kw):
        access = self.scenario.read(self.time, address, **kw)
        self.time = access.end + SPI_GAP
        return access

    def wait(self, ns):
        self.time += ns
        return self


def base(name):
    scenario = Scenario(name)
    scenario.reset(0.0, RESET_HIGH)
    return scenario


def positions(rng, count, lane=None, lane_ranges=False):
    if lane_ranges:
        low = 0x100 * lane
        return [low + rng.randrange(0x100) for _ in range(count)]
    return [rng.randrange(0x1000) for _ in range(count)]


# records

def record(fields):
    value = 0
    for msb, lsb, v in fields:
        width = msb - lsb + 1
        assert 0 <= v < (1 << width), (msb, lsb, v)
        value |= v << lsb
    return f"{value:064x}"


def stimulus_records(scenario):
    lines = []
    timed = []
    trained = {id(p) for train in scenario.packet_trains for p in train.packets}
    for train in scenario.packet_trains:
        fields = [(255, 248, 0x05), (247, 216, train.start), (215, 212, train.lane), (211, 208, train.tag),
                  (207, 204, train.clusters), (203, 172, len(train.packets)), (171, 160, train.position),
                  (159, 148, train.step), (147, 132, train.spacing)]
        timed.append((rx_edge(train.start), 1, record(fields)))
    for p in scenario.packets:
        if id(p) in trained:
            continue
        fields = [(255, 248, 0x01), (247, 216, p.start), (215, 212, p.lane), (211, 208, p.tag),
                  (207, 204, p.count), (203, 203, p.hpar), (202, 202, p.cpar)]
        for j, position in enumerate(p.clusters):
            fields.append((179 - 12 * j, 168 - 12 * j, position))
        timed.append((rx_edge(p.start), 1, record(fields)))
    in_train = set()
    for first, count in scenario.trains:
        in_train.update(range(first, first + count))
        timed.append((bc_edge(first), 2, record([(255, 248, 0x04), (247, 216, first), (215, 184, count)])))
    for c in scenario.triggers:
        if c not in in_train:
            timed.append((bc_edge(c), 2, record([(255, 248, 0x02), (247, 216, c)])))
    for c, bits in scenario.commands:
        value = 0
        for b in bits:
            value = (value << 1) | b
        value <<= 16 - len(bits)
        timed.append((bc_edge(c), 3, record([(255, 248, 0x03), (247, 216, c), (215, 208, len(bits)),
                                             (207, 192, value)])))
    for low, high in scenario.scans:
        timed.append((low, 4, record([(255, 248, 0x13), (247, 216, int(round(low))), (215, 184, int(round(high))),
                                      (183, 176, scenario.scan_sessions[(low, high)])])))
    for low, high in scenario.resets:
        if (low, high) in scenario.scans:
            continue
        if low > 0:
            timed.append((low, 4, record([(255, 248, 0x10), (247, 216, int(round(low))), (215, 215, 0)])))
        timed.append((high, 4, record([(255, 248, 0x10), (247, 216, int(round(high))), (215, 215, 1)])))
    # Every hold of the uplink gets its decoder windows: held slots are accepted from the write that sets it to the end
    # of the last slot that the release can leave held, and each of their bits is checked where every setting holds
    # the slot. A chip reset ends a hold at once.
    windows = list(scenario.windows)
    changes = [(low, "reset") for low, high in scenario.resets if low > 0]
    for access in scenario.spi:
        if access.write and access.address == 0x01 and access.bits >= 32 and not access.relative:
            changes.append((access.rise(31), "hold" if access.data & 2 else "release"))
    held = None
    for time, change in sorted(changes):
        if change == "hold" and held is None:
            held = time
        elif change != "hold" and held is not None:
            if change == "reset":
                windows += [Window(held - 20.0, True, 1), Window(time, False, 1)]
                checked = (held + 76 * core_period() + 120.0, time - 1.0)
            else:
                windows += [Window(held - 20.0, True, 1), Window(time + 118 * core_period(), False, 1)]
                checked = (held + 76 * core_period() + 120.0, time - 20.0)
            if checked[0] < checked[1]:
                windows += [Window(checked[0], True, 3), Window(checked[1], False, 3)]
            held = None
    for w in windows:
        timed.append((w.time, 5, record([(255, 248, 0x12), (247, 216, int(round(w.time))),
                                         (215, 215, int(w.begin)), (214, 208, w.kind)])))
    timed.sort(key=lambda x: (x[0], x[1]))
    lines += [t[2] for t in timed]
    return lines


def spi_record(access, expect, mask, check):
    delta = access.delta & 0xFFFF
    fields = [(255, 248, 0x11), (247, 216, int(round(access.time))), (215, 215, int(access.write)),
              (214, 208, access.address), (207, 192, access.data & 0xFFFF), (191, 176, expect & 0xFFFF),
              (175, 160, mask & 0xFFFF), (159, 156, CHECK_CODE[check]), (155, 152, int(access.relative)),
              (151, 144, access.bits), (143, 136, access.stat), (135, 128, int(access.half)), (127, 112, delta),
              (111, 104, access.variant)]
    # a value for each expected variant, the first in 103:88
    for v, value in enumerate(getattr(access, "table", [])):
        fields.append((103 - 16 * v, 88 - 16 * v, value & 0xFFFF))
    return record(fields)


def event_records(event, optional=False, care=(1, 1, 1), modes=None, variant=0, empty_missing=False,
                  consecutive=False):
    modes = modes or [MODE_EXACT] * LANES
    counts = [len(c) if modes[i] == MODE_EXACT else 0 for i, c in enumerate(event["clusters"])]
    # the testbench tells the lanes apart by address
    owners = {}
    for i, addresses in enumerate(event["clusters"]):
        for address in addresses:
            if owners.setdefault(address, i) != i:
                raise Ambiguous(f"event {event['tag']}: address 0x{address:04x} on lanes {owners[address]} and {i}")
    fields = [(255, 248, 0x20), (247, 240, event["tag"]), (239, 239, int(optional)),
              (238, 238, int(event["truncated"])), (237, 237, int(event["mismatch"])), (236, 236, int(event["missing"])),
              (235, 235, care[0]), (234, 234, care[1]), (233, 233, care[2]), (232, 229, variant),
              (228, 228, int(empty_missing)), (227, 227, int(consecutive))]
    for i in range(LANES):
        fields.append((201 + 2 * i, 200 + 2 * i, modes[i]))
        fields.append((163 + 4 * i, 160 + 4 * i, counts[i]))
    lines = [record(fields)]
    for i in range(LANES):
        if counts[i]:
            f = [(255, 248, 0x21), (247, 244, i)]
            for j, address in enumerate(event["clusters"][i]):
                f.append((239 - 16 * j, 224 - 16 * j, address))
            lines.append(record(f))
    return lines


# model runs

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, "design.json")


def design_file():
    return DESIGN


@functools.lru_cache(maxsize=None)
def read_design(path):
    with open(path) as f:
        return json.load(f)


def nominal_clocks(design=None):
    """The nominal grids at the speed grade of the design file, whose first clock is clk_core."""
    design = design or design_file()
    clock = read_design(design)["clocks"][0]
    if clock["port"] != "clk_core":
        raise ValueError(f"{design}: the first clock is {clock['port']}, not clk_core")
    return Clocks(core_period=float(clock["period_ns"]))


def use_design(path):
    """Cases for the design file that plays them: its speed grade and the clock settings of its runs."""
    global DESIGN
    DESIGN = path
    use_clocks(nominal_clocks())


def clock_settings(name, design=None):
    """The clock grids of every bench run of this case in the design file, nominal first."""
    design = design or design_file()
    lines = read_design(design)["bench"]["plusargs"]
    nominal = nominal_clocks(design)
    settings = [nominal]
    for line in lines:
        args = dict(word[1:].split("=", 1) for word in line.split() if word.startswith("+") and "=" in word)
        tests = args.get("test", "workload").split(",")
        values = {}
        for key, default in (("rx_ppm", 0.0), ("rx_phase_ns", nominal.rx_phase), ("bc_phase_ns", nominal.bc_phase)):
            items = [float(v) for v in args[key].split(",")] if key in args else [default]
            if len(items) not in (1, len(tests)):
                raise ValueError(f"{design}: {line!r} gives {len(items)} values of {key} for {len(tests)} cases")
            values[key] = items * len(tests) if len(items) == 1 else items
        for p, test in enumerate(tests):
            clocks = Clocks(values["rx_ppm"][p], values["rx_phase_ns"][p], values["bc_phase_ns"][p],
                            nominal.core_period)
            if test == name and clocks not in settings:
                settings.append(clocks)
    return settings


def compare(name, results, ignore_events=False, scenario=None):
    reference = results[0]
    # an event cut by a reset in one corner is optional in all
    everywhere = None
    for result in results:
        seen = {(e["epoch"], e["tag"]) for e in result["events"] if e["seen"]}
        everywhere = seen if everywhere is None else everywhere & seen
    for result in results:
        for e in result["events"]:
            e["seen"] = (e["epoch"], e["tag"]) in everywhere
    for other in results[1:]:
        if not ignore_events:
            a = [(e["tag"], e["truncated"], e["mismatch"], e["missing"], e["clusters"], e["seen"], e["epoch"])
                 for e in reference["events"]]
            b = [(e["tag"], e["truncated"], e["mismatch"], e["missing"], e["clusters"], e["seen"], e["epoch"])
                 for e in other["events"]]
            if a != b:
                for x, y in zip(a, b):
                    if x != y:
                        raise Ambiguous(f"{name}: {other['label']} gives {y} where nominal gives {x}")
                raise Ambiguous(f"{name}: {other['label']} gives {len(b)} events, nominal {len(a)}")
        checked = {id(access) for access in scenario.spi if access.check == "model"} if scenario is not None else None
        for key, value in reference["reads"].items():
            if checked is not None and key not in checked:
                continue
            if other["reads"].get(key) != value and value is not None:
                raise Ambiguous(f"{name}: {other['label']} reads {other['reads'].get(key)} where nominal "
                                f"reads {value}")


def settle_sums(scenario, results):
    """Reads checked by their sum: each total read adds up its group since the last one, the same in every setting."""
    reads = sorted((access for access in scenario.spi if not access.write and access.check in ("sum", "total")),
                   key=lambda o: o.time)
    totals = None
    for result in results:
        running = {}
        found = []
        for access in reads:
            value = result["reads"][id(access)]
            if value is None:
                raise Ambiguous(f"{scenario.name}: {result['label']} has no value for the read of "
                                f"0x{access.address:02x} at {access.time:.0f} ns")
            running[access.stat] = running.get(access.stat, 0) + value
            if access.check == "total":
                found.append(running.pop(access.stat))
        if totals is None:
            totals = found
        elif found != totals:
            raise Ambiguous(f"{scenario.name}: {result['label']} gives read totals {found}, nominal {totals}")
    for access, total in zip((a for a in reads if a.check == "total"), totals):
        assert total <= 0xFFFF
        access.expect = total


def run_corners(scenario, corners=None):
    """Every corner at every clock setting that the bench runs the case with, nominal first."""
    corners = corners or CORNERS
    # a late read changes nothing unless some read restarts its counter
    if not any(access.write and access.address == 0x01 and access.data & 4 for access in scenario.spi):
        corners = [corner for corner in corners if not corner.late_read]
    results = []
    for clocks in clock_settings(scenario.name):
        use_clocks(clocks)
        try:
            for corner in corners:
                result = Model(scenario, corner).run().result()
                result["label"] = f"corner {corner.name}"
                if clocks != nominal_clocks():
                    result["label"] += f" with {clocks.name}"
                results.append(result)
        finally:
            use_clocks(nominal_clocks())
    return results


def write_case(out, scenario, results, event_lines=None, flags=0, extra=None, stimulus=True):
    nominal = results[0]
    lines = stimulus_records(scenario) if stimulus else [l for l in stimulus_records(scenario) if l[:2] in ("10", "12")]
    lines += extra or []
    spi_lines = []
    # one transfer at a time
    ordered = sorted(scenario.spi, key=lambda o: o.time)
    for a, b in zip(ordered, ordered[1:]):
        assert a.end <= b.time, f"{scenario.name}: SPI transfers at {a.time:.0f} and {b.time:.0f} ns overlap"
    for access in ordered:
        if access.write:
            spi_lines.append((access.time, spi_record(access, 0, 0, "none" if access.check == "model" else access.check)))
            continue
        check = access.check
        expect, mask = access.expect, access.mask
        if check == "model":
            value = nominal["reads"][id(access)]
            if value is None:
                check, expect, mask = "none", 0, 0
            else:
                expect = value
                mask = REG_MASK.get(access.address, 0xFFFF) & access.mask
        spi_lines.append((access.time, spi_record(access, expect, mask, check)))
    lines += [s[1] for s in spi_lines]
    if event_lines is None:
        event_lines = []
        timed = {cycle for cycle, flags in getattr(scenario, "intents", []) if flags.get("consecutive")}
        for event in nominal["events"]:
            event_lines += event_records(event, optional=not event["seen"], consecutive=event["trigger"] in timed)
    lines += event_lines
    header = record([(255, 248, 0x00), (247, 216, len(lines) + 1), (215, 184, int(round(scenario.end_time))),
                     (183, 176, flags)])
    path = os.path.join(out, f"{scenario.name}.hex")
    with open(path, "w") as f:
        design = os.path.basename(design_file())
        played = "" if design == "design.json" else f" for {design}"
        if EVENTS != 12:
            played += f" at EVENTS {EVENTS}"
        f.write(f"// generated by model/cases.py ({scenario.name}){played}; regenerate with scripts/gen_cases.sh "
                f"--write\n")
        f.write(header + "\n")
        for line in lines:
            f.write(line + "\n")
    return path


def intend(scenario, cycle, **flags):
    """Records what a directed event is built to show, so that the model confirms the stimulus."""
    if not hasattr(scenario, "intents"):
        scenario.intents = []
    scenario.intents.append((cycle, flags))


def confirm(scenario, results):
    for result in results:
        by_trigger = {e["trigger"]: e for e in result["events"]}
        for cycle, flags in getattr(scenario, "intents", []):
            event = by_trigger.get(cycle)
            if event is None:
                raise Ambiguous(f"{scenario.name}: the trigger at clk_bc edge {cycle} opens no event")
            for name, value in flags.items():
                if name == "clusters":
                    got = [len(c) for c in event["clusters"]]
                else:
                    got = event[name]
                if got != value:
                    raise Ambiguous(f"{scenario.name}: event {event['tag']} (clk_bc edge {cycle}) has {name} {got} "
                                    f"in {result['label']}, the stimulus was built for {value}")


def standard(out, scenario, flags=0, corners=None):
    results = run_corners(scenario, corners)
    compare(scenario.name, results, scenario=scenario)
    confirm(scenario, results)
    settle_sums(scenario, results)
    path = write_case(out, scenario, results, flags=flags)
    nominal = results[0]
    shown = sum(1 for e in nominal["events"] if e["seen"])
    return f"{path}: {len(nominal['events'])} events ({shown} seen), {len(scenario.spi)} SPI, notes {len(nominal['notes'])}"


# runs

def configure_offsets(host, offsets):
    host.write(0x02, 0x3FF)
    for lane, value in enumerate(offsets):
        host.write(0x10 + lane, value)
    host.write(0x02, 0x000)


def traffic_case(out, name, seed, spacing):
    rng = random.Random(seed)
    scenario = base(name)
    host = Sequencer(scenario, 300.0)
    offsets = [0x1000 * lane + 0x80 * rng.randrange(8) for lane in range(LANES)]
    configure_offsets(host, offsets)
    chips = StripChips(scenario)
    cycle = bc_after(host.time + 2000.0)
    scenario.notes.append(f"traffic from {bc_edge(cycle):.0f} ns")
    latency = [700.0 + 40.0 * lane for lane in range(LANES)]
    for k in range(110):
        scenario.trigger(cycle)
        bc = bunch_crossing(scenario, cycle)
        for lane in range(LANES):
            mean = 1.3 if lane not in (4, 5) else 2.2
            n = min(15, sum(1 for _ in range(40) if rng.random() < mean / 40))
            if rng.random() < 0.03:
                n = 15
            chips.send(lane, bc_edge(cycle) + latency[lane], bc, positions(rng, n))
        cycle += spacing(rng)
    last = max(p.end for p in scenario.packets)
    host.at(rx_edge(last) + 6000.0)
    for address in (0x21, 0x22, 0x23, 0x24, 0x25, 0x26, 0x27, 0x28, 0x20):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_workload(out):
    # Full load: triggers 38.75 clk_bc cycles apart on average, a little slower than the 38 at which the uplink
    # (1.8 frames an event at these cluster counts) would fall behind, so event frames fill 96% of the slots. At
    # 160.32 MHz the same draws keep the triggers at the same core cycles, each on the clk_bc edge at or before its
    # cycle, so they come 29.06 clk_bc cycles apart on average against 28.5.
    period = round(BC_PERIOD / core_period())
    cycles = [0]

    def spacing(rng):
        cycles[0] += 3 * (34 + int(rng.expovariate(1 / 4.5)))
        step, cycles[0] = divmod(cycles[0], period)
        return step

    return traffic_case(out, "workload", 101, spacing)


def case_idle(out):
    rng = random.Random(19)
    scenario = base("idle")
    chips = StripChips(scenario)

    # a false packet early in the idle window, a clean header with no event open (start, tag 0, count 0)
    false = scenario.packet(3, rx_after(6500.0), 0, [])
    chips.idle_until(3, false.end + 1)
    host = Sequencer(scenario, 90000.0)
    host.read(0x20)
    host.read(0x21)
    host.read(0x30)

    # after the window, triggers meet the waiting header
    cycle = cycle_with_bc(bc_after(host.time + 500.0), 5)
    for k in range(3):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=1)
        cycle += 83
    host.at(bc_edge(cycle) + 4000.0)
    for address in (0x20, 0x23, 0x24, 0x25):
        host.read(address)
    scenario.finish(host.time + 2000.0)
    return standard(out, scenario)


def bc_zero():
    return bc_after(RESET_HIGH) + 2


def cycle_with_bc(cycle, bc, zero=None):
    """First clk_bc cycle at or after this one whose bunch crossing is bc (no BCR since the reset)."""
    zero = bc_zero() if zero is None else zero
    while (cycle - zero) % 16 != bc:
        cycle += 1
    return cycle


def respond(scenario, chips, cycle, rng, counts=None, lanes=range(LANES), latency=600.0, tag=None, lane_ranges=True,
            skip=(), **kw):
    bc = bunch_crossing(scenario, cycle) if tag is None else tag
    sent = {}
    for lane in lanes:
        if lane in skip:
            continue
        n = counts[lane] if isinstance(counts, (list, tuple)) else (counts if counts is not None else rng.randrange(4))
        sent[lane] = chips.send(lane, bc_edge(cycle) + latency + 25.0 * lane, bc,
                                positions(rng, n, lane, lane_ranges), **kw)
    return bc, sent


def latency_trials():
    """Trials on one lane in a pass of the testbench's latency search. For each phase that rx_clk edges take against
    clk_core, it bisects the whole number of core cycles from the write to a frame close (0 to 31) over the values
    that the edges of that phase offer, and ends with a trial at the value found. At 8.3167 ns rx_clk is 3/2 core
    periods: two phases that offer every value. At 6.2375 ns it is 2/1: one phase that offers every other value."""
    ratio = Fraction(RX_NOMINAL / core_period()).limit_denominator(8)
    values = 32 // math.gcd(ratio.numerator, FRAME_CYCLES)
    return ratio.denominator * (math.ceil(math.log2(values)) + 1)


def case_latency(out):
    rng = random.Random(11)
    scenario = base("latency")
    chips = StripChips(scenario)
    trials = []
    cycle = bc_after(4000.0)
    for lane in range(LANES):
        for _ in range(latency_trials()):
            position = 0x100 * lane + rng.randrange(0x100)
            trials.append((lane, position))
            scenario.trigger(cycle)
            bc = bunch_crossing(scenario, cycle)
            for i in range(LANES):
                chips.send(i, bc_edge(cycle) + 600.0, bc, [position] if i == lane else [])
            cycle += 120
    scenario.finish(bc_edge(cycle) + 20000.0)
    results = run_corners(scenario)
    compare(scenario.name, results, scenario=scenario)
    extra = [record([(255, 248, 0x30), (247, 244, lane), (243, 232, position), (231, 200, bc_zero())])
             for lane, position in trials]
    event_lines = []
    for event in results[0]["events"]:
        event_lines += event_records(event)
    scenario.finish(600000.0)
    path = write_case(out, scenario, results, event_lines=event_lines, extra=extra, stimulus=False)
    return f"{path}: {len(trials)} trials"


def case_overload(out):
    rng = random.Random(23)
    scenario = base("overload")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 0.0)
    zero = bc_zero()

    # truncation thresholds against a queue that waits for events
    start = rx_after(3000.0)
    for k in range(10):
        p = scenario.packet(0, start, k, [0x000 + rng.randrange(0x100) for _ in range(15)])
        start = p.end + 1
    chips.idle_until(0, start)
    host.at(rx_edge(start) + 1000.0)
    host.read(0x30, check="capture", stat=0)
    host.read(0x20)
    host.write(0x04, 0, relative=True, stat=0, delta=0)
    host.read(0x20)
    host.write(0x04, 0, relative=True, stat=0, delta=-1)
    host.read(0x20)
    host.write(0x04, 0, relative=True, stat=0, delta=10)
    host.read(0x20)
    host.write(0x05, 0, relative=True, stat=0, delta=0)
    host.read(0x20)
    host.write(0x05, 0, relative=True, stat=0, delta=1)
    host.read(0x20)
    host.write(0x05, 0, relative=True, stat=0, delta=0)
    host.read(0x20)
    host.write(0x04, 0, relative=True, stat=0, delta=-1)
    host.read(0x20)
    # one event opened while truncation is raised
    cycle = cycle_with_bc(bc_after(host.time + 500.0), 0, zero)
    scenario.trigger(cycle)
    for lane in range(1, LANES):
        chips.send(lane, bc_edge(cycle) + 600.0, 0, positions(rng, 3, lane, True))
    host.at(bc_edge(cycle) + 6000.0)
    host.read(0x20)
    host.read(0x28)
    host.write(0x04, 0x00C0)
    host.write(0x05, 0x0080)
    host.write(0x02, 0x0001)
    host.write(0x02, 0x0000)
    host.read(0x30)
    host.read(0x20)

    # sustained overload, every lane N = 15, one trigger every 97 clk_bc cycles
    host.write(0x03, 0xFFFF)
    cycle = bc_after(host.time + 1000.0)
    serial = 0
    first = cycle
    for k in range(70):
        scenario.trigger(cycle)
        bc = bunch_crossing(scenario, cycle)
        for lane in range(LANES):
            clusters = [0x100 * lane + (serial & 0xFF)] + [0x100 * lane + rng.randrange(0x100) for _ in range(14)]
            chips.send(lane, bc_edge(cycle) + 400.0, bc, clusters)
        serial += 1
        cycle += 97
    overload_end = bc_edge(cycle)
    t = bc_edge(first) + 3000.0
    lane = 0
    host.at(t)
    while host.time < overload_end + 60000.0:
        host.read(0x30 + lane, check="range", expect=0, mask=256)
        host.read(0x20, check="none")
        lane = (lane + 1) % LANES
    drained = host.time + 40000.0

    # after the overload, open checks first, then lane resets and exact checks
    host.at(drained)
    for a in range(0x30, 0x3A):
        host.read(a, check="range", expect=0, mask=256)
    cycle = bc_after(host.time + 500.0)
    for k in range(6):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=2)
        cycle += 160
    host.at(bc_edge(cycle) + 8000.0)
    host.write(0x02, 0x03FF)
    host.write(0x02, 0x0000)
    host.write(0x03, 0x0800)
    cycle = bc_after(host.time + 1500.0)
    exact_from = cycle
    for k in range(12):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng)
        cycle += 60 + rng.randrange(40)
    host.at(bc_edge(cycle) + 8000.0)
    host.read(0x22, check="stat", stat=STAT_SKIPPED, expect=0)
    host.read(0x28, check="stat", stat=STAT_TRUNCATED, expect=0)
    host.read(0x27, check="range", expect=1, mask=0xFFFF)
    host.read(0x20)
    for a in range(0x30, 0x3A):
        host.read(a)
    scenario.finish(host.time + 1000.0)
    scenario.lane_id_shift = 8
    scenario.strict = False

    results = run_corners(scenario)
    compare(scenario.name, results, ignore_events=True, scenario=scenario)
    nominal = results[0]
    trigger_order = sorted(scenario.triggers)
    by_trigger = {e["trigger"]: e for e in nominal["events"]}
    lines = []
    for k, c in enumerate(trigger_order):
        tag = k & 0xFF
        if c < first:
            lines += event_records(by_trigger[c])
        elif c < exact_from:
            blank = dict(tag=tag, truncated=False, mismatch=False, missing=False, clusters=[[]] * LANES)
            lines += event_records(blank, optional=c < first + 97 * 70, care=(0, 0, 0), modes=[MODE_ANY] * LANES,
                                   empty_missing=True)
        else:
            event = by_trigger[c]
            lines += event_records(event)
    # every corner must agree on the exact part
    for other in results[1:]:
        a = [(e["tag"], e["mismatch"], e["missing"], e["clusters"]) for e in nominal["events"]
             if e["trigger"] >= exact_from]
        b = [(e["tag"], e["mismatch"], e["missing"], e["clusters"]) for e in other["events"]
             if e["trigger"] >= exact_from]
        if a != b:
            raise Ambiguous(f"overload: {other['label']} differs after the lane resets")
    path = write_case(out, scenario, results, event_lines=lines, flags=8)
    truncated = sum(1 for item in nominal["events"] if item["truncated"])
    return f"{path}: {len(trigger_order)} triggers, {len(nominal['events'])} events, {truncated} truncated (nominal)"


def case_errors(out):
    rng = random.Random(31)
    scenario = base("errors")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()
    host.write(0x03, 0x0200)
    cycle = bc_after(host.time + 1000.0)

    # parity errors: header, cluster, empty fragment, both
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for lane in range(LANES):
        packet = chips.send(lane, bc_edge(cycle) + 600.0, bc, positions(rng, 3 if lane == 3 else 2, lane, True))
        if lane == 2:
            packet.hpar ^= 1
        if lane == 3:
            packet.cpar ^= 1
    cycle += 200
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for lane in range(LANES):
        if lane == 4:
            chips.send(lane, bc_edge(cycle) + 600.0, bc, [], cpar=1)
        elif lane == 6:
            p = chips.send(lane, bc_edge(cycle) + 600.0, bc, positions(rng, 1, lane, True))
            p.hpar ^= 1
            p.cpar ^= 1
        elif lane == 1:
            # one tag bit flipped, parity left as sent
            p = chips.send(lane, bc_edge(cycle) + 600.0, bc, positions(rng, 2, lane, True))
            p.tag ^= 4
        else:
            chips.send(lane, bc_edge(cycle) + 600.0, bc, positions(rng, 1, lane, True))
    cycle += 200

    # a fragment delayed past the timeout: bunch crossings 3, 7, 12, 2
    a = cycle_with_bc(cycle, 3, zero)
    b = cycle_with_bc(a + 80, 7, zero)
    c = cycle_with_bc(b + 16, 12, zero)
    d = cycle_with_bc(c + 16, 2, zero)
    for k, trig in enumerate((a, b, c, d)):
        scenario.trigger(trig)
    timeout_ns = 0x200 * core_period()
    for k, trig in enumerate((a, b, c, d)):
        bc = bunch_crossing(scenario, trig)
        for lane in range(LANES):
            when = bc_edge(trig) + 600.0 + 20.0 * lane
            if lane == 5:
                when = max(when, bc_edge(a) + timeout_ns + 800.0)
            chips.send(lane, when, bc, positions(rng, 2, lane, True))
    cycle = d + 400

    # a valid header carrying the tag of the next event, and one carrying no event's tag
    trig = [cycle + 12 * k for k in range(5)]
    for t in trig:
        scenario.trigger(t)
    bcs = [bunch_crossing(scenario, t) for t in trig]
    for k, t in enumerate(trig):
        for lane in range(LANES):
            tag = bcs[k]
            if lane == 8 and k == 0:
                tag = bcs[1]
            if lane == 9 and k == 2:
                tag = (bcs[2] + 1) & 15
            chips.send(lane, bc_edge(t) + 700.0, tag, positions(rng, 1 + (k + lane) % 3, lane, True))
    cycle = trig[-1] + 400

    # missing fragments: one found by the timeout, one by the next header
    m = [cycle, cycle + 300, cycle + 600, cycle + 620, cycle + 900]
    for t in m:
        scenario.trigger(t)
    for k, t in enumerate(m):
        bc = bunch_crossing(scenario, t)
        for lane in range(LANES):
            if lane == 7 and k in (0, 2):
                continue
            chips.send(lane, bc_edge(t) + 600.0, bc, positions(rng, 1, lane, True))
    cycle = m[-1] + 400

    # table overflow: twenty triggers in a row, answered later
    host.at(bc_edge(cycle) - 4000.0)
    host.write(0x03, 0x0800)
    cycle = bc_after(host.time + 500.0)
    for k in range(20):
        scenario.trigger(cycle + k)
    for k in range(20):
        bc = bunch_crossing(scenario, cycle + k)
        for lane in range(LANES):
            chips.send(lane, bc_edge(cycle) + 1500.0, bc, positions(rng, 1, lane, True))
    cycle += 20 + 600
    for k in range(6):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng)
        cycle += 70

    # one lane at a time: header parity, tag mismatch, cluster parity on an empty and on a full fragment
    cycle += 300
    for lane in range(LANES):
        for kind in ("header", "tag", "empty", "cluster"):
            scenario.trigger(cycle)
            bc = bunch_crossing(scenario, cycle)
            for other in range(LANES):
                when = bc_edge(cycle) + 600.0 + 20.0 * other
                if other != lane:
                    chips.send(other, when, bc, positions(rng, 1, other, True))
                elif kind == "header":
                    p = chips.send(lane, when, bc, positions(rng, 2, lane, True))
                    p.hpar ^= 1
                elif kind == "tag":
                    chips.send(lane, when, (bc + 9) & 15, positions(rng, 2, lane, True))
                elif kind == "empty":
                    chips.send(lane, when, bc, [], cpar=1)
                else:
                    p = chips.send(lane, when, bc, positions(rng, 3, lane, True))
                    p.cpar ^= 1
            intend(scenario, cycle, mismatch=True, missing=False)
            cycle += 110
    host.at(bc_edge(cycle) + 8000.0)
    for address in range(0x20, 0x29):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def status_traffic(scenario, chips, rng):
    """Every status counter moves: a full queue with dropped fragments, overflow, timeouts, late fragments, parity
    errors and mismatches. Returns the clk_bc cycle after the last trigger."""
    zero = bc_zero()
    timeout_ns = 0x800 * core_period()

    # a queue filled before its events open: dropped fragment, truncation
    lane = 9
    start = rx_after(2000.0)
    sizes = [15] * 16 + [15]
    sizes[3] = 9
    sizes[12] = 11
    tags = []
    for k, n in enumerate(sizes):
        tag = (k + 3) & 15
        tags.append(tag)
        p = scenario.packet(lane, start, tag, positions(rng, n, lane, True))
        start = p.end + 1
    chips.idle_until(lane, start)
    cycle = cycle_with_bc(bc_after(rx_edge(start) + 1000.0), tags[0], zero)
    for k in range(len(sizes)):
        scenario.trigger(cycle)
        bc = bunch_crossing(scenario, cycle)
        assert bc == tags[k]
        for other in range(LANES):
            if other != lane:
                chips.send(other, bc_edge(cycle) + 600.0, bc, positions(rng, 1, other, True))
        cycle += 81 if k < len(sizes) - 1 else 80
    # the lost or dropped packet is followed by a normal one
    cycle += 200
    scenario.trigger(cycle)
    respond(scenario, chips, cycle, rng, counts=1)
    cycle += 300

    # table overflow
    for k in range(18):
        scenario.trigger(cycle + k)
    for k in range(18):
        bc = bunch_crossing(scenario, cycle + k)
        for other in range(LANES):
            chips.send(other, bc_edge(cycle) + 1500.0, bc, positions(rng, 0, other, True))
    cycle += 18 + 400

    # every lane times out at once, then every late fragment arrives together
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for other in range(LANES):
        chips.send(other, bc_edge(cycle) + timeout_ns + 2000.0, bc, positions(rng, 1, other, True))
        chips.next_free[other] = scenario.packets[-1].end + 1
    cycle = bc_after(bc_edge(cycle) + timeout_ns + 4000.0)

    # parity errors and mismatches on every lane together
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for other in range(LANES):
        p = chips.send(other, bc_edge(cycle) + 600.0, bc, positions(rng, 2, other, True))
        p.hpar ^= 1
    cycle += 200
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for other in range(LANES):
        chips.send(other, bc_edge(cycle) + 600.0, (bc + 9) & 15, positions(rng, 1, other, True))
    cycle += 200
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for other in range(LANES):
        packet = chips.send(other, bc_edge(cycle) + 600.0, bc, positions(rng, 2, other, True))
        if other % 2:
            packet.cpar ^= 1
    cycle += 200
    for k in range(4):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng)
        cycle += 70
    return cycle


def case_status(out):
    rng = random.Random(41)
    scenario = base("status")
    chips = StripChips(scenario)
    cycle = status_traffic(scenario, chips, rng)
    host = Sequencer(scenario, bc_edge(cycle) + 10000.0)
    for address in (0x20, 0x21, 0x22, 0x23, 0x24, 0x25, 0x26, 0x27, 0x28):
        host.read(address)
    for address in range(0x22, 0x29):
        host.write(address, 0xFFFF)
        host.read(address)
    host.read(0x21)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_flags(out):
    rng = random.Random(53)
    scenario = base("flags")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    host.write(0x03, 0x0300)
    timeout_ns = 0x300 * core_period()
    cycle = bc_after(host.time + 1000.0)

    # cluster totals around the frame size
    for counts in ([0] * 10, [14] + [0] * 9, [15] + [0] * 9, [7, 7] + [0] * 8, [8, 7] + [0] * 8,
                   [14, 14] + [0] * 8, [15, 14] + [0] * 8, [15, 13] + [0] * 8, [15] * 10, [1] * 10):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=list(counts))
        if sum(counts) == 150:
            intend(scenario, cycle, consecutive=True)
        # the 150 clusters take eleven frames, and no trigger follows for 20 us
        cycle += 800 if sum(counts) == 150 else 260

    # thirty clusters on lanes 0 and 1, lane 5 answers last with a wrong tag
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for lane in range(LANES):
        if lane in (0, 1):
            chips.send(lane, bc_edge(cycle) + 300.0, bc, positions(rng, 15, lane, True))
        elif lane == 5:
            chips.send(lane, bc_edge(cycle) + 3500.0, (bc + 5) & 15, positions(rng, 2, lane, True))
        else:
            chips.send(lane, bc_edge(cycle) + 300.0, bc, [])
    cycle += 300

    # forty clusters arrive early, lane 6 never answers
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for lane in range(LANES):
        if lane in (0, 1, 2):
            chips.send(lane, bc_edge(cycle) + 300.0, bc, positions(rng, 15 if lane < 2 else 10, lane, True))
        elif lane != 6:
            chips.send(lane, bc_edge(cycle) + 300.0, bc, [])
    cycle = bc_after(bc_edge(cycle) + timeout_ns + 3000.0)

    # a header parity error in a long event
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for lane in range(LANES):
        p = chips.send(lane, bc_edge(cycle) + 300.0 + (2500.0 if lane == 8 else 0.0), bc,
                       positions(rng, 15 if lane < 3 else 0, lane, True))
        if lane == 8:
            p.hpar ^= 1
    cycle += 400

    # truncated events: a lane holding headers that wait for events keeps truncation raised
    host.at(bc_edge(cycle) + 4000.0)
    host.write(0x04, 0x0000)
    host.write(0x05, 0x0000)
    start = rx_after(host.time + 200.0)
    p = scenario.packet(9, max(start, chips.next_free[9]), 4, [0x900 + j for j in range(15)])
    chips.idle_until(9, p.end + 1)
    cycle = bc_after(rx_edge(p.end) + 3000.0)
    for k in range(3):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=5, lanes=range(9))
        cycle += 200
    host.at(bc_edge(cycle) + 4000.0)
    host.write(0x02, 0x0200)
    host.write(0x02, 0x0000)
    host.write(0x04, 0x00C0)
    host.write(0x05, 0x0080)
    cycle = bc_after(host.time + 1000.0)
    for k in range(6):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=[rng.randrange(16) for _ in range(LANES)])
        cycle += 400
    host.at(bc_edge(cycle) + 12000.0)
    for address in range(0x20, 0x29):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_align(out):
    rng = random.Random(61)
    scenario = base("align")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()
    host.write(0x03, 0x0300)

    # a false packet on an idle lane: start, tag 0, count 0, parities right
    p = scenario.packet(3, rx_after(host.time + 500.0), 0, [])
    chips.idle_until(3, p.end + 1)
    cycle = cycle_with_bc(bc_after(rx_edge(p.end) + 1000.0), 5, zero)
    for k in range(5):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng)
        cycle += 90
    # the same with the next event at bunch crossing 0
    p = scenario.packet(3, max(chips.next_free[3], rx_after(bc_edge(cycle) + 2000.0)), 0, [])
    chips.idle_until(3, p.end + 1)
    cycle = cycle_with_bc(bc_after(rx_edge(p.end) + 1000.0), 0, zero)
    for k in range(5):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng)
        cycle += 90

    # two lost packets in a row, before and after their timeouts
    for gap in (41, 301):
        trig = [cycle + gap * k for k in range(5)]
        for t in trig:
            scenario.trigger(t)
        for k, t in enumerate(trig):
            respond(scenario, chips, t, rng, skip=(4,) if k in (1, 2) else ())
        cycle = trig[-1] + 400

    # overflow with the uplink held; lane 2 loses its packet for the overflowed trigger
    host.at(bc_edge(cycle) + 3000.0)
    host.write(0x01, 0x0002)
    host.write(0x03, 0xFFFF)
    cycle = bc_after(host.time + 500.0)
    trig = [cycle + 30 * k for k in range(18)]
    for t in trig:
        scenario.trigger(t)
    for k, t in enumerate(trig):
        respond(scenario, chips, t, rng, counts=1, skip=(2,) if k == 16 else ())
    host.at(bc_edge(trig[-1]) + 4000.0)
    host.read(0x20)
    host.read(0x22)
    host.write(0x01, 0x0000)
    host.wait(15000.0)
    host.write(0x03, 0x0800)
    cycle = bc_after(host.time + 1000.0)
    for k in range(6):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng)
        cycle += 80

    # a dead lane does not stop the events, then it comes back
    host.at(bc_edge(cycle) + 2000.0)
    host.write(0x03, 0x0100)
    cycle = bc_after(host.time + 500.0)
    for k in range(12):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, skip=(8,) if k < 8 else ())
        cycle += 120

    # every lane in turn: a skip over three events, a late fragment from the middle of the late list,
    # a skip over one event, then a late fragment for the oldest entry, which must still be listed
    host.at(bc_edge(cycle) + 4000.0)
    host.write(0x03, 0x0800)
    cycle = bc_after(host.time + 1000.0)
    for lane in range(LANES):
        first = [cycle + k for k in range(4)]
        later = [cycle + 88, cycle + 89]
        for t in first + later:
            scenario.trigger(t)
        tag = {t: bunch_crossing(scenario, t) for t in first + later}
        for t in first:
            respond(scenario, chips, t, rng, counts=1, skip=(lane,))
        chips.send(lane, bc_edge(first[3]) + 600.0, tag[first[3]], positions(rng, 2, lane, True))
        chips.send(lane, bc_edge(first[3]) + 600.0, tag[first[1]], positions(rng, 1, lane, True))
        for t in later:
            respond(scenario, chips, t, rng, counts=1, skip=(lane,))
        chips.send(lane, bc_edge(later[1]) + 600.0, tag[later[1]], positions(rng, 2, lane, True))
        chips.send(lane, bc_edge(later[1]) + 600.0, tag[first[0]], positions(rng, 1, lane, True))
        for t in first[:3] + later[:1]:
            intend(scenario, t, missing=True, mismatch=False)
        for t in (first[3], later[1]):
            intend(scenario, t, missing=False, mismatch=False)
        cycle += 200

    # every lane in turn skips eleven events, so that the nearest later event sits at the end of a full table
    for lane in range(LANES):
        group = [cycle + k for k in range(EVENTS)]
        for t in group:
            scenario.trigger(t)
        for t in group[:-1]:
            respond(scenario, chips, t, rng, counts=1, skip=(lane,))
            intend(scenario, t, missing=True, mismatch=False)
        respond(scenario, chips, group[-1], rng, counts=[2] * LANES)
        intend(scenario, group[-1], missing=False, mismatch=False, clusters=[2] * LANES)
        cycle += 440
    for k in range(3):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng)
        intend(scenario, cycle, missing=False, mismatch=False)
        cycle += 80
    host.at(bc_edge(cycle) + 8000.0)
    for address in range(0x20, 0x29):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_overflowlate(out):
    rng = random.Random(211)
    scenario = base("overflowlate")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()
    bc = 4

    # a full table waits for its answers while fifteen triggers in a row overflow, more than a late list holds,
    # and every lane then answers all 27 triggers in order with one cluster each
    host.write(0x03, 0xFFFF)
    cycle = cycle_with_bc(bc_after(host.time + 1000.0), bc, zero)
    held = [cycle + 16 * k for k in range(EVENTS)]
    overflowed = [held[-1] + k for k in range(1, 16)]
    for t in held + overflowed:
        scenario.trigger(t)
    start = bc_edge(overflowed[-1]) + 600.0
    for t in held + overflowed:
        respond(scenario, chips, t, rng, counts=1, latency=start - bc_edge(t))
    for t in held:
        intend(scenario, t, missing=False, mismatch=False, clusters=[1] * LANES)
    host.at(rx_edge(max(chips.next_free)) + 4000.0)
    host.read(0x22)
    host.read(0x25)

    # then events on the same bunch crossing, each answered at once
    host.write(0x03, 2000)
    cycle = cycle_with_bc(bc_after(host.time + 1000.0), bc, zero)
    for k in range(4):
        respond(scenario, chips, cycle, rng, counts=1)
        scenario.trigger(cycle)
        intend(scenario, cycle, missing=False, mismatch=False, clusters=[1] * LANES)
        cycle += 96
    host.at(bc_edge(cycle) + 8000.0)
    for address in range(0x20, 0x29):
        host.read(address)

    # Lost answers to overflowed triggers: lane 7 sends none of its five and lane 3 loses the second. Every header
    # met while answers are owed is taken as one of them, so lane 3's fragment of the first event after them is
    # dropped and that event closes missing by the timeout. Lane 7 stays dead for four events, which close by the
    # timeout, and its answers to the last two are dropped as owed too, three answers short of the count.
    host.write(0x03, 0xFFFF)
    cycle = cycle_with_bc(bc_after(host.time + 1000.0), bc, zero)
    held = [cycle + 16 * k for k in range(EVENTS)]
    overflowed = [held[-1] + k for k in range(1, 6)]
    for t in held + overflowed:
        scenario.trigger(t)
    start = bc_edge(overflowed[-1]) + 600.0
    for t in held:
        respond(scenario, chips, t, rng, counts=1, latency=start - bc_edge(t))
        intend(scenario, t, missing=False, mismatch=False, clusters=[1] * LANES)
    for k, t in enumerate(overflowed):
        respond(scenario, chips, t, rng, counts=1, latency=start - bc_edge(t), skip=(3, 7) if k == 1 else (7,))
    host.at(rx_edge(max(chips.next_free)) + 4000.0)
    host.read(0x22)
    host.read(0x25)
    host.write(0x03, 0x0100)
    cycle = bc_after(host.time + 1000.0)
    for k in range(6):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=2, skip=(7,) if k < 4 else ())
        intend(scenario, cycle, missing=True, mismatch=False,
               clusters=[0 if lane == 7 or (k == 0 and lane == 3) else 2 for lane in range(LANES)])
        cycle += 120
    host.at(bc_edge(cycle) + 8000.0)
    for address in range(0x20, 0x29):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_overflowmatch(out):
    rng = random.Random(223)
    scenario = base("overflowmatch")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()

    # A full table waits while sixteen triggers in a row overflow, on the sixteen bunch crossings after its own, so
    # that one of the owed answers carries the crossing of any event that follows. The first event is answered and
    # leaves, the next trigger opens an event on the crossing after it, and every lane then answers the other
    # events, the sixteen overflowed triggers and the new event in trigger order. The second round, on another
    # crossing, adds a header parity error on lane 2 to the first owed answer and a late fragment on lane 5 ahead
    # of the owed answers, after a fragment for the last held event whose tag answers no trigger.
    for bc in (4, 9):
        host.write(0x03, 0xFFFF)
        cycle = cycle_with_bc(bc_after(host.time + 1000.0), bc, zero)
        held = [cycle + 16 * k for k in range(EVENTS)]
        overflowed = [held[-1] + k for k in range(1, 17)]
        for t in held + overflowed:
            scenario.trigger(t)
        start = bc_edge(overflowed[-1]) + 600.0
        respond(scenario, chips, held[0], rng, counts=1, latency=start - bc_edge(held[0]))
        fresh = cycle_with_bc(bc_after(start + 4000.0), (bc + 1) & 15, zero)
        scenario.trigger(fresh)
        answers = bc_edge(fresh) + 600.0
        second = bc == 9
        for t in held[1:]:
            lanes = [lane for lane in range(LANES) if not (second and t == held[-1] and lane == 5)]
            respond(scenario, chips, t, rng, counts=1, lanes=lanes, latency=answers - bc_edge(t))
        if second:
            chips.send(5, answers, (bc + 8) & 15, positions(rng, 1, 5, True))
            chips.send(5, answers, bc, positions(rng, 1, 5, True))
        for k, t in enumerate(overflowed):
            _, sent = respond(scenario, chips, t, rng, counts=1, latency=answers - bc_edge(t))
            if second and k == 0:
                sent[2].hpar ^= 1
        respond(scenario, chips, fresh, rng, counts=1, latency=answers - bc_edge(fresh))
        for t in held + [fresh]:
            intend(scenario, t, missing=False, mismatch=second and t == held[-1], clusters=[1] * LANES)
        host.at(rx_edge(max(chips.next_free)) + 4000.0)
        for address in range(0x20, 0x29):
            host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_overflowrun(out):
    rng = random.Random(227)
    scenario = base("overflowrun")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()
    bc = 4

    # a full table waits while 260 triggers on the other fifteen bunch crossings overflow, more than 255 in a row,
    # and every lane answers all 272 triggers in order with one cluster each
    host.write(0x03, 0xFFFF)
    cycle = cycle_with_bc(bc_after(host.time + 1000.0), bc, zero)
    held = [cycle + 16 * k for k in range(EVENTS)]
    overflowed = []
    t = held[-1] + 1
    while len(overflowed) < 260:
        if bunch_crossing(scenario, t) != bc:
            overflowed.append(t)
        t += 1
    for t in held + overflowed:
        scenario.trigger(t)
    start = bc_edge(overflowed[-1]) + 600.0
    for t in held + overflowed:
        respond(scenario, chips, t, rng, counts=1, latency=start - bc_edge(t))
    for t in held:
        intend(scenario, t, missing=False, mismatch=False, clusters=[1] * LANES)
    host.at(rx_edge(max(chips.next_free)) + 4000.0)
    host.read(0x22)
    host.read(0x25)

    # then events on the same bunch crossing, each answered at once
    host.write(0x03, 2000)
    cycle = cycle_with_bc(bc_after(host.time + 1000.0), bc, zero)
    for k in range(4):
        respond(scenario, chips, cycle, rng, counts=1)
        scenario.trigger(cycle)
        intend(scenario, cycle, missing=False, mismatch=False, clusters=[1] * LANES)
        cycle += 96
    host.at(bc_edge(cycle) + 8000.0)
    for address in range(0x20, 0x29):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_overflowlong(out):
    rng = random.Random(229)
    scenario = base("overflowlong")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()
    bc = 4
    overflows = 0xFFFF + 5

    # Twelve events on one bunch crossing, each answered at once by every lane, wait behind an uplink hold while a
    # train of triggers overflows, more than 65,535 in a row. The answers are empty, because a reader that stops
    # in a fragment behind the hold would meet the later events' timeouts with their headers queued.
    host.write(0x03, 0xFFFF)
    host.write(0x01, 0x0002)
    cycle = cycle_with_bc(bc_after(host.time + 3 * FRAME_CYCLES * core_period()), bc, zero)
    held = [cycle + 16 * k for k in range(EVENTS)]
    for t in held:
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=0)
        intend(scenario, t, missing=False, mismatch=False, clusters=[0] * LANES)
    first = held[-1] + 1
    scenario.train(first, overflows)
    host.at(bc_edge(first + overflows) + 2000.0)
    host.read(0x22)
    host.write(0x01, 0x0000)

    # lane 0 answers every overflowed trigger in order, and all of them must be dropped
    train = chips.train(0, host.time + 10000.0, bunch_crossing(scenario, first), overflows, clusters=1)
    host.at(rx_edge(train.packets[-1].end) + 4000.0)
    host.read(0x25)

    # then one event on the crossing of the 65,536th overflowed trigger, with lane 0's own cluster
    host.write(0x03, 2000)
    cycle = cycle_with_bc(bc_after(host.time + 1000.0), bunch_crossing(scenario, first + 0xFFFF), zero)
    scenario.trigger(cycle)
    respond(scenario, chips, cycle, rng, counts=1, lanes=[0])
    intend(scenario, cycle, missing=True, mismatch=False, clusters=[1] + [0] * (LANES - 1))
    host.at(bc_edge(cycle) + 2000 * core_period() + 8000.0)
    for address in range(0x20, 0x29):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_overflowstep(out):
    rng = random.Random(233)
    scenario = base("overflowstep")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()
    bc = 4
    overflows = OWED_LIMIT + 9

    # the same hold, with more overflows in a row than an owed count holds
    host.write(0x03, 0xFFFF)
    host.write(0x01, 0x0002)
    cycle = cycle_with_bc(bc_after(host.time + 3 * FRAME_CYCLES * core_period()), bc, zero)
    held = [cycle + 16 * k for k in range(EVENTS)]
    for t in held:
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=0)
        intend(scenario, t, missing=False, mismatch=False, clusters=[0] * LANES)
    first = held[-1] + 1
    scenario.train(first, overflows)
    host.at(bc_edge(first + overflows) + 2000.0)
    host.read(0x22)
    host.write(0x01, 0x0000)

    # Lane 0 answers every overflowed trigger in order, the last nine with a cluster each. It drops as many as its
    # count holds and is then out of step, so the nine go into the next events with the mismatch flag.
    tag = bunch_crossing(scenario, first)
    chips.train(0, host.time + 10000.0, tag, OWED_LIMIT)
    train = chips.train(0, 0.0, tag + OWED_LIMIT, overflows - OWED_LIMIT, clusters=1, position=0x040)
    host.at(rx_edge(train.packets[-1].end) + 4000.0)
    host.read(0x25)
    host.write(0x03, 2000)
    cycle = bc_after(host.time + 1000.0)
    for k in range(overflows - OWED_LIMIT):
        cycle = cycle_with_bc(cycle, bunch_crossing(scenario, first + OWED_LIMIT + k), zero)
        scenario.trigger(cycle)
        intend(scenario, cycle, missing=True, mismatch=True, clusters=[1] + [0] * (LANES - 1))
        cycle += 100

    # lane 0's later fragments carry the flag too, taken by their tag, by a skip or with a tag mismatch, while its
    # timeout and the skipped event are missing alone
    spacing = math.ceil((2000 * core_period() + 8000.0) / BC_PERIOD)
    cycle += spacing
    for _ in range(3):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=1, lanes=[0])
        intend(scenario, cycle, missing=True, mismatch=True, clusters=[1] + [0] * (LANES - 1))
        cycle += spacing
    scenario.trigger(cycle)
    intend(scenario, cycle, missing=True, mismatch=False, clusters=[0] * LANES)
    cycle += spacing
    skipped = cycle
    scenario.trigger(skipped)
    cycle = cycle_with_bc(skipped + 20, (bunch_crossing(scenario, skipped) + 5) & 15, zero)
    scenario.trigger(cycle)
    respond(scenario, chips, cycle, rng, counts=1, lanes=[0])
    intend(scenario, skipped, missing=True, mismatch=False, clusters=[0] * LANES)
    intend(scenario, cycle, missing=True, mismatch=True, clusters=[1] + [0] * (LANES - 1))
    cycle += spacing
    scenario.trigger(cycle)
    respond(scenario, chips, cycle, rng, counts=1, lanes=[0], tag=(bunch_crossing(scenario, cycle) + 8) & 15)
    intend(scenario, cycle, missing=True, mismatch=True, clusters=[1] + [0] * (LANES - 1))
    host.at(bc_edge(cycle) + spacing * BC_PERIOD)
    for address in range(0x20, 0x29):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_overflowlost(out):
    rng = random.Random(239)
    scenario = base("overflowlost")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()
    configure_offsets(host, [0x1000 * lane + 0x80 * rng.randrange(8) for lane in range(LANES)])

    # EVENTS events on bunch crossing 10 fill the table behind an uplink hold, each answered at once, lane 0's answers
    # with as many clusters as leave its queue room for nine to three of the answers that follow
    held_clusters = 10 if EVENTS <= 12 else 6
    host.write(0x03, 0xFFFF)
    host.write(0x01, 0x0002)
    cycle = cycle_with_bc(bc_after(host.time + 3 * FRAME_CYCLES * core_period()), 10, zero)
    held = [cycle + 16 * k for k in range(EVENTS)]
    for t in held:
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=[held_clusters] + [1] * (LANES - 1))
        intend(scenario, t, missing=False, mismatch=False, clusters=[held_clusters] + [1] * (LANES - 1))

    # then EVENTS triggers on consecutive bunch crossings overflow, and lane 0 answers each with 15 clusters, the
    # other lanes with empty packets, in trigger order: lane 0's queue fills, and its last answers are lost
    first = cycle_with_bc(held[-1] + 1, 0, zero)
    for k in range(EVENTS):
        scenario.trigger(first + k)
        respond(scenario, chips, first + k, rng, counts=[15] + [0] * (LANES - 1))
    host.at(rx_edge(max(chips.next_free)) + 2000.0)
    host.read(0x22)
    host.write(0x01, 0x0000)

    # Once the held events have left, EVENTS events on bunch crossing 1, each answered at once with one cluster. The
    # answers lost ahead of lane 0's first header of the row were all owed, so every event carries lane 0's own
    # cluster and no flag.
    host.at(host.time + 2 * EVENTS * FRAME_CYCLES * core_period() + 20000.0)
    cycle = cycle_with_bc(bc_after(host.time), 1, zero)
    for k in range(EVENTS):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=1)
        intend(scenario, cycle, missing=False, mismatch=False, clusters=[1] * LANES)
        cycle += 16
    # How many of lane 0's answers find no room depends on how many words its reader holds in the merge tree, which
    # the interface manual leaves free, so LATE_COUNT and DROPPED_COUNT are read as ranges: every owed answer is
    # either dropped from the queue or lost.
    host.at(bc_edge(cycle) + 8000.0)
    for address in range(0x20, 0x29):
        if address == 0x25:
            host.read(address, check="range", expect=(LANES - 1) * EVENTS, mask=LANES * EVENTS)
        elif address == 0x27:
            host.read(address, check="range", expect=0, mask=EVENTS)
        else:
            host.read(address)
    host.read(0x30)
    for address in range(0x20, 0x29):
        host.write(address, 0)

    # Round 2, on every lane. The first of EVENTS held events is answered empty, the others with a few clusters,
    # and 32 triggers overflow, each answered with 15 clusters. A short release lets the first events leave, so
    # that one more event opens on bunch crossing 9 before the hold comes back; its answers come behind the
    # overflow answers and are lost with the last of them. The lanes owe fewer answers than they lost, so the
    # event closes missing, and the row on bunch crossing 9 that follows the release takes its own fragments.
    host.write(0x01, 0x0002)
    cycle = cycle_with_bc(bc_after(host.time + 3 * FRAME_CYCLES * core_period()), 5, zero)
    held = [cycle + 16 * k for k in range(EVENTS)]
    for k, t in enumerate(held):
        count = 0 if k == 0 else 6
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=count)
        intend(scenario, t, missing=False, mismatch=False, clusters=[count] * LANES)
    first = cycle_with_bc(held[-1] + 1, 6, zero)
    for k in range(32):
        scenario.trigger(first + k)
        respond(scenario, chips, first + k, rng, counts=15)
    host.at(bc_edge(first + 32) + 1000.0)
    host.write(0x01, 0x0000)
    host.at(host.time + 3 * FRAME_CYCLES * core_period())
    lost_event = cycle_with_bc(bc_after(host.time), 9, zero)
    scenario.trigger(lost_event)
    respond(scenario, chips, lost_event, rng, counts=1)
    intend(scenario, lost_event, missing=True, mismatch=False, clusters=[0] * LANES)
    host.at(bc_edge(lost_event) + 100.0)
    host.write(0x01, 0x0002)
    host.at(rx_edge(max(chips.next_free)) + 2000.0)
    host.write(0x01, 0x0000)
    host.at(host.time + 8 * EVENTS * FRAME_CYCLES * core_period() + 20000.0)
    cycle = cycle_with_bc(bc_after(host.time), 9, zero)
    for k in range(EVENTS):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=1)
        intend(scenario, cycle, missing=False, mismatch=False, clusters=[1] * LANES)
        cycle += 16
    host.at(bc_edge(cycle) + 8000.0)

    # Round 3, on every lane: packets sent ahead of their triggers fill each queue, and the last four find no room
    # or room for their header alone. TRUNC_HIGH above any fill keeps the events whole, and they come far enough
    # apart that none overflows. The first three of those four events close missing by the timeout once the
    # stored fragments are taken, with the queues empty. The fourth opens on the bunch crossing of the next event
    # just before it, and the next event's answer carries the lost count: the lost packets answered the events
    # that the timeout closed and then the fourth, which closes missing, so the next event takes its own fragment.
    host.write(0x03, 0x0200)
    host.write(0x04, 0x01FF)
    start = rx_after(host.time + 500.0)
    triggers = []
    cycle = bc_after(host.time + 500.0 + 20 * 16 * 12 * RX_NOMINAL + 10000.0)
    for k in range(19):
        triggers.append(cycle)
        cycle += 240
    last = triggers[-1] + math.ceil((4 * 0x200 * core_period() + 10000.0) / BC_PERIOD)
    triggers.append(last - 16)
    for lane in range(LANES):
        begin = start + 3 * lane
        for t in triggers:
            p = scenario.packet(lane, begin, bunch_crossing(scenario, t), positions(rng, 15, lane, True))
            begin = p.end + 1
        chips.idle_until(lane, begin)
    for t in triggers:
        scenario.trigger(t)
    for t in triggers[16:]:
        intend(scenario, t, missing=True, mismatch=False, clusters=[0] * LANES)
    cycle = last
    scenario.trigger(cycle)
    respond(scenario, chips, cycle, rng, counts=1)
    intend(scenario, cycle, missing=False, mismatch=False, clusters=[1] * LANES)
    host.at(bc_edge(cycle) + 8000.0)
    for address in range(0x20, 0x29):
        host.read(address, check="none" if address in (0x25, 0x27) else "model")
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def lost_charged(out, name, seed, timed):
    """Lane 0 loses the answers to four events, which a later header's lost field charges to them: with timed set they
    have closed missing by the timeout, and the lost packets are taken from the count of such events; otherwise they
    are still open, and each lost packet closes the current event missing. None of the four has an answer to come, so
    none may stay in the late list: one trigger then overflows on their bunch crossing behind an uplink hold, lane 0
    answers it, and a row of events on one bunch crossing must each carry lane 0's own cluster with no flag."""
    rng = random.Random(seed)
    scenario = base(name)
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()
    configure_offsets(host, [0x1000 * lane + 0x80 * rng.randrange(8) for lane in range(LANES)])
    lost_bc = 3

    # Lane 0 sends its answers to the next twenty triggers ahead of them, 15 clusters each: sixteen fill its queue,
    # and the last four find no room, or room for their header alone in a setting whose waiting reader holds words.
    # TRUNC_HIGH above any fill keeps the events whole. The four carry bunch crossing 3.
    host.write(0x04, 0x01FF)
    host.write(0x03, 0x0200 if timed else 0xFFFF)
    tags = [(k + 5) & 15 for k in range(16)] + [lost_bc] * 4
    begin = rx_after(host.time + 500.0)
    for tag in tags:
        p = scenario.packet(0, begin, tag, positions(rng, 15, 0, True))
        begin = p.end + 1
    chips.idle_until(0, begin)

    # the twenty events, far enough apart that the table never overflows and, with timed set, that each of the four
    # closes by the timeout with lane 0's queue empty; the other lanes answer each at once
    cycle = bc_after(rx_edge(begin) + 10000.0)
    for k, tag in enumerate(tags):
        cycle = cycle_with_bc(cycle, tag, zero)
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=1, lanes=range(1, LANES))
        if k >= 16:
            intend(scenario, cycle, missing=True, mismatch=False, clusters=[0] + [1] * (LANES - 1))
        cycle += 240
    # the next answer carries the lost count
    cycle = cycle_with_bc(cycle, 9, zero)
    scenario.trigger(cycle)
    respond(scenario, chips, cycle, rng, counts=1)
    intend(scenario, cycle, missing=False, mismatch=False, clusters=[1] * LANES)
    host.at(bc_edge(cycle) + 20000.0)
    host.read(0x30)

    # Behind an uplink hold EVENTS events on bunch crossing 9 fill the table, each answered at once, and one trigger
    # on bunch crossing 3 overflows: lane 0 answers it with one cluster, the other lanes with empty packets. Lane 0
    # closes the last held event and then owes this answer, which it drops by the count.
    host.write(0x03, 0xFFFF)
    host.write(0x01, 0x0002)
    cycle = cycle_with_bc(bc_after(host.time + 3 * FRAME_CYCLES * core_period()), 9, zero)
    held = [cycle + 16 * k for k in range(EVENTS)]
    for t in held:
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=1)
        intend(scenario, t, missing=False, mismatch=False, clusters=[1] * LANES)
    over = cycle_with_bc(held[-1] + 1, lost_bc, zero)
    scenario.trigger(over)
    respond(scenario, chips, over, rng, counts=[1] + [0] * (LANES - 1))
    host.at(rx_edge(max(chips.next_free)) + 2000.0)
    host.write(0x01, 0x0000)

    # once the held events have left, a row of EVENTS events on bunch crossing 12, each answered at once with one
    # cluster, and a TIMEOUT that closes a waiting event soon
    host.at(host.time + 2 * EVENTS * FRAME_CYCLES * core_period() + 20000.0)
    host.write(0x03, 3000)
    cycle = cycle_with_bc(bc_after(host.time + 500.0), 12, zero)
    for k in range(EVENTS):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=1)
        intend(scenario, cycle, missing=False, mismatch=False, clusters=[1] * LANES)
        cycle += 16
    host.at(bc_edge(cycle) + 3000 * core_period() + 8000.0)
    for address in range(0x20, 0x29):
        host.read(address)
    host.read(0x30)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_lostclose(out):
    return lost_charged(out, "lostclose", 251, timed=False)


def case_lostcount(out):
    return lost_charged(out, "lostcount", 257, timed=True)


def case_bcoffset(out):
    rng = random.Random(71)
    scenario = base("bcoffset")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    for offset in range(16):
        host.write(0x06, offset)
        cycle = bc_after(host.time + 300.0)
        # strip-chip counters reset with the chip's BCR
        zero_cycle = scenario.bcr(cycle + offset % 3)
        base_cycle = zero_cycle + 7 * offset
        for k in range(3):
            t = base_cycle + 37 * k + (offset * 5 + k) % 16
            scenario.trigger(t)
            bc = (bunch_crossing(scenario, t) + offset) & 15
            respond(scenario, chips, t, rng, tag=bc, counts=1)
        last = base_cycle + 37 * 2 + 20
        host.at(bc_edge(last) + 3000.0)

    # BCR and a trigger in the same cycle, a BCR with bad parity, another command code
    host.write(0x06, 0x0003)
    cycle = bc_after(host.time + 300.0)
    parity_cycle = cycle + 4
    scenario.bcr(cycle)
    for t in (parity_cycle - 1, parity_cycle, parity_cycle + 1):
        scenario.trigger(t)
        respond(scenario, chips, t, rng, tag=(bunch_crossing(scenario, t) + 3) & 15, counts=1)
    cycle = parity_cycle + 60
    # ignored commands go where a wrong reset would move the bunch crossings
    while (cycle + 5 - (parity_cycle + 1)) % 16 in (0, 15, 1):
        cycle += 1
    scenario.bcr(cycle, good=False)
    scenario.command(cycle + 8, [1, 0, 1, 1, 0])
    for k in range(3):
        t = cycle + 20 + 11 * k
        scenario.trigger(t)
        respond(scenario, chips, t, rng, tag=(bunch_crossing(scenario, t) + 3) & 15, counts=1)
    host.at(bc_edge(cycle + 60) + 3000.0)
    for address in (0x06, 0x20, 0x21, 0x23, 0x24, 0x25):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def fullqueue_scenario():
    rng = random.Random(83)
    scenario = base("fullqueue")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()
    host.write(0x04, 0x01FF)
    host.write(0x03, 0x0400)

    # every queue filled to 240 words before any event opens
    tail = [12, 5, 4, 0, 0, 0, 2, 5, 1]
    tags = [(k + 5) & 15 for k in range(15 + len(tail))]
    start = [rx_after(host.time + 500.0) + 3 * lane for lane in range(LANES)]
    for lane in range(LANES):
        for k in range(15):
            p = scenario.packet(lane, start[lane], tags[k], positions(rng, 15, lane, True))
            start[lane] = p.end + 1
    host.at(rx_edge(max(start)) + 1000.0)
    host.read(0x30, check="variant", expect=237, mask=4)
    for lane in range(1, LANES):
        host.read(0x30 + lane)

    # then a fragment that fits, two that can only be dropped (the second with a header parity error), empty
    # ones up to the full queue, and packets that are lost. The words that the waiting reader holds move these
    # borders by a few, which the variants cover
    first = rx_after(host.time + 500.0)
    for lane in range(LANES):
        start[lane] = first + 3 * lane
        for j, n in enumerate(tail):
            p = scenario.packet(lane, start[lane], tags[15 + j], positions(rng, n, lane, True))
            if j == 2:
                p.hpar ^= 1
            start[lane] = p.end + 1
        chips.idle_until(lane, start[lane])
    host.at(rx_edge(max(start)) + 1000.0)
    for lane in range(LANES):
        host.read(0x30 + lane)
    host.read(0x27)
    host.read(0x20)

    # the events, far enough apart that the table never overflows
    cycle = cycle_with_bc(bc_after(host.time + 500.0), tags[0], zero)
    for k in range(len(tags)):
        cycle = cycle_with_bc(cycle, tags[k], zero)
        assert bunch_crossing(scenario, cycle) == tags[k]
        scenario.trigger(cycle)
        cycle += 250 if k < 16 else 81
    for k in range(3):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=2)
        cycle += 90
    host.at(bc_edge(cycle) + 10000.0)
    for address in (0x20, 0x22, 0x23, 0x24, 0x25, 0x26, 0x27, 0x28):
        host.read(address)
    for lane in range(LANES):
        host.read(0x30 + lane)
    scenario.finish(host.time + 500.0)
    return scenario


def case_fullqueue(out):
    scenario = fullqueue_scenario()
    lines = []
    summary = []
    per_variant = []
    first = None
    for variant, hold in ((1, 3), (2, 2), (3, 1), (4, 0)):
        corners = [Corner(**{**c.__dict__, "hold_words": hold}) for c in CORNERS]
        results = run_corners(scenario, corners)
        compare(f"fullqueue hold {hold}", results, scenario=scenario)
        first = first or results
        per_variant.append(results[0]["reads"])
        for event in results[0]["events"]:
            lines += event_records(event, variant=variant)
        dropped = [v for access, v in ((access, results[0]["reads"][id(access)]) for access in scenario.spi if not access.write)
                   if access.address == 0x27]
        summary.append(f"hold {hold}: DROPPED_COUNT {dropped}")
    for access in scenario.spi:
        if not access.write and access.check == "model" and len({pv[id(access)] for pv in per_variant}) > 1:
            values = [pv[id(access)] for pv in per_variant]
            step = values[1] - values[0]
            if all(values[k] == values[0] + k * step for k in range(len(values))):
                access.check = "linear"
                access.expect = values[0] - step
                access.mask = step & 0xFFFF
            elif all(v is not None for v in values):
                access.check = "table"
                access.table = values
            else:
                access.check = "none"
    path = write_case(out, scenario, first, event_lines=lines)
    return f"{path}: " + "; ".join(summary)


def case_resets(out):
    rng = random.Random(107)
    scenario = base("resets")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    trig_spacing = 60

    def traffic(first, until_ns, skip_lane=None):
        c = first
        while bc_edge(c) < until_ns:
            scenario.trigger(c)
            respond(scenario, chips, c, rng, skip=(skip_lane,) if skip_lane is not None else ())
            c += trig_spacing + rng.randrange(20)
        return c

    cycle = traffic(bc_after(2000.0), 12000.0)

    # lane 3 soft reset while its packet header comes in
    host.at(bc_edge(cycle) + 1000.0)
    t32 = host.time + 63 * 50.0
    s = rx_after(t32 - 20.5)
    host.at(rx_edge(s) + 16.0 - 63 * 50.0)
    t32 = host.time + 63 * 50.0
    assert rx_edge(s) <= t32 - 12.4
    hit = max(cycle, bc_after(rx_edge(s) - 1500.0))
    scenario.trigger(hit)
    bc = bunch_crossing(scenario, hit)
    for lane in range(LANES):
        if lane == 3:
            assert chips.next_free[3] <= s
            chips.next_free[3] = s
            chips.send(3, 0.0, bc, positions(rng, 3, 3, True))
        else:
            chips.send(lane, bc_edge(hit) + 500.0 + 20 * lane, bc, positions(rng, 2, lane, True))
    host.write(0x02, 0x0008)
    # triggers while the lane is held; its packet for the first one is lost in the reset
    held = [bc_after(t32 + 200.0), bc_after(t32 + 1200.0)]
    for k, c in enumerate(held):
        scenario.trigger(c)
        bc = bunch_crossing(scenario, c)
        for lane in range(LANES):
            if lane == 3:
                continue
            chips.send(lane, bc_edge(c) + 500.0 + 20 * lane, bc, positions(rng, 2, lane, True))
    p = chips.send(3, bc_edge(held[0]) + 500.0, bunch_crossing(scenario, held[0]), positions(rng, 1, 3, True))
    release = host.write(0x02, 0x0000)
    r32 = release.rise(31)
    assert rx_edge(p.end) < r32
    after = bc_after(r32 + 8 * core_period()) + 2
    first_start = rx_after(r32 + 8 * core_period()) + 3 + 16
    chips.next_free[3] = first_start
    # the first packet after the release answers a trigger from before it and is dropped as late
    chips.send(3, 0.0, bunch_crossing(scenario, held[1]), positions(rng, 2, 3, True))
    scenario.trigger(after)
    respond(scenario, chips, after, rng)
    cycle = traffic(after + trig_spacing, bc_edge(after) + 8000.0)

    # every other lane alone, with a trigger held across the reset and a packet at the first edge allowed
    for lane in (0, 1, 2, 4, 5, 6, 7, 8, 9):
        host.at(bc_edge(cycle) + 300.0)
        hold = host.write(0x02, 1 << lane)
        h32 = hold.rise(31)
        chips.idle_until(lane, rx_after(h32 + 200.0))
        held = bc_after(h32 + 300.0)
        scenario.trigger(held)
        respond(scenario, chips, held, rng, counts=2, skip=(lane,))
        release = host.write(0x02, 0x0000)
        r32 = release.rise(31)
        assert rx_edge(chips.next_free[lane]) < r32
        chips.next_free[lane] = rx_after(r32 + 8 * core_period()) + 3 + 16
        chips.send(lane, 0.0, bunch_crossing(scenario, held), positions(rng, 1, lane, True))
        after = bc_after(r32 + 8 * core_period()) + 2
        scenario.trigger(after)
        respond(scenario, chips, after, rng)
        cycle = traffic(after + trig_spacing, bc_edge(after) + 3000.0)

    # every lane released in the middle of a packet: the rest of it, with rising edges in it, must be
    # ignored until 16 low bits have passed
    stripes = [0x5A5, 0xA5A, 0x6B6, 0x969, 0x5AD, 0xB52, 0x4B4, 0xD2D, 0x2D2, 0x6A9, 0x956, 0x35A, 0xCA5, 0x5C3,
               0xA3C]
    for lane in range(LANES):
        host.at(bc_edge(cycle) + 300.0)
        hold = host.write(0x02, 1 << lane)
        h32 = hold.rise(31)
        held = bc_after(h32 + 300.0)
        scenario.trigger(held)
        respond(scenario, chips, held, rng, counts=2, skip=(lane,))
        release = host.write(0x02, 0x0000)
        r32 = release.rise(31)
        # the release lands in the first third of the packet, with every corner's timing
        chips.idle_until(lane, rx_after(r32 - 700.0))
        cut = chips.send(lane, 0.0, bunch_crossing(scenario, held), list(stripes))
        assert h32 + 400.0 < rx_edge(cut.start) < r32 - 500.0 and r32 + 800.0 < rx_edge(cut.end - 60)
        after = bc_after(rx_edge(cut.end) + 400.0)
        scenario.trigger(after)
        respond(scenario, chips, after, rng, counts=2, latency=300.0)
        intend(scenario, held, missing=True, mismatch=False)
        intend(scenario, after, missing=False, mismatch=False, clusters=[2] * LANES)
        cycle = traffic(after + trig_spacing, bc_edge(after) + 2500.0)

    # command receiver soft reset with triggers and a BCR while it is held
    host.at(bc_edge(cycle) + 500.0)
    hold = host.write(0x01, 0x0001)
    h32 = hold.rise(31)
    c = bc_after(h32 + 300.0)
    for t in (c, c + 1, c + 2, c + 40, c + 90):
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=1)
    ignored = c + 20
    while (ignored + 5 - bc_zero()) % 16 in (0, 15, 1):
        ignored += 1
    scenario.bcr(ignored)
    scenario.bcr(ignored + 43)
    release = host.write(0x01, 0x0000)
    r32 = release.rise(31)
    assert bc_edge(c + 95) < r32 - 200.0
    bcr_cycle = bc_after(r32 + 8 * core_period()) + 3
    zero_cycle = scenario.bcr(bcr_cycle)
    for t in (zero_cycle - 1, zero_cycle, zero_cycle + 1, zero_cycle + 23):
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=1)
    cycle = traffic(zero_cycle + 80, bc_edge(zero_cycle) + 8000.0)

    # uplink serializer soft reset, events wait in the table
    host.at(bc_edge(cycle) + 6000.0)
    hold = host.write(0x01, 0x0002)
    h32 = hold.rise(31)
    c = bc_after(h32 + 500.0)
    for t in (c, c + 50):
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=4)
    host.wait(3000.0)
    host.read(0x20)
    release = host.write(0x01, 0x0000)
    r32 = release.rise(31)
    cycle = traffic(bc_after(r32 + 3000.0), r32 + 10000.0)

    # SPI: a transfer cut short, then one with extra bits
    host.at(bc_edge(cycle) + 3000.0)
    cut = host.write(0x03, 0x1234, bits=20)
    host.time = cut.end + 100.0
    host.read(0x03)
    host.write(0x05, 0x0071, bits=40)
    host.read(0x05)
    host.write(0x05, 0x0080)
    for address in range(0x20, 0x29):
        host.read(address)

    # chip reset in the middle of traffic
    cycle = traffic(bc_after(host.time + 500.0), host.time + 6000.0)
    low = bc_edge(cycle - trig_spacing) + 700.0
    high = low + 4000.0
    scenario.reset(low, high)
    scenario.window(low - 10.0, high + 6000.0, 0)
    # the strip chips stop, but packets already started run on
    for lane in range(LANES):
        for p in list(scenario.packets):
            if p.lane == lane and rx_edge(p.start) > low:
                scenario.packets.remove(p)
        last = max([p.end for p in scenario.packets if p.lane == lane] + [0])
        chips.next_free[lane] = last + 1
    host.at(low + 200.0)
    host.write(0x03, 0x0111)
    first_trigger = bc_after(high) + 2
    scenario.trigger(first_trigger)
    first_lane_start = rx_after(high) + 2 + 16
    for lane in range(LANES):
        if lane == 5:
            assert chips.next_free[5] <= first_lane_start
            chips.next_free[5] = first_lane_start
            chips.send(5, 0.0, 0, positions(rng, 2, 5, True))
        elif lane == 7:
            # one edge too early: only 15 low bits since the reset ended, so this packet is ignored
            assert chips.next_free[7] <= first_lane_start - 1
            scenario.packet(7, first_lane_start - 1, 0, [])
            chips.next_free[7] = first_lane_start + 40
            chips.send(7, bc_edge(first_trigger) + 2500.0, 0, positions(rng, 1, 7, True))
        else:
            chips.send(lane, bc_edge(first_trigger) + 2500.0, 0, positions(rng, 1, lane, True))
    host.at(high + 10.0)
    host.read(0x00)
    host.write(0x03, 0x0600)
    host.read(0x03)
    cycle = traffic(first_trigger + 130, host.time + 12000.0)
    host.at(bc_edge(cycle) + 8000.0)
    for address in (0x03, 0x21, 0x22, 0x23, 0x24, 0x25, 0x26, 0x27, 0x28):
        host.read(address)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_registers(out):
    scenario = base("registers")
    host = Sequencer(scenario, 300.0)
    defined = [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07] + list(range(0x10, 0x1A)) + \
        list(range(0x20, 0x29)) + list(range(0x30, 0x3A))
    for a in defined:
        host.read(a)
    host.write(0x03, 0xA5C3)
    host.read(0x03)
    host.write(0x03, 0x5A3C)
    host.read(0x03)
    host.write(0x04, 0x01A5)
    host.read(0x04)
    host.write(0x05, 0x005A)
    host.read(0x05)
    host.write(0x06, 0x0009)
    host.read(0x06)
    host.write(0x06, 0x0006)
    host.read(0x06)
    host.write(0x02, 0x02AA)
    host.read(0x02)
    host.write(0x02, 0x03FF)
    host.read(0x02)
    for lane in range(LANES):
        host.write(0x10 + lane, (0x1357 * (lane + 1)) & 0xFFFF)
    for lane in range(LANES):
        host.read(0x10 + lane)
    host.write(0x02, 0x0155)
    host.read(0x02)
    host.write(0x02, 0x0000)
    host.write(0x01, 0x0002)
    host.read(0x01)
    host.write(0x01, 0x0001)
    host.read(0x01)
    host.write(0x01, 0x0000)
    host.read(0x01)
    for a in (0x00, 0x07, 0x20, 0x21, 0x30, 0x39):
        host.write(a, 0xFFFF)
        host.read(a)
    unused = [a for a in range(0x80) if a not in defined]
    for a in unused[::3]:
        host.write(a, 0xFFFF)
    for a in unused:
        host.read(a)
    for a in defined:
        host.read(a)
    # slower transfers
    for a in (0x00, 0x03, 0x15):
        host.read(a, half=120.0)
    host.write(0x03, 0x0321, half=90.0)
    host.read(0x03, half=250.0)

    # thresholds of 256 words and more, read back after a write to the other one
    host.write(0x05, 0x01C3)
    host.write(0x04, 0x0100)
    host.read(0x05)
    host.read(0x04)
    host.write(0x05, 0x0100)
    host.read(0x05)

    # offsets reach the strip addresses
    rng = random.Random(97)
    chips = StripChips(scenario)
    cycle = bc_after(host.time + 500.0)
    for k in range(4):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=2, lane_ranges=False)
        cycle += 80

    # with both thresholds at 256 no fill can raise truncation, even with a header waiting in every queue
    # as each event opens
    for k in range(6):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=k % 3, lane_ranges=False, latency=-1800.0,
                tag=bunch_crossing(scenario, cycle))
        intend(scenario, cycle, truncated=False)
        cycle += 90
    host.at(bc_edge(cycle) + 6000.0)
    host.read(0x20)
    host.read(0x28)
    host.read(0x21)

    # a test-mode session with shift and capture, then a chip reset and normal operation again
    low = host.time + 2000.0
    high = low + 3600.0
    scenario.scan(low, high)
    scenario.window(low - 10.0, high + 6000.0, 0)
    host.at(high + 200.0)
    host.read(0x00)
    host.read(0x04)
    host.read(0x21)
    chips = StripChips(scenario)
    cycle = bc_after(high + 2500.0)
    for k in range(3):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=2)
        intend(scenario, cycle, truncated=False, mismatch=False, missing=False, clusters=[2] * LANES)
        cycle += 80
    host.at(bc_edge(cycle) + 6000.0)
    host.read(0x21)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def case_testmode(out):
    rng = random.Random(151)
    scenario = base("testmode")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)

    def traffic(first):
        cycle = first
        for k in range(3):
            scenario.trigger(cycle)
            respond(scenario, chips, cycle, rng, counts=2)
            intend(scenario, cycle, truncated=False, mismatch=False, missing=False, clusters=[2] * LANES)
            cycle += 80
        return cycle

    cycle = traffic(bc_after(1000.0))
    host.at(bc_edge(cycle) + 3000.0)
    host.read(0x21)

    # six short test-mode sessions without a chip reset between them, then one chip reset
    low = host.time + 2000.0
    high = low + 6000.0
    scenario.scan(low, high, sessions=6)
    scenario.window(low - 10.0, high + 6000.0, 0)
    host.at(high + 200.0)
    host.read(0x00)
    host.read(0x21)
    chips = StripChips(scenario)
    cycle = traffic(bc_after(host.time + 500.0))
    host.at(bc_edge(cycle) + 6000.0)
    host.read(0x21)
    scenario.finish(host.time + 500.0)
    return standard(out, scenario)


def latest(name, edge):
    """The latest of an edge index over the clock settings that the bench runs the case with."""
    found = []
    for clocks in clock_settings(name):
        use_clocks(clocks)
        try:
            found.append(edge())
        finally:
            use_clocks(nominal_clocks())
    return max(found)


def case_uplink(out):
    rng = random.Random(127)
    scenario = base("uplink")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    frame = FRAME_CYCLES * core_period()

    def traffic(first, until_ns, avoid):
        c = first
        found = []
        while bc_edge(c) < until_ns:
            if all(abs(c - a) > 3 for a in avoid):
                found.append(c)
            c += 50 + rng.randrange(30)
        return found

    # The uplink hold is set and released over and over in traffic. Release i lands in up_clk cycle i of the frame
    # slot, on alternate core edges, and so does the hold before it. Releases are whole frame slots apart (13, or 18
    # at 160.32 MHz), enough for the two writes of 3.4 us each with their gaps.
    start = 6000.0
    slots = math.ceil((2 * 3400.0 - 2 * core_period()) / frame)
    releases = []
    for i in range(32):
        release_time = start + i * (slots * frame + 2 * core_period()) + (i & 1) * core_period()
        host.at(release_time - 3400.0)
        host.write(0x01, 0x0002)
        assert host.time <= release_time
        host.time = release_time
        release = host.write(0x01, 0x0000)
        releases.append(release.rise(31))
    end = host.time

    # a trigger in the first cycle allowed after every release, the rest at random; one frame an event at most,
    # so that a hold never splits an event
    firsts = [bc_after(r + 8 * core_period()) + 2 for r in releases]
    cycles = sorted(set(firsts) | set(traffic(bc_after(2000.0), end - 1000.0, avoid=firsts)))
    for c in cycles:
        scenario.trigger(c)
        respond(scenario, chips, c, rng, counts=[rng.randrange(2) for _ in range(LANES)])

    host.at(end + 6000.0)
    for address in (0x01, 0x20, 0x21, 0x23, 0x24):
        host.read(address)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


def case_idleresets(out):
    rng = random.Random(131)
    scenario = base("idleresets")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)

    # traffic first, so that every queue pointer has moved
    cycle = bc_after(1500.0)
    for k in range(6):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=[rng.randrange(1, 8) for _ in range(LANES)])
        cycle += 70

    def quiet():
        return max(bc_edge(cycle), rx_edge(max(chips.next_free)) + 2000.0)

    # each lane alone, set and released in idle, a packet on the first edge allowed after the release, a trigger in
    # the first cycle allowed, then a full packet on the lane
    for lane in range(LANES):
        host.at(quiet())
        host.write(0x02, 1 << lane)
        release = host.write(0x02, 0x0000)
        r32 = release.rise(31)
        first = rx_after(r32 + 8 * core_period()) + 3 + 16
        assert chips.next_free[lane] <= first
        chips.next_free[lane] = first
        after = bc_after(r32 + 8 * core_period()) + 2
        scenario.trigger(after)
        bc = bunch_crossing(scenario, after)
        chips.send(lane, 0.0, bc, positions(rng, 2, lane, True))
        respond(scenario, chips, after, rng, counts=1, skip=(lane,))
        intend(scenario, after, missing=False, mismatch=False)
        cycle = after + 60
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=[15 if i == lane else 1 for i in range(LANES)])
        intend(scenario, cycle, missing=False, mismatch=False, truncated=False)
        cycle += 60

    # command receiver: a BCR in the first cycle allowed after the release, triggers around it
    host.at(quiet())
    host.write(0x01, 0x0001)
    release = host.write(0x01, 0x0000)
    r32 = release.rise(31)
    zero_cycle = scenario.bcr(bc_after(r32 + 8 * core_period()) + 3)
    for t in (zero_cycle - 1, zero_cycle, zero_cycle + 1, zero_cycle + 40):
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=1)
        intend(scenario, t, missing=False, mismatch=False)
    cycle = zero_cycle + 100

    # uplink hold: a trigger in the first cycle allowed after the release
    host.at(quiet())
    host.write(0x01, 0x0002)
    host.read(0x01)
    release = host.write(0x01, 0x0000)
    r32 = release.rise(31)
    after = bc_after(r32 + 8 * core_period()) + 2
    scenario.trigger(after)
    respond(scenario, chips, after, rng, counts=2)
    intend(scenario, after, missing=False, mismatch=False)
    cycle = after + 200

    host.at(quiet())
    for address in (0x02, 0x01, 0x20, 0x21, 0x23, 0x24, 0x25):
        host.read(address)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


def case_wakeup(out):
    rng = random.Random(113)
    scenario = base("wakeup")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    zero = bc_zero()

    # traffic, so that the queue pointers have moved
    cycle = bc_after(1500.0)
    for k in range(6):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=[rng.randrange(1, 8) for _ in range(LANES)])
        cycle += 70

    def quiet(after=2000.0):
        return max(bc_edge(cycle), rx_edge(max(chips.next_free))) + after

    # a false packet early in a long idle, then triggers
    idle = quiet()
    false = scenario.packet(3, max(chips.next_free[3], rx_after(idle + 800.0)), 0, [])
    chips.idle_until(3, false.end + 1)
    host.at(idle + 1500.0)
    host.write(0x03, 0x0600)
    host.read(0x03)
    cycle = cycle_with_bc(bc_after(host.time + 1000.0), 6, zero)
    for k in range(3):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=2)
        cycle += 77

    # wake-ups by a trigger alone, each meeting the frame slot 8 core cycles later than the one before (280 clk_bc
    # cycles apart, 290 at 160.32 MHz); an SPI access falls in some of the idle gaps
    period = round(BC_PERIOD / core_period())
    gap = next(g for g in range(280, 400) if g * period % FRAME_CYCLES == 8)
    cycle = bc_after(quiet())
    for k in range(8):
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=[rng.randrange(4) for _ in range(LANES)], latency=300.0)
        if k % 2:
            host.at(bc_edge(cycle) + 3000.0)
            host.read((0x21, 0x23, 0x25, 0x20)[k // 2])
        cycle += gap

    # each lane's soft reset pulsed in long idle, then traffic on that lane; every edge and cycle here is late
    # enough with every clock setting that the case runs with
    for lane in range(LANES):
        host.at(quiet())
        host.write(0x02, 1 << lane)
        if lane % 2 == 0:
            host.write(0x10 + lane, 0x1000 * (lane + 1))
        release = host.write(0x02, 0x0000)
        r32 = release.rise(31)
        first = latest("wakeup", lambda: rx_after(r32 + 8 * core_period())) + 3 + 16
        after = latest("wakeup", lambda: bc_after(r32 + 8 * core_period())) + 2
        chips.next_free[lane] = max(chips.next_free[lane], first)
        scenario.trigger(after)
        bc = bunch_crossing(scenario, after)
        chips.send(lane, 0.0, bc, positions(rng, 3, lane, True))
        respond(scenario, chips, after, rng, counts=1, skip=(lane,), latency=300.0)
        cycle = after + 50
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=[15 if i == lane else 2 for i in range(LANES)], latency=300.0)
        intend(scenario, cycle, missing=False, mismatch=False, truncated=False)
        cycle += 50

    # Counted errors swept across the end of activity. Each step has one lane answer with a wrong tag (mismatch)
    # and send the right fragment later (late), on the first rx_clk edge 1480 ns after the trigger. The triggers are
    # 85 clk_bc cycles apart, 255 core cycles, so the late fragment lands one core cycle earlier against the frame
    # slot, and so against the end of the event's activity, at every step, and the 64 steps cover every offset.
    # At 160.32 MHz the step is 340 core cycles, which meets only every fourth offset, 16 in all. There the late
    # fragment waits one more rx_clk cycle (two core cycles) in every other run of 16 steps, so that one pass meets
    # every other offset, and design_160.json plays a second pass whose rx_clk edges follow the other core edges.
    offsets = FRAME_CYCLES // math.gcd(85 * period, FRAME_CYCLES)
    cycle = bc_after(quiet(1000.0))
    for step in range(64):
        lane = step % LANES
        scenario.trigger(cycle)
        bc = bunch_crossing(scenario, cycle)
        for other in range(LANES):
            when = bc_edge(cycle) + 300.0 + 25.0 * other
            tag = bc if other != lane else (bc + 9) & 15
            chips.send(other, when, tag, positions(rng, 1, other, True))
        late = rx_after(bc_edge(cycle) + 1480.0) + step // offsets % 2
        chips.idle_until(lane, late)
        packet = chips.send(lane, 0.0, bc, positions(rng, step % 3, lane, True))
        assert packet.start == late, f"wakeup: late fragment {step} starts at rx_clk edge {packet.start}, not {late}"
        intend(scenario, cycle, mismatch=True, missing=False)
        cycle += 85

    # registers read and written while the core is idle
    host.at(quiet())
    for address in (0x20, 0x21, 0x23, 0x24, 0x25, 0x26):
        host.read(address)
    host.write(0x23, 0x0000)
    host.read(0x23)
    for lane in (0, 3, 9):
        host.read(0x30 + lane)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


def case_wakecycle(out):
    rng = random.Random(137)
    scenario = base("wakecycle")
    chips = StripChips(scenario)
    step = 107
    trials = []

    # every lane answers before the trigger, so each reader holds its header when the event opens
    def answer(cycle, start_ns, lanes=range(LANES)):
        bc = bunch_crossing(scenario, cycle)
        for lane in lanes:
            count = 4 if lane == 0 else 1
            chips.send(lane, start_ns + 25.0 * lane, bc, positions(rng, count, lane, True))

    # Triggers 107 clk_bc cycles apart, 321 core cycles, meet the frame slot one core cycle later at each step, so
    # that 64 steps cover every offset. At 160.32 MHz a step is 428 core cycles and 16 steps cover every fourth
    # offset; the runs of the grade play the case at four clk_bc start phases one core cycle apart, and the
    # testbench pools their trials. First with the core idle at each trigger, the answers queued 1.6 us before it
    # and the last event gone.
    offsets = FRAME_CYCLES // math.gcd(step * round(BC_PERIOD / core_period()), FRAME_CYCLES)
    cycle = bc_after(4000.0)
    for k in range(offsets):
        answer(cycle, bc_edge(cycle) - 1600.0)
        scenario.trigger(cycle)
        intend(scenario, cycle, mismatch=False, missing=False)
        trials.append((cycle, 0))
        cycle += step

    # Then with lane 0 receiving its answer to the next trigger as each trigger comes, which keeps the data clock
    # running. The events are made as in the first sweep.
    answer(cycle, bc_edge(cycle) - 1600.0)
    for k in range(offsets):
        scenario.trigger(cycle)
        intend(scenario, cycle, mismatch=False, missing=False)
        trials.append((cycle, 1))
        following = cycle + step
        answer(following, bc_edge(cycle) - 400.0, lanes=[0])
        answer(following, bc_edge(following) - 1600.0, lanes=range(1, LANES))
        cycle = following
    scenario.trigger(cycle)

    host = Sequencer(scenario, bc_edge(cycle) + 3000.0)
    for address in (0x20, 0x21, 0x23, 0x24, 0x25):
        host.read(address)
    scenario.finish(host.time + 1000.0)

    results = run_corners(scenario)
    compare(scenario.name, results, scenario=scenario)
    confirm(scenario, results)
    extra = [record([(255, 248, 0x31), (247, 216, cycle), (215, 215, running)]) for cycle, running in trials]
    path = write_case(out, scenario, results, extra=extra)
    return f"{path}: {len(results[0]['events'])} events, {len(trials)} wake-up trials"


def parity_errors(scenario, chips, cycle, rng, lanes, latency=600.0):
    """A trigger whose fragments carry a header parity error on the given lanes, one PARITY_COUNT each."""
    scenario.trigger(cycle)
    bc = bunch_crossing(scenario, cycle)
    for lane in range(LANES):
        p = chips.send(lane, bc_edge(cycle) + latency, bc, positions(rng, 1, lane, True))
        if lane in lanes:
            p.hpar ^= 1
    return cycle


def case_clearidle(out):
    rng = random.Random(151)
    scenario = base("clearidle")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    host.write(0x01, 0x0004)
    cycle = status_traffic(scenario, chips, rng)

    # every counter read twice in long idle: the count, then 0, with the data clock stopped in between
    host.at(bc_edge(cycle) + 10000.0)
    for address in range(0x22, 0x29):
        host.read(address)
        host.read(address)

    # CLEAR_ON_READ cleared, then set again
    host.write(0x01, 0x0000)
    host.read(0x01)
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (2, 5, 7))
    host.at(bc_edge(cycle) + 3000.0)
    host.read(0x26)
    host.read(0x26)
    host.write(0x01, 0x0004)
    host.read(0x01)
    host.read(0x26)
    host.read(0x26)

    # other addresses, the neighbours of the counters among them, leave the counters alone
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (0, 1, 3, 4, 6, 8, 9))
    host.at(bc_edge(cycle) + 3000.0)
    for address in (0x21, 0x21, 0x20, 0x00, 0x01, 0x02, 0x06, 0x12, 0x16, 0x29, 0x2A, 0x2E, 0x32, 0x36, 0x42, 0x46,
                    0x62, 0x66, 0x26, 0x26):
        host.read(address)

    # a write still clears
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (1, 2))
    host.at(bc_edge(cycle) + 3000.0)
    host.write(0x26, 0x0000)
    host.read(0x26)

    # reads cut short: before the 8th rising edge of spi_sck nothing is requested, from it on the counter restarts
    # and the value is lost
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (0, 1))
    host.at(bc_edge(cycle) + 3000.0)
    host.read(0x26, bits=7, check="none")
    host.read(0x26)
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (0, 1, 2))
    host.at(bc_edge(cycle) + 3000.0)
    host.read(0x26, bits=9, check="none")
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (3, 4, 5, 6))
    host.at(bc_edge(cycle) + 3000.0)
    host.read(0x26)
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (7, 8))
    host.at(bc_edge(cycle) + 3000.0)
    host.read(0x26, bits=8, check="none")
    host.read(0x26)
    host.read(0x01)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


def case_clearresets(out):
    rng = random.Random(163)
    scenario = base("clearresets")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    host.write(0x01, 0x0004)

    # a lane soft reset marks its lane missing for the open event, and the first access after the release reads
    # and restarts MISSING_COUNT
    for lane in (0, 4, 9):
        cycle = bc_after(host.time + 500.0)
        scenario.trigger(cycle)
        respond(scenario, chips, cycle, rng, counts=1, skip=(lane,))
        intend(scenario, cycle, missing=True, mismatch=False)
        host.at(bc_edge(cycle) + 2000.0)
        host.write(0x02, 1 << lane)
        host.write(0x02, 0x0000)
        host.read(0x24)
        host.read(0x24)

    # the command receiver and the uplink held and released, CLEAR_ON_READ kept in the same register
    for hold in (0x0005, 0x0006):
        cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (1, 3, 8))
        host.at(bc_edge(cycle) + 3000.0)
        host.write(0x01, hold)
        host.write(0x01, 0x0004)
        host.read(0x26)
        host.read(0x26)

    # rst_n in idle, then CLEAR_ON_READ set by the first access and a restart by the second, with a trigger in the
    # first cycle allowed
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (2, 6))
    host.at(bc_edge(cycle) + 3000.0)
    low = host.time + 500.0
    high = low + 2000.0
    scenario.reset(low, high)
    scenario.window(low - 10.0, high + 6000.0, 0)
    chips = StripChips(scenario)
    for lane in range(LANES):
        chips.idle_until(lane, rx_after(high) + 2 + 16)
    host.at(high + 10.0)
    host.write(0x01, 0x0004)
    parity_errors(scenario, chips, bc_after(high) + 2, rng, (0, 4, 5, 9), latency=2500.0)
    host.read(0x26)
    host.read(0x26)

    # rst_n during a counter read, after its 8th rising edge of spi_sck, and held until the transfer has ended
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (3, 7))
    host.at(bc_edge(cycle) + 3000.0)
    read = host.read(0x26, check="none")
    low = read.rise(12)
    high = read.end + 400.0
    scenario.reset(low, high)
    scenario.window(low - 10.0, high + 6000.0, 0)
    chips = StripChips(scenario)
    for lane in range(LANES):
        chips.idle_until(lane, rx_after(high) + 2 + 16)
    host.at(high + 10.0)
    host.read(0x01)
    host.read(0x26)
    cycle = parity_errors(scenario, chips, bc_after(host.time + 500.0), rng, (1, 2, 3, 4, 5))
    host.at(bc_edge(cycle) + 3000.0)
    host.read(0x26)
    host.read(0x26)
    host.write(0x01, 0x0004)
    host.read(0x26)
    host.read(0x26)
    host.read(0x21)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


# Lane groups two rx_clk edges (three core cycles, four at 160.32 MHz) apart. Packets sent back to back on every
# lane then reach the readers in every third (fourth) core cycle, and any two of those cycles in a row hold a pair
# of lanes.
GROUPS = ((0, 1), (8,), (2, 3), (4, 5), (9,), (6, 7))


def lockstep(scenario, chips, first, tags, lanes=range(LANES)):
    """Packets without clusters, one for each tag, back to back on each lane from edge first plus its group's delay."""
    packets = []
    for g, group in enumerate(GROUPS):
        for lane in group:
            if lane not in lanes:
                continue
            start = first + 2 * g
            assert start >= chips.next_free[lane]
            for tag in tags:
                p = scenario.packet(lane, start, tag, [])
                packets.append(p)
                start = p.end + 1
            chips.next_free[lane] = start
    return packets


def case_clearread(out):
    rng = random.Random(173)
    scenario = base("clearread")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    # the same timeout in ns at either speed grade, so that the bursts keep their spacing
    timeout = round(0x200 * CORE_NOMINAL / core_period())
    host.write(0x01, 0x0004)
    host.write(0x03, timeout)
    # each planned read: counter address, the span in which its counter steps, phase
    planned = []

    def train(cycle, count):
        scenario.train(cycle, count)
        first = bunch_crossing(scenario, cycle)
        return [(first + k) & 15 for k in range(count)]

    def span(first, tags):
        return rx_edge(first), rx_edge(first + 12 * len(tags) + 10) + 200.0

    for phase in range(6):
        # triggers with no answer: overflows once the table is full, every lane's timeout in turn, then the answers
        # to all of them as late fragments
        cycle = bc_after(host.time + 2000.0)
        tags = train(cycle, 3 * EVENTS)
        for k in range(EVENTS):
            intend(scenario, cycle + k, missing=True, mismatch=False)
        planned.append((0x22, bc_edge(cycle + EVENTS), bc_edge(cycle + 3 * EVENTS) + 200.0, phase))
        timed_out = bc_edge(cycle) + timeout * core_period()
        planned.append((0x24, timed_out, timed_out + 3 * EVENTS * core_period() + 400.0, phase))
        first = rx_after(timed_out + 3000.0)
        lockstep(scenario, chips, first, tags)
        planned.append((0x25, *span(first, tags), phase))
        host.at(span(first, tags)[1] + 12000.0)

        # answers with a tag of no open event, then the real ones, which the late lists drop
        cycle = bc_after(host.time)
        tags = train(cycle, EVENTS)
        for k in range(EVENTS):
            intend(scenario, cycle + k, missing=False, mismatch=True)
        first = rx_after(bc_edge(cycle + EVENTS) + 600.0)
        lockstep(scenario, chips, first, [(tags[0] + EVENTS) & 15] * EVENTS)
        planned.append((0x23, *span(first, tags), phase))
        first = rx_after(span(first, tags)[1] + 4000.0)
        lockstep(scenario, chips, first, tags)
        planned.append((0x25, *span(first, tags), phase))
        host.at(span(first, tags)[1] + 10000.0)

        # header parity errors on every lane
        cycle = bc_after(host.time)
        tags = train(cycle, EVENTS)
        for k in range(EVENTS):
            intend(scenario, cycle + k, missing=False, mismatch=True)
        first = rx_after(bc_edge(cycle + EVENTS) + 600.0)
        for p in lockstep(scenario, chips, first, tags):
            p.hpar ^= 1
        planned.append((0x26, *span(first, tags), phase))
        host.at(span(first, tags)[1] + 10000.0)

    for phase in range(3):
        # Truncation held raised (TRUNC_HIGH 0, TRUNC_LOW 0) while lanes 0 to 3 fill their queues to 243 words
        # and then send 13 fragments of 15 clusters. The words held by a waiting reader leave room for 13 to 15
        # words, so each of those finds no room for its clusters and leaves its header with the dropped flag. A
        # reader takes its waiting headers at its own pace, so the events of the dropped headers open two clk_bc
        # cycles apart, slower than that.
        host.write(0x05, 0x0000)
        host.write(0x04, 0x0000)
        start = bc_after(host.time + 80000.0)
        groups = [[start + k for k in range(EVENTS)], [start + 462 + k for k in range(4)]]
        for k in range(2):
            groups.append([start + 866 + 500 * k + 2 * j for j in range(6)])
        groups.append([start + 2000])
        tags = []
        for group in groups:
            if len(group) > 1 and group[1] == group[0] + 1:
                tags += train(group[0], len(group))
            else:
                for cycle in group:
                    scenario.trigger(cycle)
                    tags.append(bunch_crossing(scenario, cycle))
        edge = rx_after(host.time + 500.0)
        for lane in range(4):
            begin = max(edge, chips.next_free[lane])
            for j, size in enumerate([15] * 15 + [2] + [15] * 13):
                p = scenario.packet(lane, begin, tags[j], positions(rng, size, lane, True))
                begin = p.end + 1
            chips.next_free[lane] = begin
            assert rx_edge(begin) + 1000.0 < bc_edge(start)
        done = 0
        for group in groups:
            lockstep(scenario, chips, rx_after(bc_edge(group[-1]) + 600.0), tags[done:done + len(group)],
                     lanes=range(4, LANES))
            done += len(group)
        planned.append((0x28, bc_edge(groups[0][0]), bc_edge(groups[0][-1]) + 200.0, phase))
        for k in range(2):
            planned.append((0x27, bc_edge(groups[2 + k][0]), bc_edge(groups[2 + k][-1]) + 400.0, 2 * phase + k))
        host.at(bc_edge(groups[-1][0]) + 12000.0)
        host.write(0x04, 0x00C0)
        host.write(0x05, 0x0080)
        host.wait(3000.0)

    # Each read lands in its span: the counts of the nominal setting give the cycles in which its counter steps, and
    # the access edge goes to their middle plus the phase. The reads go between the writes.
    scenario.finish(host.time)
    model = Model(scenario, CORNERS[0]).run()
    for address, low, high, phase in planned:
        name = COUNTER_NAMES[address - 0x22]
        steps = [cycle for cycle, counter, amount in model.counters_log
                 if counter == name and isinstance(amount, int) and core_after(low) <= cycle <= core_after(high)]
        assert len(steps) >= 6, (name, low, len(steps))
        access = (steps[0] + steps[-1]) // 2 + phase
        time = round(core_edge(access - 4) + 0.5 * core_period() - 750.0)
        read = scenario.read(time, address, check="sum", stat=address - 0x22)
        for other in scenario.spi[:-1]:
            assert other.end + SPI_GAP <= read.time or read.end + SPI_GAP <= other.time
    host.at(max(access.end for access in scenario.spi) + 20000.0)
    for address in range(0x22, 0x29):
        host.read(address, check="total", stat=address - 0x22)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


def case_saturation(out):
    scenario = base("saturation")
    host = Sequencer(scenario, 300.0)

    # with the uplink held no event leaves the table, so a trigger in every clk_bc cycle after the first EVENTS is an
    # overflow, and OVERFLOW_COUNT stops at 0xFFFF a hundred triggers before the train ends
    host.write(0x01, 0x0002)
    first = bc_after(host.time + 500.0)
    count = EVENTS + 0xFFFF + 100
    scenario.train(first, count)
    host.at(bc_edge(first + count) + 2000.0)
    host.read(0x22)
    host.read(0x21)

    # read and restarted at 0xFFFF, then counting from 0
    host.write(0x01, 0x0006)
    host.read(0x22)
    host.read(0x22)
    short = bc_after(host.time + 300.0)
    scenario.train(short, 5)
    host.at(bc_edge(short + 5) + 1000.0)
    host.read(0x22)
    host.read(0x22)

    # the held events leave once the uplink runs, each missing on every lane
    host.write(0x01, 0x0004)
    host.wait(20000.0)
    for address in (0x01, 0x20, 0x21, 0x24, 0x24, 0x25):
        host.read(address)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


def case_clearwrite(out):
    scenario = base("clearwrite")
    host = Sequencer(scenario, 300.0)
    host.write(0x01, 0x0006)

    # with the uplink held, every trigger of the train after the first EVENTS is an overflow, one a clk_bc cycle
    # (three core cycles, four at 160.32 MHz)
    period = round(BC_PERIOD / core_period())
    first = bc_after(host.time + 500.0)
    count = 400 * period
    scenario.train(first, count)
    scenario.finish(bc_edge(first + count))
    model = Model(scenario, CORNERS[0]).run()
    steps = {cycle for cycle, counter, amount in model.counters_log if counter == "overflow" and amount == 1}
    base_step = min(steps)

    # A pair of a restart and a write clear of OVERFLOW_COUNT at each phase of the train. The write drops the
    # occurrences from the restart's cycle to its own, and with a span of a whole number of trigger periods that is
    # the same count whatever the access latency, as long as the read and the write take the same number of core
    # cycles from their request edges (the register file's handshake). The phases put the nominal write cycle on a
    # step and on every cycle between steps.
    host.at(bc_edge(first + 3 * EVENTS) + 1000.0)
    latency = CORNERS[0].spi_latency - 1

    def first_time(time, edge, wanted):
        while (core_after(time + edge) + latency - wanted) % period:
            time += 1.0
        return time

    for phase in range(period):
        host.at(first_time(round(host.time), 750.0, base_step + phase + 1))
        read = host.read(0x22, check="sum", stat=0)
        restart = core_after(read.rise(7)) + latency
        host.at(first_time(round(host.time), 3150.0, restart - 1))
        write = host.write(0x22, 0x0000)
        clear = core_after(write.rise(31)) + latency
        assert (clear - restart + 1) % period == 0 and (clear - base_step) % period == phase
        assert clear + 100 < max(steps), "train too short"
        host.wait(1000.0)

    # the sum of the reads leaves out exactly what the writes dropped
    host.at(bc_edge(first + count) + 2000.0)
    host.read(0x22, check="total", stat=0)
    host.read(0x22)

    # the held events leave once the uplink runs, each missing on every lane
    host.write(0x01, 0x0004)
    host.wait(20000.0)
    for address in (0x20, 0x21, 0x22, 0x24, 0x24):
        host.read(address)
    scenario.finish(host.time + 1000.0)

    # a late read breaks the equal handshake that the pairs rest on, so that corner is left out
    return standard(out, scenario, corners=[corner for corner in CORNERS if not corner.late_read])


# triggers 30 to 49 clk_bc cycles apart from first until until_ns, each answered with 0 to 2 clusters a lane
def held_traffic(scenario, chips, rng, first, until_ns):
    c = first
    while bc_edge(c) < until_ns:
        scenario.trigger(c)
        respond(scenario, chips, c, rng, counts=[rng.randrange(3) for _ in range(LANES)])
        c += 30 + rng.randrange(20)
    return c


def case_training(out):
    rng = random.Random(173)
    scenario = base("training")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)

    # the hold set in traffic and held for some slots while events wait, then released with a trigger in the first
    # cycle allowed after it
    cycle = held_traffic(scenario, chips, rng, bc_after(2000.0), 8000.0)
    for control in (0x0002, 0x0006):
        host.at(bc_edge(cycle) - 400.0)
        hold = host.write(0x01, control)
        cycle = held_traffic(scenario, chips, rng, cycle, hold.end + 6000.0)
        host.read(0x01)
        host.at(bc_edge(cycle) + 1000.0)
        release = host.write(0x01, 0x0000)
        r32 = release.rise(31)
        after = bc_after(r32 + 8 * core_period()) + 2
        assert bc_edge(cycle) < r32
        cycle = held_traffic(scenario, chips, rng, after, bc_edge(after) + 6000.0)

    host.at(bc_edge(cycle) + 4000.0)
    for address in (0x01, 0x20, 0x21):
        host.read(address)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


def case_trainingfirst(out):
    rng = random.Random(179)
    scenario = base("trainingfirst")
    chips = StripChips(scenario)

    # the hold written by the first transfer allowed after rst_n, once after the power-on reset and once after a
    # reset in traffic, each with triggers waiting in the table until the release
    def held_start(time, control):
        host = Sequencer(scenario, time)
        hold = host.write(0x01, control)
        first = bc_after(hold.rise(31) + 500.0)
        for c in (first, first + 25, first + 50):
            scenario.trigger(c)
            respond(scenario, chips, c, rng, counts=[rng.randrange(3) for _ in range(LANES)])
        host.at(bc_edge(first + 50) + 2000.0)
        host.read(0x01)
        release = host.write(0x01, control & 4)
        after = bc_after(release.rise(31) + 8 * core_period()) + 2
        for c in range(after, after + 200, 40):
            scenario.trigger(c)
            respond(scenario, chips, c, rng, counts=[rng.randrange(3) for _ in range(LANES)])
        return host.at(bc_edge(after + 200) + 3000.0)

    host = held_start(RESET_HIGH + 10.0, 0x0002)
    low = host.time
    high = low + 2000.0
    scenario.reset(low, high)
    scenario.window(low - 10.0, high + 10.0, 0)
    chips = StripChips(scenario)
    for lane in range(LANES):
        chips.idle_until(lane, rx_after(high) + 2 + 16)
    host = held_start(high + 10.0, 0x0006)
    for address in (0x01, 0x20, 0x21):
        host.read(address)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


def case_trainingreset(out):
    rng = random.Random(181)
    scenario = base("trainingreset")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)

    # rst_n in the middle of the held slots, with events waiting that the reset drops; the reset clears the hold
    cycle = held_traffic(scenario, chips, rng, bc_after(2000.0), 6000.0)
    host.at(bc_edge(cycle) + 500.0)
    hold = host.write(0x01, 0x0002)
    h32 = hold.rise(31)
    c = bc_after(h32 + 200.0)
    for t in (c, c + 30):
        scenario.trigger(t)
        respond(scenario, chips, t, rng, counts=[rng.randrange(3) for _ in range(LANES)])
    low = h32 + 3000.0
    high = low + 2000.0
    assert rx_edge(max(chips.next_free)) < low - 200.0
    scenario.reset(low, high)
    scenario.window(low - 10.0, high + 10.0, 0)
    chips = StripChips(scenario)
    for lane in range(LANES):
        chips.idle_until(lane, rx_after(high) + 2 + 16)

    host.at(high + 10.0)
    host.read(0x01)
    cycle = held_traffic(scenario, chips, rng, bc_after(high) + 2, host.time + 6000.0)
    host.at(bc_edge(cycle) + 4000.0)
    for address in (0x01, 0x20, 0x21):
        host.read(address)
    scenario.finish(host.time + 1000.0)
    return standard(out, scenario)


def case_resethold(out):
    rng = random.Random(191)
    scenario = base("resethold")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    reset_lane = 2

    # four full events fill the merge tree behind the held uplink
    host.write(0x03, 0xFFFF)
    host.write(0x01, 0x0002)
    first = bc_after(host.time + 500.0)
    held = [first + 40 * k for k in range(4)]
    for c in held:
        scenario.trigger(c)
        respond(scenario, chips, c, rng, counts=15)

    # the lane reset comes once the lanes are idle, and one more event opens in it
    host.at(rx_edge(max(chips.next_free)) + 1000.0)
    reset_write = host.write(0x02, 1 << reset_lane)
    inside = bc_after(reset_write.rise(31) + 300.0)
    scenario.trigger(inside)
    respond(scenario, chips, inside, rng, counts=15, skip=(reset_lane,))
    host.at(reset_write.end + 2000.0)
    host.write(0x02, 0x0000)
    host.write(0x01, 0x0000)

    # the first event after the release shares the bunch crossing of the oldest event in the table, so that a
    # reader still left on that event would take the lane's next packet for it
    after = cycle_with_bc(bc_after(host.time + 1000.0), bunch_crossing(scenario, first) % 16)
    assert bunch_crossing(scenario, after) == bunch_crossing(scenario, first)
    scenario.trigger(after)
    respond(scenario, chips, after, rng, counts=2)
    for c in held + [inside]:
        intend(scenario, c, consecutive=True)
    intend(scenario, held[-1], missing=True)
    intend(scenario, inside, missing=True)

    host.at(bc_edge(after) + 40000.0)
    return cut_fragments(out, scenario, host, {reset_lane: held}, held + [inside])


def case_resetmarks(out):
    rng = random.Random(193)
    scenario = base("resetmarks")
    chips = StripChips(scenario)
    host = Sequencer(scenario, 300.0)
    host.write(0x03, 0xFFFF)
    started = {}
    timed = []

    # every lane once, its partner in the leaf node not reset: the partner's data of each event waits for the
    # event before it to leave, so the reset lane's markers are still waiting when the first events leave
    for lanes in ((1, 3, 5, 7, 9), (0, 2, 4, 6, 8)):
        host.write(0x01, 0x0002)
        first = bc_after(host.time + 500.0)
        held = [first + 40 * k for k in range(4)]
        for c in held:
            scenario.trigger(c)
            respond(scenario, chips, c, rng, counts=15)
        host.at(rx_edge(max(chips.next_free)) + 1000.0)
        reset_write = host.write(0x02, sum(1 << lane for lane in lanes))
        inside = [bc_after(reset_write.rise(31) + 300.0) + 40 * k for k in range(6)]
        for c in inside:
            scenario.trigger(c)
            respond(scenario, chips, c, rng, counts=15, skip=lanes)
        host.at(rx_edge(max(chips.next_free)) + 1000.0)
        host.write(0x02, 0x0000)
        host.write(0x01, 0x0000)
        # no packet of the reset lanes comes before the events have left, so none can end the marking early
        after = bc_after(host.time + 75000.0)
        scenario.trigger(after)
        respond(scenario, chips, after, rng, counts=2)
        for c in held + inside:
            intend(scenario, c, consecutive=True)
        for c in inside:
            intend(scenario, c, missing=True)
        for lane in lanes:
            started[lane] = held
        timed += held + inside
        host.at(bc_edge(after) + 10000.0)
    return cut_fragments(out, scenario, host, started, timed)


def cut_fragments(out, scenario, host, started_by, timed):
    """Writes a case whose lane resets cut fragments already sent on: each reset lane is free in the events it may
    have started, and the missing flag and MISSING_COUNT are checked as far as the model's settings agree."""
    missing_read = None
    for address in (0x20, 0x21, 0x22, 0x23, 0x24, 0x25, 0x26, 0x27, 0x28):
        access = host.read(address)
        if address == 0x24:
            missing_read = access
    scenario.finish(host.time + 500.0)
    scenario.lane_id_shift = 8
    scenario.strict = False

    # how much of a cut fragment had left the queue depends on the timing of the tree
    missing_read.check = "range"
    results = run_corners(scenario)
    compare(scenario.name, results, ignore_events=True, scenario=scenario)
    confirm(scenario, results)
    nominal = results[0]
    started = set()
    for result in results:
        for event in result["events"]:
            for lane, triggers in started_by.items():
                if event["clusters"][lane] and event["trigger"] in triggers:
                    started.add((event["trigger"], lane))

    unsure = {e["trigger"] for result in results for e, n in zip(result["events"], nominal["events"])
              if e["missing"] != n["missing"]}
    counts = [result["reads"][id(missing_read)] for result in results]
    missing_read.expect, missing_read.mask = min(counts), max(counts)

    def kept(event):
        clusters = [[] if (event["trigger"], i) in started else c for i, c in enumerate(event["clusters"])]
        missing = None if event["trigger"] in unsure else event["missing"]
        return (event["tag"], event["truncated"], event["mismatch"], missing, clusters, event["seen"])

    for other in results[1:]:
        if [kept(e) for e in other["events"]] != [kept(e) for e in nominal["events"]]:
            raise Ambiguous(f"{scenario.name}: {other['label']} differs outside the cut fragments")
    lines = []
    for event in nominal["events"]:
        modes = [MODE_FREE if (event["trigger"], i) in started else MODE_EXACT for i in range(LANES)]
        lines += event_records(event, optional=not event["seen"], modes=modes,
                               care=(1, 1, 0) if event["trigger"] in unsure else (1, 1, 1),
                               consecutive=event["trigger"] in timed)
    path = write_case(out, scenario, results, event_lines=lines, flags=8)
    return f"{path}: {len(nominal['events'])} events, {len(started)} fragments free, {len(unsure)} flags free"

CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "idle": case_idle,
    "overload": case_overload,
    "errors": case_errors,
    "resets": case_resets,
    "status": case_status,
    "flags": case_flags,
    "align": case_align,
    "overflowlate": case_overflowlate,
    "overflowmatch": case_overflowmatch,
    "overflowrun": case_overflowrun,
    "overflowlong": case_overflowlong,
    "overflowstep": case_overflowstep,
    "overflowlost": case_overflowlost,
    "lostclose": case_lostclose,
    "lostcount": case_lostcount,
    "bcoffset": case_bcoffset,
    "fullqueue": case_fullqueue,
    "registers": case_registers,
    "uplink": case_uplink,
    "testmode": case_testmode,
    "idleresets": case_idleresets,
    "wakeup": case_wakeup,
    "wakecycle": case_wakecycle,
    "saturation": case_saturation,
    "clearidle": case_clearidle,
    "clearresets": case_clearresets,
    "clearread": case_clearread,
    "clearwrite": case_clearwrite,
    "training": case_training,
    "trainingfirst": case_trainingfirst,
    "trainingreset": case_trainingreset,
    "resethold": case_resethold,
    "resetmarks": case_resetmarks,
}


def use_events(events):
    """Cases for a design with another table size; the workers of the pool inherit it."""
    global EVENTS
    EVENTS = events
    kasos_efc_model.EVENTS = events


def build(name, out, design):
    use_design(design)
    try:
        return name, CASES[name](out), False
    except Ambiguous as exc:
        return name, f"AMBIGUOUS {name}: {exc}", True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=DESIGN, help="design file whose bench plays the cases")
    parser.add_argument("--out", help="case folder (default: the first data folder of the design file's bench)")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--events", type=int, default=EVENTS, help="EVENTS of the design that plays the cases")
    args = parser.parse_args()
    use_events(args.events)
    design = os.path.abspath(args.design)
    out = args.out or os.path.join(ROOT, read_design(design)["bench"]["data"][0])
    os.makedirs(out, exist_ok=True)
    names = [name for name in CASES if not args.only or name in args.only]
    # the slowest cases first and one case a task, so that the pool finishes together
    slowest = ("overflowstep", "overflowlong", "fullqueue")
    names.sort(key=lambda name: slowest.index(name) if name in slowest else len(slowest))
    with multiprocessing.Pool(max(1, min(args.jobs, len(names)))) as pool:
        results = pool.starmap(build, [(name, out, design) for name in names], chunksize=1)
    failed = False
    for name in CASES:
        for done, text, bad in results:
            if done == name:
                print(text)
                failed = failed or bad
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
