#!/usr/bin/env python3
import argparse
import copy
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MAX_DRAIN = 48
NODE_LIMIT = 200000
WRITE_BACK_LAG = 3        # latest start of a result that nothing reads, after the read-back, plus its terms

# PROGRAM
# (result, preload, terms, shift, mode). A term is (A, B); a leading '-' subtracts it, 'view:' takes bits [23:8].
PROGRAM = [
    ("sin", "sin_base", [("sin_frac", "sin_slope")], 14, "UNIT"),
    ("cos", "cos_base", [("cos_frac", "cos_slope")], 14, "UNIT"),
    ("vd", "ZERO", [("vg_alpha", "cos"), ("vg_beta", "sin")], 14, "SAT"),
    ("vq", "ZERO", [("vg_beta", "cos"), ("-vg_alpha", "sin")], 14, "SAT"),
    ("id", "ZERO", [("i1_alpha_old", "cos"), ("i1_beta_old", "sin")], 14, "SAT"),
    ("iq", "ZERO", [("i1_beta_old", "cos"), ("-i1_alpha_old", "sin")], 14, "SAT"),
    ("omega_int", "omega_int_old", [("vq", "c3")], 14, "OMEGA"),
    ("theta", "theta_pre", [("omega_int", "C64"), ("vq", "c2")], 14, "WRAP"),
    ("idr", "ZERO", [("I_SCALE", "c0")], 14, "CURRENT"),
    ("iqr", "ZERO", [("I_SCALE", "c1")], 14, "CURRENT"),
    ("ed", "idr", [("-id", "ONE")], 14, "SAT"),
    ("eq", "iqr", [("-iq", "ONE")], 14, "SAT"),
    ("xd", "xd_old", [("ed", "c5")], 16, "INTEGRATOR"),
    ("xq", "xq_old", [("eq", "c5")], 16, "INTEGRATOR"),
    ("md", "xd_old", [("-iq", "c6"), ("vd", "c7"), ("ed", "c4")], 14, "MODULATION"),
    ("mq", "xq_old", [("id", "c6"), ("vq", "c7"), ("eq", "c4")], 14, "MODULATION"),
    ("m_alpha", "ZERO", [("md", "cos"), ("-mq", "sin")], 14, "SAT"),
    ("m_beta", "ZERO", [("md", "sin"), ("mq", "cos")], 14, "SAT"),
    ("vi_alpha", "ZERO", [("m_alpha", "view:vdc_old")], 12, "SAT"),
    ("vi_beta", "ZERO", [("m_beta", "view:vdc_old")], 12, "SAT"),
    ("i1_alpha_half", "i1_alpha_old", [("-vc_alpha_old", "c8"), ("vi_alpha", "c8")], 16, "SAT"),
    ("i1_beta_half", "i1_beta_old", [("-vc_beta_old", "c9"), ("vi_beta", "c9")], 16, "SAT"),
    ("i2_alpha_half", "i2_alpha_old", [("-vg_alpha", "c12"), ("vc_alpha_old", "c12")], 16, "SAT"),
    ("i2_beta_half", "i2_beta_old", [("-vg_beta", "c13"), ("vc_beta_old", "c13")], 16, "SAT"),
    ("vc_alpha", "vc_alpha_old", [("-i2_alpha_half", "c10"), ("i1_alpha_half", "c10")], 16, "SAT"),
    ("vc_beta", "vc_beta_old", [("-i2_beta_half", "c11"), ("i1_beta_half", "c11")], 16, "SAT"),
    ("i1_alpha", "i1_alpha_half", [("vi_alpha", "c8"), ("-vc_alpha", "c8")], 16, "SAT"),
    ("i1_beta", "i1_beta_half", [("vi_beta", "c9"), ("-vc_beta", "c9")], 16, "SAT"),
    ("i2_alpha", "i2_alpha_half", [("-vg_alpha", "c12"), ("vc_alpha", "c12")], 16, "SAT"),
    ("i2_beta", "i2_beta_half", [("-vg_beta", "c13"), ("vc_beta", "c13")], 16, "SAT"),
    ("idc", "view:c14", [("-i1_alpha_old", "view:m_alpha"), ("-i1_beta_old", "view:m_beta"),
                         ("-vdc_old", "G_BLEED")], 12, "SAT"),
    ("idc_end", "view:c14", [("-vdc_old", "G_BLEED"), ("-i1_alpha", "view:m_alpha"), ("-i1_beta", "view:m_beta")],
     12, "SAT"),
    ("vdc", "vdc_old", [("idc", "c15"), ("idc_end", "c15")], 16, "VDC"),
]
SHIFTS = {12: 0, 14: 1, 16: 2}
MODES = {"SAT": (0, 0), "WRAP": (2, 0), "OMEGA": (1, 0), "CURRENT": (1, 1), "INTEGRATOR": (1, 2),
         "MODULATION": (1, 3), "VDC": (1, 4), "UNIT": (1, 5)}
