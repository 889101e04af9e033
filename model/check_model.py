#!/usr/bin/env python3
# ==============================================================================
# check_model.py
# Hand-computed cases for the reference model
# ==============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rigel_model  # noqa: E402
from rigel_model import (  # noqa: E402
    BANKS, PAGES, PAGE_WORDS, Engine, SlotState, average, block_exponent,
    capture_start_packet, decode_packet, gate_packet, interleave, mode_packet,
    normalise, pack_exponents, pack_mantissas, page_address, page_bank,
    page_index, page_pair, page_read_packet, page_slot, run, status_read_packet,
    unpack_exponents, unpack_mantissas, unpack_sample, unpack_status,
)

failures = []
checked = 0


def expect(name, got, want):
    global checked
    checked += 1
    if got != want:
        failures.append(name)
        print("FAIL %s\n  got  %r\n  want %r" % (name, got, want))


# ------------------------------------------------------------------------------
# Stimulus building
# ------------------------------------------------------------------------------

def setup(decimation_code=0, window_code=0, gates=()):
    words = [mode_packet(decimation_code, window_code)]
    words += [gate_packet(transmitter, start, length) for transmitter, start, length in gates]
    words.append(capture_start_packet())
    return [(0, "packet", word) for word in words]


def tracks(groups, levels):
    return [[levels[channel]] * groups for channel in range(4)]


def place(track, first_group, values):
    track[first_group:first_group + len(values)] = values


def page_image(blocks, exponents_low, exponents_high=0):
    words = [None] * PAGE_WORDS
    for block, mantissas in enumerate(blocks):
        words[block] = pack_mantissas(mantissas)
    words[28] = exponents_low
    words[29] = exponents_high
    return words


def ramp(groups, channel):
    return [group - 16 + 100 * channel for group in range(groups)]


# ------------------------------------------------------------------------------
# Memory map
# ------------------------------------------------------------------------------

def check_page_map():
    indices = []
    locations = set()
    for row in range(16):
        for column in range(row, 16):
            page = page_index(row, column)
            indices.append(page)
            expect("page pair %d" % page, page_pair(page), (row, column))
            expect("page symmetric %d" % page, page_index(column, row), page)
            for word in range(PAGE_WORDS):
                locations.add((page_bank(page), page_address(page, word)))
    expect("page indices", sorted(indices), list(range(PAGES)))
    expect("page locations distinct", len(locations), PAGES * PAGE_WORDS)
    expect("bank range", sorted({bank for bank, _ in locations}), list(range(BANKS)))
    expect("address range", (min(a for _, a in locations), max(a for _, a in locations)), (0, 509))
    expect("slot range", (page_slot(0), page_slot(135)), (0, 16))
    expect("page (0,0)", page_index(0, 0), 0)
    expect("page (0,15)", page_index(0, 15), 15)
    expect("page (1,1)", page_index(1, 1), 16)
    expect("page (2,5)", page_index(2, 5), 34)
    expect("page (15,15)", page_index(15, 15), 135)
    expect("page 34 location", (page_bank(34), page_address(34, 29)), (2, 149))


# ------------------------------------------------------------------------------
# Half-band stages
# ------------------------------------------------------------------------------

def filter_outputs(samples, decimation):
    slot = SlotState()
    return [slot.filter(sample)[decimation] for sample in samples]


