import math
from collections import deque

LANES = 4
BLOCK_SAMPLES = 256
BLOCK_BEATS = BLOCK_SAMPLES // LANES
START_SAMPLES = BLOCK_SAMPLES + 8   # one spare ring word beyond the block, so a write never meets the beat-63 read
RING_SAMPLES = 1024
WRITE_MARGIN = 2 * LANES
FIFO_DEPTH = 4
NOMINAL_HOP = 192
TABLE_WORDS = 256


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# WORDS AND BEATS

def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_beat(words):
    beat = 0
    for lane, word in enumerate(words):
        beat |= (word & 0xFFFFFFFF) << (32 * lane)
    return beat


def unpack_beat(beat, lanes=None):
    lanes = LANES if lanes is None else lanes
    return [(beat >> (32 * lane)) & 0xFFFFFFFF for lane in range(lanes)]


# ROTATOR

def quarter_wave_table():
    words = []
    for index in range(TABLE_WORDS):
        angle = 2.0 * math.pi * index / 1024.0
        cosine = min(32767, math.floor(math.cos(angle) * 32768.0 + 0.5))
        sine = min(32767, math.floor(math.sin(angle) * 32768.0 + 0.5))
        words.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return words


def bin_index(k):
    return signed(k, 8)


def phase_index(ks, mu):
    return ((ks * signed(mu, 32) + (1 << 29)) >> 30) & 1023


def fold(table_word, quadrant):
    cosine = signed(table_word >> 16, 16)
    sine = signed(table_word, 16)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def rotate_bin(word, k, mu, table):
    i, q = unpack_sample(word)
    phi = phase_index(bin_index(k), mu)
    cosine, sine = fold(table[phi & 255], phi >> 8)
    re = saturate(round_half_even(i * cosine + q * sine, 15), 16)
    im = saturate(round_half_even(q * cosine - i * sine, 15), 16)
    return pack_sample(re, im)


def rotate_beat(beat, m, mu, tables):
    words = unpack_beat(beat)
    out = [rotate_bin(words[j], LANES * m + j, mu, tables[j]) for j in range(LANES)]
    return pack_beat(out)


def rotate_block(beats, mu, tables):
    return [rotate_beat(beat, m, mu, tables) for m, beat in enumerate(beats)]


# TIMING ACCUMULATOR

def hop_decision(total):
    if total >= 1 << 31:
        return total - (1 << 32), 191
    if total < -(1 << 31):
        return total + (1 << 32), 193
    return total, NOMINAL_HOP


class Accumulator:
    def __init__(self):
        self.a = 0
        self.c = 0

    def correct(self, tc):
        self.c = saturate(self.c + signed(tc, 24), 24)

    def step(self, drift, tc=None):
        # A tc beat applied at the step's own edge starts the next sum.
        mu = self.a
        total = self.a + signed(drift, 32) + (self.c << 8)
        self.a, hop = hop_decision(total)
        self.c = 0 if tc is None else signed(tc, 24)
        return mu, hop


# BLOCK-LEVEL PLAN

def plan_blocks(segments):
    """Blocks of a segmented case: mu, p and hop of each, without timing.

    segments is a list of dicts with drift, pre_tc, block_tc (one list of tc
    values per block) and input_beats. An input_beats of None is replaced
    by the fewest beats that start every block of the segment."""
    acc = Accumulator()
    w = 0
    blocks = []
    for segment in segments:
        for tc in segment["pre_tc"]:
            acc.correct(tc)
        p_next = w
        first = len(blocks)
        for tc_list in segment["block_tc"]:
            p = p_next
            mu, hop = acc.step(segment["drift"])
            p_next = p + hop
            blocks.append({"mu": mu, "p": p, "hop": hop})
            for tc in tc_list:
                acc.correct(tc)
        if segment["input_beats"] is None:
            segment["input_beats"] = input_beats_for(blocks[-1]["p"] - w)
        end = w + LANES * segment["input_beats"]
        if any(end - block["p"] < START_SAMPLES for block in blocks[first:]):
            raise ValueError("segment input too short for its blocks")
        if end - p_next >= START_SAMPLES:
            raise ValueError("segment input starts an extra block")
        w = end
    return blocks


