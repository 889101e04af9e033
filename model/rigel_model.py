# ==============================================================================
# rigel_model.py
# Transaction-level reference model of the acquisition engine
# ==============================================================================

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

LANES          = 4
CHANNELS       = 16
PAGES          = 136
BANKS          = 8
BANK_WORDS     = 512
PAGE_WORDS     = 30
BLOCK_SAMPLES  = 8
MAX_BLOCKS     = 28
MAX_LENGTH     = 224
EXPONENT_LIMIT = 5
EXPONENT_WORD  = 28

DECIMATIONS = (1, 2, 4)
WINDOW_BITS = (3, 4, 5, 6)

OPCODE_GATE          = 0x1
OPCODE_MODE          = 0x2
OPCODE_PAGE_READ     = 0x3
OPCODE_CAPTURE_START = 0x4
OPCODE_STATUS_READ   = 0x5

STATUS_FIELDS = (
    # name              lsb  width
    ("dropped_frames",    0, 16),
    ("no_baseline",      16, 16),
    ("abandoned_pages",  32, 16),
    ("lost_blocks",      48,  8),
    ("bad_packets",      56,  8),
)
STATUS_LIMITS = {name: (1 << width) - 1 for name, _, width in STATUS_FIELDS}


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def half_band(newest, delay2, delay3, delay4, delay6):
    accumulator = -newest + 9 * delay2 + 16 * delay3 + 9 * delay4 - delay6
    return (accumulator + 16) >> 5


def baseline_mean(last_sum, window_bits):
    return (last_sum + (1 << (window_bits - 1))) >> window_bits


def block_exponent(samples):
    for exponent in range(EXPONENT_LIMIT + 1):
        if all(-128 <= (sample >> exponent) <= 127 for sample in samples):
            return exponent
    raise ValueError("block sample outside 13 bits: %r" % (samples,))


def normalise(samples):
    exponent = block_exponent(samples)
    rounding = (1 << (exponent - 1)) if exponent > 0 else 0
    mantissas = [saturate((sample + rounding) >> exponent, 8) for sample in samples]
    return exponent, mantissas


def unpack_sample(mantissa, exponent):
    return mantissa << exponent


def average(old, new):
    return (old + new + 1) >> 1


# ------------------------------------------------------------------------------
# Memory map
# ------------------------------------------------------------------------------

def page_index(row, column):
    if row > column:
        row, column = column, row
    return 16 * row - row * (row - 1) // 2 + (column - row)


def page_pair(page):
    for row in range(CHANNELS):
        for column in range(row, CHANNELS):
            if page_index(row, column) == page:
                return row, column
    raise ValueError("page index out of range: %d" % page)


def page_bank(page):
    return page % BANKS


def page_slot(page):
    return page // BANKS


def page_address(page, word):
    return PAGE_WORDS * page_slot(page) + word


def block_count(length):
    return (length + BLOCK_SAMPLES - 1) // BLOCK_SAMPLES


# ------------------------------------------------------------------------------
# Word packing
# ------------------------------------------------------------------------------

def pack_mantissas(mantissas):
    word = 0
    for position, mantissa in enumerate(mantissas):
        word |= (mantissa & 0xFF) << (8 * position)
    return word


def unpack_mantissas(word):
    return [to_signed(word >> (8 * position), 8) for position in range(BLOCK_SAMPLES)]


def pack_exponents(exponents):
    low = 0
    high = 0
    for block, exponent in enumerate(exponents):
        if block < 16:
            low |= (exponent & 0xF) << (4 * block)
        else:
            high |= (exponent & 0xF) << (4 * (block - 16))
    return low, high


def unpack_exponents(low, high):
    exponents = [(low >> (4 * block)) & 0xF for block in range(16)]
    exponents += [(high >> (4 * block)) & 0xF for block in range(MAX_BLOCKS - 16)]
    return exponents


def pack_status(counters):
    word = 0
    for name, lsb, width in STATUS_FIELDS:
        word |= (counters[name] & ((1 << width) - 1)) << lsb
    return word


def unpack_status(word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in STATUS_FIELDS}


def notice_word(page, merged):
    return (page & 0xFF) | (int(bool(merged)) << 8)


# ------------------------------------------------------------------------------
# Host packets
# ------------------------------------------------------------------------------

