#!/usr/bin/env python3
"""Bit-exact reference model of the disappearing-track finder engine."""

import argparse
import collections
import dataclasses
import pathlib
import sys

MASK16 = 0xFFFF
LIST_SIZE = 128
TABLE_SIZE = 128
BITMAP_WORDS = 32
GROUP_SIZE = 4
WINDOW_SIZE = 8
CANDIDATE_BUFFER = 8
GRID_PHI = 8
GRID_ETA = 4

# Register offsets
ID = 0x000
CTRL = 0x004
STATUS = 0x008
CROSSINGS = 0x00C
PHI_WIN01 = 0x010
PHI_WIN12 = 0x014
PHI_WIN23 = 0x018
Z_WIN01 = 0x01C
Z_WIN12 = 0x020
Z_WIN23 = 0x024
SWEEP_LEAD = 0x028
SLOPE_TOL = 0x02C
CHI2_MAX = 0x030
KAPPA_MAX = 0x034
STRIP_MAX = 0x038
ISO_MAX = 0x03C
DEADLINE = 0x040
TILE_TARGET = 0x044
HIT_DROP0 = 0x050
STRIP_DROP = 0x060
GROUP_DROP = 0x064
LIST_DROP = 0x068
QUAD_DROP = 0x06C
CAND_DROP = 0x070
FITS = 0x074
BIST_CTRL = 0x080
BIST_STATUS = 0x084
TILE_CFG = 0x100

# Writable registers: reset value and field mask
WRITABLE = {
    CTRL: (0, 0x1),
    PHI_WIN01: (1024, 0xFFFF),
    PHI_WIN12: (1024, 0xFFFF),
    PHI_WIN23: (1024, 0xFFFF),
    Z_WIN01: (0x07FFF800, 0xFFFFFFFF),
    Z_WIN12: (0x07FFF800, 0xFFFFFFFF),
    Z_WIN23: (0x07FFF800, 0xFFFFFFFF),
    SWEEP_LEAD: (2, 0xF),
    SLOPE_TOL: (256, 0xFFF),
    CHI2_MAX: (64, 0x1FF),
    KAPPA_MAX: (8191, 0x1FFF),
    STRIP_MAX: (0, 0x7),
    ISO_MAX: (256, 0xFFFF),
    DEADLINE: (704, 0x3FF),
    TILE_TARGET: (8, 0xF),
}

COUNTERS = [HIT_DROP0, HIT_DROP0 + 4, HIT_DROP0 + 8, HIT_DROP0 + 12,
            STRIP_DROP, GROUP_DROP, LIST_DROP, QUAD_DROP, CAND_DROP, FITS]

COUNTER_NAMES = {
    HIT_DROP0: "HIT_DROP0", HIT_DROP0 + 4: "HIT_DROP1", HIT_DROP0 + 8: "HIT_DROP2",
    HIT_DROP0 + 12: "HIT_DROP3", STRIP_DROP: "STRIP_DROP", GROUP_DROP: "GROUP_DROP",
    LIST_DROP: "LIST_DROP", QUAD_DROP: "QUAD_DROP", CAND_DROP: "CAND_DROP", FITS: "FITS",
}

# Tile registers A0-A3, B0-B3, C0-C3, D0-D3, E0-E2, R0-R3
TILE_REGISTERS = 23
TILE_RESET = [14193, 7644, 985, -6438,
              -1229, -432, 379, 1282,
              14193, 7644, 985, -6438,
              -4914, -1727, 1514, 5127,
              -17476, 0, 15420,
              25920, 35968, 48768, 64000]


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def hit_phi(word):
    return word & 0xFFFF


def hit_z(word):
    return signed(word >> 16, 18)


def hit_marker(word):
    return (word >> 63) & 1


def make_hit(phi, z, marker=0, spare=0):
    return (marker << 63) | ((spare & ((1 << 29) - 1)) << 34) | ((z & 0x3FFFF) << 16) | (phi & 0xFFFF)


class Registers:
    def __init__(self):
        self.values = {offset: reset for offset, (reset, _) in WRITABLE.items()}
        self.tiles = [[value & MASK16 for value in TILE_RESET] for _ in range(8)]

    def write(self, offset, value):
        if offset in WRITABLE:
            self.values[offset] = value & WRITABLE[offset][1]
        elif TILE_CFG <= offset < TILE_CFG + 4 * 63 and offset % 4 == 0:
            register = (offset - TILE_CFG) // 4
            target = self.values[TILE_TARGET]
            for tile in range(8):
                selected = (target >> 3) & 1 or (target & 7) == tile
                if selected and register < TILE_REGISTERS:
                    self.tiles[tile][register] = value & MASK16

    def phi_window(self, pair):
        return self.values[{"01": PHI_WIN01, "12": PHI_WIN12, "23": PHI_WIN23}[pair]]

    def z_window(self, pair):
        raw = self.values[{"01": Z_WIN01, "12": Z_WIN12, "23": Z_WIN23}[pair]]
        return signed(raw, 16), signed(raw >> 16, 16)

    def tile_coefficients(self):
        if any(tile != self.tiles[0] for tile in self.tiles[1:]):
            raise ModelError("tiles hold different registers, so a fit depends on its tile")
        raw = self.tiles[0]
        coefficients = [signed(value, 16) for value in raw[:19]]
        radii = raw[19:23]
        return coefficients, radii


