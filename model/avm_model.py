#!/usr/bin/env python3

import math
import sys

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF
ACC_MIN = -(1 << 39)
ACC_MAX = (1 << 39) - 1
SIG_MIN = -(1 << 23)
SIG_MAX = (1 << 23) - 1
ONE = 16384
C64 = 64
UNIT = 16384

NCHAN_MAX = 128
NSTATES = 12

# STATE NUMBERS
I1_ALPHA, I1_BETA, VC_ALPHA, VC_BETA, I2_ALPHA, I2_BETA = range(6)
VDC, IDC_HIST, THETA, OMEGA_INT, XD, XQ = range(6, 12)

STATE_NAMES = ["i1_alpha", "i1_beta", "vc_alpha", "vc_beta", "i2_alpha", "i2_beta",
               "vdc", "idc_hist", "theta", "omega_int", "xd", "xq"]

RESULT_NAMES = ["sin", "cos", "vd", "vq", "id", "iq", "omega_int", "theta", "idr", "iqr",
                "ed", "eq", "xd", "xq", "md", "mq", "m_alpha", "m_beta", "vi_alpha",
                "vi_beta", "i1_alpha_half", "i1_beta_half", "i2_alpha_half", "i2_beta_half",
                "vc_alpha", "vc_beta", "i1_alpha", "i1_beta", "i2_alpha", "i2_beta", "idc", "idc_end", "vdc"]
OPERATIONS = len(RESULT_NAMES)

# REGISTER ADDRESSES
CTRL = 0x00
STATUS = 0x04
NCHAN = 0x08
STEP_COUNT = 0x0C
OMEGA_NOM = 0x10
I_SCALE = 0x14
G_BLEED = 0x18
LIM_OMEGA = 0x20
LIM_CURRENT = 0x24
LIM_INTEGRATOR = 0x28
LIM_MODULATION = 0x2C
LIM_VDC = 0x30
PROBE_SEL = 0x40

REGISTER_MASKS = {
    CTRL: 0x1, STATUS: 0x3, NCHAN: 0xFF, STEP_COUNT: MASK32, OMEGA_NOM: MASK24,
    I_SCALE: MASK24, G_BLEED: MASK16, LIM_OMEGA: 0x7FFFFF, LIM_CURRENT: 0x7FFFFF,
    LIM_INTEGRATOR: 0x7FFFFF, LIM_MODULATION: 0x7FFFFF, LIM_VDC: 0x7FFFFF,
    PROBE_SEL + 0: 0x7F3F, PROBE_SEL + 4: 0x7F3F, PROBE_SEL + 8: 0x7F3F, PROBE_SEL + 12: 0x7F3F,
}

REGISTER_RESET = {address: 0 for address in REGISTER_MASKS}
REGISTER_RESET[NCHAN] = 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign_extend32(value24):
    return signed(value24, 24) & MASK32


def sat40(value):
    return min(max(value, ACC_MIN), ACC_MAX)


def view(signal):
    """Bits [23:8] of a signal as a 16-bit operand."""
    return signed(signal >> 8, 16)


class Stats:
    """Counts of limiting events, used to prove that a case reaches a corner."""

    def __init__(self):
        self.sat40 = [0] * OPERATIONS          # an accumulation clamped
        self.sat40_order = [0] * OPERATIONS    # the clamp changed the result
        self.limited = [0] * OPERATIONS        # the readout clamped r
        self.wrapped = 0               # theta passed a full turn
        self.phase_reading = 0         # op 7 would differ with an unsigned preload
        self.phase_overflow = [0, 0]   # op 7 rounded above 2^23 - 1, below -2^23

    def merge(self, other):
        for index in range(OPERATIONS):
            self.sat40[index] += other.sat40[index]
            self.sat40_order[index] += other.sat40_order[index]
            self.limited[index] += other.limited[index]
        self.wrapped += other.wrapped
        self.phase_reading += other.phase_reading
        self.phase_overflow = [a + b for a, b in zip(self.phase_overflow, other.phase_overflow)]


