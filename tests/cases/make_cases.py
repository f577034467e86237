#!/usr/bin/env python3
# ============================================================================
# make_cases.py -- writes the testbench case files from the model
# ============================================================================
"""Writes tests/cases/<run>.hex, the stimulus and expected records of every
testbench run, from model/amvr_model.py. Run from anywhere:

    python3 tests/cases/make_cases.py

With --explain RUN SEGMENT RECORD it prints how the model reached one
expected record instead. A case file is read with $readmemh into 64-bit words. Layout (word index):

    0  magic "AMVR-CAS"      5  segment table offset
    1  parameter sets        6  event table offset
    2  segments              7  watchdog, ns
    3  events                8  total words
    4  parameter table offset

Parameter sets take 4 words (HASH_THR, COST_BIAS, REENC_ENABLE,
REENC_MIN_BLOCKS), set 0 being the reset values. A segment takes 8 words:
offset and count of its descriptor, pixel and reference beats and of its
expected records. An expected record takes 2 words: the record's bits 63:0,
then bits 95:64 in 31:0, the (flag, reencode) pair of each parameter set in
47:32 (set s in bits 33+2s:32+2s, reencode above flag) and the descriptor
flags slice_start, slice_end, ctu_last in 50:48. An event takes 4 words:
operation, a, b, c (see OP_ below and tb/amvr_tb.sv).
"""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import amvr_model as m  # noqa: E402

MAGIC = 0x414D56522D434153
NONE = 0xFFFF

# event operations
OP_END = 0
OP_SEGMENT = 1
OP_WAIT_RECORDS = 2
OP_WAIT_SEGMENT = 3
OP_DELAY = 4
OP_COMMIT = 5
OP_HELD = 6
OP_WRITE = 7
OP_READ = 8
OP_SNAPSHOT = 9
OP_RESET = 10
OP_WAIT_RESET = 11
OP_STALLS = 12
OP_FIGURE = 13
OP_SWEEP = 14
OP_POLL_STATUS = 15
OP_CHECK_HELD = 16
OP_REGMAP = 17
OP_WRITE_UNMAPPED = 18
OP_HANDSHAKE = 19
OP_CHECK = 20
OP_SLIDE_WATCH = 21
OP_SEGMENT_AHEAD = 22
OP_LATE_RELEASE = 23

# named checks, printed by the testbench as CHECK <name> passed
CHECK_CLAMP = 0
CHECK_REPLAY = 1
CHECK_REG_RESET = 2
CHECK_HELD = 3

# reset flags
RESET_CORE = 1
RESET_REG = 2
RESET_BACKGROUND = 4

# snapshot outcomes
SNAP_RUNNING = 0
SNAP_ZEROS = 1
SNAP_EITHER = 2

# stall profiles
STALL_NONE = 0
STALL_ALL = 1
STALL_RESULT = 2

# handshakes swept
HANDSHAKE_COMMIT = 0
HANDSHAKE_SNAPSHOT = 1

FIGURE_BLOCK = 0
FIGURE_STREAM = 1

MIN_RESET_PS = 32000

# ----------------------------------------------------------------------------
# Picture content
# ----------------------------------------------------------------------------


def make_glyphs(seed, count=16):
    rng = np.random.default_rng(seed)
    glyphs = []
    for _ in range(count):
        pattern = rng.random((8, 8)) < 0.35
        glyphs.append(np.where(pattern, 24, 232).astype(np.int64))
    return glyphs


GLYPHS = make_glyphs(7)


def camera_field(rng, height, width):
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    field = np.full((height, width), 120.0)
    for _ in range(7):
        fy, fx = rng.uniform(-0.09, 0.09, size=2)
        phase = rng.uniform(0, 2 * np.pi)
        field += rng.uniform(12, 40) * np.cos(fx * x + fy * y + phase)
    noise = rng.normal(0, 9, size=(height, width))
    noise = (noise + np.roll(noise, 1, 0) + np.roll(noise, 1, 1) + np.roll(noise, (1, 1), (0, 1))) / 2
    return np.clip(np.rint(field + noise), 0, 255).astype(np.int64)