@dataclasses.dataclass
class Crossing:
    layers: list      # four lists of 64-bit hit words, the last one carrying last
    strip: list       # 32-bit strip words, the last one carrying strip_last


@dataclasses.dataclass
class Doublet:
    inner: int
    outer: int
    phi_slope: int
    z_slope: int

    def word(self):
        return (self.inner | (self.outer << 7) | ((self.phi_slope & 0xFFF) << 14)
                | ((self.z_slope & 0xFFF) << 26))


@dataclasses.dataclass
class Fit:
    seed: int           # middle doublet's list position
    inner_slot: int
    outer_slot: int
    hits: tuple         # hit indices on layers 0 to 3
    phi: tuple
    z: tuple
    phi0: int
    kappa: int
    z0: int
    tanl: int
    kink: int
    chi2: int
    bins: tuple
    mask: int = 0
    pt: int = 0
    cell: tuple = (0, 0)
    candidate: bool = False
    iso: int = 0


@dataclasses.dataclass
class CrossingResult:
    number: int
    tables: list
    hit_drop: list
    bitmap: list
    strip_drop: int
    steps: list
    lists: dict
    groups: dict
    group_drop: int
    list_drop: int
    inner_neighbors: list
    outer_neighbors: list
    states: list
    seeds: list
    fits: list
    grid: list
    precandidates: list
    cand_drop: int
    candidates: list     # candidate words of every pre-candidate that passes ISO_MAX

    def emitted_range(self):
        """Fewest and most candidates the crossing can emit."""
        passing = len(self.candidates)
        failing = len(self.precandidates) - passing
        if len(self.precandidates) <= CANDIDATE_BUFFER:
            return passing, passing
        return max(0, CANDIDATE_BUFFER - failing), min(CANDIDATE_BUFFER, passing)

    def neighbor_word(self, side, position):
        slots = (self.inner_neighbors if side == "in" else self.outer_neighbors)[position]
        word = 0
        for slot, index in enumerate(slots):
            word |= index << (7 * slot)
        return word | (((1 << len(slots)) - 1) << 28)


# Loading

def load_hits(words):
    stored = []
    dropped = 0
    for word in words:
        if hit_marker(word):
            continue
        if len(stored) < TABLE_SIZE:
            stored.append(word)
        else:
            dropped += 1
    return stored, dropped


def load_bitmap(words):
    bitmap = [[0] * 256 for _ in range(4)]
    for w, word in enumerate(words[:BITMAP_WORDS]):
        for j in range(32):
            bitmap[w >> 3][32 * (w & 7) + j] = (word >> j) & 1
    return bitmap, max(0, len(words) - BITMAP_WORDS)


# Phi sweep

def sweep(tables, lead):
    leads = (lead, 0, lead, 2 * lead)
    keys = [[(hit_phi(word) >> 9) - leads[k] for word in tables[k]] for k in range(4)]
    position = [0, 0, 0, 0]
    steps = []
    while True:
        pending = [keys[k][position[k]] for k in range(4) if position[k] < len(keys[k])]
        if not pending:
            return steps
        smallest = min(pending)
        step = [None] * 4
        for k in range(4):
            if position[k] < len(keys[k]) and keys[k][position[k]] == smallest:
                step[k] = position[k]
                position[k] += 1
        steps.append(step)


# Doublet builders

PAIRS = {
    # pair: (trigger layer, window layer, trigger is inner)
    "01": (1, 0, False),
    "12": (1, 2, True),
    "23": (2, 3, True),
}


def build(tables, steps, registers):
    windows = {0: collections.deque(maxlen=WINDOW_SIZE),
               2: collections.deque(maxlen=WINDOW_SIZE),
               3: collections.deque(maxlen=WINDOW_SIZE)}
    lists = {pair: [] for pair in PAIRS}
    groups = {pair: {} for pair in PAIRS}
    group_drop = 0
    list_drop = 0
    for step in steps:
        for layer in (0, 2, 3):
            if step[layer] is not None:
                windows[layer].append(step[layer])

        for pair, (trigger_layer, window_layer, trigger_inner) in PAIRS.items():
            trigger = step[trigger_layer]
            if trigger is None:
                continue
            phi_window = registers.phi_window(pair)
            z_min, z_max = registers.z_window(pair)
            trigger_word = tables[trigger_layer][trigger]
            group = []
            matches = 0
            for candidate in windows[window_layer]:
                window_word = tables[window_layer][candidate]
                if trigger_inner:
                    inner, outer = trigger, candidate
                    inner_word, outer_word = trigger_word, window_word
                else:
                    inner, outer = candidate, trigger
                    inner_word, outer_word = window_word, trigger_word
                dphi = hit_phi(outer_word) - hit_phi(inner_word)
                dz = hit_z(outer_word) - hit_z(inner_word)
                if not (-phi_window <= dphi <= phi_window and z_min <= dz <= z_max):
                    continue
                matches += 1
                if matches > GROUP_SIZE:
                    group_drop += 1
                    continue
                if len(lists[pair]) >= LIST_SIZE:
                    list_drop += 1
                    continue
                group.append(len(lists[pair]))
                lists[pair].append(Doublet(inner, outer, clamp(dphi, -2048, 2047),
                                           clamp(dz, -2048, 2047)))
            groups[pair][trigger] = group
    return lists, groups, group_drop, list_drop