def mac(op, preload, shift, terms, stats=None):
    """One lane operation: ACC starts at preload x 2^shift and takes each term in order.

    A term is (sign, A, B), where sign -1 marks a subtracted product.
    """
    acc = preload << shift
    exact = acc
    clamped = False
    for sign, a_operand, b_operand in terms:
        assert SIG_MIN <= a_operand <= SIG_MAX, (op, a_operand)
        assert -32768 <= b_operand <= 32767, (op, b_operand)
        product = sign * a_operand * b_operand
        if acc + product != sat40(acc + product):
            clamped = True
        acc = sat40(acc + product)
        exact += product
    if stats is not None and clamped:
        stats.sat40[op] += 1
        if acc != sat40(exact):
            stats.sat40_order[op] += 1
    return acc


def readout(op, acc, shift, limit, stats=None):
    """Round, then limit: limit is None for SAT, 'wrap' for WRAP, else L."""
    r = (acc + (1 << (shift - 1))) >> shift
    if limit == "wrap":
        return r & MASK24
    if limit is None:
        low, high = SIG_MIN, SIG_MAX
    else:
        low, high = -limit, limit
    result = min(max(r, low), high)
    if stats is not None and result != r:
        stats.limited[op] += 1
    return result


def sine_operands(table, phase):
    """Memory index, fraction, base and slope for a phase."""
    phase &= MASK24
    quadrant = phase >> 22
    x = phase & 0x3FFFFF
    if quadrant & 1:
        x ^= 0x3FFFFF
    index = x >> 14
    fraction = x & 0x3FFF
    word = table[index]
    base = signed(word, 16)
    slope = signed(word >> 16, 16)
    if quadrant & 2:
        base = -base
        slope = -slope
    return index, fraction, base, slope


def quarter_wave_table():
    bases = [int(math.floor(16384 * math.sin(math.pi * i / 512) + 0.5)) for i in range(257)]
    bases[256] = 16384
    return [(((bases[i + 1] - bases[i]) & MASK16) << 16) | (bases[i] & MASK16) for i in range(256)]


