# ------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ------------------------------------------------------------------------

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import bhs_model as bhs  # noqa: E402

# ------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------

IDENTITY_UNROUTED = [bhs.map_entry(bhs.UNROUTED, o) for o in range(8)]


def identity_map(port):
    return [bhs.map_entry(port, o) for o in range(8)]


def load_schedule(model, dwells, dwell_count=None):
    """Write the dwells into the shadow bank and request a swap."""
    bank = model.active_bank ^ 1
    for index, destinations in enumerate(dwells):
        entries = []
        for d in range(5):
            entries += destinations.get(d, IDENTITY_UNROUTED)
        for w, word in enumerate(bhs.pack_dwell(entries)):
            assert not model.apb_write(bhs.dwell_address(bank, 4 * index + w, 0), word & 0xFFFFFFFF)
            assert not model.apb_write(bhs.dwell_address(bank, 4 * index + w, 1), word >> 32)
    if dwell_count is not None:
        model.apb_write(bhs.ADDR_DWELL_COUNT, dwell_count)
    model.apb_write(bhs.ADDR_BANK, 2)


def random_values(seed):
    rng = random.Random(seed)
    table = {}

    def values(port, cycle):
        key = (port, cycle)
        if key not in table:
            # never zero, so a muted word can always be told apart
            i = rng.choice([rng.randrange(-2048, 0), rng.randrange(1, 2048)])
            table[key] = (i, rng.randrange(-2048, 2048))
        return table[key]
    return values


def constant_values(levels):
    def values(port, cycle):
        return levels.get(port, (0, 0))
    return values


def run(model, cycles, values, strobes=(), rx_word=None, at_cycle=None, behind=None):
    """Drive in-step streams from cycle 0 (a slot start) and collect the pins.

    strobes holds (first, last) cycles of hop_strobe pulses. rx_word(cycle,
    sample) may alter the link word. at_cycle(cycle, model) runs before a cycle.
    behind maps a port to the cycles by which its flags lag port 0.
    Returns (inputs, outputs), each a list per cycle of five sample words.
    """
    inputs = []
    outputs = []
    behind = behind or {}
    for n in range(cycles):
        if at_cycle is not None:
            at_cycle(n, model)
        words = []
        for p in range(5):
            position = n - behind.get(p, 0)
            words.append(bhs.sample_word(*values(p, n), position % 8, position % 256 == 0))
        link = bhs.link_word(words[4])
        if rx_word is not None:
            link = rx_word(n, words[4])
        strobe = any(first <= n <= last for first, last in strobes)
        south, tx = model.step(words[:4], link, strobe)
        assert tx >> 28 == bhs.check_bits(tx & 0xFFFFFFF) or tx == 0
        inputs.append(words)
        outputs.append(south + [tx & 0xFFFFFFF])
    return inputs, outputs


def iq(word):
    return word & 0xFFFFFF


def fields(word):
    return bhs.sample_fields(word)


# ------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------

@pytest.mark.parametrize("taps, latency", [(5, 287), (3, 279)])
@pytest.mark.parametrize("shift", range(5))
def test_pass_through_latency_every_route(taps, latency, shift):
    model = bhs.BhsModel(taps)
    assert model.latency == latency
    sources = {d: (d + shift) % 5 for d in range(5)}
    load_schedule(model, [{d: identity_map(p) for d, p in sources.items()}])

    # strobe at q = 100, so the new map starts with the slot at 256
    inputs, outputs = run(model, 256 + latency + 300, random_values(shift), strobes=[(100, 103)])
    start = 256 + latency
    for d, p in sources.items():
        assert iq(outputs[start - 1][d]) == 0
        for m in range(start, len(outputs)):
            assert iq(outputs[m][d]) == iq(inputs[m - latency][p])
            assert fields(outputs[m][d])[2:] == fields(inputs[m - latency][p])[2:]


@pytest.mark.parametrize("destination", [0, 3, 4])
def test_moved_subband_leaves_at_l_plus_o_minus_s(destination):
    model = bhs.BhsModel()
    permutation = [5, 0, 7, 2, 1, 6, 3, 4]
    entries = [bhs.map_entry(2, permutation[o]) for o in range(8)]
    load_schedule(model, [{destination: entries}])
    inputs, outputs = run(model, 256 + 287 + 300, random_values(7), strobes=[(100, 100)])

    start = 256 + 287
    for m in range(start + 8, len(outputs)):
        o = (m - 287) % 8
        s = permutation[o]
        assert iq(outputs[m][destination]) == iq(inputs[m - (287 + o - s)][2])


# ------------------------------------------------------------------------
# FIR arithmetic
# ------------------------------------------------------------------------

def tap(i, q=0, epoch=0, guard=False):
    return (i, q, 0, 0, epoch, guard)


def line_of(values, epochs=None):
    """Five tap values x0, x8, x16, x24, x32 to a full TAPS=5 delay line."""
    epochs = epochs or [0] * 5
    line = [bhs.TAP_IDLE] * 33
    for index, value in enumerate(values):
        line[8 * index] = tap(value, -value, epochs[index])
    return line


@pytest.mark.parametrize("coefficients, taps, expected", [
    ([0, 0, 0x200], [0, 0, 3, 0, 0], 2),                  # 1.5 to even 2
    ([0, 0, 0x200], [0, 0, -3, 0, 0], -2),                # -1.5 to even -2
    ([0, 0, 0x200], [0, 0, -5, 0, 0], -2),                # -2.5 to even -2
    ([0, 0, 0x155], [0, 0, 7, 0, 0], 2),                  # 2387/1024 = 2.33
    ([0x0F0, -128, 0x300], [100, -50, 700, 33, -2048], 71),
    ([0x7FF, 0x7FF, 0x7FF], [2047] * 5, 2047),            # positive saturation
    ([0x7FF, 0, 0], [-2048, 0, 0, 0, -2048], -2048),      # 13-bit pre-add, negative
    ([0, 0, -2048], [0, 0, -2048, 0, 0], 2047),           # -2.0 times -2048
    ([0, 0, -2048], [0, 0, 1023, 0, 0], -2046),
])
def test_fir_rounding_and_saturation(coefficients, taps, expected):
    assert bhs.fir_output(5, coefficients, line_of(taps))[0] == expected