def gate_packet(transmitter, start, length):
    return (OPCODE_GATE << 28) | ((transmitter & 0xF) << 24) | ((start & 0xFFFF) << 8) | (length & 0xFF)


def mode_packet(decimation_code, window_code):
    return (OPCODE_MODE << 28) | ((window_code & 0x3) << 4) | (decimation_code & 0x3)


def page_read_packet(page):
    return (OPCODE_PAGE_READ << 28) | (page & 0xFF)


def capture_start_packet():
    return OPCODE_CAPTURE_START << 28


def status_read_packet():
    return OPCODE_STATUS_READ << 28


def decode_packet(word):
    """Return (kind, fields); kind is None for a packet that counts as bad."""
    word &= 0xFFFFFFFF
    opcode = word >> 28
    if opcode == OPCODE_GATE:
        transmitter = (word >> 24) & 0xF
        start = (word >> 8) & 0xFFFF
        length = word & 0xFF
        if length == 0 or length > MAX_LENGTH:
            return None, {}
        return "gate", {"transmitter": transmitter, "start": start, "length": length}
    if opcode == OPCODE_MODE:
        decimation_code = word & 0x3
        window_code = (word >> 4) & 0x3
        if decimation_code == 3:
            return None, {}
        return "mode", {"decimation_code": decimation_code, "window_code": window_code}
    if opcode == OPCODE_PAGE_READ:
        page = word & 0xFF
        if page >= PAGES:
            return None, {}
        return "page_read", {"page": page}
    if opcode == OPCODE_CAPTURE_START:
        return "capture_start", {}
    if opcode == OPCODE_STATUS_READ:
        return "status_read", {}
    return None, {}


def decode_packets(words):
    return [decode_packet(word) for word in words]


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

class Configuration:
    def __init__(self):
        self.starts = [0] * CHANNELS
        self.lengths = [MAX_LENGTH] * CHANNELS
        self.decimation_code = 0
        self.window_code = 3

    def copy(self):
        duplicate = Configuration()
        duplicate.starts = list(self.starts)
        duplicate.lengths = list(self.lengths)
        duplicate.decimation_code = self.decimation_code
        duplicate.window_code = self.window_code
        return duplicate

    @property
    def decimation(self):
        return DECIMATIONS[self.decimation_code]

    @property
    def window_bits(self):
        return WINDOW_BITS[self.window_code]


# ------------------------------------------------------------------------------
# Channel front end
# ------------------------------------------------------------------------------

class SlotState:
    """Filter history and baseline window of one round-robin slot."""

    def __init__(self):
        self.raw = [0] * 7
        self.stage1 = [0] * 13
        self.window_sum = 0
        self.window_count = 0
        self.last_sum = 0
        self.have = False

    def filter(self, sample):
        self.raw = [sample] + self.raw[:6]
        raw = self.raw
        first = half_band(raw[0], raw[2], raw[3], raw[4], raw[6])
        self.stage1 = [first] + self.stage1[:12]
        stage1 = self.stage1
        second = half_band(stage1[0], stage1[4], stage1[6], stage1[8], stage1[12])
        return {1: sample, 2: first, 4: second}

    def restart_window(self):
        self.window_sum = 0
        self.window_count = 0

    def accumulate(self, sample, window_bits):
        self.window_sum += sample
        self.window_count += 1
        if self.window_count >= (1 << window_bits):
            self.last_sum = self.window_sum
            self.have = True
            self.restart_window()


class Gate:
    def __init__(self, receiver, transmitter, configuration, baseline):
        row = min(transmitter, receiver)
        decimation = configuration.decimation
        self.receiver = receiver
        self.page = page_index(transmitter, receiver)
        self.candidate = receiver < transmitter
        self.step = decimation
        self.start = configuration.starts[row] & ~(decimation - 1)
        self.length = configuration.lengths[row]
        self.blocks = block_count(self.length)
        self.baseline = baseline
        self.produced = 0
        self.block = []
        self.block_index = 0

    def next_index(self):
        return self.start + self.produced * self.step


class Lane:
    def __init__(self, number):
        self.number = number
        self.frames = 0
        self.reset()

    def reset(self):
        self.position = 0
        self.frame_position = 0
        self.slots = [SlotState() for _ in range(4)]
        self.gates = [None] * 4


