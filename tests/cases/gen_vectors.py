#!/usr/bin/env python3
"""Stimulus and expected outputs for the juliet_cpe testbench runs."""

import argparse
import itertools
import math
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import juliet_cpe_model as model  # noqa: E402

LEVELS = (-21, -7, 7, 21)
LATENCY = 20
MAGIC = 0x4A435045

# Registers
CTRL = 0x000
STATUS = 0x004
PHASE = 0x008
PENALTY0 = 0x00C
PENALTY1 = 0x010
COEF = 0x040

APPLY_BUSY = 0x1
CORE_RESET = 0x2

# Programme operations
OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_PHASE = 0x03
OP_POLL = 0x04
OP_IDLE = 0x05
OP_WAIT_EDGE = 0x06
OP_RELEASE = 0x07
OP_FAB_RESET = 0x08
OP_READ_TILES = 0x09
OP_STEP = 0x0A

NONSEQ = 2
SEQ = 3
BUSY = 1
IDLE = 0

# Candidate configuration load edges after an apply written at edge E
LOAD_FIRST = 4
LOAD_COUNT = 24

# Output index of a boundary that changes no output
NO_OUTPUT = 0xFFFF

# Mask history of a tile's gates, in cycles
MASK_HISTORY = 5

# Core edges per fab_clk cycle, and the longest an apply handshake may take
FAB_EDGES = 2.0 / 0.8889
POLL_SLOTS = 40


def coef_word(cos, sin):
    return ((sin & 0x7F) << 8) | (cos & 0x7F)


def lanes(address, size):
    if size >= 2:
        return 0xF
    if size == 1:
        return 0x3 << (address & 2)
    return 0x1 << (address & 3)


