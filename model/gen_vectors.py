"""Write the reference model's test vectors into tests/cases/.

Usage
-----
    python3 model/gen_vectors.py --out tests/cases     write every file
    python3 model/gen_vectors.py --check tests/cases   compare, exit 1 on a difference
    add --lanes 2 for the LANES = 2 build (see below)

Every file is plain text for $readmemh. It begins with comment lines (``//``),
then holds one hex value per line, without prefix, all of one width:
8 digits for 32-bit words and 32 digits for 128-bit beats. A beat carries
lane 3 in its first 8 digits and lane 0 in its last 8 (lane j is bits
[32j+31:32j]). At LANES = 2 a beat has 16 digits, lane 1 first. A sample
or bin word is {Q[15:0], I[15:0]}, an eq word is {im[15:0], re[15:0]}.
Signed 32-bit values are two's complement. A tc value is sign-extended to
32 bits, and its low 24 bits go on tc_data. The paths below are relative
to the project root.

Every case assumes a core just out of reset (A, C, w, p and the counters 0)
and a bench that keeps the input rate within the ring's bound, so that no
input beat is dropped unless the case says so.

Common files
------------
tests/cases/table_q15.hex
    256 words, the standard quarter-wave table: word i is
    {cos(2*pi*i/1024), sin(2*pi*i/1024)}, each rounded to nearest in Q15
    and clipped to 32767.
tests/cases/regs_reset.hex
    Line 0 is the entry count n, then n pairs of lines: a byte offset and
    the value that the register reads after both resets (ID, CTRL, DRIFT,
    TABLE_ADDR and the four counters).

Block cases: rot_* (rotator) and drift_* (slips both ways)
---------------------------------------------------------
A block case is a list of segments, each run with its own drift rate. Its
results depend neither on stalls nor on the input's timing, only on the
order of events that the bench keeps as follows.

For each segment s, in order:
 1. Write CTRL = 0. For s > 0, first wait until every eq beat of segment
    s-1 has been taken. The ring's leftover samples are discarded while the
    core enable is 0 and no block is being read.
 2. Write DRIFT = segments[s].drift and CTRL = 1, and wait until STATUS.BUSY
    is 0, so that the core uses them before the first input beat arrives.
 3. Send the segment's pre_tc_count tc beats (one per cycle) before its
    first input beat.
 4. Send the segment's input_beats input beats, in file order, with
    fe_valid at any pattern within the bound. Exactly blocks blocks start.
 5. When te_smp beat 0 of a block is taken, send that block's tc_count tc
    beats in the next cycles, one per cycle. They join the step of the next
    block start. The last block of every segment has no tc beats.
Before segment 0, load NAME_tables.hex: lane L's table is lines 256L to
256L+255 (TABLE_ADDR with LANE = L and INDEX = 0, then 256 TABLE_DATA
writes). The bench's transform engine answers the b-th block that it takes
on te_smp (counted over the whole case) with beats 64b to 64b+63 of
NAME_bins.hex, te_bin_last on the 64th. Every te_smp and eq beat is then
checked in order, te_smp_last and eq_last on every 64th.

NAME_info.hex, 32-bit words
    0 segment count S
    1 block count K over all segments
    2 input beat count over all segments
    3 SLIPS_INSERTED at the end
    4 SLIPS_DELETED at the end
    5 OVERFLOW_BEATS at the end (0)
    6 FRAMING_ERRORS at the end (0)
NAME_segments.hex, 32-bit words, 8 per segment (line 8s + n)
    0 drift, 1 input_beats, 2 blocks, 3 pre_tc_count (0 to 4),
    4 to 7 pre_tc values (unused slots 0)
NAME_blocks.hex, 32-bit words, 8 per block (line 8b + n, b counted over
the case)
    0 mu, the delay pushed at the block's start (A before the step)
    1 p, the block's first sample, counted from the first sample written
      in the case (samples of a segment's input follow those of the one
      before, and leftovers are skipped)
    2 hop from this block's start to the next (191, 192 or 193)
    3 tc_count (0 to 4), 4 to 7 tc values (unused slots 0)
NAME_tables.hex   1,024 words, lane 0's table first
NAME_input.hex    input beats, all segments in order
NAME_smp.hex      expected te_smp beats, 64 per block
NAME_bins.hex     te_bin beats for the transform engine, 64 per block
NAME_eq.hex       expected eq beats, 64 per block

rot_* has two segments. Segment 0 has drift 0 and covers mu = 0, -2^31,
the phase-rounding ties (mu = +-2^29 ties at every odd ks, mu = 2^22 * odd at
ks = -128) and 2^31 - 256. Segment 1 has drift -1, so that mu = 2^31 - 1
and values with any low byte can be reached. Its lane tables differ: lane
0 is the standard table, lane 1 has entries of -32768, lane 2 has entries
of 0.5 and 0.25 that make rounding ties, lane 3 is random. At LANES = 2 the
tie table comes first, so that lanes 0 and 1 hold the ties and the limits.
The bins include full-scale values that saturate.

drift_* has one segment with drift +0.25 (0x40000000), the standard table
in every lane, and a correction schedule that first leaves the drift alone
(insertions), then pulls it below zero with saturating corrections
(deletions), then mixes both. Its bins are its te_smp beats (a loopback
transform engine).

LANES = 2
---------
With --lanes 2 the model runs with two lanes, a block is 128 beats of two
samples, and the files are lanes2_regs_reset.hex and the rot and drift cases
as lanes2_rot_* and lanes2_drift_*, in the formats above. A tables file
still holds four lane tables, of which lanes 0 and 1 are loaded. Where the
text above says 64 beats a block, read 128. The full-rate case below is
written as lanes2_fullrate_*, with two words a beat, so the n-th beat sent
carries word 2n + j on lane j, and the last word of a block is beat 127,
lane 1.

Full-rate insertion case: fullrate_*
------------------------------------
The bench writes DRIFT = 0x40000000 and CTRL = 1 and waits until
STATUS.BUSY is 0. It then drives fe_valid for N cycles, high in cycle c
when c mod 4 is 0, 1 or 2, and low after that. The n-th beat sent (n from
0) carries word 4n + j on lane j. te_smp_ready and eq_ready stay high, so
the stall never rises. The transform engine must have each block's 64th
bin accepted within 240 clk edges of the edge that takes the block's te_smp
beat 0 (any earlier return gives the same results). The counters are read after all
blocks have been sent.

fullrate_info.hex, 32-bit words
    0 N, the cycles of the valid pattern
    1 input beats sent
    2 drift
    3 blocks started in total
    4 SLIPS_INSERTED at the end
    5 SLIPS_DELETED at the end
    6 OVERFLOW_BEATS at the end
fullrate_blocks.hex, 32-bit words, 4 per block (line 4b + n)
    0 p, the block's first sample, counted in written samples
    1 start edge, counted from the edge that registers the first fe beat
      (edge 0), at which the reader issues the block's beat 0 read
    2 expected word of te_smp beat 0, lane 0
    3 expected word of te_smp beat 63, lane 3
fullrate_drops.hex
    the ordinals n of the input beats that were dropped, ascending
Written sample x is lane x mod 4 of the (x div 4)-th beat that was not
dropped, so every te_smp beat can be checked from these two files.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fdr_model as fm

HEADER = "// Generated by model/gen_vectors.py from the reference model; do not edit."
FULLRATE_CYCLES = 160000
FULLRATE_DRIFT = 0x40000000
FULLRATE_BIN_DELAY = 192
TC_DELAY_MAX = 20


# FORMATTING

def word_lines(values):
    return ["%08x" % (value & 0xFFFFFFFF) for value in values]


def beat_lines(values):
    return ["%0*x" % (8 * fm.LANES, value) for value in values]


def hex_file(description, lines):
    return "\n".join([HEADER, "// " + description] + lines) + "\n"


def tc_slots(tc_list):
    if len(tc_list) > 4:
        raise ValueError("at most four tc beats per slot")
    padded = [fm.signed(tc, 24) for tc in tc_list] + [0] * (4 - len(tc_list))
    return [len(tc_list)] + padded


# BLOCK CASES

def corrections_for_targets(drifts, targets):
    """Per-segment pre_tc and block_tc lists that make the mu sequence hit
    targets (one list of mu values per segment), one tc beat per step."""
    flat = [(s, mu) for s, seg_targets in enumerate(targets) for mu in seg_targets]
    if flat[0][1] != 0:
        raise ValueError("the first block follows a core reset, so its mu is 0")
    pre = [[] for _ in targets]
    block_tc = [[[] for _ in seg_targets] for seg_targets in targets]
    position = [(s, b) for s, seg_targets in enumerate(targets) for b in range(len(seg_targets))]
    for g in range(len(flat) - 1):
        segment, mu = flat[g]
        difference = (flat[g + 1][1] - mu - drifts[segment]) & 0xFFFFFFFF
        if difference & 0xFF:
            raise ValueError("target %d has the wrong low byte" % (g + 1))
        tc = fm.signed(difference >> 8, 24)
        s, b = position[g]
        if b == 0:
            pre[s].append(tc)
        else:
            block_tc[s][b - 1].append(tc)
    return pre, block_tc


def random_samples(rng, count, style):
    words = []
    for n in range(count):
        if style == "full":
            i = rng.choice([-32768, -32767, 32767, 32767, -32768, 0])
            q = rng.choice([-32768, -32767, 32767, 32767, -32768, 0])
        elif style == "corner":
            i = -32768
            q = rng.choice([-32768, -32768, -32768, 32767])
        elif style == "small":
            i = rng.randint(-6, 6)
            q = rng.randint(-6, 6)
        else:
            i = rng.randint(-32768, 32767)
            q = rng.randint(-32768, 32767)
        words.append(fm.pack_sample(i, q))
    return words


def beats_from_words(words):
    return [fm.pack_beat(words[n:n + fm.LANES]) for n in range(0, len(words), fm.LANES)]


def rot_tables(rng):
    standard = fm.quarter_wave_table()
    extreme = []
    for index, word in enumerate(standard):
        cosine = fm.signed(word >> 16, 16)
        sine = fm.signed(word, 16)
        if index % 8 == 3:
            cosine = -32768
        if index % 8 == 6:
            sine = -32768
        if index % 4 == 1:
            cosine, sine = -32768, -32768
        extreme.append(fm.pack_sample(sine, cosine))
    ties = []
    for index in range(fm.TABLE_WORDS):
        if index % 2:
            ties.append(fm.pack_sample(0x6000, -0x4000))
        else:
            ties.append(fm.pack_sample(0x2000, 0x4000))
    noise = [rng.getrandbits(32) for _ in range(fm.TABLE_WORDS)]
    if fm.LANES == 2:
        # Only lanes 0 and 1 exist, and they need the tables that make ties and limits.
        return [ties, extreme, standard, noise]
    return [standard, extreme, ties, noise]


def rot_case():
    rng = random.Random(0x464452)
    drifts = [0, 0xFFFFFFFF]
    seg0 = [0, -(1 << 31), 1 << 29, -(1 << 29), 1 << 22, -3 << 22, 5 << 22, (1 << 31) - 256]
    seg0.append(rng.getrandbits(24) << 8)
    seg0 = [fm.signed(mu, 32) for mu in seg0]
    seg1 = [fm.signed(0x40000000, 32)]
    low = 0x00
    seg1_uppers = [0x7FFFFF, 0x800000, 0x123456, 0xFFFFFF, 0x3FFFFF]
    for upper in seg1_uppers:
        low = (low - 1) & 0xFF
        seg1.append(fm.signed((upper << 8) | low, 32))
    targets = [seg0, seg1]
    pre, block_tc = corrections_for_targets(drifts, targets)
    segments = []
    for s in range(2):
        segments.append({"drift": drifts[s], "pre_tc": pre[s], "block_tc": block_tc[s],
                         "input_beats": None})
    blocks = fm.plan_blocks(segments)
    for block, mu in zip(blocks, seg0 + seg1):
        assert block["mu"] == mu

    input_beats = sum(segment["input_beats"] for segment in segments)
    input_words = random_samples(rng, fm.LANES * input_beats, "uniform")
    styles = ["uniform", "full", "small", "uniform", "full", "small", "full", "corner"]
    bin_words = []
    for b in range(len(blocks)):
        bin_words += random_samples(rng, fm.BLOCK_SAMPLES, styles[b % len(styles)])
    return {"name": "rot", "segments": segments, "blocks": blocks,
            "tables": rot_tables(rng), "input": beats_from_words(input_words),
            "bins": beats_from_words(bin_words)}


def drift_schedule(rng):
    schedule = []
    for b in range(40):
        if b < 12:
            schedule.append([])
        elif b < 24:
            schedule.append([-0x600000, -0x600000])
        elif b < 30:
            schedule.append([rng.randint(-0x800000, 0x7FFFFF)])
        elif b == 30:
            schedule.append([0x400000, 0x400000, -0x800000])
        elif b == 31:
            schedule.append([-0x800000, -1, 0x000100])
        elif b < 39:
            schedule.append([0x7FFFFF, 1])
        else:
            schedule.append([])
    return schedule


def drift_case():
    rng = random.Random(0x534C4950)
    segments = [{"drift": 0x40000000, "pre_tc": [0x001000], "block_tc": drift_schedule(rng),
                 "input_beats": None}]
    blocks = fm.plan_blocks(segments)
    input_words = random_samples(rng, fm.LANES * segments[0]["input_beats"], "uniform")
    for n in range(0, len(input_words), 37):
        input_words[n] = fm.pack_sample(32767, -32768)
    inputs = beats_from_words(input_words)
    bins = []
    for block in blocks:
        bins += smp_block(inputs, block["p"])
    return {"name": "drift", "segments": segments, "blocks": blocks,
            "tables": [fm.quarter_wave_table()] * fm.LANES, "input": inputs, "bins": bins}


def smp_block(inputs, start):
    beats = []
    for index in range(fm.BLOCK_BEATS):
        words = []
        for lane in range(fm.LANES):
            sample = start + fm.LANES * index + lane
            words.append(fm.unpack_beat(inputs[sample // fm.LANES])[sample % fm.LANES])
        beats.append(fm.pack_beat(words))
    return beats


def expected_block_case(case):
    smp = []
    eq = []
    for b, block in enumerate(case["blocks"]):
        smp += smp_block(case["input"], block["p"])
        bins = case["bins"][fm.BLOCK_BEATS * b:fm.BLOCK_BEATS * (b + 1)]
        eq += fm.rotate_block(bins, block["mu"], case["tables"])
    inserted = sum(1 for block in case["blocks"] if block["hop"] == 191)
    deleted = sum(1 for block in case["blocks"] if block["hop"] == 193)
    return {"smp": smp, "eq": eq, "inserted": inserted, "deleted": deleted}


def run_block_case_cycles(case, seed=1, stall_probability=0.0, valid_probability=0.5,
                          bin_delay=20, careful_input=False):
    """Runs a block case through the cycle model, as the bench would.

    careful_input holds input back while the ring is close to its limit, so
    that a slow transform engine can fill the delay FIFO without a drop."""
    rng = random.Random(seed)
    core = fm.Core(tables=case["tables"])
    input_position = 0
    bin_position = 0
    tc_queue = []
    stall = False
    drift = 0

    def one_edge(enable, fe_allowed):
        nonlocal input_position, bin_position, stall
        fe_valid = fe_allowed and rng.random() < valid_probability
        if careful_input:
            pending = fm.LANES if core.fe_q is not None else 0
            fe_valid = fe_valid and core.w + pending + fm.LANES + fm.WRITE_MARGIN - core.p <= fm.RING_SAMPLES
        fe_data = case["input"][input_position] if fe_valid else 0
        tc_valid = bool(tc_queue) and tc_queue[0][0] <= core.edge_count
        tc_data = tc_queue.pop(0)[1] & 0xFFFFFF if tc_valid else 0
        last_beat = fm.BLOCK_BEATS * (bin_position // fm.BLOCK_BEATS + 1) - 1
        bin_valid = (last_beat < len(core.smp_beats)
                     and core.edge_count >= core.smp_beats[last_beat]["edge"] + bin_delay)
        bin_data = case["bins"][bin_position] if bin_valid else 0
        bin_last = bin_position % fm.BLOCK_BEATS == fm.BLOCK_BEATS - 1
        started = len(core.blocks)
        accepted = core.edge(enable, drift, stall, fe_valid, fe_data, tc_valid, tc_data,
                             bin_valid, bin_data, bin_last)
        if fe_valid:
            input_position += 1
        if accepted:
            bin_position += 1
        if len(core.blocks) > started:
            b = len(core.blocks) - 1
            edge = core.blocks[b]["edge"] + rng.randint(0, TC_DELAY_MAX)
            for tc in case_tc(case, b):
                tc_queue.append((edge, tc))
                edge += 1
        stall = rng.random() < stall_probability

    block_count = 0
    for segment in case["segments"]:
        for _ in range(6):
            one_edge(0, False)
        drift = segment["drift"]
        for tc in segment["pre_tc"]:
            tc_queue.append((core.edge_count, tc))
        while tc_queue:
            one_edge(1, False)
        segment_end = input_position + segment["input_beats"]
        block_count += len(segment["block_tc"])
        limit = core.edge_count + 200000
        while core.block_in < block_count or input_position < segment_end:
            one_edge(1, input_position < segment_end)
            if core.overflow_beats:
                raise RuntimeError("input beat dropped, input rate above the bound")
            if core.edge_count > limit:
                raise RuntimeError("block case does not finish")
    for _ in range(300):
        one_edge(0, False)
    return core


def case_tc(case, block):
    flat = [tc_list for segment in case["segments"] for tc_list in segment["block_tc"]]
    return flat[block]


def check_block_case_cycles(case, expected, **options):
    core = run_block_case_cycles(case, **options)
    got = [(block["mu"], block["p"], block["hop"]) for block in core.blocks]
    want = [(block["mu"], block["p"], block["hop"]) for block in case["blocks"]]
    if got != want:
        raise AssertionError("%s: cycle model blocks differ from the plan" % case["name"])
    if [beat["data"] for beat in core.smp_beats] != expected["smp"]:
        raise AssertionError("%s: cycle model te_smp differs" % case["name"])
    if [beat for beat, last in core.eq_beats] != expected["eq"]:
        raise AssertionError("%s: cycle model eq differs" % case["name"])
    counters = (core.slips_inserted, core.slips_deleted, core.overflow_beats, core.framing_errors)
    if counters != (expected["inserted"], expected["deleted"], 0, 0):
        raise AssertionError("%s: cycle model counters differ" % case["name"])
    return core


def rotator_coverage(case):
    """Counts of the rotator's corner cases that a block case reaches."""
    counts = {"phase_tie": 0, "round_tie_up": 0, "round_tie_down": 0, "saturate_high": 0,
              "saturate_low": 0, "fold_32768": 0, "sum_2_31": 0, "quadrant_0": 0, "quadrant_1": 0,
              "quadrant_2": 0, "quadrant_3": 0}
    for b, block in enumerate(case["blocks"]):
        for m in range(fm.BLOCK_BEATS):
            words = fm.unpack_beat(case["bins"][fm.BLOCK_BEATS * b + m])
            for lane in range(fm.LANES):
                ks = fm.bin_index(fm.LANES * m + lane)
                if (ks * block["mu"]) % (1 << 30) == 1 << 29:
                    counts["phase_tie"] += 1
                phi = fm.phase_index(ks, block["mu"])
                counts["quadrant_%d" % (phi >> 8)] += 1
                cosine, sine = fm.fold(case["tables"][lane][phi & 255], phi >> 8)
                if 32768 in (cosine, sine):
                    counts["fold_32768"] += 1
                i, q = fm.unpack_sample(words[lane])
                for total in (i * cosine + q * sine, q * cosine - i * sine):
                    if abs(total) == 1 << 31:
                        counts["sum_2_31"] += 1
                    if total % (1 << 15) == 1 << 14:
                        counts["round_tie_up" if (total >> 15) & 1 else "round_tie_down"] += 1
                    rounded = fm.round_half_even(total, 15)
                    if rounded > 32767:
                        counts["saturate_high"] += 1
                    if rounded < -32768:
                        counts["saturate_low"] += 1
    return counts