# ------------------------------------------------------------------------------
# Merge state
# ------------------------------------------------------------------------------

class QueuedBlock:
    """A completed block or abandon marker waiting in its lane's queue."""

    def __init__(self, receiver, gate=None, index=0, samples=None, last=False):
        self.receiver = receiver
        self.gate = gate
        self.index = index
        self.samples = samples
        self.last = last

    @property
    def abandon(self):
        return self.gate is None


class OpenPage:
    def __init__(self, page, merged, blocks, exponents):
        self.page = page
        self.merged = merged
        self.blocks = blocks
        self.exponents = exponents


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class Engine:
    def __init__(self, transmit=None, host_ready=True):
        self.memory = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.page_blocks = [None] * PAGES
        self.transmit = [list(indices) for indices in transmit] if transmit is not None else None
        self.host_ready = host_ready
        self.merge_ready = True
        self.notices = []
        self.messages = []
        self.lanes = [Lane(number) for number in range(LANES)]
        self.core_reset()

    # Resets

    def core_reset(self):
        self.shadow = Configuration()
        self.working = Configuration()
        self.valid = [False] * PAGES
        self.pending = [False] * PAGES
        self.pending_merged = [False] * PAGES
        self.open_pages = [None] * CHANNELS
        self.queues = [[] for _ in range(LANES)]
        self.last_lane = LANES - 1
        self.tx_latest = 0
        self.tx_valid = False
        self.clear_counters()
        for lane in self.lanes:
            lane.reset()

    def lane_reset(self, lane_number):
        lane = self.lanes[lane_number]
        lane.reset()
        self.queues[lane_number] = []
        for channel in range(4):
            self.abandon(4 * lane_number + channel)

    def clear_counters(self):
        self.counters = {name: 0 for name, _, _ in STATUS_FIELDS}

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, STATUS_LIMITS[name])

    # Host side

    def announce(self, transmitter):
        self.tx_latest = transmitter & 0xF
        self.tx_valid = True

    def capture_start(self):
        # Baseline windows run on at the new length
        self.working = self.shadow.copy()
        self.valid = [False] * PAGES
        self.pending = [False] * PAGES
        self.pending_merged = [False] * PAGES
        self.tx_valid = False
        self.clear_counters()

        # Open gates and queued blocks are dropped, and pages open in merge are
        # closed after the clears, so they count in the new status
        for lane in self.lanes:
            lane.gates = [None] * 4
            self.queues[lane.number] = []
        for receiver in range(CHANNELS):
            self.abandon(receiver)

    def packet(self, word):
        kind, fields = decode_packet(word)
        if kind is None:
            self.count("bad_packets")
        elif kind == "gate":
            self.shadow.starts[fields["transmitter"]] = fields["start"]
            self.shadow.lengths[fields["transmitter"]] = fields["length"]
        elif kind == "mode":
            self.shadow.decimation_code = fields["decimation_code"]
            self.shadow.window_code = fields["window_code"]
        elif kind == "capture_start":
            self.capture_start()
        elif kind == "status_read":
            self.messages.append(("status", self.status()))
        elif kind == "page_read":
            self.messages.append(("page", fields["page"]) + self.read_page(fields["page"]))

    def status(self):
        return pack_status(self.counters)

    def read_page(self, page):
        """Return (words, settled); words of blocks past the page's last length are None."""
        bank = page_bank(page)
        words = [self.memory[bank][page_address(page, word)] for word in range(PAGE_WORDS)]
        blocks = self.page_blocks[page]
        if blocks is None:
            words = [None] * PAGE_WORDS
        else:
            for block in range(blocks, MAX_BLOCKS):
                words[block] = None
        settled = all(state is None or state.page != page for state in self.open_pages)
        return words, settled

    def drain_notices(self, limit=None):
        sent = 0
        for page in range(PAGES):
            if limit is not None and sent >= limit:
                break
            if self.pending[page]:
                self.notices.append((page, self.pending_merged[page]))
                self.pending[page] = False
                self.pending_merged[page] = False
                sent += 1

    # Lane side

    def sample(self, lane_number, value, frame):
        lane = self.lanes[lane_number]
        value = to_signed(value, 12)

        # Frame counts on rising-edge samples only
        if frame and lane.position % 2 == 0:
            self.frame(lane)

        slot = lane.slots[lane.position % 4]
        offset = lane.position - lane.frame_position
        channel = offset % 4
        raw_index = offset // 4
        values = slot.filter(value)
        slot.accumulate(value, self.working.window_bits)

        gate = lane.gates[channel]
        if gate is not None and raw_index == gate.next_index():
            output = saturate(values[gate.step] - gate.baseline, 13)
            self.gate_output(lane, channel, gate, output)

        lane.position += 1

    def frame(self, lane):
        lane.frame_position = lane.position

        # Abandon markers and baseline latch
        for channel in range(4):
            if lane.gates[channel] is not None:
                lane.gates[channel] = None
                self.queue_block(lane, QueuedBlock(4 * lane.number + channel))

        window_bits = self.working.window_bits
        baselines = []
        missing = False
        for channel in range(4):
            slot = lane.slots[(lane.position + channel) % 4]
            if slot.have:
                baselines.append(baseline_mean(slot.last_sum, window_bits))
            else:
                baselines.append(0)
                missing = True
            slot.restart_window()

        # Transmit index
        if missing:
            self.count("no_baseline")
        transmitter = self.frame_transmitter(lane)
        lane.frames += 1
        if transmitter is None:
            self.count("dropped_frames")
            return
        for channel in range(4):
            receiver = 4 * lane.number + channel
            lane.gates[channel] = Gate(receiver, transmitter, self.working, baselines[channel])

    def frame_transmitter(self, lane):
        if self.transmit is None:
            return self.tx_latest if self.tx_valid else None
        indices = self.transmit[lane.number]
        if lane.frames >= len(indices):
            raise IndexError("lane %d frame %d has no transmit entry" % (lane.number, lane.frames))
        return indices[lane.frames]

    def gate_output(self, lane, channel, gate, output):
        gate.block.append(output)
        gate.produced += 1
        last = gate.produced == gate.length
        if len(gate.block) == BLOCK_SAMPLES or last:
            samples = gate.block + [0] * (BLOCK_SAMPLES - len(gate.block))
            self.queue_block(lane, QueuedBlock(gate.receiver, gate, gate.block_index, samples, last))
            gate.block = []
            gate.block_index += 1
        if last:
            lane.gates[channel] = None

    # Merge

    def queue_block(self, lane, block):
        self.queues[lane.number].append(block)
        self.serve()

    def serve(self):
        """Take queued blocks, one lane at a time in round robin, while merge is ready."""
        progress = self.merge_ready
        while progress:
            progress = False
            for step in range(1, LANES + 1):
                lane_number = (self.last_lane + step) % LANES
                queue = self.queues[lane_number]
                if queue and self.can_take(queue[0]):
                    block = queue.pop(0)
                    self.last_lane = lane_number
                    if block.abandon:
                        self.abandon(block.receiver)
                    else:
                        self.take_block(block.gate, block.index, block.samples, block.last)
                    progress = True
                    break

    def can_take(self, block):
        # Block 0 waits while another channel has its page open
        if block.abandon or block.index != 0:
            return True
        page = block.gate.page
        return all(state is None or state.page != page
                   for receiver, state in enumerate(self.open_pages) if receiver != block.receiver)

    def take_block(self, gate, block_index, samples, last):
        receiver = gate.receiver
        page = gate.page
        bank = page_bank(page)

        # Page decision at block 0
        if block_index == 0:
            merged = gate.candidate and self.valid[page]
            if merged:
                low = self.memory[bank][page_address(page, EXPONENT_WORD)]
                high = self.memory[bank][page_address(page, EXPONENT_WORD + 1)]
                if low is None or high is None:
                    raise RuntimeError("merge into page %d reads unwritten exponent words" % page)
                exponents = unpack_exponents(low, high)
            else:
                exponents = [0] * MAX_BLOCKS
                for block in range(gate.blocks, MAX_BLOCKS):
                    self.memory[bank][page_address(page, block)] = None
            self.open_pages[receiver] = OpenPage(page, merged, gate.blocks, exponents)
        state = self.open_pages[receiver]

        # Average with the stored pass
        if state.merged:
            old_word = self.memory[bank][page_address(page, block_index)]
            if old_word is None:
                raise RuntimeError("merge into page %d reads unwritten block %d" % (page, block_index))
            old_exponent = state.exponents[block_index]
            old_samples = [unpack_sample(mantissa, old_exponent) for mantissa in unpack_mantissas(old_word)]
            samples = [average(old, new) for old, new in zip(old_samples, samples)]

        exponent, mantissas = normalise(samples)
        self.memory[bank][page_address(page, block_index)] = pack_mantissas(mantissas)
        state.exponents[block_index] = exponent

        if last:
            low, high = pack_exponents(state.exponents)
            self.memory[bank][page_address(page, EXPONENT_WORD)] = low
            self.memory[bank][page_address(page, EXPONENT_WORD + 1)] = high
            self.page_blocks[page] = state.blocks
            if not state.merged:
                self.valid[page] = True
            self.pending[page] = True
            self.pending_merged[page] = self.pending_merged[page] or state.merged
            self.open_pages[receiver] = None

    def abandon(self, receiver):
        state = self.open_pages[receiver]
        if state is None:
            return
        self.valid[state.page] = False
        self.count("abandoned_pages")
        self.open_pages[receiver] = None


