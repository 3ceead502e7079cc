"""Down-converter and half-band tests"""

import math

import numpy as np
import pytest

import reference as ref
from sonar import coeffs, downconverter

SVH = ref.read_coeffs()
TAPS = SVH["DDC_COEF"]
SHIFT = SVH["DDC_SHIFT"]
HALF_TAPS = SVH["HB_COEF"]
HALF_SHIFT = SVH["HB_SHIFT"]
COSINE = np.array([1, 0, -1, 0])
SINE = np.array([0, 1, 0, -1])


def stream(length, staves=64):
    return np.zeros((length, staves), dtype=np.int16)


def decimated(x, needed):
    out_i, out_q = downconverter.decimate(x)
    assert len(out_i) >= needed and len(out_q) >= needed, f"only {len(out_i)} outputs"
    return np.asarray(out_i, dtype=np.int64), np.asarray(out_q, dtype=np.int64)


def test_model_coefficients_match_generated_file():
    assert SVH["DDC_TAPS"] == 193 and len(TAPS) == 193
    assert list(coeffs.DDC_COEF) == TAPS
    assert coeffs.DDC_SHIFT == SHIFT
    assert list(coeffs.HB_COEF) == HALF_TAPS and len(HALF_TAPS) == 4
    assert coeffs.HB_SHIFT == HALF_SHIFT
    assert list(coeffs.PHASOR_COS) == SVH["PHASOR_COS"]
    assert list(coeffs.PHASOR_SIN) == SVH["PHASOR_SIN"]


def test_phasor_table_formula():
    for index in range(16):
        assert (SVH["PHASOR_COS"][index], SVH["PHASOR_SIN"][index]) == ref.phasor(index), f"p = {index}"


def test_mixing_sequence():
    generator = np.random.default_rng(1)
    x = generator.integers(-32768, 32768, (40, 64)).astype(np.int16)
    mixed_i, mixed_q = downconverter.mix(x)
    expected_i, expected_q = ref.mix(x)
    assert np.array_equal(np.asarray(mixed_i), expected_i)
    assert np.array_equal(np.asarray(mixed_q), expected_q)

    # Check the sequence itself on a constant input
    ones = np.ones((8, 1), dtype=np.int16)
    mixed_i, mixed_q = downconverter.mix(ones)
    assert list(np.asarray(mixed_i)[:, 0]) == [1, 0, -1, 0, 1, 0, -1, 0]
    assert list(np.asarray(mixed_q)[:, 0]) == [0, -1, 0, 1, 0, -1, 0, 1]


def test_impulse_lands_on_tap_96_minus_k():
    output = 10
    wrong = []
    for k in range(-96, 97):
        x = stream(16 * output + 200, 4)
        t = 16 * output + k
        x[t, 2] = 32767
        out_i, out_q = decimated(x, output + 1)
        tap = TAPS[96 - k]
        expect_i = min(32767, max(-32768, (tap * 32767 * int(COSINE[t % 4]) + (1 << (SHIFT - 1))) >> SHIFT))
        expect_q = min(32767, max(-32768, (-tap * 32767 * int(SINE[t % 4]) + (1 << (SHIFT - 1))) >> SHIFT))
        got = (int(out_i[output, 2]), int(out_q[output, 2]))
        if got != (expect_i, expect_q) or out_i[output, [0, 1, 3]].any() or out_q[output, [0, 1, 3]].any():
            wrong.append((k, got, (expect_i, expect_q)))
    assert not wrong, f"impulse offsets (k, model, expected): {wrong[:6]}"


def test_impulse_centre_is_largest_response():
    output = 8
    x = stream(16 * output + 200, 1)
    x[16 * output, 0] = 20000
    out_i, _ = decimated(x, output + 2)
    assert out_i[output, 0] == (TAPS[96] * 20000 + (1 << (SHIFT - 1))) >> SHIFT
    assert abs(out_i[output, 0]) > abs(out_i[output - 1, 0]) and abs(out_i[output, 0]) > abs(out_i[output + 1, 0])