# Linker

def link(lists, groups, tolerance):
    inner_neighbors = []
    outer_neighbors = []
    states = []
    for middle in lists["12"]:
        inner = [lists["01"][q].inner for q in groups["01"].get(middle.inner, [])
                 if abs(lists["01"][q].phi_slope - middle.phi_slope) <= tolerance]
        outer = [lists["23"][q].outer for q in groups["23"].get(middle.outer, [])
                 if abs(lists["23"][q].phi_slope - middle.phi_slope) <= tolerance]
        state = 1
        if inner:
            state = 2
            if outer:
                state = 3
        inner_neighbors.append(inner)
        outer_neighbors.append(outer)
        states.append(state)
    return inner_neighbors, outer_neighbors, states


# Fitter tile

def fit_sums(phi, z, coefficients):
    """Sums of products for phi0, kappa, z0, tanl and kink, before the shift."""
    a = coefficients[0:4]
    b = coefficients[4:8]
    c = coefficients[8:12]
    d = coefficients[12:16]
    e = coefficients[16:19]
    return (sum(a[k] * phi[k] for k in range(4)),
            sum(b[k] * phi[k] for k in range(4)),
            sum(c[k] * z[k] for k in range(4)),
            sum(d[k] * z[k] for k in range(4)),
            sum(e[k] * (phi[k + 1] - phi[k]) for k in range(3)))


def fit_quadruplet(phi, z, coefficients, radii):
    return fit_from_sums(fit_sums(phi, z, coefficients), radii)


def fit_from_sums(sums, radii):
    phi0 = clamp(sums[0] >> 14, 0, 65535)
    kappa = clamp(sums[1] >> 14, -8192, 8191)
    z0 = clamp(sums[2] >> 14, -2048, 2047)
    tanl = clamp(sums[3] >> 14, -512, 511)
    kink = clamp(sums[4] >> 14, -32768, 32767)
    chi2 = min((kink * kink) >> 6, 511)
    bins = tuple(clamp((phi0 + ((kappa * radii[s]) >> 10)) >> 8, 0, 255) for s in range(4))
    return phi0, kappa, z0, tanl, kink, chi2, bins


# Tile on its own ports

TILE_SELECT = 63
SEED_BEATS = 11


def result_beats(parity, values):
    phi0, kappa, z0, tanl, _, chi2, bins = values
    beat0 = ((1 << 47) | (parity << 46) | (phi0 << 30) | ((kappa & 0x3FFF) << 16)
             | ((z0 & 0xFFF) << 4) | ((tanl & 0x3FF) >> 6))
    beat1 = (((tanl & 0x3F) << 41) | (chi2 << 32) | (bins[3] << 24) | (bins[2] << 16)
             | (bins[1] << 8) | bins[0])
    return beat0, beat1


class Tile:
    """One fitter tile: its configuration bus, registers and seed port."""

    def __init__(self, tile_id):
        self.tile_id = tile_id
        self.reset()

    def reset(self):
        self.registers = [value & MASK16 for value in TILE_RESET]
        self.selected = False

    def configure(self, address, data):
        if address == TILE_SELECT:
            self.selected = bool((data >> 3) & 1) or (data & 7) == self.tile_id
        elif self.selected and address < TILE_REGISTERS:
            self.registers[address] = data & MASK16

    def coefficients(self):
        return [signed(value, 16) for value in self.registers[:19]], self.registers[19:23]

    def fit_seed(self, beats):
        """Result beats of one seed, fits in the order inner slot, then outer slot."""
        if len(beats) != SEED_BEATS:
            raise ModelError(f"a seed has {SEED_BEATS} beats, not {len(beats)}")
        header = beats[0]
        parity = (header >> 34) & 1
        inner_mask = (header >> 30) & 0xF
        outer_mask = (header >> 26) & 0xF
        coefficients, radii = self.coefficients()
        words = []
        for i in range(4):
            for o in range(4):
                if (inner_mask >> i) & 1 and (outer_mask >> o) & 1:
                    hits = (beats[1 + i], beats[5], beats[6], beats[7 + o])
                    phi = tuple(hit_phi(word) for word in hits)
                    z = tuple(hit_z(word) for word in hits)
                    words += result_beats(parity, fit_quadruplet(phi, z, coefficients, radii))
        return words