def screen_field(rng, height, width):
    background = int(rng.choice([232, 240, 16, 128]))
    field = np.full((height, width), background, dtype=np.int64)
    for row in range(0, height - 7, 8):
        if rng.random() < 0.45:
            continue
        start = int(rng.integers(0, max(1, width // 8 - 4))) * 8
        length = int(rng.integers(3, 14)) * 8
        for column in range(start, min(width - 7, start + length), 8):
            field[row:row + 8, column:column + 8] = GLYPHS[int(rng.integers(0, len(GLYPHS)))]
    for _ in range(2):
        top = int(rng.integers(0, height // 8)) * 8
        left = int(rng.integers(0, width // 8)) * 8
        field[top:top + 16, left:left + 40] = int(rng.integers(0, 256))
    return field


class Picture:
    """A reference canvas around a picture of CTU columns x rows, and its current pixels."""

    def __init__(self, seed, columns, rows, screen_share=0.5, first_row=0):
        self.rng = np.random.default_rng(seed)
        self.columns = columns
        self.rows = rows
        self.first_row = first_row
        height = 64 * rows + 128
        width = 64 * columns + 128
        camera = camera_field(self.rng, height, width)
        screen = screen_field(self.rng, height, width)
        self.screen_mask = np.zeros((height, width), dtype=bool)
        for top in range(0, height, 32):
            for left in range(0, width, 32):
                if self.rng.random() < screen_share:
                    self.screen_mask[top:top + 32, left:left + 32] = True
        self.canvas = np.where(self.screen_mask, screen, camera)

    def window(self, cx, cy):
        return self.canvas[64 * cy:64 * cy + 128, 64 * cx:64 * cx + 128].copy()

    def slide_columns(self, cx, cy):
        """Columns 32 to 95 of CTU (cx, cy), for the slide that serves it."""
        return self.canvas[64 * cy:64 * cy + 128, 64 * cx + 64:64 * cx + 128].copy()

    def block_motion(self, cx, cy, blk_x, blk_y):
        px = 64 * cx + 8 * blk_x
        py = 64 * cy + 8 * blk_y
        if self.screen_mask[py + 32, px + 32]:
            return "screen", (0, 0)
        return "camera", (int(self.rng.integers(-12, 13)), int(self.rng.integers(-12, 13)))

    def current_block(self, cx, cy, blk_x, blk_y, kind, motion):
        px = 64 * cx + 8 * blk_x + 32
        py = 64 * cy + 8 * blk_y + 32
        if kind == "screen":
            return self.canvas[py:py + 8, px:px + 8].copy()
        tx, ty = motion
        ix, iy = px + (tx >> 2), py + (ty >> 2)
        fx, fy = (tx & 3) / 4.0, (ty & 3) / 4.0
        patch = self.canvas[iy:iy + 9, ix:ix + 9].astype(np.float64)
        value = ((1 - fx) * (1 - fy) * patch[:8, :8] + fx * (1 - fy) * patch[:8, 1:9]
                 + (1 - fx) * fy * patch[1:9, :8] + fx * fy * patch[1:9, 1:9])
        value += self.rng.normal(0, 3, size=(8, 8))
        return np.clip(np.rint(value), 0, 255).astype(np.int64)

# ----------------------------------------------------------------------------
# Stream items
# ----------------------------------------------------------------------------


class Update:
    def __init__(self, slide, beats):
        self.header = m.window_header(slide)
        self.beats = beats


class Block:
    def __init__(self, desc, pixels):
        self.desc = desc
        self.pixels = np.asarray(pixels, dtype=np.int64).reshape(8, 8)


def full_update(picture, cx, cy):
    return Update(False, m.full_window_beats(picture.window(cx, cy)))


def slide_update(picture, cx, cy):
    return Update(True, m.slide_beats(picture.slide_columns(cx, cy)))


def ctu_blocks(picture, cx, cy, zs=range(64), vector=None, rng=None):
    """Blocks of one CTU with integer-search vectors near the true motion."""
    rng = rng or picture.rng
    blocks = []
    for z in zs:
        blk_x, blk_y = m.from_zorder(z)
        kind, motion = picture.block_motion(cx, cy, blk_x, blk_y)
        pixels = picture.current_block(cx, cy, blk_x, blk_y, kind, motion)
        if vector is not None:
            mv_x, mv_y = vector(z, blk_x, blk_y)
        else:
            mv_x = (motion[0] + 2) >> 2
            mv_y = (motion[1] + 2) >> 2
            roll = rng.random()
            if roll < 0.25:
                mv_x += int(rng.integers(-2, 3))
                mv_y += int(rng.integers(-2, 3))
            elif roll < 0.28:
                mv_x = int(rng.integers(-40, 41))
        blocks.append(Block(m.Descriptor(blk_x, blk_y, mv_x, mv_y), pixels))
    blocks[-1].desc.ctu_last = 1
    return blocks


def mark_slices(blocks, lengths, rng, pic_start=True, replay=0, int_assumed=None):
    """Cuts the blocks into slices of the given lengths (the last takes the rest)."""
    position = 0
    index = 0
    while position < len(blocks):
        length = lengths[index] if index < len(lengths) else len(blocks) - position
        length = max(1, min(length, len(blocks) - position))
        first = blocks[position].desc
        last = blocks[position + length - 1].desc
        first.slice_start = 1
        first.int_assumed = int(rng.integers(0, 2)) if int_assumed is None else int_assumed
        first.replay = replay
        last.slice_end = 1
        position += length
        index += 1
    if pic_start:
        blocks[0].desc.pic_start = 1
    return blocks

# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------


class Segment:
    def __init__(self):
        self.desc = []
        self.pix = []
        self.ref = []
        self.records = []


class Case:
    def __init__(self, name, sets, watchdog_ns):
        self.name = name
        self.sets = [m.RESET_PARAMS] + list(sets)
        assert len(self.sets) <= 8
        self.model = m.AmvrModel(self.sets)
        self.segments = []
        self.events = []
        self.watchdog_ns = watchdog_ns

    def segment(self, items, fresh):
        """Runs the model over the items; fresh segments start from a core reset."""
        if fresh:
            self.model.reset_core()
        segment = Segment()
        for item in items:
            if isinstance(item, Update):
                self.model.update(item.header, item.beats)
                segment.ref.append(item.header)
                segment.ref.extend(item.beats)
            else:
                segment.desc.append(item.desc.pack())
                segment.pix.extend(m.pack_pixels(row) for row in item.pixels)
                segment.records.extend(self.model.block(item.desc, item.pixels))
        self.segments.append(segment)
        return len(self.segments) - 1

    def event(self, op, a=0, b=0, c=0):
        self.events.append((op, a, b, c))

    def records(self, index):
        return self.segments[index].records

    def write(self):
        words = []
        comments = {}
        self.event(OP_END)
        header_words = 9
        param_offset = header_words
        segment_offset = param_offset + 4 * len(self.sets)
        event_offset = segment_offset + 8 * len(self.segments)
        data_offset = event_offset + 4 * len(self.events)
        table = []
        data = []
        position = data_offset
        for index, segment in enumerate(self.segments):
            entry = []
            for stream in (segment.desc, segment.pix, segment.ref):
                entry += [position, len(stream)]
                comments[position] = "segment %d stream" % index
                data.extend(stream)
                position += len(stream)
            entry += [position, len(segment.records)]
            comments[position] = "segment %d expected records" % index
            for record in segment.records:
                pairs = 0
                for set_index, (flag, reencode) in enumerate(record.decisions):
                    pairs |= (flag | (reencode << 1)) << (2 * set_index)
                flags = record.slice_start | (record.slice_end << 1) | (record.ctu_last << 2)
                data.append(record.value & ((1 << 64) - 1))
                data.append((record.value >> 64) | (pairs << 32) | (flags << 48))
                position += 2
            table.extend(entry)
        total = position
        assert total < 65536, "%s: case image too large (%d words)" % (self.name, total)
        words = [MAGIC, len(self.sets), len(self.segments), len(self.events),
                 param_offset, segment_offset, event_offset, self.watchdog_ns, total]
        for params in self.sets:
            words.extend(params.values())
        words.extend(table)
        for op, a, b, c in self.events:
            words.extend([op, a, b, c])
        words.extend(data)
        assert len(words) == total
        path = os.path.join(HERE, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// %s.hex -- written by tests/cases/make_cases.py from "
                         "model/amvr_model.py, do not edit\n" % self.name)
            handle.write("// header, parameter sets, segments, events\n")
            for index, word in enumerate(words):
                if index in comments:
                    handle.write("// %s\n" % comments[index])
                handle.write("%016x\n" % word)
        return path

# ----------------------------------------------------------------------------
# Shared pieces
# ----------------------------------------------------------------------------


def sets_differ(case, segment, first, second):
    """Slice-end records of the segment where two parameter sets decide differently."""
    count = 0
    for record in case.records(segment):
        if record.kind == 1 and record.decisions[first] != record.decisions[second]:
            count += 1
    return count


def require_distinct(case, segment, sets):
    for i in sets:
        for j in sets:
            if i < j:
                assert sets_differ(case, segment, i, j) > 0, \
                    "%s: segment %d cannot tell set %d from set %d" % (case.name, segment, i, j)


def commit(case, set_index):
    case.event(OP_COMMIT, set_index)


def reset(case, flags, next_segment=NONE, core_ps=MIN_RESET_PS, reg_ps=MIN_RESET_PS):
    case.event(OP_RESET, flags, next_segment, core_ps | (reg_ps << 32))


def more_traffic(case, seed, rng):
    """A next picture after a restart segment; every later restart leaves the same state."""
    picture = Picture(seed, 1, 1, screen_share=0.3)
    blocks = ctu_blocks(picture, 0, 0, zs=range(32))
    mark_slices(blocks, [2, 1, 6, 1, 12, 10], rng)
    return case.segment([full_update(picture, 0, 0)] + blocks, fresh=False)


def probe_segment(case, seed, zs, fresh, cx=0, with_update=True, slide=False, picture=None,
                  pic_start=True):
    """One-block slices on a window, for checking which parameter set the core uses."""
    picture = picture or Picture(seed, 2, 1, screen_share=0.2)
    rng = np.random.default_rng(seed + 1)
    blocks = ctu_blocks(picture, cx, 0, zs=zs, rng=rng)
    if zs[-1] != 63:
        blocks[-1].desc.ctu_last = 0
    for block in blocks:
        block.desc.slice_start = 1
        block.desc.slice_end = 1
        block.desc.int_assumed = int(rng.integers(0, 2))
    blocks[0].desc.pic_start = int(pic_start)
    items = []
    if with_update:
        items.append(slide_update(picture, cx, 0) if slide else full_update(picture, cx, 0))
    return case.segment(items + blocks, fresh), picture

def block_costs(items):
    """SATD of B_int and B_q of every block, from a scratch run of the model."""
    model = m.AmvrModel()
    costs = []
    for item in items:
        if isinstance(item, Update):
            model.update(item.header, item.beats)
        else:
            records = model.block(item.desc, item.pixels)
            fields = m.unpack_record(records[0].value)
            costs.append((fields["int_satd"], fields["q_satd"], fields["hit"]))
    return costs


def mixes(sets):
    """Every parameter set whose fields each come from one of the given sets."""
    values = [sorted({params.values()[field] for params in sets}) for field in range(4)]
    result = set()
    for thr in values[0]:
        for bias in values[1]:
            for enable in values[2]:
                for minimum in values[3]:
                    result.add(m.Params(thr, bias, enable, minimum))
    return result


def choose_assumed(costs, base, others):
    """Picks int_assumed of each one-block slice so that the base set is told
    from as many of the other sets as possible; returns the choice and the sets
    that the slices cannot tell from the base."""
    left = set(others) - {base}
    choice = []
    for cost_int, cost_q, hit in costs:
        best = None
        for assumed in (0, 1):
            expected = m.decide(base, cost_int, cost_q, hit, 1, assumed)
            told = {p for p in left if m.decide(p, cost_int, cost_q, hit, 1, assumed) != expected}
            if best is None or len(told) > len(best[1]):
                best = (assumed, told)
        choice.append(best[0])
        left -= best[1]
    return choice, left


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Parameter sets chosen so that the decisions differ on ordinary content, also
# in a first picture, where no block can hit
SET_HASH = m.Params(hash_thr=8, cost_bias=0, reenc_enable=1, reenc_min_blocks=1)
SET_LENIENT = m.Params(hash_thr=127, cost_bias=255, reenc_enable=1, reenc_min_blocks=1)
SET_QUIET = m.Params(hash_thr=64, cost_bias=0, reenc_enable=0, reenc_min_blocks=1)
SET_HASH_ALL = m.Params(hash_thr=0, cost_bias=0, reenc_enable=1, reenc_min_blocks=3)
SET_MIDDLE = m.Params(hash_thr=127, cost_bias=100, reenc_enable=1, reenc_min_blocks=8)
SET_UNCOMMITTED = m.Params(hash_thr=0, cost_bias=255, reenc_enable=1, reenc_min_blocks=1)


def workload():
    case = Case("workload", [SET_HASH], watchdog_ns=400000)
    rng = np.random.default_rng(101)
    picture_a = Picture(11, 2, 1, screen_share=0.5)
    picture_b = Picture(12, 4, 1, screen_share=0.5)
    items = []
    blocks_a = []
    for cx in range(2):
        items.append(full_update(picture_a, 0, 0) if cx == 0 else slide_update(picture_a, cx, 0))
        blocks = ctu_blocks(picture_a, cx, 0)
        blocks_a.append(blocks)
        items += blocks
    mark_slices(blocks_a[0] + blocks_a[1], [64, 64], rng)
    blocks_b = []
    for cx in range(4):
        items.append(full_update(picture_b, 0, 0) if cx == 0 else slide_update(picture_b, cx, 0))
        blocks = ctu_blocks(picture_b, cx, 0)
        blocks_b += blocks
        items += blocks
    mark_slices(blocks_b, [128, 128], rng)
    segment = case.segment(items, fresh=True)

    records = case.records(segment)
    block_index = [i for i, r in enumerate(records) if r.kind == 0]
    hits = sum((r.value >> 75) & 1 for r in records if r.kind == 0)
    assert hits > 20, "workload: too few hash hits (%d)" % hits

    commit(case, 1)
    case.event(OP_SEGMENT, segment)
    case.event(OP_WAIT_RECORDS, 100)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    case.event(OP_WAIT_RECORDS, 300)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    # block interval: blocks 8 to 63 of the first CTU, window loaded ahead
    case.event(OP_FIGURE, FIGURE_BLOCK, block_index[8], block_index[63])
    # stream interval: from the last block of picture B's first CTU to its fourth
    first = block_index[128 + 63]
    last = block_index[128 + 4 * 64 - 1]
    case.event(OP_FIGURE, FIGURE_STREAM, first, last)
    return case


def reset_core():
    case = Case("reset_core", [SET_LENIENT, SET_QUIET, SET_UNCOMMITTED], watchdog_ns=200000)
    rng = np.random.default_rng(202)
    picture = Picture(21, 2, 1, screen_share=0.3)
    items = [full_update(picture, 0, 0)] + ctu_blocks(picture, 0, 0)
    blocks = items[1:]
    items.append(slide_update(picture, 1, 0))
    second = ctu_blocks(picture, 1, 0)
    mark_slices(blocks + second, [10, 1, 20, 1, 40, 30], rng)
    traffic = case.segment(items + second, fresh=True)

    restart_picture = Picture(22, 1, 1, screen_share=0.1)
    restart_blocks = ctu_blocks(restart_picture, 0, 0, zs=range(16))
    mark_slices(restart_blocks, [1, 3, 1, 5, 1, 5], rng)
    restart = case.segment([full_update(restart_picture, 0, 0)] + restart_blocks, fresh=True)
    require_distinct(case, restart, [0, 1, 2])
    more = more_traffic(case, 23, rng)

    # restart after a held write that was never committed: one-block slices
    # that tell the committed set from the held one and from every mix of them
    held_picture = Picture(24, 1, 1, screen_share=0.1)
    held_items = [full_update(held_picture, 0, 0)] + ctu_blocks(held_picture, 0, 0, zs=range(12))
    held_items[-1].desc.ctu_last = 1
    assumed, left = choose_assumed(block_costs(held_items), SET_QUIET,
                                   mixes([SET_QUIET, SET_UNCOMMITTED]))
    assert not left, "reset_core: restart cannot tell set 2 from %s" % left
    for block, value in zip(held_items[1:], assumed):
        block.desc.slice_start = 1
        block.desc.slice_end = 1
        block.desc.int_assumed = value
    held_items[1].desc.pic_start = 1
    held_restart = case.segment(held_items, fresh=True)

    # two commits leave the register side's handshake at rest in its second phase
    commit(case, 1)
    commit(case, 2)
    case.event(OP_SEGMENT, traffic)
    case.event(OP_WAIT_RECORDS, 52)
    reset(case, RESET_CORE, restart)
    case.event(OP_SNAPSHOT, SNAP_EITHER)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    case.event(OP_READ, m.REG_STATUS, 0, 0x7)
    # long reset: status, snapshot answered with zeros while the core is held
    case.event(OP_SEGMENT, more)
    case.event(OP_WAIT_RECORDS, 7)
    reset(case, RESET_CORE | RESET_BACKGROUND, restart, core_ps=900000)
    case.event(OP_POLL_STATUS, 0x1, 0x1, 0)
    case.event(OP_SNAPSHOT, SNAP_ZEROS)
    case.event(OP_READ, m.REG_STATUS, 0x7, 0x7)
    # a commit while the core is held is acknowledged at once; the reload delivers it
    case.event(OP_COMMIT, 1, 0, 1)
    case.event(OP_READ, m.REG_STATUS, 0x7, 0x7)
    case.event(OP_WAIT_RESET)
    case.event(OP_WAIT_SEGMENT)
    commit(case, 2)
    # a commit in the first cycles after a core reset meets the reload, or is
    # still taken as a commit during the reset; either way one whole set decides
    for step, delay in enumerate((0, 4, 8, 12, 16, 24)):
        target = 1 + step % 2
        case.event(OP_HELD, target)
        reset(case, RESET_CORE, restart)
        if delay:
            case.event(OP_DELAY, delay)
        case.event(OP_COMMIT, target, 1)
        case.event(OP_WAIT_SEGMENT)
    # minimum-length resets with blocks in the engines, a few ns apart
    for step in range(6):
        case.event(OP_WAIT_RECORDS, 2 + step)
        case.event(OP_DELAY, 3 * step + 1)
        reset(case, RESET_CORE, restart)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    case.event(OP_READ, m.REG_STATUS, 0, 0x7)
    case.event(OP_CHECK_HELD, 2)
    # held registers written after the last commit stay out of the reload
    case.event(OP_HELD, 3)
    case.event(OP_CHECK, CHECK_HELD, 0)
    reset(case, RESET_CORE, held_restart)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_CHECK_HELD, 3)
    case.event(OP_CHECK, CHECK_HELD, 1, 2)
    return case


def reset_reg():
    case = Case("reset_reg", [SET_LENIENT, SET_QUIET], watchdog_ns=200000)
    rng = np.random.default_rng(303)
    picture = Picture(31, 2, 1, screen_share=0.2)
    items = [full_update(picture, 0, 0)]
    first = ctu_blocks(picture, 0, 0)
    second = ctu_blocks(picture, 1, 0)
    mark_slices(first + second, [1, 7, 8, 1, 1, 14, 16, 12, 4, 1, 15, 9, 1, 6], rng)
    traffic = case.segment(items + first + [slide_update(picture, 1, 0)] + second, fresh=True)
    require_distinct(case, traffic, [0, 1, 2])

    commit(case, 1)
    case.event(OP_SEGMENT, traffic)
    case.event(OP_WAIT_RECORDS, 14)
    reset(case, RESET_REG)
    # access in the first clk_reg cycle after the reset
    case.event(OP_READ, m.REG_HASH_THR, 32, 0xFFFFFFFF)
    case.event(OP_CHECK_HELD, 0)
    case.event(OP_POLL_STATUS, 0x2, 0x0, 1)
    case.event(OP_WAIT_RECORDS, 40)
    # held writes alone change nothing
    case.event(OP_HELD, 2)
    case.event(OP_WAIT_RECORDS, 60)
    case.event(OP_COMMIT, 2, 1)
    case.event(OP_WAIT_RECORDS, 80)
    # a longer register reset while the core keeps deciding
    reset(case, RESET_REG, reg_ps=400000)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    case.event(OP_CHECK_HELD, 0)
    case.event(OP_POLL_STATUS, 0x2, 0x0, 1)
    case.event(OP_WAIT_RECORDS, 110)
    commit(case, 1)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    return case


def reset_both():
    case = Case("reset_both", [SET_LENIENT, SET_QUIET], watchdog_ns=200000)
    rng = np.random.default_rng(404)
    picture = Picture(41, 1, 1, screen_share=0.3)
    blocks = ctu_blocks(picture, 0, 0)
    mark_slices(blocks, [3, 1, 12, 20], rng)
    traffic = case.segment([full_update(picture, 0, 0)] + blocks, fresh=True)
    restart_picture = Picture(42, 1, 1, screen_share=0.1)
    restart_blocks = ctu_blocks(restart_picture, 0, 0, zs=range(16))
    mark_slices(restart_blocks, [1, 2, 1, 4, 1, 7], rng)
    restart = case.segment([full_update(restart_picture, 0, 0)] + restart_blocks, fresh=True)
    require_distinct(case, restart, [0, 1, 2])
    more = more_traffic(case, 43, rng)

    commit(case, 1)
    case.event(OP_SEGMENT, traffic)
    case.event(OP_WAIT_RECORDS, 30)
    reset(case, RESET_CORE | RESET_REG, restart)
    case.event(OP_READ, m.REG_HASH_THR, 32, 0xFFFFFFFF)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_CHECK_HELD, 0)
    # core held longer: the reload waits for the core
    commit(case, 2)
    case.event(OP_SEGMENT, more)
    case.event(OP_WAIT_RECORDS, 5)
    reset(case, RESET_CORE | RESET_REG | RESET_BACKGROUND, restart, core_ps=400000)
    case.event(OP_DELAY, 100)
    case.event(OP_POLL_STATUS, 0x1, 0x1, 0)
    case.event(OP_READ, m.REG_STATUS, 0x1, 0x1)
    case.event(OP_CHECK_HELD, 0)
    case.event(OP_WAIT_RESET)
    case.event(OP_WAIT_SEGMENT)
    # register side held longer: desc_ready waits for the reload
    commit(case, 1)
    case.event(OP_SEGMENT, more)
    case.event(OP_WAIT_RECORDS, 9)
    reset(case, RESET_CORE | RESET_REG, restart, reg_ps=300000)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    case.event(OP_READ, m.REG_STATUS, 0, 0x7)
    return case


def sweep(handshake, name, seed, span_ns, reg_step_ns, core_step_ns, both_step_ns, probe_every):
    """Minimum-length resets started in every cycle of one register handshake."""
    case = Case(name, [SET_LENIENT, SET_QUIET], watchdog_ns=400000)
    rng = np.random.default_rng(seed)
    picture = Picture(seed, 3, 1, screen_share=0.0)

    # register resets: window resident, one-block slices continue between iterations
    chain_blocks = [block for cx in range(3) for block in ctu_blocks(picture, cx, 0, rng=rng)]
    for block in chain_blocks:
        block.desc.slice_start = 1
        block.desc.slice_end = 1
        block.desc.int_assumed = int(rng.integers(0, 2))
    chain_blocks[0].desc.pic_start = 1
    chain = [full_update(picture, 0, 0)]
    position = 0
    chain_costs = block_costs(chain + chain_blocks[:64] + [slide_update(picture, 1, 0)] + chain_blocks[64:128]
                              + [slide_update(picture, 2, 0)] + chain_blocks[128:])
    all_mixes = mixes([m.RESET_PARAMS, SET_LENIENT, SET_QUIET])
    untold = []

    def after_reg_reset(count):
        """One-block slices after a register reset, told from both stale sets."""
        costs = chain_costs[position:position + count]
        assumed, left = choose_assumed(costs, m.RESET_PARAMS, all_mixes)
        assert SET_LENIENT not in left and SET_QUIET not in left, \
            "%s: probe at block %d cannot tell a stale set" % (name, position)
        untold.append(len(left))
        for block, value in zip(chain_blocks[position:position + count], assumed):
            block.desc.int_assumed = value
        return next_probe(count)

    def next_probe(count):
        nonlocal position, chain
        items = chain
        chain = []
        for _ in range(count):
            block = chain_blocks[position]
            items.append(block)
            position += 1
            if block.desc.ctu_last and position < len(chain_blocks):
                items.append(slide_update(picture, position // 64, 0))
        return case.segment(items, fresh=(position == count))

    commit(case, 1)
    case.event(OP_HANDSHAKE, handshake, span_ns)
    first = next_probe(2)
    case.event(OP_SEGMENT, first)
    case.event(OP_WAIT_SEGMENT)
    if handshake == HANDSHAKE_COMMIT:
        case.event(OP_CHECK, CHECK_REG_RESET, 0)
    iteration = 0
    for offset_ps in range(0, span_ns * 1000, reg_step_ns * 1000):
        target = 1 + iteration % 2
        if handshake == HANDSHAKE_COMMIT:
            case.event(OP_HELD, target)
        case.event(OP_SWEEP, 2 | (handshake << 8) | (target << 16), offset_ps + 70, NONE)
        case.event(OP_POLL_STATUS, 0x2, 0x0, 1)
        if iteration % 4 == 0:
            case.event(OP_CHECK_HELD, 0)
        if handshake == HANDSHAKE_SNAPSHOT:
            case.event(OP_SNAPSHOT, SNAP_RUNNING)
            case.event(OP_SEGMENT, next_probe(1))
        else:
            case.event(OP_SEGMENT, after_reg_reset(3))
        case.event(OP_WAIT_SEGMENT)
        if handshake == HANDSHAKE_COMMIT:
            commit(case, target)
            case.event(OP_SEGMENT, next_probe(1))
            case.event(OP_WAIT_SEGMENT)
            if iteration % 8 == 7:
                case.event(OP_SNAPSHOT, SNAP_RUNNING)
        iteration += 1
    if handshake == HANDSHAKE_COMMIT:
        case.event(OP_CHECK, CHECK_REG_RESET, 1)
        print("%s: %d parameter mixes, at most %d not told from the reset values after a register reset"
              % (name, len(all_mixes) - 1, max(untold)))

    # core resets and both resets: a probe restarts the traffic now and then
    restart_picture = Picture(seed + 5, 1, 1, screen_share=0.0)
    restart, _ = probe_segment(case, seed + 6, list(range(4)), fresh=True, picture=restart_picture)
    require_distinct(case, restart, [0, 1, 2])
    for kind, step_ns in ((1, core_step_ns), (3, both_step_ns)):
        iteration = 0
        for offset_ps in range(0, span_ns * 1000, step_ns * 1000):
            target = 1 + iteration % 2
            probe = iteration % probe_every == probe_every - 1
            if handshake == HANDSHAKE_COMMIT:
                case.event(OP_HELD, target)
            case.event(OP_SWEEP, kind | (handshake << 8) | (target << 16), offset_ps + 70,
                       restart if probe else NONE)
            if kind == 3:
                case.event(OP_CHECK_HELD, 0)
            if probe:
                case.event(OP_WAIT_SEGMENT)
                if handshake == HANDSHAKE_SNAPSHOT:
                    case.event(OP_SNAPSHOT, SNAP_RUNNING)
            iteration += 1
    case.event(OP_READ, m.REG_STATUS, 0, 0x3)
    return case


def hash_case():
    case = Case("hash", [SET_HASH, SET_MIDDLE], watchdog_ns=300000)
    rng = np.random.default_rng(505)

    # blocks on shared presence-table words: same word, other bit, and equal hashes
    pool = {}
    words = {}
    while True:
        pixels = rng.integers(0, 256, size=(8, 8))
        value = m.crc16(bytes(int(v) for v in pixels.reshape(-1)))
        pool.setdefault(value, pixels)
        words.setdefault(value >> 6, set()).add(value)
        shared = [w for w, values in words.items() if len(values) >= 3]
        if len(shared) >= 6:
            break
    groups = [sorted(words[w])[:3] for w in shared[:6]]

    picture = Picture(51, 5, 1, screen_share=0.6)

    def ctu(cx, contents, slices, pic_start=True, replay=0, int_assumed=None):
        blocks = ctu_blocks(picture, cx, 0, zs=range(len(contents)) if len(contents) < 64 else
                            range(64), rng=rng)
        for block, content in zip(blocks, contents):
            if content is not None:
                block.pixels = np.asarray(content, dtype=np.int64)
        return mark_slices(blocks, slices, rng, pic_start=pic_start, replay=replay,
                           int_assumed=int_assumed)

    # picture 1: pairs of blocks on one word, back to back and one apart
    first = []
    for a, b, c in groups:
        first += [pool[a], pool[b], GLYPHS[0], pool[a]]
    first += [None] * (32 - len(first))
    # picture 2: looks up picture 1; the third value of each word was never inserted
    second = []
    for a, b, c in groups:
        second += [pool[b], pool[c], pool[a], GLYPHS[0]]
    second += [pool[groups[0][0]]] * 4 + [None] * 4
    # picture 3: the values of picture 2 only (picture 1's table is cleared)
    third = []
    for a, b, c in groups:
        third += [pool[c], GLYPHS[1], pool[a], pool[b]]
    third += [None] * (32 - len(third))
    # picture 4 also looks for values that only picture 3's second slice inserted,
    # which a swap at the re-encode would have lost
    fourth = [pool[groups[1][2]], pool[groups[2][0]], GLYPHS[1], GLYPHS[0],
              pool[groups[3][0]], pool[groups[4][2]], pool[groups[5][0]]] + [None] * 9

    items = [full_update(picture, 0, 0)]
    items += ctu(0, first, [5, 1, 9, 17])
    items.append(slide_update(picture, 1, 0))
    second_blocks = ctu(1, second, [4, 4, 4, 4, 16])
    # replay is read only with pic_start
    second_blocks[8].desc.replay = 1
    second_blocks[9].desc.replay = 1
    items += second_blocks
    items.append(slide_update(picture, 2, 0))
    third_blocks = ctu(2, third, [11, 21])
    items += third_blocks
    # re-encode of picture 3's first slice, with the other int_assumed
    items.append(slide_update(picture, 3, 0))
    replay_blocks = ctu(3, third[:11], [11], replay=1)
    for original, again in zip(third_blocks, replay_blocks):
        again.pixels = original.pixels.copy()
        again.desc.replay = 1
        again.desc.mv_x, again.desc.mv_y = original.desc.mv_x + 1, original.desc.mv_y
        if again.desc.slice_start:
            again.desc.int_assumed = 1 - original.desc.int_assumed
    items += replay_blocks
    items.append(slide_update(picture, 4, 0))
    items += ctu(4, fourth, [16])
    segment = case.segment(items, fresh=True)

    def slice_hits(records):
        return [m.unpack_record(r.value)["hits"] for r in records if r.kind == 1]

    def swapped_hits(items):
        """Slice hits of the same stream where every pic_start swaps the tables."""
        model = m.AmvrModel()
        records = []
        for item in items:
            if isinstance(item, Update):
                model.update(item.header, item.beats)
            else:
                desc = m.Descriptor(**vars(item.desc))
                desc.replay = 0
                records += model.block(desc, item.pixels)
        return slice_hits(records)

    records = case.records(segment)
    hits = slice_hits(records)
    wrong = swapped_hits(items)
    # slices: picture 1 (4), picture 2 (5), picture 3 (2), replay (1), picture 4 (1)
    assert hits[0:4] == [0, 0, 0, 0], hits
    assert hits[9] == hits[11], hits
    assert sum(hits[4:9]) > 10 and hits[12] >= 4, hits
    assert wrong[11] != hits[11] and wrong[12] != hits[12], (hits, wrong)
    slice_index = [i for i, r in enumerate(records) if r.kind == 1]

    # after a core reset, a first pic_start with replay starts without a swap, so
    # the next picture finds no built table
    fresh_picture = Picture(52, 2, 1, screen_share=0.6)
    fresh_first = ctu_blocks(fresh_picture, 0, 0, zs=range(16), rng=rng)
    mark_slices(fresh_first, [6, 10], rng, replay=1)
    fresh_second = ctu_blocks(fresh_picture, 1, 0, zs=range(16), rng=rng)
    for block, earlier in zip(fresh_second, fresh_first):
        block.pixels = earlier.pixels.copy()
    mark_slices(fresh_second, [16], rng)
    fresh_items = [full_update(fresh_picture, 0, 0)] + fresh_first + \
                  [slide_update(fresh_picture, 1, 0)] + fresh_second
    fresh = case.segment(fresh_items, fresh=True)
    fresh_hits = slice_hits(case.records(fresh))
    fresh_wrong = swapped_hits(fresh_items)
    assert fresh_hits[2] == 0 and fresh_wrong[2] > 0, (fresh_hits, fresh_wrong)

    # after a core reset, blocks ahead of the first pic_start are neither looked
    # up nor inserted; the picture that starts after them is built as usual
    early_picture = Picture(53, 2, 1, screen_share=0.6)
    early_first = ctu_blocks(early_picture, 0, 0, zs=range(16), rng=rng)
    mark_slices(early_first, [6, 10], rng, pic_start=False)
    early_first[6].desc.pic_start = 1
    early_second = ctu_blocks(early_picture, 1, 0, zs=range(16), rng=rng)
    for block, earlier in zip(early_second, early_first):
        block.pixels = earlier.pixels.copy()
    mark_slices(early_second, [16], rng)
    early = case.segment([full_update(early_picture, 0, 0)] + early_first +
                         [slide_update(early_picture, 1, 0)] + early_second, fresh=True)
    early_records = [m.unpack_record(r.value) for r in case.records(early) if r.kind == 0]
    assert not any(r["hit"] for r in early_records[:16]), early_records[:16]
    assert sum(r["hit"] for r in early_records[16 + 6:]) >= 8, early_records[16:]

    commit(case, 1)
    case.event(OP_CHECK, CHECK_REPLAY, 0)
    case.event(OP_SEGMENT, segment)
    case.event(OP_WAIT_RECORDS, 60)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_CHECK, CHECK_REPLAY, 1, slice_index[9] | (slice_index[11] << 16))
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    reset(case, RESET_CORE, fresh)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    reset(case, RESET_CORE, early)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    return case


def slices_case():
    sets = [SET_LENIENT, SET_QUIET, SET_HASH_ALL, SET_MIDDLE, SET_HASH]
    case = Case("slices", sets, watchdog_ns=300000)
    rng = np.random.default_rng(606)
    picture = Picture(61, 2, 1, screen_share=0.5)
    first = ctu_blocks(picture, 0, 0)
    second = ctu_blocks(picture, 1, 0)
    lengths = [1, 1, 1, 2, 1, 5, 1, 1, 9, 1, 3, 1, 1, 1, 6, 1, 12, 1, 2, 1, 1, 4,
               1, 1, 1, 8, 1, 1, 2, 7, 1, 1, 1, 10, 1, 3, 1, 1, 5, 1, 1]
    mark_slices(first + second, lengths, rng)
    items = [full_update(picture, 0, 0)] + first + [slide_update(picture, 1, 0)] + second
    segment = case.segment(items, fresh=True)
    require_distinct(case, segment, range(6))

    records = case.records(segment)
    total = len(records)
    case.event(OP_STALLS, STALL_RESULT)
    commit(case, 1)
    case.event(OP_SEGMENT, segment)
    schedule = [(6, 2), (13, 3), (14, 4), (22, 5), (30, 1), (37, 2)]
    for wait, target in schedule:
        case.event(OP_WAIT_RECORDS, wait)
        commit(case, target)
    # back-to-back held writes: the last value of each register is committed
    case.event(OP_WAIT_RECORDS, 50)
    case.event(OP_HELD, 3)
    case.event(OP_HELD, 5)
    case.event(OP_COMMIT, 5, 1)
    case.event(OP_HELD, 4)
    case.event(OP_COMMIT, 4, 1)
    case.event(OP_COMMIT, 4, 1)
    case.event(OP_HELD, 1)
    case.event(OP_WAIT_RECORDS, 70)
    case.event(OP_CHECK_HELD, 1)
    case.event(OP_COMMIT, 1, 1)
    case.event(OP_WAIT_RECORDS, 90)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    for wait, target in [(100, 3), (110, 0), (118, 2), (125, 5)]:
        case.event(OP_WAIT_RECORDS, min(wait, total - 1))
        commit(case, target)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    return case


def window_case():
    case = Case("window", [SET_MIDDLE], watchdog_ns=300000)
    rng = np.random.default_rng(707)

    specials_x = [-128, -33, -32, -28, -27, 0, 27, 28, 32, 127]
    specials_y = [-128, -32, -28, -27, 0, 27, 28, 32, 127]

    def edge_vector(z, blk_x, blk_y):
        x0, y0 = 8 * blk_x, 8 * blk_y
        (x_low, x_high), (y_low, y_high) = m.vector_bounds(blk_x, blk_y)
        choice = z % 8
        if choice == 0:
            return x_low, y_low
        if choice == 1:
            return x_low - 1, y_high + 1
        if choice == 2:
            return x_high, y_high
        if choice == 3:
            return x_high + 1, y_low - 1
        if choice == 4:
            return specials_x[(z // 8) % len(specials_x)], 0
        if choice == 5:
            return 0, specials_y[(z // 8) % len(specials_y)]
        if choice == 6:
            return specials_x[(z // 8 + 3) % len(specials_x)], specials_y[(z // 8 + 5) % len(specials_y)]
        return -27 - x0 - int(rng.integers(0, 6)), int(rng.integers(-27, 28)) - y0 // 2

    # top-left CTUs: edge vectors on every side, z >= 48 blocks pulled to the left;
    # in the first CTU they are legal for z < 48 but would read the columns that the
    # first half of the next slide overwrites
    def late_vector(z, blk_x, blk_y):
        if z == 63:
            return -64, 0
        if z >= 48 and z % 3 == 0:
            return -27 - 8 * blk_x + 1 + z % 7, int(rng.integers(-8, 9))
        return edge_vector(z, blk_x, blk_y)

    picture = Picture(71, 3, 1, screen_share=0.2)
    items = [full_update(picture, 0, 0)]
    for cx in range(2):
        if cx:
            items.append(slide_update(picture, cx, 0))
        items += mark_slices(ctu_blocks(picture, cx, 0, vector=late_vector if cx == 0 else edge_vector),
                             [32, 32], rng, pic_start=(cx == 0))
    segment = case.segment(items, fresh=True)
    late = [b.desc for b in items[1:65] if b.desc.z >= 48 and -27 - 8 * b.desc.blk_x <= b.desc.mv_x < 5 - 8 * b.desc.blk_x]
    assert len(late) >= 5 and any(d.z == 63 and d.mv_x == -64 for d in late), len(late)
    assert all(m.clamp_vector(d.blk_x, d.blk_y, d.mv_x, d.mv_y)[0] == 5 - 8 * d.blk_x for d in late)
    ctu_last_record = [i for i, r in enumerate(case.records(segment)) if r.kind == 0 and r.ctu_last][0]

    # bottom CTU row of a 4,320-line picture: 32 blocks per CTU
    bottom = Picture(72, 3, 1, screen_share=0.3)
    items = [full_update(bottom, 0, 0)]
    for cx in range(3):
        if cx:
            items.append(slide_update(bottom, cx, 0))
        blocks = ctu_blocks(bottom, cx, 0, zs=range(32), vector=edge_vector)
        items += mark_slices(blocks, [32], rng, pic_start=(cx == 0))
    bottom_segment = case.segment(items, fresh=False)

    records = case.records(segment) + case.records(bottom_segment)
    clamps = sum((r.value >> 76) & 1 for r in records if r.kind == 0)
    assert clamps > 30, clamps

    commit(case, 1)
    # the slide after the full window: header at 2,049; its first half must stream
    # while blocks 48 to 63 of the first CTU are refined
    case.event(OP_SLIDE_WATCH, 1 + m.FULL_WINDOW_BEATS, ctu_last_record)
    case.event(OP_CHECK, CHECK_CLAMP, 0)
    case.event(OP_SEGMENT, segment)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_CHECK, CHECK_CLAMP, 1)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    case.event(OP_SEGMENT, bottom_segment)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    return case


def regmap_case():
    case = Case("regmap", [SET_HASH_ALL, SET_HASH], watchdog_ns=300000)
    rng = np.random.default_rng(808)
    picture = Picture(81, 3, 1, screen_share=0.5)
    blocks = ctu_blocks(picture, 0, 0)
    mark_slices(blocks, [20, 1, 30, 13], rng)
    second = ctu_blocks(picture, 1, 0)
    mark_slices(second, [64], rng, pic_start=False)
    third = ctu_blocks(picture, 2, 0)
    mark_slices(third, [40, 24], rng, pic_start=False)
    segment = case.segment([full_update(picture, 0, 0)] + blocks +
                           [slide_update(picture, 1, 0)] + second +
                           [slide_update(picture, 2, 0)] + third, fresh=True)

    # reset values of every address, then writes everywhere
    case.event(OP_REGMAP)
    # the bus changes after reg_ack while reg_req is still high
    case.event(OP_LATE_RELEASE, 24, 4)
    case.event(OP_HELD, 1)
    case.event(OP_CHECK_HELD, 1)
    case.event(OP_WRITE_UNMAPPED, 0xA5A5A5A5)
    case.event(OP_REGMAP)
    # held registers keep only their listed bits
    for register, mask in zip(m.HELD_REGISTERS, m.HELD_MASKS):
        case.event(OP_WRITE, register, 0xFFFFFFFF)
        case.event(OP_READ, register, mask, 0xFFFFFFFF)
    case.event(OP_WRITE, m.REG_HASH_THR, 0x7F)
    case.event(OP_WRITE, m.REG_COST_BIAS, 0xFF)
    case.event(OP_WRITE, m.REG_REENC_ENABLE, 0x0)
    case.event(OP_WRITE, m.REG_REENC_MIN_BLOCKS, 0xFFFFF)
    case.event(OP_REGMAP, 1)
    case.event(OP_COMMIT, 1)
    # the pixel buffer holds 128 blocks ahead of the descriptors
    case.event(OP_SEGMENT_AHEAD, segment, 128 * 8)
    case.event(OP_WAIT_RECORDS, 10)
    # the snapshot holds while blocks keep arriving between slow reads
    case.event(OP_SNAPSHOT, SNAP_RUNNING, 300)
    case.event(OP_WAIT_RECORDS, 40)
    case.event(OP_SNAPSHOT, SNAP_RUNNING, 0)
    case.event(OP_REGMAP, 1)
    case.event(OP_WAIT_RECORDS, 100)
    case.event(OP_SNAPSHOT, SNAP_RUNNING, 150)
    case.event(OP_WAIT_SEGMENT)
    case.event(OP_SNAPSHOT, SNAP_RUNNING, 0)
    case.event(OP_REGMAP, 1)
    # snapshot while the core is held in reset
    reset(case, RESET_CORE | RESET_BACKGROUND, NONE, core_ps=600000)
    case.event(OP_POLL_STATUS, 0x1, 0x1, 0)
    case.event(OP_SNAPSHOT, SNAP_ZEROS)
    case.event(OP_REGMAP, 1)
    # writes to read-only registers are ignored, also while STATUS[2] is set
    case.event(OP_WRITE, m.REG_STATUS, 0)
    case.event(OP_WRITE, m.REG_STATUS, 0xFFFFFFFF)
    case.event(OP_WRITE, m.REG_ID, 0)
    case.event(OP_READ, m.REG_STATUS, 0x4, 0x4)
    case.event(OP_READ, m.REG_ID, m.ID_VALUE, 0xFFFFFFFF)
    case.event(OP_WAIT_RESET)
    case.event(OP_POLL_STATUS, 0x3, 0x0, 1)
    case.event(OP_READ, m.REG_STATUS, 0x4, 0x7)
    case.event(OP_SNAPSHOT, SNAP_RUNNING)
    case.event(OP_READ, m.REG_STATUS, 0x0, 0x7)
    case.event(OP_REGMAP)
    return case


RUNS = {
    "workload": workload,
    "reset_core": reset_core,
    "reset_reg": reset_reg,
    "reset_both": reset_both,
    "sweep_commit": lambda: sweep(HANDSHAKE_COMMIT, "sweep_commit", 909, 64, 2, 1, 2, 16),
    "sweep_snapshot": lambda: sweep(HANDSHAKE_SNAPSHOT, "sweep_snapshot", 919, 64, 2, 1, 2, 16),
    "hash": hash_case,
    "slices": slices_case,
    "window": window_case,
    "regmap": regmap_case,
}


def explain(name, segment, index):
    """Prints how the model reached one expected record, for reading a mismatch."""
    case = RUNS[name]()
    records = case.records(segment)
    record = records[index]
    print(m.unpack_record(record.value))
    if record.kind == 1:
        for set_index, (params, decision) in enumerate(zip(case.sets, record.decisions)):
            print("set %d %s: flag %d reencode %d" % (set_index, params, decision[0], decision[1]))
        print("blocks %d int_assumed %d" % (record.blocks, record.int_assumed))
        return
    ordinal = sum(1 for r in records[:index] if r.kind == 0)
    desc = m.Descriptor.unpack(case.segments[segment].desc[ordinal])
    print(desc, "clamped to", m.clamp_vector(desc.blk_x, desc.blk_y, desc.mv_x, desc.mv_y))
    print("hash 0x%04x" % record.hash_value)
    for vector, value in record.refinement.candidates:
        print("  candidate (%4d, %4d) satd %d" % (vector[0], vector[1], value))


def main(names):
    if names[:1] == ["--explain"]:
        explain(names[1], int(names[2]), int(names[3]))
        return
    for name in names or RUNS:
        case = RUNS[name]()
        path = case.write()
        blocks = sum(len(s.desc) for s in case.segments)
        print("%-16s %6d blocks %4d events %8d bytes" %
              (name, blocks, len(case.events), os.path.getsize(path)))


if __name__ == "__main__":
    main(sys.argv[1:])
