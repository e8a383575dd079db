# ============================================================================
# illampu_model.py : Illampu-BF bit-exact reference model
# ============================================================================

import cmath
import math

import numpy as np

# ---------------------------------------------------------------- sizes
# LANES follows the RTL package, so the cases always match the design.
def _rtl_lanes():
    import os
    import re
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "bf_pkg.sv")
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", open(package).read())
    if match is None:
        raise RuntimeError("LANES not found in " + package)
    return int(match.group(1))


LANES = _rtl_lanes()
CELLS_PER_LANE = 16
CELLS = LANES * CELLS_PER_LANE
ELEMENTS = 32
STAMP_MASK = (1 << 20) - 1

PLAN_AIS = 0
PLAN_VDE = 1

KIND_SAMPLE = 0
KIND_DESCRIPTOR = 1
KIND_PLAN = 2

# ---------------------------------------------------------------- registers
REG = {
    "ID":             0x000,
    "CTRL":           0x004,
    "STATUS":         0x008,
    "IRQ_STATUS":     0x00C,
    "IRQ_ENABLE":     0x010,
    "COV_COUNT":      0x020,
    "COV_SHIFT":      0x024,
    "GRID_ORIGIN":    0x028,
    "GRID_PITCH":     0x02C,
    "DETECT_LEVEL":   0x030,
    "MERGE_LIMIT":    0x034,
    "RESIDUAL_FLOOR": 0x038,
    "NEWTON_LIMIT":   0x03C,
    "BEAM_SHIFT":     0x040,
    "BURST_CTRL":     0x044,
    "BURST_FLOOR":    0x048,
    "NOISE_INIT":     0x04C,
    "WEIGHT_ADDR":    0x060,
    "WEIGHT_DATA":    0x064,
    "DEBUG_ADDR":     0x068,
    "DEBUG_DATA_RE":  0x06C,
    "DEBUG_DATA_IM":  0x070,
    "CLUSTER_0":      0x080,
    "CLUSTER_1":      0x084,
    "CLUSTER_2":      0x088,
    "CLUSTER_3":      0x08C,
    "CLUSTER_COUNT":  0x090,
    "SNAPSHOTS":      0x0A0,
    "SKIPS":          0x0A4,
    "UPDATES":        0x0A8,
    "FRAME_ERRORS":   0x0AC,
    "DESCRIPTORS":    0x0B0,
}

