"""Word-level reference model of the burst-mode receive front end.

The model follows the plan's sections Detection, Gain and Replay and output
and the interface specification's registers, slot descriptors and cache
rules. Time is the slot timer, taken without wrap.
"""

from dataclasses import dataclass, field

import numpy as np

NUM_WINDOWS = 4
WINDOWS = (16, 32, 64, 128)[:NUM_WINDOWS]
LMAX = WINDOWS[-1]
WAKE_GAP = 24
TAKE_TO_WAKE = 6
LOOP_OFFSET = 4
D_MIN = 88 + LMAX // 8
D_MAX = 250
LAT = 7
CLEAR_CYCLES = 256
FIFO_DEPTH = 4

ID_VALUE = 0x424D5258

ADDR_ID = 0x000
ADDR_REPLAY_DELAY = 0x004
ADDR_WAKE_LEAD = 0x008
ADDR_DET_CFG = 0x00C
ADDR_FLOOR = 0x010
ADDR_GAIN_TARGET = 0x014
ADDR_LOOP_CFG = 0x018
ADDR_STATUS = 0x020
ADDR_TIMER = 0x024
ADDR_COUNTERS = 0x028
ADDR_CACHE_ADDR = 0x030
ADDR_CACHE_WDATA_LO = 0x034
ADDR_CACHE_WDATA_HI = 0x038
ADDR_CACHE_CMD = 0x03C
ADDR_CACHE_RDATA_LO = 0x040
ADDR_CACHE_RDATA_HI = 0x044

# writable bits of each register, and the read-only registers
WRITE_MASK = {
    ADDR_REPLAY_DELAY: 0x000000FF,
    ADDR_WAKE_LEAD: 0x000000FF,
    ADDR_DET_CFG: 0x0000FF7F,
    ADDR_FLOOR: 0x00FFFFFF,
    ADDR_GAIN_TARGET: 0x000FFFFF,
    ADDR_LOOP_CFG: 0x0000FF77,
    ADDR_CACHE_ADDR: 0x000000FF,
    ADDR_CACHE_WDATA_LO: 0xFFFFFFFF,
    ADDR_CACHE_WDATA_HI: 0xFFFFFFFF,
    ADDR_CACHE_CMD: 0x00000003,
}
READ_ONLY = {ADDR_ID, ADDR_STATUS, ADDR_TIMER, ADDR_COUNTERS,
             ADDR_CACHE_RDATA_LO, ADDR_CACHE_RDATA_HI}

RESET_VALUES = {
    ADDR_REPLAY_DELAY: 128,
    ADDR_WAKE_LEAD: 48,
    ADDR_DET_CFG: 2 | (2 << 4) | (4 << 8),
    ADDR_FLOOR: 0x000400,
    ADDR_GAIN_TARGET: 0x20000,
    ADDR_LOOP_CFG: 2 | (2 << 4) | (0x68 << 8),
    ADDR_CACHE_ADDR: 0,
    ADDR_CACHE_WDATA_LO: 0,
    ADDR_CACHE_WDATA_HI: 0,
}

OP_WRITE = 1
OP_PUSH = 2
OP_READ = 3
OP_WRITE_ERROR = 4
OP_END = 15


# gain codes

def code_fields(code):
    return (code >> 4) & 15, code & 15


def step_up(code):
    exponent, mantissa = code_fields(code)
    if mantissa < 15:
        return (exponent << 4) | (mantissa + 1)
    if exponent < 15:
        return ((exponent + 1) << 4) | 8
    return code


def step_down(code):
    exponent, mantissa = code_fields(code)
    if mantissa > 8:
        return (exponent << 4) | (mantissa - 1)
    if exponent > 0:
        return ((exponent - 1) << 4) | 15
    if mantissa > 0:
        return mantissa - 1
    return code


def loop_step(code, interval_power, target, deadband):
    exponent, mantissa = code_fields(code)
    corrected = interval_power * mantissa * mantissa << (2 * exponent)
    target8 = target * 8
    band = target8 >> deadband
    if corrected > (target8 + band) << 18:
        return step_down(code)
    if corrected < (target8 - band) << 18:
        return step_up(code)
    return code


def apply_gain(samples, code):
    exponent, mantissa = code_fields(code)
    scaled = (np.asarray(samples, dtype=np.int64) * mantissa << exponent) + (1 << 8)
    return np.clip(scaled >> 9, -128, 127)


# word packing: data[64*c + 8*k +: 8] holds component c, phase k

