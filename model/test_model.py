# ----------------------------------------------------------------------------
# test_model.py : unit tests of the reference model and case files
# ----------------------------------------------------------------------------

import contextlib
import io
import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from correlator import (ADDR_CONTROL, ADDR_STATUS, BLOCK_SAMPLES, MASK32, MASK48, OPERAND_LIMIT,
                        PROMPT, ROTATION, STATUS_BLANK, SUM_MAX, SUM_MIN, WIPE_OFF,
                        ChannelParams, ChannelState, Correlator, Dump, ModelError, PartialSum,
                        advance_state, initial_state, make_record, operand, pack_sample, read_pairs,
                        read_records, read_samples, record_fields, run_case, run_pass, signed,
                        unpack_sample)
from gnss_codes import (B1I, B1I_G2_TAPS, CA, G1_INIT, G1_LAST, GPS_G2_DELAY,
                        QZSS_G2_DELAY, REGISTER_MASK, SBAS_G2_DELAY, advance,
                        b1i_g2_start_from_taps, ca_g2_start_from_delay, ca_g2_start_from_taps,
                        chip_bit, chips_from_octal, code_chips, octal_from_chips, shift_g1,
                        shift_g2, start_from_outputs, tapped_g2_outputs)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "epoch", "blank_gain", "burst", "burst_epoch", "load", "lower_length",
              "reset", "bypass")


# ----------------------------------------------------------------------------
# Published code figures
# ----------------------------------------------------------------------------

# IS-GPS-200H, Table 6-I (sheet 2 of 5): PRN, G2 delay in chips, initial G2 setting
# (octal) and first 10 chips (octal). PRN 120 to 125 are in the SBAS range.
TABLE_6_I = {
    96:  (264, "0260", "1517"),
    97:  (1015, "1455", "0322"),
    98:  (278, "1535", "0242"),
    99:  (536, "0746", "1031"),
    100: (819, "1033", "0744"),
    120: (145, "1106", "0671"),
    121: (175, "1241", "0536"),
    122: (52, "0267", "1510"),
    123: (21, "0232", "1545"),
    124: (237, "1617", "0160"),
    125: (235, "1076", "0701"),
}

# IS-GPS-200H, note to Table 6-I: the first 10 chips of PRN 64 are 1101010011.
PRN_64_FIRST_CHIPS = [1, 1, 0, 1, 0, 1, 0, 0, 1, 1]

# IS-GPS-200, Table 3-Ia: G2 tap pair, G2 delay and first 10 chips (octal) of PRN 1 to 5.
# These figures were taken from public reproductions of the table, not from the table itself.
TABLE_3_IA = {
    1: ((2, 6), 5, "1440"),
    2: ((3, 7), 6, "1620"),
    3: ((4, 8), 7, "1710"),
    4: ((5, 9), 8, "1744"),
    5: ((1, 9), 17, "1133"),
}

# No published first chips were found for the QZSS C/A PRNs or for any B1I ranging code
# (BDS-SIS-ICD-2.0, Table 4-2 gives only the G2 tap pairs). Those generators are checked
# by the equivalence of the delay or tap form with the start-state form, by their period
# and truncation, and by the Gold cross-correlation bound of the register pair.