def test_fir_rounding_on_negated_samples():
    # 0x200 * -3 = -1536, -1.5 to even -2
    assert bhs.fir_output(5, [0, 0, 0x200], line_of([0, 0, 3, 0, 0]))[1] == -2
    # 0x200 * 3 = 1536, 1.5 to even 2
    assert bhs.fir_output(5, [0, 0, 0x200], line_of([0, 0, -3, 0, 0]))[1] == 2


# Half of the centre plus the inner pair at 0.5 gives b + a/2, so an odd
# centre a makes an exact tie anywhere up to both saturation limits.
HALF = [0, 0x200, 0x200]


@pytest.mark.parametrize("coefficients, taps, expected", [
    # ties in range, both parities and signs
    ([0, 0, 0x200], [0, 0, 1, 0, 0], 0),                  # 0.5
    ([0, 0, 0x200], [0, 0, 5, 0, 0], 2),                  # 2.5
    ([0, 0, 0x200], [0, 0, 7, 0, 0], 4),                  # 3.5
    ([0, 0, 0x200], [0, 0, -1, 0, 0], 0),                 # -0.5
    ([0, 0, 0x200], [0, 0, -7, 0, 0], -4),                # -3.5
    ([0, 0, 0x200], [0, 0, -9, 0, 0], -4),                # -4.5
    (HALF, [0, 1000, 1, 1000, 0], 1000),                  # 1000.5
    (HALF, [0, -1000, -1, -1000, 0], -1000),              # -1000.5
    (HALF, [0, 1000, 3, 1000, 0], 1002),                  # 1001.5
    (HALF, [0, -1000, -3, -1000, 0], -1002),              # -1001.5

    # ties at the upper limit
    (HALF, [0, 2045, 1, 2045, 0], 2046),                  # 2045.5
    (HALF, [0, 2046, 1, 2046, 0], 2046),                  # 2046.5
    (HALF, [0, 2047, -1, 2047, 0], 2046),                 # 2046.5
    (HALF, [0, 2047, 1, 2047, 0], 2047),                  # 2047.5, saturated
    (HALF, [0, 2047, 3, 2047, 0], 2047),                  # 2048.5, saturated
    (HALF, [0, 2047, 5, 2047, 0], 2047),                  # 2049.5, saturated

    # ties at the lower limit
    (HALF, [0, -2047, 1, -2047, 0], -2046),               # -2046.5
    (HALF, [0, -2048, 1, -2048, 0], -2048),               # -2047.5
    (HALF, [0, -2048, -1, -2048, 0], -2048),              # -2048.5
    (HALF, [0, -2048, -3, -2048, 0], -2048),              # -2049.5, saturated
    (HALF, [0, -2048, -5, -2048, 0], -2048),              # -2050.5, saturated

    # one LSB of the accumulator off a tie
    ([0, 0, 0x201], [0, 0, 1, 0, 0], 1),                  # 0.5 + 1/1024
    ([0, 0, 0x1FF], [0, 0, 1, 0, 0], 0),                  # 0.5 - 1/1024
    ([0, 0, 0x1FF], [0, 0, -1, 0, 0], 0),                 # -0.5 + 1/1024
    ([0, 0, 0x201], [0, 0, -1, 0, 0], -1),                # -0.5 - 1/1024
    ([0, 0x200, 0x201], [0, 2046, 1, 2046, 0], 2047),     # 2046.5 + 1/1024
    ([0, 0x200, 0x1FF], [0, 2046, 1, 2046, 0], 2046),     # 2046.5 - 1/1024
    ([0, 0x200, 0x1FF], [0, 2047, 1, 2047, 0], 2047),     # 2047.5 - 1/1024
    ([0, 0x200, 0x201], [0, 2047, 1, 2047, 0], 2047),     # 2047.5 + 1/1024, saturated
    ([0, 0x200, 0x1FF], [0, -2048, 1, -2048, 0], -2048),  # -2047.5 - 1/1024
    ([0, 0x200, 0x201], [0, -2048, 1, -2048, 0], -2047),  # -2047.5 + 1/1024
    ([0, 0x200, 0x1FF], [0, -2048, -1, -2048, 0], -2048), # -2048.5 + 1/1024
    ([0, 0x200, 0x201], [0, -2048, -1, -2048, 0], -2048), # -2048.5 - 1/1024, saturated
])
def test_fir_ties_to_even(coefficients, taps, expected):
    assert bhs.fir_output(5, coefficients, line_of(taps))[0] == expected


def test_rounding_matches_half_even_division():
    # Python's round() of an exact binary fraction is itself half to even
    for centre in (-(2048 << 10), 0, 2047 << 10):
        for value in range(centre - 4096, centre + 4096):
            assert bhs.round_half_even(value) == round(value / 1024), value


def test_fir_three_taps():
    line = [bhs.TAP_IDLE] * 17
    line[0] = tap(10)
    line[8] = tap(20)
    line[16] = tap(30)
    # 0x200 * (10 + 30) + 0x400 * 20 = 20480 + 20480 = 40960, +512 >> 10 = 40
    assert bhs.fir_output(3, [0x200, 0x400], line)[0] == 40


