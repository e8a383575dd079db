# ============================================================================
# burst_ref.py : bit-exact burst detector rule for one beam
# ============================================================================
"""Per-beam rule of the burst detector.

step() takes the 32-bit state word of (cell, channel), one beam sample and
the configuration, and returns the new state word, the sample word or None,
and the descriptor word or None. Words are plain non-negative integers.
"""

from collections import namedtuple

# ---------------------------------------------------------------- inputs
# i and q are signed 16-bit integers, stamp is the 20-bit time stamp.
Beam = namedtuple("Beam", "cell chan stamp i q")

# Shifts and hangover as in BURST_CTRL, floor as in BURST_FLOOR, and
# weights_valid as an integer whose bit c is set when cell c has weights.
Config = namedtuple("Config", "raw rise_shift noise_shift hangover burst_floor weights_valid")

KIND_SAMPLE = 0
KIND_DESCRIPTOR = 1
KIND_PLAN = 2

ANGLES = (128, 76, 40, 20, 10, 5, 3, 1, 1, 0)


# ---------------------------------------------------------------- helpers
def _wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def energy(i, q):
    """Coarse energy e = min((I*I + Q*Q) >> 15, 65535) >> 6."""
    full = min((i * i + q * q) >> 15, 65535)
    return full >> 6


def phase(i, q):
    """Phase in 1/1024 turn by the vectoring rotation on 18-bit values."""
    if i < 0:
        x, y, z = -i, -q, 512
    else:
        x, y, z = i, q, 0
    x = _wrap(x, 18)
    y = _wrap(y, 18)
    for k, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + angle
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - angle
        x = _wrap(x, 18)
        y = _wrap(y, 18)
    return z % 1024


def pack_state(phase_value, doppler, is_open, hangover, noise):
    return ((phase_value & 0x3FF) << 22) | ((doppler & 0xFF) << 14) | \
        ((is_open & 1) << 13) | ((hangover & 7) << 10) | (noise & 0x3FF)


def unpack_state(word):
    """Return (phase, doppler as signed, open, hangover, noise)."""
    return ((word >> 22) & 0x3FF, _wrap((word >> 14) & 0xFF, 8),
            (word >> 13) & 1, (word >> 10) & 7, word & 0x3FF)


def initial_state(noise_init):
    return pack_state(0, 0, 0, 0, noise_init)


def state_address(cell, chan, lanes):
    return chan * 16 * lanes + cell


def plan_word(plan):
    return (KIND_PLAN << 62) | ((plan & 1) << 61)


def _header(kind, beam, flag):
    return (kind << 62) | ((beam.chan & 1) << 61) | ((beam.cell & 0xFF) << 53) | \
        ((flag & 1) << 52) | ((beam.stamp & 0xFFFFF) << 32)


# ---------------------------------------------------------------- rule
def step(state, beam, config):
    """Apply the detector rule to one beam; return (state, sample, descriptor)."""
    old_phase, old_doppler, was_open, old_hangover, old_noise = unpack_state(state)

    e = energy(beam.i, beam.q)
    z = phase(beam.i, beam.q)
    d = _wrap(z - old_phase, 10)
    d = max(-128, min(127, d))
    threshold = old_noise << config.rise_shift
    weights = (config.weights_valid >> beam.cell) & 1

    is_open = was_open
    hangover = old_hangover
    noise = old_noise
    start = False
    end = False
    if not was_open and weights and e > threshold and e >= config.burst_floor:
        is_open = 1
        hangover = config.hangover
        doppler = d
        start = True
    elif was_open:
        if e > threshold:
            hangover = config.hangover
        elif old_hangover == 0:
            is_open = 0
            end = True
        else:
            hangover = old_hangover - 1
        doppler = old_doppler + ((d - old_doppler) >> 2)
    else:
        noise = old_noise + ((e - old_noise) >> config.noise_shift)
        noise = max(0, min(1023, noise))
        doppler = d

    new_state = pack_state(z, doppler, is_open, hangover, noise)

    sample = None
    if is_open or config.raw:
        sample = _header(KIND_SAMPLE, beam, is_open) | \
            ((beam.i & 0xFFFF) << 16) | (beam.q & 0xFFFF)

    descriptor = None
    if start or end:
        descriptor = _header(KIND_DESCRIPTOR, beam, 1 if start else 0) | \
            ((doppler & 0xFF) << 24) | ((noise & 0x3FF) << 10) | e

    return new_state, sample, descriptor
