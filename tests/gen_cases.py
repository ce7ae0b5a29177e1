#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import opl_model  # noqa: E402

LANES = 16
WIN = 16
RECORD_SHIFT = 18
DELAY = 256
UNITY = 8192
GENERATOR = "tests/gen_cases.py"

# CASE FILE LAYOUT
# Word addresses, shared with tb/opl_tb_pkg.sv.
MAGIC = 0x4F504C43
SLOT_TABLE = 0x100
SLOT_WORDS = 128
MAX_SLOTS = 32
DATA_BASE = SLOT_TABLE + SLOT_WORDS * MAX_SLOTS
CASE_WORDS = 1 << 16
NONE = 0xFFFFFFFF

# slot record fields
F_SEGMENT = 0
F_SAMPLES = 1
F_START = 2
F_ORDER = 3
F_STIM_BASE = 4
F_GAIN_BASE = 5
F_GAIN_ROWS = 6
F_CTRL = 7
F_MAP = 8
F_CAP_TOTAL = 9
F_CAP_MODULE = 10
F_WEIGHT = 18
F_FLAGS = 34
F_CHECK = 35
F_WINDOWS_END = 36
F_STORE_WINDOW = 37
F_STORE_BASE = 38
F_LEVEL_BASE = 39
F_LEVEL_ROWS = 40
F_FIRST_WINDOW = 41
F_SHORT_INDEX = 42
F_SHORT_SAMPLES = 43
F_OPEN_END = 44
F_STORE_COUNT = 45
F_SAMPLE_BASE = 46
F_ORDER_STREAMS = 47
F_CHECKSUM = 64

ORDER_ROUND_ROBIN = 0
ORDER_PERMUTED = 1
ORDER_BURST = 2
ORDER_WINDOW_BURST = 3

CHECK_DATA = 1
CHECK_CAPS = 2

COS = [32767, 30273, 23170, 12539, 0, -12539, -23170, -30273,
       -32767, -30273, -23170, -12539, 0, 12539, 23170, 30273]

PERMUTATIONS = [
    [3, 6, 0, 5, 2, 7, 1, 4],
    [5, 0, 7, 2, 4, 1, 6, 3],
    [7, 4, 1, 6, 0, 3, 5, 2],
    [0, 2, 4, 6, 1, 3, 5, 7],
    [6, 1, 3, 0, 7, 5, 2, 4],
    [2, 7, 5, 1, 3, 0, 4, 6],
    [4, 3, 6, 7, 5, 2, 0, 1],
    [1, 5, 2, 4, 6, 0, 7, 3],
]


# STIMULUS
# Amplitude code: [15] 0 = rotating phasor of magnitude m, 1 = QPSK with I, Q = +m or -m-1;
# [14:0] m. The bench computes the same samples from the code.

def phasor(m):
    return m & 0x7FFF


def qpsk(m):
    return 0x8000 | (m & 0x7FFF)


def sample(code, a, d):
    m = code & 0x7FFF
    if code >> 15:
        h = (((d * 0x9E37 + a * 0x7F4B) & 0xFFFFFFFF) >> 7) & 3
        i = -m - 1 if h & 1 else m
        q = -m - 1 if h & 2 else m
    else:
        phase = (d * (2 * (a % 4) + 1) + a) & 15
        i = (m * COS[phase]) >> 15
        q = (m * COS[(phase + 12) & 15]) >> 15
    return i, q