def test_fir_at_the_pins():
    model = bhs.BhsModel()
    load_schedule(model, [{1: identity_map(3)}])
    for o in range(8):
        for j, value in enumerate([0x0F0, 0xF80, 0x300]):
            assert not model.apb_write(bhs.partition_address(1, 4 * o + j), value)
    assert model.apb_read(bhs.partition_address(1, 1))[0] == 0xF80

    # constant 700: 240 * 1400 - 128 * 1400 + 768 * 700 = 694400, +512 >> 10 = 678
    inputs, outputs = run(model, 256 + 287 + 120, constant_values({3: (700, -2048)}),
                          strobes=[(100, 100)])
    # -2048: 240 * -4096 - 128 * -4096 + 768 * -2048 = -2031616, >> 10 = -1984
    for m in range(256 + 287 + 32, len(outputs)):
        assert fields(outputs[m][1])[:2] == (678, -1984)


def test_fir_saturates_at_the_pins():
    model = bhs.BhsModel()
    load_schedule(model, [{2: identity_map(0)}])
    for o in range(8):
        for j in range(3):
            model.apb_write(bhs.partition_address(2, 4 * o + j), 0x7FF)
    inputs, outputs = run(model, 256 + 287 + 120, constant_values({0: (1000, -1000)}),
                          strobes=[(100, 100)])
    for m in range(256 + 287 + 32, len(outputs)):
        assert fields(outputs[m][2])[:2] == (2047, -2048)


# ------------------------------------------------------------------------
# Saturation status, STATUS[1]
# ------------------------------------------------------------------------

GAIN = [0, 0, 0x7FF]


@pytest.mark.parametrize("coefficients, taps, saturated", [
    (GAIN, [0, 0, 1024, 0, 0], False),                    # 2047 exactly
    (GAIN, [0, 0, 1025, 0, 0], True),                     # 2049
    (GAIN, [0, 0, -1024, 0, 0], False),                   # -2047
    (GAIN, [0, 0, -1025, 0, 0], True),                    # -2049
    (HALF, [0, 2047, -1, 2047, 0], False),                # 2046.5 to 2046
    (HALF, [0, 2047, 1, 2047, 0], True),                  # 2047.5 to 2048
    (HALF, [0, -2048, -1, -2048, 0], False),              # -2048.5 to -2048
    (HALF, [0, -2048, -3, -2048, 0], True),               # -2049.5 to -2050
    ([0x7FF, 0x7FF, 0x7FF], [2047] * 5, True),
])
def test_fir_saturation_flag(coefficients, taps, saturated):
    # the I part alone, then the Q part alone
    for part in (0, 1):
        line = [bhs.TAP_IDLE] * 33
        for index, value in enumerate(taps):
            line[8 * index] = (value, 0, 0, 0, 0, False) if part == 0 else (0, value, 0, 0, 0, False)
        assert bhs.fir_output_saturated(5, coefficients, line)[2] == saturated


def test_fir_saturation_flag_under_the_guard():
    line = line_of([0, 0, 2047, 0, 0])
    assert bhs.fir_output_saturated(5, GAIN, line) == (2047, -2048, True)
    line[16] = tap(2047, -2047, guard=True)
    assert bhs.fir_output_saturated(5, GAIN, line) == (0, 0, False)


def spike_values(spikes, level=(10, -10)):
    """Constant small samples, with the (i, q) of spikes at their (port, cycle)."""
    def values(port, cycle):
        return spikes.get((port, cycle), level)
    return values


def saturating_model(partition, source, subbands=range(8)):
    model = bhs.BhsModel()
    load_schedule(model, [{partition: identity_map(source)}])
    for o in subbands:
        for j, value in enumerate(GAIN):
            assert not model.apb_write(bhs.partition_address(partition, 4 * o + j), value)
    return model


def status_reader(partition, log, writes=None):
    """Log STATUS before every cycle, and apply writes {cycle: data} there."""
    address = bhs.partition_address(partition, bhs.CFG_STATUS)

    def at_cycle(cycle, model):
        log[cycle] = model.apb_read(address)[0]
        if writes and cycle in writes:
            assert not model.apb_write(address, writes[cycle])
    return at_cycle


def test_saturation_sets_status_one_edge_after_its_word():
    # the word of input cycle 600 leaves at 887 on subband 600 mod 8
    model = saturating_model(2, 0)
    log = {}
    inputs, outputs = run(model, 1000, spike_values({(0, 600): (1500, 0)}),
                          strobes=[(100, 100)], at_cycle=status_reader(2, log))
    assert fields(outputs[887][2])[:2] == (2047, 0)
    assert all(log[n] == 0 for n in range(888))
    assert all(log[n] == 2 for n in range(888, 1000))
    for d in (0, 1, 3):
        assert model.apb_read(bhs.partition_address(d, bhs.CFG_STATUS))[0] == 0


def test_saturation_at_the_limit_never_sets_status():
    model = saturating_model(2, 0)
    log = {}
    spikes = {(0, 600): (1024, -1024), (0, 640): (-1024, 1024)}
    inputs, outputs = run(model, 1000, spike_values(spikes), strobes=[(100, 100)],
                          at_cycle=status_reader(2, log))
    assert fields(outputs[887][2])[:2] == (2047, -2047)
    assert fields(outputs[927][2])[:2] == (-2047, 2047)
    assert all(value == 0 for value in log.values())


def test_saturation_on_q_alone():
    model = saturating_model(1, 3)
    inputs, outputs = run(model, 1000, spike_values({(3, 605): (0, -1500)}), strobes=[(100, 100)])
    assert fields(outputs[892][1])[:2] == (0, -2048)
    assert model.apb_read(bhs.partition_address(1, bhs.CFG_STATUS))[0] == 2


