import bisect
from collections import deque
from dataclasses import dataclass, field
import math

CORE_NOMINAL = 8.3167
RX_NOMINAL = 12.475
BC_PERIOD = 24.95
CORE_PHASE = 4.0
RX_NOMINAL_PHASE = 6.1
BC_NOMINAL_PHASE = 7.3

# the grids in use, changed only through use_clocks
CORE_PERIOD = CORE_NOMINAL
RX_PERIOD = RX_NOMINAL
RX_PHASE = RX_NOMINAL_PHASE
BC_PHASE = BC_NOMINAL_PHASE

EVENTS = 12
RUN_BITS = 17
OWED_LIMIT = (1 << RUN_BITS) - 1
TIMED_LIMIT = 31
LANES = 10
QUEUE_WORDS = 256
FRAME_CYCLES = 64
FRAME_SLOTS = 14
CHIP_ID = 0x4B45
COUNTER_NAMES = ("overflow", "mismatch", "missing", "late", "parity", "dropped", "truncated")


@dataclass(frozen=True)
class Clocks:
    """rx_clk frequency offset and the first edges of rx_clk and clk_bc, as the testbench's plusargs give them, and
    the clk_core period of the speed grade."""
    rx_ppm: float = 0.0
    rx_phase: float = RX_NOMINAL_PHASE
    bc_phase: float = BC_NOMINAL_PHASE
    core_period: float = CORE_NOMINAL

    @property
    def name(self):
        return (f"clk_core {self.core_period:g} ns, rx_clk {self.rx_ppm:+g} ppm, phases {self.rx_phase:g} and "
                f"{self.bc_phase:g} ns")


NOMINAL_CLOCKS = Clocks()


def use_clocks(clocks):
    global CORE_PERIOD, RX_PERIOD, RX_PHASE, BC_PHASE
    CORE_PERIOD = clocks.core_period
    RX_PERIOD = RX_NOMINAL / (1.0 + clocks.rx_ppm * 1e-6)
    RX_PHASE = clocks.rx_phase
    BC_PHASE = clocks.bc_phase


def core_period():
    return CORE_PERIOD


def core_edge(n):
    return CORE_PHASE + n * CORE_PERIOD


def rx_edge(k):
    return RX_PHASE + k * RX_PERIOD


def bc_edge(c):
    return BC_PHASE + c * BC_PERIOD


def first_edge_after(t, phase, period):
    n = math.floor((t - phase) / period) + 1
    return max(n, 0)


def core_after(t):
    return first_edge_after(t, CORE_PHASE, CORE_PERIOD)


def rx_after(t):
    return first_edge_after(t, RX_PHASE, RX_PERIOD)


def bc_after(t):
    return first_edge_after(t, BC_PHASE, BC_PERIOD)


def parity(value):
    return bin(value).count("1") & 1


class Ambiguous(Exception):
    pass


# stimulus

@dataclass
class Packet:
    lane: int
    start: int
    tag: int
    clusters: list
    count: int = None
    hpar: int = None
    cpar: int = None

    def __post_init__(self):
        if self.count is None:
            self.count = len(self.clusters)
        assert self.count == len(self.clusters)
        assert 0 <= self.count <= 15
        if self.hpar is None:
            self.hpar = parity((self.tag << 4) | self.count)
        if self.cpar is None:
            self.cpar = 0
            for position in self.clusters:
                self.cpar ^= parity(position)

    @property
    def length(self):
        return 11 + 12 * self.count

    @property
    def end(self):
        return self.start + self.length

    def bits(self):
        out = [1]
        out += [(self.tag >> (3 - b)) & 1 for b in range(4)]
        out += [(self.count >> (3 - b)) & 1 for b in range(4)]
        out.append(self.hpar)
        for position in self.clusters:
            out += [(position >> (11 - b)) & 1 for b in range(12)]
        out.append(self.cpar)
        return out


@dataclass
class PacketTrain:
    lane: int
    start: int
    tag: int
    clusters: int
    position: int
    step: int
    spacing: int
    packets: list


@dataclass
class Spi:
    time: float
    write: bool
    address: int
    data: int = 0
    bits: int = 32
    half: float = 50.0
    check: str = "model"
    expect: int = 0
    mask: int = 0xFFFF
    stat: int = 0
    relative: bool = False
    delta: int = 0
    variant: int = 0
    label: str = ""

    def rise(self, j):
        return self.time + self.half + 2 * self.half * j

    @property
    def end(self):
        return self.time + 2 * self.half * self.bits + self.half


@dataclass
class Window:
    time: float
    begin: bool
    kind: int


class Scenario:
    def __init__(self, name):
        self.name = name
        self.packets = []
        self.triggers = []
        self.commands = []
        self.resets = []
        self.scans = []
        self.scan_sessions = {}
        self.spi = []
        self.trains = []
        self.packet_trains = []
        self.windows = []
        self.end_time = None
        self.lane_id_shift = 0
        self.notes = []
        self.strict = True

    def packet(self, lane, start, tag, clusters, **kw):
        p = Packet(lane, start, tag & 15, list(clusters), **kw)
        self.packets.append(p)
        return p

    def packet_train(self, lane, start, tag, count, clusters=0, position=0, step=1, spacing=None):
        """Packets on one lane, each spacing rx_clk cycles after the one before (back to back by default), with
        tags counting up from tag and cluster positions stepping on from position, modulo 4096."""
        spacing = spacing or 12 + 12 * clusters
        assert spacing >= 12 + 12 * clusters
        packets = []
        for n in range(count):
            first = position + n * clusters * step
            packets.append(self.packet(lane, start + n * spacing, tag + n,
                                       [(first + j * step) % 4096 for j in range(clusters)]))
        train = PacketTrain(lane, start, tag & 15, clusters, position % 4096, step % 4096, spacing, packets)
        self.packet_trains.append(train)
        return train

    def trigger(self, cycle):
        self.triggers.append(cycle)

    def train(self, cycle, count):
        self.trains.append((cycle, count))
        self.triggers.extend(range(cycle, cycle + count))

    def command(self, cycle, bits):
        self.commands.append((cycle, list(bits)))

    def bcr(self, cycle, code=1, good=True):
        code_bits = [(code >> 2) & 1, (code >> 1) & 1, code & 1]
        check = parity(code) ^ (0 if good else 1)
        self.command(cycle, [1] + code_bits + [check])
        return cycle + 5

    def reset(self, low, high):
        self.resets.append((low, high))

    def scan(self, low, high, sessions=0):
        # a test-mode session ends with a chip reset, so the model sees one reset over all of it; with sessions
        # set, that many short sessions follow one another before the reset
        self.resets.append((low, high))
        self.scans.append((low, high))
        self.scan_sessions[(low, high)] = sessions

    def write(self, time, address, data, **kw):
        access = Spi(time, True, address, data, **kw)
        self.spi.append(access)
        return access

    def read(self, time, address, **kw):
        access = Spi(time, False, address, **kw)
        self.spi.append(access)
        return access

    def window(self, begin_time, end_time, kind):
        self.windows.append(Window(begin_time, True, kind))
        self.windows.append(Window(end_time, False, kind))

    def finish(self, time):
        self.end_time = time