def block_case_files(case):
    expected = expected_block_case(case)
    if any(segment["block_tc"][-1] for segment in case["segments"]):
        raise AssertionError("the last block of a segment must have no tc beats")
    if case["name"] == "rot":
        # The phase index lies in [-256, 256], so quadrant 2 never occurs.
        missing = [name for name, count in rotator_coverage(case).items()
                   if count == 0 and name != "quadrant_2"]
        if missing:
            raise AssertionError("rotator vectors miss " + ", ".join(missing))
    check_block_case_cycles(case, expected, seed=3, stall_probability=0.0)
    check_block_case_cycles(case, expected, seed=4, stall_probability=0.3)
    name = case["name"]
    segments = case["segments"]
    blocks = case["blocks"]
    info = [len(segments), len(blocks), len(case["input"]),
            expected["inserted"], expected["deleted"], 0, 0]
    segment_words = []
    for segment in segments:
        segment_words += [segment["drift"], segment["input_beats"], len(segment["block_tc"])]
        segment_words += tc_slots(segment["pre_tc"])
    block_words = []
    tc_lists = [tc_list for segment in segments for tc_list in segment["block_tc"]]
    for block, tc_list in zip(blocks, tc_lists):
        block_words += [block["mu"], block["p"], block["hop"]] + tc_slots(tc_list)
    tables = [word for table in case["tables"] for word in table]
    return {
        name + "_info.hex": hex_file("segments, blocks, input beats, inserted, deleted, overflow, framing",
                                     word_lines(info)),
        name + "_segments.hex": hex_file("per segment: drift, input beats, blocks, pre tc count, 4 pre tc",
                                         word_lines(segment_words)),
        name + "_blocks.hex": hex_file("per block: mu, p, hop, tc count, 4 tc",
                                       word_lines(block_words)),
        name + "_tables.hex": hex_file("lane tables {cos, sin}, lane 0 first", word_lines(tables)),
        name + "_input.hex": hex_file("input beats", beat_lines(case["input"])),
        name + "_smp.hex": hex_file("expected te_smp beats", beat_lines(expected["smp"])),
        name + "_bins.hex": hex_file("te_bin beats", beat_lines(case["bins"])),
        name + "_eq.hex": hex_file("expected eq beats", beat_lines(expected["eq"])),
    }


