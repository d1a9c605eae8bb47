# ----------------------------------------------------------------------------
# correlator.py : bit-exact model of capture, engines and partial sums
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field

from gnss_codes import CA, G1_INIT, G1_LAST, REGISTER_MASK, chip_bit, shift_g1, shift_g2

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK48 = (1 << 48) - 1

BLOCK_SAMPLES = 1024
TAPS = 5
PROMPT = 2
OPERAND_LIMIT = (1 << 23) - 1
SUM_MAX = (1 << 31) - 1
SUM_MIN = -(1 << 31)
DEFAULT_ENGINES = 14

# Revisions in delivery order, each with the changes of those before it
REVISIONS = ("base", "eco1", "eco2")

ADDR_CONTROL = 0x0001
ADDR_STATUS = 0x0002
ADDR_GAIN_CTRL = 0x0007
ADDR_CHAN_EN = (0x0010, 0x0011)
ADDR_LOAD_CMD = (0x0012, 0x0013)
ADDR_CONTEXT = (0x1000, 0x1100)

END_OF_PAIRS = 0xFFFFFFFFFFFF
END_OF_RECORDS = 0xFFFFFFFFFFFFFFFF

STATUS_BLANK = 1 << 8


class ModelError(Exception):
    pass


def revision_index(revision):
    if revision not in REVISIONS:
        raise ModelError(f"unknown revision {revision}, one of {', '.join(REVISIONS)}")
    return REVISIONS.index(revision)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------------
# Context words
# ----------------------------------------------------------------------------

@dataclass
class ChannelParams:
    carrier_freq: int = 0
    code_freq: int = 0
    g2_start: int = 0
    system: int = CA
    spacing_field: int = 1
    tap_mask: int = 0x1F
    length_field: int = 1
    epoch_mode: int = 0
    shift: int = 0

    @property
    def spacing(self):
        return min(max(self.spacing_field, 1), 10)

    @property
    def length(self):
        return min(max(self.length_field, 1), 19)

    def to_words(self):
        word2 = ((self.g2_start & 0x7FF) | (self.system & 1) << 11
                 | (self.spacing_field & 0xF) << 12 | (self.tap_mask & 0x1F) << 16)
        word3 = ((self.length_field & 0x1F) | (self.epoch_mode & 1) << 5
                 | (self.shift & 0xF) << 6)
        return [self.carrier_freq & MASK32, self.code_freq & MASK32, word2, word3]

    @classmethod
    def from_words(cls, words):
        word2, word3 = words[2], words[3]
        return cls(carrier_freq=words[0] & MASK32,
                   code_freq=words[1] & MASK32,
                   g2_start=word2 & 0x7FF,
                   system=(word2 >> 11) & 1,
                   spacing_field=(word2 >> 12) & 0xF,
                   tap_mask=(word2 >> 16) & 0x1F,
                   length_field=word3 & 0x1F,
                   epoch_mode=(word3 >> 5) & 1,
                   shift=(word3 >> 6) & 0xF)


@dataclass
class ChannelState:
    code_phase: int = 0
    g1: int = 0
    g2: int = 0
    countdown: int = 0
    delay_line: int = 0

    def to_words(self):
        word5 = (self.g1 & 0x7FF) | (self.g2 & 0x7FF) << 11 | (self.countdown & 0x1F) << 22
        return [self.code_phase & MASK32, word5,
                self.delay_line & MASK32, (self.delay_line >> 32) & 0xFF]

    @classmethod
    def from_words(cls, words):
        word5 = words[1]
        return cls(code_phase=words[0] & MASK32,
                   g1=word5 & 0x7FF,
                   g2=(word5 >> 11) & 0x7FF,
                   countdown=(word5 >> 22) & 0x1F,
                   delay_line=(words[2] & MASK32) | (words[3] & 0xFF) << 32)

    def delayed_chip(self, position):
        """D[position], position 1..40."""
        return (self.delay_line >> (position - 1)) & 1


def initial_state(params, code_phase):
    """State at a code epoch of the generator with an empty delay line."""
    return ChannelState(code_phase=code_phase & MASK32,
                        g1=G1_INIT[params.system],
                        g2=params.g2_start & REGISTER_MASK[params.system])


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

def pack_sample(i, q, blank=0):
    return (blank & 1) << 8 | (q & 0xF) << 4 | (i & 0xF)


def unpack_sample(word):
    return signed(word & 0xF, 4), signed((word >> 4) & 0xF, 4), (word >> 8) & 1