def test_saturation_muted_by_the_guard_never_sets_status():
    model = bhs.BhsModel()
    map_a = list(IDENTITY_UNROUTED)
    map_a[2] = bhs.map_entry(0, 2)
    map_b = list(map_a)
    map_b[2] = bhs.map_entry(1, 2)
    load_schedule(model, [{0: map_a}, {0: map_b}])
    for j, value in enumerate(GAIN):
        model.apb_write(bhs.partition_address(0, 4 * 2 + j), value)
    model.apb_write(bhs.partition_address(0, bhs.CFG_GUARD), 4)

    # map B from the slot at 768: samples 0 to 3 of port 1 are muted, and
    # sample 4 is the first to saturate the output
    log = {}
    levels = {0: (100, -100), 1: (1500, 0)}
    inputs, outputs = run(model, 768 + 287 + 300, constant_values(levels),
                          strobes=[(100, 100), (600, 600)], at_cycle=status_reader(0, log))
    first = 768 + 287 + 8 * 4 + 2
    for k in range(4):
        assert fields(outputs[768 + 287 + 8 * k + 2][0])[:2] == (0, 0)
    assert fields(outputs[first][0])[:2] == (2047, 0)
    assert all(log[n] == 0 for n in range(first + 1))
    assert log[first + 1] == 2


@pytest.mark.parametrize("offset, expected", [(-2, 2), (-1, 2), (0, 2), (1, 0), (2, 0)])
def test_saturation_clear_against_a_set(offset, expected):
    # The word at 887 sets STATUS[1] at the edge that ends cycle 887. A
    # clear written before cycle 887 + offset meets that edge at offset 0,
    # where the set wins. The word at 857 has set the bit already.
    model = saturating_model(2, 0)
    log = {}
    spikes = {(0, 570): (1500, 0), (0, 600): (1500, 0)}
    inputs, outputs = run(model, 1000, spike_values(spikes), strobes=[(100, 100)],
                          at_cycle=status_reader(2, log, {887 + offset: 2}))
    assert log[884] == 2
    assert log[890] == expected
    assert log[999] == expected


def test_saturation_clear_is_bit_one_alone():
    model = saturating_model(2, 0)
    run(model, 1000, spike_values({(0, 600): (1500, 0)}), strobes=[(100, 100)])
    address = bhs.partition_address(2, bhs.CFG_STATUS)
    assert model.apb_read(address)[0] == 2
    model.apb_write(address, 1)
    assert model.apb_read(address)[0] == 2
    model.apb_write(address, 2)
    assert model.apb_read(address)[0] == 0


def test_core_reset_clears_saturation_until_the_next():
    model = saturating_model(2, 0)
    run(model, 1000, spike_values({(0, 600): (1500, 0)}), strobes=[(100, 100)])
    address = bhs.partition_address(2, bhs.CFG_STATUS)
    assert model.apb_read(address)[0] == 2

    # full scale at the reset coefficients passes unsaturated
    model.reset()
    assert model.apb_read(address)[0] == 0
    load_schedule(model, [{2: identity_map(0)}])
    inputs, outputs = run(model, 1000, spike_values({(0, 600): (2047, -2048)}), strobes=[(100, 100)])
    assert fields(outputs[887][2])[:2] == (2047, -2048)
    assert model.apb_read(address)[0] == 0

    for j, value in enumerate(GAIN):
        model.apb_write(bhs.partition_address(2, 4 * (600 % 8) + j), value)
    run(model, 1000, spike_values({(0, 600): (1500, 0)}))
    assert model.apb_read(address)[0] == 2


# ------------------------------------------------------------------------
# Hop with guard 0 and guard 4 (old samples 30, 31 and new samples)
# ------------------------------------------------------------------------

@pytest.mark.parametrize("guard", [0, 4])
def test_hop_keeps_old_taps_and_starts_clean(guard):
    model = bhs.BhsModel()
    map_a = list(IDENTITY_UNROUTED)
    map_a[2] = bhs.map_entry(0, 2)
    map_a[5] = bhs.map_entry(0, 5)
    map_b = list(map_a)
    map_b[2] = bhs.map_entry(1, 2)
    load_schedule(model, [{0: map_a}, {0: map_b}])
    for o in (2, 5):
        for j, value in enumerate([0x100, 0x100, 0x200]):
            model.apb_write(bhs.partition_address(0, 4 * o + j), value)
    model.apb_write(bhs.partition_address(0, bhs.CFG_GUARD), guard)

    # map A from the slot at 256, map B from the slot at 768
    levels = {0: (100, -100), 1: (300, 40)}
    inputs, outputs = run(model, 768 + 287 + 300, constant_values(levels),
                          strobes=[(100, 100), (600, 600)])

    def output(slot_start, o, k):
        word = outputs[slot_start + 287 + 8 * k + o][0]
        i, q, subband, sos = fields(word)
        assert subband == o and sos == (o == 0 and k == 0)
        return i, q

    # steady old route: 1536 * 100 = 153600, +512 >> 10 = 150
    assert output(512, 2, 29) == (150, -150)
    # old sample 30 loses x0: 1280 * 100 -> 125
    assert output(512, 2, 30) == (125, -125)
    # old sample 31 loses x0 and x8: 1024 * 100 -> 100
    assert output(512, 2, 31) == (100, -100)

    # new samples 0 and 1 see no old tap, then the steady value 1536 * 300 -> 450
    expected = {0: (300, 40), 1: (375, 50), 2: (450, 60), 3: (450, 60), 4: (450, 60)}
    for k, value in expected.items():
        assert output(768, 2, k) == ((0, 0) if k < guard else value)

    # subband 5 keeps its source, so its taps run across the boundary unmuted
    for k in (30, 31):
        assert output(512, 5, k) == (150, -150)
    for k in range(5):
        assert output(768, 5, k) == (150, -150)