# FULL-RATE CASE

def fullrate_word(ordinal, lane):
    return (fm.LANES * ordinal + lane) & 0xFFFFFFFF


def run_fullrate(cycles=FULLRATE_CYCLES, drift=FULLRATE_DRIFT, bin_delay=FULLRATE_BIN_DELAY):
    core = fm.Core(compute_eq=False)
    sent = 0
    bin_block = 0
    bin_index = 0
    while True:
        edge = core.edge_count
        fe_valid = edge < cycles and edge % 4 != 3
        fe_data = 0
        if fe_valid:
            fe_data = fm.pack_beat([fullrate_word(sent, lane) for lane in range(fm.LANES)])
            sent += 1
        bin_valid = bin_block < len(core.blocks) and edge >= core.blocks[bin_block]["edge"] + bin_delay
        accepted = core.edge(1, drift, False, fe_valid, fe_data, False, 0, bin_valid, 0,
                             bin_index == fm.BLOCK_BEATS - 1)
        if accepted:
            bin_index += 1
            if bin_index == fm.BLOCK_BEATS:
                bin_index = 0
                bin_block += 1
        idle = (edge >= cycles and core.fe_q is None and not core.busy()
                and core.w - core.p_next < fm.START_SAMPLES and bin_block == len(core.blocks))
        if idle:
            break
    if core.fifo_blocked:
        raise AssertionError("full-rate case: the delay FIFO held a block start")
    return core, sent