# Strip check and isolation

def strip_mask(bitmap, bins):
    mask = 0
    for s in range(4):
        for b in (bins[s] - 1, bins[s], bins[s] + 1):
            if 0 <= b <= 255 and bitmap[s][b]:
                mask |= 1 << s
    return mask


def momentum_weight(kappa):
    a = min(abs(kappa), 8191)
    leading_zeros = 13 - a.bit_length()
    return 1 << min(leading_zeros, 7)


def grid_cell(phi0, tanl):
    if tanl < -128:
        eta = 0
    elif tanl < 0:
        eta = 1
    elif tanl < 128:
        eta = 2
    else:
        eta = 3
    return (phi0 >> 13) & 7, eta


def add_to_grid(grid, cell, pt):
    grid[cell[0]][cell[1]] = min(grid[cell[0]][cell[1]] + pt, (1 << 18) - 1)


def isolation(grid, cell, pt):
    total = 0
    for p in range(cell[0] - 1, cell[0] + 2):
        for e in range(cell[1] - 1, cell[1] + 2):
            if 0 <= p < GRID_PHI and 0 <= e < GRID_ETA:
                total += grid[p][e]
    return clamp(total - pt, 0, 65535)


def candidate_word(number, fit):
    return (((number & 0x7FFF) << 113) | (fit.mask << 109) | (fit.iso << 93) | (fit.phi0 << 77)
            | ((fit.kappa & 0x3FFF) << 63) | ((fit.z0 & 0xFFF) << 51)
            | ((fit.tanl & 0x3FF) << 41) | (fit.chi2 << 32) | (fit.bins[3] << 24)
            | (fit.bins[2] << 16) | (fit.bins[1] << 8) | fit.bins[0])


# One crossing

def run_crossing(registers, crossing, number):
    values = registers.values
    tables = []
    hit_drop = []
    for words in crossing.layers:
        stored, dropped = load_hits(words)
        tables.append(stored)
        hit_drop.append(dropped)
    bitmap, strip_drop = load_bitmap(crossing.strip)

    steps = sweep(tables, values[SWEEP_LEAD])
    lists, groups, group_drop, list_drop = build(tables, steps, registers)
    inner_neighbors, outer_neighbors, states = link(lists, groups, values[SLOPE_TOL])

    coefficients, radii = registers.tile_coefficients()
    seeds = [p for p, state in enumerate(states) if state == 3]
    fits = []
    for p in seeds:
        middle = lists["12"][p]
        for i, inner in enumerate(inner_neighbors[p]):
            for o, outer in enumerate(outer_neighbors[p]):
                hits = (inner, middle.inner, middle.outer, outer)
                words = [tables[k][hits[k]] for k in range(4)]
                phi = tuple(hit_phi(w) for w in words)
                z = tuple(hit_z(w) for w in words)
                fit = Fit(p, i, o, hits, phi, z, *fit_quadruplet(phi, z, coefficients, radii))
                fits.append(fit)

    grid = [[0] * GRID_ETA for _ in range(GRID_PHI)]
    precandidates = []
    for fit in fits:
        fit.mask = strip_mask(bitmap, fit.bins)
        fit.pt = momentum_weight(fit.kappa)
        fit.cell = grid_cell(fit.phi0, fit.tanl)
        if fit.chi2 <= values[CHI2_MAX]:
            add_to_grid(grid, fit.cell, fit.pt)
            if (min(abs(fit.kappa), 8191) <= values[KAPPA_MAX]
                    and bin(fit.mask).count("1") <= values[STRIP_MAX]):
                fit.candidate = True
                precandidates.append(fit)

    candidates = []
    for fit in precandidates:
        fit.iso = isolation(grid, fit.cell, fit.pt)
        if fit.iso <= values[ISO_MAX]:
            candidates.append(candidate_word(number, fit))

    return CrossingResult(number, tables, hit_drop, bitmap, strip_drop, steps, lists, groups,
                          group_drop, list_drop, inner_neighbors, outer_neighbors, states, seeds,
                          fits, grid, precandidates,
                          max(0, len(precandidates) - CANDIDATE_BUFFER), candidates)


def run_case(registers, crossings, first_number=0):
    results = [run_crossing(registers, crossing, first_number + n)
               for n, crossing in enumerate(crossings)]
    return results, counters(results)


def counters(results):
    totals = {offset: 0 for offset in COUNTERS}
    for result in results:
        for layer in range(4):
            totals[HIT_DROP0 + 4 * layer] += result.hit_drop[layer]
        totals[STRIP_DROP] += result.strip_drop
        totals[GROUP_DROP] += result.group_drop
        totals[LIST_DROP] += result.list_drop
        totals[CAND_DROP] += result.cand_drop
        totals[FITS] += len(result.fits)
    for offset in totals:
        totals[offset] = totals[offset] & 0xFFFFFFFF if offset == FITS else min(totals[offset], MASK16)
    return totals