def pack_word(samples):
    raw = (np.asarray(samples, dtype=np.int64).reshape(32) & 0xFF).astype(np.uint8)
    return int.from_bytes(raw.tobytes(), "little")


def unpack_word(value):
    raw = np.frombuffer(value.to_bytes(32, "little"), dtype=np.uint8)
    return raw.astype(np.int8).astype(np.int64).reshape(4, 8)


def sample_power(words, valid):
    """Per-sample power p[8n+k] and per-word power P[n]."""
    live = np.where(np.asarray(valid, dtype=bool)[:, None, None], words, 0)
    per_sample = (live.astype(np.int64) ** 2).sum(axis=1)
    return per_sample.reshape(-1), per_sample.sum(axis=1)


# scenario and results

@dataclass
class Op:
    kind: int
    cycle: int
    addr: int = 0
    data: int = 0
    note: str = ""


@dataclass
class Scenario:
    words: np.ndarray            # (cycles, 4, 8) signed samples
    valid: np.ndarray            # (cycles,) conv_valid
    ops: list


@dataclass
class Timing:
    """Cycles from an op's start to its effect in the core and to its end."""
    apb_effect: int
    apb_done: int
    push_effect: int
    push_done: int


FAST = Timing(apb_effect=10, apb_done=45, push_effect=4, push_done=2)
SLOW = Timing(apb_effect=110, apb_done=135, push_effect=40, push_done=16)


@dataclass
class SlotConfig:
    floor: int
    floor_margin: int
    thr_shift: int
    quiet: int
    settle: int
    deadband: int
    default_gain: int


@dataclass
class SlotResult:
    src: int
    start: int
    end: int
    wake: int
    config: SlotConfig
    seed_code: int
    seed_power: int
    seed_valid: bool
    detect_sample: int = None
    crossing: int = None
    quarter: int = None
    onset: int = None
    onset_word: int = None
    onset_phase: int = None
    decision_word: int = None
    end_word: int = None
    codes: list = field(default_factory=list)
    evaluated: list = field(default_factory=list)
    last_power: int = None
    floor_new: int = None
    entry: int = 0
    windows_at_detect: tuple = ()
    delay: int = None

    @property
    def burst(self):
        return self.detect_sample is not None

    def code(self, index):
        return self.codes[min(index, len(self.codes) - 1)]

    def interval_of(self, word):
        if word < self.decision_word + LOOP_OFFSET:
            return -1
        return (word - self.decision_word - LOOP_OFFSET) >> 3

    def apply_code(self, word):
        return self.code(max(self.config.settle, self.interval_of(word)))


@dataclass
class Record:
    cycle: int
    src: int
    phase: int
    start: int
    end: int
    data: np.ndarray

    def as_int(self):
        head = ((self.cycle & 0xFFFF) << 16) | (self.src << 8) | \
            (self.phase << 3) | (self.start << 2) | (self.end << 1) | 1
        return (head << 256) | pack_word(self.data)


@dataclass
class Result:
    records: list
    slots: list
    reads: list                  # (op index, expected value or None)
    counters: dict
    cache: list
    schedule: list               # (start, effect, done) per op
    late_wakes: list
    drops: list


# slot processing

def window_energies(power, first, last):
    """E_L over samples first..last-1 with power taken as 0 outside them."""
    segment = np.zeros(last - first + 16, dtype=np.int64)
    segment[:last - first] = power[first:last]
    prefix = np.concatenate(([0], np.cumsum(segment)))
    index = np.arange(len(segment))
    energies = {}
    for length in WINDOWS:
        energies[length] = prefix[index + 1] - prefix[np.maximum(index + 1 - length, 0)]
    return energies


def above_threshold(energy, index, floor, margin, thr_shift, power_ref):
    """Both tests of the plan for window index i (L = 16 * 2^i)."""
    above_floor = energy > (floor << index) + (floor << margin)
    above_ref = energy > (16 * power_ref) >> thr_shift
    return above_floor & above_ref


def detect_flags(energies, floor, margin, thr_shift, power_ref, count):
    flags = np.zeros(count, dtype=bool)
    for index, length in enumerate(WINDOWS):
        energy = energies[length][:count]
        flags |= above_threshold(energy, index, floor, margin, thr_shift, power_ref)
    return flags