def lane_mask(address, size):
    mask = 0
    for lane in range(4):
        if (lanes(address, size) >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def rotated_coefficients(degrees):
    angle = math.radians(degrees)
    return (math.floor(63 * math.cos(angle) + 0.5), math.floor(63 * math.sin(angle) + 0.5))


class Registers:
    """Fabric working registers as software sees them."""

    def __init__(self, n):
        self.n = n
        self.reset()

    def reset(self):
        table = model.default_coefficients(self.n)
        self.est_en = 1
        self.tile_en = (1 << self.n) - 1
        self.penalty = list(model.DEFAULT_PENALTY)
        self.cos = [c for c, _ in table]
        self.sin = [s for _, s in table]

    def read(self, address):
        address &= 0xFFC
        if address == CTRL:
            return (self.tile_en << 16) | self.est_en
        if address == PENALTY0:
            return self.penalty[0] | (self.penalty[1] << 8) | (self.penalty[2] << 16) | (self.penalty[3] << 24)
        if address == PENALTY1:
            return self.penalty[4]
        if COEF <= address < COEF + 4 * self.n:
            k = (address - COEF) // 4
            return coef_word(self.cos[k], self.sin[k])
        return 0

    def write(self, address, size, wdata):
        """Returns True when the write requests an apply."""
        mask = lane_mask(address, size)
        word = address & 0xFFC
        value = (self.read(word) & ~mask) | (wdata & mask)
        if word == CTRL:
            self.est_en = value & 1
            self.tile_en = (value >> 16) & ((1 << self.n) - 1)
            return bool(mask & 0xFF) and bool(value & 2)
        if word == PENALTY0:
            self.penalty[0:4] = [(value >> (8 * b)) & 0xFF for b in range(4)]
        elif word == PENALTY1:
            self.penalty[4] = value & 0xFF
        elif COEF <= word < COEF + 4 * self.n:
            k = (word - COEF) // 4
            self.cos[k] = model.to_signed(value & 0x7F, 7)
            self.sin[k] = model.to_signed((value >> 8) & 0x7F, 7)
        return False

    def config(self):
        return model.Config(cos=self.cos, sin=self.sin, penalty=self.penalty, mask=self.tile_en,
                            est_en=bool(self.est_en))


class Run:
    """One bench run: the core timeline, the AHB programme and the configuration history."""

    def __init__(self, name, n, seed):
        self.name = name
        self.n = n
        self.rng = random.Random(seed)
        self.edges = []
        self.commands = []
        self.messages = []
        self.regs = Registers(n)
        self.changes = [(0, model.Config.default(n))]
        self.events = []
        self.ahb_edge = 0.0
        self.last_busy_edge = 0

    # Core timeline

    def now(self):
        return len(self.edges)

    def edge(self, valid=0, data=0, rst_n=1, wait=0, junk=0):
        self.edges.append({"valid": valid, "data": data, "rst_n": rst_n, "wait": wait, "junk": junk})
        if valid or not rst_n:
            self.last_busy_edge = len(self.edges) - 1

    def idle(self, count, junk=0):
        for _ in range(count):
            self.edge(junk=junk)

    def core_reset(self, count, valid=0, phase=0.0, noise=1.0):
        for _ in range(count):
            data = self.grid_group(phase, noise) if valid else 0
            self.edge(valid=valid, data=data, rst_n=0)

    def wait_point(self):
        assert self.now() > self.last_busy_edge + LATENCY + 2, f"{self.name}: wait point before the pipeline drains"
        self.edge(wait=1)

    def grid_group(self, phase, noise):
        symbols = []
        angle = math.radians(phase)
        for _ in range(4):
            symbol = []
            for _ in range(2):
                i = self.rng.choice(LEVELS)
                q = self.rng.choice(LEVELS)
                rotated_i = i * math.cos(angle) - q * math.sin(angle) + self.rng.gauss(0.0, noise)
                rotated_q = i * math.sin(angle) + q * math.cos(angle) + self.rng.gauss(0.0, noise)
                symbol += [model.saturate(math.floor(rotated_i + 0.5)), model.saturate(math.floor(rotated_q + 0.5))]
            symbols.append(tuple(symbol))
        return model.pack_group(symbols)

    def traffic(self, count, phase, noise=1.0, pattern=None, junk=0, kind="grid"):
        """count edges; pattern(i) gives in_valid, phase(i) the carrier phase in degrees."""
        for i in range(count):
            valid = 1 if pattern is None else pattern(i)
            if not valid:
                self.edge(junk=junk)
                continue
            degrees = phase(i) if callable(phase) else phase
            if kind == "grid":
                data = self.grid_group(degrees, noise)
            else:
                data = kind(self.rng)
            self.edge(valid=1, data=data)

    # AHB programme

    def command(self, op, arg=0, address=0, size=2, htrans=NONSEQ, hready_low=0, hsel_low=0, data=0, mask=0):
        word = (op << 120) | (arg << 104) | ((address & 0xFFF) << 92) | (size << 88) | (htrans << 86)
        word |= (hready_low << 85) | (hsel_low << 84) | ((data & 0xFFFFFFFF) << 32) | (mask & 0xFFFFFFFF)
        self.commands.append(word)

    def slots(self, count):
        self.ahb_edge += count * FAB_EDGES

    def step(self, text):
        assert len(text) <= 64
        self.messages.append(text)
        self.command(OP_STEP, arg=len(self.messages) - 1)

    def at(self, edge, strict=0):
        """The programme waits until the core timeline reaches edge; strict fails a late arrival."""
        if strict and self.ahb_edge + 2 > edge:
            print(f"  {self.name}: AHB programme may reach edge {edge} late (estimate {self.ahb_edge:.0f})")
        self.command(OP_WAIT_EDGE, arg=edge, mask=strict)
        self.ahb_edge = max(self.ahb_edge, edge) + FAB_EDGES

    def write(self, address, value, size=2, htrans=NONSEQ, hready_low=0, hsel_low=0, in_reset=0):
        """A write with junk in the lanes that size and address leave out."""
        mask = lane_mask(address, size)
        data = (value & mask) | (self.rng.getrandbits(32) & ~mask & 0xFFFFFFFF)
        self.command(OP_WRITE, address=address, size=size, htrans=htrans, hready_low=hready_low,
                     hsel_low=hsel_low, data=data)
        self.slots(1)
        if htrans & 2 and not hready_low and not hsel_low and not in_reset:
            return self.regs.write(address, size, data)
        return False

    def read(self, address, size=2, expect=None, mask=0xFFFFFFFF, htrans=NONSEQ):
        """Every read returns the whole register, whatever the size."""
        if expect is None:
            expect = self.regs.read(address)
        self.command(OP_READ, address=address, size=size, htrans=htrans, data=expect, mask=mask)
        self.slots(1)

    def read_phase(self):
        self.command(OP_READ_PHASE, address=PHASE)
        self.slots(1)

    def read_tiles(self):
        """COEF[N-1] holds its default and COEF[N] is unmapped."""
        self.command(OP_READ_TILES, address=COEF + 4 * (self.n - 1), data=self.regs.read(COEF + 4 * (self.n - 1)))
        self.command(OP_READ_TILES, address=COEF + 4 * self.n, data=0)
        self.slots(2)

    def poll(self, expect, mask, tries=POLL_SLOTS):
        self.command(OP_POLL, arg=tries, address=STATUS, data=expect, mask=mask)
        self.slots(16)

    def fab_idle(self, count):
        self.command(OP_IDLE, arg=count)
        self.slots(count)

    def release(self):
        self.command(OP_RELEASE)

    def fab_reset(self, count):
        """fab_rst_n low for count cycles; the next slot is still inside the reset."""
        self.command(OP_FAB_RESET, arg=count)
        self.slots(count)
        self.regs.reset()

    def apply(self, size=2):
        return self.write(CTRL, self.regs.read(CTRL) | 2, size=size)

    # Configuration changes

    def change(self, edge, cfg):
        self.changes.append((edge, cfg))

    def power_on(self, text="power-on: both resets low together"):
        self.step(text)
        self.command(OP_FAB_RESET, arg=12)
        self.fab_idle(1)
        self.ahb_edge = 30
        self.core_reset(30)
        self.regs.reset()
        self.change(0, self.regs.config())
        self.step("NUM_TILES check: COEF[N-1] default, COEF[N] unmapped")
        self.read_tiles()

    def apply_idle(self, writes, text):
        """Configuration written while the core idles; traffic waits for APPLY_BUSY to clear."""
        start = self.now()
        self.at(start)
        self.step(text)
        for address, value, size in writes:
            self.write(address, value, size)
        assert self.apply()
        cfg = self.regs.config()
        self.poll(0, APPLY_BUSY)
        self.release()
        self.idle(LATENCY + 4)
        self.wait_point()
        self.idle(8)
        self.change(start, cfg)
        return cfg

    def apply_traffic(self, writes, text, lead=30):
        """Apply at the current edge, inside traffic; the load edge is one of LOAD_COUNT candidates."""
        apply_edge = self.now()
        self.at(apply_edge - lead)
        self.step(text)
        for address, value, size in writes:
            self.write(address, value, size)
        self.at(apply_edge, strict=1)
        assert self.apply()
        cfg = self.regs.config()
        self.candidates(apply_edge, cfg, write=len(self.commands) - 1)
        self.poll(0, APPLY_BUSY)
        return cfg

    def candidates(self, apply_edge, cfg, first=LOAD_FIRST, count=LOAD_COUNT, none=False, write=None):
        """write is the index of the CTRL write that requests the apply, so the bench can time its crossing."""
        options = [[(apply_edge + first + k, cfg)] for k in range(count)]
        if none:
            options.append([])
        self.events.append({"first_edge": apply_edge + first, "options": options, "none": none, "base": count // 2,
                            "write": write})


# Timelines for the model

def timeline(run, choice):
    """Per-edge configuration with option choice[k] of event k."""
    changes = list(run.changes)
    for event, option in zip(run.events, choice):
        changes += event["options"][option]
    changes.sort(key=lambda item: item[0])
    configs = []
    position = 0
    current = changes[0][1]
    for e in range(len(run.edges)):
        while position < len(changes) and changes[position][0] <= e:
            current = changes[position][1]
            position += 1
        configs.append(current)
    return configs


def simulate(job):
    n, edges, configs = job
    cycles = [model.make_cycle(cfg, edge["valid"], edge["data"], edge["rst_n"]) for edge, cfg in zip(edges, configs)]
    outputs = model.simulate(n, cycles)
    return [(out["valid"], out["data"], out["phase"], out["group"]) for out in outputs]


def output_word(out):
    return (out[2] << 96) | out[1]


# Files

def header_line(run, suffix, args):
    return f"// made by tests/cases/gen_vectors.py --tiles {args.tiles} ({run.name}{suffix})\n"


def write_lines(path, first_line, lines):
    with open(path, "w") as handle:
        handle.write(first_line)
        for line in lines:
            handle.write(line + "\n")


def emit(run, pool, args):
    base_choice = [event["base"] for event in run.events]
    jobs = [(run.n, run.edges, timeline(run, base_choice))]
    index = []
    for k, event in enumerate(run.events):
        for option in range(len(event["options"])):
            if option == event["base"]:
                continue
            choice = list(base_choice)
            choice[k] = option
            jobs.append((run.n, run.edges, timeline(run, choice)))
            index.append((k, option))
    results = pool.map(simulate, jobs)
    base = results[0]
    count = len(run.edges)

    # Base stream
    valid_edges = [e for e, out in enumerate(base) if out[0]]
    assert all(e < count for e in valid_edges), f"{run.name}: outputs after the last edge"
    ordinal = {e: i for i, e in enumerate(valid_edges)}
    first_input_edge = base[valid_edges[0]][3]["edge"] if valid_edges else 0

    # Alternatives and segments
    differing = {}
    spans = {}
    for (k, option), result in zip(index, results[1:]):
        assert [e for e, out in enumerate(result) if out[0]] == valid_edges, f"{run.name}: valid differs"
        for e in valid_edges:
            word = output_word(result[e])
            if word != output_word(base[e]):
                key = (ordinal[e], word)
                differing[key] = differing.get(key, 0) | (1 << option)
                low, high = spans.get(k, (ordinal[e], ordinal[e]))
                spans[k] = (min(low, ordinal[e]), max(high, ordinal[e]))
    alternatives = sorted((o, mask, word) for (o, word), mask in differing.items())

    # One boundary per event, in time order. Events don't overlap, so the mask before
    # one is that of the base timeline just before its first candidate edge.
    base_configs = timeline(run, base_choice)
    boundaries = []
    for k, event in enumerate(run.events):
        loaded = [option[0][1] for option in event["options"] if option]
        old_mask = base_configs[event["first_edge"] - 1].mask
        new_mask = loaded[0].mask
        if event["none"]:
            assert old_mask == new_mask, f"{run.name}: an apply that may not load changes the mask"
        if k in spans:
            low, high = spans[k]
        else:
            print(f"  {run.name}: configuration event {k} changes no output"
                  + (", only the clock gates tell its load edge" if old_mask != new_mask else ""))
            low, high = NO_OUTPUT, NO_OUTPUT
        assert len(event["options"]) <= 32
        boundaries.append((low, high, len(event["options"]), event["first_edge"], int(event["none"]),
                           int(k in spans), old_mask, new_mask, event["write"]))
    for a, b in zip(boundaries, boundaries[1:]):
        assert a[3] + a[2] + MASK_HISTORY <= b[3], f"{run.name}: candidate load edges of two events overlap"
    outputs_changed = [b for b in boundaries if b[5]]
    for a, b in zip(outputs_changed, outputs_changed[1:]):
        assert a[1] < b[0], f"{run.name}: configuration events overlap in the output stream"
    for index, boundary in enumerate(boundaries):
        write = boundary[8]
        if write is not None:
            assert run.commands[write] >> 120 == OP_WRITE
            run.commands[write] |= (index + 1) << 104

    # Coverage notes from the base stream
    records = [base[e][3] for e in valid_edges]
    ties = sum(1 for a, b in zip(records, records[1:]) if b["decision"] and b["tie_held"] and not a["tie_held"])
    tie_jumps = sum(1 for a, b in zip(records, records[1:])
                    if b["decision"] and a["tie_held"] and not b["tie_held"] and b["phase"] != a["phase"])
    phases = sorted({r["phase"] for r in records})
    windows = max((max(r["window"]) for r in records), default=0)
    print(f"  {run.name}: {count} edges, {len(valid_edges)} groups, {len(run.events)} events, "
          f"{len(alternatives)} alternatives, ties held {ties}, tie jumps {tie_jumps}, "
          f"phases {phases[0] if phases else '-'}..{phases[-1] if phases else '-'} ({len(phases)}), "
          f"largest window {windows}")

    prefix = os.path.join(args.out, run.name)
    control = []
    inputs = []
    for e, edge in enumerate(run.edges):
        bits = edge["valid"] | (edge["rst_n"] << 1) | (base[e][0] << 2) | (edge["wait"] << 3) | (edge["junk"] << 4)
        bits |= base_configs[e].mask << 16
        control.append(f"{bits:08x}")
        if edge["valid"]:
            inputs.append(f"{edge['data']:024x}")
    outputs = [f"{output_word(base[e]):026x}" for e in valid_edges]
    alternative_lines = [f"{(o << 144) | (mask << 112) | v:040x}" for o, mask, v in alternatives]
    segment_lines = [f"{(new << 80) | (old << 64) | (low << 48) | (high << 32) | (k << 24) | (first << 8) | (out << 1) | none:024x}"
                     for low, high, k, first, none, out, old, new, _ in boundaries]
    command_lines = [f"{word:032x}" for word in run.commands]
    message_lines = [text.encode().ljust(64, b"\0").hex() for text in run.messages]
    header = [MAGIC, run.n, count, len(inputs), len(outputs), len(alternative_lines), len(segment_lines),
              len(command_lines), len(message_lines), 3, first_input_edge]

    write_lines(prefix + ".hdr", header_line(run, " header", args), [f"{word:08x}" for word in header])
    write_lines(prefix + ".ctl", header_line(run, " control per core edge", args), control)
    write_lines(prefix + ".in", header_line(run, " input groups", args), inputs)
    write_lines(prefix + ".out", header_line(run, " expected output groups", args), outputs)
    write_lines(prefix + ".alt", header_line(run, " outputs of other load edges", args), alternative_lines)
    write_lines(prefix + ".seg", header_line(run, " configuration boundaries", args), segment_lines)
    write_lines(prefix + ".ahb", header_line(run, " AHB programme", args), command_lines)
    write_lines(prefix + ".msg", header_line(run, " step messages", args), message_lines)


# Runs

def default_coef(n, k):
    return model.default_coefficients(n)[k]


def theta(n, k):
    return 90.0 * k / n


def run_workload(n):
    run = Run("workload", n, 101)
    run.power_on()
    run.idle(6)
    run.at(run.now())
    run.step("full-load traffic, slow drift from 10 degrees")
    run.traffic(700, lambda i: 10.0 + 0.035 * i, noise=1.2)
    run.at(run.now() - 350)
    run.read_phase()
    run.at(run.now() - 200)
    run.read_phase()
    run.idle(LATENCY + 6)
    return run


def run_half_load(n):
    run = Run("half_load", n, 102)
    run.power_on()
    run.idle(5)
    run.at(run.now())
    run.step("valid every other cycle")
    run.traffic(500, lambda i: 25.0 + 0.01 * i, pattern=lambda i: int(i % 2 == 0), noise=1.2)
    run.at(run.now())
    run.step("valid every third and fourth cycle")
    run.traffic(180, 30.0, pattern=lambda i: int(i % 3 == 0), noise=1.2, junk=1)
    run.traffic(160, 31.0, pattern=lambda i: int(i % 4 == 1), noise=1.2)
    run.at(run.now())
    run.step("valid every fifth cycle, out of window reach")
    run.traffic(100, 33.0, pattern=lambda i: int(i % 5 == 2), noise=1.2)
    run.at(run.now())
    run.step("random half load")
    rng = random.Random(7)
    run.traffic(300, lambda i: 35.0 + 0.02 * i, pattern=lambda i: rng.randint(0, 1), noise=1.2)
    run.idle(LATENCY + 6)
    return run


def run_idle(n):
    run = Run("idle", n, 112)
    run.power_on()
    run.idle(4)
    run.at(run.now())
    run.step("valid low, random in_data")
    run.idle(600, junk=1)
    run.at(run.now() - 300)
    run.read(PHASE, expect=0)
    run.read(STATUS, expect=0)
    run.idle(LATENCY + 6)
    return run


def run_bursts(n):
    run = Run("bursts", n, 103)
    run.power_on()
    run.idle(3)
    run.at(run.now())
    run.step("bursts of 1 to 40 groups with gaps of 1 to 30 cycles")
    lengths = [1, 2, 3, 4, 5, 6, 7, 9, 12, 16, 33, 2, 1, 3, 40, 5, 1, 1, 8]
    gaps = [1, 2, 3, 4, 5, 6, 8, 30, 1, 3, 4, 2, 5, 1, 12, 4, 3, 2, 1]
    phase = 20.0
    for length, gap in zip(lengths, gaps):
        run.traffic(length, lambda i, p=phase: p + 0.05 * i, noise=1.3)
        run.idle(gap, junk=1)
        phase += 1.7
    run.at(run.now())
    run.step("bursts with the carrier stepping between bursts")
    for b in range(14):
        run.traffic(3 + (b * 5) % 11, 50.0 + 3.0 * b, noise=1.0)
        run.idle(1 + (b * 3) % 6, junk=1)
    run.idle(LATENCY + 6)
    return run


def run_phase_ramp(n):
    run = Run("phase_ramp", n, 104)
    run.power_on()
    run.idle(4)
    run.at(run.now())
    run.step("steady 45 degrees after power-on reset")
    run.traffic(60, 45.0, noise=0.6)
    run.at(run.now())
    run.step("ramp over 420 degrees across quadrant wraps")
    run.traffic(360, lambda i: 45.0 + 1.2 * i, noise=0.8)
    run.at(run.now())
    run.step("outliers mixed into the window")
    base_phase = 90.0 + theta(n, 5)
    for length, sign in [(1, 1), (2, 1), (3, -1), (6, 1)]:
        run.traffic(12, base_phase, noise=0.5)
        run.traffic(length, base_phase + sign * 45.0, noise=0.3)
    run.traffic(20, base_phase, noise=0.5)

    # Gaps of five cycles keep each burst's windows to itself, so the outliers give exact N/2 steps
    run.at(run.now())
    run.step("isolated outliers: exact N/2 steps, held once, taken twice")
    for length, sign in [(1, 1), (1, -1), (2, 1), (1, 1), (3, -1), (2, -1)]:
        run.traffic(8, base_phase, noise=0.3)
        run.idle(5, junk=1)
        run.traffic(length, base_phase + sign * 45.0, noise=0.3)
        run.idle(5, junk=1)
    run.traffic(20, base_phase, noise=0.5)
    run.traffic(30, base_phase + 45.0, noise=0.3)
    run.traffic(30, base_phase + 90.0, noise=0.5)
    run.at(run.now())
    run.step("core reset, then steady 45 degrees again")
    run.core_reset(3)
    run.traffic(60, 135.0, noise=0.6)
    run.at(run.now())
    run.step("core reset, then steady 45 degrees at half load")
    run.idle(4)
    run.core_reset(2)
    run.traffic(80, 225.0, noise=0.6, pattern=lambda i: int(i % 2 == 0))
    run.idle(LATENCY + 6)
    return run


def full_scale(rng):
    values = (-32, 31, -31, 30, -8, -7, 7, 8, 0)
    return model.pack_group([tuple(rng.choice(values) if rng.random() < 0.7 else rng.randint(-32, 31)
                                   for _ in range(4)) for _ in range(4)])


def uniform_group(rng):
    return model.pack_group([tuple(rng.randint(-32, 31) for _ in range(4)) for _ in range(4)])


# Rotated values where the level pair or the nearer level changes, and the range ends
BOUNDARY_VALUES = {-64, -63, -45, -32, -22, -21, -15, -14, -8, -7, -1, 0, 1, 7, 8, 14, 15, 21, 22, 31, 45, 63, 64}


def boundary_pairs(c, s):
    """Input pairs that a tile with coefficients (c, s) rotates onto boundary values, both if possible."""
    both = []
    either = []
    for i in range(-32, 32):
        for q in range(-32, 32):
            rotated_i, rotated_q = model.rotate(i, q, c, s)
            hits = (rotated_i in BOUNDARY_VALUES) + (rotated_q in BOUNDARY_VALUES)
            if hits == 2:
                both.append((i, q))
            elif hits == 1:
                either.append((i, q))
    return both if len(both) >= 64 else both + either


def boundary_kind(c, s, share=0.7):
    pairs = boundary_pairs(c, s)

    def group(rng):
        symbols = []
        for _ in range(4):
            symbol = []
            for _ in range(2):
                if rng.random() < share:
                    symbol += list(rng.choice(pairs))
                else:
                    symbol += [rng.randint(-32, 31), rng.randint(-32, 31)]
            symbols.append(tuple(symbol))
        return model.pack_group(symbols)

    return group


def corner_group(rng):
    return model.pack_group([(-32, -32, -32, -32)] * 4)


def zero_group(rng):
    return 0


# Components just outside +-7, where the inner level of the pair is the nearer one
NEAR_VALUES = tuple(range(8, 15)) + tuple(range(-14, -7))


def near_level_group(rng):
    return model.pack_group([tuple(rng.choice(NEAR_VALUES) if rng.random() < 0.75 else rng.randint(-7, 7)
                                   for _ in range(4)) for _ in range(4)])


def run_extremes(n):
    run = Run("extremes", n, 105)
    run.power_on()
    run.idle(4)
    run.at(run.now())
    run.step("full-scale inputs, default configuration")
    run.traffic(80, 0.0, kind=full_scale)
    run.idle(LATENCY + 4)

    run.apply_idle([(PENALTY0, 0xFFFFFFFF, 2), (PENALTY1, 0xFF, 2)], "penalties 255")
    run.traffic(80, 70.0, noise=1.5)
    run.traffic(50, 0.0, kind=full_scale)
    run.idle(LATENCY + 4)

    run.step("argmin ties: tile 9 copies tile 4, tile 12 copies tile 11")
    c4, s4 = default_coef(n, 4)
    c11, s11 = default_coef(n, 11)
    run.apply_idle([(PENALTY0, 0x30201000, 2), (PENALTY1, 0x40, 2),
                    (COEF + 4 * 9, coef_word(c4, s4), 2), (COEF + 4 * 12, coef_word(c11, s11), 2)],
                   "apply the tie table")
    run.traffic(70, theta(n, 4) + 0.5, noise=0.8)
    run.traffic(70, theta(n, 11) + 0.5, noise=0.8)
    run.at(run.now())
    run.step("all-zero inputs: every tile ties, tile 0 wins")
    run.traffic(30, 0.0, kind=zero_group)
    run.traffic(30, theta(n, 11) + 0.5, noise=0.8)
    run.idle(LATENCY + 4)

    run.step("largest window sums: extreme coefficients and penalties")
    writes = [(PENALTY0, 0xFFFFFFFF, 2), (PENALTY1, 0xFF, 2)]
    for k in range(n):
        writes.append((COEF + 4 * k, coef_word(-64, -64), 2))
    run.apply_idle(writes, "apply coefficients -64 and penalties 255")
    run.traffic(40, 0.0, kind=corner_group)
    run.traffic(40, 0.0, kind=full_scale)
    run.idle(LATENCY + 4)

    # The lowest enabled tile first sits one step of cos off the others, then ties with them exactly.
    # Either way the decision follows small changes in one tile's window sums.
    run.step("near and exact ties, lowest enabled tile wins")
    common = [(63, 0), (-64, -64), (41, -29), (-17, 63), (63, 63), (-50, 8), (23, 59), (-64, 63)]
    rng = random.Random(31)
    for first in range(n):
        c, s = common[first % len(common)]
        kind = boundary_kind(c, s)
        writes = [(CTRL, ((((1 << n) - 1) >> first) << first << 16) | 1, 2)]
        writes += [(COEF + 4 * k, coef_word(c, s), 2) for k in range(n) if k != first]
        writes.append((COEF + 4 * first, coef_word(c - 1 if c > 0 else c + 1, s), 2))
        run.apply_idle(writes, f"tiles {first} to {n - 1} near ({c}, {s})")
        run.traffic(26, 0.0, pattern=lambda i: int(rng.random() < 0.55), kind=kind)
        run.core_reset(1 + first % 3, valid=1, phase=0.0)
        run.traffic(20, 0.0, pattern=lambda i: int(rng.random() < 0.55), kind=kind)
        run.idle(LATENCY + 4)
        run.apply_idle([(COEF + 4 * first, coef_word(c, s), 2)], f"tiles {first} to {n - 1} tie")
        run.traffic(26, 0.0, pattern=lambda i: int(rng.random() < 0.55), kind=kind)
        run.idle(LATENCY + 4)

    run.step("estimator disabled, derotation saturates in each quadrant")
    run.core_reset(2)
    run.idle(LATENCY + 4)
    table = model.default_coefficients(n)
    writes = [(PENALTY0, 0x30201000, 2), (PENALTY1, 0x40, 2)]
    writes += [(COEF + 4 * k, coef_word(*table[k]), 2) for k in range(n)]
    writes.append((CTRL, (((1 << n) - 1) << 16) | 1, 2))
    run.apply_idle(writes, "default table")
    carrier = theta(n, 3) + 1.0
    for quadrant, word in [(1, coef_word(-64, -64)), (2, coef_word(63, -64)), (3, coef_word(-64, 63))]:
        run.at(run.now())
        run.step(f"carrier ramp into quadrant {quadrant}")
        run.traffic(60, lambda i, start=carrier: start + 90.0 * i / 59, noise=0.4)
        carrier += 90.0
        run.idle(LATENCY + 4)
        run.apply_idle([(CTRL, (((1 << n) - 1) << 16), 2), (COEF + 4 * 3, word, 2)],
                       f"estimator off, tile 3 extreme, quadrant {quadrant}")
        run.traffic(30, 0.0, kind=full_scale)
        run.idle(LATENCY + 4)
        run.apply_idle([(CTRL, (((1 << n) - 1) << 16) | 1, 2), (COEF + 4 * 3, coef_word(*table[3]), 2)],
                       "estimator on, tile 3 default")

    # (63, 0) keeps every component in -14..14 as it is, and each tile in turn is the
    # lowest enabled one. It then wins every exact tie, so a rise in any of its metrics
    # (a level distance off by a bit, say) hands the decision to the next tile.
    run.step("near-level ties, each tile in turn decides")
    writes = [(COEF + 4 * k, coef_word(63, 0), 2) for k in range(n)]
    for first in range(n):
        writes.append((CTRL, ((((1 << n) - 1) >> first) << first << 16) | 1, 2))
        run.apply_idle(writes, f"tiles {first} to {n - 1} at (63, 0)")
        run.traffic(24, 0.0, kind=near_level_group)
        writes = []
    run.idle(LATENCY + 4)

    level_pair_ties(run)
    penalty_bit_ties(run)
    return run


# Tile 1 at (0, -63) turns every pair a quarter turn, (I, Q) to (-Q, I), and the
# other tiles at (63, 0) keep it. Components at +-7 are then exact inner levels in
# every tile, so all tiles tie and tile 0 wins unless a score in tile 1 moves.
QUARTER_TURN = (0, -63)


def quarter_turn_writes(n, penalty):
    writes = [(CTRL, (((1 << n) - 1) << 16) | 1, 2)]
    writes += [(COEF + 4 * k, coef_word(*(QUARTER_TURN if k == 1 else (63, 0))), 2) for k in range(n)]
    writes += [(PENALTY0, sum(value << (8 * b) for b, value in enumerate(penalty[:4])), 2),
               (PENALTY1, penalty[4], 2)]
    return writes


def repeated_pairs(x_pair, y_pair):
    data = model.pack_group([x_pair + y_pair] * 4)
    return lambda rng: data


def level_pair_ties(run):
    n = run.n
    run.step("quarter-turn ties: components on +-7, shell 1 favoured")
    run.core_reset(2)
    run.idle(LATENCY + 4)

    # Shell 1 is 255 cheaper than shell 0, so a component on +-7 that took the outer
    # pair would find its level 14 away cheaper than the one it sits on.
    run.apply_idle(quarter_turn_writes(n, (255, 0, 0, 0, 0)), "tile 1 a quarter turn off, shell 1 favoured")

    # Each input pair puts one component on +7 in tile 1 and on -7 in tile 0, or the reverse
    for pair, text in [((7, -7), "Q on +7 in tile 1 only"), ((-7, -7), "I on +7 in tile 1 only"),
                       ((-7, 7), "Q on -7 in tile 1 only"), ((7, 7), "I on -7 in tile 1 only")]:
        run.at(run.now())
        run.step(f"every symbol at {pair + pair}: {text}")
        run.traffic(6, 0.0, kind=repeated_pairs(pair, pair))
    run.idle(LATENCY + 4)


def candidate_point(j, shell):
    """The grid point that is candidate j with shell outer levels, the outer components chosen by j."""
    patterns = list(itertools.combinations(range(4), shell))
    outer = patterns[j % len(patterns)]
    return tuple((21 if b in outer else 7) * (1 if (j >> b) & 1 else -1) for b in range(4))


def penalty_bit_ties(run):
    n = run.n

    # Tile 1 sees candidate j in each shell where tile 0 sees another candidate in the same
    # shell. Each penalty bit is set in one table and clear in the other, so a bit lost or
    # added in one candidate's shell moves one tile alone. Neighbouring shells differ by less
    # than 196, so the candidate on the point stays the minimum.
    for penalty in [(0x5A, 0xA5, 0x69, 0x96, 0x3C), (0xA5, 0x5A, 0x96, 0x69, 0xC3)]:
        text = " ".join(f"{value:02X}" for value in penalty)
        run.apply_idle(quarter_turn_writes(n, penalty), f"penalties {text}")
        run.at(run.now())
        run.step(f"every candidate and shell in tile 1, penalties {text}")
        for shell in range(5):
            for j in range(16):
                xi, xq, yi, yq = candidate_point(j, shell)
                run.traffic(1, 0.0, kind=repeated_pairs((xq, -xi), (yq, -yi)))
        run.idle(LATENCY + 4)


def shifted_table(n, degrees):
    return [rotated_coefficients(theta(n, k) + degrees) for k in range(n)]


def run_config_apply(n):
    run = Run("config_apply", n, 106)
    run.power_on()
    run.idle(4)
    run.at(run.now())
    run.step("traffic on defaults at test phase 5")
    run.traffic(110, theta(n, 5) + 0.3, noise=1.0)

    # Tile 9 gets tile 5's angle at a third of the scale, which wins only under heavy outer-shell penalties
    table = shifted_table(n, 2.0)
    c, s = table[5]
    table[9] = (math.floor(c / 3 + 0.5), math.floor(s / 3 + 0.5))
    writes = [(COEF + 4 * k, coef_word(c, s), 2) for k, (c, s) in enumerate(table)]
    writes += [(PENALTY0, 0x2C180A00, 2), (PENALTY1, 0x3E, 2)]
    run.apply_traffic(writes, "new coefficients and penalties in mid-traffic", lead=120)
    run.traffic(110, theta(n, 5) + 0.3, noise=1.0)

    c, s = table[5]
    run.apply_traffic([(COEF + 4 * 5, coef_word(c + 3, s - 4), 2)], "winning tile 5 changed while p holds",
                      lead=60)
    run.traffic(110, theta(n, 5) + 0.5, noise=0.8)

    run.apply_traffic([(COEF + 4 * 5, coef_word(c - 5, s + 2), 2), (COEF + 4 * 6, coef_word(c, s), 2)],
                      "tiles 5 and 6 changed in mid-traffic", lead=60)
    run.traffic(110, theta(n, 5) + 0.5, noise=0.8)

    run.apply_traffic([(PENALTY0, 0xFFFFC800, 2), (PENALTY1, 0xFF, 2)], "heavy outer-shell penalties", lead=60)
    run.traffic(110, theta(n, 5) + 0.5, noise=0.8)
    run.idle(LATENCY + 4)

    table = model.default_coefficients(n)
    writes = [(COEF + 4 * k, coef_word(c, s), 2) for k, (c, s) in enumerate(table)]
    writes += [(PENALTY0, 0x30201000, 2), (PENALTY1, 0x40, 2)]
    run.apply_idle(writes, "default table back while idle")
    run.traffic(80, theta(n, 9) + 0.2, noise=1.0)
    run.idle(LATENCY + 6)
    return run


def run_tile_mask(n):
    run = Run("tile_mask", n, 107)
    full = (1 << n) - 1
    run.power_on()
    run.idle(4)
    run.at(run.now())
    run.step("traffic near test phase 6")
    run.traffic(90, theta(n, 6) + 1.2, noise=0.8)

    run.apply_traffic([(CTRL, ((full & ~(1 << 6)) << 16) | 1, 2)], "mask the winning tile 6", lead=60)
    run.traffic(64, theta(n, 6) + 1.2, noise=0.8)

    run.apply_traffic([(CTRL, (full << 16) | 1, 2)], "unmask tile 6", lead=60)
    run.traffic(64, theta(n, 6) + 1.2, noise=0.8)

    run.apply_traffic([(CTRL, 1, 2)], "mask every tile", lead=60)
    run.traffic(40, theta(n, 6) + 1.2, noise=0.8)
    run.traffic(64, lambda i: theta(n, 6) + 1.2 + 0.3 * i, noise=0.8)

    run.apply_traffic([(CTRL, (full << 16) | 1, 2)], "unmask every tile", lead=60)
    run.traffic(64, theta(n, 10) + 0.5, noise=0.8)

    run.apply_traffic([(CTRL, full << 16, 2)], "estimator disabled", lead=60)
    run.traffic(40, theta(n, 10) + 0.5, noise=0.8)
    run.traffic(64, lambda i: theta(n, 10) + 0.5 + 0.2 * i, noise=0.8)

    c, s = default_coef(n, 10)
    run.apply_traffic([(COEF + 4 * 10, coef_word(c - 6, s + 5), 2)], "tile 10 changed while disabled", lead=60)
    run.traffic(64, theta(n, 13), noise=0.8)

    run.apply_traffic([(CTRL, (full << 16) | 1, 2)], "estimator enabled", lead=60)
    run.traffic(64, theta(n, 13), noise=0.8)

    odd = sum(1 << k for k in range(1, n, 2))
    run.step("every tile ties; the winner is masked and unmasked in traffic")
    run.idle(LATENCY + 4)
    run.apply_idle([(COEF + 4 * k, coef_word(44, -20), 2) for k in range(n)], "every tile (44, -20)")
    rng = random.Random(47)
    kind = boundary_kind(44, -20, share=0.5)
    run.traffic(30, 0.0, pattern=lambda i: int(rng.random() < 0.8), kind=kind)

    # The new lowest tile also moves one step of cos, which marks the load edge in the derotated data
    for first in list(range(1, n)) + [12, 8, 3, 0]:
        writes = [(CTRL, ((full >> first) << first << 16) | 1, 2), (COEF + 4 * first, coef_word(45, -19), 2)]
        run.apply_traffic(writes, f"tiles {first} to {n - 1} enabled", lead=20)
        run.traffic(48, 0.0, pattern=lambda i: int(rng.random() < 0.75), kind=kind)
    run.idle(LATENCY + 4)
    table = model.default_coefficients(n)
    run.apply_idle([(COEF + 4 * k, coef_word(*table[k]), 2) for k in range(n)], "default table back")
    run.traffic(40, theta(n, 13), noise=0.8)

    run.apply_traffic([(CTRL, ((full & ~odd) << 16) | 1, 2)], "mask the odd tiles", lead=60)
    run.traffic(100, theta(n, 13), noise=0.8)
    run.idle(LATENCY + 4)

    run.apply_idle([(CTRL, (full << 16) | 1, 2)], "every tile back while idle")
    run.traffic(80, theta(n, 2), noise=0.8)
    run.idle(LATENCY + 6)
    return run


def run_core_reset(n):
    run = Run("core_reset", n, 108)
    full = (1 << n) - 1
    run.power_on()
    run.idle(4)
    c0, s0 = rotated_coefficients(1.5)
    run.apply_idle([(COEF, coef_word(c0, s0 - 1), 2), (CTRL, ((full & ~(1 << 3)) << 16) | 1, 2)],
                   "tile 0 changed, tile 3 masked")
    run.step("traffic at 20 degrees")
    run.traffic(80, 20.0, noise=1.0)
    run.at(run.now())
    run.step("core reset for 5 cycles in mid-traffic, valid kept high")
    run.core_reset(5, valid=1, phase=20.0)
    run.traffic(80, 20.0, noise=1.0)
    run.at(run.now())
    run.step("1-cycle core reset in mid-traffic")
    run.core_reset(1, valid=1, phase=22.0)
    run.traffic(70, 22.0, noise=1.0)
    run.idle(30, junk=1)
    run.at(run.now())
    run.step("core reset with valid low, PHASE returns to 0")
    run.core_reset(4)
    run.idle(70, junk=1)
    run.at(run.now() - 6)
    run.read(PHASE, expect=0)
    run.traffic(70, 24.0, noise=1.0)

    c, s = rotated_coefficients(theta(n, 4) + 2.0)
    run.apply_traffic([(COEF + 4 * 4, coef_word(c, s), 2), (COEF + 4 * 5, coef_word(c - 2, s + 7), 2),
                       (COEF, coef_word(62, 3), 2)],
                      "apply in traffic, core reset before the derotator copy loads", lead=60)
    run.traffic(12, 24.0, noise=1.0)
    run.core_reset(2, valid=1, phase=24.0)
    run.traffic(100, 24.0, noise=1.0)
    run.idle(30)

    run.step("long core reset, apply while the core is in reset")
    reset_start = run.now()
    run.at(reset_start + 16)
    run.read(STATUS, expect=CORE_RESET, mask=APPLY_BUSY | CORE_RESET)
    run.write(COEF + 4 * 4, coef_word(58, 26), 2)
    run.write(PENALTY1, 0x50, 2)
    assert run.apply()
    apply_write = len(run.commands) - 1
    cfg = run.regs.config()
    run.fab_idle(2)
    run.read(STATUS, expect=APPLY_BUSY | CORE_RESET, mask=APPLY_BUSY | CORE_RESET)
    run.core_reset(50, valid=1, phase=26.0)
    reset_end = run.now() - 1
    run.at(reset_end - 6)
    run.read(STATUS, expect=APPLY_BUSY | CORE_RESET, mask=APPLY_BUSY | CORE_RESET)
    run.candidates(reset_end - 2, cfg, first=0, write=apply_write)
    run.poll(0, APPLY_BUSY | CORE_RESET)
    run.traffic(100, 26.0, noise=1.0)
    run.read_phase()
    run.idle(LATENCY + 6)
    return run


def run_fab_reset(n):
    run = Run("fab_reset", n, 109)
    run.power_on()
    run.idle(4)
    table = shifted_table(n, -1.5)
    writes = [(COEF + 4 * k, coef_word(c, s), 2) for k, (c, s) in enumerate(table)]
    writes += [(PENALTY0, 0x38241200, 2), (PENALTY1, 0x4C, 2)]
    run.apply_idle(writes, "configuration A while idle")
    run.at(run.now())
    run.step("traffic on configuration A")
    run.traffic(80, theta(n, 7) + 0.5, noise=1.0)
    run.at(run.now() - 30)
    run.step("fabric reset alone in mid-traffic")
    run.fab_reset(3)
    run.write(PENALTY0, 0x11111111, 2, in_reset=1)
    run.read(PENALTY0)
    run.read(CTRL)
    run.read(COEF + 4 * 3)
    run.read(PENALTY1)
    run.read(STATUS, expect=0, mask=APPLY_BUSY | CORE_RESET)
    run.read_phase()
    run.traffic(100, theta(n, 7) + 0.5, noise=1.0)
    run.at(run.now() - 40)
    run.step("1-cycle fabric reset, write in the first cycle after")
    run.fab_reset(1)
    run.fab_idle(1)
    run.write(COEF + 4 * 2, coef_word(60, 13), 2)
    run.read(COEF + 4 * 2)
    run.read(COEF + 4 * 1)
    run.traffic(60, theta(n, 7) + 0.5, noise=1.0)
    run.idle(LATENCY + 4)

    for delay, label in [(0, "at once"), (3, "3 cycles after")]:
        start = run.now()
        run.at(start)
        run.step(f"fabric reset {label} an apply")
        run.write(COEF + 4 * 7, coef_word(40 + delay, 30), 2)
        run.write(PENALTY1, 0x20 + delay, 2)
        assert run.apply()
        cfg = run.regs.config()
        if delay:
            run.fab_idle(delay)
        run.fab_reset(2)
        run.fab_idle(1)
        run.read(COEF + 4 * 7)
        run.poll(0, APPLY_BUSY)
        run.release()
        run.idle(LATENCY + 4)
        run.wait_point()
        run.idle(8)
        run.events.append({"first_edge": start, "options": [[(start, cfg)], []], "none": True, "base": 0,
                           "write": None})
        run.traffic(60, theta(n, 7) + 0.5, noise=1.0)
        run.idle(LATENCY + 4)
        run.core_reset(2)
        run.idle(LATENCY + 4)
        run.apply_idle([(COEF + 4 * 7, coef_word(*table[7]), 2), (PENALTY0, 0x38241200, 2),
                        (PENALTY1, 0x4C, 2)] + [(COEF + 4 * k, coef_word(*table[k]), 2) for k in range(n)],
                       "configuration A again after the fabric reset")
        run.traffic(40, theta(n, 7) + 0.5, noise=1.0)
        run.idle(LATENCY + 4)
    return run


def run_both_resets(n):
    run = Run("both_resets", n, 110)
    run.power_on()
    run.idle(4)
    table = shifted_table(n, 2.5)
    writes = [(COEF + 4 * k, coef_word(c, s), 2) for k, (c, s) in enumerate(table)]
    writes += [(PENALTY0, 0x20180800, 2), (PENALTY1, 0x30, 2), (CTRL, 0x7FFF0001, 2)]
    run.apply_idle(writes, "configuration B while idle")
    run.traffic(80, theta(n, 12) + 0.4, noise=1.0)
    run.at(run.now() - 4)
    run.step("both resets together in mid-traffic")
    run.fab_reset(16)
    start = run.now()
    run.core_reset(30, valid=1, phase=theta(n, 12) + 0.4)
    # The defaults load at the edge at which the core reset acts, two after its first
    # low sample. The fabric reset is seen in the core by then.
    run.change(start + 2, run.regs.config())
    run.idle(40)
    run.fab_idle(1)
    run.step("first access after reset, then every register")
    run.read(CTRL)
    run.read(STATUS, expect=0, mask=APPLY_BUSY)
    run.read(PHASE, expect=0, mask=0xFFFFFFFF)
    run.read(PENALTY0)
    run.read(PENALTY1)
    for k in range(n + 1):
        run.read(COEF + 4 * k)
    run.read(0x014)
    run.read(0xFFC)
    run.traffic(80, theta(n, 12) + 0.4, noise=1.0)
    run.at(run.now())
    run.step("traffic on defaults")
    run.traffic(80, theta(n, 2) + 0.4, noise=1.0)
    run.read_phase()
    run.idle(LATENCY + 6)
    return run


def run_ahb_access(n):
    run = Run("ahb_access", n, 111)
    full = (1 << n) - 1
    run.power_on()
    run.idle(4)
    run.at(run.now())

    run.step("byte and halfword lanes")
    for lane in range(4):
        run.write(PENALTY0 + lane, (0x21 + 0x11 * lane) << (8 * lane), 0)
    run.read(PENALTY0)
    for lane in range(4):
        run.read(PENALTY0 + lane, size=0)
    run.write(COEF + 4 * 2 + 2, 0x12340000, 1)
    run.write(COEF + 4 * 3, 0x0000057A, 1)
    run.read(COEF + 4 * 2)
    run.read(COEF + 4 * 3)
    run.read(COEF + 4 * 3, size=1)
    for lane in range(4):
        run.write(COEF + 4 * (6 + lane) + lane, 0x5A << (8 * lane), 0)
    for lane in range(4):
        run.read(COEF + 4 * (6 + lane), mask=0xFFFFFFFF)
        run.read(COEF + 4 * (6 + lane) + lane, size=0)
    run.write(PENALTY0 + 2, 0xBEEF0000, 1)
    run.write(PENALTY1 + 1, 0x00007700, 0)
    run.write(PENALTY1, 0x00000033, 0)
    run.read(PENALTY0)
    run.read(PENALTY1, mask=0xFFFFFFFF)
    run.step("wide and misaligned transfers")
    run.write(PENALTY0, 0x01020304, 3)
    run.read(PENALTY0, size=3)
    run.write(PENALTY0 + 1, 0x00000A0B, 1)
    run.write(PENALTY0 + 3, 0x0C0D0000, 1)
    run.read(PENALTY0)
    run.write(COEF + 4 * 11 + 2, 0x0000332A, 2)
    run.read(COEF + 4 * 11 + 1, size=0)
    run.write(COEF + 4 * 12 + 3, 0x00001F20, 7)
    run.read(COEF + 4 * 12)
    run.write(CTRL + 2, 0x00AA0000, 0)
    run.read(CTRL)
    run.write(CTRL + 3, 0xF0000000, 0)
    run.read(CTRL + 2, size=1)

    run.step("reserved bits, read-only registers and unmapped addresses")
    run.write(COEF + 4 * 8, 0xFFFFFFFF, 2)
    run.read(COEF + 4 * 8, mask=0xFFFFFFFF)
    run.write(PENALTY1, 0xFFFFFF80, 2)
    run.read(PENALTY1, mask=0xFFFFFFFF)
    run.write(CTRL, 0xFFFFFFFD, 2)
    run.read(CTRL, mask=0xFFFFFFFF)
    run.write(STATUS, 0xFFFFFFFF, 2)
    run.read(STATUS, expect=0, mask=0xFFFFFFFF)
    run.write(PHASE, 0xFFFFFFFF, 2)
    run.read(PHASE, expect=0, mask=0xFFFFFFFF)
    for address in (0x014, 0x018, 0x03C, COEF + 4 * n, 0x0FC, 0x100, 0x400, 0x800, 0xFFC):
        run.write(address, 0xA5A5A5A5, 2)
        run.read(address, expect=0, mask=0xFFFFFFFF)

    run.step("read in the data phase of a write returns the new value")
    run.write(PENALTY0, 0x0C080400, 2)
    run.read(PENALTY0)
    run.write(COEF + 4 * 5, 0x00001E38, 2)
    run.read(COEF + 4 * 5)
    run.write(COEF + 4 * 5, 0x00001D37, 2)
    run.read(COEF + 4 * 5, size=0)

    run.step("transfers that must not be taken")
    run.write(PENALTY1, 0x77, 2, hsel_low=1)
    run.write(PENALTY1, 0x66, 2, htrans=IDLE)
    run.write(PENALTY1, 0x55, 2, htrans=BUSY)
    run.write(PENALTY1, 0x44, 2, hready_low=1)
    run.read(PENALTY1)
    run.write(PENALTY1, 0x33, 2, htrans=SEQ)
    run.read(PENALTY1, htrans=SEQ)
    run.fab_idle(2)

    run.step("apply on defaults, restore the registers first")
    table = model.default_coefficients(n)
    writes = [(COEF + 4 * k, coef_word(*table[k]), 2) for k in (2, 3, 5, 6, 7, 8, 9, 11, 12) if k < n]
    writes += [(PENALTY0, 0x30201000, 2), (PENALTY1, 0x40, 2), (CTRL, (full << 16) | 1, 2)]
    run.apply_idle(writes, "restored defaults applied")
    run.traffic(80, theta(n, 4) + 0.4, noise=1.0)
    run.idle(LATENCY + 4)

    # Apply while busy, then a merge of two more
    start = run.now()
    run.at(start)
    run.step("apply while busy, then a merged pending apply")
    run.write(COEF + 4 * 4, coef_word(57, 21), 2)
    assert run.apply()
    run.read(STATUS, expect=APPLY_BUSY, mask=APPLY_BUSY)
    run.write(PENALTY0, 0x28180800, 2)
    assert run.apply()
    run.write(COEF + 4 * 4, coef_word(56, 23), 2)
    run.write(COEF + 4 * 5, coef_word(53, 30), 2)
    assert run.apply(size=0)
    run.read(STATUS, expect=APPLY_BUSY, mask=APPLY_BUSY)
    cfg = run.regs.config()
    run.poll(0, APPLY_BUSY)
    run.release()
    run.idle(LATENCY + 4)
    run.wait_point()
    run.idle(8)
    run.change(start, cfg)
    run.traffic(70, theta(n, 4) + 0.4, noise=1.0)
    run.idle(LATENCY + 4)

    # Write during a transfer
    start = run.now()
    run.at(start)
    run.step("write during a transfer stays in the working registers")
    run.write(COEF + 4 * 4, coef_word(59, 17), 2)
    assert run.apply()
    cfg = run.regs.config()
    run.fab_idle(2)
    run.write(COEF + 4 * 4, coef_word(50, 28), 2)
    run.read(STATUS, expect=APPLY_BUSY, mask=APPLY_BUSY)
    run.poll(0, APPLY_BUSY)
    run.read(COEF + 4 * 4)
    run.release()
    run.idle(LATENCY + 4)
    run.wait_point()
    run.idle(8)
    run.change(start, cfg)
    run.traffic(70, theta(n, 4) + 0.4, noise=1.0)
    run.idle(LATENCY + 4)
    run.apply_idle([], "the next apply carries the later write")
    run.traffic(70, theta(n, 4) + 0.4, noise=1.0)

    run.at(run.now())
    run.step("PHASE reads as the phase changes")
    run.traffic(200, lambda i: theta(n, 4) + 0.4 + 1.5 * (i // 8), noise=0.6)
    for k in range(20):
        run.at(run.now() - 190 + 9 * k)
        run.read_phase()
    run.idle(LATENCY + 6)
    return run


RUNS = {
    "workload": run_workload,
    "half_load": run_half_load,
    "idle": run_idle,
    "bursts": run_bursts,
    "phase_ramp": run_phase_ramp,
    "extremes": run_extremes,
    "config_apply": run_config_apply,
    "tile_mask": run_tile_mask,
    "core_reset": run_core_reset,
    "fab_reset": run_fab_reset,
    "both_resets": run_both_resets,
    "ahb_access": run_ahb_access,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tiles", type=int, default=12, help="NUM_TILES of the design")
    parser.add_argument("--out", default=HERE, help="folder for the vector files")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("runs", nargs="*", help="runs to make (default all)")
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    with multiprocessing.Pool(args.jobs) as pool:
        for name in names:
            run = RUNS[name](args.tiles)
            emit(run, pool, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