def check_half_band():
    for level in (0, 1, -1, 5, -7, 1000, 2047, -2048):
        first = filter_outputs([level] * 40, 2)
        second = filter_outputs([level] * 40, 4)
        expect("stage 1 dc %d" % level, first[6:], [level] * 34)
        expect("stage 2 dc %d" % level, second[18:], [level] * 22)

    impulse = [64] + [0] * 12
    expect("stage 1 impulse 64", filter_outputs(impulse, 2)[:8], [-2, 0, 18, 32, 18, 0, -2, 0])

    impulse = [1024] + [0] * 24
    expect("stage 1 impulse 1024", filter_outputs(impulse, 2)[:8], [-32, 0, 288, 512, 288, 0, -32, 0])
    expect("stage 2 impulse 1024", filter_outputs(impulse, 4)[:20],
           [1, 0, -9, -16, -18, 0, 66, 144, 216, 256, 216, 144, 66, 0, -18, -16, -9, 0, 1, 0])

    line = [3 * index - 700 for index in range(40)]
    expect("stage 1 ramp delay", filter_outputs(line, 2)[6:], line[3:37])
    expect("stage 2 ramp delay", filter_outputs(line, 4)[18:], line[9:31])


# ------------------------------------------------------------------------------
# Block floating point
# ------------------------------------------------------------------------------

def check_block_float():
    cases = [
        ([0] * 8,                                0, [0] * 8),
        ([127, -128, 0, 0, 0, 0, 0, 0],          0, [127, -128, 0, 0, 0, 0, 0, 0]),
        ([128, 0, 0, 0, 0, 0, 0, 0],             1, [64, 0, 0, 0, 0, 0, 0, 0]),
        ([-129, 0, 0, 0, 0, 0, 0, 0],            1, [-64, 0, 0, 0, 0, 0, 0, 0]),
        ([200, 3, -3, 1, -1, 2, -2, 0],          1, [100, 2, -1, 1, 0, 1, -1, 0]),
        ([255, 0, 0, 0, 0, 0, 0, 0],             1, [127, 0, 0, 0, 0, 0, 0, 0]),
        ([-256, 0, 0, 0, 0, 0, 0, 0],            1, [-128, 0, 0, 0, 0, 0, 0, 0]),
        ([-257, 6, 0, 0, 0, 0, 0, 0],            2, [-64, 2, 0, 0, 0, 0, 0, 0]),
        ([511, -5, 0, 0, 0, 0, 0, 0],            2, [127, -1, 0, 0, 0, 0, 0, 0]),
        ([4095, 16, 15, -16, -17, 0, 0, 0],      5, [127, 1, 0, 0, -1, 0, 0, 0]),
        ([-4096, 48, 47, -48, -49, 0, 0, 0],     5, [-128, 2, 1, -1, -2, 0, 0, 0]),
        ([2048, 0, 0, 0, 0, 0, 0, 0],            5, [64, 0, 0, 0, 0, 0, 0, 0]),
        ([2047, 0, 0, 0, 0, 0, 0, 0],            4, [127, 0, 0, 0, 0, 0, 0, 0]),
        ([2032, 0, 0, 0, 0, 0, 0, 0],            4, [127, 0, 0, 0, 0, 0, 0, 0]),
        ([-2048, 0, 0, 0, 0, 0, 0, 0],           4, [-128, 0, 0, 0, 0, 0, 0, 0]),
        ([-2049, 0, 0, 0, 0, 0, 0, 0],           5, [-64, 0, 0, 0, 0, 0, 0, 0]),
    ]
    for samples, exponent, mantissas in cases:
        expect("exponent %r" % samples, block_exponent(samples), exponent)
        expect("normalise %r" % samples, normalise(samples), (exponent, mantissas))

    expect("mantissa word", pack_mantissas([1, -1, 127, -128, 0, 2, -2, 64]), 0x40FE0200807FFF01)
    expect("mantissa unpack", unpack_mantissas(0x40FE0200807FFF01), [1, -1, 127, -128, 0, 2, -2, 64])
    exponents = [block % 6 for block in range(28)]
    low, high = pack_exponents(exponents)
    expect("exponent word 28", low, 0x3210543210543210)
    expect("exponent word 29", high, 0x321054321054)
    expect("exponent unpack", unpack_exponents(low, high), exponents)


