#!/usr/bin/env python3

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from avm_model import (  # noqa: E402
    Bank, channel_step, quarter_wave_table, sign_extend32, signed,
    MASK24, MASK32, NCHAN_MAX, NSTATES, OPERATIONS,
    OMEGA_NOM, I_SCALE, G_BLEED, LIM_OMEGA, LIM_CURRENT, LIM_INTEGRATOR, LIM_MODULATION,
    LIM_VDC, NCHAN, PROBE_SEL, THETA, OMEGA_INT, VDC, XD, XQ, I1_ALPHA, I1_BETA,
    VC_ALPHA, VC_BETA, I2_ALPHA, I2_BETA, IDC_HIST, RESULT_NAMES)

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases")

STEP_SECONDS = 5e-6
GRID_HZ = 50.0
OMEGA_BASE = 2 * math.pi * GRID_HZ
SCALE = float(1 << 20)
NOMINAL_ADVANCE = 4194          # 50 Hz x 5 us of a 2^24 turn
END = 0xFFFFFFFF


def q16(value):
    return max(-32768, min(32767, int(round(value))))


def sig(value):
    return int(round(value * SCALE)) & MASK32


def phase_of(angle):
    return int(round(angle / (2 * math.pi) * (1 << 24))) & MASK24


def nominal_regs():
    return {OMEGA_NOM: NOMINAL_ADVANCE, I_SCALE: 1 << 20, G_BLEED: 41,
            LIM_OMEGA: 1 << 16, LIM_CURRENT: int(1.5 * SCALE), LIM_INTEGRATOR: int(0.5 * SCALE),
            LIM_MODULATION: int(1.0 * SCALE), LIM_VDC: int(4.0 * SCALE)}


# PLANT CHANNELS

class Channel:
    """One inverter with an LCL filter, its controller gains and its grid."""

    def __init__(self, rng):
        l1 = rng.uniform(0.03, 0.08)
        l2 = rng.uniform(0.01, 0.04)
        cap = rng.uniform(0.03, 0.08)
        cdc = rng.uniform(1.0, 3.0)
        vdc = rng.uniform(1.9, 2.1)
        kp = rng.uniform(0.3, 1.0)
        ki = rng.uniform(200.0, 800.0)
        id_ref = rng.uniform(0.2, 0.9)
        iq_ref = rng.uniform(-0.3, 0.3)
        self.volts = rng.uniform(0.9, 1.1)
        self.hertz = GRID_HZ + rng.uniform(-0.3, 0.3)
        self.angle = rng.uniform(0.0, 2 * math.pi)
        g = STEP_SECONDS * OMEGA_BASE * 65536
        self.coefs = [
            q16(id_ref * 16384), q16(iq_ref * 16384), q16(rng.uniform(300, 700)), rng.choice([0, 1, 2]),
            q16((kp + ki * STEP_SECONDS) * 16384 / vdc), q16(ki * STEP_SECONDS * 65536 / vdc),
            q16(l1 * 16384 / vdc), q16(16384 / vdc),
            q16(g / l1), q16(g / l1 * rng.uniform(0.99, 1.01)),
            q16(g / cap), q16(g / cap * rng.uniform(0.99, 1.01)),
            q16(g / l2), q16(g / l2 * rng.uniform(0.99, 1.01)),
            q16(id_ref * self.volts / vdc * 4096), q16(g / (2 * cdc))]
        cos_a, sin_a = math.cos(self.angle), math.sin(self.angle)
        i_alpha = id_ref * cos_a - iq_ref * sin_a
        i_beta = id_ref * sin_a + iq_ref * cos_a
        self.states = [sig(i_alpha), sig(i_beta), sig(self.volts * cos_a), sig(self.volts * sin_a),
                       sig(i_alpha), sig(i_beta), sig(vdc), sig(0.0), phase_of(self.angle + rng.uniform(-0.05, 0.05)),
                       int((self.hertz - GRID_HZ) * STEP_SECONDS * (1 << 24) * 256) & MASK32,
                       sig(rng.uniform(-0.02, 0.02)), sig(rng.uniform(-0.02, 0.02))]
        self.step = 0

    def grid(self, step):
        angle = self.angle + 2 * math.pi * self.hertz * STEP_SECONDS * (step + 1)
        return (sig(self.volts * math.cos(angle)) & MASK24, sig(self.volts * math.sin(angle)) & MASK24)

    def warm_up(self, steps, regs, table):
        """Runs the channel on its own so that its states are consistent."""
        for _ in range(steps):
            alpha, beta = self.grid(self.step)
            new, _ = channel_step(self.states, self.coefs, alpha, beta, regs, table)
            self.states = [sign_extend32(value) for value in new]
            self.step += 1