def place_onset(excess, base, detect_sample, wake, end, floor):
    """Constant-fraction placement; excess[s - base] is E_16[s] - F."""

    def half(s):
        return 2 * int(excess[s - base]) >= int(excess[s + 16 - base])

    low = max(detect_sample - LMAX, 8 * wake + 1)
    high = min(detect_sample + 16, 8 * end - 17)
    crossing = None
    for s in range(high, low - 1, -1):
        if half(s) and not half(s - 1):
            crossing = s
            break
    if crossing is None:
        return detect_sample, 0, max(4 * (detect_sample - 7), 32 * wake)

    now = int(excess[crossing - base])
    later = int(excess[crossing + 16 - base])
    # E_16 is 0 before the wake, so the sample before it has an excess of -F
    before = int(excess[crossing - 1 - base]) if crossing > base else -floor
    quarter = sum(1 for i in (1, 2, 3)
                  if 4 * (2 * now - later) >= i * (2 * now - 2 * before))
    onset = max(4 * (crossing - 7) - quarter, 32 * wake)
    return crossing, quarter, onset


def process_slot(power, word_power, slot, target_at):
    cfg = slot.config
    wake, start, end = slot.wake, slot.start, slot.end
    if end <= wake:
        return slot

    base = 8 * wake
    count = 8 * (end - wake)
    energies = window_energies(power, base, 8 * end)
    flags = detect_flags(energies, cfg.floor, cfg.floor_margin, cfg.thr_shift,
                         slot.seed_power, count)
    active = flags.reshape(-1, 8).any(axis=1)
    shortest = above_threshold(energies[16][:count], 0, cfg.floor, cfg.floor_margin,
                               cfg.thr_shift, slot.seed_power)
    present = shortest.reshape(-1, 8)[:, 7]

    # floor measurement at the slot start
    lead = start - wake
    if lead >= LMAX // 8 and not flags[:8 * lead].any():
        shift = (LMAX // 16).bit_length() - 1
        slot.floor_new = int(energies[LMAX][8 * start - 1 - base]) >> shift

    hits = np.flatnonzero(flags)
    if len(hits) == 0:
        return slot

    detect = base + int(hits[0])
    slot.detect_sample = detect
    slot.windows_at_detect = tuple(
        length for index, length in enumerate(WINDOWS)
        if above_threshold(int(energies[length][detect - base]), index, cfg.floor,
                           cfg.floor_margin, cfg.thr_shift, slot.seed_power))

    excess = energies[16] - cfg.floor
    crossing, quarter, onset = place_onset(excess, base, detect, wake, end, cfg.floor)
    slot.crossing, slot.quarter, slot.onset = crossing, quarter, onset
    slot.onset_word = onset >> 5
    slot.onset_phase = onset & 31
    slot.decision_word = (detect >> 3) + 4

    # burst end
    end_word = end - 1
    if cfg.quiet > 0:
        run = 0
        for word in range((detect >> 3) + 1, end):
            run = run + 1 if not active[word - wake] else 0
            if run == cfg.quiet:
                end_word = word
                break
    slot.end_word = max(end_word, slot.onset_word)

    # gain loop
    codes = [slot.seed_code]
    index = 0
    while True:
        first = slot.decision_word + LOOP_OFFSET + 8 * index
        last = first + 7
        if last > slot.end_word:
            break
        if present[first - wake:last + 1 - wake].all():
            total = int(word_power[first:last + 1].sum())
            codes.append(loop_step(codes[-1], total, target_at(last + 8), cfg.deadband))
            slot.evaluated.append(index)
            slot.last_power = total
        else:
            codes.append(codes[-1])
        index += 1
    slot.codes = codes

    # write-back entry
    if slot.end_word < slot.decision_word + LOOP_OFFSET:
        gain = slot.seed_code
    else:
        gain = slot.code(slot.interval_of(slot.end_word) + 1)
    if slot.last_power is None:
        stored = slot.seed_power
    else:
        stored = min(slot.last_power >> 6, 65535)
    slot.entry = gain | (stored << 8) | (slot.onset_phase << 24) | (1 << 32)
    return slot


# whole scenario

def schedule_ops(ops, timing):
    schedule = []
    ready = 0
    for op in ops:
        begin = max(op.cycle, ready)
        if op.kind == OP_PUSH:
            effect, done = begin + timing.push_effect, begin + timing.push_done
        elif op.kind == OP_END:
            effect = done = begin
        else:
            effect, done = begin + timing.apb_effect, begin + timing.apb_done
        schedule.append((begin, effect, done))
        ready = done
    return schedule


class ModelError(Exception):
    pass


def field_value(register, shift, width):
    return (register >> shift) & ((1 << width) - 1)


def run(scenario, timing=FAST, lead_at_intake=False):
    ops = scenario.ops
    schedule = schedule_ops(ops, timing)
    end_cycle = max(effect for _, effect, _ in schedule) + 1
    cycles = max(end_cycle, len(scenario.words)) + 64
    words = np.zeros((cycles, 4, 8), dtype=np.int64)
    valid = np.zeros(cycles, dtype=bool)
    words[:len(scenario.words)] = scenario.words
    valid[:len(scenario.valid)] = scenario.valid
    words = np.where(valid[:, None, None], words, 0)
    power, word_power = sample_power(words, valid)

    # op effects by cycle
    effects = {}
    for index, (op, (_, effect, _)) in enumerate(zip(ops, schedule)):
        effects.setdefault(effect, []).append(index)

    target_changes = [(0, RESET_VALUES[ADDR_GAIN_TARGET])]
    for op, (_, effect, _) in zip(ops, schedule):
        if op.kind == OP_WRITE and (op.addr & 0xFFC) == ADDR_GAIN_TARGET:
            target_changes.append((effect, op.data & WRITE_MASK[ADDR_GAIN_TARGET]))

    def target_at(cycle):
        value = target_changes[0][1]
        for when, data in target_changes:
            if when <= cycle:
                value = data
        return value

    regs = dict(RESET_VALUES)
    delay_active = regs[ADDR_REPLAY_DELAY]
    cache = [0] * 256
    rdata = 0
    bursts = late = missed = 0
    fifo = []
    next_slot = None
    current = None
    end_prev = None
    slots, reads, late_wakes, drops = [], [], [], []
    pending = []

    def apb_error(op):
        addr = op.addr & 0xFFC
        if addr not in WRITE_MASK and addr not in READ_ONLY:
            return True
        if op.kind in (OP_WRITE, OP_WRITE_ERROR):
            if addr in READ_ONLY:
                return True
            if addr == ADDR_REPLAY_DELAY and not D_MIN <= (op.data & 0xFF) <= D_MAX:
                return True
        return False

    def read_register(addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_REPLAY_DELAY:
            return regs[addr] | (delay_active << 16)
        if addr in (ADDR_STATUS, ADDR_TIMER):
            return None
        if addr == ADDR_COUNTERS:
            return bursts | (late << 16) | (missed << 24)
        if addr == ADDR_CACHE_CMD:
            return 0
        if addr == ADDR_CACHE_RDATA_LO:
            return rdata & 0xFFFFFFFF
        if addr == ADDR_CACHE_RDATA_HI:
            return rdata >> 32
        return regs[addr]

    for t in range(end_cycle + 1):
        # slot start and slot end of the current slot
        if current is not None and current.floor_new is not None and t == current.start:
            regs[ADDR_FLOOR] = current.floor_new
        if current is not None and t == max(current.end, current.wake + 1):
            if current.burst:
                cache[current.src] = current.entry
            else:
                cache[current.src] = 0
                missed = min(missed + 1, 255)

        # apb and descriptor effects
        for index in effects.get(t, []):
            op = ops[index]
            addr = op.addr & 0xFFC
            if op.kind == OP_PUSH:
                if len(fifo) >= FIFO_DEPTH:
                    raise ModelError(f"descriptor FIFO full at cycle {t}")
                fifo.append((t, op.data))
            elif op.kind == OP_READ:
                if apb_error(op):
                    raise ModelError(f"read of 0x{addr:03x} at cycle {t} ends with PSLVERR")
                reads.append((index, read_register(addr)))
            elif op.kind == OP_WRITE_ERROR:
                if not apb_error(op):
                    raise ModelError(f"write of 0x{addr:03x} at cycle {t} is accepted")
            elif op.kind == OP_WRITE:
                if apb_error(op):
                    raise ModelError(f"write of 0x{addr:03x} at cycle {t} ends with PSLVERR")
                if t < CLEAR_CYCLES and addr == ADDR_CACHE_CMD:
                    raise ModelError("cache command during the cache clear")
                value = op.data & WRITE_MASK[addr]
                if addr == ADDR_CACHE_CMD:
                    if value == 1:
                        rdata = cache[regs[ADDR_CACHE_ADDR]]
                    elif value == 2:
                        cache[regs[ADDR_CACHE_ADDR]] = \
                            regs[ADDR_CACHE_WDATA_LO] | (regs[ADDR_CACHE_WDATA_HI] << 32)
                else:
                    regs[addr] = value

        # replay delay in use
        pending = [slot for slot in pending if t <= slot.end_word + 2 + slot.delay]
        if not pending:
            delay_active = regs[ADDR_REPLAY_DELAY]

        # onset decisions
        if current is not None and current.burst and t == current.decision_word:
            current.delay = delay_active
            pending.append(current)
            bursts = min(bursts + 1, 0xFFFF)

        # descriptor intake
        if next_slot is None and t >= CLEAR_CYCLES and fifo and fifo[0][0] <= t:
            _, descriptor = fifo.pop(0)
            length, start, src = descriptor >> 24, (descriptor >> 8) & 0xFFFF, descriptor & 0xFF
            end = start + 16 * length
            wake = start - regs[ADDR_WAKE_LEAD]
            if end_prev is not None:
                wake = max(wake, end_prev + WAKE_GAP)
            if length == 0 or ((t - start) & 0xFFFF) < 0x8000 or wake >= end:
                late = min(late + 1, 255)
                drops.append((t, descriptor))
            else:
                next_slot = (t, start, end, src, wake)

        # wake
        if next_slot is not None:
            taken, start, end, src, wake = next_slot
            if t >= wake and t >= taken + TAKE_TO_WAKE:
                if t != wake:
                    late_wakes.append((t, wake, start))
                if current is not None and t < current.end + WAKE_GAP:
                    raise ModelError("wake before the wake gap")
                det_cfg, loop_cfg = regs[ADDR_DET_CFG], regs[ADDR_LOOP_CFG]
                config = SlotConfig(
                    floor=regs[ADDR_FLOOR],
                    floor_margin=field_value(det_cfg, 4, 3),
                    thr_shift=field_value(det_cfg, 0, 4),
                    quiet=field_value(det_cfg, 8, 8),
                    settle=field_value(loop_cfg, 0, 3),
                    deadband=field_value(loop_cfg, 4, 3),
                    default_gain=field_value(loop_cfg, 8, 8))
                entry = cache[src]
                seed_valid = bool((entry >> 32) & 1)
                slot = SlotResult(
                    src=src, start=start, end=end, wake=t, config=config,
                    seed_code=entry & 0xFF if seed_valid else config.default_gain,
                    seed_power=(entry >> 8) & 0xFFFF if seed_valid else 0,
                    seed_valid=seed_valid)
                current = process_slot(power, word_power, slot, target_at)
                slots.append(current)
                end_prev = end
                next_slot = None

    # east port
    records = []
    for slot in slots:
        if not slot.burst:
            continue
        if slot.delay is None:
            raise ModelError(f"decision of the burst of slot {slot.start} after the end op")
        for word in range(slot.onset_word, slot.end_word + 1):
            records.append(Record(
                cycle=word + slot.delay + LAT, src=slot.src, phase=slot.onset_phase,
                start=int(word == slot.onset_word), end=int(word == slot.end_word),
                data=apply_gain(words[word], slot.apply_code(word))))
    records.sort(key=lambda record: record.cycle)
    for previous, record in zip(records, records[1:]):
        if record.cycle <= previous.cycle:
            raise ModelError(f"east-port words collide at cycle {record.cycle}")
    if records and records[-1].cycle >= end_cycle:
        raise ModelError("east-port words after the end op")

    return Result(records=records, slots=slots, reads=reads,
                  counters={"bursts": bursts, "late_drops": late, "missed": missed},
                  cache=cache, schedule=schedule, late_wakes=late_wakes, drops=drops)


# case files

def format_conv(words, valid):
    lines = []
    for word, flag in zip(words, valid):
        lines.append(f"{int(flag):01x}{pack_word(word):064x}")
    return lines


def format_ops(ops):
    return [f"{op.kind:01x}{op.cycle & 0xFFFF:04x}{op.addr & 0xFFF:03x}{op.data & 0xFFFFFFFF:08x}"
            for op in ops]


def format_expect(records):
    return [f"{record.as_int():072x}" for record in records]


def parse_hex_lines(lines):
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def compare_expect(expected, actual):
    """Mismatches between two lists of east-port records given as integers."""
    problems = []
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            problems.append(f"record {index}: expected {want:072x}, got {got:072x}")
    if len(expected) != len(actual):
        problems.append(f"{len(expected)} records expected, {len(actual)} seen")
    return problems