def histogram_bin(value):
    magnitude = abs(value)
    if magnitude <= 1:
        return 0
    if magnitude <= 3:
        return 1
    if magnitude <= 5:
        return 2
    return 3


@dataclass
class Capture:
    gain_ctrl: int = 0
    gain: int = 32
    hold_off: int = 0
    hold_count: int = 0
    held: int = 0
    blank_status: int = 0

    def blank_sample(self, blank):
        """Whether a sample is stored as 0, by its own blank bit or by the eco2 hold-off."""
        if blank:
            self.hold_count = self.hold_off
            return True
        if self.hold_count:
            self.hold_count -= 1
            self.held += 1
            self.blank_status = 1
            return True
        return False

    def take_block(self, words):
        """Blanks and bins one block; returns (stored samples, histogram, new gain code)."""
        stored = []
        counts = [0, 0, 0, 0]
        self.held = 0
        for word in words:
            i, q, blank = unpack_sample(word)
            if self.blank_sample(blank):
                stored.append((0, 0))
                continue
            stored.append((i, q))
            counts[histogram_bin(i)] += 1
            counts[histogram_bin(q)] += 1

        threshold_low = self.gain_ctrl & 0xFFF
        threshold_high = (self.gain_ctrl >> 12) & 0xFFF
        if self.gain_ctrl >> 31:
            if counts[3] > threshold_high:
                self.gain = max(self.gain - 1, 0)
            elif counts[3] < threshold_low:
                self.gain = min(self.gain + 1, 63)
        else:
            self.gain = (self.gain_ctrl >> 24) & 0x3F
        return stored, counts, self.gain


# ----------------------------------------------------------------------------
# Correlator engine
# ----------------------------------------------------------------------------

WIPE_OFF = ((2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1))


@dataclass
class Dump:
    taps: list
    end_phase: int
    epoch: bool
    group_channel: int
    epoch_mode: int
    length: int
    shift: int

    def meta_word(self):
        end_phase_high = 0 if self.epoch else (self.end_phase >> 16) & MASK16
        return (end_phase_high << 16 | int(self.epoch) << 15 | (self.group_channel & 0x1F) << 10
                | (self.epoch_mode & 1) << 9 | (self.length & 0x1F) << 4 | (self.shift & 0xF))


def run_pass(params, state, samples, enabled, group_channel=0):
    """One pass of 1024 samples. Returns (new state, epoch dump or None, pass dump or None)."""
    if len(samples) != BLOCK_SAMPLES:
        raise ModelError("a pass takes exactly 1024 samples")

    system = params.system
    spacing = params.spacing
    positions = (0, spacing, 2 * spacing, 3 * spacing, 4 * spacing)
    mask = params.tap_mask if enabled else 0
    epoch_mode = params.epoch_mode
    carrier_freq = params.carrier_freq
    code_freq = params.code_freq
    register_mask = REGISTER_MASK[system]
    g2_start = params.g2_start & register_mask
    g1_init = G1_INIT[system]
    g1_last = G1_LAST[system]
    restart_count = 2 * spacing + 1

    # Bit 10 of a C/A register is dropped on entry. Firmware keeps it 0 and no case sets it.
    code_phase = state.code_phase
    g1 = state.g1 & register_mask
    g2 = state.g2 & register_mask
    countdown = state.countdown
    delay_line = state.delay_line

    acc_i = [0] * TAPS
    acc_q = [0] * TAPS
    epoch_sums = None
    pass_sums = None
    phase = 0
    last = BLOCK_SAMPLES - 1

    for n, (sample_i, sample_q) in enumerate(samples):

        # chips and wipe-off
        c0 = chip_bit(system, g1, g2)
        history = (delay_line << 1) | c0
        cos, sin = WIPE_OFF[phase >> 29]
        wiped_i = sample_i * cos + sample_q * sin
        wiped_q = sample_q * cos - sample_i * sin
        live = mask if (sample_i or sample_q) else 0
        epoch = epoch_mode and countdown == 1

        # accumulators
        if epoch:
            if epoch_sums is not None and enabled:
                raise ModelError("two epochs in one pass")
            epoch_sums = list(zip(acc_i, acc_q))
        for tap in range(TAPS):
            if (live >> tap) & 1:
                if (history >> positions[tap]) & 1:
                    contribution_i, contribution_q = -wiped_i, -wiped_q
                else:
                    contribution_i, contribution_q = wiped_i, wiped_q
            else:
                contribution_i = contribution_q = 0
            if epoch:
                acc_i[tap] = contribution_i
                acc_q[tap] = contribution_q
            else:
                acc_i[tap] = signed(acc_i[tap] + contribution_i, 16)
                acc_q[tap] = signed(acc_q[tap] + contribution_q, 16)
        if n == last:
            pass_sums = list(zip(acc_i, acc_q))
            acc_i = [0] * TAPS
            acc_q = [0] * TAPS

        # code NCO, delay line, epoch countdown
        phase = (phase + carrier_freq) & MASK32
        total = code_phase + code_freq
        code_phase = total & MASK32
        delay_line = history & MASK40
        if countdown > 0:
            countdown -= 1
        if total >> 32:
            if g1 == g1_last:
                g1 = g1_init
                g2 = g2_start
                countdown = restart_count
            else:
                g1 = shift_g1(system, g1)
                g2 = shift_g2(system, g2)

    new_state = ChannelState(code_phase, g1, g2, countdown, delay_line)
    if not enabled:
        return new_state, None, None

    end_phase = (carrier_freq * BLOCK_SAMPLES) & MASK32
    common = dict(end_phase=end_phase, group_channel=group_channel,
                  epoch_mode=epoch_mode, length=params.length, shift=params.shift)
    epoch_dump = None
    if epoch_sums is not None:
        epoch_dump = Dump(taps=epoch_sums, epoch=True, **common)
    pass_dump = Dump(taps=pass_sums, epoch=False, **common)
    return new_state, epoch_dump, pass_dump