def channel_step(states, coefs, vg_alpha, vg_beta, regs, table, stats=None):
    """One step of one channel.

    states: 12 words as stored (bits [23:0] used), coefs: 16 signed values,
    vg_alpha and vg_beta: words as streamed (bits [23:0] used), regs: register values.
    Returns the 12 new states (24-bit signed, theta unsigned) and the 33 results.
    """
    old = [signed(word, 24) for word in states]
    theta_old = states[THETA] & MASK24
    vga = signed(vg_alpha, 24)
    vgb = signed(vg_beta, 24)
    c = coefs
    omega_nom = regs[OMEGA_NOM] & MASK24
    i_scale = signed(regs[I_SCALE], 24)
    g_bleed = signed(regs[G_BLEED], 16)
    lim_omega = regs[LIM_OMEGA] & 0x7FFFFF
    lim_current = regs[LIM_CURRENT] & 0x7FFFFF
    lim_integrator = regs[LIM_INTEGRATOR] & 0x7FFFFF
    lim_modulation = regs[LIM_MODULATION] & 0x7FFFFF
    lim_vdc = regs[LIM_VDC] & 0x7FFFFF
    r = [0] * OPERATIONS

    def op(number, preload, shift, terms, limit):
        r[number] = readout(number, mac(number, preload, shift, terms, stats), shift, limit, stats)
        return r[number]

    # TRANSFORM
    _, fraction, base, slope = sine_operands(table, theta_old)
    sin = op(0, base, 14, [(1, fraction, slope)], UNIT)
    _, fraction, base, slope = sine_operands(table, theta_old + (1 << 22))
    cos = op(1, base, 14, [(1, fraction, slope)], UNIT)
    vd = op(2, 0, 14, [(1, vga, cos), (1, vgb, sin)], None)
    vq = op(3, 0, 14, [(1, vgb, cos), (-1, vga, sin)], None)
    i_d = op(4, 0, 14, [(1, old[I1_ALPHA], cos), (1, old[I1_BETA], sin)], None)
    i_q = op(5, 0, 14, [(1, old[I1_BETA], cos), (-1, old[I1_ALPHA], sin)], None)

    # CONTROLLER
    omega_new = op(6, old[OMEGA_INT], 14, [(1, vq, c[3])], lim_omega)
    phase_preload = signed(theta_old + omega_nom, 24)
    theta_new = op(7, phase_preload, 14, [(1, omega_new, C64), (1, vq, c[2])], "wrap")
    if stats is not None:
        stats.wrapped += (theta_new - theta_old) & MASK24 != theta_new - theta_old
        unsigned_preload = (theta_old + omega_nom) & MASK24
        terms = [(1, omega_new, C64), (1, vq, c[2])]
        stats.phase_reading += readout(7, mac(7, unsigned_preload, 14, terms), 14, "wrap") != theta_new
        rounded = (mac(7, phase_preload, 14, terms) + (1 << 13)) >> 14
        stats.phase_overflow[0] += rounded > SIG_MAX
        stats.phase_overflow[1] += rounded < SIG_MIN
    idr = op(8, 0, 14, [(1, i_scale, c[0])], lim_current)
    iqr = op(9, 0, 14, [(1, i_scale, c[1])], lim_current)
    ed = op(10, idr, 14, [(-1, i_d, ONE)], None)
    eq = op(11, iqr, 14, [(-1, i_q, ONE)], None)
    xd_new = op(12, old[XD], 16, [(1, ed, c[5])], lim_integrator)
    xq_new = op(13, old[XQ], 16, [(1, eq, c[5])], lim_integrator)
    md = op(14, old[XD], 14, [(-1, i_q, c[6]), (1, vd, c[7]), (1, ed, c[4])], lim_modulation)
    mq = op(15, old[XQ], 14, [(1, i_d, c[6]), (1, vq, c[7]), (1, eq, c[4])], lim_modulation)
    m_alpha = op(16, 0, 14, [(1, md, cos), (-1, mq, sin)], None)
    m_beta = op(17, 0, 14, [(1, md, sin), (1, mq, cos)], None)

    # PLANT
    vi_alpha = op(18, 0, 12, [(1, m_alpha, view(old[VDC]))], None)
    vi_beta = op(19, 0, 12, [(1, m_beta, view(old[VDC]))], None)
    i1_alpha_half = op(20, old[I1_ALPHA], 16, [(-1, old[VC_ALPHA], c[8]), (1, vi_alpha, c[8])], None)
    i1_beta_half = op(21, old[I1_BETA], 16, [(-1, old[VC_BETA], c[9]), (1, vi_beta, c[9])], None)
    i2_alpha_half = op(22, old[I2_ALPHA], 16, [(-1, vga, c[12]), (1, old[VC_ALPHA], c[12])], None)
    i2_beta_half = op(23, old[I2_BETA], 16, [(-1, vgb, c[13]), (1, old[VC_BETA], c[13])], None)
    vc_alpha = op(24, old[VC_ALPHA], 16, [(-1, i2_alpha_half, c[10]), (1, i1_alpha_half, c[10])], None)
    vc_beta = op(25, old[VC_BETA], 16, [(-1, i2_beta_half, c[11]), (1, i1_beta_half, c[11])], None)
    i1_alpha = op(26, i1_alpha_half, 16, [(1, vi_alpha, c[8]), (-1, vc_alpha, c[8])], None)
    i1_beta = op(27, i1_beta_half, 16, [(1, vi_beta, c[9]), (-1, vc_beta, c[9])], None)
    i2_alpha = op(28, i2_alpha_half, 16, [(-1, vga, c[12]), (1, vc_alpha, c[12])], None)
    i2_beta = op(29, i2_beta_half, 16, [(-1, vgb, c[13]), (1, vc_beta, c[13])], None)
    idc = op(30, c[14] << 8, 12, [(-1, old[I1_ALPHA], view(m_alpha)), (-1, old[I1_BETA], view(m_beta)),
                                  (-1, old[VDC], g_bleed)], None)
    idc_end = op(31, c[14] << 8, 12, [(-1, old[VDC], g_bleed), (-1, i1_alpha, view(m_alpha)),
                                      (-1, i1_beta, view(m_beta))], None)
    vdc = op(32, old[VDC], 16, [(1, idc, c[15]), (1, idc_end, c[15])], lim_vdc)

    new = [i1_alpha, i1_beta, vc_alpha, vc_beta, i2_alpha, i2_beta,
           vdc, idc, theta_new, omega_new, xd_new, xq_new]
    return new, r