def pack_coefs(coefs):
    words = []
    for w in range(4):
        word = 0
        for k in range(4):
            word |= (coefs[4 * w + k] & 0xFFFF) << (16 * k)
        words.append(word)
    return words


# CASES

class Case:
    def __init__(self, name, steps, nchan, interval, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.table = quarter_wave_table()
        self.regs = nominal_regs()
        self.probe_sel = [[0, 0, 0, 0] for _ in range(steps)]
        self.steps = steps
        self.nchan = [nchan] * steps if isinstance(nchan, int) else list(nchan)
        self.interval = [interval] * steps if isinstance(interval, int) else list(interval)
        self.beats = list(self.nchan)
        self.coef = [[0] * 4 for _ in range(NCHAN_MAX)]
        self.state = [[0] * NCHAN_MAX for _ in range(NSTATES)]
        self.volt = [[[0] * NCHAN_MAX for _ in range(2)] for _ in range(steps)]
        self.events = []
        self.extra = {}
        self.channels_used = max(self.nchan)
        self.expect_quiet = True

    def fill_plant(self, count, warm_up=60):
        for chan in range(count):
            channel = Channel(self.rng)
            channel.warm_up(warm_up, self.regs, self.table)
            self.coef[chan] = pack_coefs(channel.coefs)
            for s in range(NSTATES):
                self.state[s][chan] = channel.states[s]
            for k in range(self.steps):
                alpha, beta = channel.grid(channel.step + k)
                self.volt[k][0][chan] = alpha
                self.volt[k][1][chan] = beta

    def fill_unused(self, first, count):
        for chan in range(first, first + count):
            self.coef[chan] = [self.rng.getrandbits(64) for _ in range(4)]
            for s in range(NSTATES):
                self.state[s][chan] = self.rng.getrandbits(32)

    def spread_probes(self):
        selection = [(self.rng.randrange(min(self.nchan)) << 8) | self.rng.randrange(OPERATIONS) for _ in range(4)]
        self.probe_sel = [list(selection) for _ in range(self.steps)]

    def new_bank(self):
        bank = Bank()
        bank.regs.update(self.regs)
        bank.sine = list(self.table)
        for chan in range(NCHAN_MAX):
            bank.coef[chan] = list(self.coef[chan])
            for s in range(NSTATES):
                bank.state[s][chan] = self.state[s][chan]
        return bank

    def run(self, bank, before=None, after=None, coefs_of_step=None):
        """Steps a bank through the case and records what the testbench compares."""
        injections = []
        snapshots = []
        probes = []
        held = [0, 0, 0, 0]
        for k in range(self.steps):
            if before:
                before(bank, k)
            snapshots.append([bank.state[s][c] for s in range(NSTATES) for c in range(NCHAN_MAX)])
            bank.regs[NCHAN] = self.nchan[k]
            for p in range(4):
                bank.regs[PROBE_SEL + 4 * p] = self.probe_sel[k][p]
            for chan in range(self.beats[k]):
                bank.beat(chan, self.volt[k][0][chan], self.volt[k][1][chan])
            step_inj, results = bank.step(coefs_of_step(k) if coefs_of_step else None)
            row = [0] * 256
            for chan, (alpha, beta) in enumerate(step_inj):
                row[chan] = alpha
                row[128 + chan] = beta
            injections.append(row)
            for p in range(4):
                chan = (self.probe_sel[k][p] >> 8) & 0x7F
                quantity = self.probe_sel[k][p] & 0x3F
                if chan < self.nchan[k]:
                    held[p] = results[chan][quantity] & MASK24
            probes.append(list(held))
            if after:
                after(bank, k)
        snapshots.append([bank.state[s][c] for s in range(NSTATES) for c in range(NCHAN_MAX)])
        return injections, snapshots, probes

    def write(self, branches, probes=None, snapshots=None):
        folder = os.path.join(OUT, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// {COMMAND}"

        def emit(filename, words, digits=8):
            with open(os.path.join(folder, filename), "w") as handle:
                handle.write(header + "\n")
                for word in words:
                    handle.write(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n")

        config = [self.steps, len(branches)]
        for k in range(self.steps):
            config.append((self.beats[k] << 24) | (self.interval[k] << 8) | self.nchan[k])
        emit("case.hex", config)
        regs = []
        for address in sorted(self.regs):
            regs += [address, self.regs[address]]
        regs += [NCHAN, self.nchan[0]]
        emit("regs.hex", regs + [END])
        emit("sine.hex", self.table)
        emit("coef.hex", [(self.coef[c][w] >> (32 * h)) & MASK32
                          for c in range(NCHAN_MAX) for w in range(4) for h in range(2)])
        emit("state.hex", [self.state[s][c] for s in range(NSTATES) for c in range(NCHAN_MAX)])
        emit("volt.hex", [self.volt[k][a][c] for k in range(self.steps) for a in range(2)
                          for c in range(NCHAN_MAX)], 6)
        emit("psel.hex", [self.probe_sel[k][p] for k in range(self.steps) for p in range(4)])
        emit("inj.hex", [word for injections, _ in branches for row in injections for word in row], 6)
        emit("final.hex", [word for _, snaps in branches for word in snaps[-1]])
        if probes is not None:
            emit("probe.hex", [word for row in probes for word in row], 6)
        if snapshots is not None:
            emit("snap.hex", [word for snaps in snapshots for snap in snaps for word in snap])
        if self.events:
            emit("events.hex", [word for event in self.events for word in event] + [END])
        for filename, words in self.extra.items():
            emit(filename, words)


def require_quiet(case, bank):
    stats = bank.stats
    if stats.phase_reading:
        raise SystemExit(f"{case.name}: {stats.phase_reading} results depend on the reading of the phase preload")
    if case.expect_quiet and (sum(stats.limited) or sum(stats.sat40)):
        raise SystemExit(f"{case.name}: a result reached a limit {stats.limited} {stats.sat40}")


def plain_case(name, steps, nchan, interval, seed, spread=True):
    case = Case(name, steps, nchan, interval, seed)
    case.fill_plant(case.channels_used)
    case.fill_unused(case.channels_used, NCHAN_MAX - case.channels_used)
    if spread:
        case.spread_probes()
    return case


def emit_single(case):
    bank = case.new_bank()
    injections, snapshots, probes = case.run(bank)
    require_quiet(case, bank)
    case.write([(injections, snapshots)], probes)
    return injections, snapshots


def case_workload():
    emit_single(plain_case("workload", 6, 92, 600, 1001))


def case_workload96():
    emit_single(plain_case("workload96", 4, 96, 625, 1002))


def case_apb():
    emit_single(plain_case("apb", 1, 3, 600, 1003))


def case_probe():
    # a negative current scale and bleed conductance, so both are taken as signed
    case = Case("probe", 8, 20, 400, 1004)
    case.regs.update({I_SCALE: sig(-0.9) & MASK24, G_BLEED: (-41) & 0xFFFF})
    case.fill_plant(20)
    case.fill_unused(20, NCHAN_MAX - 20)
    quantities = list(range(OPERATIONS))
    case.rng.shuffle(quantities)
    for k in range(7):
        for p in range(4):
            case.probe_sel[k][p] = (case.rng.randrange(20) << 8) | quantities[4 * k + p]
    case.probe_sel[7] = [(25 << 8) | 7, (19 << 8) | 27, (0 << 8) | 0, (127 << 8) | 20]
    emit_single(case)


def case_overrun():
    emit_single(plain_case("overrun", 4, 40, 600, 1005))


def case_edges():
    case = plain_case("edges", 6, [1, 1, 128, 128, 128, 128], [600, 600, 900, 900, 900, 900], 1006)
    case.beats = [128] * case.steps
    for k in range(2):
        for chan in range(1, NCHAN_MAX):
            case.volt[k][0][chan] = case.rng.getrandbits(24)
            case.volt[k][1][chan] = case.rng.getrandbits(24)
    emit_single(case)


def case_reset_apb():
    # the last event is a write cut by presetn while its channel is in flight in step 4
    # branch 0: dropped, branch 1: performed before the channel reads, branch 2: after its write-back
    case = plain_case("reset_apb", 5, 40, 600, 1007)
    case.events = [(2, 7, XD, sig(0.031), 0), (3, 8, XQ, sig(-0.027), 0), (3, 9, VC_ALPHA, sig(0.61), 0),
                   (4, 30, XQ, sig(0.045), 10)]
    branches = []
    for fate in range(3):
        def before(bank, k, fate=fate):
            for step, chan, state, value, _ in case.events:
                if step == k and (chan != 30 or fate == 1):
                    bank.state[state][chan] = value

        def after(bank, k, fate=fate):
            for step, chan, state, value, _ in case.events:
                if step == k and chan == 30 and fate == 2:
                    bank.state[state][chan] = value

        bank = case.new_bank()
        injections, snapshots, _ = case.run(bank, before=before, after=after)
        require_quiet(case, bank)
        branches.append((injections, snapshots))
    case.write(branches)


def case_reset_core():
    # branch 0: the step cut by the reset wrote the channel back, branch 1: it did not touch it
    case = plain_case("reset_core", 4, 40, 600, 1008)
    branches = []
    for skip in (False, True):
        bank = case.new_bank()
        saved = {}

        def before(bank, k, skip=skip):
            if skip and k == 1:
                saved["state"] = [list(row) for row in bank.state]

        def after(bank, k, skip=skip):
            if skip and k == 1:
                bank.state = saved["state"]

        injections, snapshots, _ = case.run(bank, before=before, after=after)
        require_quiet(case, bank)
        branches.append((injections, snapshots))
    case.write(branches, snapshots=[snaps for _, snaps in branches])


# the engine does not read idc_hist, so a write to it cannot show in the next step
READ_STATES = [s for s in range(NSTATES) if s != IDC_HIST]


def case_collide():
    # branch 0: the state write lands before the channel reads it, branch 1: after its write-back
    case = plain_case("collide", 5, 92, 600, 1009)
    offsets = [-12, -4, 0, 6, 18, 30]
    spread = {THETA: 20000, OMEGA_INT: 2000, VDC: 40000}
    for k in (1, 2, 3):
        for index, chan in enumerate(range(3 + k, 92, 15)):
            state = case.rng.choice(READ_STATES)
            delta = case.rng.randrange(spread.get(state, 30000) // 6, spread.get(state, 30000)) * case.rng.choice((-1, 1))
            value = (signed(case.state[state][chan], 32) + delta) & MASK32
            case.events.append((k, chan, state, value, offsets[index % len(offsets)] & MASK32))

    def trajectory(before_step, after_step):
        def apply(bank, k, when):
            for step, chan, state, value, _ in case.events:
                if step == k and when:
                    bank.state[state][chan] = value

        bank = case.new_bank()
        result = case.run(bank, before=lambda b, k: apply(b, k, before_step),
                          after=lambda b, k: apply(b, k, after_step))
        require_quiet(case, bank)
        return result[0], result[1]

    branches = [trajectory(True, False), trajectory(False, True)]

    # a write that is lost must give a result outside both branches
    lost = trajectory(False, False)
    for step, chan, state, _, _ in case.events:
        def seen(injections, snapshots):
            return (tuple(injections[k][c] for k in range(case.steps) for c in (chan, 128 + chan)) +
                    tuple(snapshots[-1][128 * s + chan] for s in range(NSTATES)))
        if seen(*lost) in {seen(*branch) for branch in branches}:
            raise SystemExit(f"collide: a lost write to channel {chan} state {state} is not seen")
    case.write(branches, snapshots=[snaps for _, snaps in branches])


def case_coef_rewrite():
    # branch b: in the step of the rewrite, word w of the channel is new when bit w of b is 1
    case = plain_case("coef_rewrite", 5, 64, 600, 1010)
    new_coef = [list(words) for words in case.coef]
    rewritten = {}
    offsets = [150, 6, 95, 75, 16, 55, 40, 120, 28]
    for k in (1, 2, 3):
        for chan in (k, 30 + k, 58 + k):
            if chan >= 64:
                continue
            coefs = [signed(case.coef[chan][w] >> (16 * h), 16) for w in range(4) for h in range(4)]
            changed = [q16(value * case.rng.uniform(1.15, 1.35)) + (1 if value >= 0 else -1) for value in coefs]
            changed[3] = coefs[3] + 1
            new_coef[chan] = pack_coefs(changed)
            rewritten[chan] = k
            case.state[THETA][chan] = (case.state[THETA][chan] + 0x80000) & MASK24
            case.events.append((k, chan, 0, 0, (-offsets[len(case.events)]) & MASK32))
    case.extra["coef_new.hex"] = [(new_coef[c][w] >> (32 * h)) & MASK32
                                  for c in range(NCHAN_MAX) for w in range(4) for h in range(2)]

    def trajectory(mixed):
        """mixed(chan) gives the four words of a rewritten channel in its step."""
        bank = case.new_bank()

        def coefs_of_step(k):
            return {chan: mixed(chan) for chan, step in rewritten.items() if step == k}

        def after(bank, k):
            for chan, step in rewritten.items():
                if step == k:
                    bank.coef[chan] = list(new_coef[chan])

        injections, snapshots, _ = case.run(bank, after=after, coefs_of_step=coefs_of_step)
        require_quiet(case, bank)
        return injections, snapshots

    branches = []
    for b in range(16):
        branches.append(trajectory(lambda chan, b=b: [new_coef[chan][w] if (b >> w) & 1 else case.coef[chan][w]
                                                      for w in range(4)]))

    # every word with one new and one old half must give a result outside all branches
    def seen(injections, snapshots, chan):
        return (tuple(injections[k][chan] for k in range(case.steps)) +
                tuple(injections[k][128 + chan] for k in range(case.steps)) +
                tuple(snapshots[-1][128 * s + chan] for s in range(NSTATES)))

    for w in range(4):
        for half in range(2):
            def torn(chan, w=w, half=half):
                words = list(case.coef[chan])
                mask = MASK32 << (32 * half)
                words[w] = (case.coef[chan][w] & ~mask) | (new_coef[chan][w] & mask)
                return words
            injections, snapshots = trajectory(torn)
            for chan in rewritten:
                legal = {seen(inj, snaps, chan) for inj, snaps in branches}
                if seen(injections, snapshots, chan) in legal:
                    raise SystemExit(f"coef_rewrite: a torn word {w} half {half} of channel {chan} is not seen")
    case.write(branches)


def case_limits():
    case = Case("limits", 8, 16, 600, 1011)
    case.expect_quiet = False
    case.regs.update({OMEGA_NOM: 0x6E5A3C, LIM_OMEGA: 5000, LIM_CURRENT: int(0.8 * SCALE),
                      LIM_INTEGRATOR: int(0.1 * SCALE), LIM_MODULATION: int(0.4 * SCALE),
                      LIM_VDC: int(2.2 * SCALE), G_BLEED: 0x8100})
    case.fill_plant(16, warm_up=0)
    case.fill_unused(16, NCHAN_MAX - 16)
    rng = case.rng

    def set_coef(chan, index, value):
        w, k = divmod(index, 4)
        case.coef[chan][w] = (case.coef[chan][w] & ~(0xFFFF << (16 * k))) | ((value & 0xFFFF) << (16 * k))

    # phase near the wrap, and two channels whose op 7 crosses 2^23 inside the lane
    for chan, theta in enumerate((0xFFF000, 0xFFFFFF)):
        case.state[THETA][chan] = sign_extend32(theta)
    for chan, sign in ((2, 1), (3, -1)):
        set_coef(chan, 2, 3000 * sign)
        case.state[THETA][chan] = sign_extend32((0x800000 - case.regs[OMEGA_NOM] - 2000 * sign) & MASK24)
    # current references above their limit
    for chan in (4, 5):
        set_coef(chan, 0, 24576 if chan == 4 else -20000)
        set_coef(chan, 1, -24576 if chan == 4 else 22000)
    # modulation limit
    for chan in (6, 7):
        set_coef(chan, 4, 30000)
        set_coef(chan, 0, 13000)
    # integrators held at their limit
    for chan in (8, 9):
        set_coef(chan, 5, 32000)
        set_coef(chan, 0, 16000 if chan == 8 else -16000)
        case.state[XD][chan] = sig(0.099 if chan == 8 else -0.099)
    # accumulators at full scale with opposing terms
    extremes = (0x7FFFFF, 0x800000 & MASK24)
    for chan in range(10, 14):
        for s in (I1_ALPHA, I1_BETA, VC_ALPHA, VC_BETA, I2_ALPHA, I2_BETA):
            case.state[s][chan] = sign_extend32(extremes[(chan + s) % 2])
        for index in range(8, 14):
            set_coef(chan, index, 32767 if (chan + index) % 2 else -32768)
        case.state[VDC][chan] = sign_extend32(0x7FFFFF if chan % 2 else 0x800000)
    # omega and vdc limits
    set_coef(14, 3, 32767)
    case.state[OMEGA_INT][14] = 4990
    case.state[VDC][14] = sig(2.19)
    set_coef(14, 15, 20000)
    set_coef(14, 14, 32000)
    # Park outputs above full scale, and a grid 90 degrees ahead of the phase for channels 2 and 3
    for k in range(case.steps):
        for chan in (2, 3):
            angle = 2 * math.pi * (case.state[THETA][chan] & MASK24) / (1 << 24) + math.pi / 2
            case.volt[k][0][chan] = sig(0.5 * math.cos(angle)) & MASK24
            case.volt[k][1][chan] = sig(0.5 * math.sin(angle)) & MASK24
        case.volt[k][0][15] = 0x7FFFFF
        case.volt[k][1][15] = 0x7FFF00
        for chan in range(10, 14):
            case.volt[k][0][chan] = rng.choice((0x7FFFFF, 0x800000))
            case.volt[k][1][chan] = rng.choice((0x7FFFFF, 0x800000))
    case.spread_probes()
    bank = case.new_bank()
    injections, snapshots, probes = case.run(bank)
    stats = bank.stats
    needed = {"omega": stats.limited[6], "idr": stats.limited[8], "iqr": stats.limited[9],
              "xd": stats.limited[12], "xq": stats.limited[13], "md": stats.limited[14],
              "mq": stats.limited[15], "vdc": stats.limited[RESULT_NAMES.index("vdc")], "vd": stats.limited[2],
              "sat40 order": sum(stats.sat40_order[RESULT_NAMES.index("i1_alpha_half"):RESULT_NAMES.index("idc")]),
              "wraps": stats.wrapped,
              "phase above": stats.phase_overflow[0], "phase below": stats.phase_overflow[1]}
    for label, count in needed.items():
        if count < (12 if label == "wraps" else 1):
            raise SystemExit(f"limits: {label} reached {count} times")
    held = [snapshots[k][128 * XD + 8] for k in range(2, case.steps + 1)]
    if len(set(held)) != 1 or signed(held[0], 32) != int(0.1 * SCALE):
        raise SystemExit(f"limits: the integrator of channel 8 is not held at its limit {held}")
    case.write([(injections, snapshots)], probes)
    return needed


def main():
    case_workload()
    case_workload96()
    case_apb()
    case_probe()
    case_overrun()
    case_edges()
    case_reset_apb()
    case_reset_core()
    case_collide()
    case_coef_rewrite()
    needed = case_limits()
    print("limits reached: " + ", ".join(f"{label} {count}" for label, count in needed.items()))


if __name__ == "__main__":
    main()