def advance_state(params, state, count):
    """Code NCO, generator, delay line and countdown after count samples, no correlation."""
    system = params.system
    register_mask = REGISTER_MASK[system]
    restart_count = 2 * params.spacing + 1
    code_phase, g1, g2 = state.code_phase, state.g1 & register_mask, state.g2 & register_mask
    countdown, delay_line = state.countdown, state.delay_line
    for _ in range(count):
        c0 = chip_bit(system, g1, g2)
        delay_line = ((delay_line << 1) | c0) & MASK40
        total = code_phase + params.code_freq
        code_phase = total & MASK32
        if countdown > 0:
            countdown -= 1
        if total >> 32:
            if g1 == G1_LAST[system]:
                g1 = G1_INIT[system]
                g2 = params.g2_start & register_mask
                countdown = restart_count
            else:
                g1 = shift_g1(system, g1)
                g2 = shift_g2(system, g2)
    return ChannelState(code_phase, g1, g2, countdown, delay_line)


# ----------------------------------------------------------------------------
# Partial sums and records
# ----------------------------------------------------------------------------

def rotation_entry(index):
    angle = 2 * math.pi * index / 1024
    return (math.floor(2047 * math.cos(angle) + 0.5), math.floor(2047 * math.sin(angle) + 0.5))


ROTATION = tuple(rotation_entry(index) for index in range(1024))


def add_partial(old, addend, saturate):
    """Partial sum plus a rotated tap: wraps in base, clamps to the 32-bit range from ECO 1."""
    total = old + addend
    if saturate:
        return max(SUM_MIN, min(SUM_MAX, total))
    return signed(total, 32)


def operand(value, shift):
    shifted = signed(value, 32) >> shift
    return max(-OPERAND_LIMIT, min(OPERAND_LIMIT, shifted))


def make_record(kind, channel, count, payload):
    tag = (kind & 0xF) << 12 | (channel & 0x3F) << 6 | (count & 0x3F)
    return tag << 48 | (payload & MASK48)


def record_fields(record):
    tag = record >> 48
    return {"kind": tag >> 12, "channel": (tag >> 6) & 0x3F, "count": tag & 0x3F,
            "payload": record & MASK48}