def test_guard_is_taken_when_the_slot_is_written():
    model = bhs.BhsModel()
    map_a = list(IDENTITY_UNROUTED)
    map_a[2] = bhs.map_entry(0, 2)
    map_b = list(map_a)
    map_b[2] = bhs.map_entry(1, 2)
    load_schedule(model, [{0: map_a, 4: map_a}, {0: map_b, 4: map_b}])

    # the hop slot at 768 starts its write at edge 775, before the guard write
    def late_guard(cycle, model):
        if cycle == 800:
            model.apb_write(bhs.partition_address(0, bhs.CFG_GUARD), 32)
            model.apb_write(bhs.ADDR_PHY_GUARD, 32)

    levels = {0: (100, -100), 1: (300, 40)}
    inputs, outputs = run(model, 1024 + 287 + 20, constant_values(levels),
                          strobes=[(100, 100), (600, 600)], at_cycle=late_guard)
    first = 768 + 287 + 2
    assert fields(outputs[first][0])[:2] == (300, 40)
    assert fields(outputs[first][4])[:2] == (300, 40)


@pytest.mark.parametrize("guard", [0, 4])
def test_collision_change_at_a_hop_is_a_reroute(guard):
    model = bhs.BhsModel()

    # entry 6 loses to entry 1 in map A and wins in map B, entry 5 wins in
    # map A and loses to entry 2 in map B, and neither entry changes
    map_a = list(IDENTITY_UNROUTED)
    map_a[1] = bhs.map_entry(2, 6)
    map_a[5] = bhs.map_entry(0, 5)
    map_a[6] = bhs.map_entry(1, 6)
    map_b = list(IDENTITY_UNROUTED)
    map_b[2] = bhs.map_entry(1, 5)
    map_b[5] = bhs.map_entry(0, 5)
    map_b[6] = bhs.map_entry(1, 6)
    load_schedule(model, [{0: map_a, 4: map_a}, {0: map_b, 4: map_b}])
    for o in (5, 6):
        for j, value in enumerate([0x100, 0x100, 0x200]):
            model.apb_write(bhs.partition_address(0, 4 * o + j), value)
    model.apb_write(bhs.partition_address(0, bhs.CFG_GUARD), guard)
    model.apb_write(bhs.ADDR_PHY_GUARD, guard)

    # map A from the slot at 256, map B from the slot at 768
    levels = {0: (100, -100), 1: (300, 40), 2: (500, 8)}
    inputs, outputs = run(model, 768 + 287 + 300, constant_values(levels),
                          strobes=[(100, 100), (600, 600)])

    def output(d, slot_start, o, k):
        return fields(outputs[slot_start + 287 + 8 * k + o][d])[:2]

    # The loser keeps its old tail, but no new tap reads the old samples,
    # which would give 25600 * 2 -> 50 and 25600 -> 25 at k = 0 and 1.
    assert output(0, 512, 5, 29) == (150, -150)
    assert output(0, 512, 5, 30) == (125, -125)
    assert output(0, 512, 5, 31) == (100, -100)
    for k in range(4):
        assert output(0, 768, 5, k) == (0, 0)

    # The winner's muted tail never reads the new samples (75 and 150 at
    # k = 30 and 31), and its new samples start clean under the guard.
    for k in (29, 30, 31):
        assert output(0, 512, 6, k) == (0, 0)
    expected = {0: (300, 40), 1: (375, 50), 2: (450, 60), 3: (450, 60), 4: (450, 60)}
    for k, value in expected.items():
        assert output(0, 768, 6, k) == ((0, 0) if k < guard else value)

    # the PHY output has no filter, so only the guard shows
    for k in range(8):
        assert output(4, 768, 6, k) == ((0, 0) if k < guard else (300, 40))
        assert output(4, 768, 5, k) == (0, 0)


# ------------------------------------------------------------------------
# Collisions and unrouted entries
# ------------------------------------------------------------------------

def test_collision_lower_wins_unrouted_not_in_lookup():
    model = bhs.BhsModel()

    # unrouted entry 0 names subband 0, routed entry 1 takes subband 0
    shared = [bhs.map_entry(bhs.UNROUTED, 0), bhs.map_entry(2, 0)] + \
        [bhs.map_entry(0, o) for o in range(2, 8)]

    # entries 3 and 6 both take subband 4, entry 2 is unrouted (port 5)
    colliding = [bhs.map_entry(0, 0), bhs.map_entry(0, 1), bhs.map_entry(5, 2),
                 bhs.map_entry(1, 4), bhs.map_entry(0, 3), bhs.map_entry(0, 5),
                 bhs.map_entry(3, 4), bhs.map_entry(0, 7)]
    load_schedule(model, [{0: shared, 4: shared, 1: colliding}])
    inputs, outputs = run(model, 256 + 287 + 300, random_values(11), strobes=[(100, 100)])

    # a second schedule puts the collision on the PHY output
    model_phy = bhs.BhsModel()
    load_schedule(model_phy, [{4: colliding}])
    inputs_phy, outputs_phy = run(model_phy, 256 + 287 + 300, random_values(11),
                                  strobes=[(100, 100)])
    assert inputs_phy == inputs

    sources = {
        "shared":    [None, (2, 0), (0, 2), (0, 3), (0, 4), (0, 5), (0, 6), (0, 7)],
        "colliding": [(0, 0), (0, 1), None, (1, 4), (0, 3), (0, 5), None, (0, 7)],
    }
    pins = [("shared", outputs, 0), ("shared", outputs, 4),
            ("colliding", outputs, 1), ("colliding", outputs_phy, 4)]
    start = 256 + 287
    for m in range(start, start + 256):
        o = (m - 287) % 8
        for name, seen, d in pins:
            source = sources[name][o]
            if source is None:
                assert iq(seen[m][d]) == 0
            else:
                port, s = source
                assert iq(seen[m][d]) == iq(inputs[m - (287 + o - s)][port])

    assert model.apb_read(bhs.partition_address(0, bhs.CFG_STATUS))[0] == 0
    assert model.apb_read(bhs.ADDR_PHY_STATUS)[0] == 0
    assert model.apb_read(bhs.partition_address(1, bhs.CFG_STATUS))[0] == 1
    assert model_phy.apb_read(bhs.ADDR_PHY_STATUS)[0] == 1
    assert model.apb_read(bhs.partition_address(1, bhs.CFG_MAP + 6))[0] == bhs.map_entry(3, 4)
    assert model_phy.apb_read(bhs.ADDR_PHY_MAP + 4 * 2)[0] == bhs.map_entry(5, 2)

    # the sticky bit clears on a write of 1
    model.apb_write(bhs.partition_address(1, bhs.CFG_STATUS), 1)
    assert model.apb_read(bhs.partition_address(1, bhs.CFG_STATUS))[0] == 0