# Case files

def read_pairs(path):
    pairs = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        offset, value = line.split()
        pairs.append((int(offset, 16), int(value, 16)))
    return pairs


def read_stimulus(path):
    crossings = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "X":
            crossings.append(Crossing([[], [], [], []], []))
        elif fields[0] == "H":
            crossings[-1].layers[int(fields[1])].append(int(fields[4], 16))
        elif fields[0] == "S":
            crossings[-1].strip.append(int(fields[3], 16))
        elif fields[0] not in ("R", "ready", "crossings"):
            raise ModelError(f"{path}: unknown line {line!r}")
    return crossings


def read_expectation(path):
    expected = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "E":
            expected.append({"index": int(fields[1]), "min": int(fields[3]),
                             "max": int(fields[4]), "pool": []})
        elif fields[0] == "C":
            expected[-1]["pool"].append(int(fields[1], 16))
        elif fields[0] != "crossings":
            raise ModelError(f"{path}: unknown line {line!r}")
    return expected


def check_case(directory):
    directory = pathlib.Path(directory)
    registers = Registers()
    for offset, value in read_pairs(directory / "config.txt"):
        registers.write(offset, value)
    crossings = read_stimulus(directory / "stim.txt")
    results, totals = run_case(registers, crossings)
    expected = read_expectation(directory / "expect.txt")
    failures = 0
    if len(expected) != len(results):
        print(f"{directory.name}: {len(results)} crossings in the stimulus, {len(expected)} expected")
        return 1
    for result, entry in zip(results, expected):
        low, high = result.emitted_range()
        if sorted(result.candidates) != sorted(entry["pool"]) or (low, high) != (entry["min"], entry["max"]):
            print(f"{directory.name}: crossing {result.number} candidates differ from expect.txt")
            failures += 1
    for offset, value in read_pairs(directory / "counters.txt"):
        if totals[offset] != value:
            print(f"{directory.name}: {COUNTER_NAMES[offset]} is {totals[offset]:#x}, "
                  f"counters.txt has {value:#x}")
            failures += 1
    print(f"{directory.name}: {len(results)} crossings, {totals[FITS]} fits, "
          f"{sum(r.emitted_range()[1] for r in results)} candidates, "
          f"{'ok' if not failures else f'{failures} mismatches'}")
    return failures


# Printing one crossing

def dump(result, out=sys.stdout):
    write = out.write
    write(f"crossing {result.number}, bank {'ab'[result.number & 1]}\n")
    for k, table in enumerate(result.tables):
        write(f"  layer {k}: {len(table)} hits stored, {result.hit_drop[k]} dropped\n")
        for i, word in enumerate(table):
            write(f"    hit {k}.{i:<3d} phi {hit_phi(word):5d} z {hit_z(word):7d}\n")
    write(f"  strip words dropped {result.strip_drop}\n")
    for s in range(4):
        set_bins = [b for b in range(256) if result.bitmap[s][b]]
        write(f"  strip layer {s} set bins {set_bins}\n")
    write(f"  sweep: {len(result.steps)} steps\n")
    for n, step in enumerate(result.steps):
        emitted = " ".join("-" if index is None else f"{index:3d}" for index in step)
        write(f"    step {n:3d}: {emitted}\n")
    for pair, entries in result.lists.items():
        write(f"  list {pair}: {len(entries)} doublets\n")
        for position, doublet in enumerate(entries):
            address = position + 128 * (result.number & 1)
            write(f"    {position:3d} (address {address:3d}): inner {doublet.inner:3d} "
                  f"outer {doublet.outer:3d} phi slope {doublet.phi_slope:5d} z slope {doublet.z_slope:5d} "
                  f"word {doublet.word():016x}\n")
    for pair, groups in result.groups.items():
        nonempty = {trigger: group for trigger, group in groups.items() if group}
        write(f"  groups {pair}: {nonempty}\n")
    write(f"  group drop {result.group_drop}, list drop {result.list_drop}\n")
    for position in range(len(result.states)):
        write(f"    middle {position:3d}: state {result.states[position]} "
              f"inner {result.inner_neighbors[position]} outer {result.outer_neighbors[position]} "
              f"words {result.neighbor_word('in', position):08x} "
              f"{result.neighbor_word('out', position):08x}\n")
    write(f"  seeds {result.seeds}\n")
    write(f"  fits {len(result.fits)}\n")
    for fit in result.fits:
        write(f"    seed {fit.seed:3d} slots {fit.inner_slot}{fit.outer_slot} hits {fit.hits} "
              f"phi0 {fit.phi0} kappa {fit.kappa} z0 {fit.z0} tanl {fit.tanl} kink {fit.kink} "
              f"chi2 {fit.chi2} bins {fit.bins} mask {fit.mask:x} pt {fit.pt} cell {fit.cell}"
              f"{' candidate iso %d' % fit.iso if fit.candidate else ''}\n")
    write(f"  grid {result.grid}\n")
    write(f"  pre-candidates {len(result.precandidates)}, dropped {result.cand_drop}\n")
    for word in result.candidates:
        write(f"    candidate {word:032x}\n")