CONSTANTS = ["ZERO", "ONE", "C64", "I_SCALE", "G_BLEED"]
K = [len(op[2]) for op in PROGRAM]
TERMS = sum(K)
PRODUCER = {op[0]: i for i, op in enumerate(PROGRAM)}

# MEMORIES
STATES = ["i1_alpha", "i1_beta", "vc_alpha", "vc_beta", "i2_alpha", "i2_beta",
          "vdc", "idc_hist", "theta", "omega_int", "xd", "xq"]
WRITE_BACK = {s: ("idc" if s == "idc_hist" else s) for s in STATES}
INJECTION = ["i2_alpha", "i2_beta"]
# idc_hist is written back for software and the probe, and the engine does not read it
READS = [(f"state_a{i // 2}", [f"{s}_old"]) for i, s in enumerate(STATES) if s != "idc_hist"]
READS += [("coef", [f"c{4 * w + f}" for f in range(4)]) for w in range(4)]
READS += [("vin_alpha", ["vg_alpha"]), ("vin_beta", ["vg_beta"])]
# cosine first, because the first term of every Park operation uses it
SINE_READS = {"cos": ["cos_base", "cos_slope"], "sin": ["sin_base", "sin_slope"]}
DERIVED = {"cos_frac": "theta_old", "cos_addr": "theta_old", "sin_frac": "theta_old",
           "sin_addr": "theta_old", "theta_pre": "theta_old"}
PORTS = [f"state_a{m}" for m in range(6)] + [f"state_b{m}" for m in range(6)] + \
        ["coef", "sine", "vin_alpha", "vin_beta", "inj_alpha_b", "inj_beta_b", "inj_a"]

UNITS = {
    "XF": ["cos_addr", "cos_frac", "sin_addr", "sin_frac", "cos_base", "cos_slope", "sin_base", "sin_slope",
           "sin", "cos", "vd", "vq", "id", "iq", "m_alpha", "m_beta"],
    "CT": ["theta_pre", "omega_int_old", "xd_old", "xq_old"] + [f"c{i}" for i in range(8)]
          + ["omega_int", "theta", "idr", "iqr", "ed", "eq", "xd", "xq", "md", "mq"],
    "PL": [f"{s}_old" for s in STATES[:7]] + ["vg_alpha", "vg_beta"] + [f"c{i}" for i in range(8, 16)]
          + ["vi_alpha", "vi_beta", "i1_alpha_half", "i1_beta_half", "i2_alpha_half", "i2_beta_half",
             "i1_alpha", "i1_beta", "vc_alpha", "vc_beta", "i2_alpha", "i2_beta",
             "idc", "idc_end", "vdc"],
}
WIDTH = {**{f"c{i}": 16 for i in range(16)}, "cos_base": 16, "cos_slope": 16, "sin_base": 16, "sin_slope": 16,
         "sin": 16, "cos": 16, "cos_frac": 14, "sin_frac": 14, "cos_addr": 9, "sin_addr": 9}


def name_of(operand):
    return operand.lstrip("-").split(":")[-1]


def operand_uses(op):
    _, preload, terms, _, _ = PROGRAM[op]
    uses = [(name_of(preload), 0)]
    for j, (a, b) in enumerate(terms):
        uses += [(name_of(a), j), (name_of(b), j)]
    return [(v, j) for v, j in uses if v not in CONSTANTS]


def consumers():
    found = {}
    for op in range(len(PROGRAM)):
        for value, j in operand_uses(op):
            found.setdefault(PRODUCER.get(value), []).append((op, j))
    return found


def remaining_path():
    after, path = consumers(), {}
    for op in reversed(range(len(PROGRAM))):
        tail = 3 if PROGRAM[op][0] in INJECTION else 1
        path[op] = K[op] + 2 + max([path[c] - j for c, j in after.get(op, [])] + [tail])
    return path