def test_collision_status_is_sticky():
    model = bhs.BhsModel()
    colliding = identity_map(0)
    colliding[5] = bhs.map_entry(1, 2)
    load_schedule(model, [{2: colliding, 4: colliding}, {}])

    def clear_after_second_hop(cycle, model):
        if cycle == 900:
            assert model.apb_read(bhs.partition_address(2, bhs.CFG_STATUS))[0] == 1
            assert model.apb_read(bhs.ADDR_PHY_STATUS)[0] == 1
            model.apb_write(bhs.partition_address(2, bhs.CFG_STATUS), 1)
            model.apb_write(bhs.ADDR_PHY_STATUS, 1)

    # colliding map from the slot at 256, a clean one from 768
    run(model, 1000, random_values(2), strobes=[(100, 100), (600, 600)],
        at_cycle=clear_after_second_hop)
    assert model.apb_read(bhs.partition_address(2, bhs.CFG_STATUS))[0] == 0
    assert model.apb_read(bhs.ADDR_PHY_STATUS)[0] == 0


# ------------------------------------------------------------------------
# Strobe timing
# ------------------------------------------------------------------------

@pytest.mark.parametrize("q", [0, 1, 2, 63, 64, 128, 191, 192, 193, 194, 230, 255])
def test_strobe_target_slot(q):
    model = bhs.BhsModel()
    load_schedule(model, [{d: identity_map(d) for d in range(5)}])
    strobe = 512 + q
    if q == 0:
        target = strobe + 256
    elif q <= 192:
        target = strobe + 256 - q
    else:
        target = strobe + 512 - q
    assert 64 <= target - strobe <= 319

    # the strobe pulse stays high for 40 cycles and counts once
    inputs, outputs = run(model, target + 287 + 20, random_values(q), strobes=[(strobe, strobe + 40)])
    assert model.hop_edges == [target + 5]
    for d in range(5):
        assert iq(outputs[target + 286][d]) == 0
        assert iq(outputs[target + 287][d]) == iq(inputs[target][d])


@pytest.mark.parametrize("lead", [5, 13, 20, 40, 63, 64, 70])
def test_hop_pending_while_the_reference_changes(lead):
    # Port 1 runs 100 cycles behind port 0. SLOT_REF moves to port 1 once
    # its slot start of cycle 356 has been launched, so the count wraps at
    # 512 and realigns at 612. The strobe applies at the first count-0
    # launch at least 64 cycles after it.
    model = bhs.BhsModel()
    sources = {d: (d + 1) % 4 for d in range(5)}
    load_schedule(model, [{d: identity_map(d % 4) for d in range(5)},
                          {d: identity_map(p) for d, p in sources.items()}])
    realign = 612
    target = realign if lead >= 64 else realign + 256

    def move_reference(cycle, model):
        if cycle == 370:
            model.apb_write(bhs.ADDR_SLOT_REF, 1)

    inputs, outputs = run(model, target + 287 + 260, random_values(lead),
                          strobes=[(100, 100), (realign - lead, realign - lead)],
                          at_cycle=move_reference, behind={1: 100})
    assert model.hop_edges == [256 + 5, target + 5]
    for m in range(realign + 287, target + 287 + 256):
        for d in range(5):
            source = sources[d] if m >= target + 287 else d % 4
            assert iq(outputs[m][d]) == iq(inputs[m - 287][source])


def test_strobe_before_the_first_slot_start_after_a_core_reset():
    # The count runs free from the reset at cycle 250 and realigns at 256.
    # A strobe at 251 applies at 512, with dwell 0 of bank 0.
    model = bhs.BhsModel()
    sources = {d: (d + 1) % 4 for d in range(5)}
    entries = []
    for d in range(5):
        entries += identity_map(sources[d])
    for w, word in enumerate(bhs.pack_dwell(entries)):
        model.dwell[0][w] = word

    def reset(cycle, model):
        if cycle == 250:
            model.reset()

    inputs, outputs = run(model, 512 + 287 + 260, random_values(4), strobes=[(251, 251)], at_cycle=reset)
    assert model.hop_edges == [512 + 5 - 250]
    for m in range(512 + 287 - 20, 512 + 287 + 256):
        for d in range(5):
            expected = iq(inputs[m - 287][sources[d]]) if m >= 512 + 287 else 0
            assert iq(outputs[m][d]) == expected