@dataclass
class PartialSum:
    theta: int = 0
    dumps_added: int = 0
    count: int = 0
    previous_valid: int = 0
    sums: list = field(default_factory=lambda: [(0, 0)] * TAPS)
    previous: tuple = (0, 0)
    revision: str = "base"
    overflows: set = field(default_factory=set)

    def __post_init__(self):
        self.saturate = revision_index(self.revision) >= revision_index("eco1")

    def clear(self):
        self.__init__(revision=self.revision)

    def take(self, dump, channel):
        """Adds one dump; returns the records of the integration it ends, if any."""
        cos, sin = ROTATION[self.theta >> 6]
        for tap, (value_i, value_q) in enumerate(dump.taps):
            rotated_i = signed((value_i * cos + value_q * sin) << 2, 32)
            rotated_q = signed((value_q * cos - value_i * sin) << 2, 32)
            if self.dumps_added == 0:
                self.sums[tap] = (rotated_i, rotated_q)
            else:
                sum_i, sum_q = self.sums[tap]
                self.sums[tap] = (add_partial(sum_i, rotated_i, self.saturate),
                                  add_partial(sum_q, rotated_q, self.saturate))
                self._note_overflow(tap, "I", sum_i + rotated_i)
                self._note_overflow(tap, "Q", sum_q + rotated_q)

        if dump.epoch:
            ends = True
        elif dump.epoch_mode:
            ends = False
        else:
            ends = self.dumps_added + 1 >= dump.length

        records = []
        if ends:
            records = self._emit(channel, dump.shift)
            self.dumps_added = 0
        else:
            self.dumps_added = min(self.dumps_added + 1, 31)

        if not dump.epoch:
            self.theta = (self.theta + (dump.end_phase >> 16)) & MASK16
        return records

    def _note_overflow(self, tap, part, total):
        """Notes a sum beyond the 32-bit range as (tap, part, sign), whether it wraps or clamps."""
        if total > SUM_MAX:
            self.overflows.add((tap, part, 1))
        elif total < SUM_MIN:
            self.overflows.add((tap, part, -1))

    def _emit(self, channel, shift):
        operands = [(operand(i, shift), operand(q, shift)) for i, q in self.sums]
        prompt_i, prompt_q = operands[PROMPT]
        previous_i, previous_q = self.previous if self.previous_valid else (0, 0)

        payloads = [i * i + q * q for i, q in operands]
        payloads.append((prompt_i & 0xFFFFFF) << 24 | (prompt_q & 0xFFFFFF))
        payloads.append(prompt_i * previous_i + prompt_q * previous_q)
        payloads.append(previous_i * prompt_q - previous_q * prompt_i)
        records = [make_record(kind, channel, self.count, payload)
                   for kind, payload in enumerate(payloads)]

        self.previous = (prompt_i, prompt_q)
        self.previous_valid = 1
        self.count = (self.count + 1) & 0x3F
        return records


# ----------------------------------------------------------------------------
# Block-level model
# ----------------------------------------------------------------------------

class Correlator:
    def __init__(self, engines=DEFAULT_ENGINES, revision="base"):
        if engines % 2 or not 6 <= engines <= 14:
            raise ModelError("ENGINES must be even, 6 to 14")
        revision_index(revision)
        self.revision = revision
        self.group_engines = engines // 2
        self.group_channels = 4 * self.group_engines
        self.stores = [[None] * 256, [None] * 256]
        self.channel_enable = [0, 0]
        self.load_pending = [None, None]
        self.load_refused = [0, 0]
        self.run = 0
        self.capture = Capture()
        self.partial = [[PartialSum(revision=revision) for _ in range(self.group_channels)]
                        for _ in range(2)]
        self.records = {channel: [] for channel in range(2 * self.group_channels)}
        self.gains = []
        self.histograms = []
        self.held = []
        self.blocks = 0

    def channel_number(self, group, group_channel):
        return group * self.group_channels + group_channel

    def context_address(self, group, group_channel, word):
        return ADDR_CONTEXT[group] + group_channel * 8 + word

    def slot_address(self, group, word):
        return ADDR_CONTEXT[group] + self.group_channels * 8 + word

    # register writes
    def write(self, address, data):
        data &= MASK32
        for group in (0, 1):
            base = ADDR_CONTEXT[group]
            if base <= address < base + 256:
                word = address - base
                slot = self.group_channels * 8
                if slot <= word < slot + 4 and self.load_pending[group] is not None:
                    self.load_refused[group] += 1
                    return
                self.stores[group][word] = data
                return
            if address == ADDR_CHAN_EN[group]:
                data &= (1 << self.group_channels) - 1
                rising = data & ~self.channel_enable[group]
                for group_channel in range(self.group_channels):
                    if (rising >> group_channel) & 1:
                        self.partial[group][group_channel].clear()
                self.channel_enable[group] = data
                return
            if address == ADDR_LOAD_CMD[group]:
                if data >> 31:
                    if self.load_pending[group] is not None:
                        self.load_refused[group] += 1
                    else:
                        self.load_pending[group] = data & 0x3F
                return
        if address == ADDR_GAIN_CTRL:
            self.capture.gain_ctrl = data
        elif address == ADDR_CONTROL:
            self.run = data & 1
            if self.revision == "eco2":
                self.capture.hold_off = (data >> 8) & 0xF
            if not self.run:
                self.capture.hold_count = 0
        elif address == ADDR_STATUS and data & STATUS_BLANK:
            self.capture.blank_status = 0

    def status_blank(self):
        return self.capture.blank_status

    # one block through capture and both groups
    def take_block(self, words, loads=()):
        stored, counts, gain = self.capture.take_block(words)
        self.histograms.append(counts)
        self.gains.append(gain)
        self.held.append(self.capture.held)
        for address, data in loads:
            self.write(address, data)
        for group in (0, 1):
            for pass_index in range(4):
                for engine in range(self.group_engines):
                    self._run_channel(group, 4 * engine + pass_index, stored)
        self.blocks += 1

    def _run_channel(self, group, group_channel, stored):
        store = self.stores[group]
        base = group_channel * 8
        words = store[base:base + 8]
        if self.load_pending[group] == group_channel:
            slot = self.group_channels * 8
            words[4:8] = store[slot:slot + 4]
            self.load_pending[group] = None
        enabled = (self.channel_enable[group] >> group_channel) & 1
        if None in words:
            if enabled:
                raise ModelError(f"group {group} channel {group_channel} enabled without context")
            return

        params = ChannelParams.from_words(words[0:4])
        state = ChannelState.from_words(words[4:8])
        state, epoch_dump, pass_dump = run_pass(params, state, stored, enabled, group_channel)
        store[base + 4:base + 8] = state.to_words()

        channel = self.channel_number(group, group_channel)
        for dump in (epoch_dump, pass_dump):
            if dump is not None:
                self.records[channel].extend(self.partial[group][group_channel].take(dump, channel))

    def expected_records(self):
        ordered = []
        for channel in sorted(self.records):
            ordered.extend(self.records[channel])
        return ordered