@pytest.mark.parametrize("amplitude", [20000, -32767, 32767])
def test_carrier_gain_from_generated_taps(amplitude):
    length = 16 * 30 + 200
    t = np.arange(length)
    even = sum(TAPS[0::2])
    odd = sum(TAPS[1::2])

    # Cosine carrier lands on I, sine carrier on Q, with the gain of the even or odd taps
    cosine = (amplitude * COSINE[t % 4]).astype(np.int16)[:, None]
    out_i, out_q = decimated(cosine, 30)
    steady = slice(7, 30)
    expected = min(32767, max(-32768, (amplitude * even + (1 << (SHIFT - 1))) >> SHIFT))
    assert np.all(out_i[steady, 0] == expected)
    assert np.all(out_q[steady, 0] == 0)

    sine = (amplitude * SINE[t % 4]).astype(np.int16)[:, None]
    out_i, out_q = decimated(sine, 30)
    expected = min(32767, max(-32768, (-amplitude * odd + (1 << (SHIFT - 1))) >> SHIFT))
    assert np.all(out_q[steady, 0] == expected)
    assert np.all(out_i[steady, 0] == 0)


def test_dc_input_is_rejected_to_formula():
    length = 16 * 30 + 200
    x = np.full((length, 1), 30000, dtype=np.int16)
    out_i, out_q = decimated(x, 30)

    # Input 16j + 96 - k has t mod 4 equal to -k mod 4
    gain_i = sum(TAPS[0::4]) - sum(TAPS[2::4])
    gain_q = sum(TAPS[1::4]) - sum(TAPS[3::4])
    assert np.all(out_i[7:30, 0] == (30000 * gain_i + (1 << (SHIFT - 1))) >> SHIFT)
    assert np.all(out_q[7:30, 0] == (30000 * gain_q + (1 << (SHIFT - 1))) >> SHIFT)