# timing left free by the manual

@dataclass
class Corner:
    open_latency: int = 6
    word_latency: int = 5
    write_late: bool = False
    pointer_delay: int = 4
    lane_buffer: int = 8
    tree_latency: int = 4
    framer_capacity: int = 14
    frame_phase: int = 0
    handover: int = 0
    timeout_extra: int = 0
    spi_latency: int = 4
    rx_release: int = 2
    bc_release: int = 2
    hold_words: int = 1
    late_read: bool = False
    name: str = "nominal"


CORNERS = [
    Corner(),
    Corner(open_latency=2, word_latency=3, pointer_delay=2, lane_buffer=4, tree_latency=2, framer_capacity=14,
           frame_phase=17, handover=0, spi_latency=1, rx_release=1, bc_release=1, hold_words=1, name="fast"),
    Corner(open_latency=14, word_latency=9, write_late=True, pointer_delay=7, lane_buffer=40, tree_latency=8,
           framer_capacity=28, frame_phase=41, handover=31, timeout_extra=3, spi_latency=8, rx_release=3,
           bc_release=3, hold_words=2, name="slow"),
    Corner(open_latency=9, word_latency=4, pointer_delay=5, lane_buffer=16, tree_latency=5, frame_phase=60,
           handover=12, timeout_extra=1, spi_latency=6, hold_words=1, name="mixed_a"),
    Corner(open_latency=4, word_latency=8, write_late=True, pointer_delay=3, lane_buffer=6, tree_latency=7,
           framer_capacity=20, frame_phase=30, handover=5, spi_latency=2, rx_release=3, bc_release=1,
           hold_words=0, name="mixed_b"),
    Corner(late_read=True, name="late_read"),
]


# model state

@dataclass
class Word:
    header: bool
    visible: int = 0
    tag: int = 0
    count: int = 0
    stored: int = 0
    hpar_error: bool = False
    cpar_error: bool = False
    dropped: bool = False
    lost: int = 0
    last: bool = False
    position: int = 0
    address: int = 0
    counted: bool = False


@dataclass
class Event:
    index: int
    tag: int
    bc: int
    truncated: bool
    opened: int
    trigger: int
    state: list = field(default_factory=lambda: [None] * LANES)
    done: list = field(default_factory=lambda: [False] * LANES)
    done_cycle: list = field(default_factory=lambda: [None] * LANES)
    mismatch: bool = False
    missing: bool = False
    clusters: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    taken: int = 0
    framed: int = 0
    pending: list = field(default_factory=lambda: [0] * LANES)
    frames: list = field(default_factory=list)
    left: int = None
    epoch: int = 0
    framing_done: bool = False
    overflows_before: int = 0


class Lane:
    def __init__(self, index):
        self.index = index
        self.queue = deque()
        self.pop_cycles = deque()
        self.written_total = 0
        self.popped_total = 0
        self.late = deque()
        self.owed = 0
        self.owed_through = 0
        self.out_of_step = False
        self.timed_out = 0
        self.cursor = 0
        self.lost = 0
        self.state = "idle"
        self.header = None
        self.body_event = None
        self.body_keep = False
        self.body_left = 0
        self.held = []
        self.buffer = deque()
        self.idle_since = 0
        self.header_popped = False