def test_held_and_ignored_strobes():
    model = bhs.BhsModel()
    dwells = [{d: identity_map(d) for d in range(5)},
              {d: identity_map((d + 2) % 5) for d in range(5)},
              {d: identity_map((d + 4) % 5) for d in range(5)}]
    load_schedule(model, dwells, dwell_count=2)
    status = {}

    def sample_status(cycle, model):
        if cycle in (500, 650, 730, 760, 776, 800, 1100):
            status[cycle] = model.apb_read(bhs.ADDR_HOP_STATUS)[0]
            status[cycle, "index"] = model.apb_read(bhs.ADDR_DWELL_INDEX)[0]

    # q = 200 -> slot 768; q = 88 -> 768 again (ignored);
    # q = 200 -> slot 1024 (held); q = 228 -> 1024 again (ignored);
    # q = 100 -> slot 1280, reading dwell 0 again after two dwells
    strobes = [(456, 470), (600, 600), (712, 712), (740, 745), (1124, 1124)]
    inputs, outputs = run(model, 1280 + 287 + 300, random_values(3), strobes=strobes,
                          at_cycle=sample_status)

    assert model.hop_edges == [773, 1029, 1285]
    assert status[500] == 1 << 16
    assert status[650] == (1 << 16) + 1
    assert status[730] == (1 << 16) + (1 << 17) + 1
    assert status[760] == (1 << 16) + (1 << 17) + 2
    assert status[776] == (1 << 16) + 2
    assert status[1100] == 2
    # the held strobe takes its dwell when it is accepted
    assert (status[500, "index"], status[650, "index"], status[730, "index"]) == (1, 1, 0)

    expected_sources = {768: [0, 1, 2, 3, 4], 1024: [2, 3, 4, 0, 1], 1280: [0, 1, 2, 3, 4]}
    for slot_start, sources in expected_sources.items():
        for m in range(slot_start + 287, slot_start + 287 + 256):
            for d in range(5):
                assert iq(outputs[m][d]) == iq(inputs[m - 287][sources[d]])

    model.apb_write(bhs.ADDR_HOP_STATUS, 0)
    assert model.apb_read(bhs.ADDR_HOP_STATUS)[0] == 0


def test_ignored_count_saturates():
    model = bhs.BhsModel()
    load_schedule(model, [{}])
    model.ignored_count = 0xFFFE
    run(model, 700, random_values(5), strobes=[(456, 456), (600, 600), (650, 650)])
    assert model.apb_read(bhs.ADDR_HOP_STATUS)[0] & 0xFFFF == 0xFFFF


# ------------------------------------------------------------------------
# PHY receive lock
# ------------------------------------------------------------------------

def test_phy_locks_in_step_and_mutes_on_errors():
    model = bhs.BhsModel()
    load_schedule(model, [{0: identity_map(4), 4: identity_map(4)}])

    # one bad word in the slot at 256, with a slot-start flag set as well,
    # drops lock until the slot at 512 and counts only as a check error
    def rx_word(cycle, sample):
        word = bhs.link_word(sample)
        return word ^ (1 << 28) ^ (1 << 27) if cycle == 300 else word

    def clear_status(cycle, model):
        if cycle == 200:
            model.apb_write(bhs.ADDR_PORT_STATUS, 0x7F)
            assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == 1 << 8

    inputs, outputs = run(model, 768 + 287 + 10, random_values(9), strobes=[(100, 100)],
                          rx_word=rx_word, at_cycle=clear_status)
    for m in range(256 + 287, 768 + 287 + 10):
        n = m - 287
        muted = 300 <= n < 512
        for d in (0, 4):
            assert iq(outputs[m][d]) == (0 if muted else iq(inputs[n][4]))
    status = model.apb_read(bhs.ADDR_PORT_STATUS)[0]
    assert status == (1 << 9) | (1 << 8) | (1 << 6)


@pytest.mark.parametrize("offset", [-3, -2, -1, 1, 2, 3])
def test_phy_offset_never_locks(offset):
    model = bhs.BhsModel()
    load_schedule(model, [{4: identity_map(4)}])

    def rx_word(cycle, sample):
        shifted = cycle - offset
        i, q = random_values(4)(4, shifted)
        return bhs.link_word(bhs.sample_word(i, q, shifted % 8, shifted % 256 == 0))

    inputs, outputs = run(model, 256 + 287 + 300, random_values(4), strobes=[(100, 100)],
                          rx_word=rx_word)
    assert all(iq(outputs[m][4]) == 0 for m in range(len(outputs)))
    status = model.apb_read(bhs.ADDR_PORT_STATUS)[0]
    assert status == 1 << 5


def test_phy_status_unlocked_from_the_first_slot_start():
    model = bhs.BhsModel()

    # A silent link reads words of wrong check bits, which count from the
    # launch of the reference port's first slot start (word 100, edge 105).
    for n in range(400):
        if n == 104:
            assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == 0
        if n == 105:
            assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == 1 << 6
        position = n - 100 if n >= 100 else -1
        words = [bhs.sample_word(p, n, max(position, 0) % 8, position % 256 == 0) for p in range(4)]
        model.step(words, 0, 0)
    assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == 1 << 6


def test_port_flags_from_the_first_slot_start():
    model = bhs.BhsModel()
    model.apb_write(bhs.ADDR_SLOT_REF, 3)

    # a clean start leaves only the live lock bit, then port 1 slips a subband
    for n in range(700):
        if n == 600:
            assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == 1 << 8
        words = [bhs.sample_word(p, n & 0x7FF, n % 8, n % 256 == 0) for p in range(5)]
        if n == 650:
            words[1] ^= 1 << 24
        model.step(words[:4], bhs.link_word(words[4]), 0)
    assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == (1 << 8) | (1 << 1)
    model.apb_write(bhs.ADDR_PORT_STATUS, 1 << 1)
    assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == 1 << 8


# ------------------------------------------------------------------------
# Lock lost, PORT_STATUS[9]
# ------------------------------------------------------------------------

def bad_word(*cycles, step=False):
    """Link words with bad check bits, or good ones out of step, at cycles."""
    def rx_word(cycle, sample):
        if cycle not in cycles:
            return bhs.link_word(sample)
        if step:
            return bhs.link_word(sample ^ (1 << 27))
        return bhs.link_word(sample) ^ (1 << 28)
    return rx_word


def port_status_reader(log, writes=None):
    def at_cycle(cycle, model):
        log[cycle] = model.apb_read(bhs.ADDR_PORT_STATUS)[0]
        if writes and cycle in writes:
            assert not model.apb_write(bhs.ADDR_PORT_STATUS, writes[cycle])
    return at_cycle


def lock_fall(log):
    """First cycle whose PORT_STATUS reads the lock bit low after it was high."""
    locked = False
    for cycle in sorted(log):
        if log[cycle] & (1 << 8):
            locked = True
        elif locked:
            return cycle
    return None