def check_average():
    expect("unpack -128 e5", unpack_sample(-128, 5), -4096)
    expect("unpack 127 e5", unpack_sample(127, 5), 4064)
    expect("unpack -1 e2", unpack_sample(-1, 2), -4)
    pairs = [((3, 4), 4), ((-3, -4), -3), ((-3, 2), 0), ((-1, 0), 0), ((-2, -1), -1),
             ((1, 0), 1), ((-4096, -4096), -4096), ((4064, 4095), 4080), ((-4096, 4095), 0)]
    for (old, new), want in pairs:
        expect("average %d %d" % (old, new), average(old, new), want)


# ------------------------------------------------------------------------------
# Host packets and status
# ------------------------------------------------------------------------------

def check_packets():
    expect("gate encode", gate_packet(3, 1000, 224), 0x1303E8E0)
    expect("gate decode", decode_packet(0x1303E8E0),
           ("gate", {"transmitter": 3, "start": 1000, "length": 224}))
    expect("gate length 0", decode_packet(0x13000000)[0], None)
    expect("gate length 225", decode_packet(0x130000E1)[0], None)
    expect("mode decode", decode_packet(0x20000021),
           ("mode", {"decimation_code": 1, "window_code": 2}))
    expect("mode decimation 3", decode_packet(0x20000003)[0], None)
    expect("page read 135", decode_packet(0x30000087), ("page_read", {"page": 135}))
    expect("page read 136", decode_packet(0x30000088)[0], None)
    expect("capture start", decode_packet(0x40000000)[0], "capture_start")
    expect("status read", decode_packet(0x50000000)[0], "status_read")
    for opcode in (0x0, 0x6, 0x7, 0xF):
        expect("opcode %X" % opcode, decode_packet(opcode << 28)[0], None)


def check_status():
    engine = Engine()
    for _ in range(300):
        engine.packet(0x00000000)
    for _ in range(70000):
        engine.count("dropped_frames")
    engine.count("no_baseline")
    engine.count("abandoned_pages")
    engine.count("abandoned_pages")
    expect("status word", engine.status(), 0xFF00_0002_0001_FFFF)
    expect("status fields", unpack_status(engine.status()),
           {"dropped_frames": 65535, "no_baseline": 1, "abandoned_pages": 2,
            "lost_blocks": 0, "bad_packets": 255})
    engine.capture_start()
    expect("status cleared", engine.status(), 0)


# ------------------------------------------------------------------------------
# Direct then merged page
# ------------------------------------------------------------------------------

FIRST_PASS  = [100, -100, 127, 128, 0, 0, 0, 0, 300, -5]
SECOND_PASS = [100, 100, -128, 128, 1, -1, 3, 3, 300, 6]


def two_fire_lane(frame_groups=(8, 38)):
    channels = tracks(60, (0, 10, 0, 0))
    place(channels[0], 18, [-20] * 42)
    place(channels[0], 38, [-20 + value for value in SECOND_PASS])
    place(channels[1], 8, [10 + value for value in FIRST_PASS])
    return interleave(channels, frame_groups=frame_groups)


def check_direct_then_merged():
    events = setup(gates=[(0, 0, 10), (1, 0, 8)])
    events.append((120, "packet", page_read_packet(1)))
    events.append((240, "packet", page_read_packet(1)))
    events.append((240, "packet", status_read_packet()))
    result = run([two_fire_lane(), [], [], []], events, transmit=[[0, 1], [], [], []])

    direct = page_image([[50, -50, 64, 64, 0, 0, 0, 0], [75, -1, 0, 0, 0, 0, 0, 0]], 0x21)
    merged = page_image([[50, 0, 0, 64, 1, 0, 1, 1], [75, 0, 0, 0, 0, 0, 0, 0]], 0x21)
    expect("direct page", result.messages[0], ("page", 1, direct, True))
    expect("merged page", result.messages[1], ("page", 1, merged, True))
    expect("merged status", result.messages[2], ("status", 0))
    expect("merged notices", result.notices,
           [(0, False), (1, False), (2, False), (3, False),
            (16, False), (17, False), (18, False), (1, True)])
    expect("merged image", [result.memory[1][address] for address in range(30)], merged)