class Model:
    def __init__(self, scenario, corner):
        self.scenario = scenario
        self.corner = corner
        self.notes = []
        self.counters_log = []
        self.read_results = {}
        self.restarted = {}
        self.variables = {}
        self.frames = []
        self.all_events = []

    # helpers

    def note(self, text):
        self.notes.append(text)

    def ambiguous(self, text):
        if not self.scenario.strict:
            self.notes.append(text)
            return
        raise Ambiguous(f"{self.scenario.name}/{self.corner.name}: {text}")

    def power_on(self):
        self.regs = {
            "control": 0, "lane_reset": 0, "timeout": 0x0800, "trunc_high": 0x00C0,
            "trunc_low": 0x0080, "bc_offset": 0, "chip_offset": [0] * LANES,
        }
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.cleared = {}
        self.trigger_count = 0
        self.overflows = 0
        self.table = []
        self.leaving = []
        self.events = []
        self.trunc_active = False
        self.lanes = [Lane(i) for i in range(LANES)]

    def count(self, name, amount=1):
        # a write clear drops the occurrences of its own cycle
        if amount and self.cleared.get(name) == self.cycle:
            self.counters_log.append((self.cycle, name, "lost"))
        elif amount:
            self.counters[name] = min(0xFFFF, self.counters[name] + amount)
            self.counters_log.append((self.cycle, name, amount))

    # schedule of things that happen outside the core loop

    def build_schedule(self):
        scenario = self.scenario
        self.rst_intervals = sorted(scenario.resets)
        spans = []
        for low, high in self.rst_intervals:
            spans.append((low, high))
        self.rst_spans = spans

        # register writes, in core cycles
        writes = []
        for access in sorted(scenario.spi, key=lambda o: o.time):
            if self.in_rst(access.time) or self.in_rst(access.end):
                if access.write:
                    continue
            if access.write and access.bits >= 32:
                effect = core_after(access.rise(31)) + self.corner.spi_latency - 1
                writes.append((effect, access))
        self.writes = sorted(writes, key=lambda w: w[0])

        # reads, none for a read cut before the 8th rising edge of spi_sck, which sends the request
        self.reads = []
        self.restarts = []
        for access in scenario.spi:
            if not access.write and access.bits >= 8:
                request = core_after(access.rise(7))
                self.reads.append((request, core_after(access.rise(15)) + 2, access))
                if 0x22 <= access.address <= 0x28:
                    cycle = request + self.corner.spi_latency - 1
                    # the manual lets the counter be read as late as the 16th rising edge of spi_sck
                    if self.corner.late_read:
                        cycle = core_after(access.rise(15)) - 1
                    self.restarts.append((cycle, access))
        self.restarts.sort(key=lambda r: r[0])

        # soft reset levels over time, from literal writes
        self.control_changes = []
        self.lane_reset_changes = []
        for effect, access in self.writes:
            if access.address == 0x01:
                self.control_changes.append((effect, access.data & 3))
            if access.address == 0x02:
                self.lane_reset_changes.append((effect, access.data & 0x3FF))

    def in_rst(self, t):
        for low, high in self.rst_intervals:
            if low <= t < high:
                return True
        return False

    # bunch crossings and triggers

    def bc_pass(self):
        scenario = self.scenario
        cmd_bits = {}
        for cycle, bits in scenario.commands:
            for j, b in enumerate(bits):
                if b:
                    cmd_bits[cycle + j] = 1
        last = max([c for c in scenario.triggers] + [c + len(b) for c, b in scenario.commands] + [0]) + 2

        # bc domain reset: in reset until the second edge after rst_n rises
        reset_edges = []
        for low, high in self.rst_intervals:
            reset_edges.append((bc_after(low), bc_after(high) + 2))
        # the deframer's soft reset, from CONTROL bit 0
        deframer_reset = []
        current = None
        for effect, data in self.control_changes:
            t = core_edge(effect)
            if data & 1 and current is None:
                current = bc_after(t)
            elif not data & 1 and current is not None:
                deframer_reset.append((current, bc_after(t) + self.corner.bc_release))
                current = None
        if current is not None:
            deframer_reset.append((current, 1 << 40))

        def in_span(spans, c):
            for a, b in spans:
                if a <= c < b:
                    return True
            return False

        triggers = set(scenario.triggers)
        result = []
        zero = None
        state = "idle"
        shift = []
        for c in range(0, last + 1):
            if in_span(reset_edges, c):
                zero = None
                state = "idle"
                shift = []
                continue
            if zero is None:
                zero = c
            # deframer
            bit = cmd_bits.get(c, 0)
            bcr_now = False
            if in_span(deframer_reset, c):
                state = "idle"
                shift = []
            elif state == "idle":
                if bit:
                    state = "frame"
                    shift = []
            else:
                shift.append(bit)
                if len(shift) == 4:
                    code = (shift[0] << 2) | (shift[1] << 1) | shift[2]
                    if parity(code) == shift[3] and code == 1:
                        bcr_now = True
                    state = "idle"
                    shift = []
            if c in triggers:
                result.append((c, (c - zero) % 16))
            if bcr_now:
                zero = c + 1
        return result

    # lane receivers

    def lane_bit_source(self):
        self.lane_packets = [[] for _ in range(LANES)]
        for p in self.scenario.packets:
            self.lane_packets[p.lane].append(p)
        for lst in self.lane_packets:
            lst.sort(key=lambda p: p.start)
            for a, b in zip(lst, lst[1:]):
                if b.start < a.end + 1:
                    raise ValueError(f"lane {a.lane}: packets at {a.start} and {b.start} overlap")
        self.lane_starts = [[p.start for p in lst] for lst in self.lane_packets]
        self.lane_bits = [[p.bits() for p in lst] for lst in self.lane_packets]

    def bit(self, lane, k):
        index = bisect.bisect_right(self.lane_starts[lane], k) - 1
        if index < 0:
            return 0
        p = self.lane_packets[lane][index]
        if k < p.end:
            return self.lane_bits[lane][index][k - p.start]
        return 0

    def next_high(self, lane, k):
        lst = self.lane_packets[lane]
        # packets do not overlap, so none before the last to start by k is still running
        index = max(0, bisect.bisect_right(self.lane_starts[lane], k) - 1)
        for index in range(index, len(lst)):
            p = lst[index]
            if p.end <= k:
                continue
            bits = self.lane_bits[lane][index]
            for j in range(max(0, k - p.start), p.length):
                if bits[j]:
                    return p.start + j
        return None

    def receiver_resets(self, lane):
        spans = []
        for low, high in self.rst_intervals:
            spans.append((low, high + 1e-3, rx_after(high) + 2, "rst"))
        current = None
        for effect, data in self.lane_reset_changes:
            t = core_edge(effect)
            if (data >> lane) & 1 and current is None:
                current = t
            elif not (data >> lane) & 1 and current is not None:
                spans.append((current, t, rx_after(t) + self.corner.rx_release, "lane"))
                current = None
        if current is not None:
            spans.append((current, 1e18, 1 << 40, "lane"))
        spans.sort()
        return spans

    def receive_lane(self, lane):
        """Frames the lane bit by bit; returns received packets with write times."""
        spans = self.receiver_resets(lane)
        out = []
        span_index = 0
        armed_from = None
        # power-on reset is the first span
        k = 0
        limit = max([p.end for p in self.lane_packets[lane]] + [0]) + 40
        while True:
            # next reset release governs arming
            if span_index < len(spans) and rx_edge(k) >= spans[span_index][0]:
                first = spans[span_index][2]
                k = max(k, first)
                span_index += 1
                armed_from = None
                # need 16 consecutive lows from the release
                run = 0
                while k < limit + 64:
                    if span_index < len(spans) and rx_edge(k) >= spans[span_index][0]:
                        break
                    if self.bit(lane, k):
                        run = 0
                    else:
                        run += 1
                    k += 1
                    if run >= 16:
                        armed_from = k
                        break
                if armed_from is None:
                    if span_index < len(spans):
                        continue
                    break
            if k > limit:
                break
            s = self.next_high(lane, k)
            if s is None:
                break
            if span_index < len(spans) and rx_edge(s) >= spans[span_index][0]:
                k = rx_after(spans[span_index][0])
                continue
            bits = [self.bit(lane, s + j) for j in range(10)]
            tag = (bits[1] << 3) | (bits[2] << 2) | (bits[3] << 1) | bits[4]
            count = (bits[5] << 3) | (bits[6] << 2) | (bits[7] << 1) | bits[8]
            hpar_error = parity((tag << 4) | count) != bits[9]
            positions = []
            cpar = 0
            for j in range(count):
                value = 0
                for b in range(12):
                    value = (value << 1) | self.bit(lane, s + 10 + 12 * j + b)
                positions.append(value)
                cpar ^= parity(value)
            cpar_bit = self.bit(lane, s + 10 + 12 * count)
            end = s + 11 + 12 * count
            cut = span_index < len(spans) and rx_edge(end) >= spans[span_index][0]
            if cut and rx_edge(s + 9) < spans[span_index][0] and spans[span_index][3] == "lane":
                self.ambiguous(f"lane {lane}: reset after the header of the packet at {s}")
            if cut:
                k = rx_after(spans[span_index][0])
                continue
            if not cut:
                out.append(dict(start=s, tag=tag, count=count, hpar_error=hpar_error, positions=positions,
                                cpar_error=(cpar != cpar_bit), end=end))
            k = end
        return out

    # core loop

    def run(self):
        self.power_on()
        self.build_schedule()
        self.lane_bit_source()
        trigger_list = self.bc_pass()
        corner = self.corner
        self.epoch = 0

        opens = []
        for cycle, bc in trigger_list:
            opens.append((core_after(bc_edge(cycle)) + corner.open_latency - 1, cycle, bc))
        opens.sort()

        rx_events = []
        for lane in range(LANES):
            for received in self.receive_lane(lane):
                received["lane"] = lane
                rx_events.append((rx_edge(received["start"] + 10), "decide", received))
        rx_events.sort(key=lambda e: e[0])
        self.pending_writes = []

        end_cycle = core_after(self.scenario.end_time)
        rst_cycles = []
        for low, high in self.rst_intervals:
            rst_cycles.append((core_after(low), core_after(high) + 2))

        open_i = 0
        rx_i = 0
        write_i = 0
        restart_i = 0
        read_list = sorted(self.reads, key=lambda r: r[0])
        read_values = {id(r[2]): set() for r in read_list}
        rst_i = 0
        self.frame_origin = 0
        self.cycle = 0
        n = 0
        # power-on reset: the first rst interval covers time 0
        while n <= end_cycle:
            self.cycle = n
            # chip reset
            if rst_i < len(rst_cycles) and n >= rst_cycles[rst_i][0]:
                _, release = rst_cycles[rst_i]
                self.chip_reset(n)
                rst_i += 1
                # everything that arrives during reset is lost
                while open_i < len(opens) and opens[open_i][0] < release:
                    open_i += 1
                self.pending_writes = [w for w in self.pending_writes if core_after(w[0]) >= release]
                while write_i < len(self.writes) and self.writes[write_i][0] < release:
                    write_i += 1
                n = release
                self.frame_origin = release
                continue

            # register writes
            while write_i < len(self.writes) and self.writes[write_i][0] <= n:
                self.apply_write(self.writes[write_i][1])
                write_i += 1

            # counter reads on their access edge
            while restart_i < len(self.restarts) and self.restarts[restart_i][0] <= n:
                cycle, access = self.restarts[restart_i]
                restart_i += 1
                if cycle == n and self.regs["control"] & 4:
                    self.restart_counter(access)

            # receiver decisions and word writes before this edge
            t_now = core_edge(n)
            while rx_i < len(rx_events) and rx_events[rx_i][0] < t_now:
                self.receiver_decide(rx_events[rx_i][2])
                rx_i += 1
            if self.pending_writes:
                self.pending_writes.sort(key=lambda w: w[0])
                while self.pending_writes and self.pending_writes[0][0] < t_now:
                    t, lane, word = self.pending_writes.pop(0)
                    self.queue_write(lane, word, t)

            # triggers
            while open_i < len(opens) and opens[open_i][0] <= n:
                self.open_event(opens[open_i][1], opens[open_i][2])
                open_i += 1

            # readers
            lane_reset = self.regs["lane_reset"]
            for lane in self.lanes:
                if (lane_reset >> lane.index) & 1:
                    self.lane_held(lane)
                else:
                    self.reader_step(lane)

            # framer
            self.framer_step()

            # truncation
            fills = [self.fill(lane, n) for lane in self.lanes]
            if max(fills) > self.regs["trunc_high"]:
                self.trunc_active = True
            elif max(fills) < self.regs["trunc_low"]:
                self.trunc_active = False

            # reads
            for lo, hi, access in read_list:
                if lo <= n <= hi:
                    read_values[id(access)].add(self.register_value(access.address))
                if n >= hi and id(access) not in self.read_results:
                    self.finish_read(access, read_values[id(access)])

            n = self.next_cycle(n, opens, open_i, rx_events, rx_i, write_i, read_list, rst_cycles, rst_i, end_cycle)

        for lo, hi, access in read_list:
            if id(access) not in self.read_results:
                self.finish_read(access, read_values[id(access)])
        return self

    def finish_read(self, access, values):
        if self.in_rst(access.time) or self.in_rst(access.end):
            self.read_results[id(access)] = None
            return
        if id(access) in self.restarted:
            values = {self.restarted[id(access)]}
        if len(values) != 1:
            if access.check not in ("model", "capture", "variant"):
                self.read_results[id(access)] = None
                return
            self.ambiguous(f"read of 0x{access.address:02x} at {access.time:.0f} ns sees {sorted(values)}")
        value = next(iter(values))
        self.read_results[id(access)] = value
        if access.check == "capture":
            self.variables[access.stat] = value

    def next_cycle(self, n, opens, open_i, rx_events, rx_i, write_i, read_list, rst_cycles, rst_i, end_cycle):
        busy = False
        for lane in self.lanes:
            if lane.state != "idle" or lane.buffer or lane.queue:
                busy = True
                break
        candidates = [end_cycle + 1]
        if busy or self.pending_writes or self.table:
            wake = self.quiet_until(n)
            if wake is None:
                return n + 1
            candidates += wake
        if open_i < len(opens):
            candidates.append(opens[open_i][0])
        if rx_i < len(rx_events):
            candidates.append(core_after(rx_events[rx_i][0]))
        if write_i < len(self.writes):
            candidates.append(self.writes[write_i][0])
        if rst_i < len(rst_cycles):
            candidates.append(rst_cycles[rst_i][0])
        for lo, hi, access in read_list:
            if hi >= n + 1:
                candidates.append(max(lo, n + 1))
            elif id(access) not in self.read_results:
                candidates.append(n + 1)
        target = max(n + 1, min(candidates))
        return target

    def quiet_until(self, n):
        """The cycles that can end a stretch in which no reader has a word to take, or None when something may
        change in the next cycle."""
        if self.regs["lane_reset"]:
            return None
        wake = []
        if self.pending_writes:
            wake.append(core_after(min(w[0] for w in self.pending_writes)))
        for lane in self.lanes:
            if lane.state not in ("idle", "body") or lane.buffer or lane.held:
                return None
            if lane.queue:
                wake.append(lane.queue[0].visible)
            current = self.current_event(lane)
            if lane.state == "idle" and current is not None:
                wake.append(current.opened + self.regs["timeout"] + self.corner.timeout_extra)
        if self.table:
            wake.append(n + 1 + (self.corner.frame_phase - (n + 1 - self.frame_origin)) % FRAME_CYCLES)
        if self.leaving:
            wake.append(self.leaving[0][0])
        if min(wake, default=n + 2) <= n + 1:
            return None
        return wake

    def chip_reset(self, n):
        for e in self.table:
            e.left = -1
        # frames still on the wire are cut
        for f in self.frames:
            if f["launch"] + 64 > n and f.get("cut") is None:
                f["cut"] = True
        self.power_on()
        self.epoch += 1

    # registers

    def apply_write(self, access):
        data = access.data
        if access.relative:
            if access.stat not in self.variables:
                self.ambiguous(f"relative write to 0x{access.address:02x} without a captured value")
            data = (self.variables[access.stat] + access.delta) & 0xFFFF
        a = access.address
        r = self.regs
        if a == 0x01:
            r["control"] = data & 7
        elif a == 0x02:
            r["lane_reset"] = data & 0x3FF
        elif a == 0x03:
            r["timeout"] = data
        elif a == 0x04:
            r["trunc_high"] = data & 0x1FF
        elif a == 0x05:
            r["trunc_low"] = data & 0x1FF
        elif a == 0x06:
            r["bc_offset"] = data & 0xF
        elif 0x10 <= a <= 0x19:
            lane = a - 0x10
            if not (r["lane_reset"] >> lane) & 1:
                self.note(f"CHIP_OFFSET{lane} written while the lane runs")
            r["chip_offset"][lane] = data
        elif 0x22 <= a <= 0x28:
            name = COUNTER_NAMES[a - 0x22]
            self.counters[name] = 0
            self.cleared[name] = self.cycle
            self.counters_log.append((self.cycle, name, "clear"))

    def restart_counter(self, access):
        # called before the cycle's counts, which then start the new count as the step of the access edge does
        name = COUNTER_NAMES[access.address - 0x22]
        self.restarted[id(access)] = self.counters[name]
        self.counters[name] = 0
        self.counters_log.append((self.cycle, name, "restart"))

    def register_value(self, a):
        r = self.regs
        if a == 0x00:
            return CHIP_ID
        if a == 0x01:
            return r["control"]
        if a == 0x02:
            return r["lane_reset"]
        if a == 0x03:
            return r["timeout"]
        if a == 0x04:
            return r["trunc_high"]
        if a == 0x05:
            return r["trunc_low"]
        if a == 0x06:
            return r["bc_offset"]
        if a == 0x07:
            return EVENTS
        if 0x10 <= a <= 0x19:
            return r["chip_offset"][a - 0x10]
        if a == 0x20:
            return (1 if self.trunc_active else 0) | (len(self.table) << 8)
        if a == 0x21:
            return self.trigger_count & 0xFF
        if 0x22 <= a <= 0x28:
            return self.counters[COUNTER_NAMES[a - 0x22]]
        if 0x30 <= a <= 0x39:
            return self.fill(self.lanes[a - 0x30], self.cycle)
        return 0

    # queue

    def fill(self, lane, n):
        count = len(lane.queue)
        for w in reversed(lane.queue):
            if w.visible <= n:
                break
            count -= 1
        return count

    def rx_fill(self, lane, t):
        # the receiver sees the read pointer a few core cycles late
        seen_cycle = core_after(t) - self.corner.pointer_delay
        popped = lane.popped_total
        for cyc in reversed(lane.pop_cycles):
            if cyc > seen_cycle:
                popped -= 1
            else:
                break
        return lane.written_total + self.pending_count(lane.index) - popped

    def pending_count(self, lane):
        return sum(1 for w in self.pending_writes if w[1] == lane)

    def receiver_decide(self, received):
        lane = self.lanes[received["lane"]]
        t = rx_edge(received["start"] + 10)
        room = QUEUE_WORDS - self.rx_fill(lane, t)
        n_words = received["count"] + 1
        s = received["start"]
        end = received["end"]
        offset = self.regs["chip_offset"][lane.index]
        if room >= n_words:
            header = Word(True, tag=received["tag"], count=received["count"], stored=received["count"], hpar_error=received["hpar_error"],
                          cpar_error=received["cpar_error"] if received["count"] == 0 else False, lost=min(lane.lost, 255))
            lane.lost = 0
            count = received["count"]
            if count == 0:
                times = [end]
            elif self.corner.write_late:
                times = [end - count + j for j in range(count + 1)]
            else:
                times = [s + 10] + [s + 22 + 12 * j for j in range(count - 1)] + [end]
            words = [header]
            for j, position in enumerate(received["positions"]):
                last = j == count - 1
                words.append(Word(False, last=last, cpar_error=received["cpar_error"] if last else False,
                                  position=position, address=(position + offset) & 0xFFFF))
            for k, w in zip(times, words):
                self.pending_writes.append((rx_edge(k), lane.index, w))
        elif room >= 1:
            header = Word(True, tag=received["tag"], count=received["count"], stored=0, hpar_error=received["hpar_error"],
                          cpar_error=received["cpar_error"], dropped=True, lost=min(lane.lost, 255))
            lane.lost = 0
            self.pending_writes.append((rx_edge(end), lane.index, header))
        else:
            lane.lost += 1
        self.pending_writes.sort(key=lambda w: w[0])

    def queue_write(self, lane_index, word, t):
        lane = self.lanes[lane_index]
        if (self.regs["lane_reset"] >> lane_index) & 1:
            return
        word.visible = core_after(t) + self.corner.word_latency - 1
        lane.queue.append(word)
        lane.written_total += 1
        if lane.written_total - lane.popped_total > QUEUE_WORDS:
            raise AssertionError("model queue overflow")

    def pop(self, lane):
        word = lane.queue.popleft()
        lane.popped_total += 1
        lane.pop_cycles.append(self.cycle)
        if len(lane.pop_cycles) > 64:
            lane.pop_cycles.popleft()
        return word

    def head_visible(self, lane):
        return lane.queue and lane.queue[0].visible <= self.cycle

    # events

    def open_event(self, trigger_cycle, bc):
        tag = self.trigger_count & 0xFF
        self.trigger_count = (self.trigger_count + 1) & 0xFF
        full_bc = (bc + self.regs["bc_offset"]) & 15
        if len(self.table) >= EVENTS:
            self.count("overflow")
            self.overflows += 1
            self.all_events.append(dict(tag=tag, overflow=True, epoch=self.epoch, trigger=trigger_cycle))
            return
        e = Event(len(self.events), tag, full_bc, self.trunc_active, self.cycle, trigger_cycle, epoch=self.epoch,
                  overflows_before=self.overflows)
        if e.truncated:
            self.count("truncated")
        self.events.append(e)
        self.table.append(e)
        self.all_events.append(dict(tag=tag, overflow=False, epoch=self.epoch, event=e, trigger=trigger_cycle))

    def current_event(self, lane):
        while lane.cursor < len(self.events):
            e = self.events[lane.cursor]
            if e.state[lane.index] is None and e.left is None:
                return e
            lane.cursor += 1
        return None

    def owed_update(self, lane, current):
        # answers to the overflowed triggers that the lane has passed, in trigger order
        through = current.overflows_before if current is not None else self.overflows
        if through > lane.owed_through:
            lane.owed = min(OWED_LIMIT, lane.owed + through - lane.owed_through)
            lane.owed_through = through
            if lane.owed == OWED_LIMIT:
                lane.out_of_step = True

    def owes(self, lane, word, current=None):
        # while answers are owed every header is one of them, or a late fragment among them
        if lane.owed:
            return True
        if word.hpar_error or (current is not None and word.tag == current.bc):
            return False
        return any(entry[0] == word.tag for entry in lane.late)

    def drop_owed(self, lane, word):
        # a late list entry with the tag is taken first, then an owed answer; a header with a parity error takes
        # no late entry, because its tag cannot be trusted
        if word.hpar_error:
            self.count("parity")
            lane.owed -= 1
        elif not self.late_take(lane, word.tag):
            lane.owed -= 1
        else:
            lane.timed_out = max(0, lane.timed_out - 1)
        self.count("late")
        if word.dropped:
            self.count("dropped")

    def late_add(self, lane, bc, why):
        # an entry is [bunch crossing, reason, counted]: counted while its event is one of the events closed by the
        # timeout or a lane reset since the lane last accepted a fragment
        if len(lane.late) >= EVENTS:
            lane.late.popleft()
        lane.late.append([bc, why, why in ("timeout", "lane reset")])

    def late_take(self, lane, tag):
        for j, entry in enumerate(lane.late):
            if entry[0] == tag:
                del lane.late[j]
                return True
        return False

    def late_take_counted(self, lane):
        # a lost packet taken from the count of closed events answered the oldest of them, whose answer will not come
        for j, entry in enumerate(lane.late):
            if entry[2]:
                del lane.late[j]
                return

    def mark_missing(self, lane, e, why):
        if why in ("timeout", "lane reset"):
            lane.timed_out = min(TIMED_LIMIT, lane.timed_out + 1)
        e.state[lane.index] = "miss"
        e.done[lane.index] = True
        e.done_cycle[lane.index] = self.cycle
        e.missing = True
        self.count("missing")
        # an event closed for a lost packet has no answer to come, so it stays out of the late list
        if why != "lost":
            self.late_add(lane, e.bc, why)

    def lane_held(self, lane):
        # soft reset: queue empty on both sides, reader marks every open event
        if lane.state == "body" and lane.body_event is not None and lane.body_keep \
                and lane.body_event.pending[lane.index] + len(lane.body_event.clusters[lane.index]):
            self.ambiguous(f"lane {lane.index}: soft reset in the middle of a fragment already sent on")
        if lane.state == "body" and lane.body_event is not None:
            e = lane.body_event
            e.done[lane.index] = True
            e.done_cycle[lane.index] = self.cycle
            e.missing = True
            self.count("missing")
            self.late_add(lane, e.bc, "lane reset")
            lane.timed_out = min(TIMED_LIMIT, lane.timed_out + 1)
        lane.queue.clear()
        lane.written_total = 0
        lane.popped_total = 0
        lane.pop_cycles.clear()
        lane.state = "idle"
        lane.header = None
        lane.held = []
        lane.body_event = None
        lane.lost = 0
        self.pending_writes = [w for w in self.pending_writes if w[1] != lane.index]
        for e in self.table:
            if e.state[lane.index] is None:
                self.mark_missing(lane, e, "lane reset")

    def upcoming_header(self, lane):
        for w in lane.queue:
            if w.header:
                return w.visible
        for t, li, w in self.pending_writes:
            if li == lane.index and w.header:
                return core_after(t) + self.corner.word_latency - 1
        return None

    def reader_step(self, lane):
        n = self.cycle
        current = self.current_event(lane)

        # timeout of the current event, only judged while the reader has nothing in hand
        while current is not None and lane.state == "idle" \
                and n >= current.opened + self.regs["timeout"] + self.corner.timeout_extra:
            if self.head_visible(lane):
                self.ambiguous(f"lane {lane.index}: a header waits when tag {current.tag} times out")
            upcoming = self.upcoming_header(lane)
            if upcoming is not None and upcoming - n < 24:
                self.ambiguous(f"lane {lane.index}: a header arrives as tag {current.tag} times out")
            if lane.idle_since > current.opened + self.regs["timeout"] - 24 and upcoming is not None \
                    and upcoming - n < 400:
                self.ambiguous(f"lane {lane.index}: reader busy when tag {current.tag} times out")
            self.mark_missing(lane, current, "timeout")
            current = self.current_event(lane)
        self.owed_update(lane, current)

        if lane.state == "hold":
            word = lane.header
            if len(lane.held) < min(word.stored, max(0, self.corner.hold_words - 1)) and lane.header_popped \
                    and self.head_visible(lane):
                lane.held.append(self.pop(lane))
            if current is None:
                if self.owes(lane, word):
                    self.drop_owed(lane, word)
                    if not lane.header_popped:
                        self.pop(lane)
                    lane.header = None
                    self.start_drop(lane, word)
                return
            if not lane.header_popped:
                self.pop(lane)
                lane.header_popped = True
            lane.header = None
            self.evaluate(lane, word, current)
            if lane.state == "idle":
                lane.idle_since = n
            return

        if lane.state == "body":
            if lane.held:
                word = lane.held.pop(0)
            elif self.head_visible(lane):
                if lane.body_keep and len(lane.buffer) >= self.corner.lane_buffer:
                    return
                word = self.pop(lane)
            else:
                return
            self.body_word(lane, word)
            if lane.state == "idle":
                lane.idle_since = n
            return

        # idle: next header
        if not self.head_visible(lane):
            return
        word = lane.queue[0]
        if not word.header:
            raise AssertionError("model reader lost framing")
        current = self.header_read(lane, word, current)
        if current is None:
            if word.hpar_error and not lane.owed:
                if any(entry[0] == word.tag for entry in lane.late):
                    self.ambiguous(f"lane {lane.index}: parity-error header waits with its tag in the late list")
            elif self.owes(lane, word):
                self.pop(lane)
                self.drop_owed(lane, word)
                self.start_drop(lane, word)
                if lane.state == "idle":
                    lane.idle_since = n
                return
            lane.header = word
            lane.held = []
            lane.header_popped = self.corner.hold_words >= 1
            if lane.header_popped:
                self.pop(lane)
            lane.state = "hold"
            return
        self.pop(lane)
        lane.held = []
        self.evaluate(lane, word, current)
        if lane.state == "idle":
            lane.idle_since = n

    def header_read(self, lane, word, current):
        if word.counted:
            return current
        word.counted = True
        if word.lost:
            self.count("dropped", word.lost)
        if word.lost == 255:
            lane.out_of_step = True
        # the packets lost ahead of the header answered the next triggers in order: the owed answers and the events
        # closed by the timeout or a lane reset since the lane last accepted a fragment first, then the current
        # event, which closes missing, and the answers owed after it; lost packets that no trigger explains are
        # passed over. No event that a lost packet answered keeps an entry in the late list.
        left = word.lost
        while left:
            if lane.owed:
                taken = min(left, lane.owed)
                lane.owed -= taken
                left -= taken
            elif lane.timed_out:
                lane.timed_out -= 1
                left -= 1
                self.late_take_counted(lane)
            elif current is not None:
                self.mark_missing(lane, current, "lost")
                left -= 1
                current = self.current_event(lane)
                self.owed_update(lane, current)
            else:
                break
        return current

    def start_drop(self, lane, word):
        if word.cpar_error:
            self.note(f"lane {lane.index}: cluster parity error on a late fragment")
        if word.stored:
            lane.state = "body"
            lane.body_event = None
            lane.body_keep = False
            lane.body_left = word.stored
        else:
            lane.state = "idle"

    def evaluate(self, lane, word, current):
        tag = word.tag
        if self.owes(lane, word, current):
            self.drop_owed(lane, word)
            self.start_drop(lane, word)
            return
        if word.hpar_error:
            self.count("parity")
            self.accept(lane, word, current, mismatch=True)
            return
        if tag == current.bc:
            self.accept(lane, word, current)
            return
        later = None
        for e in self.table:
            if e.index > current.index and e.state[lane.index] is None and e.bc == tag:
                later = e
                break
        if later is not None:
            # the skipped events' runs are added before the accept clears the count, so a sum that reaches the
            # limit puts the lane out of step ahead of this fragment's close
            if lane.owed + later.overflows_before - lane.owed_through >= OWED_LIMIT:
                lane.out_of_step = True
            for e in self.table:
                if current.index <= e.index < later.index and e.state[lane.index] is None:
                    self.mark_missing(lane, e, "skipped")
            self.accept(lane, word, later)
            return
        self.count("mismatch")
        self.late_add(lane, current.bc, "mismatch")
        self.accept(lane, word, current, mismatch=True)

    def accept(self, lane, word, e, mismatch=False):
        i = lane.index
        lane.owed = 0
        lane.timed_out = 0
        for entry in lane.late:
            entry[2] = False
        lane.owed_through = e.overflows_before
        e.state[i] = "acc"
        if mismatch or lane.out_of_step:
            e.mismatch = True
        if word.dropped:
            e.missing = True
            self.count("missing")
            self.count("dropped")
        if word.stored:
            lane.state = "body"
            lane.body_event = e
            lane.body_keep = not e.truncated
            lane.body_left = word.stored
        else:
            lane.state = "idle"
            if word.cpar_error:
                self.count("parity")
                e.mismatch = True
            e.done[i] = True
            e.done_cycle[i] = self.cycle

    def body_word(self, lane, word):
        lane.body_left -= 1
        e = lane.body_event
        if e is not None and lane.body_keep:
            lane.buffer.append((self.cycle + self.corner.tree_latency, e, word.address))
            e.pending[lane.index] += 1
        if word.last or lane.body_left == 0:
            if word.cpar_error:
                if e is None:
                    self.note(f"lane {lane.index}: cluster parity error on a late fragment")
                else:
                    self.count("parity")
                    e.mismatch = True
            if e is not None:
                e.done[lane.index] = True
                e.done_cycle[lane.index] = self.cycle
            lane.state = "idle"
            lane.body_event = None

    # framer

    def framer_step(self):
        n = self.cycle
        while self.leaving and self.leaving[0][0] <= n:
            _, e = self.leaving.pop(0)
            self.table.remove(e)
        head = None
        for e in self.table:
            if not e.framing_done:
                head = e
                break
        if head is not None:
            held = head.taken - head.framed
            if held < self.corner.framer_capacity:
                best = None
                for lane in self.lanes:
                    if lane.buffer and lane.buffer[0][1] is head and lane.buffer[0][0] <= n:
                        if best is None or len(lane.buffer) > len(best.buffer):
                            best = lane
                if best is not None:
                    _, e, address = best.buffer.popleft()
                    e.clusters[best.index].append(address)
                    e.pending[best.index] -= 1
                    e.taken += 1
        if (n - self.frame_origin) % FRAME_CYCLES != self.corner.frame_phase:
            return
        if self.regs["control"] & 2:
            return
        if head is None:
            self.frames.append(dict(close=n, launch=n + 32, event=None))
            return
        complete = all(head.done[i] and head.pending[i] == 0
                       and head.done_cycle[i] + self.corner.tree_latency <= n for i in range(LANES))
        held = head.taken - head.framed
        if held >= FRAME_SLOTS:
            last = complete and held == FRAME_SLOTS
            send = FRAME_SLOTS
        elif complete:
            last = True
            send = held
        else:
            self.frames.append(dict(close=n, launch=n + 32, event=None))
            return
        head.framed += send
        frame = dict(close=n, launch=n + 32, event=head, count=send, last=last)
        head.frames.append(frame)
        self.frames.append(frame)
        if last:
            head.framing_done = True
            head.left = n + self.corner.handover
            self.leaving.append((head.left, head))

    # results

    def uplink_spans(self):
        # rst_n clears CONTROL, so a chip reset ends a hold as a release does
        changes = [(effect, data & 2) for effect, data in self.control_changes]
        changes += [(core_after(low), 0) for low, high in self.rst_intervals if low > 0]
        spans = []
        start = None
        for effect, held in sorted(changes):
            if held and start is None:
                start = effect
            elif not held and start is not None:
                spans.append((start, effect))
                start = None
        if start is not None:
            spans.append((start, 1 << 40))
        return spans

    def observed(self, frame):
        a = frame["launch"] - 4
        b = frame["launch"] + FRAME_CYCLES + 4
        for low, high in self.rst_intervals:
            if core_after(low) < b and a < core_after(high) + 2:
                return False
        for s, r in self.uplink_spans():
            if s < b and a < r + 8:
                return False
        return frame["launch"] + FRAME_CYCLES + 8 < core_after(self.scenario.end_time)

    def result(self):
        events = []
        for item in self.all_events:
            if item["overflow"]:
                continue
            e = item["event"]
            seen = bool(e.frames) and e.frames[-1].get("last") and all(self.observed(f) for f in e.frames)
            consecutive = all(b["close"] - a["close"] == FRAME_CYCLES for a, b in zip(e.frames, e.frames[1:]))
            events.append(dict(tag=e.tag, truncated=e.truncated, mismatch=e.mismatch, missing=e.missing,
                               clusters=[list(c) for c in e.clusters], seen=seen, epoch=e.epoch,
                               trigger=e.trigger, frames=len(e.frames), index=e.index,
                               consecutive=consecutive))
        reads = {}
        for access in self.scenario.spi:
            if not access.write:
                reads[id(access)] = self.read_results.get(id(access))
        return dict(events=events, reads=reads, notes=list(self.notes))