# ------------------------------------------------------------------------------
# Stimulus and run
# ------------------------------------------------------------------------------

def interleave(channel_samples, frame_groups=(), lead=()):
    """Wire-order lane stream from four per-channel lists of equal length.

    frame_groups holds the group numbers whose channel-0 sample carries the frame
    bit. lead is a list of samples sent before the first group, so a stream can
    start on any channel.
    """
    groups = len(channel_samples[0])
    frames = set(frame_groups)
    stream = [(sample, False) for sample in lead]
    for group in range(groups):
        for channel in range(4):
            stream.append((channel_samples[channel][group], channel == 0 and group in frames))
    return stream


class Result:
    def __init__(self, engine):
        self.memory = engine.memory
        self.notices = engine.notices
        self.messages = engine.messages
        self.status = engine.status()
        self.counters = dict(engine.counters)
        self.valid = list(engine.valid)
        self.page_blocks = list(engine.page_blocks)
        self.engine = engine

    def page(self, page):
        return self.engine.read_page(page)[0]


def run(lanes, events=(), transmit=None, host_ready=True, drain_at_end=True):
    """Run lane streams in lock step, one sample of every lane per step.

    lanes: four lists of (sample, frame) or None for a step without a sample.
    events: (step, kind, argument) applied before the samples of that step, in
    list order. Kinds: packet, announce, capture_start, lane_reset, core_reset,
    host_ready, merge_ready, drain. While merge_ready is off, completed blocks
    wait in their lane's queue, which has no depth limit here.
    transmit: four lists of the index taken at each frame (None drops it);
    without it, frames take the index from announce events.
    """
    engine = Engine(transmit=transmit, host_ready=host_ready)
    schedule = {}
    for event in events:
        schedule.setdefault(event[0], []).append(event[1:])
    steps = max([len(stream) for stream in lanes] + [step + 1 for step in schedule])

    for step in range(steps):
        for kind, *arguments in schedule.get(step, []):
            apply_event(engine, kind, arguments)
        for lane_number, stream in enumerate(lanes):
            if step < len(stream) and stream[step] is not None:
                value, frame = stream[step]
                engine.sample(lane_number, value, frame)
        if engine.host_ready:
            engine.drain_notices()

    if drain_at_end:
        engine.drain_notices()
    return Result(engine)


def apply_event(engine, kind, arguments):
    if kind == "packet":
        engine.packet(arguments[0])
    elif kind == "announce":
        engine.announce(arguments[0])
    elif kind == "capture_start":
        engine.capture_start()
    elif kind == "lane_reset":
        engine.lane_reset(arguments[0])
    elif kind == "core_reset":
        engine.core_reset()
    elif kind == "host_ready":
        engine.host_ready = bool(arguments[0])
    elif kind == "merge_ready":
        engine.merge_ready = bool(arguments[0])
        engine.serve()
    elif kind == "drain":
        engine.drain_notices(arguments[0] if arguments else None)
    else:
        raise ValueError("unknown event kind: %r" % (kind,))