def input_beats_for(p_last):
    return -(-(p_last + START_SAMPLES) // LANES)


# CYCLE MODEL OF THE CORE

class Core:
    """Control rules of the core at clock edges, out of reset.

    Call edge() once per rising clk edge with the values that the registers
    see before it: port inputs sampled at this edge, stall_q, the core copies
    of CTRL.ENABLE and DRIFT, and a table command in the core. Pipeline
    latency is not modelled: te_smp beats are listed at the edge that issues
    their read, eq words at the edge that accepts their bin."""

    def __init__(self, tables=None, compute_eq=True):
        self.tables = tables if tables is not None else [quarter_wave_table()] * LANES
        self.compute_eq = compute_eq
        self.reset()

    def reset(self):
        self.edge_count = 0
        self.w = 0
        self.p = 0
        self.p_next = 0
        self.remaining = 0
        self.acc = Accumulator()
        self.fifo = deque()
        self.fe_q = None
        self.tc_q = None
        self.beat_m = 0
        self.block_in = 0
        self.ring = [None] * RING_SAMPLES
        self.input_ordinal = 0
        self.slips_inserted = 0
        self.slips_deleted = 0
        self.overflow_beats = 0
        self.framing_errors = 0
        self.blocks = []
        self.smp_beats = []
        self.eq_beats = []
        self.drops = []
        self.fifo_blocked = 0

    # status seen during the cycle after the last edge
    def busy(self):
        return self.remaining > 0

    def write_allowed(self):
        return self.w + WRITE_MARGIN - self.p <= RING_SAMPLES

    def te_bin_ready(self, stall, table_busy=False):
        return (not stall) and len(self.fifo) > 0 and not table_busy

    def edge(self, enable, drift=0, stall=False, fe_valid=False, fe_data=0,
             tc_valid=False, tc_data=0, bin_valid=False, bin_data=0, bin_last=False,
             table_busy=False):
        busy = self.busy()
        fifo_count = len(self.fifo)
        bin_ready = self.te_bin_ready(stall, table_busy)
        enable_run = bool(enable) or busy
        w = self.w
        p = self.p
        p_next = self.p_next
        new_w = w
        new_p = p
        new_p_next = p_next

        # framer write
        if self.fe_q is not None:
            data, ordinal = self.fe_q
            if enable_run and w + WRITE_MARGIN - p <= RING_SAMPLES:
                for lane in range(LANES):
                    word = (data >> (32 * lane)) & 0xFFFFFFFF
                    self.ring[(w + lane) % RING_SAMPLES] = (w + lane, word, ordinal)
                new_w = w + LANES
            elif enable_run:
                self.overflow_beats = (self.overflow_beats + 1) & 0xFFFFFFFF
                self.drops.append(ordinal)
        if fe_valid:
            self.fe_q = (fe_data, self.input_ordinal)
            self.input_ordinal += 1
        else:
            self.fe_q = None

        # reader
        start = False
        issue_beat = None
        if not stall and not busy and enable and w - p_next >= START_SAMPLES:
            if fifo_count < FIFO_DEPTH:
                start = True
            else:
                self.fifo_blocked += 1
        if start:
            tc_now = self.tc_q
            self.tc_q = None
            mu, hop = self.acc.step(drift, tc_now)
            new_p = p_next
            new_p_next = p_next + hop
            if hop == 191:
                self.slips_inserted = (self.slips_inserted + 1) & 0xFFFFFFFF
            if hop == 193:
                self.slips_deleted = (self.slips_deleted + 1) & 0xFFFFFFFF
            self.fifo.append(mu)
            self.blocks.append({"edge": self.edge_count, "p": new_p, "mu": mu, "hop": hop})
            self.remaining = BLOCK_BEATS - 1
            issue_beat = (new_p, 0)
        elif busy and not stall:
            index = BLOCK_BEATS - self.remaining
            self.remaining -= 1
            issue_beat = (p, index)
        elif not enable and not busy:
            new_p = w
            new_p_next = w

        if issue_beat is not None:
            self.smp_beats.append(self.read_beat(*issue_beat))

        # pending correction
        if self.tc_q is not None:
            self.acc.correct(self.tc_q)
        self.tc_q = tc_data if tc_valid else None

        # bin input
        if bin_valid and bin_ready:
            mu = self.fifo[0]
            if bool(bin_last) != (self.beat_m == BLOCK_BEATS - 1):
                self.framing_errors = (self.framing_errors + 1) & 0xFFFFFFFF
            if self.compute_eq:
                self.eq_beats.append((rotate_beat(bin_data, self.beat_m, mu, self.tables),
                                      self.beat_m == BLOCK_BEATS - 1))
            if self.beat_m == BLOCK_BEATS - 1:
                self.fifo.popleft()
                self.beat_m = 0
                self.block_in += 1
            else:
                self.beat_m += 1
            accepted = True
        else:
            accepted = False

        self.w = new_w
        self.p = new_p
        self.p_next = new_p_next
        self.edge_count += 1
        return accepted

    def read_beat(self, start, index):
        words = []
        ordinals = []
        for lane in range(LANES):
            sample = start + LANES * index + lane
            entry = self.ring[sample % RING_SAMPLES]
            if entry is None or entry[0] != sample:
                raise AssertionError("ring sample %d overwritten or never written" % sample)
            words.append(entry[1])
            ordinals.append(entry[2])
        return {"block": len(self.blocks) - 1, "index": index, "data": pack_beat(words),
                "last": index == BLOCK_BEATS - 1, "edge": self.edge_count, "ordinals": ordinals}


# CROSSING BUS

class CrossingBus:
    """Two flop stages. edge() returns xbo_valid and xbo_data after the edge;
    data None stands for the unreset value."""

    def __init__(self):
        self.west_data = None
        self.east_data = None
        self.reset()

    def reset(self):
        self.west_valid = False
        self.east_valid = False

    def edge(self, valid, data):
        if self.west_valid:
            self.east_data = self.west_data
        self.east_valid = self.west_valid
        if valid:
            self.west_data = data
        self.west_valid = bool(valid)
        return self.east_valid, self.east_data


# REGISTERS

def id_value(lanes=None):
    return 0x46445200 | (LANES if lanes is None else lanes)


# offset: name, access, reset value (None where it is not fixed), writable bits
REGISTERS = {
    0x000: ("ID", "RO", id_value(), 0),
    0x004: ("CTRL", "RW", 0, 0x00000001),
    0x008: ("STATUS", "RO", None, 0),
    0x00C: ("DRIFT", "RW", 0, 0xFFFFFFFF),
    0x010: ("TABLE_ADDR", "RW", 0, 0x000103FF),
    0x014: ("TABLE_DATA", "RW", None, 0xFFFFFFFF),
    0x020: ("SLIPS_INSERTED", "RO", 0, 0),
    0x024: ("SLIPS_DELETED", "RO", 0, 0),
    0x028: ("OVERFLOW_BEATS", "RO", 0, 0),
    0x02C: ("FRAMING_ERRORS", "RO", 0, 0),
}

CORE_REGISTERS = {0x014, 0x020, 0x024, 0x028, 0x02C}


def access_kind(offset, size, write):
    """How the slave answers a transfer: error, ignored, plain or core."""
    if size != 0b010 or offset & 3 or offset not in REGISTERS:
        return "error"
    access = REGISTERS[offset][1]
    if write and access == "RO":
        return "ignored"
    if offset in CORE_REGISTERS:
        return "core"
    return "plain"


def status_value(core_reset, core_idle, busy):
    return int(bool(core_reset)) | int(bool(core_idle)) << 1 | int(bool(busy)) << 2


def next_table_addr(table_addr):
    index = (table_addr + 1) & 0xFF
    return (table_addr & ~0xFF) | index


# LANE COUNT

def configure(lanes):
    """Sets the lane count for every function and class above (2 or 4)."""
    global LANES, BLOCK_BEATS, WRITE_MARGIN
    if lanes not in (2, 4):
        raise ValueError("LANES must be 2 or 4")
    LANES = lanes
    BLOCK_BEATS = BLOCK_SAMPLES // lanes
    WRITE_MARGIN = 2 * lanes
    REGISTERS[0x000] = ("ID", "RO", id_value(lanes), 0)