class Bank:
    """Memories, registers and banks of the block, stepped one strobe at a time."""

    def __init__(self):
        self.regs = dict(REGISTER_RESET)
        self.sine = [0] * 256
        self.coef = [[0] * 4 for _ in range(NCHAN_MAX)]           # 64-bit words
        self.state = [[0] * NCHAN_MAX for _ in range(NSTATES)]    # 32-bit words
        self.volt = [[[0] * NCHAN_MAX for _ in range(2)] for _ in range(2)]  # [bank][axis][chan]
        self.write_bank = 0
        self.last_injection = None
        self.stats = Stats()

    def coefficients(self, chan, coef_words=None):
        words = coef_words if coef_words is not None else self.coef[chan]
        return [signed(words[k // 4] >> (16 * (k % 4)), 16) for k in range(16)]

    def write_coef_half(self, chan, word, half, data):
        shift = 32 * half
        self.coef[chan][word] = (self.coef[chan][word] & ~(MASK32 << shift)) | ((data & MASK32) << shift)

    def beat(self, chan, alpha, beta):
        self.volt[self.write_bank][0][chan] = sign_extend32(alpha)
        self.volt[self.write_bank][1][chan] = sign_extend32(beta)

    def step(self, channel_coefs=None):
        """An accepted strobe: swap the banks and advance channels 0 to NCHAN - 1.

        channel_coefs maps a channel to the four coefficient words that its
        computation uses in this step, where they differ from the memory.
        Returns the injections and the 33 results of every channel.
        """
        read_bank = self.write_bank
        self.write_bank ^= 1
        nchan = self.regs[NCHAN]
        injections = []
        results = []
        for chan in range(nchan):
            words = channel_coefs.get(chan) if channel_coefs else None
            old = [self.state[s][chan] for s in range(NSTATES)]
            new, r = channel_step(old, self.coefficients(chan, words),
                                  self.volt[read_bank][0][chan], self.volt[read_bank][1][chan],
                                  self.regs, self.sine, self.stats)
            for s in range(NSTATES):
                self.state[s][chan] = sign_extend32(new[s])
            injections.append((new[I2_ALPHA] & MASK24, new[I2_BETA] & MASK24))
            results.append(r)
        self.regs[STEP_COUNT] = (self.regs[STEP_COUNT] + 1) & MASK32
        self.last_injection = injections
        return injections, results


# SELF-CHECK AGAINST FLOATING POINT

def _float_sine(table, phase):
    _, fraction, base, slope = sine_operands(table, phase)
    acc = mac(0, base, 14, [(1, fraction, slope)])
    return readout(0, acc, 14, UNIT)


def _solve3(matrix, vector):
    def det(m):
        return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1]) - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
                + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))
    whole = det(matrix)
    return [det([[vector[row] if col == k else matrix[row][col] for col in range(3)] for row in range(3)]) / whole
            for k in range(3)]