# The reset grid spans the visible range in 16 columns and LANES rows.
ROW_PITCH = (65536 + LANES // 2) // LANES
ROW_ORIGIN = (ROW_PITCH // 2 - 32768) & 0xFFFF

RESET_VALUES = {
    "ID":             0x1BF0_0100 | LANES,
    "CTRL":           0x0000_0000,
    "COV_COUNT":      0x0000_0040,
    "COV_SHIFT":      0x0000_0007,
    "GRID_ORIGIN":    (ROW_ORIGIN << 16) | 0x8800,
    "GRID_PITCH":     (ROW_PITCH << 16) | 0x1000,
    "DETECT_LEVEL":   0x0010_0000,
    "MERGE_LIMIT":    0x0000_00E0,
    "RESIDUAL_FLOOR": 0x0000_0100,
    "NEWTON_LIMIT":   0x0000_0008,
    "BEAM_SHIFT":     0x0000_000F,
    "BURST_CTRL":     0x0000_0323,
    "BURST_FLOOR":    0x0000_0004,
    "NOISE_INIT":     0x0008_0008,
}


# ---------------------------------------------------------------- integer helpers
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def q15(value):
    return saturate(int(round(value * 32768.0)), 16)


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


# ---------------------------------------------------------------- configuration
class Config:
    """Core copy of the register fields that shape the link words."""

    def __init__(self, registers=None):
        values = dict(RESET_VALUES)
        if registers:
            values.update(registers)
        ctrl = values["CTRL"]
        self.plan = ctrl & 1
        self.raw = (ctrl >> 1) & 1
        self.engine_enable = (ctrl >> 2) & 1
        self.beam_shift = values["BEAM_SHIFT"] & 0x1F
        burst = values["BURST_CTRL"]
        self.rise_shift = burst & 7
        self.noise_shift = (burst >> 4) & 7
        self.hangover = (burst >> 8) & 7
        self.burst_floor = values["BURST_FLOOR"] & 0x3FF
        noise = values["NOISE_INIT"]
        self.noise_init = [noise & 0x3FF, (noise >> 16) & 0x3FF]
        self.cov_count = (values["COV_COUNT"] & 0x3FF) or 1
        self.cov_shift = values["COV_SHIFT"] & 0xF
        origin = values["GRID_ORIGIN"]
        pitch = values["GRID_PITCH"]
        self.u0 = signed(origin, 16) / 32768.0
        self.v0 = signed(origin >> 16, 16) / 32768.0
        self.du = signed(pitch, 16) / 32768.0
        self.dv = signed(pitch >> 16, 16) / 32768.0
        self.detect_level = values["DETECT_LEVEL"]
        self.merge_limit = values["MERGE_LIMIT"] & 0xFF
        self.residual_floor = values["RESIDUAL_FLOOR"] & 0xFFFF
        self.newton_limit = values["NEWTON_LIMIT"] & 0xF
        self.registers = values


# ---------------------------------------------------------------- array geometry
def column(element):
    return element % 8


def row(element):
    return element // 8


def steering(u, v):
    return np.array([cmath.exp(1j * math.pi * (column(e) * u + row(e) * v))
                     for e in range(ELEMENTS)])


def cell_center(config, cell):
    return (config.u0 + (cell % 16) * config.du,
            config.v0 + (cell // 16) * config.dv)


def nearest_cell(config, u, v):
    index_u = min(15, max(0, int(round((u - config.u0) / config.du))))
    index_v = min(LANES - 1, max(0, int(round((v - config.v0) / config.dv))))
    return index_v * 16 + index_u


# ---------------------------------------------------------------- beam
def beam(weights, snapshot, shift):
    """weights: 32 packed words of one cell; snapshot: 32 (I, Q) pairs."""
    acc_i = 0
    acc_q = 0
    for e in range(ELEMENTS):
        wi, wq = unpack_iq(weights[e])
        xi, xq = snapshot[e]
        acc_i += wi * xi + wq * xq
        acc_q += wi * xq - wq * xi
    acc_i = signed(acc_i, 40)
    acc_q = signed(acc_q, 40)
    rounding = 1 << (shift - 1)
    return (saturate((acc_i + rounding) >> shift, 16),
            saturate((acc_q + rounding) >> shift, 16))


# ---------------------------------------------------------------- burst detector
PHASE_STEPS = [128, 76, 40, 20, 10, 5, 3, 1, 1, 0]


def phase(i, q):
    if i < 0:
        x, y, z = -i, -q, 512
    else:
        x, y, z = i, q, 0
    for k in range(10):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + PHASE_STEPS[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - PHASE_STEPS[k]
        x = signed(x, 18)
        y = signed(y, 18)
    return z % 1024


def energy(i, q):
    return min((i * i + q * q) >> 15, 65535)


class BurstState:
    __slots__ = ("phase", "doppler", "open", "hangover", "noise")

    def __init__(self, noise=0):
        self.phase = 0
        self.doppler = 0
        self.open = 0
        self.hangover = 0
        self.noise = noise

    def word(self):
        return (((self.phase & 0x3FF) << 22) | ((self.doppler & 0xFF) << 14)
                | (self.open << 13) | ((self.hangover & 7) << 10)
                | (self.noise & 0x3FF))


def burst_step(state, i, q, weights_valid, config):
    """Returns (new state, start/end/None)."""
    e = energy(i, q) >> 6
    z = phase(i, q)
    d = saturate(signed(z - state.phase, 10), 8)
    threshold = state.noise << config.rise_shift
    new = BurstState(state.noise)
    new.phase = z
    new.open = state.open
    new.hangover = state.hangover
    new.doppler = state.doppler
    event = None
    if not state.open and weights_valid and e > threshold and e >= config.burst_floor:
        new.open = 1
        new.hangover = config.hangover
        new.doppler = d
        event = "start"
    elif state.open:
        if e > threshold:
            new.hangover = config.hangover
        elif state.hangover == 0:
            new.open = 0
            event = "end"
        else:
            new.hangover = state.hangover - 1
        new.doppler = saturate(state.doppler + ((d - state.doppler) >> 2), 8)
    else:
        new.noise = min(1023, max(0, state.noise + ((e - state.noise) >> config.noise_shift)))
        new.doppler = d
    return new, event, e


# ---------------------------------------------------------------- link words
def sample_word(chan, cell, is_open, stamp, i, q):
    return ((KIND_SAMPLE << 62) | (chan << 61) | (cell << 53) | (is_open << 52)
            | ((stamp & STAMP_MASK) << 32) | pack_iq(i, q))


def descriptor_word(chan, cell, start, stamp, doppler, noise, e):
    return ((KIND_DESCRIPTOR << 62) | (chan << 61) | (cell << 53) | (start << 52)
            | ((stamp & STAMP_MASK) << 32) | ((doppler & 0xFF) << 24)
            | ((noise & 0x3FF) << 10) | (e & 0x3FF))


def plan_word(plan):
    return (KIND_PLAN << 62) | (plan << 61)


# ---------------------------------------------------------------- core model
class Core:
    """Beam path and burst detector of the core between resets."""

    def __init__(self, config):
        self.config = config
        self.weights = [[0] * ELEMENTS for _ in range(CELLS)]
        self.valid = [False] * CELLS
        self.plan = PLAN_AIS
        self.start_plan(PLAN_AIS)

    def start_plan(self, plan):
        self.plan = plan
        self.stamps = [0, 0]
        noise = self.config.noise_init[plan]
        self.states = [[BurstState(noise) for _ in range(CELLS)] for _ in range(2)]

    def reset(self):
        self.weights = [[0] * ELEMENTS for _ in range(CELLS)]
        self.valid = [False] * CELLS
        self.start_plan(PLAN_AIS)

    def write_weight(self, cell, element, word):
        self.weights[cell][element] = word & 0xFFFFFFFF
        if element == ELEMENTS - 1:
            self.valid[cell] = True

    def snapshot(self, chan, data):
        """Beamforms one complete snapshot; returns (samples, descriptors, beams)."""
        stamp = self.stamps[chan]
        self.stamps[chan] = (stamp + 1) & STAMP_MASK
        return self.passes(chan, data, stamp, range(CELLS_PER_LANE))

    def cut_snapshot(self, chan, beats):
        """Pass 0 of a snapshot cut after its bypass pass started.

        The missing elements count as zero, and the beams take the stamp of
        the channel's next snapshot without advancing it.
        """
        data = list(beats[:ELEMENTS]) + [(0, 0)] * (ELEMENTS - len(beats))
        return self.passes(chan, data, self.stamps[chan], [0])

    def passes(self, chan, data, stamp, numbers):
        config = self.config
        samples = []
        descriptors = []
        beams = {}
        for p in numbers:
            for lane in range(LANES):
                cell = lane * CELLS_PER_LANE + p
                i, q = beam(self.weights[cell], data, config.beam_shift)
                beams[cell] = (i, q)
                old = self.states[chan][cell]
                new, event, e = burst_step(old, i, q, self.valid[cell], config)
                self.states[chan][cell] = new
                if new.open or config.raw:
                    samples.append(sample_word(chan, cell, new.open, stamp, i, q))
                if event is not None:
                    descriptors.append(descriptor_word(chan, cell, int(event == "start"),
                                                       stamp, new.doppler, new.noise, e))
        return samples, descriptors, beams


# ---------------------------------------------------------------- covariance
def cross_address(i, j):
    return i * (63 - i) // 2 + (j - i - 1)


class CovarianceBank:
    def __init__(self):
        self.real = [0] * 512
        self.imag = [0] * 512
        self.count = 0

    def add(self, data, shift):
        first = self.count == 0
        self.count += 1

        def accumulate(memory, address, part):
            value = part >> shift
            if not first:
                value += signed(memory[address], 32)
            memory[address] = saturate(value, 32) & 0xFFFFFFFF

        for i in range(ELEMENTS):
            ai, aq = data[i]
            for j in range(i + 1, ELEMENTS):
                bi, bq = data[j]
                address = cross_address(i, j)
                accumulate(self.real, address, ai * bi + aq * bq)
                accumulate(self.imag, address, aq * bi - ai * bq)
        for m in range(16):
            ai, aq = data[2 * m]
            bi, bq = data[2 * m + 1]
            accumulate(self.real, 496 + m, ai * ai + aq * aq)
            accumulate(self.imag, 496 + m, bi * bi + bq * bq)

    def matrix(self):
        r = np.zeros((ELEMENTS, ELEMENTS), dtype=complex)
        for i in range(ELEMENTS):
            for j in range(i + 1, ELEMENTS):
                address = cross_address(i, j)
                value = signed(self.real[address], 32) + 1j * signed(self.imag[address], 32)
                r[i, j] = value
                r[j, i] = np.conj(value)
        for m in range(16):
            r[2 * m, 2 * m] = signed(self.real[496 + m], 32)
            r[2 * m + 1, 2 * m + 1] = signed(self.imag[496 + m], 32)
        return r


# ---------------------------------------------------------------- engine, floating point
def spectrum(r, u, v):
    a = steering(u, v)
    return float(np.real(np.conj(a) @ r @ a))


def spectrum_derivatives(r, u, v):
    a = steering(u, v)
    cols = np.array([column(e) for e in range(ELEMENTS)], dtype=float)
    rows = np.array([row(e) for e in range(ELEMENTS)], dtype=float)
    terms = np.outer(np.conj(a), a) * r
    dc = cols[None, :] - cols[:, None]
    dr = rows[None, :] - rows[:, None]
    k = math.pi
    gradient = np.array([np.real(np.sum(terms * 1j * k * dc)),
                         np.real(np.sum(terms * 1j * k * dr))])
    hessian = np.array([[np.real(np.sum(terms * -(k * k) * dc * dc)),
                         np.real(np.sum(terms * -(k * k) * dc * dr))],
                        [np.real(np.sum(terms * -(k * k) * dc * dr)),
                         np.real(np.sum(terms * -(k * k) * dr * dr))]])
    return float(np.real(np.sum(terms))), gradient, hessian


def grid_maxima(r, config, level):
    values = [spectrum(r, *cell_center(config, c)) for c in range(CELLS)]
    maxima = []
    for c in range(CELLS):
        if values[c] <= level:
            continue
        cu, cv = c % 16, c // 16
        is_max = True
        for dv in (-1, 0, 1):
            for du in (-1, 0, 1):
                if du == 0 and dv == 0:
                    continue
                nu, nv = cu + du, cv + dv
                if not (0 <= nu < 16 and 0 <= nv < LANES):
                    continue
                n = nv * 16 + nu
                if values[n] > values[c] or (values[n] == values[c] and n < c):
                    is_max = False
        if is_max:
            maxima.append(c)
    maxima.sort(key=lambda c: (-values[c], c))
    return maxima[:4], values


def refine(r, config, u, v):
    """Newton steps; where the Hessian is not negative definite or a step
    would exceed the pitch, a quarter pitch up the gradient instead."""
    steps = min(8, max(1, config.newton_limit))
    for _ in range(steps):
        _, gradient, hessian = spectrum_derivatives(r, u, v)
        step = None
        if hessian[0, 0] < 0 and np.linalg.det(hessian) > 0:
            step = -np.linalg.solve(hessian, gradient)
            if abs(step[0]) > abs(config.du) or abs(step[1]) > abs(config.dv):
                step = None
        if step is None:
            step = np.array([math.copysign(abs(config.du) / 4, gradient[0]) if gradient[0] else 0.0,
                             math.copysign(abs(config.dv) / 4, gradient[1]) if gradient[1] else 0.0])
        u = wrap_direction(u + step[0])
        v = wrap_direction(v + step[1])
        if abs(step[0]) < 1e-9 and abs(step[1]) < 1e-9:
            break
    return u, v


def wrap_direction(value):
    return (value + 1.0) % 2.0 - 1.0


def engine_directions(r, config, level):
    maxima, _ = grid_maxima(r, config, level)
    found = []
    for c in maxima:
        u, v = refine(r, config, *cell_center(config, c))
        found.append((spectrum(r, u, v), u, v))
    found.sort(key=lambda item: -item[0])
    kept = []
    for p, u, v in found:
        a = steering(u, v)
        merged = False
        for _, ku, kv in kept:
            if abs(np.vdot(steering(ku, kv), a)) / ELEMENTS > config.merge_limit / 256.0:
                merged = True
        if not merged:
            kept.append((p, u, v))
    return [(u, v) for _, u, v in kept]


# ---------------------------------------------------------------- signal synthesis
def quantize(value):
    return saturate(int(round(value)), 16)


def synthesize(sources, noise_rms, rng):
    """sources: list of (u, v, complex amplitude); returns 32 (I, Q) pairs."""
    x = np.zeros(ELEMENTS, dtype=complex)
    for u, v, amplitude in sources:
        x += amplitude * steering(u, v)
    if noise_rms:
        x += noise_rms * (rng.standard_normal(ELEMENTS) + 1j * rng.standard_normal(ELEMENTS)) / math.sqrt(2)
    return [(quantize(z.real), quantize(z.imag)) for z in x]


def steering_weights(config, cell, scale=1.0 / ELEMENTS):
    u, v = cell_center(config, cell)
    a = steering(u, v) * scale
    return [pack_iq(q15(z.real), q15(z.imag)) for z in a]