def fullrate_files():
    core, sent = run_fullrate()
    first = {}
    last = {}
    for beat in core.smp_beats:
        if beat["index"] == 0:
            first[beat["block"]] = fullrate_word(beat["ordinals"][0], core.blocks[beat["block"]]["p"] % fm.LANES)
        if beat["last"]:
            last[beat["block"]] = fm.unpack_beat(beat["data"])[fm.LANES - 1]
    block_words = []
    for b, block in enumerate(core.blocks):
        words = fm.unpack_beat(core.smp_beats[fm.BLOCK_BEATS * b]["data"])
        assert words[0] == first[b]
        block_words += [block["p"], block["edge"], words[0], last[b]]
    info = [FULLRATE_CYCLES, sent, FULLRATE_DRIFT, len(core.blocks),
            core.slips_inserted, core.slips_deleted, core.overflow_beats]
    return {
        "fullrate_info.hex": hex_file("cycles, beats sent, drift, blocks, inserted, deleted, overflow",
                                      word_lines(info)),
        "fullrate_blocks.hex": hex_file("per block: p, start edge, beat 0 lane 0 word, beat %d lane %d word"
                                        % (fm.BLOCK_BEATS - 1, fm.LANES - 1), word_lines(block_words)),
        "fullrate_drops.hex": hex_file("ordinals of dropped input beats", word_lines(core.drops)),
    }