def self_check():
    failures = 0
    table = quarter_wave_table()

    # interpolated sine within 1.5 LSB of 2^14
    worst = 0.0
    for phase in range(0, 1 << 24, 997):
        error = abs(_float_sine(table, phase) - 16384 * math.sin(2 * math.pi * phase / (1 << 24)))
        worst = max(worst, error)
    if worst > 1.5:
        print(f"sine error {worst:.3f} LSB")
        failures += 1

    # rounding and limits
    if readout(0, 3 << 13, 14, None) != 2 or readout(0, -(1 << 13), 14, None) != 0 or \
            readout(0, -(1 << 13) - 1, 14, None) != -1:
        print("rounding is not floor((acc + 2^(s-1)) / 2^s)")
        failures += 1
    if readout(0, 1 << 39, 14, 100) != 100 or readout(0, -(1 << 39), 14, None) != SIG_MIN:
        print("readout limit")
        failures += 1
    if mac(0, SIG_MAX, 16, [(-1, SIG_MIN, 32767), (-1, 1 << 22, 32767)]) != ACC_MAX - (1 << 22) * 32767:
        print("sat40 after each term")
        failures += 1

    # one channel against the floating-point equations, within rounding
    regs = dict(REGISTER_RESET)
    regs.update({OMEGA_NOM: 4194, I_SCALE: 1 << 20, G_BLEED: 41, LIM_OMEGA: 1 << 20,
                 LIM_CURRENT: 3 << 20, LIM_INTEGRATOR: 1 << 21, LIM_MODULATION: 1 << 21,
                 LIM_VDC: 0x7FFFFF})
    scale = float(1 << 20)
    theta = 0x2A3B4C
    angle = 2 * math.pi * theta / (1 << 24)
    s = [int(0.31 * scale), int(-0.22 * scale), int(0.95 * scale), int(0.28 * scale),
         int(0.30 * scale), int(-0.18 * scale), int(2.0 * scale), int(0.11 * scale),
         theta, 3000, int(0.05 * scale), int(-0.02 * scale)]
    coefs = [13107, -1638, 570, 1, 16435, 206, 819, 8192,
             2059, 2059, 2059, 2059, 5147, 5147, 120, 51]
    vga, vgb = int(0.98 * scale), int(0.21 * scale)
    new, r = channel_step([v & MASK32 for v in s], coefs, vga & MASK24, vgb & MASK24, regs, table)
    f = [v / scale for v in s]
    fsin, fcos = math.sin(angle), math.cos(angle)
    fv_alpha, fv_beta = vga / scale, vgb / scale
    vd = fv_alpha * fcos + fv_beta * fsin
    vq = fv_beta * fcos - fv_alpha * fsin
    i_d = f[0] * fcos + f[1] * fsin
    i_q = f[1] * fcos - f[0] * fsin
    ed = coefs[0] / 16384 - i_d
    md = f[XD] - i_q * coefs[6] / 16384 + vd * coefs[7] / 16384 + ed * coefs[4] / 16384
    expected = {2: vd, 3: vq, 4: i_d, 5: i_q, 10: ed, 14: md}
    tolerance = 1e-3
    for number, value in expected.items():
        if abs(r[number] / scale - value) > tolerance:
            print(f"op {number} {RESULT_NAMES[number]} {r[number] / scale:.6f} float {value:.6f}")
            failures += 1
    # LCL filter by the trapezoidal rule, (I - A/2) x' = (I + A/2) x + B u, solved directly
    vi = [r[18] / scale, r[19] / scale]
    vg = [fv_alpha, fv_beta]
    for axis in range(2):
        g1 = 2 * coefs[8 + axis] / 65536
        g2 = 2 * coefs[12 + axis] / 65536
        reduced = coefs[10 + axis] / 65536
        gc = reduced / (1 - reduced * (g1 + g2) / 4)
        a = [[0.0, -g1, 0.0], [gc, 0.0, -gc], [0.0, g2, 0.0]]
        x = [f[axis], f[2 + axis], f[4 + axis]]
        u = [g1 * vi[axis], 0.0, -g2 * vg[axis]]
        left = [[(row == col) - a[row][col] / 2 for col in range(3)] for row in range(3)]
        right = [x[row] + sum(a[row][col] * x[col] for col in range(3)) / 2 + u[row] for row in range(3)]
        solved = _solve3(left, right)
        for number, value in ((26 + axis, solved[0]), (24 + axis, solved[1]), (28 + axis, solved[2])):
            if abs(r[number] - value * scale) > 4:
                print(f"op {number} {RESULT_NAMES[number]} {r[number] / scale:.6f} float {value:.6f}")
                failures += 1
    # DC link by the trapezoidal rule with the modulation and i_src held over the step and the bleed taken at
    # both ends; c15 holds kdc = gdc / (1 + gdc G), so gdc = kdc / (1 - kdc G)
    kdc = coefs[15] / 65536
    bleed = regs[G_BLEED] / 4096
    gdc = kdc / (1 - kdc * bleed)
    source = coefs[14] / 4096
    m = [view(r[16]) / 4096, view(r[17]) / 4096]
    start = source - m[0] * f[0] - m[1] * f[1] - bleed * f[VDC]
    end = source - m[0] * r[26] / scale - m[1] * r[27] / scale
    vdc_new = (f[VDC] + gdc * (start + end)) / (1 + gdc * bleed)
    if abs(r[32] - vdc_new * scale) > 4:
        print(f"op 32 vdc {r[32] / scale:.6f} float {vdc_new:.6f}")
        failures += 1
    phase_step = new[THETA] - theta
    expected_step = 4194 + 3000 / 256 + vq * coefs[2] * 64
    if abs(phase_step - expected_step) > 2:
        print(f"phase advance {phase_step} float {expected_step:.2f}")
        failures += 1
    return failures


if __name__ == "__main__":
    count = self_check()
    print("model self-check " + ("passed" if count == 0 else f"failed ({count})"))
    sys.exit(1 if count else 0)