# Self-test

def hit_crossing(layers, strip=None):
    """Crossing from lists of (phi, z) per layer, where an empty layer sends a marker with last."""
    words = []
    for hits in layers:
        layer = [make_hit(phi, z) for phi, z in hits]
        words.append(layer if layer else [make_hit(0, 0, marker=1)])
    return Crossing(words, list(strip) if strip is not None else [0] * BITMAP_WORDS)


def selftest_cases(failures):

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, want {want!r}")

    # Hand-worked quadruplet with the reset coefficients
    phi = (20000, 20100, 20200, 20320)
    z = (-500, 300, 1100, 2000)
    registers = Registers()
    result = run_crossing(registers, hit_crossing([[(p, q)] for p, q in zip(phi, z)]), 5)
    expect("quad fits", len(result.fits), 1)
    fit = result.fits[0]
    # A.phi = 326581240, B.phi = 442840, C.z = -16595800, D.z = 13858300, E.dphi = 102800
    expect("quad phi0", fit.phi0, 19932)
    expect("quad kappa", fit.kappa, 27)
    expect("quad z0", fit.z0, -1013)
    expect("quad tanl", fit.tanl, 511)
    expect("quad kink", fit.kink, 6)
    expect("quad chi2", fit.chi2, 0)
    # kappa*R >>> 10 = 683, 948, 1285, 1687
    expect("quad bins", fit.bins, (80, 81, 82, 84))
    expect("quad pt", fit.pt, 128)
    expect("quad cell", fit.cell, (2, 3))
    expect("quad iso", fit.iso, 0)
    expect("quad doublet 01", result.lists["01"], [Doublet(0, 0, 100, 800)])
    expect("quad doublet 12", result.lists["12"], [Doublet(0, 0, 100, 800)])
    expect("quad doublet 23", result.lists["23"], [Doublet(0, 0, 120, 900)])
    expect("quad neighbor words", (result.neighbor_word("in", 0), result.neighbor_word("out", 0)),
           (0x10000000, 0x10000000))
    expect("quad candidate", result.candidates,
           [0x000A_0000_09BB_800D_E05B_FE00_5452_5150])

    # Falling track, so every sum is negative or rounds down
    phi = (30000, 29900, 29800, 29650)
    z = (1000, 900, 800, 700)
    result = run_crossing(Registers(), hit_crossing([[(p, q)] for p, q in zip(phi, z)]), 0)
    fit = result.fits[0]
    # B.phi = -481300, D.z = -1668200, E.dphi = -565400, kappa*R >>> 10 = -760, -1054, -1429, -1875
    expect("falling track", (fit.phi0, fit.kappa, fit.z0, fit.tanl, fit.kink, fit.chi2, fit.bins),
           (30078, -30, 1059, -102, -35, 19, (114, 113, 111, 110)))
    expect("falling cell", fit.cell, (3, 1))
    expect("falling candidate", result.candidates, [0x0000_0000_0EAF_DFF1_211F_3413_6E6F_7172])

    # Sweep with lead 2: keys 37, 39 / 39, 40 / 37 / 34
    tables = [[make_hit(20000, 0), make_hit(21000, 0)],
              [make_hit(20000, 0), make_hit(20500, 0)],
              [make_hit(20000, 0)],
              [make_hit(19500, 0)]]
    expect("sweep steps", sweep(tables, 2),
           [[None, None, None, 0], [0, None, 0, None], [1, 0, None, None],
            [None, 1, None, None]])

    # Empty layer 3: only a marker word with last
    result = run_crossing(Registers(), hit_crossing([[(p, q)] for p, q in zip(phi[:3], z[:3])] + [[]]), 0)
    expect("empty layer stored", [len(t) for t in result.tables], [1, 1, 1, 0])
    expect("empty layer states", result.states, [2])
    expect("empty layer fits", (result.seeds, len(result.fits)), ([], 0))

    # Overfull layer: 130 hits on layer 0, a marker in the middle, 20 strip words
    layer0 = [(100 * n, 0) for n in range(130)]
    crossing = hit_crossing([layer0, [(6400, 0)], [], []], strip=[0xFFFFFFFF] * 20)
    crossing.layers[0].insert(40, make_hit(9999, 9999, marker=1))
    result = run_crossing(Registers(), crossing, 0)
    expect("overfull stored", len(result.tables[0]), 128)
    expect("overfull dropped", result.hit_drop, [2, 0, 0, 0])
    expect("overfull last stored", hit_phi(result.tables[0][127]), 12700)
    expect("short bitmap", (sum(result.bitmap[2]), result.bitmap[2][127], result.bitmap[2][128]),
           (128, 1, 0))

    # Window holds eight, oldest first, four matches kept, one list-full drop
    registers = Registers()
    registers.write(SWEEP_LEAD, 0)
    layer0 = [(5120 + n, 0) for n in range(10)]
    result = run_crossing(registers, hit_crossing([layer0, [(5632, 0)], [], []]), 0)
    expect("window group", [d.inner for d in result.lists["01"]], [2, 3, 4, 5])
    expect("group drop", result.group_drop, 4)
    registers.write(PHI_WIN01, 600)
    many = [[(512 * n + k, 0) for n in range(32) for k in range(4)],
            [(512 * n + 600, 0) for n in range(32)], [], []]
    result = run_crossing(registers, hit_crossing(many), 0)
    expect("list full", (len(result.lists["01"]), result.list_drop), (128, 0))
    many[1].append((512 * 31 + 600, 0))
    result = run_crossing(registers, hit_crossing(many), 0)
    expect("list drop", (len(result.lists["01"]), result.list_drop), (128, 4))

    # Phi and z windows at their boundaries
    registers = Registers()
    registers.write(PHI_WIN01, 100)
    registers.write(Z_WIN01, (60 << 16) | (-50 & MASK16))
    layer0 = [(9899, 0), (9900, -60), (9950, -61), (10000, 50), (10050, 51), (10100, 0), (10101, 0)]
    result = run_crossing(registers, hit_crossing([layer0, [(10000, 0)], [], []]), 0)
    expect("window limits", [d.inner for d in result.lists["01"]], [1, 3, 5])

    # A 4x4 seed fits inner slot by outer slot
    spread = [(20000 + 10 * n, 0) for n in range(4)]
    result = run_crossing(Registers(), hit_crossing([spread, [(20000, 0)], [(20000, 0)], spread]), 0)
    expect("4x4 order", [f.hits for f in result.fits],
           [(i, 0, 0, o) for i in range(4) for o in range(4)])

    # Chi-square and curvature limits
    falling = hit_crossing([[(p, q)] for p, q in zip((30000, 29900, 29800, 29650), (1000, 900, 800, 700))])
    outcomes = []
    for chi2_max, kappa_max in ((19, 30), (18, 30), (19, 29)):
        registers = Registers()
        registers.write(CHI2_MAX, chi2_max)
        registers.write(KAPPA_MAX, kappa_max)
        result = run_crossing(registers, falling, 0)
        outcomes.append((result.grid[3][1], len(result.candidates)))
    expect("chi2 and kappa limits", outcomes, [(128, 1), (0, 0), (128, 0)])

    # Slope tolerance boundary: inner slopes 100 and 101 against a middle slope of 0
    registers = Registers()
    registers.write(SLOPE_TOL, 100)
    result = run_crossing(registers, hit_crossing(
        [[(9899, 0), (9900, 0)], [(10000, 0)], [(10000, 0)], [(10100, 0)]]), 0)
    expect("slope tolerance", result.inner_neighbors, [[1]])
    expect("slope outer", result.outer_neighbors, [[0]])

    # Momentum weight and grid cells
    expect("pt", [momentum_weight(k) for k in (0, 63, -64, 1024, 8191, -8192)],
           [128, 128, 64, 4, 1, 1])
    expect("cells", [grid_cell(8191, -129), grid_cell(8192, -128), grid_cell(65535, 0),
                     grid_cell(0, 128)], [(0, 0), (1, 1), (7, 2), (0, 3)])

    # Strip check at the bitmap edges
    bitmap = [[0] * 256 for _ in range(4)]
    bitmap[0][1] = 1
    bitmap[3][254] = 1
    expect("strip edges", [strip_mask(bitmap, (0, 0, 0, 255)), strip_mask(bitmap, (2, 0, 0, 253)),
                           strip_mask(bitmap, (3, 0, 0, 252))], [9, 9, 0])
    bitmap[1][255] = 1
    expect("strip last bin", strip_mask(bitmap, (9, 255, 9, 9)), 2)
    words = [0] * 32 + [0xFFFFFFFF, 0xFFFFFFFF]
    words[0] = 0x80000001
    words[31] = 1 << 30
    bitmap, dropped = load_bitmap(words)
    expect("strip word 31", bitmap[3][254], 1)
    expect("strip overfull", (dropped, sum(bitmap[0]), bitmap[0][31]), (2, 2, 1))

    # Slopes clamp at 12 bits
    registers = Registers()
    registers.write(PHI_WIN01, 3000)
    registers.write(Z_WIN01, 0x7FFF8000)
    result = run_crossing(registers, hit_crossing(
        [[(10000, 3000), (12600, -3000)], [(12600, 0)], [], []]), 0)
    expect("slope clamp", [(d.phi_slope, d.z_slope) for d in result.lists["01"]],
           [(2047, -2048), (0, 2047)])

    # Isolation: clipped neighbourhood, own weight removed
    grid = [[0] * 4 for _ in range(8)]
    grid[0][0] = 128
    grid[1][1] = 100
    grid[2][2] = 7
    grid[7][3] = 262143
    expect("iso", [isolation(grid, (0, 0), 128), isolation(grid, (1, 2), 0),
                   isolation(grid, (7, 3), 1)], [100, 107, 65535])
    add_to_grid(grid, (7, 3), 1)
    add_to_grid(grid, (2, 2), 65530)
    expect("grid saturates", (grid[7][3], grid[2][2]), (262143, 65537))

    # Strip and isolation limits at their boundaries
    registers = Registers()
    registers.write(STRIP_MAX, 1)
    strip = [0] * 32
    strip[1] |= 1 << (39 - 32)
    strip[3] |= 1 << (117 - 96)
    strip[11] |= 1 << (117 - 96)
    strip[14] |= 1 << (195 - 192)
    result = run_crossing(registers, hit_crossing(
        [[(10000, 0), (30000, 0), (50000, 0)]] * 4, strip), 0)
    expect("strip limit", [(f.phi0, f.mask, f.candidate) for f in result.fits],
           [(10000, 1, True), (30000, 3, False), (50000, 2, True)])
    registers = Registers()
    registers.write(ISO_MAX, 128)
    pair = [[(20000, 0), (20100, 5000)]] * 4
    result = run_crossing(registers, hit_crossing(pair), 0)
    expect("iso limit", [f.iso for f in result.precandidates], [128, 128])
    expect("iso limit kept", len(result.candidates), 2)
    result = run_crossing(registers, hit_crossing([hits + [(28000, 0)] for hits in pair]), 0)
    expect("iso limit passed", ([f.iso for f in result.precandidates], result.candidates),
           ([256, 256, 256], []))

    # Candidate buffer: nine isolated tracks in one crossing
    registers = Registers()
    registers.write(ISO_MAX, 0xFFFF)
    layers = [[], [], [], []]
    for n in range(9):
        base = 7000 * n + 300
        for k in range(4):
            layers[k].append((base, 64 * k))
    result = run_crossing(registers, hit_crossing(layers), 0)
    expect("buffer pre-candidates", (len(result.precandidates), result.cand_drop), (9, 1))
    expect("buffer emitted range", result.emitted_range(), (8, 8))

    # Tile registers written through TILE_TARGET and TILE_CFG
    registers = Registers()
    registers.write(TILE_TARGET, 3)
    registers.write(TILE_CFG + 4 * 19, 0x12345)
    expect("tile select", [registers.tiles[t][19] for t in (2, 3)], [25920, 0x2345])
    registers.write(TILE_TARGET, 8)
    registers.write(TILE_CFG + 4 * 40, 1)
    expect("ignored tile register", registers.tiles[0], [v & MASK16 for v in TILE_RESET])

    # One tile on its own ports: the hand-worked quadruplet in inner slot 2 and outer slot 0
    tile = Tile(5)
    quad = [((z & 0x3FFFF) << 16) | p | (1 << 34)
            for p, z in zip((20000, 20100, 20200, 20320), (-500, 300, 1100, 2000))]
    beats = [(1 << 35) | (1 << 34) | (0b0100 << 30) | (0b0001 << 26), 0, 0, quad[0], 0,
             quad[1], quad[2], quad[3], 0, 0, 0]
    expect("tile beats", tile.fit_seed(beats), [0xD377_001B_C0B7, 0x7E00_5452_5150])
    tile.configure(3, 0x1234)
    tile.configure(TILE_SELECT, 4)
    tile.configure(3, 0x2345)
    tile.configure(TILE_SELECT, 0xD)
    tile.configure(4, 0x3456)
    tile.configure(TILE_SELECT, 8)
    tile.configure(30, 0x4567)
    expect("tile select", (tile.registers[3:5], len(tile.registers)), ([TILE_RESET[3] & MASK16, 0x3456], 23))
    tile.reset()
    tile.configure(5, 1)
    expect("tile reset", (tile.selected, tile.registers[5]), (False, TILE_RESET[5] & MASK16))
    beats[0] &= ~(0xF << 26)
    expect("tile seed without outer hits", tile.fit_seed(beats), [])



def selftest():
    failures = []
    try:
        selftest_cases(failures)
    except Exception as error:
        failures.append(f"stopped by {error!r}")
    for failure in failures:
        print("FAIL", failure)
    print(f"selftest: {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--case", action="append", default=[],
                        help="recompute tests/cases/NAME and compare with its files")
    parser.add_argument("--dump", type=int, action="append", default=[],
                        help="print every step of this crossing of the case")
    args = parser.parse_args()
    status = 0
    if args.selftest:
        status |= selftest()
    for directory in args.case:
        status |= 1 if check_case(directory) else 0
        if args.dump:
            registers = Registers()
            for offset, value in read_pairs(pathlib.Path(directory) / "config.txt"):
                registers.write(offset, value)
            results, _ = run_case(registers, read_stimulus(pathlib.Path(directory) / "stim.txt"))
            for number in args.dump:
                dump(results[number])
    if not args.selftest and not args.case:
        parser.print_help()
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