class Table:
    def __init__(self, lanes):
        self.lanes = lanes
        self.ii = math.ceil(TERMS / lanes)
        self.start = {}          # op -> first issue cycle
        self.lane = {}           # op -> lane
        self.reads = {}          # (port, first word) -> read cycle on the pins
        self.writes = {}         # state -> write cycle on the pins
        self.inj_writes = {}     # injection value -> write cycle on the pins
        self.readback = None
        self.regs = {}           # value -> registers, the value register being the first

    def ready(self, value):
        value = DERIVED.get(value, value)
        if value in PRODUCER:
            op = PRODUCER[value]
            return self.start[op] + K[op] + 2 if op in self.start else None
        if value == "theta_old":
            return self.reads[("state_a4", "theta_old")] + 2
        for port, words in READS + [("sine", w) for w in SINE_READS.values()]:
            if value in words:
                t = self.reads.get((port, words[0]))
                return None if t is None else t + 2
        raise KeyError(value)

    def drain(self):
        return self.readback + 5


# SCHEDULE
# List scheduling in cycle order with the longest remaining path first. Lanes are filled to all but four
# slots at ten lanes, so the scheduler backtracks over the cycle and lane of each operation against a target
# read-back cycle, trying the most constrained operation first, and raises the target until a table fits.

def tile(table, start):
    ii, lanes = table.ii, table.lanes
    used = [[False] * ii for _ in range(lanes)]
    order = sorted(start, key=lambda o: (-K[o], o))
    lane_of = {}

    def place(i):
        if i == len(order):
            return True
        op, seen = order[i], set()
        cells = [(start[op] + x) % ii for x in range(K[op])]
        for lane in range(lanes):
            if tuple(used[lane]) in seen or any(used[lane][c] for c in cells):
                continue
            seen.add(tuple(used[lane]))
            for c in cells:
                used[lane][c] = True
            lane_of[op] = lane
            if place(i + 1):
                return True
            for c in cells:
                used[lane][c] = False
        return False

    return lane_of if place(0) else None


def search(table, readback, memory_ready):
    ii, lanes, ops = table.ii, table.lanes, range(len(PROGRAM))
    after, path = consumers(), remaining_path()
    deadline = {}
    for op in reversed(ops):
        if PROGRAM[op][0] in INJECTION:
            limit = readback - 4 - K[op]
        elif op not in after:
            limit = readback + WRITE_BACK_LAG - K[op]      # a last result is written back soon after the read-back
        else:
            limit = 10 ** 6
        deadline[op] = min([limit] + [deadline[c] + j - K[op] - 2 for c, j in after.get(op, [])])
    count, start, nodes = [0] * ii, {}, [0]

    def earliest(op, memo):
        if op in start:
            return start[op]
        if op not in memo:
            times = [0]
            for value, j in operand_uses(op):
                value = DERIVED.get(value, value)
                if value in PRODUCER:
                    times.append(earliest(PRODUCER[value], memo) + K[PRODUCER[value]] + 2 - j)
                else:
                    times.append(memory_ready[value] - j)
            memo[op] = max(times)
        return memo[op]

    def fits(t, k):
        return all(count[(t + i) % ii] < lanes for i in range(k))

    def options(op, memo):
        first = earliest(op, memo)
        return [t for t in range(first, min(deadline[op], first + ii - 1) + 1) if fits(t, K[op])]

    def step():
        nodes[0] += 1
        if nodes[0] > NODE_LIMIT:
            return None
        if len(start) == len(PROGRAM):
            lane_of = tile(table, start)
            if lane_of:
                table.start, table.lane = dict(start), lane_of
            return bool(lane_of)
        memo = {}
        choices = {op: options(op, memo) for op in ops if op not in start}
        if not all(choices.values()):
            return False
        free = [op for op in choices
                if all(PRODUCER[DERIVED.get(v, v)] in start for v, _ in operand_uses(op) if v in PRODUCER)]
        op = min(free, key=lambda o: (len(choices[o]), earliest(o, memo), -path[o], o))
        for t in choices[op]:
            for i in range(K[op]):
                count[(t + i) % ii] += 1
            start[op] = t
            found = step()
            if found is not False:
                return found
            del start[op]
            for i in range(K[op]):
                count[(t + i) % ii] -= 1
        return False

    return step()


def place_memory(table):
    # each read just ahead of the first use of its words, in a free slot of its port
    ii = table.ii
    first_use = {}
    for value, q, _ in uses_of(table):
        first_use[value] = min(first_use.get(value, 10 ** 6), q)
    taken = {(port, t % ii) for (port, _), t in table.reads.items()}
    pending = [(port, words) for port, words in READS if (port, words[0]) not in table.reads]
    for word, state in [(f"{s}_old", s) for s in STATES if f"{s}_old" in first_use]:
        first_use[word] = min(first_use[word], table.writes[state] + 1)   # a state is read before it is written
    for port, words in sorted(pending, key=lambda r: -min(first_use[w] for w in r[1])):
        t = min(first_use[w] for w in words) - 2
        while t >= 0 and (port, t % ii) in taken:
            t -= 1
        if t < 0:
            return False
        taken.add((port, t % ii))
        table.reads[(port, words[0])] = t
    return True


