#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : writes the testbench case folders under tests/cases
# ----------------------------------------------------------------------------

import argparse
import random
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path

from gnss_codes import (CA, B1I, CODE_LENGTH, G1_INIT, REGISTER_MASK, advance, chip_bit, g2_start,
                        shift_g1, shift_g2)
from correlator import (ADDR_CHAN_EN, ADDR_CONTROL, ADDR_GAIN_CTRL, ADDR_LOAD_CMD, BLOCK_SAMPLES,
                        MASK32, ROTATION, Capture, ChannelParams, ChannelState, Correlator,
                        advance_state, pack_sample, record_fields, run_case, write_gains,
                        write_histograms, write_pairs, write_records, write_samples)

SAMPLE_RATE = 20.46e6
CHIP_RATE = {CA: 1.023e6, B1I: 2.046e6}
CARRIER = {CA: 1575.42e6, B1I: 1561.098e6}
WARMUP = 12000
TAIL_SAMPLES = 200
MAX_BLOCKS = 8
FAST_CODE = 0xFFFFFFFF

# One LSB of a front-end sample in the integer arithmetic of the signal sum
UNIT = 2048 * 64

DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


# ----------------------------------------------------------------------------
# Satellites and their code trajectories
# ----------------------------------------------------------------------------

def carrier_word(doppler_hz):
    return round(doppler_hz / SAMPLE_RATE * 2 ** 32) & MASK32


def code_word(system, doppler_hz):
    chips_per_sample = CHIP_RATE[system] * (1 + doppler_hz / CARRIER[system]) / SAMPLE_RATE
    return round(chips_per_sample * 2 ** 32) & MASK32


@dataclass
class Satellite:
    system_name: str
    prn: int
    doppler_hz: float
    amplitude: int
    chip_index: int
    code_phase: int
    carrier_phase: int
    code_freq: int = None

    def __post_init__(self):
        self.system, self.g2 = g2_start(self.system_name, self.prn)
        if self.code_freq is None:
            self.code_freq = code_word(self.system, self.doppler_hz)
        self.carrier_freq = carrier_word(self.doppler_hz)

    @property
    def label(self):
        return f"{self.system_name} {self.prn}"

    def params(self, spacing=1):
        return ChannelParams(carrier_freq=self.carrier_freq, code_freq=self.code_freq,
                             g2_start=self.g2, system=self.system, spacing_field=spacing)

    def origin_state(self):
        """Generator state WARMUP samples before sample 0, at chip chip_index of its code."""
        g1 = G1_INIT[self.system]
        g2 = self.g2 & REGISTER_MASK[self.system]
        for _ in range(self.chip_index % CODE_LENGTH[self.system]):
            g1 = shift_g1(self.system, g1)
            g2 = shift_g2(self.system, g2)
        return ChannelState(code_phase=self.code_phase, g1=g1, g2=g2)

    def state_at(self, sample, spacing):
        """Full state at a sample, with the epoch countdown of a channel of the given spacing."""
        return advance_state(self.params(spacing), self.origin_state(), WARMUP + sample)

    def chips(self, count):
        """Chip bits shown at samples 0 .. count-1."""
        state = advance_state(self.params(), self.origin_state(), WARMUP)
        g1, g2, code_phase = state.g1, state.g2, state.code_phase
        chips = []
        for _ in range(count):
            chips.append(chip_bit(self.system, g1, g2))
            total = code_phase + self.code_freq
            code_phase = total & MASK32
            if total >> 32:
                g1, g2, _ = advance(self.system, g1, g2, self.g2)
        return chips


def epoch_satellite(system_name, prn, epoch_sample, amplitude, carrier_phase, doppler_hz):
    """Satellite stepping one chip a sample whose code epoch arrives at epoch_sample."""
    system = g2_start(system_name, prn)[0]
    chip_index = (-WARMUP - epoch_sample) % CODE_LENGTH[system]
    return Satellite(system_name, prn, doppler_hz, amplitude, chip_index, 0x80000000,
                     carrier_phase, code_freq=FAST_CODE)