def check_combined_notices():
    events = setup(gates=[(0, 0, 10), (1, 0, 8)])
    result = run([two_fire_lane(), [], [], []], events, transmit=[[0, 1], [], [], []], host_ready=False)
    expect("combined notices", result.notices,
           [(0, False), (1, True), (2, False), (3, False), (16, False), (17, False), (18, False)])

    events.append((100, "drain", 2))
    result = run([two_fire_lane(), [], [], []], events, transmit=[[0, 1], [], [], []], host_ready=False)
    expect("partial drain", result.notices,
           [(0, False), (1, False), (1, True), (2, False), (3, False),
            (16, False), (17, False), (18, False)])

    # A direct pass after the merged one keeps the merged flag
    lane = two_fire_lane(frame_groups=(8, 38, 50))
    events = setup(gates=[(0, 0, 10), (1, 0, 8)])
    result = run([lane, [], [], []], events, transmit=[[0, 1, 0], [], [], []], host_ready=False)
    expect("merged flag kept", result.notices,
           [(0, False), (1, True), (2, False), (3, False), (16, False), (17, False), (18, False)])


# ------------------------------------------------------------------------------
# Abandon, lane reset and capture start
# ------------------------------------------------------------------------------

def three_fire_lane(abandon_frame):
    channels = tracks(62, (0, 0, 0, 0))
    place(channels[0], 50, SECOND_PASS)
    frames = (8, 30, 39, 50) if abandon_frame else (8, 30, 50)
    return interleave(channels, frame_groups=frames)


def check_abandon():
    events = setup(gates=[(0, 0, 10), (1, 0, 8)])
    result = run([three_fire_lane(True), [], [], []], events, transmit=[[0, 0, None, 1], [], [], []])
    direct = page_image([[50, 50, -64, 64, 1, 0, 2, 2], [75, 2, 0, 0, 0, 0, 0, 0]], 0x21)
    expect("abandon notices", result.notices,
           [(0, False), (1, False), (2, False), (3, False),
            (16, False), (17, False), (18, False), (1, False)])
    expect("abandon valid", [result.valid[page] for page in (0, 1, 2, 3, 16)],
           [False, True, False, False, True])
    expect("abandon counters", (result.counters["abandoned_pages"], result.counters["dropped_frames"]), (4, 1))
    expect("abandon rewrites direct", result.page(1), direct)


def check_lane_reset():
    events = setup(gates=[(0, 0, 10), (1, 0, 8)])
    events.append((39 * 4, "lane_reset", 0))
    lane = three_fire_lane(False)
    result = run([lane, [], [], []], events, transmit=[[0, 0, 1], [], [], []])
    expect("lane reset notices", result.notices,
           [(0, False), (1, False), (2, False), (3, False),
            (16, False), (17, False), (18, False), (1, False)])
    expect("lane reset valid", [result.valid[page] for page in (0, 1, 2, 3)], [False, True, False, False])
    expect("lane reset counters", (result.counters["abandoned_pages"], result.counters["no_baseline"]), (4, 0))

    # Reset before block 0 leaves nothing to abandon
    events = setup(gates=[(0, 0, 10), (1, 0, 8)])
    events.append((35 * 4, "lane_reset", 0))
    result = run([lane, [], [], []], events, transmit=[[0, 0, 1], [], [], []])
    expect("early lane reset counters", result.counters["abandoned_pages"], 0)
    expect("early lane reset valid", [result.valid[page] for page in (0, 1, 2, 3)], [True, True, True, True])