def beat_order(order, samples):
    beats = []
    for b in range(8 * samples):
        if order == ORDER_ROUND_ROBIN:
            beats.append((b % 8, b // 8))
        elif order == ORDER_PERMUTED:
            beats.append((PERMUTATIONS[(b // 8) % 8][b % 8], b // 8))
        elif order == ORDER_WINDOW_BURST:
            group, e = divmod(b, 8 * WIN)
            beats.append((e // WIN, WIN * group + e % WIN))
        else:
            group, e = divmod(b, 16 * WIN)
            beats.append((e // (2 * WIN), 2 * WIN * group + e % (2 * WIN)))
    return beats


def ramp(previous, current, position):
    return (WIN * previous + (position + 1) * (current - previous)) // WIN


def scale(x, gain):
    return max(-32768, min(32767, (x * gain + 4096) >> 13))


# CONFIGURATION

def config(caps=None, total=(1 << 24) - 1, weights=None, mapping=None, enable=1, bypass=0):
    return {
        "enable": enable,
        "bypass": bypass,
        "map": list(mapping) if mapping else list(range(8)),
        "cap_module": list(caps) if caps else [(1 << 21) - 1] * 8,
        "cap_total": total,
        "weights": list(weights) if weights else [0x80] * 64,
    }


def register_words(cfg):
    ctrl = (cfg["enable"] & 1) | ((cfg["bypass"] & 1) << 1)
    mapping = 0
    for j, bank in enumerate(cfg["map"]):
        mapping |= bank << (3 * j)
    weights = []
    for n in range(16):
        word = 0
        for byte in range(4):
            word |= cfg["weights"][4 * n + byte] << (8 * byte)
        weights.append(word)
    return ctrl, mapping, weights


class Slot:
    def __init__(self, windows, amplitude, cfg, order=ORDER_ROUND_ROBIN, extra=0,
                 check=True, store_window=None, store_count=1, short=None, open_end=False, values=None,
                 order_streams=(0, 1, 2, 3)):
        self.samples = windows * WIN + extra
        self.amplitude = amplitude          # function (chip antenna, window in slot) -> code
        self.config = cfg
        self.order = order
        self.check = check
        self.store_window = store_window    # first window in slot read back from the store, or None
        self.store_count = store_count
        self.short_index, self.short_samples = short if short else (8, self.samples)
        self.open_end = open_end            # no tlast, so the slot is never drained
        self.values = values                # explicit samples [c][a] as (I, Q), instead of amplitude codes
        self.order_streams = order_streams  # streams that take the slot's order, the others round robin

    def count(self, k):
        return self.short_samples if k == self.short_index else self.samples

    def beats(self):
        return 7 * self.samples + self.short_samples

    def sample(self, a, start, c):
        if self.values is not None:
            return self.values[c][a]
        return sample(self.amplitude(a, c // WIN), a, start + c)

    def order_list(self, stream=0):
        kind = self.order if stream in self.order_streams else ORDER_ROUND_ROBIN
        order = beat_order(kind, self.short_samples if self.short_index < 8 else self.samples)
        for c in range(self.short_samples, self.samples if self.short_index < 8 else 0):
            order.extend((k, c) for k in range(8) if k != self.short_index)
        return order


def base_amplitude(a, w):
    return phasor(6000 + 211 * ((a * 7 + w * 3) % 13))


def with_peaks(peaks, base=base_amplitude):
    def amplitude(a, w):
        return peaks.get((a, w), base(a, w))
    return amplitude


# SCENARIOS

def traffic_peaks(windows, seed, density):
    peaks = {}
    state = seed
    for w in range(windows):
        for a in range(64):
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            if (state >> 16) % 100 < density:
                peaks[(a, w)] = qpsk(16000 + (state >> 8) % 9000)
    return peaks


def limiting_config(**extra):
    return config(caps=[60000] * 8, total=400000, **extra)


def scenario_workload():
    cfg = limiting_config()
    return [[Slot(40, with_peaks(traffic_peaks(40, 7, 12)), cfg)]]


def scenario_slots():
    cfg = config(caps=[40000] * 8, total=300000)
    first = {(a, 3): qpsk(20000) for a in range(8)}
    first.update({(a, 3): qpsk(24000) for a in range(40, 44)})
    second = {(a, 2): qpsk(22000) for a in range(16, 24)}
    second.update({(a, 2): qpsk(26000) for a in (1, 33, 62)})
    third = {(a, 1): qpsk(21000) for a in range(56, 64)}
    return [[Slot(6, with_peaks(first), cfg),
             Slot(5, with_peaks(second), cfg, extra=8),
             Slot(3, with_peaks(third), cfg)]]


def scenario_reset_peak():
    cfg = config(caps=[45000] * 8, total=320000)
    peaks = {(a, 2): qpsk(21000 + 97 * a) for a in range(0, 64, 3)}
    return [[Slot(21, with_peaks(peaks), cfg)]]


def scenario_map_swap():
    before = config(caps=[50000] * 8, total=350000)
    swapped = [5, 1, 2, 3, 4, 0, 6, 7]
    caps = [30000, 60000, 60000, 45000, 60000, 200000, 60000, 60000]
    weights = [0x80] * 64
    for k in range(8):
        weights[8 * 5 + k] = 0x40 + 16 * k
    after = config(caps=caps, total=380000, mapping=swapped, weights=weights)
    first = traffic_peaks(20, 11, 8)
    second = {(a, w): qpsk(23000) for a in range(8) for w in (2, 3, 7)}
    second.update({(a, 5): qpsk(20000) for a in range(40, 48)})
    third = {(a, 1): qpsk(22000) for a in range(8)}
    exchanged = config(caps=caps, total=380000, mapping=[4, 1, 2, 3, 0, 5, 6, 7], weights=weights)
    fourth = {(a, 2): qpsk(21000) for a in range(32, 40)}
    fourth.update({(a, 3): qpsk(19000) for a in range(0, 8)})
    return [[Slot(20, with_peaks(first), before),
             Slot(12, with_peaks(second), after),
             Slot(3, with_peaks(third), after),
             Slot(5, with_peaks(fourth), exchanged, store_window=2)]]


def scenario_order():
    cfg = limiting_config()
    # antenna 7 of every stream stops inside window 12, so no pass from window 12 on runs
    late = Slot(19, with_peaks(traffic_peaks(19, 47, 10)), config(), short=(7, 12 * WIN + 5), open_end=True)
    return [[late],
            [Slot(20, with_peaks(traffic_peaks(20, 23, 10)), cfg, order=ORDER_PERMUTED),
             Slot(10, with_peaks(traffic_peaks(10, 27, 10)), cfg, order=ORDER_WINDOW_BURST),
             Slot(4, with_peaks(traffic_peaks(4, 29, 10)), cfg, order=ORDER_BURST, check=False)]
            + [Slot(2, with_peaks(traffic_peaks(2, 61 + s, 10)), cfg, order=ORDER_BURST, check=False,
                    order_streams=(s,)) for s in range(4)]]


def scenario_stall():
    cfg = limiting_config()
    return [[Slot(26, with_peaks(traffic_peaks(26, 31, 10)), cfg)]]


def scenario_core_reset():
    # every window is limited: caps about 3 dB under the offered power
    def steady(a, w):
        return phasor(12000 + 151 * ((a * 5 + w) % 7))
    power = 12000 * 12000 // 16384
    cfg = config(caps=[8 * power // 2] * 8, total=64 * power // 2)
    window_zero = {(a, 0): qpsk(15000) for a in range(64)}
    return [
        [Slot(66, steady, cfg)],
        [Slot(10, with_peaks(window_zero, steady), cfg, store_window=0),
         Slot(12, steady, cfg)],
        [Slot(6, with_peaks(window_zero, steady), cfg)],
    ]


def scenario_reload():
    # The committed set limits every window by about 3 dB. The radio cap that the bench writes around
    # the reload is a quarter of the committed one, so a core that loads it changes every gain.
    def steady(a, w):
        return phasor(12000 + 151 * ((a * 5 + w) % 7))
    power = 12000 * 12000 // 16384
    committed = config(caps=[8 * power // 2] * 8, total=64 * power // 2)
    lowered = dict(committed, cap_total=64 * power // 8)
    return [[Slot(2, steady, committed), Slot(2, steady, lowered)]]


def scenario_skew():
    cfg = limiting_config()
    peaks = traffic_peaks(20, 37, 6)
    peaks.update({(a, 19): qpsk(25000) for a in range(0, 64, 5)})
    peaks.update({(a, 18): qpsk(23000) for a in range(2, 64, 7)})
    # every antenna peaks once in windows 1 to 5, so each applied gain steps down and back up
    stepped = {(a, 1 + a % 5): qpsk(25000) for a in range(64)}
    return [[Slot(20, with_peaks(peaks), cfg),
             Slot(4, with_peaks(traffic_peaks(4, 39, 10)), cfg, short=(6, 4 * WIN - 1))]
            + [Slot(6, with_peaks(stepped), cfg, extra=1) for _ in range(3)]]


def boundary_values(windows, seed):
    """Full-range samples whose window sums sit exactly on a record rounding boundary.

    Every window's energy S is half a record unit (mod one unit), where any loss lowers the record
    by one, or one less, where any gain raises it. The last sample of each window is solved for the
    residue.
    """
    modulus = 1 << RECORD_SHIFT
    roots = {}
    for q in range(32768):
        roots.setdefault(q * q % modulus, q)
    state = seed
    values = [[None] * 64 for _ in range(windows * WIN)]
    for w in range(windows):
        for a in range(64):
            target = (1 << (RECORD_SHIFT - 1)) - ((a + w) & 1)
            solved = None
            while solved is None:
                window = []
                for j in range(WIN - 1):
                    state = (state * 1103515245 + 12345) & 0x7FFFFFFF
                    i = (state >> 3) % 65536 - 32768
                    state = (state * 1103515245 + 12345) & 0x7FFFFFFF
                    q = (state >> 3) % 65536 - 32768
                    if j == (a + w) % (WIN - 1) and a % 3 == 0:
                        i, q = -32768, q if a % 2 else -32768
                    window.append((i, q))
                energy = sum(i * i + q * q for i, q in window)

                # a sum of two squares is never 3 mod 4, so a window that needs one is drawn again
                for _ in range(64):
                    state = (state * 1103515245 + 12345) & 0x7FFFFFFF
                    i = (state >> 3) % 65536 - 32768
                    q = roots.get((target - energy - i * i) % modulus)
                    if q is not None:
                        solved = (i, -q if state & 1 else q)
                        break
            window.append(solved)
            if sum(i * i + q * q for i, q in window) % modulus != target:
                raise AssertionError("boundary window not on its residue")
            for j, value in enumerate(window):
                values[w * WIN + j][a] = value
    return values


def scenario_caps():
    def mixed(a, w):
        module = a // 8
        if module == 0:
            return qpsk(18000)
        if module == 1:
            return qpsk(16000 + 500 * (a % 8))
        if module == 2:
            return 0
        if module in (3, 4):
            return qpsk(32767)
        return base_amplitude(a, w)

    weights = [0x80] * 64
    for k in range(0, 8, 2):
        weights[8 + k] = 0
    weights[16:24] = [0] * 8
    mixed_cfg = config(caps=[70000, 90000, 1000, (1 << 21) - 1, 300000, 60000, 60000, 60000],
                       total=(1 << 24) - 1, weights=weights)

    def loud(a, w):
        return qpsk(14000 + 300 * (a % 11))
    radio_cfg = config(total=900000)
    open_cfg = config()
    disabled_cfg = config(caps=[1000] * 8, total=5000, enable=0)
    bypass_cfg = config(caps=[1000] * 8, total=5000, bypass=1)

    def equal(a, w):
        return qpsk(28622) if a < 8 else phasor(4000)
    caps = [790000] + [(1 << 21) - 1] * 7
    weights_64 = config(caps=caps, weights=[64] * 64)
    weights_255 = config(caps=caps, weights=[255] * 64)
    boundary = boundary_values(2, 53)
    return [[
        Slot(2, mixed, mixed_cfg, store_window=1),
        Slot(2, loud, radio_cfg),
        Slot(2, loud, open_cfg),
        Slot(2, loud, disabled_cfg),
        Slot(2, loud, bypass_cfg, extra=5),
        Slot(2, equal, weights_64, store_window=0),
        Slot(2, equal, weights_255, store_window=0),
        Slot(2, equal, open_cfg, store_window=0, store_count=2, values=boundary),
        Slot(10, base_amplitude, config(total=110000)),
    ]]


def scenario_resets():
    cfg = limiting_config()
    peaks = traffic_peaks(12, 41, 10)
    return [
        [Slot(2, with_peaks(peaks), cfg),
         Slot(8, with_peaks(peaks), cfg)],
        [Slot(12, with_peaks(peaks), cfg)],
        [Slot(3, with_peaks(traffic_peaks(3, 43, 20)), cfg)],
    ]


def scenario_full_scale():
    # Both rails at -32768 for a whole window put the window sum exactly on its top bit.
    full = (-32768, -32768)

    def values(windows, loud):
        return [[full if loud(a, c // WIN) else sample(base_amplitude(a, c // WIN), a, c) for a in range(64)]
                for c in range(windows * WIN)]

    everyone = values(6, lambda a, w: w == 2 or (w == 3 and a < 32))
    single = values(4, lambda a, w: w == 1 and a % 9 == 0)
    return [[Slot(6, base_amplitude, config(caps=[400000] * 8, total=2000000), store_window=2, store_count=2,
                  values=everyone),
             Slot(4, base_amplitude, config(caps=[200000] * 8), store_window=1, values=single)]]


SCENARIOS = {
    "workload": scenario_workload,
    "slots": scenario_slots,
    "reset_peak": scenario_reset_peak,
    "map_swap": scenario_map_swap,
    "order": scenario_order,
    "stall": scenario_stall,
    "core_reset": scenario_core_reset,
    "skew": scenario_skew,
    "caps": scenario_caps,
    "resets": scenario_resets,
    "reload": scenario_reload,
}

EIGHT_LANE_SCENARIOS = dict(SCENARIOS, full_scale=scenario_full_scale)


def configure(lanes):
    global LANES, WIN, RECORD_SHIFT
    size = opl_model.sizes(lanes)
    LANES, WIN, RECORD_SHIFT = lanes, size["win"], size["record_shift"]


# MODEL RUN

def segment_streams(slots):
    streams = [[] for _ in range(4)]
    starts = []
    start = 0
    for p, slot in enumerate(slots):
        if slot.open_end and p != len(slots) - 1:
            raise ValueError("an open-ended slot must be the last of its segment")
        if slot.short_index < 8 and slot.order != ORDER_ROUND_ROBIN:
            raise ValueError("a short antenna needs round-robin order")
        starts.append(start)
        for s in range(4):
            order = slot.order_list(s)
            for position, (k, c) in enumerate(order):
                lane0 = slot.sample(16 * s + k, start, c)
                lane1 = slot.sample(16 * s + 8 + k, start, c)
                streams[s].append({"k": k, "lane0": lane0, "lane1": lane1,
                                   "last": position == len(order) - 1 and not slot.open_end})
        boundary = -(-(start + slot.samples) // WIN) * WIN
        start = boundary + DELAY
    return streams, starts, start


def run_model(slots):
    streams, starts, end = segment_streams(slots)
    configs = [(starts[p] // WIN, slot.config) for p, slot in enumerate(slots)]
    result = opl_model.run({"lanes": LANES, "configs": configs, "streams": streams})
    return result, starts, end


def bench_egress(slot, start, a, gains, bypass):
    """The bench's own expectation for one antenna and slot: 256 zeros, then the real samples."""
    values = [(0, 0)] * DELAY
    real = slot.count(a % 8) - DELAY if slot.open_end else slot.count(a % 8)
    for c in range(max(0, real)):
        d = start + c
        v, j = divmod(d, WIN)
        i, q = slot.sample(a, start, c)
        if bypass:
            gain = UNITY
        else:
            current = gains[v][a]
            previous = gains[v - 1][a] if v > 0 else current
            gain = ramp(previous, current, j)
        values.append((scale(i, gain), scale(q, gain)))
    return values[:DELAY + real]


def checksum(values):
    total = 0
    for i, q in values:
        total = (total * 31 + (((q & 0xFFFF) << 16) | (i & 0xFFFF))) & 0xFFFFFFFF
    return total


# CASE FILE

class CaseFile:
    def __init__(self):
        self.words = {}
        self.next = DATA_BASE

    def put(self, address, value):
        if not 0 <= value <= 0xFFFFFFFF:
            raise ValueError(f"word {value} at {address:#x} outside 32 bits")
        self.words[address] = value

    def allocate(self, count):
        base = self.next
        self.next += count
        if self.next > CASE_WORDS:
            raise ValueError("case file over its size")
        return base

    def text(self, name):
        command = GENERATOR if LANES == 16 else f"{GENERATOR} --lanes {LANES}"
        lines = [f"// Generated by {command} from model/opl_model.py, case {name}. Do not edit."]
        previous = None
        row = []
        for address in sorted(self.words):
            if previous is None or address != previous + 1 or len(row) == 8:
                if row:
                    lines.append(" ".join(row))
                    row = []
                if previous is None or address != previous + 1:
                    lines.append(f"@{address:x}")
            row.append(f"{self.words[address]:08x}")
            previous = address
        if row:
            lines.append(" ".join(row))
        return "\n".join(lines) + "\n"


def pack_pairs(values, mask):
    return [(values[2 * m] & mask) | ((values[2 * m + 1] & mask) << 16) for m in range(32)]


def build_case(name, segments):
    case = CaseFile()
    slot_index = 0
    summary = []
    for segment_index, slots in enumerate(segments):
        result, starts, end = run_model(slots)
        gains = result["applied_gains"]
        gain_rows = max(gains) + 1 if gains else 0
        gain_base = case.allocate(32 * gain_rows)
        for v in range(gain_rows):
            row = [g if g is not None else UNITY for g in gains[v]]
            for m, word in enumerate(pack_pairs(row, 0x3FFF)):
                case.put(gain_base + 32 * v + m, word)

        levels = result["levels"]
        level_rows = len(levels)
        level_base = case.allocate(3 * level_rows)
        for w in range(level_rows):
            modules, total = levels[w]
            case.put(level_base + 3 * w, sum(modules[b] << (8 * b) for b in range(4)))
            case.put(level_base + 3 * w + 1, sum(modules[4 + b] << (8 * b) for b in range(4)))
            case.put(level_base + 3 * w + 2, total)

        # egress position of each slot in the model's per-antenna sequence
        offset = [0] * 64
        for p, slot in enumerate(slots):
            if slot_index >= MAX_SLOTS:
                raise ValueError("too many slots")
            start = starts[p]
            record_base = SLOT_TABLE + SLOT_WORDS * slot_index
            windows_in_slot = -(-slot.samples // WIN)
            stim_base = case.allocate(32 * windows_in_slot)
            for w in range(windows_in_slot):
                codes = [slot.amplitude(a, w) for a in range(64)]
                for m, word in enumerate(pack_pairs(codes, 0xFFFF)):
                    case.put(stim_base + 32 * w + m, word)

            sample_base = NONE
            if slot.values is not None:
                sample_base = case.allocate(64 * slot.samples)
                for c in range(slot.samples):
                    for a in range(64):
                        i, q = slot.values[c][a]
                        case.put(sample_base + 64 * c + a, (i & 0xFFFF) | (q & 0xFFFF) << 16)

            cfg = slot.config
            ctrl, mapping, weight_words = register_words(cfg)
            prefix, _, prefix_end = run_model(slots[:p + 1])
            flags = prefix["flags"]
            check = (CHECK_DATA if slot.check else 0)
            if cfg["enable"] and not cfg["bypass"] and slot.check:
                check |= CHECK_CAPS

            fields = {
                F_SEGMENT: segment_index,
                F_SAMPLES: slot.samples,
                F_START: start,
                F_ORDER: slot.order,
                F_STIM_BASE: stim_base,
                F_GAIN_BASE: gain_base,
                F_GAIN_ROWS: gain_rows,
                F_CTRL: ctrl,
                F_MAP: mapping,
                F_CAP_TOTAL: cfg["cap_total"],
                F_FLAGS: int(flags["order"]) | int(flags["gain_late"]) << 1 | int(flags["gain_overrun"]) << 2,
                F_CHECK: check,
                F_WINDOWS_END: len(prefix["raw_gains"]) if slot.open_end else prefix_end // WIN,
                F_STORE_WINDOW: NONE,
                F_STORE_BASE: NONE,
                F_LEVEL_BASE: level_base,
                F_LEVEL_ROWS: level_rows,
                F_FIRST_WINDOW: start // WIN,
                F_SHORT_INDEX: slot.short_index,
                F_SHORT_SAMPLES: slot.short_samples,
                F_OPEN_END: int(slot.open_end),
                F_STORE_COUNT: 0,
                F_SAMPLE_BASE: sample_base,
                F_ORDER_STREAMS: sum(1 << s for s in slot.order_streams),
            }
            for b in range(8):
                fields[F_CAP_MODULE + b] = cfg["cap_module"][b]
            for n in range(16):
                fields[F_WEIGHT + n] = weight_words[n]

            # bench expectation against the model, per antenna
            egress = result["egress"]
            for a in range(64):
                s, lane, k = a // 16, (a // 8) % 2, a % 8
                length = slot.count(k) if slot.open_end else DELAY + slot.count(k)
                model_values = egress[s][(lane, k)][offset[a]:offset[a] + length]
                own = bench_egress(slot, start, a, gains, cfg["bypass"])
                if model_values != own:
                    first = next(x for x in range(len(own)) if x >= len(model_values) or model_values[x] != own[x])
                    raise AssertionError(f"{name}: bench formula differs from the model, slot {p} antenna {a} "
                                         f"position {first}")
                fields[F_CHECKSUM + a] = checksum(model_values)
                offset[a] += length

            if slot.store_window is not None:
                store_base = case.allocate(64 * slot.store_count)
                fields[F_STORE_WINDOW] = start // WIN + slot.store_window
                fields[F_STORE_BASE] = store_base
                fields[F_STORE_COUNT] = slot.store_count
                for n in range(slot.store_count):
                    window = start // WIN + slot.store_window + n
                    powers = [0] * 64
                    for a in range(64):
                        powers[8 * cfg["map"][a // 8] + a % 8] = result["records"][window][a]
                    raw = result["raw_gains"][window]
                    for b in range(8):
                        for q in range(4):
                            i = 8 * b + 2 * q
                            base = store_base + 64 * n + 8 * b + 2 * q
                            case.put(base, powers[i] | raw[i] << 18)
                            case.put(base + 1, powers[i + 1] | raw[i + 1] << 18)

            for field, value in fields.items():
                case.put(record_base + field, value)
            summary.append((segment_index, p, slot.samples, start, flags))
            slot_index += 1

    case.put(0, MAGIC)
    case.put(1, LANES)
    case.put(2, slot_index)
    case.put(3, len(segments))
    case.put(4, case.next)
    return case, summary


# SCENARIO CHECKS

def check_equal_weights():
    """Equal weights of 64 and 255 give the same gains to within one level step, not 0.806."""
    powers = [100000] * 8 + [0] * 56
    caps = [790000] + [(1 << 21) - 1] * 7
    results = []
    for weight in (64, 255):
        cfg = config(caps=caps, weights=[weight] * 64)
        results.append(opl_model.solve(powers, cfg, LANES)["gains"][:8])
    low, high = results
    for g in low + high:
        if g < int(0.95 * UNITY):
            raise AssertionError(f"equal weights give gain {g / UNITY:.3f}, under 0.95")
    if max(abs(x - y) for x, y in zip(low, high)) > int(0.04 * UNITY):
        raise AssertionError(f"weights 64 and 255 give gains {low[0]} and {high[0]}")


def check_intent(name, segments):
    """Guards against a scenario that no longer exercises what it is named for."""
    def real_windows(slots, starts, p):
        first = starts[p] // WIN
        return range(first, first + -(-slots[p].samples // WIN))

    for slots in segments:
        result, starts, _ = run_model(slots)
        if result["flags"]["hold_stall"]:
            raise AssertionError(f"{name}: streams end more than a window apart")
        levels = result["levels"]
        gains = result["raw_gains"]
        if name == "workload":
            windows = list(real_windows(slots, starts, 0))
            if sum(levels[w][1] < 255 for w in windows) < 5 or sum(min(levels[w][0]) < 255 for w in windows) < 20:
                raise AssertionError("workload: caps bind too seldom")
        if name == "core_reset":
            for p in range(len(slots)):
                if any(g >= UNITY for w in real_windows(slots, starts, p) for g in gains[w]):
                    raise AssertionError("core_reset: a real window is not limited")
        if name == "reload":
            committed, lowered = (list(real_windows(slots, starts, p)) for p in range(2))
            for w, v in zip(committed, lowered):
                if any(g >= UNITY for g in gains[w]) or any(x >= y for x, y in zip(gains[v], gains[w])):
                    raise AssertionError("reload: the committed set or the lowered radio cap does not bind")
        if name == "full_scale":
            w = starts[0] // WIN + 2
            if result["records"][w] != [1 << 17] * 64 or max(levels[w][0]) == 255 or levels[w][1] == 255:
                raise AssertionError("full_scale: window 2 is not a limited full-scale window")
        if name == "caps":
            w = starts[0] // WIN
            modules, total = levels[w]
            if not (modules[0] < 255 and modules[1] < 255 and modules[4] < 255 and modules[3] == 255):
                raise AssertionError(f"caps: module levels {modules}")
            if any(gains[w][8 + k] != 0 for k in range(0, 8, 2)) or any(g != UNITY for g in gains[w][16:32]):
                raise AssertionError("caps: zero weight, zero power or full-scale gains")
            if levels[starts[1] // WIN][1] == 255 or min(levels[starts[1] // WIN][0]) < 255:
                raise AssertionError("caps: the radio cap does not bind alone")
            if any(g != UNITY for p in (2, 3) for g in gains[starts[p] // WIN]):
                raise AssertionError("caps: open or disabled limiter gives a gain under 1.0")
            if levels[starts[3] // WIN][1] == 255 or max(gains[starts[4] // WIN]) == UNITY:
                raise AssertionError("caps: disabled or bypassed limiter has no binding cap")
            for w in real_windows(slots, starts, 8):
                modules, total = levels[w]
                if total >= 127 or total % 2 or min(modules) < 255:
                    raise AssertionError(f"caps: radio level {total} of window {w} is not even and under 127")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(8, 16),
                        help="one size only; without it both sizes are written or checked")
    parser.add_argument("--out", help="case folder, with --lanes")
    parser.add_argument("--check", action="store_true", help="compare with the case files instead of writing them")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    if args.out and not args.lanes:
        parser.error("--out needs --lanes")
    missing = [name for name in args.names if name not in SCENARIOS and name not in EIGHT_LANE_SCENARIOS]
    if missing:
        parser.error(f"no scenario {' '.join(missing)}")
    stale = []
    for lanes in (args.lanes,) if args.lanes else (16, 8):
        configure(lanes)
        scenarios = SCENARIOS if lanes == 16 else EIGHT_LANE_SCENARIOS
        folder = ROOT / "tests" / "cases" if lanes == 16 else ROOT / "tests" / "cases" / "lanes8"
        out = Path(args.out) if args.out else folder
        names = args.names or list(scenarios)
        unknown = [name for name in names if name not in scenarios]
        if unknown:
            if args.lanes:
                parser.error(f"no {lanes}-lane scenario {' '.join(unknown)}")
            names = [name for name in names if name in scenarios]
        check_equal_weights()
        if not args.check:
            out.mkdir(parents=True, exist_ok=True)
        for name in names:
            label = name if lanes == 16 else f"lanes{lanes}/{name}"
            segments = scenarios[name]()
            check_intent(name, segments)
            case, summary = build_case(name, segments)
            path = out / f"{name}.hex"
            if args.check:
                if not path.exists() or path.read_text() != case.text(name):
                    stale.append(label)
                continue
            path.write_text(case.text(name))
            for segment, p, samples, start, flags in summary:
                raised = ",".join(flag for flag, value in flags.items() if value) or "none"
                print(f"{label}: segment {segment} slot {p} samples {samples} start {start} flags {raised}")
    if args.check:
        if stale:
            print(f"case files differ from the generator: {' '.join(stale)}")
            sys.exit(1)
        print("case files match the generator")


if __name__ == "__main__":
    main()