def run_case(setup, samples, loads=None, engines=DEFAULT_ENGINES, gain_writes=None,
             revision="base", control_writes=None):
    """Runs register writes, then every complete block of samples (words as in samples.hex).

    loads maps a block index to register writes that take effect before that block is processed.
    gain_writes maps a block index to GAIN_CTRL writes made before the block's first sample.
    control_writes maps a block index to a CONTROL word written before the block's first sample,
    which must keep run at 1.
    """
    model = Correlator(engines, revision)
    for address, data in setup:
        model.write(address, data)
    if not model.run:
        return model
    loads = loads or {}
    gain_writes = gain_writes or {}
    control_writes = control_writes or {}
    for block in range(len(samples) // BLOCK_SAMPLES):
        for address, data in gain_writes.get(block, ()):
            if address != ADDR_GAIN_CTRL:
                raise ModelError(f"block write to {address:04X}: only GAIN_CTRL is timed by block")
            model.write(address, data)
        if block in control_writes:
            if not control_writes[block] & 1:
                raise ModelError(f"CONTROL write before block {block} clears run")
            model.write(ADDR_CONTROL, control_writes[block])
        words = samples[block * BLOCK_SAMPLES:(block + 1) * BLOCK_SAMPLES]
        model.take_block(words, loads.get(block, ()))
    return model


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def _hex_lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                yield int(line, 16)


def read_pairs(path):
    pairs = []
    for value in _hex_lines(path):
        if value == END_OF_PAIRS:
            return pairs
        pairs.append((value >> 32, value & MASK32))
    raise ModelError(f"{path}: no end line")


def read_samples(path):
    return list(_hex_lines(path))


def read_records(path):
    records = []
    for value in _hex_lines(path):
        if value == END_OF_RECORDS:
            return records
        records.append(value)
    raise ModelError(f"{path}: no end line")


def write_pairs(path, pairs):
    with open(path, "w") as handle:
        for address, data in pairs:
            handle.write(f"{address & MASK16:04X}{data & MASK32:08X}\n")
        handle.write(f"{END_OF_PAIRS:012X}\n")


def write_samples(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & 0x1FF:03X}\n")


def write_records(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write(f"{record:016X}\n")
        handle.write(f"{END_OF_RECORDS:016X}\n")


def write_gains(path, gains):
    with open(path, "w") as handle:
        for gain in gains:
            handle.write(f"{gain:02X}\n")
        handle.write("FF\n")


def write_histograms(path, histograms):
    with open(path, "w") as handle:
        for counts in histograms:
            handle.write(f"{counts[3]:03X}{counts[2]:03X}{counts[1]:03X}{counts[0]:03X}\n")
        handle.write("FFFFFFFFFFFF\n")