def check_valid_at_last_block():
    # Lane 1 runs its fire of transmitter 0 late, so receiver 0 takes block 0
    # of page (0,4) while the direct pass of that page is still open.
    lane0 = interleave(tracks(66, (0, 0, 0, 0)), frame_groups=(0, 32))
    lane1 = interleave(tracks(54, (0, 0, 0, 0)), frame_groups=(20, 44))
    events = setup(gates=[(0, 0, 32), (1, 0, 8), (2, 0, 8), (3, 0, 8), (4, 0, 8)])
    result = run([lane0, lane1, [], []], events, transmit=[[0, 4], [0, 4], [], []])
    expect("skewed notices", result.notices,
           [(0, False), (1, False), (2, False), (3, False), (19, False), (33, False), (46, False),
            (58, False), (59, False), (60, False), (61, False), (4, False)])
    expect("skewed abandoned", result.counters["abandoned_pages"], 4)
    expect("skewed valid", [result.valid[page] for page in (4, 5, 19, 58)], [True, False, True, True])


def check_pick_hold():
    # Receiver 0 completes block 0 of page (0,4) at group 39 while receiver 4
    # has the page open in its late direct pass, which ends at group 51. The
    # block waits at the pick with lane 0's later blocks, and then merges.
    lane0 = tracks(66, (0, 0, 0, 0))
    place(lane0[0], 32, [100] * 8)
    lane0 = interleave(lane0, frame_groups=(0, 32))
    lane1 = interleave(tracks(70, (0, 0, 0, 0)), frame_groups=(20, 60))
    events = setup(gates=[(0, 0, 32), (1, 0, 8), (2, 0, 8), (3, 0, 8), (4, 0, 8)])
    result = run([lane0, lane1, [], []], events, transmit=[[0, 4], [0, 4], [], []])
    expect("pick hold notices", result.notices,
           [(0, False), (1, False), (2, False), (3, False), (4, False), (19, False), (33, False), (46, False),
            (5, False), (6, False), (7, False), (4, True), (58, False), (59, False), (60, False), (61, False)])
    expect("pick hold page", result.page(4), page_image([[50] * 8] + [[0] * 8] * 3, 0))
    expect("pick hold counters", (result.counters["abandoned_pages"], any(result.engine.queues)), (0, False))


def check_capture_start_flush():
    # Merge is held while the gates of transmitter 0 close, and capture start
    # comes with their last blocks still queued. Held from group 20, block 0
    # has been taken and the four pages are open in merge. Held from group 4,
    # no block has been taken.
    cases = [("flush open pages", 20, 4), ("flush queued pages", 4, 0)]
    for name, hold_group, abandoned in cases:
        lane = interleave(tracks(60, (0, 0, 0, 0)), frame_groups=(8, 40))
        events = setup(gates=[(0, 0, 16), (1, 0, 8)])
        events.append((4 * hold_group, "merge_ready", False))
        events.append((4 * 26, "packet", capture_start_packet()))
        events.append((4 * 28, "merge_ready", True))
        events.append((4 * 30, "packet", status_read_packet()))
        result = run([lane, [], [], []], events, transmit=[[0, 1], [], [], []])
        expect(name + " notices", result.notices, [(16, False), (17, False), (18, False), (1, False)])
        expect(name + " status", result.messages, [("status", abandoned << 32)])
        expect(name + " valid", [page for page in range(PAGES) if result.valid[page]], [1, 16, 17, 18])


def check_capture_start_abandon():
    channels = tracks(30, (0, 0, 0, 0))
    lane = interleave(channels, frame_groups=(8,))
    events = [(0, "packet", 0x00000000)] + setup(gates=[(0, 0, 10)])
    events.append((16 * 4, "packet", capture_start_packet()))
    events.append((16 * 4, "packet", 0x60000000))
    events.append((20 * 4, "packet", status_read_packet()))
    result = run([lane, [], [], []], events, transmit=[[0], [], [], []])
    expect("capture start notices", result.notices, [])
    expect("capture start status", result.messages, [("status", (1 << 56) | (4 << 32))])
    expect("capture start valid", any(result.valid), False)


# ------------------------------------------------------------------------------
# Baseline and channel order
# ------------------------------------------------------------------------------

LEVELS = (100, -50, 7, 300)