def paced_satellite(system_name, prn, period_blocks, epoch_sample, amplitude, carrier_phase,
                    doppler_hz):
    """Satellite whose code period lasts period_blocks blocks, with an epoch at epoch_sample."""
    system = g2_start(system_name, prn)[0]
    length = CODE_LENGTH[system]
    code_freq = round(length * 2 ** 32 / (period_blocks * BLOCK_SAMPLES))

    # The code restarts in the update of the sample before the epoch, with half a step left.
    steps = WARMUP + epoch_sample
    origin_phase = (code_freq // 2 - steps * code_freq) & MASK32
    carries = (origin_phase + steps * code_freq) >> 32
    return Satellite(system_name, prn, doppler_hz, amplitude, (-carries) % length, origin_phase,
                     carrier_phase, code_freq=code_freq)


# ----------------------------------------------------------------------------
# Front-end samples
# ----------------------------------------------------------------------------

def quantize(value):
    return max(-8, min(7, (value + UNIT // 2) // UNIT))


def make_samples(satellites, count, rng, noise_lsb, blanks=(), scale=None):
    """4-bit samples of the sum of the satellites plus noise.

    noise_lsb is the noise level in LSB; scale, if given, maps a sample index to an
    amplitude factor in 1/16 steps. Blanked samples keep their raw values in the file.
    """
    chips = [satellite.chips(count) for satellite in satellites]

    # Four uniform integer draws give near-Gaussian noise of 1.1547 times their range (rms)
    # and keep the files identical on every machine, which a float generator would not.
    noise_range = int(noise_lsb / 1.1547 * UNIT)
    blanked = set()
    for start, length in blanks:
        blanked.update(range(start, start + length))

    words = []
    for n in range(count):
        total_i = 0
        total_q = 0
        for satellite, chip_list in zip(satellites, chips):
            phase = (satellite.carrier_phase + n * satellite.carrier_freq) & MASK32
            cos, sin = ROTATION[phase >> 22]
            sign = -1 if chip_list[n] else 1
            total_i += sign * satellite.amplitude * cos
            total_q += sign * satellite.amplitude * sin
        total_i += sum(rng.randint(-noise_range, noise_range) for _ in range(4))
        total_q += sum(rng.randint(-noise_range, noise_range) for _ in range(4))
        if scale is not None:
            factor = scale(n)
            total_i = total_i * factor // 16
            total_q = total_q * factor // 16
        words.append(pack_sample(quantize(total_i), quantize(total_q), int(n in blanked)))
    return words


def amplitude_units(lsb):
    return int(lsb * 64)


# ----------------------------------------------------------------------------
# Channels and setup writes
# ----------------------------------------------------------------------------

@dataclass
class ChannelSpec:
    channel: int
    satellite: Satellite
    offset: int = 0
    spacing: int = 4
    length: int = 1
    shift: int = 4
    mask: int = 0x1F
    epoch_mode: int = 0
    doppler_error_hz: float = 0.0

    def params(self):
        satellite = self.satellite
        return ChannelParams(
            carrier_freq=(satellite.carrier_freq + carrier_word(self.doppler_error_hz)) & MASK32,
            code_freq=satellite.code_freq, g2_start=satellite.g2, system=satellite.system,
            spacing_field=self.spacing, tap_mask=self.mask, length_field=self.length,
            epoch_mode=self.epoch_mode, shift=self.shift)

    def state_at(self, sample):
        # The replica's prompt leads the signal by offset samples.
        spacing = self.params().spacing
        return self.satellite.state_at(sample + 2 * spacing + self.offset, self.spacing)

    def describe(self):
        return (f"{self.channel}:{self.satellite.label} offset={self.offset} d={self.spacing} "
                f"L={self.length} s={self.shift} mask={self.mask:02X} epoch={self.epoch_mode}")


def context_writes(model, specs):
    writes = []
    for spec in specs:
        group, group_channel = divmod(spec.channel, model.group_channels)
        words = spec.params().to_words() + spec.state_at(0).to_words()
        for word, data in enumerate(words):
            writes.append((model.context_address(group, group_channel, word), data))
    return writes


def gain_ctrl_word(automatic, low=0, high=0, manual=32):
    return (int(automatic) << 31 | (manual & 0x3F) << 24 | (high & 0xFFF) << 12 | (low & 0xFFF))


def setup_writes(model, specs, gain_ctrl):
    writes = context_writes(model, specs)
    writes.append((ADDR_GAIN_CTRL, gain_ctrl))
    enables = [0, 0]
    for spec in specs:
        group, group_channel = divmod(spec.channel, model.group_channels)
        enables[group] |= 1 << group_channel
    writes.append((ADDR_CHAN_EN[0], enables[0]))
    writes.append((ADDR_CHAN_EN[1], enables[1]))
    writes.append((ADDR_CONTROL, 1))
    return writes


def load_writes(model, spec, block, offset):
    """Load slot words and command that set spec's channel to a new code offset at block."""
    group, group_channel = divmod(spec.channel, model.group_channels)
    moved = replace(spec, offset=offset)
    state = moved.state_at(block * BLOCK_SAMPLES)
    writes = [(model.slot_address(group, word), data) for word, data in enumerate(state.to_words())]
    writes.append((ADDR_LOAD_CMD[group], 1 << 31 | group_channel))
    return writes


def epoch_samples(spec, count):
    """Samples at which the channel's prompt epoch falls (countdown 1 before the sample)."""
    params = spec.params()
    state = spec.state_at(0)
    found = []
    for n in range(count):
        if state.countdown == 1:
            found.append(n)
        state = advance_state(params, state, 1)
    return found


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def sky(rng, entries):
    """Satellites from (system, prn, doppler Hz, amplitude LSB) with random code and carrier phase."""
    satellites = []
    for system_name, prn, doppler_hz, level in entries:
        system = g2_start(system_name, prn)[0]
        satellites.append(Satellite(system_name, prn, doppler_hz, amplitude_units(level),
                                    rng.randrange(CODE_LENGTH[system]), rng.getrandbits(32),
                                    rng.getrandbits(32)))
    return satellites


def workload_sky(rng):
    return sky(rng, [
        ("GPS", 1, 1250.0, 0.8), ("GPS", 7, -2310.0, 0.7), ("GPS", 17, 3420.0, 0.6),
        ("GPS", 24, -480.0, 0.9), ("QZSS", 193, 610.0, 0.7), ("SBAS", 122, -150.0, 0.6),
        ("B1I", 6, 1870.0, 0.7), ("B1I", 9, -3050.0, 0.6), ("B1I", 14, 260.0, 0.8),
        ("B1I", 21, -1420.0, 0.5),
    ])


def absent(rng, system_name, prn, doppler_hz):
    """A replica source for a PRN that is not in the signal."""
    return sky(rng, [(system_name, prn, doppler_hz, 0.0)])[0]


def workload_channels(rng, satellites, group_channels):
    by_label = {satellite.label: satellite for satellite in satellites}
    gps1, gps7, gps17, gps24 = (by_label[f"GPS {prn}"] for prn in (1, 7, 17, 24))
    qzss, sbas = by_label["QZSS 193"], by_label["SBAS 122"]
    b1i6, b1i9, b1i14, b1i21 = (by_label[f"B1I {prn}"] for prn in (6, 9, 14, 21))
    far = 6000
    group_a = [
        (gps1, dict(offset=0, spacing=4, shift=4)),
        (gps1, dict(offset=3, spacing=4, shift=4)),
        (gps7, dict(offset=0, spacing=6, shift=5)),
        (gps7, dict(offset=far, spacing=6, shift=2)),
        (gps17, dict(offset=0, spacing=2, length=3, shift=6)),
        (gps17, dict(offset=-2, spacing=2, shift=4)),
        (gps24, dict(offset=0, spacing=8, shift=0)),
        (gps24, dict(offset=0, spacing=8, shift=4, doppler_error_hz=300.0)),
        (qzss, dict(offset=0, spacing=5, shift=4)),
        (qzss, dict(offset=5, spacing=5, shift=3)),
        (sbas, dict(offset=0, spacing=10, shift=4)),
        (sbas, dict(offset=0, spacing=10, length=3, shift=7)),
        (b1i6, dict(offset=0, spacing=3, shift=4)),
        (b1i6, dict(offset=-3, spacing=3, shift=4, mask=0x0E)),
        (b1i9, dict(offset=0, spacing=2, shift=5)),
        (b1i9, dict(offset=far, spacing=2, shift=2)),
        (b1i14, dict(offset=0, spacing=7, shift=4)),
        (b1i21, dict(offset=0, spacing=4, shift=4)),
        (absent(rng, "GPS", 3, 900.0), dict(spacing=4, shift=0)),
        (absent(rng, "GPS", 12, -700.0), dict(spacing=5, shift=1)),
        (absent(rng, "SBAS", 124, 50.0), dict(spacing=6, shift=0)),
        (absent(rng, "QZSS", 195, 1200.0), dict(spacing=9, shift=2)),
        (absent(rng, "B1I", 2, -2000.0), dict(spacing=3, shift=0)),
        (absent(rng, "B1I", 30, 2500.0), dict(spacing=10, shift=1)),
        (gps24, dict(offset=-8, spacing=8, shift=4)),
        (absent(rng, "GPS", 20, -1250.0), dict(spacing=3, shift=0)),
        (b1i14, dict(offset=0, spacing=7, length=3, shift=6)),
        (absent(rng, "B1I", 17, 3100.0), dict(spacing=6, shift=1)),
    ]
    group_b = [
        (gps1, dict(offset=-4, spacing=4, shift=4)),
        (gps7, dict(offset=6, spacing=6, shift=3, mask=0x1B)),
        (gps17, dict(offset=0, spacing=2, shift=2)),
        (gps24, dict(offset=1, spacing=8, length=3, shift=6)),
        (qzss, dict(offset=0, spacing=5, shift=2, doppler_error_hz=-450.0)),
        (sbas, dict(offset=-10, spacing=10, shift=4)),
        (sbas, dict(offset=far, spacing=10, shift=1)),
        (b1i6, dict(offset=0, spacing=3, shift=8)),
        (b1i9, dict(offset=2, spacing=2, shift=4)),
        (b1i14, dict(offset=-7, spacing=7, shift=4)),
        (b1i14, dict(offset=0, spacing=7, shift=15)),
        (b1i21, dict(offset=0, spacing=4, shift=3, doppler_error_hz=120.0)),
        (gps1, dict(offset=0, spacing=9, shift=5)),
        (gps7, dict(offset=0, spacing=6, shift=4, mask=0x04)),
        (qzss, dict(offset=-5, spacing=5, shift=4)),
        (b1i9, dict(offset=0, spacing=2, shift=4, doppler_error_hz=800.0)),
        (absent(rng, "GPS", 5, -300.0), dict(spacing=4, shift=0)),
        (absent(rng, "GPS", 30, 1800.0), dict(spacing=7, shift=3)),
        (absent(rng, "SBAS", 120, 0.0), dict(spacing=2, shift=0)),
        (absent(rng, "QZSS", 197, -900.0), dict(spacing=5, shift=2)),
        (absent(rng, "B1I", 11, 400.0), dict(spacing=4, shift=0)),
        (absent(rng, "B1I", 33, -1600.0), dict(spacing=8, shift=1)),
        (gps24, dict(offset=0, spacing=8, shift=5)),
        (b1i21, dict(offset=0, spacing=4, length=3, shift=5)),
        (absent(rng, "SBAS", 123, -600.0), dict(spacing=8, shift=0)),
        (b1i6, dict(offset=3, spacing=3, shift=4, doppler_error_hz=-200.0)),
        (absent(rng, "B1I", 25, -2700.0), dict(spacing=5, shift=2)),
        (qzss, dict(offset=0, spacing=5, length=3, shift=6)),
    ]
    if len(group_a) != group_channels or len(group_b) != group_channels:
        raise SystemExit(f"workload case: {len(group_a)} and {len(group_b)} rows for "
                         f"{group_channels} channels a group")
    specs = []
    for group, rows in enumerate((group_a, group_b)):
        for group_channel, (source, options) in enumerate(rows):
            specs.append(ChannelSpec(group * group_channels + group_channel, source, **options))
    return specs


def short_blanks(rng, count, total):
    blanks = []
    for _ in range(count):
        blanks.append((rng.randrange(total - 32), rng.randint(2, 24)))
    return sorted(blanks)


def case_workload(seed):
    rng = random.Random(seed)
    satellites = workload_sky(rng)
    model = Correlator()
    specs = workload_channels(rng, satellites, model.group_channels)
    blocks = 6
    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
    samples = make_samples(satellites, count, rng, noise_lsb=2.0, blanks=short_blanks(rng, 5, count))
    setup = setup_writes(model, specs, gain_ctrl_word(True, low=50, high=300))
    notes = {
        "description": f"{len(specs)} channels, C/A (GPS, QZSS, SBAS) and B1I, block mode, "
                       "L = 1 and 3, ten satellites in noise, short blanking pulses",
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes)


def case_epoch(seed):
    rng = random.Random(seed)
    satellites = [
        epoch_satellite("B1I", 9, 2048, amplitude_units(0.9), rng.getrandbits(32), 700.0),
        epoch_satellite("B1I", 14, 1023, amplitude_units(0.8), rng.getrandbits(32), -500.0),
        epoch_satellite("GPS", 7, 1021, amplitude_units(0.8), rng.getrandbits(32), -1100.0),
        epoch_satellite("QZSS", 193, 1019, amplitude_units(0.8), rng.getrandbits(32), 300.0),
        epoch_satellite("B1I", 21, 700, amplitude_units(0.9), rng.getrandbits(32), 1500.0),
    ]

    # This one runs at the real chip rate and reaches its next epoch only after the case ends.
    slow = Satellite("GPS", 1, 900.0, amplitude_units(0.8), 5, rng.getrandbits(32), rng.getrandbits(32))

    # Codes of three to five blocks, with epochs on block boundaries and between them
    paced = [
        paced_satellite("GPS", 17, 3, 1024, amplitude_units(0.6), rng.getrandbits(32), 1200.0),
        paced_satellite("B1I", 6, 4, 2048, amplitude_units(0.6), rng.getrandbits(32), -900.0),
        paced_satellite("SBAS", 122, 4, 3072, amplitude_units(0.6), rng.getrandbits(32), 400.0),
        paced_satellite("GPS", 24, 3.5, 1024, amplitude_units(0.6), rng.getrandbits(32), -1700.0),
        paced_satellite("B1I", 11, 5, 1024, amplitude_units(0.6), rng.getrandbits(32), 2300.0),
    ]
    three, four_b1i, four_ca, half, five = paced

    # A C/A code at one chip a sample has a period of 1023 samples, so an epoch at the
    # last sample of a pass always follows one at its first sample; B1I covers both ends.
    # An epoch at the first sample of a pass leaves the countdown at 1 through the gap
    # before it, with the channel held in its engine.
    specs = [
        ChannelSpec(2, satellites[0], spacing=3, shift=3, epoch_mode=1),
        ChannelSpec(5, satellites[2], spacing=4, shift=3, epoch_mode=1),
        ChannelSpec(6, three, spacing=5, shift=4, epoch_mode=1),
        ChannelSpec(9, four_b1i, spacing=3, shift=4, epoch_mode=1),
        ChannelSpec(12, slow, spacing=4, shift=4, epoch_mode=1),
        ChannelSpec(15, four_ca, spacing=4, shift=4, mask=0x15, epoch_mode=1),
        ChannelSpec(16, three, spacing=2, shift=5, epoch_mode=1),
        ChannelSpec(19, half, spacing=4, shift=4, epoch_mode=1),
        ChannelSpec(22, four_b1i, spacing=7, shift=3, epoch_mode=1),
        ChannelSpec(27, three, spacing=8, shift=4, epoch_mode=1),
        ChannelSpec(29, four_ca, spacing=6, shift=4, epoch_mode=1),
        ChannelSpec(33, three, spacing=4, shift=4, epoch_mode=1),
        ChannelSpec(34, satellites[3], spacing=2, shift=3, mask=0x1B, epoch_mode=1),
        ChannelSpec(38, four_b1i, spacing=3, shift=3, epoch_mode=1),
        ChannelSpec(43, half, spacing=5, shift=4, epoch_mode=1),
        ChannelSpec(45, satellites[1], spacing=5, shift=3, epoch_mode=1),
        ChannelSpec(46, five, spacing=4, shift=3, epoch_mode=1),
        ChannelSpec(48, satellites[4], spacing=6, shift=2, mask=0x0A, epoch_mode=1),
        ChannelSpec(50, four_ca, spacing=9, shift=4, epoch_mode=1),
        ChannelSpec(52, four_b1i, spacing=2, shift=4, epoch_mode=1),
        ChannelSpec(53, half, spacing=12, length=27, shift=4, epoch_mode=1),
        ChannelSpec(55, three, spacing=10, shift=4, epoch_mode=1),
    ]
    blocks = 8
    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
    samples = make_samples(satellites + [slow] + paced, count, rng, noise_lsb=1.5)
    model = Correlator()
    setup = setup_writes(model, specs, gain_ctrl_word(True, low=20, high=600))

    epochs = {spec.channel: epoch_samples(spec, blocks * BLOCK_SAMPLES) for spec in specs}
    positions = [n % BLOCK_SAMPLES for found in epochs.values() for n in found]
    if 0 not in positions or max(positions) < BLOCK_SAMPLES - 4:
        raise SystemExit("epoch case: epochs do not reach both ends of a pass")
    for channel, found in epochs.items():
        if channel != 12 and len(found) < 2:
            raise SystemExit(f"epoch case: channel {channel} sees fewer than two epochs")

    # Every engine holds a channel through a gap with its epoch next, and each group adds
    # three or more pass dumps into one integration.
    engines = set()
    long_groups = set()
    for channel, found in epochs.items():
        group, group_channel = divmod(channel, model.group_channels)
        if any(n % BLOCK_SAMPLES == 0 and n > 0 for n in found):
            engines.add((group, group_channel // 4))
        if any(b // BLOCK_SAMPLES - a // BLOCK_SAMPLES >= 3 for a, b in zip(found, found[1:])):
            long_groups.add(group)
    if len(engines) != 2 * model.group_engines:
        raise SystemExit(f"epoch case: only engines {sorted(engines)} see an epoch between "
                         "passes")
    if long_groups != {0, 1}:
        raise SystemExit("epoch case: a group has no integration of three pass dumps")
    notes = {
        "description": "epoch mode, C/A and B1I at one chip per sample and at one chip in two "
                       "to four samples, epochs at the first and last samples of a pass and "
                       "between passes on every engine, integrations of up to five pass "
                       "dumps, P masked, one channel without an epoch, spacing 12 and length "
                       "27 taken as 10 and 19",
        "epochs": "; ".join(f"ch{channel}: " + ",".join(str(n) for n in found)
                            for channel, found in epochs.items()),
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes)


def case_blank_gain(seed):
    rng = random.Random(seed)
    satellites = sky(rng, [("GPS", 1, 1500.0, 1.2), ("B1I", 6, -800.0, 1.0)])
    specs = [
        ChannelSpec(0, satellites[0], spacing=4, shift=5),
        ChannelSpec(29, satellites[1], spacing=3, shift=5),
    ]
    blocks = 8
    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
    blanks = [(150, 300), (1400, 180), (2100, 420), (2900, 64), (3300, 20), (4600, 90),
              (6500, 200)]

    def scale(n):
        if n < 4 * BLOCK_SAMPLES:
            return 40
        if n < 6 * BLOCK_SAMPLES:
            return 26
        return 5

    samples = make_samples(satellites, count, rng, noise_lsb=2.0, blanks=blanks, scale=scale)
    low, high = 60, 300
    automatic = gain_ctrl_word(True, low=low, high=high)

    # Manual codes 1 and 62 start two automatic runs, which reach 0 and 63 and hold there.
    gain_ctrl = [automatic, gain_ctrl_word(False, low=low, high=high, manual=1), automatic,
                 automatic, gain_ctrl_word(False, low=low, high=high, manual=62), automatic,
                 automatic, automatic]
    planned = [31, 1, 0, 0, 62, 62, 63, 63]
    capture = Capture()
    gains = []
    for block in range(blocks):
        capture.gain_ctrl = gain_ctrl[block]
        words = samples[block * BLOCK_SAMPLES:(block + 1) * BLOCK_SAMPLES]
        gains.append(capture.take_block(words)[2])
    if gains != planned:
        raise SystemExit(f"blank_gain case: gain codes {gains}, planned {planned}")

    model = Correlator()
    setup = setup_writes(model, specs, gain_ctrl[0])
    notes = {
        "description": "long blanking pulses; loud, then medium, then quiet samples; manual "
                       "codes 1 and 62 ahead of automatic steps that reach 0 and 63 and hold "
                       "there",
        "gain_ctrl": f"auto, thr_lo={low}, thr_hi={high}; manual 1 in block 1 and 62 in "
                     "block 4; gain_ctrl.hex holds the write made before each block",
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes,
                gain_ctrl=gain_ctrl)


def case_load(seed):
    rng = random.Random(seed)
    satellites = sky(rng, [("GPS", 7, -1800.0, 0.9), ("B1I", 9, 2200.0, 0.8),
                           ("GPS", 1, 400.0, 0.8), ("B1I", 6, -600.0, 0.8)])
    gps7, b1i9, gps1, b1i6 = satellites
    loaded_a = ChannelSpec(1, gps7, offset=5000, spacing=6, shift=4)
    loaded_b = ChannelSpec(30, b1i9, offset=0, spacing=3, length=2, shift=4)
    specs = [
        loaded_a,
        ChannelSpec(3, gps1, spacing=4, shift=4),
        loaded_b,
        ChannelSpec(31, b1i6, spacing=3, shift=4),
    ]
    blocks = 4
    load_block = 2
    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
    samples = make_samples(satellites, count, rng, noise_lsb=2.0)
    model = Correlator()
    setup = setup_writes(model, specs, gain_ctrl_word(False, manual=32))
    loads = (load_writes(model, loaded_a, load_block, 0)
             + load_writes(model, loaded_b, load_block, loaded_b.spacing))
    notes = {
        "description": f"state loads through the load slots: channel {loaded_a.channel} jumps "
                       f"from a far code offset onto the signal, channel {loaded_b.channel} "
                       "jumps by one tap spacing",
        "load_block": str(load_block),
        "load_rule": "write load.hex (slot words, then LOAD_CMD) after the processing of block "
                     f"{load_block - 1} has ended and before block {load_block} is complete",
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes,
                loads={load_block: loads})


def case_lower_length(seed):
    rng = random.Random(seed)
    satellites = sky(rng, [("GPS", 7, -1800.0, 0.9), ("B1I", 9, 2200.0, 0.8)])
    gps7, b1i9 = satellites

    # A code of 40 blocks whose epoch comes long after the case ends
    slow = paced_satellite("GPS", 1, 40, 30 * BLOCK_SAMPLES, amplitude_units(0.8),
                           rng.getrandbits(32), 400.0)
    model = Correlator()
    group_b = model.group_channels
    specs = [
        ChannelSpec(0, gps7, spacing=4, length=10, shift=7),
        ChannelSpec(1, slow, spacing=4, shift=7, epoch_mode=1),
        ChannelSpec(group_b, b1i9, spacing=3, length=12, shift=7),
    ]
    lowered = [replace(specs[0], length=3), replace(specs[1], length=2, epoch_mode=0),
               replace(specs[2], length=1)]
    blocks = 8
    lower_block = 4
    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
    samples = make_samples(satellites + [slow], count, rng, noise_lsb=2.0)
    setup = setup_writes(model, specs, gain_ctrl_word(False, manual=32))
    writes = []
    for spec in lowered:
        group, group_channel = divmod(spec.channel, model.group_channels)
        writes.append((model.context_address(group, group_channel, 3), spec.params().to_words()[3]))

    # Each open integration closes at the first dump after the change, then runs at its new length.
    model = run_case(setup, samples, {lower_block: writes})
    for spec in lowered:
        closings = 1 + (blocks - lower_block - 1) // spec.length
        counts = [record_fields(record)["count"] for record in model.records[spec.channel]]
        if counts != [n for n in range(closings) for _ in range(8)]:
            raise SystemExit(f"lower_length case: channel {spec.channel} gives integrations {counts}")
    if any(run_case(setup, samples).records[spec.channel] for spec in specs):
        raise SystemExit("lower_length case: a channel closes an integration before the change")

    notes = {
        "description": f"integration lengths lowered in open integrations of {lower_block} "
                       "dumps: channel 0 from 10 to 3, channel 1 from epoch mode to block mode "
                       f"with 2, channel {group_b} from 12 to 1",
        "load_block": str(lower_block),
        "load_rule": "write load.hex (word 3 of each channel) after the processing of block "
                     f"{lower_block - 1} has ended and before block {lower_block} is complete",
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes,
                loads={lower_block: writes})


def case_reset(seed):
    base = case_workload(seed)
    keep = (0, 4, 10, 17, 28, 34, 43, 55)
    specs = [spec for spec in base["specs"] if spec.channel in keep]
    if len(specs) != len(keep):
        raise SystemExit("reset case: a kept channel is not in the workload")
    blocks = 3
    samples = base["samples"][:blocks * BLOCK_SAMPLES + TAIL_SAMPLES]
    model = Correlator()
    setup = setup_writes(model, specs, gain_ctrl_word(True, low=50, high=300))
    notes = {
        "description": "workload setup for eight channels, for the reset runs; setup.hex is "
                       "written after every reset and the expected records are those of a "
                       "clean start on samples.hex",
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes)


def case_burst(seed):
    base = case_workload(seed)
    specs = [replace(spec, length=1) for spec in base["specs"]]
    blocks = 2
    samples = base["samples"][:blocks * BLOCK_SAMPLES + TAIL_SAMPLES]
    model = Correlator()
    setup = setup_writes(model, specs, gain_ctrl_word(True, low=50, high=300))
    notes = {
        "description": "workload channels and samples, every channel in one-block integrations, "
                       "for a burst of time marks that holds the records of pass 0 back past "
                       "the end of pass 1",
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes)


def case_burst_epoch(seed):
    rng = random.Random(seed)

    # C/A codes at one chip a sample put one epoch inside the pass in each block, and with
    # spacing 1 the epoch comes soonest after the code's last chip.
    entries = [("GPS", 17, 300, 1200.0), ("SBAS", 122, 340, 400.0), ("QZSS", 193, 380, -700.0),
               ("GPS", 24, 420, -1700.0)]
    satellites = [epoch_satellite(system_name, prn, epoch_sample, amplitude_units(0.7),
                                  rng.getrandbits(32), doppler_hz)
                  for system_name, prn, epoch_sample, doppler_hz in entries]
    model = Correlator()
    specs = []
    for channel in range(2 * model.group_channels):
        specs.append(ChannelSpec(channel, satellites[channel % 4], offset=channel % 7 - 3,
                                 spacing=1, shift=4, epoch_mode=1))
    blocks = 2
    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
    samples = make_samples(satellites, count, rng, noise_lsb=1.5)
    setup = setup_writes(model, specs, gain_ctrl_word(True, low=50, high=300))

    epochs = {spec.channel: epoch_samples(spec, blocks * BLOCK_SAMPLES) for spec in specs}
    for channel, found in epochs.items():
        inside = [n // BLOCK_SAMPLES for n in found if 16 <= n % BLOCK_SAMPLES < BLOCK_SAMPLES - 16]
        if inside != list(range(blocks)):
            raise SystemExit(f"burst_epoch case: channel {channel} has epochs at {found}")
    first = [found[0] for found in epochs.values()]
    notes = {
        "description": "every channel in epoch mode on C/A codes at one chip a sample with "
                       "spacing 1, one epoch inside the pass in each block, for a burst of time "
                       "marks that holds the epoch records of pass 1 back past the start of pass 2",
        "epochs": f"block 0 at samples {min(first)} to {max(first)}, block 1 one sample earlier",
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes)


def case_pass_edges(seed):
    rng = random.Random(seed)
    satellites = workload_sky(rng)
    model = Correlator()
    group_channels = model.group_channels
    edge_block = 1

    # Epoch channels of engines 4 to 6 by group channel: system, PRN, spacing and the
    # sample of the edge block that takes the prompt epoch. Engine 4's epoch dumps wait
    # behind the integrations that engines 0 to 3 close, past the engine's next swap.
    edges = {
        16: ("GPS", 5, 3, BLOCK_SAMPLES - 1),
        17: ("B1I", 11, 4, 0),
        18: ("GPS", 28, 2, BLOCK_SAMPLES - 1),
        19: ("B1I", 26, 5, 0),
        21: ("GPS", 9, 4, BLOCK_SAMPLES - 1),
        22: ("B1I", 3, 3, 0),
        24: ("GPS", 14, 5, BLOCK_SAMPLES - 1),
        25: ("B1I", 8, 2, 0),
        26: ("B1I", 19, 6, BLOCK_SAMPLES - 1),
        27: ("GPS", 22, 8, 0),
    }
    paced = {}
    for group_channel, (system_name, prn, _, position) in edges.items():
        paced[group_channel] = paced_satellite(
            system_name, prn, 20, edge_block * BLOCK_SAMPLES + position, amplitude_units(0.6),
            rng.getrandbits(32), rng.uniform(-3000.0, 3000.0))

    # Every other channel closes an integration at each of its pass dumps.
    specs = []
    for spec in workload_channels(rng, satellites, group_channels):
        group_channel = spec.channel % group_channels
        if group_channel in edges:
            spacing = edges[group_channel][2]
            specs.append(ChannelSpec(spec.channel, paced[group_channel], spacing=spacing, shift=5,
                                     epoch_mode=1))
        else:
            specs.append(replace(spec, length=1))

    blocks = 4
    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
    samples = make_samples(satellites + list(paced.values()), count, rng, noise_lsb=2.0)
    setup = setup_writes(model, specs, gain_ctrl_word(True, low=50, high=300))

    epochs = {spec.channel: epoch_samples(spec, blocks * BLOCK_SAMPLES) for spec in specs
              if spec.epoch_mode}
    for channel, found in epochs.items():
        position = edges[channel % group_channels][3]
        if found != [edge_block * BLOCK_SAMPLES + position]:
            raise SystemExit(f"pass_edges case: channel {channel} has epochs at {found}, "
                             f"not at sample {position} of block {edge_block}")
    notes = {
        "description": "block mode with L = 1 on engines 0 to 3 and on passes 0 and 3 of "
                       "engine 5, epoch mode at the real code rates on the rest, with epochs "
                       f"at the first and last samples of the passes of block {edge_block}, so "
                       "that each engine closes an integration in every pass of that block",
        "epochs": "; ".join(f"ch{channel}: {found[0]}" for channel, found in epochs.items()),
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes)


def case_pass_edges_all(seed):
    rng = random.Random(seed)
    model = Correlator()
    group_channels = model.group_channels
    edge_block = 1

    # Satellite and spacing by group channel, for both groups. Passes 0 and 2 take the prompt
    # epoch on the last sample of the edge block's pass, passes 1 and 3 on its first.
    rows = [
        ("GPS", 2, 4), ("B1I", 1, 3), ("GPS", 3, 6), ("B1I", 2, 2),
        ("QZSS", 194, 5), ("B1I", 4, 4), ("GPS", 4, 8), ("B1I", 5, 1),
        ("GPS", 6, 3), ("B1I", 7, 5), ("SBAS", 120, 10), ("B1I", 10, 6),
        ("GPS", 8, 2), ("B1I", 12, 7), ("GPS", 10, 4), ("B1I", 13, 3),
        ("GPS", 5, 3), ("B1I", 11, 4), ("GPS", 28, 2), ("B1I", 26, 5),
        ("SBAS", 121, 9), ("GPS", 9, 4), ("B1I", 3, 3), ("GPS", 11, 6),
        ("GPS", 14, 5), ("B1I", 8, 2), ("B1I", 19, 6), ("GPS", 22, 8),
    ]
    if len(rows) != group_channels:
        raise SystemExit(f"pass_edges_all case: {len(rows)} rows for {group_channels} channels")
    positions = [BLOCK_SAMPLES - 1 if group_channel % 2 == 0 else 0
                 for group_channel in range(group_channels)]
    paced = [paced_satellite(system_name, prn, 20, edge_block * BLOCK_SAMPLES + position,
                             amplitude_units(0.6), rng.getrandbits(32),
                             rng.uniform(-3000.0, 3000.0))
             for (system_name, prn, _), position in zip(rows, positions)]

    # Group B's channel 24 runs in block mode instead, with an integration longer than the case.
    long_channel = group_channels + 24
    specs = []
    for channel in range(2 * group_channels):
        group_channel = channel % group_channels
        satellite, spacing = paced[group_channel], rows[group_channel][2]
        if channel == long_channel:
            specs.append(ChannelSpec(channel, satellite, spacing=spacing, length=9, shift=7))
        else:
            specs.append(ChannelSpec(channel, satellite, spacing=spacing, shift=5, epoch_mode=1))

    blocks = 4
    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
    samples = make_samples(paced, count, rng, noise_lsb=2.0)
    setup = setup_writes(model, specs, gain_ctrl_word(True, low=50, high=300))

    epochs = {spec.channel: epoch_samples(spec, blocks * BLOCK_SAMPLES) for spec in specs
              if spec.epoch_mode}
    for channel, found in epochs.items():
        position = positions[channel % group_channels]
        if found != [edge_block * BLOCK_SAMPLES + position]:
            raise SystemExit(f"pass_edges_all case: channel {channel} has epochs at {found}, "
                             f"not at sample {position} of block {edge_block}")
    if run_case(setup, samples).records[long_channel]:
        raise SystemExit(f"pass_edges_all case: channel {long_channel} closes an integration")
    notes = {
        "description": f"epoch mode at slow code rates on every channel but {long_channel}, "
                       "with epochs at the last samples of passes 0 and 2 and the first samples "
                       f"of passes 1 and 3 of block {edge_block}, so that from engine 2 on an "
                       "epoch dump still waits in its slot when the engine's next epoch fills "
                       f"the other; channel {long_channel} in block mode with L = 9, which "
                       "closes no integration in the case",
        "epochs": "; ".join(f"ch{channel}: {found[0]}" for channel, found in epochs.items()),
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes)


def case_bypass(seed):
    rng = random.Random(seed)
    satellites = sky(rng, [("GPS", 1, 800.0, 1.0), ("B1I", 6, -1300.0, 0.9), ("GPS", 7, 2100.0, 0.9),
                           ("QZSS", 193, -400.0, 0.9), ("SBAS", 122, 150.0, 0.9)])
    gps1, b1i6, gps7, qzss, sbas = satellites
    fast = epoch_satellite("B1I", 14, 1023, amplitude_units(0.9), rng.getrandbits(32), 900.0)

    # Each engine runs four channels in turn; a silent channel (tap mask 0) after a loud one
    # on the same engine must dump zeros, so any sum left in an accumulator shows up.
    specs = [
        ChannelSpec(0, gps1, spacing=4, shift=4),
        ChannelSpec(1, absent(rng, "GPS", 3, 0.0), spacing=4, shift=0, mask=0x00),
        ChannelSpec(2, b1i6, spacing=3, length=2, shift=4),
        ChannelSpec(3, absent(rng, "B1I", 30, 0.0), spacing=3, shift=0, mask=0x04),
        ChannelSpec(4, fast, spacing=5, shift=3, epoch_mode=1),
        ChannelSpec(5, absent(rng, "GPS", 12, 0.0), spacing=2, shift=0, mask=0x00),
        ChannelSpec(6, gps7, spacing=6, length=3, shift=5),
        ChannelSpec(7, absent(rng, "SBAS", 124, 0.0), spacing=6, shift=0, mask=0x11),
        ChannelSpec(52, qzss, spacing=5, shift=4),
        ChannelSpec(53, absent(rng, "QZSS", 195, 0.0), spacing=5, shift=0, mask=0x00),
        ChannelSpec(54, sbas, spacing=10, shift=4),
        ChannelSpec(55, absent(rng, "B1I", 2, 0.0), spacing=4, shift=0, mask=0x00),
    ]
    blocks = 3
    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
    blanks = [(block * BLOCK_SAMPLES + BLOCK_SAMPLES - 8, 8) for block in range(blocks)]
    samples = make_samples(satellites + [fast], count, rng, noise_lsb=1.5, blanks=blanks)
    model = Correlator()
    setup = setup_writes(model, specs, gain_ctrl_word(False, manual=32))
    notes = {
        "description": "tap code 0 at every pass end (last 8 samples of each block blanked), "
                       "silent channels after loud ones on the same engine, an epoch at the "
                       "last sample of a pass and integrations of 2 and 3 blocks",
    }
    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes)


CASES = {
    "workload": (case_workload, 11),
    "epoch": (case_epoch, 23),
    "blank_gain": (case_blank_gain, 37),
    "burst": (case_burst, 11),
    "burst_epoch": (case_burst_epoch, 61),
    "pass_edges": (case_pass_edges, 67),
    "pass_edges_all": (case_pass_edges_all, 71),
    "load": (case_load, 41),
    "lower_length": (case_lower_length, 43),
    "reset": (case_reset, 11),
    "bypass": (case_bypass, 53),
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_case(name, case, out_dir):
    channels = [spec.channel for spec in case["specs"]]
    limit = 2 * Correlator().group_channels
    if len(set(channels)) != len(channels) or not all(0 <= channel < limit for channel in channels):
        raise SystemExit(f"{name}: channels {channels} are not distinct channels below {limit}")
    if case["blocks"] > MAX_BLOCKS:
        raise SystemExit(f"{name}: {case['blocks']} blocks, the testbench holds {MAX_BLOCKS}")

    folder = out_dir / name
    folder.mkdir(parents=True, exist_ok=True)
    loads = case.get("loads", {})
    gain_ctrl = [(ADDR_GAIN_CTRL, word) for word in case.get("gain_ctrl", ())]
    gain_writes = {block: [pair] for block, pair in enumerate(gain_ctrl)}
    model = run_case(case["setup"], case["samples"], loads, gain_writes=gain_writes)
    if model.blocks != case["blocks"]:
        raise SystemExit(f"{name}: {model.blocks} blocks run, {case['blocks']} planned")
    records = model.expected_records()

    write_samples(folder / "samples.hex", case["samples"])
    write_pairs(folder / "setup.hex", case["setup"])
    write_records(folder / "expected.hex", records)
    write_gains(folder / "gain.hex", model.gains)
    write_histograms(folder / "hist.hex", model.histograms)
    for block, writes in loads.items():
        write_pairs(folder / "load.hex", writes)
    if gain_ctrl:
        write_pairs(folder / "gain_ctrl.hex", gain_ctrl)

    per_channel = {}
    for record in records:
        channel = record_fields(record)["channel"]
        per_channel[channel] = per_channel.get(channel, 0) + 1
    lines = [
        f"case={name}",
        "generated_by=model/gen_cases.py; every file in this folder is generated, do not edit by hand",
        f"seed={case['seed']}",
        f"blocks={case['blocks']}",
        f"samples={len(case['samples'])}",
        f"records={len(records)}",
    ]
    lines += [f"{key}={value}" for key, value in case["notes"].items()]
    lines.append("gains=" + ",".join(str(gain) for gain in model.gains))
    for spec in case["specs"]:
        lines.append(f"channel={spec.describe()} records={per_channel.get(spec.channel, 0)}")
    (folder / "case.txt").write_text("\n".join(lines) + "\n")
    return len(records)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case folders.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args(argv)
    for name in args.cases:
        build, seed = CASES[name]
        start = time.monotonic()
        records = write_case(name, build(seed), args.out)
        print(f"{name:14s} {records:5d} records  {time.monotonic() - start:6.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