def as_integer(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def periodic_correlations(first, second):
    """Periodic correlation of two +-1 sequences (given as bits) at every lag."""
    length = len(first)
    a = as_integer(first)
    b = as_integer(second)
    mask = (1 << length) - 1
    values = set()
    for lag in range(length):
        rotated = ((b << lag) | (b >> (length - lag))) & mask
        values.add(length - 2 * bin(a ^ rotated).count("1"))
    return values


def shift_only_code(system, g2, count):
    g1 = G1_INIT[system]
    chips = []
    for _ in range(count):
        chips.append(chip_bit(system, g1, g2))
        g1 = shift_g1(system, g1)
        g2 = shift_g2(system, g2)
    return chips


class CodeGeneratorTests(unittest.TestCase):

    def test_table_6_i_delays_settings_and_chips(self):
        for prn, (delay, setting, first_chips) in TABLE_6_I.items():
            with self.subTest(prn=prn):
                start = ca_g2_start_from_delay(delay)
                self.assertEqual(format(start, "04o"), setting)
                self.assertEqual(octal_from_chips(code_chips(CA, start, 10)), first_chips)

    def test_sbas_table_matches_table_6_i(self):
        for prn, delay in SBAS_G2_DELAY.items():
            self.assertEqual(delay, TABLE_6_I[prn][0])

    def test_octal_notation(self):
        self.assertEqual(octal_from_chips(PRN_64_FIRST_CHIPS), "1523")
        self.assertEqual(chips_from_octal("1523"), PRN_64_FIRST_CHIPS)

    def test_table_3_ia_tap_and_delay_forms(self):
        for prn, ((first, second), delay, first_chips) in TABLE_3_IA.items():
            with self.subTest(prn=prn):
                from_taps = ca_g2_start_from_taps(first, second)
                from_delay = ca_g2_start_from_delay(delay)
                self.assertEqual(from_taps, from_delay)
                self.assertEqual(GPS_G2_DELAY[prn], delay)
                self.assertEqual(octal_from_chips(code_chips(CA, from_taps, 10)), first_chips)

    def test_ca_tap_form_equals_start_form_over_a_period(self):
        for first, second in ((2, 6), (1, 9), (3, 10), (4, 10)):
            start = ca_g2_start_from_taps(first, second)
            tapped = tapped_g2_outputs(CA, first, second, 0x3FF, 1023)
            self.assertEqual(tapped, [bit for bit in _g2_outputs(CA, start, 1023)])

    def test_delay_form_is_a_delayed_g2(self):
        reference = _g2_outputs(CA, 0x3FF, 2 * 1023)
        for delay in list(GPS_G2_DELAY.values())[:6] + list(QZSS_G2_DELAY.values()):
            with self.subTest(delay=delay):
                delayed = _g2_outputs(CA, ca_g2_start_from_delay(delay), 1023)
                self.assertEqual(delayed, reference[1023 - delay:2 * 1023 - delay])

    def test_ca_restart_equals_free_run(self):
        start = ca_g2_start_from_delay(QZSS_G2_DELAY[193])
        self.assertEqual(code_chips(CA, start, 3 * 1023), shift_only_code(CA, start, 3 * 1023))
        self.assertEqual(_g1_after(CA, 1022), G1_LAST[CA])

    def test_b1i_tap_form_equals_start_form(self):
        for prn, (first, second) in B1I_G2_TAPS.items():
            with self.subTest(prn=prn):
                start = b1i_g2_start_from_taps(first, second)
                tapped = tapped_g2_outputs(B1I, first, second, G1_INIT[B1I], 2046)
                self.assertEqual(tapped, _g2_outputs(B1I, start, 2046))

    def test_b1i_truncation_and_period(self):
        start = b1i_g2_start_from_taps(*B1I_G2_TAPS[6])
        chips = code_chips(B1I, start, 3 * 2046)
        self.assertEqual(chips[:2046], chips[2046:4092])
        self.assertEqual(chips[:2046], shift_only_code(B1I, start, 2046))
        self.assertEqual(_g1_after(B1I, 2045), G1_LAST[B1I])
        self.assertEqual(G1_INIT[B1I], 0b01010101010)

    def test_gold_cross_correlation_bound(self):
        # Full-period codes of a preferred pair take only the values -1, -(2^k)-1, 2^k-1.
        ca_values = {-65, -1, 63, 1023}
        a = code_chips(CA, ca_g2_start_from_delay(GPS_G2_DELAY[1]))
        b = code_chips(CA, ca_g2_start_from_delay(SBAS_G2_DELAY[122]))
        self.assertLessEqual(periodic_correlations(a, b), ca_values - {1023})
        self.assertLessEqual(periodic_correlations(a, a), ca_values)

        b1i_values = {-65, -1, 63}
        a = shift_only_code(B1I, b1i_g2_start_from_taps(*B1I_G2_TAPS[1]), 2047)
        b = shift_only_code(B1I, b1i_g2_start_from_taps(*B1I_G2_TAPS[9]), 2047)
        self.assertLessEqual(periodic_correlations(a, b), b1i_values)

    def test_start_from_outputs(self):
        rng = random.Random(5)
        for system in (CA, B1I):
            for _ in range(20):
                register = rng.getrandbits(11) & REGISTER_MASK[system]
                outputs = _g2_outputs(system, register, 11)
                self.assertEqual(start_from_outputs(system, outputs), register)


def _g2_outputs(system, register, count):
    outputs = []
    for _ in range(count):
        outputs.append((register >> (10 if system == B1I else 9)) & 1)
        register = shift_g2(system, register)
    return outputs


def _g1_after(system, shifts):
    g1 = G1_INIT[system]
    for _ in range(shifts):
        g1 = shift_g1(system, g1)
    return g1


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def reference_pass(params, state, samples):
    """Tap sums from a chip trace, written apart from run_pass (block mode only)."""
    system = params.system
    d = params.spacing
    history = [state.delayed_chip(k) for k in range(40, 0, -1)]
    g1, g2, code_phase = state.g1, state.g2, state.code_phase
    for _ in range(BLOCK_SAMPLES):
        history.append(chip_bit(system, g1, g2))
        code_phase += params.code_freq
        if code_phase > MASK32:
            code_phase &= MASK32
            g1, g2, _ = advance(system, g1, g2, params.g2_start)
    sums = []
    for tap in range(5):
        total_i = total_q = 0
        if (params.tap_mask >> tap) & 1:
            for n, (i, q) in enumerate(samples):
                if i == 0 and q == 0:
                    continue
                cos, sin = WIPE_OFF[((n * params.carrier_freq) & MASK32) >> 29]
                sign = -1 if history[40 + n - tap * d] else 1
                total_i += sign * (i * cos + q * sin)
                total_q += sign * (q * cos - i * sin)
        sums.append((total_i, total_q))
    return sums, history


def random_samples(rng, zero_fraction=0.1):
    samples = []
    for _ in range(BLOCK_SAMPLES):
        if rng.random() < zero_fraction:
            samples.append((0, 0))
        else:
            samples.append((rng.randint(-8, 7), rng.randint(-8, 7)))
    return samples


def random_channel(rng, system, epoch_mode=0):
    params = ChannelParams(carrier_freq=rng.getrandbits(32), code_freq=rng.getrandbits(31),
                           g2_start=rng.getrandbits(11) & REGISTER_MASK[system], system=system,
                           spacing_field=rng.randint(0, 15), tap_mask=rng.getrandbits(5),
                           length_field=rng.randint(0, 31), epoch_mode=epoch_mode,
                           shift=rng.randint(0, 15))
    state = advance_state(params, initial_state(params, rng.getrandbits(32)), rng.randint(50, 3000))
    return params, state


class EngineTests(unittest.TestCase):

    def test_context_words_round_trip(self):
        rng = random.Random(1)
        for _ in range(50):
            words = [rng.getrandbits(32) for _ in range(4)]
            words[2] &= 0x1FFFFF
            words[3] &= 0x3FF
            self.assertEqual(ChannelParams.from_words(words).to_words(), words)
            state_words = [rng.getrandbits(32), rng.getrandbits(27), rng.getrandbits(32),
                           rng.getrandbits(8)]
            self.assertEqual(ChannelState.from_words(state_words).to_words(), state_words)

    def test_field_clamps(self):
        self.assertEqual(ChannelParams(spacing_field=0).spacing, 1)
        self.assertEqual(ChannelParams(spacing_field=15).spacing, 10)
        self.assertEqual(ChannelParams(length_field=0).length, 1)
        self.assertEqual(ChannelParams(length_field=25).length, 19)

    def test_pass_against_reference(self):
        rng = random.Random(2)
        for trial in range(6):
            system = CA if trial % 2 == 0 else B1I
            params, state = random_channel(rng, system)
            samples = random_samples(rng)
            new_state, epoch_dump, pass_dump = run_pass(params, state, samples, 1)
            expected, history = reference_pass(params, state, samples)
            self.assertIsNone(epoch_dump)
            self.assertEqual(pass_dump.taps, [(signed(i, 16), signed(q, 16)) for i, q in expected])
            self.assertEqual([new_state.delayed_chip(k) for k in range(1, 41)],
                             history[-1:-41:-1])
            self.assertEqual(pass_dump.end_phase, (params.carrier_freq * 1024) & MASK32)

    def test_wipe_off_octants(self):
        params = ChannelParams(carrier_freq=1 << 29, code_freq=0, system=CA, spacing_field=1,
                               tap_mask=0x01)
        state = initial_state(params, 0)
        samples = [(3, -2)] * 8 + [(0, 0)] * (BLOCK_SAMPLES - 8)
        sign = 1 - 2 * chip_bit(CA, state.g1, state.g2)
        _, _, dump = run_pass(params, state, samples, 1)
        expected_i = sum(3 * cos - 2 * sin for cos, sin in WIPE_OFF)
        expected_q = sum(-2 * cos - 3 * sin for cos, sin in WIPE_OFF)
        self.assertEqual(dump.taps[0], (sign * expected_i, sign * expected_q))

    def test_disabled_channel_advances_without_dump(self):
        rng = random.Random(3)
        params, state = random_channel(rng, B1I, epoch_mode=1)
        samples = random_samples(rng)
        new_state, epoch_dump, pass_dump = run_pass(params, state, samples, 0)
        self.assertIsNone(epoch_dump)
        self.assertIsNone(pass_dump)
        self.assertEqual(new_state, advance_state(params, state, BLOCK_SAMPLES))
        enabled_state, _, _ = run_pass(params, state, samples, 1)
        self.assertEqual(new_state, enabled_state)

    def test_restart_sets_countdown_and_epoch_follows_prompt(self):
        spacing = 3
        params = ChannelParams(code_freq=MASK32, g2_start=ca_g2_start_from_delay(5), system=CA,
                               spacing_field=spacing, tap_mask=0x04, epoch_mode=1)
        state = ChannelState(code_phase=0x100000, g1=G1_LAST[CA], g2=0x155, countdown=0,
                             delay_line=0x5A5A5A5A5A)
        after = advance_state(params, state, 1)
        self.assertEqual(after.countdown, 2 * spacing + 1)
        self.assertEqual(after.g1, G1_INIT[CA])
        self.assertEqual(after.g2, params.g2_start)

        # The epoch falls where the prompt shows the first chip of the restarted code.
        epoch_sample = 2 * spacing + 1
        trace = _chip_trace(params, state, BLOCK_SAMPLES)
        first = 40 + epoch_sample - 2 * spacing
        self.assertEqual(trace[first:first + 2], code_chips(CA, params.g2_start, 2))
        samples = [(1, 0)] * BLOCK_SAMPLES
        _, epoch_dump, pass_dump = run_pass(params, state, samples, 1)
        self.assertEqual(epoch_dump.taps[PROMPT], _prompt_sum(trace, spacing, 0, epoch_sample))
        self.assertEqual(pass_dump.taps[PROMPT],
                         _prompt_sum(trace, spacing, epoch_sample, BLOCK_SAMPLES))

    def test_epoch_at_first_sample(self):
        params = ChannelParams(code_freq=0, system=B1I, spacing_field=2, tap_mask=0x1F,
                               epoch_mode=1)
        state = initial_state(params, 0)
        state.countdown = 1
        samples = [(1, 0)] * BLOCK_SAMPLES
        _, epoch_dump, pass_dump = run_pass(params, state, samples, 1)
        self.assertEqual(epoch_dump.taps, [(0, 0)] * 5)
        self.assertTrue(epoch_dump.epoch)
        self.assertEqual(epoch_dump.meta_word() >> 15, 1)
        sign = 1 - 2 * chip_bit(B1I, state.g1, state.g2)
        self.assertEqual(pass_dump.taps[0], (sign * 2 * 1024, -sign * 1024))

    def test_epoch_at_last_sample_splits_dumps(self):
        spacing = 1
        restart_sample = BLOCK_SAMPLES - 1 - (2 * spacing + 1)
        params = ChannelParams(code_freq=1, g2_start=0x2AB, system=CA, spacing_field=spacing,
                               tap_mask=0x01, epoch_mode=1)
        state = ChannelState(code_phase=MASK32 - restart_sample, g1=G1_LAST[CA], g2=0x3A5)
        samples = [(1, 0)] * BLOCK_SAMPLES
        _, epoch_dump, pass_dump = run_pass(params, state, samples, 1)
        before = 1 - 2 * chip_bit(CA, G1_LAST[CA], 0x3A5)
        after = 1 - 2 * chip_bit(CA, G1_INIT[CA], 0x2AB)
        early = restart_sample + 1
        late = BLOCK_SAMPLES - 1 - early
        self.assertEqual(epoch_dump.taps[0],
                         (2 * (before * early + after * late), -(before * early + after * late)))
        self.assertEqual(pass_dump.taps[0], (2 * after, -after))

    def test_two_epochs_in_a_pass_are_rejected(self):
        params = ChannelParams(code_freq=MASK32, system=CA, spacing_field=1, epoch_mode=1)
        state = ChannelState(code_phase=0x10000, g1=G1_LAST[CA], g2=0x3FF, countdown=1)
        samples = [(1, 1)] * BLOCK_SAMPLES
        with self.assertRaises(ModelError):
            run_pass(params, state, samples, 1)



def _chip_trace(params, state, count):
    """Chip shown at samples -40 .. count-1, indexed from 0 at sample -40."""
    trace = [state.delayed_chip(k) for k in range(40, 0, -1)]
    g1, g2, code_phase = state.g1, state.g2, state.code_phase
    for _ in range(count):
        trace.append(chip_bit(params.system, g1, g2))
        code_phase += params.code_freq
        if code_phase > MASK32:
            code_phase &= MASK32
            g1, g2, _ = advance(params.system, g1, g2, params.g2_start)
    return trace


def _prompt_sum(trace, spacing, first, stop):
    """Prompt tap sum of samples first .. stop-1 for samples (1, 0) at carrier phase 0."""
    total = 0
    for n in range(first, stop):
        total += 1 - 2 * trace[40 + n - 2 * spacing]
    return (2 * total, -total)


# ----------------------------------------------------------------------------
# Partial sums and records
# ----------------------------------------------------------------------------

def make_dump(taps, epoch=False, epoch_mode=0, length=1, shift=0, end_phase=0):
    return Dump(taps=list(taps), end_phase=end_phase, epoch=epoch, group_channel=0,
                epoch_mode=epoch_mode, length=length, shift=shift)


class PartialSumTests(unittest.TestCase):

    def test_rotation_table(self):
        self.assertEqual(ROTATION[0], (2047, 0))
        self.assertEqual(ROTATION[128], (1447, 1447))
        self.assertEqual(ROTATION[256], (0, 2047))
        self.assertEqual(ROTATION[512], (-2047, 0))
        self.assertEqual(ROTATION[768], (0, -2047))
        self.assertEqual(len(ROTATION), 1024)

    def test_operand_saturates_symmetrically(self):
        self.assertEqual(operand(0x7FFFFFFF, 0), OPERAND_LIMIT)
        self.assertEqual(operand(0x80000000, 0), -OPERAND_LIMIT)
        self.assertEqual(operand(-(1 << 23), 0), -OPERAND_LIMIT)
        self.assertEqual(operand((1 << 23) - 1, 0), OPERAND_LIMIT)
        self.assertEqual(operand(-5, 1), -3)
        self.assertEqual(operand(-(1 << 27), 4), -OPERAND_LIMIT)
        self.assertEqual(operand(-(1 << 26), 4), -(1 << 22))

    def test_one_block_records(self):
        partial = PartialSum()
        taps = [(1, 0), (0, 1), (3, -2), (-1, -1), (0, 0)]
        records = partial.take(make_dump(taps), channel=37)
        self.assertEqual(len(records), 8)
        fields = [record_fields(record) for record in records]
        self.assertEqual([field["kind"] for field in fields], list(range(8)))
        self.assertTrue(all(field["channel"] == 37 and field["count"] == 0 for field in fields))
        scaled = [(4 * 2047 * i, 4 * 2047 * q) for i, q in taps]
        self.assertEqual([field["payload"] for field in fields[:5]],
                         [i * i + q * q for i, q in scaled])
        prompt_i, prompt_q = scaled[2]
        self.assertEqual(fields[5]["payload"],
                         (prompt_i & 0xFFFFFF) << 24 | (prompt_q & 0xFFFFFF))
        self.assertEqual(fields[6]["payload"], 0)
        self.assertEqual(fields[7]["payload"], 0)

        second = partial.take(make_dump([(0, 0), (0, 0), (-2, 5), (0, 0), (0, 0)]), channel=37)
        fields = [record_fields(record) for record in second]
        self.assertTrue(all(field["count"] == 1 for field in fields))
        now_i, now_q = -2 * 4 * 2047, 5 * 4 * 2047
        self.assertEqual(signed(fields[6]["payload"], 48), now_i * prompt_i + now_q * prompt_q)
        self.assertEqual(signed(fields[7]["payload"], 48), prompt_i * now_q - prompt_q * now_i)

    def test_integration_length_and_first_write(self):
        partial = PartialSum()
        partial.sums = [(12345, -999)] * 5
        dump = make_dump([(1, 1)] * 5, length=3)
        self.assertEqual(partial.take(dump, 0), [])
        self.assertEqual(partial.sums[0], (4 * 2047, 4 * 2047))
        self.assertEqual(partial.take(dump, 0), [])
        records = partial.take(dump, 0)
        self.assertEqual(len(records), 8)
        self.assertEqual(partial.dumps_added, 0)

    def test_lowered_length_ends_the_open_integration(self):
        # (dumps taken, epoch mode, length before, length field after, length taken)
        cases = ((5, 0, 10, 3, 3), (40, 1, 1, 2, 2), (5, 0, 12, 1, 1), (5, 0, 10, 0, 1))
        unit = 4 * 2047
        for taken, epoch_mode, before, length_field, length in cases:
            with self.subTest(taken=taken, before=before, after=length_field):
                partial = PartialSum()
                dump = make_dump([(1, 0)] * 5, epoch_mode=epoch_mode, length=before)
                for _ in range(taken):
                    self.assertEqual(partial.take(dump, 0), [])
                self.assertEqual(partial.dumps_added, min(taken, 31))

                # The first dump at the new length closes the open integration with its sums.
                length_taken = ChannelParams(length_field=length_field).length
                self.assertEqual(length_taken, length)
                lowered = make_dump([(1, 0)] * 5, length=length_taken)
                records = partial.take(lowered, 0)
                self.assertEqual(len(records), 8)
                fields = [record_fields(record) for record in records]
                self.assertEqual([field["count"] for field in fields], [0] * 8)
                self.assertEqual(fields[0]["payload"], ((taken + 1) * unit) ** 2)

                # Later integrations have the new length.
                for count in (1, 2):
                    for _ in range(length - 1):
                        self.assertEqual(partial.take(lowered, 0), [])
                    fields = [record_fields(record) for record in partial.take(lowered, 0)]
                    self.assertEqual([field["count"] for field in fields], [count] * 8)
                    self.assertEqual(fields[0]["payload"], (length * unit) ** 2)

    def test_length_above_19_is_taken_as_19(self):
        partial = PartialSum()
        dump = make_dump([(1, 0)] * 5, length=ChannelParams(length_field=27).length)
        for _ in range(18):
            self.assertEqual(partial.take(dump, 0), [])
        self.assertEqual(len(partial.take(dump, 0)), 8)

    def test_phase_advance_rotates_next_dump(self):
        partial = PartialSum()
        partial.take(make_dump([(1, 0)] * 5, end_phase=0x40000000), 0)
        self.assertEqual(partial.theta, 0x4000)
        partial.take(make_dump([(1, 0)] * 5, end_phase=0x40000000), 0)
        self.assertEqual(partial.sums[0], (0, -4 * 2047))

    def test_epoch_mode(self):
        partial = PartialSum()
        for _ in range(40):
            self.assertEqual(partial.take(make_dump([(1, 0)] * 5, epoch_mode=1,
                                                    end_phase=0x01000000), 0), [])
        self.assertEqual(partial.dumps_added, 31)
        theta = partial.theta
        records = partial.take(make_dump([(1, 0)] * 5, epoch=True, epoch_mode=1,
                                         end_phase=0x7FFF0000), 0)
        self.assertEqual(len(records), 8)
        self.assertEqual(partial.theta, theta)
        self.assertEqual(partial.dumps_added, 0)

    def test_partial_sum_wraps(self):
        partial = PartialSum()
        dump = make_dump([(24576, 24576)] * 5, length=19)
        for _ in range(18):
            partial.take(dump, 0)
        total = 18 * 24576 * 2047 * 4
        self.assertGreater(total, 1 << 31)
        self.assertEqual(partial.sums[0][0], signed(total, 32))

    def test_eco1_sum_saturates_in_both_directions(self):
        for sign, limit in ((1, SUM_MAX), (-1, SUM_MIN)):
            with self.subTest(sign=sign):
                partial = PartialSum(revision="eco1")
                dump = make_dump([(sign * 24576, 0), (0, sign * 24576)] + [(0, 0)] * 3, length=19)
                for _ in range(18):
                    partial.take(dump, 0)
                self.assertEqual(partial.sums[0], (limit, 0))
                self.assertEqual(partial.sums[1], (0, limit))
                self.assertEqual(partial.overflows, {(0, "I", sign), (1, "Q", sign)})

    def test_eco1_saturated_sum_comes_back(self):
        partial = PartialSum(revision="eco1")
        up = make_dump([(24576, -24576)] * 5, length=19)
        down = make_dump([(-1000, 1000)] * 5, length=19)
        for _ in range(12):
            partial.take(up, 0)
        self.assertEqual(partial.sums[0], (SUM_MAX, SUM_MIN))
        partial.take(down, 0)
        self.assertEqual(partial.sums[0], (SUM_MAX - 1000 * 2047 * 4, SUM_MIN + 1000 * 2047 * 4))

    def test_eco1_keeps_the_first_write_and_sums_in_range(self):
        base = PartialSum()
        eco1 = PartialSum(revision="eco1")
        dumps = [make_dump([(24576, -24576)] * 5, length=3),
                 make_dump([(-24576, 24576)] * 5, length=3),
                 make_dump([(1234, -4321)] * 5, length=3)]
        for dump in dumps:
            self.assertEqual(base.take(dump, 5), eco1.take(dump, 5))
            self.assertEqual(base.sums, eco1.sums)
        self.assertEqual(eco1.overflows, set())

    def test_eco1_saturated_sum_gives_full_scale_operands(self):
        base = PartialSum()
        eco1 = PartialSum(revision="eco1")
        dump = make_dump([(24576, -24576)] * 5, length=11, shift=8)
        for _ in range(10):
            self.assertEqual(eco1.take(dump, 3), [])
            base.take(dump, 3)
        fields = [record_fields(record) for record in eco1.take(dump, 3)]
        self.assertEqual(fields[0]["payload"], 2 * OPERAND_LIMIT ** 2)
        self.assertEqual(fields[5]["payload"],
                         (OPERAND_LIMIT & 0xFFFFFF) << 24 | (-OPERAND_LIMIT & 0xFFFFFF))
        wrapped = [record_fields(record) for record in base.take(dump, 3)]
        self.assertNotEqual(wrapped[5]["payload"], fields[5]["payload"])

    def test_revision_is_kept_through_a_clear(self):
        partial = PartialSum(revision="eco1")
        partial.clear()
        self.assertEqual(partial.revision, "eco1")
        self.assertTrue(partial.saturate)
        self.assertFalse(PartialSum().saturate)
        self.assertTrue(PartialSum(revision="eco2").saturate)
        with self.assertRaises(ModelError):
            PartialSum(revision="eco3")
        with self.assertRaises(ModelError):
            Correlator(revision="final")

    def test_record_layout(self):
        record = make_record(6, 45, 63, -1)
        self.assertEqual(record >> 48, 6 << 12 | 45 << 6 | 63)
        self.assertEqual(record & MASK48, MASK48)


# ----------------------------------------------------------------------------
# Capture and registers
# ----------------------------------------------------------------------------

class CaptureTests(unittest.TestCase):

    def test_sample_packing(self):
        for i in range(-8, 8):
            for q in range(-8, 8):
                self.assertEqual(unpack_sample(pack_sample(i, q, 1)), (i, q, 1))
        self.assertEqual(pack_sample(-1, 2, 0), 0x02F)

    def test_histogram_and_blanking(self):
        model = Correlator()
        model.write(0x0007, 0)
        words = [pack_sample(-8, 7), pack_sample(0, 1), pack_sample(-2, 3), pack_sample(4, -5),
                 pack_sample(6, 6, 1)] + [pack_sample(0, 0)] * (BLOCK_SAMPLES - 5)
        stored, counts, _ = model.capture.take_block(words)
        self.assertEqual(stored[4], (0, 0))
        self.assertEqual(stored[0], (-8, 7))
        self.assertEqual(counts, [2 + 2 * (BLOCK_SAMPLES - 5), 2, 2, 2])

    def test_gain_steps(self):
        model = Correlator()
        loud = [pack_sample(7, 7)] * BLOCK_SAMPLES
        quiet = [pack_sample(1, 0)] * BLOCK_SAMPLES
        model.write(0x0007, 1 << 31 | 100 << 12 | 10)
        gains = [model.capture.take_block(loud)[2] for _ in range(40)]
        self.assertEqual(gains[:3], [31, 30, 29])
        self.assertEqual(gains[-1], 0)
        gains = [model.capture.take_block(quiet)[2] for _ in range(70)]
        self.assertEqual(gains[0], 1)
        self.assertEqual(gains[-1], 63)
        model.write(0x0007, 1 << 31 | 4095 << 12 | 0)
        self.assertEqual(model.capture.take_block(loud)[2], 63)
        model.write(0x0007, 17 << 24)
        self.assertEqual(model.capture.take_block(loud)[2], 17)


def hold_off_model(hold_off, revision="eco2"):
    model = Correlator(revision=revision)
    model.write(ADDR_CONTROL, hold_off << 8 | 1)
    return model


def blanked_samples(model, blanks, first=0):
    """Indices of the samples that one block stores as 0, for samples that are never 0."""
    words = [pack_sample(1, -1, int(n in blanks)) for n in range(first, first + BLOCK_SAMPLES)]
    stored, counts, _ = model.capture.take_block(words)
    zeros = {first + n for n, sample in enumerate(stored) if sample == (0, 0)}
    assert counts == [2 * (BLOCK_SAMPLES - len(zeros)), 0, 0, 0], "histogram counts a blanked sample"
    return zeros


class HoldOffTests(unittest.TestCase):

    def test_zero_hold_off_is_base(self):
        rng = random.Random(5)
        blanks = {rng.randrange(BLOCK_SAMPLES) for _ in range(200)}
        for revision in ("base", "eco1", "eco2"):
            with self.subTest(revision=revision):
                model = hold_off_model(0, revision)
                self.assertEqual(blanked_samples(model, blanks), blanks)
                self.assertEqual(model.status_blank(), 0)
                self.assertEqual(model.held, [])

    def test_field_is_ignored_before_eco2(self):
        for revision in ("base", "eco1"):
            with self.subTest(revision=revision):
                model = hold_off_model(15, revision)
                self.assertEqual(blanked_samples(model, {10}), {10})
                self.assertEqual(model.status_blank(), 0)
        with self.assertRaises(ModelError):
            Correlator(revision="eco3")

    def test_pulse_is_extended_by_hold_off_samples(self):
        for hold_off in (1, 2, 15):
            for length in (1, 2, 40):
                with self.subTest(hold_off=hold_off, length=length):
                    model = hold_off_model(hold_off)
                    pulse = set(range(100, 100 + length))
                    extension = set(range(100 + length, 100 + length + hold_off))
                    self.assertEqual(blanked_samples(model, pulse), pulse | extension)
                    self.assertEqual(model.capture.held, hold_off)
                    self.assertEqual(model.status_blank(), 1)

    def test_interface_example(self):
        # Pulses at samples 1, 2 and 4 with H = 2
        model = hold_off_model(2)
        blanks = {1, 2, 4}
        self.assertEqual(blanked_samples(model, blanks), {1, 2, 3, 4, 5, 6})
        self.assertEqual(model.capture.held, 3)

    def test_pulse_within_hold_off_restarts_it(self):
        model = hold_off_model(15)
        blanks = {200, 210, 211, 226, 300}
        expected = set(range(200, 242)) | set(range(300, 316))
        self.assertEqual(blanked_samples(model, blanks), expected)
        self.assertEqual(model.capture.held, len(expected) - len(blanks))

    def test_hold_off_crosses_the_block_end_with_its_own_count(self):
        model = hold_off_model(15)
        self.assertEqual(blanked_samples(model, {BLOCK_SAMPLES - 1}), {BLOCK_SAMPLES - 1})
        model.write(ADDR_CONTROL, 0x001)
        first = BLOCK_SAMPLES
        blanks = {first + 500}
        expected = set(range(first, first + 15)) | blanks
        self.assertEqual(blanked_samples(model, blanks, first), expected)

    def test_run_clear_ends_the_hold_off(self):
        model = hold_off_model(15)
        blanked_samples(model, {BLOCK_SAMPLES - 1})
        model.write(ADDR_CONTROL, 0xF00)
        model.write(ADDR_CONTROL, 0xF01)
        self.assertEqual(blanked_samples(model, set()), set())

    def test_status_bit_is_write_one_to_clear(self):
        model = hold_off_model(1)
        blanked_samples(model, {7})
        self.assertEqual(model.status_blank(), 1)
        for data in (0, 0x3F, ~STATUS_BLANK & MASK32):
            model.write(ADDR_STATUS, data)
            self.assertEqual(model.status_blank(), 1)
        model.write(ADDR_STATUS, STATUS_BLANK)
        self.assertEqual(model.status_blank(), 0)
        blanked_samples(model, {BLOCK_SAMPLES - 1})
        self.assertEqual(model.status_blank(), 0)

    def test_cases_at_zero_hold_off_match_base(self):
        for name in ("blank_gain", "bypass"):
            with self.subTest(case=name):
                folder = CASES_DIR / name
                setup = read_pairs(folder / "setup.hex")
                samples = read_samples(folder / "samples.hex")
                gain_writes = {}
                if (folder / "gain_ctrl.hex").is_file():
                    pairs = read_pairs(folder / "gain_ctrl.hex")
                    gain_writes = {block: [pair] for block, pair in enumerate(pairs)}
                model = run_case(setup, samples, gain_writes=gain_writes, revision="eco2")
                self.assertEqual(model.expected_records(), read_records(folder / "expected.hex"))
                self.assertEqual(sum(model.held), 0)


class RegisterTests(unittest.TestCase):

    def test_load_slot_rules(self):
        model = Correlator()
        slot = model.slot_address(1, 0)
        self.assertEqual(slot, 0x11E0)
        model.write(slot, 0x1234)
        model.write(0x0013, 1 << 31 | 5)
        self.assertEqual(model.load_pending[1], 5)
        model.write(slot, 0x9999)
        model.write(0x0013, 1 << 31 | 6)
        self.assertEqual(model.stores[1][0xE0], 0x1234)
        self.assertEqual(model.load_pending[1], 5)
        self.assertEqual(model.load_refused[1], 2)

    def test_engine_counts(self):
        self.assertEqual(Correlator().group_channels, 28)
        for engines in range(6, 15, 2):
            with self.subTest(engines=engines):
                model = Correlator(engines)
                channels = 2 * engines
                self.assertEqual(model.group_channels, channels)
                self.assertEqual(model.channel_number(1, channels - 1), 2 * channels - 1)
                self.assertEqual(model.context_address(1, channels - 1, 7),
                                 0x1100 + channels * 8 - 1)
                self.assertEqual(model.slot_address(0, 3), 0x1000 + channels * 8 + 3)
                self.assertEqual(len(model.records), 2 * channels)
                model.write(0x0011, MASK32)
                self.assertEqual(model.channel_enable[1], (1 << channels) - 1)
        for engines in (4, 7, 13, 16):
            with self.assertRaises(ModelError):
                Correlator(engines)

    def test_enable_rise_clears_partial_state(self):
        model = Correlator()
        partial = model.partial[0][3]
        partial.count = 9
        partial.theta = 0x1234
        model.write(0x0010, 1 << 3)
        self.assertEqual((partial.count, partial.theta), (0, 0))
        partial.count = 9
        model.write(0x0010, 1 << 3 | 1)
        self.assertEqual(partial.count, 9)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

class CaseFileTests(unittest.TestCase):

    def case_path(self, name, file_name):
        path = CASES_DIR / name / file_name
        self.assertTrue(path.is_file(), f"missing {path}")
        return path

    def rerun(self, name, with_loads=True):
        setup = read_pairs(self.case_path(name, "setup.hex"))
        samples = read_samples(self.case_path(name, "samples.hex"))
        loads = {}
        if with_loads and (CASES_DIR / name / "load.hex").is_file():
            block = int(self.case_notes(name)["load_block"])
            loads = {block: read_pairs(CASES_DIR / name / "load.hex")}
        gain_writes = {}
        if (CASES_DIR / name / "gain_ctrl.hex").is_file():
            pairs = read_pairs(CASES_DIR / name / "gain_ctrl.hex")
            gain_writes = {block: [pair] for block, pair in enumerate(pairs)}
        return run_case(setup, samples, loads, gain_writes=gain_writes)

    def case_notes(self, name):
        notes = {}
        for line in self.case_path(name, "case.txt").read_text().splitlines():
            key, _, value = line.partition("=")
            notes.setdefault(key, value)
        return notes

    def test_every_case_is_present(self):
        for name in CASE_NAMES:
            for file_name in ("samples.hex", "setup.hex", "expected.hex", "case.txt",
                              "gain.hex", "hist.hex"):
                self.case_path(name, file_name)
        self.case_path("load", "load.hex")
        self.case_path("lower_length", "load.hex")
        self.case_path("blank_gain", "gain_ctrl.hex")

    def test_expected_records_follow_from_the_files(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                model = self.rerun(name)
                expected = read_records(self.case_path(name, "expected.hex"))
                self.assertEqual(model.expected_records(), expected)
                self.assertGreater(len(expected), 0)
                channels = [record_fields(record)["channel"] for record in expected]
                self.assertEqual(channels, sorted(channels))
                gains = [int(line, 16) for line in
                         self.case_path(name, "gain.hex").read_text().split()]
                self.assertEqual(gains, model.gains + [0xFF])

                # No sum leaves the 32-bit range, so every revision gives these records.
                overflows = [partial.overflows for group in model.partial for partial in group]
                self.assertEqual(set().union(*overflows), set())

    def test_setup_order(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                setup = read_pairs(self.case_path(name, "setup.hex"))
                addresses = [address for address, _ in setup]
                self.assertEqual(addresses[-4:], [0x0007, 0x0010, 0x0011, 0x0001])
                self.assertEqual(setup[-1][1], 1)
                self.assertTrue(all(0x1000 <= address < 0x1200 for address in addresses[:-4]))
                self.assertEqual(len(addresses[:-4]) % 8, 0)

    def test_sample_counts(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                notes = self.case_notes(name)
                samples = read_samples(self.case_path(name, "samples.hex"))
                self.assertEqual(len(samples), int(notes["blocks"]) * BLOCK_SAMPLES + 200)
                self.assertLessEqual(int(notes["blocks"]), 8)

    def test_channels_are_valid(self):
        channels = 2 * Correlator().group_channels
        for name in CASE_NAMES:
            with self.subTest(case=name):
                expected = read_records(self.case_path(name, "expected.hex"))
                self.assertLess(max(record_fields(record)["channel"] for record in expected),
                                channels)

    def test_workload_fills_every_channel(self):
        model = self.rerun("workload")
        every = (1 << model.group_channels) - 1
        self.assertEqual(model.channel_enable, [every, every])
        self.assertTrue(all(model.records[channel] for channel in model.records))

    def test_load_changes_records(self):
        with_load = self.rerun("load").expected_records()
        without_load = self.rerun("load", with_loads=False).expected_records()
        self.assertNotEqual(with_load, without_load)
        block = int(self.case_notes("load")["load_block"])
        before = [record for record in with_load
                  if record_fields(record)["count"] < block and record_fields(record)["channel"] == 1]
        self.assertEqual(before, [record for record in without_load
                                  if record_fields(record)["count"] < block
                                  and record_fields(record)["channel"] == 1])

    def test_lower_length_case_closes_only_after_the_change(self):
        self.assertEqual(self.rerun("lower_length", with_loads=False).expected_records(), [])

    def epoch_case_epochs(self):
        """Epoch samples of every enabled epoch-mode channel of the epoch case."""
        model = Correlator()
        for address, data in read_pairs(self.case_path("epoch", "setup.hex")):
            model.write(address, data)
        count = int(self.case_notes("epoch")["blocks"]) * BLOCK_SAMPLES
        epochs = {}
        for group in (0, 1):
            for group_channel in range(model.group_channels):
                words = model.stores[group][group_channel * 8:group_channel * 8 + 8]
                if None in words or not (model.channel_enable[group] >> group_channel) & 1:
                    continue
                params = ChannelParams.from_words(words[:4])
                state = ChannelState.from_words(words[4:])
                if not params.epoch_mode:
                    continue
                found = []
                for n in range(count):
                    if state.countdown == 1:
                        found.append(n)
                    state = advance_state(params, state, 1)
                epochs[(group, group_channel)] = found
        return model, epochs

    def test_epoch_case_reaches_both_ends(self):
        _, epochs = self.epoch_case_epochs()
        positions = [n % BLOCK_SAMPLES for found in epochs.values() for n in found]
        self.assertIn(0, positions)
        self.assertIn(BLOCK_SAMPLES - 1, positions)

    def test_epoch_case_has_an_epoch_between_passes_on_every_engine(self):
        model, epochs = self.epoch_case_epochs()
        engines = {(group, group_channel // 4) for (group, group_channel), found in epochs.items()
                   if any(n > 0 and n % BLOCK_SAMPLES == 0 for n in found)}
        self.assertEqual(len(engines), 2 * model.group_engines)

    def test_epoch_case_adds_pass_dumps_in_both_groups(self):
        _, epochs = self.epoch_case_epochs()
        for group in (0, 1):
            with self.subTest(group=group):
                dumps = [b // BLOCK_SAMPLES - a // BLOCK_SAMPLES
                         for (channel_group, _), found in epochs.items() if channel_group == group
                         for a, b in zip(found, found[1:])]
                self.assertGreaterEqual(max(dumps), 3)

    def test_epoch_case_clamps_spacing_and_length(self):
        model = Correlator()
        for address, data in read_pairs(self.case_path("epoch", "setup.hex")):
            model.write(address, data)
        fields = [ChannelParams.from_words(model.stores[group][base:base + 4])
                  for group in (0, 1) for base in range(0, 8 * model.group_channels, 8)
                  if None not in model.stores[group][base:base + 4]]
        self.assertTrue(any(params.spacing_field > 10 for params in fields))
        self.assertTrue(any(params.length_field > 19 for params in fields))

    def test_blank_gain_reaches_both_ends_and_holds(self):
        gains = [int(line, 16) for line in
                 self.case_path("blank_gain", "gain.hex").read_text().split()][:-1]
        high_bins = [int(line, 16) >> 36 for line in
                     self.case_path("blank_gain", "hist.hex").read_text().split()][:-1]
        words = [data for _, data in read_pairs(self.case_path("blank_gain", "gain_ctrl.hex"))]
        self.assertEqual(len(words), len(gains))
        steps = set()
        held_low = held_high = False
        for block, (word, gain) in enumerate(zip(words, gains)):
            previous = gains[block - 1] if block else 32
            if not word >> 31:
                self.assertEqual(gain, (word >> 24) & 0x3F)
                continue
            steps.add(gain - previous)
            held_low |= previous == 0 and gain == 0 and high_bins[block] > (word >> 12) & 0xFFF
            held_high |= previous == 63 and gain == 63 and high_bins[block] < word & 0xFFF
        self.assertEqual(steps, {-1, 0, 1})
        self.assertTrue(held_low)
        self.assertTrue(held_high)

    def test_generator_is_deterministic(self):
        with tempfile.TemporaryDirectory() as folder:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main(["--out", folder])
            for name in CASE_NAMES:
                for path in sorted((CASES_DIR / name).iterdir()):
                    with self.subTest(file=f"{name}/{path.name}"):
                        regenerated = Path(folder) / name / path.name
                        self.assertEqual(path.read_bytes(), regenerated.read_bytes())


if __name__ == "__main__":
    unittest.main()