def check_provisional_order():
    channels = [[level + (group - 8 if group >= 8 else 0) for group in range(20)] for level in LEVELS]
    lane = interleave(channels, frame_groups=(8,), lead=LEVELS[2:])
    result = run([lane, [], [], []], setup(gates=[(0, 0, 8)]), transmit=[[0], [], [], []])
    ramp_page = page_image([list(range(8))], 0)
    for page in range(4):
        expect("provisional page %d" % page, result.page(page), ramp_page)
    expect("provisional no_baseline", result.counters["no_baseline"], 0)

    channels = [[level + (group - 1 if group >= 1 else 0) for group in range(12)] for level in LEVELS]
    lane = interleave(channels, frame_groups=(1,), lead=LEVELS[2:])
    result = run([lane, [], [], []], setup(gates=[(0, 0, 8)]), transmit=[[0], [], [], []])
    expect("no window page", result.page(0), page_image([[100 + k for k in range(8)]], 0))
    expect("no window count", result.counters["no_baseline"], 1)
    result = run([lane, [], [], []], setup(gates=[(0, 0, 8)]), transmit=[[None], [], [], []])
    expect("no window dropped", (result.counters["no_baseline"], result.counters["dropped_frames"]), (1, 1))

    # Filter history taken before the frame under the provisional order
    lane = interleave([ramp(40, channel) for channel in range(4)], frame_groups=(16,),
                      lead=[ramp(1, channel)[0] - 1 for channel in (2, 3)])
    result = run([lane, [], [], []], setup(1, 0, gates=[(0, 0, 8)]), transmit=[[0], [], [], []])
    for page in range(4):
        first = 1 if page < 2 else 2
        expect("provisional filter page %d" % page, result.page(page),
               page_image([list(range(first, first + 16, 2))], 0))


def check_baseline_windows():
    # Before the first frame the two pairs can hold different sample counts
    channels = [[level + (group - 7 if group >= 7 else 0) for group in range(20)] for level in LEVELS]
    lane = interleave(channels, frame_groups=(7,), lead=LEVELS[2:])
    result = run([lane, [], [], []], setup(gates=[(0, 0, 8)]), transmit=[[0], [], [], []])
    expect("split window pages", [result.page(page)[0] for page in range(3)],
           [pack_mantissas([100 + k for k in range(8)]), pack_mantissas([-50 + k for k in range(8)]),
            pack_mantissas(list(range(8)))])
    expect("split window count", result.counters["no_baseline"], 1)

    # A capture start that changes the window code leaves the windows running.
    # Windows of 8 end at groups 7 and 15. Lengthened at group 20, the window
    # in progress ends at group 31. Shortened at group 26 from windows of 16,
    # the window in progress already holds 10 samples, so it ends at once and
    # the next ends at group 34. A frame 2^W + 1 groups after the capture
    # start has a window of the new length.
    cases = [("window change early frame", 0, 20, 1, 30, [25 + k for k in range(8)]),
             ("window change one window on", 0, 20, 1, 37, list(range(8))),
             ("window kept over capture", 0, 20, 0, 24, list(range(8))),
             ("window shortened early frame", 1, 26, 0, 34, [-19 + k for k in range(8)]),
             ("window shortened one window on", 1, 26, 0, 35, list(range(8)))]
    for name, first_code, capture_group, window_code, frame, outputs in cases:
        channels = tracks(60, (50, 0, 0, 0))
        place(channels[0], frame, [50 + k for k in range(8)])
        lane = interleave(channels, frame_groups=(frame,))
        events = setup(window_code=first_code, gates=[(0, 0, 8)])
        step = 4 * capture_group
        events += [(step, "packet", mode_packet(0, window_code)), (step, "packet", capture_start_packet())]
        result = run([lane, [], [], []], events, transmit=[[0], [], [], []])
        expect(name + " page", result.page(0), page_image([outputs], 0))
        expect(name + " count", result.counters["no_baseline"], 0)

    # A frame keeps the window completed before the previous frame
    channels = tracks(24, (50, 0, 0, 0))
    place(channels[0], 12, [50 + k for k in range(8)])
    lane = interleave(channels, frame_groups=(8, 12))
    result = run([lane, [], [], []], setup(gates=[(0, 0, 8)]), transmit=[[None, 0], [], [], []])
    expect("window kept page", result.page(0), page_image([list(range(8))], 0))
    expect("window kept counts", (result.counters["no_baseline"], result.counters["dropped_frames"]), (0, 1))