# COMMON FILES

def common_files():
    registers = [(offset, entry[2]) for offset, entry in sorted(fm.REGISTERS.items())
                 if entry[2] is not None]
    words = [len(registers)]
    for offset, value in registers:
        words += [offset, value]
    return {
        "table_q15.hex": hex_file("quarter-wave table {cos, sin}, Q15", word_lines(fm.quarter_wave_table())),
        "regs_reset.hex": hex_file("count, then offset and reset value pairs", word_lines(words)),
    }


def all_files(lanes=4):
    fm.configure(lanes)
    if lanes != 4:
        files = {"regs_reset.hex": common_files()["regs_reset.hex"]}
        files.update(block_case_files(rot_case()))
        files.update(block_case_files(drift_case()))
        files.update(fullrate_files())
        return {"lanes%d_%s" % (lanes, name): text for name, text in files.items()}
    files = common_files()
    files.update(block_case_files(rot_case()))
    files.update(block_case_files(drift_case()))
    files.update(fullrate_files())
    return files


def main():
    parser = argparse.ArgumentParser(description="Write or check the model's test vectors.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", metavar="DIR")
    action.add_argument("--check", metavar="DIR")
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4)
    args = parser.parse_args()
    files = all_files(args.lanes)

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        for name, text in sorted(files.items()):
            with open(os.path.join(args.out, name), "w") as handle:
                handle.write(text)
        print("wrote %d files to %s" % (len(files), args.out))
        return 0

    stale = []
    for name, text in sorted(files.items()):
        path = os.path.join(args.check, name)
        if not os.path.exists(path):
            stale.append(name + " (missing)")
            continue
        with open(path) as handle:
            if handle.read() != text:
                stale.append(name)
    if stale:
        print("vectors differ from the generator: " + ", ".join(stale))
        return 1
    print("%d vector files match the generator" % len(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