@pytest.mark.parametrize("step", [False, True])
def test_lock_lost_one_edge_after_the_lock_bit_falls(step):
    model = bhs.BhsModel()
    log = {}
    run(model, 1000, random_values(9), rx_word=bad_word(300, step=step),
        at_cycle=port_status_reader(log))
    fall = lock_fall(log)
    assert fall is not None
    assert all(log[n] & (1 << 9) == 0 for n in range(fall + 1))
    assert all(log[n] & (1 << 9) for n in range(fall + 1, 1000))
    assert log[999] & (1 << 8)


@pytest.mark.parametrize("offset, expected", [(-2, 1), (-1, 1), (0, 1), (1, 0), (2, 0)])
def test_lock_lost_clear_against_a_loss(offset, expected):
    # find the cycle of the set, then clear around it after an earlier loss
    log = {}
    run(bhs.BhsModel(), 1000, random_values(9), rx_word=bad_word(300),
        at_cycle=port_status_reader(log))
    fall = lock_fall(log)
    log = {}
    run(bhs.BhsModel(), 1000, random_values(9), rx_word=bad_word(20, 300),
        at_cycle=port_status_reader(log, {fall + offset: 1 << 9}))
    assert log[fall - 3] & (1 << 9)
    assert (log[fall + 3] >> 9) & 1 == expected
    assert (log[999] >> 9) & 1 == expected


def test_lock_lost_is_sticky_and_clears_on_bit_nine_alone():
    model = bhs.BhsModel()
    run(model, 1200, random_values(9), rx_word=bad_word(300, 700))
    assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == (1 << 9) | (1 << 8) | (1 << 6)
    model.apb_write(bhs.ADDR_PORT_STATUS, 0x7F)
    assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == (1 << 9) | (1 << 8)
    model.apb_write(bhs.ADDR_PORT_STATUS, 1 << 9)
    assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == 1 << 8


def test_core_reset_clears_lock_lost_and_never_sets_it():
    model = bhs.BhsModel()
    run(model, 1000, random_values(9), rx_word=bad_word(300))
    assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == (1 << 9) | (1 << 8) | (1 << 6)

    # the reset drops the lock, which then comes back at the first slot start
    model.reset()
    assert model.apb_read(bhs.ADDR_PORT_STATUS)[0] == 0
    log = {}
    run(model, 1000, random_values(9), at_cycle=port_status_reader(log))
    assert any(value & (1 << 8) for value in log.values())
    assert all(value & (1 << 9) == 0 for value in log.values())


# ------------------------------------------------------------------------
# Register file
# ------------------------------------------------------------------------

def test_register_errors_and_reset_values():
    model = bhs.BhsModel()
    assert model.apb_read(bhs.ADDR_ID) == (0x4B480002, False)
    assert model.apb_read(bhs.ADDR_DWELL_COUNT) == (64, False)
    assert model.apb_read(bhs.partition_address(0, 4 * 3 + 2)) == (0x400, False)
    assert model.apb_read(0x0030) == (0, True)
    assert model.apb_write(bhs.ADDR_SLOT_REF, 3, pstrb=0x7)
    assert model.apb_read(bhs.ADDR_SLOT_REF) == (0, False)
    assert model.apb_write(bhs.dwell_address(0, 0, 0), 1)
    assert not model.apb_write(bhs.dwell_address(1, 5, 1), 0xA5A5A5A5, pstrb=0x2)
    assert model.apb_read(bhs.dwell_address(1, 5, 1)) == (0xA500, False)
    model.apb_write(bhs.ADDR_PHY_GUARD, 0xFF)
    assert model.apb_read(bhs.ADDR_PHY_GUARD) == (0x3F, False)


def test_read_only_and_unaligned_accesses_are_refused():
    model = bhs.BhsModel()
    load_schedule(model, [{d: identity_map(d) for d in range(5)}])
    model.apb_write(bhs.partition_address(2, bhs.CFG_GUARD), 9)
    run(model, 700, random_values(6), strobes=[(100, 100)])
    state = [model.apb_read(address) for address in
             (bhs.ADDR_DWELL_INDEX, bhs.ADDR_PHY_MAP + 12, bhs.ADDR_SLOT_REF,
              bhs.dwell_address(0, 5, 0), bhs.partition_address(2, bhs.CFG_MAP + 5),
              bhs.partition_address(2, bhs.CFG_GUARD))]
    assert state[0] == (1, False)
    assert state[1] == (bhs.map_entry(4, 3), False)

    # read-only registers
    for address in (bhs.ADDR_ID, bhs.ADDR_CORE_STATE, bhs.ADDR_DWELL_INDEX,
                    bhs.ADDR_PHY_MAP + 12, bhs.partition_address(2, bhs.CFG_MAP + 5)):
        assert model.apb_write(address, 0x15), hex(address)

    # unaligned addresses, read or write
    for address in (bhs.ADDR_SLOT_REF + 1, bhs.dwell_address(0, 5, 0) + 2,
                    bhs.partition_address(2, bhs.CFG_GUARD) + 3, bhs.ADDR_ID + 2):
        assert model.apb_write(address, 0x15), hex(address)
        assert model.apb_read(address) == (0, True), hex(address)

    assert [model.apb_read(address) for address in
            (bhs.ADDR_DWELL_INDEX, bhs.ADDR_PHY_MAP + 12, bhs.ADDR_SLOT_REF,
             bhs.dwell_address(0, 5, 0), bhs.partition_address(2, bhs.CFG_MAP + 5),
             bhs.partition_address(2, bhs.CFG_GUARD))] == state
    assert model.apb_read(bhs.ADDR_ID) == (0x4B480002, False)

    # undefined partition registers still take writes without an error
    assert not model.apb_write(bhs.partition_address(2, 0x22), 0x15)
    assert not model.apb_write(bhs.partition_address(2, 4 * 1 + 3), 0x15)