def check_falling_frame():
    channels = [[level + (group - 8 if group >= 8 else 0) for group in range(20)] for level in LEVELS]
    lane = interleave(channels, frame_groups=(8,), lead=LEVELS[2:])
    position = 2 + 4 * 11 + 1
    lane[position] = (lane[position][0], True)
    result = run([lane, [], [], []], setup(gates=[(0, 0, 8)]), transmit=[[0], [], [], []])
    expect("falling frame page", result.page(1), page_image([list(range(8))], 0))
    expect("falling frame count", result.counters["abandoned_pages"] + result.counters["dropped_frames"], 0)


def check_output_saturation():
    expect("sat13 high", rigel_model.saturate(4351, 13), 4095)
    expect("sat13 low", rigel_model.saturate(-4400, 13), -4096)
    channels = tracks(16, (-2048, 0, 0, 0))
    place(channels[0], 8, [2047, 2047, 2047, 0, -2048, 0, 0, 0])
    lane = interleave(channels, frame_groups=(8,))
    result = run([lane, [], [], []], setup(1, 0, gates=[(0, 4, 1)]), transmit=[[0], [], [], []])
    expect("saturated page", result.page(0), page_image([[127, 0, 0, 0, 0, 0, 0, 0]], 5))


def check_transmit_port():
    lane = interleave(tracks(40, (0, 0, 0, 0)), frame_groups=(8, 20))
    events = [(0, "announce", 2)] + setup(gates=[(0, 0, 8), (1, 0, 8), (2, 0, 8), (3, 0, 8)])
    events.append((16 * 4, "announce", 3))
    result = run([lane, [], [], []], events)
    expect("announce notices", result.notices,
           [(page_index(0, 3), False), (page_index(1, 3), False), (page_index(2, 3), False), (page_index(3, 3), False)])
    expect("announce dropped", result.counters["dropped_frames"], 1)


def check_core_reset():
    lane = interleave(tracks(40, (0, 0, 0, 0)), frame_groups=(8, 30))
    events = setup(gates=[(0, 0, 8)])
    events.append((4, "announce", 0))
    events.append((20 * 4, "core_reset"))
    events.append((21 * 4, "announce", 0))
    events.append((22 * 4, "packet", status_read_packet()))
    result = run([lane, [], [], []], events)
    expect("core reset notices", result.notices, [(0, False), (1, False), (2, False), (3, False)])
    expect("core reset valid", any(result.valid), False)
    expect("core reset status", result.messages, [("status", 0)])
    expect("core reset length", result.engine.working.lengths[0], 224)
    expect("core reset keeps memory", result.page(0), page_image([[0] * 8], 0))
    expect("core reset window 64", result.counters["no_baseline"], 1)


def check_gate_start_rounding():
    lane = interleave([ramp(60, channel) for channel in range(4)], frame_groups=(16,))

    result = run([lane, [], [], []], setup(1, 0, gates=[(0, 5, 8)]), transmit=[[0], [], [], []])
    for page in range(4):
        expect("decimation 2 page %d" % page, result.page(page), page_image([[5, 7, 9, 11, 13, 15, 17, 19]], 0))

    result = run([lane, [], [], []], setup(2, 0, gates=[(0, 7, 8)]), transmit=[[0], [], [], []])
    for page in range(4):
        expect("decimation 4 page %d" % page, result.page(page), page_image([[-1, 3, 7, 11, 15, 19, 23, 27]], 0))