def place_writes(table):
    ii = table.ii
    taken = set()
    table.writes = {}
    for state in sorted(STATES, key=lambda s: (table.ready(WRITE_BACK[s]), s)):
        port = f"state_b{STATES.index(state) // 2}"
        w = table.ready(WRITE_BACK[state]) + 1
        while (port, w % ii) in taken:
            w += 1
        taken.add((port, w % ii))
        table.writes[state] = w
    table.inj_writes = {v: table.ready(v) + 1 for v in INJECTION}
    table.readback = max(table.inj_writes.values()) + 1


def uses_of(table):
    # (value, cycle, user) for every read of a value by a lane, a memory request or a value it forms
    found = []
    for op, p in table.start.items():
        for value, j in operand_uses(op):
            found.append((value, p + j, f"op {op}"))
    for which in SINE_READS:
        t = table.reads.get(("sine", SINE_READS[which][0]))
        if t is not None:
            found += [(f"{which}_addr", t - 1, "sine address"), (f"{which}_addr", t + 2, "sine sign")]
    for state, w in table.writes.items():
        found.append((WRITE_BACK[state], w - 1, f"write-back {state}"))
    for value, w in table.inj_writes.items():
        found.append((value, w - 1, "injection write"))
    return found


def size_chains(table):
    table.regs = {op[0]: 1 for op in PROGRAM}
    for value, q, _ in uses_of(table):
        a = table.ready(value)
        table.regs[value] = max(table.regs.get(value, 0), 0 if q == a else (q - a - 1) // table.ii + 1)


def finish(table):
    table.reads = {k: t for k, t in table.reads.items() if k[0] == "sine" or k[1] == "theta_old"}
    table.writes, table.inj_writes = {}, {}
    place_writes(table)
    if not place_memory(table):
        return False
    size_chains(table)
    return True


def stage_flops(table):
    return sum(WIDTH.get(v, 24) * n for v, n in table.regs.items())


def as_soon_as_possible(memory_ready):
    asap = {}
    for op in range(len(PROGRAM)):
        times = [0] + [asap[PRODUCER[v]] + K[PRODUCER[v]] + 2 - j if v in PRODUCER
                       else memory_ready[DERIVED.get(v, v)] - j for v, j in operand_uses(op)]
        asap[op] = max(times)
    return asap


def build(lanes):
    # the phase is read first and the sine address is formed in the cycle the phase is ready
    table = Table(lanes)
    table.reads = {("state_a4", "theta_old"): 0}
    memory_ready = {w: 2 for _, words in READS for w in words}
    memory_ready["theta_old"] = 2
    for index, words in enumerate(SINE_READS.values()):
        table.reads[("sine", words[0])] = 3 + index
        memory_ready.update({w: 5 + index for w in words})
    asap = as_soon_as_possible(memory_ready)

    # words that share a port arrive one cycle apart, in the order of their earliest use
    first_use = {}
    for op in range(len(PROGRAM)):
        for value, j in operand_uses(op):
            value = DERIVED.get(value, value)
            if value not in PRODUCER:
                first_use[value] = min(first_use.get(value, 10 ** 6), asap[op] + j)
    for port in {port for port, _ in READS}:
        groups = [words for name, words in READS if name == port and any(w in first_use for w in words)]
        groups.sort(key=lambda words: min(first_use.get(w, 10 ** 6) for w in words))
        taken = 1 if port == "state_a4" else 0
        for rank, words in enumerate(groups):
            if "theta_old" in words:
                continue
            memory_ready.update({w: 2 + taken for w in words})
            taken += 1
    asap = as_soon_as_possible(memory_ready)
    readback = max(asap[PRODUCER[v]] + K[PRODUCER[v]] + 2 for v in INJECTION) + 2
    while not (search(table, readback, memory_ready) and finish(table)):
        readback += 1
        if readback > 100:
            raise SystemExit("gen_issue_table: no table fits the lanes")
    improve(table)
    return table


def cost(table):
    return table.readback, channel_end(table), stage_flops(table)


def improve(table):
    # move operations by whole slots, which keeps every lane and port slot, while the staging shrinks
    moved = True
    while moved:
        moved = False
        for op in range(len(PROGRAM)):
            for delta in (table.ii, -table.ii):
                trial = copy.deepcopy(table)
                trial.start[op] += delta
                if trial.start[op] < 0 or not finish(trial) or check(trial, quiet=True):
                    continue
                if cost(trial) < cost(table):
                    table.__dict__.update(trial.__dict__)
                    moved = True


# CHECK

def check(table, quiet=False):
    ii, errors = table.ii, []
    lane_use, port_use = {}, {}
    for op, p in table.start.items():
        for i in range(K[op]):
            key = (table.lane[op], (p + i) % ii)
            if key in lane_use:
                errors.append(f"lane {key[0]} slot {key[1]} holds op {lane_use[key]} and op {op}")
            lane_use[key] = op
    if len(table.start) != len(PROGRAM):
        errors.append("not every operation is scheduled")
    accesses = [(port, t, w) for (port, w), t in table.reads.items()]
    accesses += [(f"state_b{STATES.index(s) // 2}", w, s) for s, w in table.writes.items()]
    accesses += [(f"inj_{v[3:]}_b", w, v) for v, w in table.inj_writes.items()]
    accesses.append(("inj_a", table.readback, "read-back"))
    for port, t, what in accesses:
        if t < 0:
            errors.append(f"{what} on {port} before the step starts")
        key = (port, t % ii)
        if key in port_use:
            errors.append(f"{port} slot {key[1]} holds {port_use[key]} and {what}")
        port_use[key] = what
    for port in PORTS:
        if all((port, s) in port_use for s in range(ii)):
            errors.append(f"{port} leaves no slot for APB")
    if min(table.reads.values()) < table.reads[("state_a4", "theta_old")]:
        errors.append("a read comes before the phase")

    # both ends of every life
    for value, q, user in uses_of(table):
        a = table.ready(value)
        if q < a:
            errors.append(f"{user} reads {value} at {q}, before it is formed at {a}")
        elif q > a:
            n = (q - a - 1) // ii
            if n >= table.regs.get(value, 0):
                errors.append(f"{user} reads {value} at {q}, but its register {n} does not exist")
            elif not a + 1 + ii * n <= q <= a + ii + ii * n:
                errors.append(f"{user} reads {value} at {q} outside register {n}")

    for state, w in table.writes.items():
        if w < table.ready(WRITE_BACK[state]) + 1:
            errors.append(f"write-back of {state} at {w} comes before its value is ready")
        if any(f"{state}_old" in words for _, words in READS) and w <= table.ready(f"{state}_old") - 2:
            errors.append(f"write-back of {state} at {w} does not follow its read")
    for value, w in table.inj_writes.items():
        if w < table.ready(value) + 1:
            errors.append(f"injection write of {value} at {w} comes before its value is ready")
        if table.readback <= w:
            errors.append(f"read-back at {table.readback} does not follow the injection write at {w}")
    if not end_event_ok(channel_end(table), ii):
        errors.append(f"channel end {channel_end(table)} falls in phase 0 or slot offset 0")
    if table.drain() > MAX_DRAIN:
        errors.append(f"drain {table.drain()} exceeds {MAX_DRAIN}")
    if errors and not quiet:
        for error in errors:
            print(f"gen_issue_table: {error}", file=sys.stderr)
    return errors


# TIMING

def event_cycle(x):
    # the sequencer's phase 0 is the cycle that requests program cycle 0's accesses
    return x + 1


def channel_end(table):
    # write-back requests, the stream beat and the probe loads, in sequencer cycles
    probes = [event_cycle(table.ready(op[0]) + 1) for op in PROGRAM]
    return max(list(table.writes.values()) + [table.readback + 3] + probes)


def end_event_ok(end, ii):
    # the sequencer registers its last-channel compare in the cycle before the end phase
    return end % ii != 0 and end // ii != 0


def busy_edges(table):
    return channel_end(table) + 1


# OUTPUT

def layout(table):
    # source index of every constant, formed value and register
    index = {name: i for i, name in enumerate(CONSTANTS)}
    base, first = {}, {}
    for unit, values in UNITS.items():
        base[unit, "FORMED"] = len(index)
        for value in values:
            index[value, "formed"] = len(index)
        base[unit, "CHAIN"] = len(index)
        offset = 0
        for value in values:
            first[value] = offset
            for n in range(table.regs.get(value, 0)):
                index[value, n] = len(index)
            offset += table.regs.get(value, 0)
    return index, base, first


def source(table, index, value, q):
    if value in CONSTANTS:
        return index[value]
    a = table.ready(value)
    return index[value, "formed"] if q == a else index[value, (q - a - 1) // table.ii]


def sv_array(values):
    if isinstance(values[0], list):
        return "'{" + ", ".join(sv_array(v) for v in values) + "}"
    return "'{" + ", ".join(str(v) for v in values) + "}"


def lane_tables(table, index):
    ii, lanes = table.ii, table.lanes
    names = ["A_SRC", "B_SRC", "B_VIEW", "P_SRC", "P_VIEW", "ACC_FIRST", "ACC_SUBTRACT", "ACC_SHIFT",
             "OUT_SHIFT", "OUT_MODE", "OUT_LIMIT"]
    tables = {name: [[int(name == "ACC_FIRST")] * ii for _ in range(lanes)] for name in names}
    for op, p in table.start.items():
        _, preload, terms, shift, mode = PROGRAM[op]
        row = {name: grid[table.lane[op]] for name, grid in tables.items()}
        for j, (a, b) in enumerate(terms):
            issue, accumulate = event_cycle(p + j) % ii, event_cycle(p + j + 2) % ii
            row["A_SRC"][issue] = source(table, index, name_of(a), p + j)
            row["B_SRC"][issue] = source(table, index, name_of(b), p + j)
            row["B_VIEW"][issue] = int(b.startswith("view:"))
            row["P_SRC"][issue] = source(table, index, name_of(preload), p)
            row["P_VIEW"][issue] = int(preload.startswith("view:"))
            row["ACC_FIRST"][accumulate], row["ACC_SUBTRACT"][accumulate] = int(j == 0), int(a.startswith("-"))
            row["ACC_SHIFT"][accumulate] = SHIFTS[shift]
        readout = event_cycle(p + K[op] + 2) % ii
        row["OUT_SHIFT"][readout] = SHIFTS[shift]
        row["OUT_MODE"][readout], row["OUT_LIMIT"][readout] = MODES[mode]
    return tables


def memory_tables(table, index):
    # per port and request phase: what is requested (-1 none), the channel history entry and the data source
    ii, tables, offsets = table.ii, {}, []

    def put(name, rows, row, t, what, data=None):
        for suffix, value, fill in [("", what, -1), ("_OFFSET", t // ii, 0), ("_SRC", data, None)]:
            if value is not None:
                grid = tables.setdefault(name + suffix, [[fill] * ii for _ in range(rows)])
                grid[row][t % ii] = value
        offsets.append(t // ii)

    for (port, word), t in table.reads.items():
        if port.startswith("state_a"):
            put("STATE_READ", 6, int(port[-1]), t, STATES.index(word[:-4]) % 2)
        elif port == "coef":
            put("COEF_READ", 1, 0, t, int(word[1:]) // 4)
        elif port == "sine":
            which = word.split("_")[0]
            put("SINE_READ", 1, 0, t, 1, source(table, index, f"{which}_addr", t - 1))
            tables[f"{which.upper()}_SIGN_SRC"] = source(table, index, f"{which}_addr", t + 2)
        else:
            put("VIN_READ", 2, int(port == "vin_beta"), t, 1)
    for state, w in table.writes.items():
        put("STATE_WRITE", 6, STATES.index(state) // 2, w, STATES.index(state) % 2,
            source(table, index, WRITE_BACK[state], w - 1))
    for axis, value in enumerate(INJECTION):
        w = table.inj_writes[value]
        put("INJ_WRITE", 2, axis, w, 1, source(table, index, value, w - 1))
    put("INJ_READ", 1, 0, table.readback, 1)
    for name in ["SINE_READ_SRC", "STATE_WRITE_SRC", "INJ_WRITE_SRC"]:
        for row in tables[name]:
            # idle phases repeat a used source, so the select gets no extra input
            row[:] = [next(v for v in row if v is not None) if v is None else v for v in row]
    events = {"BEAT": table.readback + 3, "LEAVE": max(table.writes.values()), "END": channel_end(table)}
    probes = [event_cycle(table.ready(op[0]) + 1) for op in PROGRAM]
    for t in list(events.values()) + probes:
        offsets.append(t // ii)
    return tables, events, probes, max(offsets) + 1


def package(table, command):
    ii, lanes = table.ii, table.lanes
    index, base, first = layout(table)
    memories, events, probes, depth = memory_tables(table, index)
    lines = [f"// Generated by {command}. Do not edit.", "package avm_issue_pkg;", "",
             f"  localparam int LANES = {lanes};", f"  localparam int II = {ii};",
             f"  localparam int PHASE_BITS = {max(1, (ii - 1).bit_length())};",
             f"  localparam int DEPTH = {depth};  // channel history, one entry per slot offset", "",
             "  // Memory words are kept in the unit next to their macro: the sine words in the transform, coefficient",
             "  // words 0 and 1 and the PLL and integrator states in the controller, all others in the plant.", "",
             "  // SOURCES"]
    lines += [f"  localparam int SRC_{name} = {index[name]};" for name in CONSTANTS]
    lines += [f"  localparam int SRC_{unit}_{kind} = {value};" for (unit, kind), value in base.items()]
    lines += [f"  localparam int SOURCES = {len(index)};", ""]
    for unit, values in UNITS.items():
        regs = [table.regs.get(v, 0) for v in values]
        lines.append(f"  // {unit} VALUES")
        lines += [f"  localparam int {unit}_{v.upper()} = {i};" for i, v in enumerate(values)]
        lines += [f"  localparam int {unit}_VALUES = {len(values)};", f"  localparam int {unit}_CHAIN = {sum(regs)};",
                  f"  localparam int {unit}_REGS [{unit}_VALUES] = {sv_array(regs)};",
                  f"  localparam int {unit}_FIRST [{unit}_VALUES] = {sv_array([first[v] for v in values])};",
                  f"  localparam int {unit}_LOAD [{unit}_VALUES] = "
                  f"{sv_array([event_cycle(table.ready(v)) % ii for v in values])};", ""]
    count = len(PROGRAM)
    lines += ["  // OPERATIONS", f"  localparam int OPERATIONS = {count};"]
    lines += [f"  localparam int OP_{op[0].upper()} = {i};" for i, op in enumerate(PROGRAM)]
    # destination register of the result that each lane formed in the cycle before
    fresh = [[None] * ii for _ in range(lanes)]
    for op, e in enumerate(probes):
        fresh[table.lane[op]][e % ii] = index[PROGRAM[op][0], 0]
    fresh = [[v if v is not None else next(x for x in row if x is not None) for v in row] for row in fresh]
    lines += [f"  localparam int OP_LANE [{count}] = {sv_array([table.lane[o] for o in range(count)])};",
              f"  localparam int PROBE_PHASE [{count}] = {sv_array([e % ii for e in probes])};",
              f"  localparam int PROBE_OFFSET [{count}] = {sv_array([e // ii for e in probes])};",
              f"  localparam int FRESH_SRC [LANES][II] = {sv_array(fresh)};", "",
              "  // LANES, by the phase in which each entry is used"]
    lines += [f"  localparam int {name} [LANES][II] = {sv_array(grid)};"
              for name, grid in lane_tables(table, index).items()]
    lines += ["", "  // MEMORY REQUESTS, by the phase of the request"]
    for name, grid in memories.items():
        if isinstance(grid, int):
            lines.append(f"  localparam int {name} = {grid};  // sine address when the word arrives")
        elif len(grid) == 1:
            lines.append(f"  localparam int {name} [II] = {sv_array(grid[0])};")
        else:
            lines.append(f"  localparam int {name} [{len(grid)}][II] = {sv_array(grid)};")
    lines += ["", "  // CHANNEL EVENTS: stream beat, last state write-back request, last event"]
    for name, t in events.items():
        lines += [f"  localparam int {name}_PHASE = {t % ii};", f"  localparam int {name}_OFFSET = {t // ii};"]
    return "\n".join(lines + ["", "endpackage", ""])


def report(table, command):
    ii, out = table.ii, []
    out += [f"Generated by {command}.", "",
            f"lanes {table.lanes}, II {ii}, program cycle x is sequencer phase (x + 1) mod II", "",
            "Lanes (operation.term @ program cycle, by slot = program cycle mod II)", ""]
    out.append("lane  " + "".join(f"slot {s:<14}" for s in range(ii)))
    for lane in range(table.lanes):
        cells = ["-"] * ii
        for op, p in table.start.items():
            if table.lane[op] == lane:
                for j in range(K[op]):
                    cells[(p + j) % ii] = f"{PROGRAM[op][0]}.{j}@{p + j}"
        out.append(f"{lane:<6}" + "".join(f"{c:<19}" for c in cells))
    out += ["", "Memory ports (access @ program cycle on the pins)", ""]
    use = {}
    for (port, word), t in table.reads.items():
        use[port, t % ii] = f"{word}@{t}"
    for state, w in table.writes.items():
        use[f"state_b{STATES.index(state) // 2}", w % ii] = f"{state}@{w}"
    for value, w in table.inj_writes.items():
        use[f"inj_{value[3:]}_b", w % ii] = f"{value}@{w}"
    use["inj_a", table.readback % ii] = f"read-back@{table.readback}"
    out.append("port        " + "".join(f"slot {s:<14}" for s in range(ii)))
    for port in PORTS:
        out.append(f"{port:<12}" + "".join(f"{use.get((port, s), '-'):<19}" for s in range(ii)))
    out += ["", "Values (formed in cycle a; register n holds it from a + 1 + II n to a + II + II n)", "",
            f"{'value':<15}{'unit':<6}{'bits':>5}{'formed':>8}{'last read':>11}{'registers':>11}{'flops':>7}"]
    last = {}
    for value, q, _ in uses_of(table):
        last[value] = max(last.get(value, -1), q)
    for value in sorted(table.regs, key=lambda v: (table.ready(v), v)):
        regs, width = table.regs[value], WIDTH.get(value, 24)
        out.append(f"{value:<15}{next((u for u, vs in UNITS.items() if value in vs), '-'):<6}{width:>5}{table.ready(value):>8}"
                   f"{last.get(value, '-'):>11}{regs:>11}{width * regs:>7}")
    first = sum(WIDTH.get(v, 24) for v, n in table.regs.items() if n)
    out += ["", f"value register flops   {first}", f"slot-stage flops       {stage_flops(table) - first}",
            f"total stage flops      {stage_flops(table)}", "",
            f"injection read-back    program cycle {table.readback}",
            f"drain                  {table.drain()} (read-back + 5, limit {MAX_DRAIN})",
            f"first stream beat      edge {table.drain()}, channel c at edge {table.drain()} + {ii} c",
            f"busy                   a strobe sampled at edge {busy_edges(table)} + {ii} (NCHAN - 1) "
            f"or later starts the next step",
            f"in flight              from the request of the phase read to the request of the last "
            f"write-back, program cycle {max(table.writes.values()) - 1}", ""]
    return "\n".join(out)


def self_test(lanes):
    table = build(lanes)
    if check(table):
        return 1
    longest = max(table.regs, key=lambda v: (table.regs[v], v))
    broken = copy.deepcopy(table)
    broken.regs[longest] -= 1
    lifetime = [e for e in check(broken, quiet=True) if "does not exist" in e]
    late = copy.deepcopy(table)
    late.readback = MAX_DRAIN - 4
    drain = [e for e in check(late, quiet=True) if "drain" in e]
    ending = copy.deepcopy(table)
    last = max(ending.writes, key=lambda state: ending.writes[state])
    ending.writes[last] = (channel_end(table) // table.ii + 1) * table.ii
    end = [e for e in check(ending, quiet=True) if "channel end" in e]
    print(f"self-test: the table passes with drain {table.drain()}")
    print(f"self-test: without the last register of {longest} the lifetime check fails: "
          f"{lifetime[0] if lifetime else 'NOT DETECTED'}")
    print(f"self-test: with the read-back at {late.readback} the drain check fails: "
          f"{drain[0] if drain else 'NOT DETECTED'}")
    print(f"self-test: with the write-back of {last} at {ending.writes[last]} the end check fails: "
          f"{end[0] if end else 'NOT DETECTED'}")
    return 0 if lifetime and drain and end else 1


def main():
    parser = argparse.ArgumentParser(description="Build the issue table of avm_bank.")
    parser.add_argument("--lanes", type=int, default=10)
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "avm_issue_pkg.sv")
    parser.add_argument("--report", type=Path, default=ROOT / "tools" / "issue_table.txt")
    parser.add_argument("--check", action="store_true", help="fail unless both files match a fresh build")
    parser.add_argument("--drop-stage", metavar="VALUE", help="remove the last register of VALUE, to see the check fail")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.lanes)
    table = build(args.lanes)
    if args.drop_stage:
        if table.regs.get(args.drop_stage, 0) == 0:
            print(f"gen_issue_table: {args.drop_stage} has no register", file=sys.stderr)
            return 1
        table.regs[args.drop_stage] -= 1
    if check(table):
        return 1
    command = "tools/gen_issue_table.py" + (f" --lanes {args.lanes}" if args.lanes != 10 else "")
    outputs = {args.package: package(table, command), args.report: report(table, command)}
    for path, text in outputs.items():
        if args.check:
            if not path.exists() or path.read_text(encoding="utf-8") != text:
                print(f"gen_issue_table: {path} does not match the generator", file=sys.stderr)
                return 1
        else:
            path.write_text(text, encoding="utf-8")
    print(f"drain {table.drain()}, busy {busy_edges(table)}, stage flops {stage_flops(table)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