def test_rounding_adds_half_and_floors():
    output = 9
    candidates = [k for k in range(0, 193, 2) if TAPS[k] > 0 and (1 << (SHIFT - 1)) % TAPS[k] == 0
                  and (1 << (SHIFT - 1)) // TAPS[k] <= 32767]
    assert candidates, "no even tap divides 2^(S-1)"
    k = candidates[-1]
    t = 16 * output + 96 - k
    amplitude = (1 << (SHIFT - 1)) // TAPS[k] * int(COSINE[t % 4])
    assert amplitude != 0

    # A sum of exactly +1/2 LSB rounds up to 1 and exactly -1/2 LSB to 0
    results = []
    for sign in (1, -1):
        x = stream(16 * output + 200, 1)
        x[t, 0] = sign * amplitude
        out_i, _ = decimated(x, output + 1)
        results.append(int(out_i[output, 0]))
    assert results == [1, 0]


@pytest.mark.parametrize("part", ["I", "Q"])
@pytest.mark.parametrize("sign", [1, -1])
def test_output_saturates(part, sign):
    output = 9
    x = stream(16 * output + 200, 1)
    raw = 0
    for k in range(193):
        t = 16 * output + 96 - k
        mixer = int(COSINE[t % 4]) if part == "I" else -int(SINE[t % 4])
        if mixer == 0 or TAPS[k] == 0:
            continue
        value = sign * 32767 * int(np.sign(TAPS[k])) * mixer
        x[t, 0] = value
        raw += TAPS[k] * value * mixer
    assert abs((raw + (1 << (SHIFT - 1))) >> SHIFT) > 32768, "input does not reach saturation"
    out_i, out_q = decimated(x, output + 1)
    got = out_i[output, 0] if part == "I" else out_q[output, 0]
    assert got == (32767 if sign > 0 else -32768)


@pytest.mark.parametrize("full_scale", [False, True])
def test_outputs_match_reference_on_noise(full_scale):
    generator = np.random.default_rng(7 + full_scale)
    outputs = 14
    length = 16 * outputs + 97
    if full_scale:
        x = (generator.choice([-32768, 32767], (length, 16))).astype(np.int16)
    else:
        x = generator.integers(-32768, 32768, (length, 16)).astype(np.int16)
    out_i, out_q = decimated(x, outputs)
    expected_i, expected_q = ref.ddc(x, TAPS, SHIFT, outputs)

    # Compare the outputs whose inputs all lie after t = 0
    assert np.array_equal(out_i[6:outputs], expected_i[6:])
    assert np.array_equal(out_q[6:outputs], expected_q[6:])


def test_continuity_across_pings():
    ping_samples = 40
    generator = np.random.default_rng(3)
    length = 2 * 16 * ping_samples + 16 * 8 + 97
    x = generator.integers(-20000, 20000, (length, 8)).astype(np.int16)
    out_i, out_q = decimated(x, 2 * ping_samples + 8)

    # Output j of the second ping is output P + j of one continuous stream
    first = ping_samples
    whole = [ref.ddc_raw(ref.mix(x)[0], TAPS, first + j) for j in range(6)]
    expected = np.array([[min(32767, max(-32768, (int(v) + (1 << (SHIFT - 1))) >> SHIFT)) for v in row]
                         for row in whole])
    assert np.array_equal(out_i[first:first + 6], expected)

    # Check that the previous ping's tail really reaches these outputs
    alone_i, _ = decimated(x[16 * ping_samples:], 6)
    assert not np.array_equal(alone_i[:6], out_i[first:first + 6])
    assert np.array_equal(alone_i[6:8], out_i[first + 6:first + 8])


def half_streams(y_i, y_q):
    half_i, half_q = downconverter.halfband(y_i, y_q)
    return np.asarray(half_i, dtype=np.int64), np.asarray(half_q, dtype=np.int64)


def test_halfband_index_relation_and_midpoints():
    generator = np.random.default_rng(11)
    outputs = 30
    y_i = generator.integers(-32768, 32768, (outputs, 64))
    y_q = generator.integers(-32768, 32768, (outputs, 64))
    half_i, half_q = half_streams(y_i, y_q)

    # Pairs of outputs 0 to J - 5 have left once output J - 1 has arrived
    assert half_i.shape == (2 * (outputs - 4), 64) and half_q.shape == half_i.shape
    for j in range(outputs - 4):
        assert np.array_equal(half_i[2 * j], y_i[j]) and np.array_equal(half_q[2 * j], y_q[j]), f"m = {2 * j}"
    for j in range(3, outputs - 4):
        assert np.array_equal(half_i[2 * j + 1], ref.midpoint(y_i, j, HALF_TAPS, HALF_SHIFT)), f"m = {2 * j + 1}"
        assert np.array_equal(half_q[2 * j + 1], ref.midpoint(y_q, j, HALF_TAPS, HALF_SHIFT)), f"m = {2 * j + 1}"


@pytest.mark.parametrize("sign", [1, -1])
def test_halfband_midpoint_saturates(sign):
    j = 6
    y = np.zeros((16, 1), dtype=np.int64)
    for i in range(4):
        level = sign * (32767 if i % 2 == 0 else -32768)
        y[j - i, 0] = level
        y[j + 1 + i, 0] = level
    raw = sum(HALF_TAPS[i] * int(y[j - i, 0] + y[j + 1 + i, 0]) for i in range(4))
    assert abs((raw + (1 << (HALF_SHIFT - 1))) >> HALF_SHIFT) > 32768, "pattern does not saturate"
    half_i, _ = half_streams(y, np.zeros_like(y))
    assert half_i[2 * j + 1, 0] == (32767 if sign > 0 else -32768)


def test_halfband_of_constant():
    y = np.full((20, 1), -12345, dtype=np.int64)
    half_i, _ = half_streams(y, y)
    total = 2 * sum(HALF_TAPS) * -12345
    expected = (total + (1 << (HALF_SHIFT - 1))) >> HALF_SHIFT
    assert np.all(half_i[7:31:2, 0] == expected)
    assert math.isclose(expected, -12345, abs_tol=1)