def check_stage_two_phase():
    # The second frame comes an odd number of groups after the first, so the
    # stage-2 taps before it hold stage-1 outputs of the other phase.
    lane = interleave([ramp(52, channel) for channel in range(4)], frame_groups=(20, 37))
    events = setup(2, 0, gates=[(0, 0, 4)])
    events.append((35 * 4, "packet", page_read_packet(0)))
    result = run([lane, [], [], []], events, transmit=[[0, 0], [], [], []])
    expect("stage 2 first fire", result.messages[0][2], page_image([[-1, 3, 7, 11, 0, 0, 0, 0]], 0))
    expect("stage 2 second fire", result.page(0), page_image([[-4, 0, 4, 8, 0, 0, 0, 0]], 0))


# ------------------------------------------------------------------------------
# Second exponent word
# ------------------------------------------------------------------------------

def check_block_sixteen():
    channels = tracks(140, (0, 0, 0, 0))
    channels[0][8 + 128] = 1000
    lane = interleave(channels, frame_groups=(8,))
    result = run([lane, [], [], []], setup(gates=[(0, 0, 129)]), transmit=[[0], [], [], []])
    blocks = [[0] * 8] * 16 + [[125, 0, 0, 0, 0, 0, 0, 0]]
    expect("block 16 page", result.page(0), page_image(blocks, 0, 0x3))
    expect("block 16 blocks", result.page_blocks[0], 17)


# ------------------------------------------------------------------------------
# Full capture
# ------------------------------------------------------------------------------

def check_full_capture():
    generator = random.Random(5)
    spacing = 300
    frames = [20 + fire * spacing for fire in range(16)]
    groups = frames[-1] + spacing
    lanes = []
    for _ in range(4):
        channels = [[generator.randint(-300, 300) for _ in range(groups)] for _ in range(4)]
        lanes.append(interleave(channels, frame_groups=frames))
    events = [(0, "packet", mode_packet(0, 1))]
    events += [(0, "packet", gate_packet(transmitter, 4 * transmitter, 224 - transmitter)) for transmitter in range(16)]
    events.append((0, "packet", capture_start_packet()))
    result = run(lanes, events, transmit=[list(range(16))] * 4)

    expected = []
    for transmitter in range(16):
        expected += [(page_index(transmitter, receiver), receiver < transmitter) for receiver in range(16)]
    expect("capture notices", sorted(result.notices), sorted(expected))
    expect("capture valid", all(result.valid), True)
    expect("capture status", result.status, 0)
    for page in range(PAGES):
        row = page_pair(page)[0]
        blocks = (224 - row + 7) // 8
        words = result.page(page)
        exponents = unpack_exponents(words[28], words[29])
        expect("capture page %d blocks" % page, [word is not None for word in words[:28]],
               [True] * blocks + [False] * (28 - blocks))
        expect("capture page %d exponents" % page,
               (max(exponents[:blocks]) <= 5, exponents[blocks:], words[29] >> 48),
               (True, [0] * (28 - blocks), 0))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    check_page_map()
    check_half_band()
    check_block_float()
    check_average()
    check_packets()
    check_status()
    check_direct_then_merged()
    check_combined_notices()
    check_abandon()
    check_lane_reset()
    check_valid_at_last_block()
    check_pick_hold()
    check_capture_start_flush()
    check_capture_start_abandon()
    check_provisional_order()
    check_baseline_windows()
    check_falling_frame()
    check_output_saturation()
    check_transmit_port()
    check_core_reset()
    check_gate_start_rounding()
    check_stage_two_phase()
    check_block_sixteen()
    check_full_capture()

    if failures:
        print("check_model: %d of %d checks failed" % (len(failures), checked))
        return 1
    print("check_model: %d checks passed" % checked)
    return 0


if __name__ == "__main__":
    sys.exit(main())
