import argparse
from dataclasses import dataclass, field
from pathlib import Path

# SIZES
WIN_LEN = 160
HIST = 24
TAPS = 6
LEVELS = 4
CHUNKS = 16
SYMBOLS_PER_CHUNK = 8
FIRST_DECIDED = 16
FIRST_DECISION_STEP = 39
LAST_STEP = WIN_LEN - 1
ENTRIES = 32
ENTRY_Q = 24
ENTRY_YOFF = 28

# WIDTHS
FIELD_W = 10
STATE_W = 13
SQ_W = 12
XT_W = 16
YI_W = 11
ERR_W = 13
PM_W = 16
PRM_W = 20
METRIC_MAX = (1 << PM_W) - 1


# ARITHMETIC
def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def satu(x, w):
    return min(max(x, 0), (1 << w) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def square_term(re, im):
    return satu(rnd(re * re + im * im, 8), SQ_W)


def cross_term(state, tap):
    return rnd(state[0] * tap[0] + state[1] * tap[1], 7)


def intensity_term(power, level_q, cross):
    return satu(power + level_q + cross, SQ_W)


def branch_metric(error):
    return satu(rnd(error * error, 4), SQ_W)


def add_metric(metric, branch):
    return min(metric + branch, METRIC_MAX)


# PARAMETER SETS
@dataclass(frozen=True)
class Parameters:
    field: tuple      # field[k][l] = (re, im)
    intensity: tuple  # Q[l]
    offset: int       # YOFF


def parse_parameters(entries):
    if len(entries) != ENTRIES:
        raise ValueError(f"a parameter set has {ENTRIES} entries, got {len(entries)}")
    for entry in entries:
        if not 0 <= entry < (1 << PRM_W):
            raise ValueError(f"entry {entry:#x} is wider than {PRM_W} bits")
    taps = tuple(
        tuple((to_signed(entries[4 * k + l] >> FIELD_W, FIELD_W),
               to_signed(entries[4 * k + l], FIELD_W))
              for l in range(LEVELS))
        for k in range(TAPS))
    intensity = tuple(entries[ENTRY_Q + l] & ((1 << SQ_W) - 1) for l in range(LEVELS))
    offset = to_signed(entries[ENTRY_YOFF], FIELD_W)
    return Parameters(taps, intensity, offset)


def pack_parameters(taps, offset, spare=(0, 0, 0, 0, 0)):
    """Entries of one set from field products F[k][l] = (re, im) and YOFF.

    Q[l] is derived from F[0][l] as software must do. spare holds, in
    order, the unused upper bits of the Q entries (bits 19:12), the unused
    upper bits of the YOFF entry (bits 19:10) and entries 29 to 31.
    """
    entries = []
    for k in range(TAPS):
        for l in range(LEVELS):
            re, im = taps[k][l]
            if not (fits_signed(re, FIELD_W) and fits_signed(im, FIELD_W)):
                raise ValueError(f"F[{k}][{l}] = {re}{im:+}j does not fit {FIELD_W} bits")
            mask = (1 << FIELD_W) - 1
            entries.append(((re & mask) << FIELD_W) | (im & mask))
    q_spare, yoff_spare, *unused = spare
    for l in range(LEVELS):
        entries.append((q_spare << SQ_W | square_term(*taps[0][l])) & ((1 << PRM_W) - 1))
    if not fits_signed(offset, FIELD_W):
        raise ValueError(f"YOFF {offset} does not fit {FIELD_W} bits")
    entries.append(((yoff_spare << FIELD_W) | (offset & ((1 << FIELD_W) - 1))) & ((1 << PRM_W) - 1))
    entries.extend(value & ((1 << PRM_W) - 1) for value in unused)
    return entries


# SURVIVOR STATE
@dataclass(frozen=True)
class Survivor:
    valid: bool
    metric: int
    history: tuple    # history[0] is the newest symbol
    state: tuple      # (re, im), taps 1 to 5 over the history


def field_state(prm, history):
    re = sum(prm.field[k][history[k - 1]][0] for k in range(1, TAPS))
    im = sum(prm.field[k][history[k - 1]][1] for k in range(1, TAPS))
    return re, im


def initial_survivors(prm, m):
    # Invalid survivors are free in the specification. The model gives them
    # survivor 0's start content so that traces are deterministic.
    history = (0,) * HIST
    state = field_state(prm, history)
    return [Survivor(s == 0, 0, history, state) for s in range(m)]


# STATISTICS
@dataclass
class Stats:
    """Value ranges over the candidates of valid parents, and event counts."""
    low: dict = field(default_factory=dict)
    high: dict = field(default_factory=dict)
    events: dict = field(default_factory=dict)
    candidates: int = 0
    steps: int = 0

    def see(self, name, value):
        if name not in self.low or value < self.low[name]:
            self.low[name] = value
        if name not in self.high or value > self.high[name]:
            self.high[name] = value

    def count(self, name, hit):
        self.events[name] = self.events.get(name, 0) + int(hit)

    def merge(self, other):
        for name in other.low:
            self.see(name, other.low[name])
            self.see(name, other.high[name])
        for name, hits in other.events.items():
            self.events[name] = self.events.get(name, 0) + hits
        self.candidates += other.candidates
        self.steps += other.steps


# ONE STEP
@dataclass(frozen=True)
class Candidate:
    parent: int
    level: int
    valid: bool
    power: int
    cross: int
    intensity: int
    error: int
    branch: int
    metric: int
    history: tuple
    state: tuple


def extend(survivors, sample, prm, stats=None):
    yi = sample + prm.offset
    assert fits_signed(yi, YI_W)
    candidates = []
    for s, parent in enumerate(survivors):
        power = square_term(*parent.state)
        for l in range(LEVELS):
            cross = cross_term(parent.state, prm.field[0][l])
            intensity = intensity_term(power, prm.intensity[l], cross)
            error = yi - intensity
            branch = branch_metric(error)
            metric = add_metric(parent.metric, branch)
            history = (l,) + parent.history[:-1]
            state = field_state(prm, history)
            assert fits_signed(cross, XT_W)
            assert all(fits_signed(part, STATE_W) for part in state)
            candidates.append(Candidate(s, l, parent.valid, power, cross, intensity,
                                        error, branch, metric, history, state))
            if stats is not None and parent.valid:
                record(stats, yi, parent, candidates[-1], prm.intensity[l])
    return candidates


def record(stats, yi, parent, cand, level_q):
    re, im = parent.state
    stats.candidates += 1
    for name, value in (("yi", yi), ("S.re", re), ("S.im", im), ("P", cand.power),
                        ("X", cand.cross), ("I", cand.intensity), ("e", cand.error),
                        ("B", cand.branch), ("m'", cand.metric)):
        stats.see(name, value)
    stats.count("P > 4095", rnd(re * re + im * im, 8) > cand.power)
    stats.count("I < 0", cand.power + level_q + cand.cross < 0)
    stats.count("I > 4095", cand.power + level_q + cand.cross > (1 << SQ_W) - 1)
    stats.count("B > 4095", rnd(cand.error * cand.error, 4) > cand.branch)
    stats.count("m' > 65535", parent.metric + cand.branch > METRIC_MAX)
    stats.count("e outside 13 bits", not fits_signed(cand.error, ERR_W))


def rank(candidates):
    return sorted(range(len(candidates)),
                  key=lambda c: (not candidates[c].valid,
                                 candidates[c].metric if candidates[c].valid else 0, c))


def select(candidates, order, m, stats=None):
    best = candidates[order[0]].metric
    survivors = []
    for j in range(m):
        cand = candidates[order[j]]
        metric = cand.metric - best if cand.valid else 0
        survivors.append(Survivor(cand.valid, metric, cand.history, cand.state))
        if stats is not None and cand.valid:
            stats.see("m", metric)
    return survivors


def step(survivors, sample, prm, stats=None):
    candidates = extend(survivors, sample, prm, stats)
    order = rank(candidates)
    if stats is not None:
        stats.steps += 1
        stats.count("tie for survivor 0", tied(candidates, order, 0))
        stats.count("tie at the cut", tied(candidates, order, len(survivors) - 1))
    return select(candidates, order, len(survivors), stats), candidates, order


def tied(candidates, order, j):
    """Ranks j and j + 1 hold valid candidates of equal metric."""
    first, second = candidates[order[j]], candidates[order[j + 1]]
    return first.valid and second.valid and first.metric == second.metric


# WINDOW
def pack_chunks(decisions):
    chunks = []
    for k in range(CHUNKS):
        chunk = 0
        for j in range(SYMBOLS_PER_CHUNK):
            chunk |= decisions[SYMBOLS_PER_CHUNK * k + j] << (2 * j)
        chunks.append(chunk)
    return chunks


def unpack_chunks(chunks):
    return [(chunk >> (2 * j)) & 3 for chunk in chunks for j in range(SYMBOLS_PER_CHUNK)]


def detect_window(samples, entries, m, trace=None, stats=None):
    """Decide symbols 16 to 143 of one window and return the 16 chunks.

    trace, if given, is a list that receives one record per step with the
    sample, the candidates, their order and the survivors after the step.
    """
    if len(samples) != WIN_LEN:
        raise ValueError(f"a window has {WIN_LEN} samples, got {len(samples)}")
    if not 2 <= m <= 6:
        raise ValueError(f"M must be 2 to 6, got {m}")
    prm = parse_parameters(entries)
    survivors = initial_survivors(prm, m)
    decisions = []

    for n, sample in enumerate(samples):
        if not -128 <= sample <= 127:
            raise ValueError(f"sample {n} = {sample} is not 8-bit signed")
        survivors, candidates, order = step(survivors, sample, prm, stats)
        if FIRST_DECISION_STEP <= n < LAST_STEP:
            decisions.append(survivors[0].history[HIST - 1])
        elif n == LAST_STEP:
            decisions.extend(survivors[0].history[HIST - 1 - j] for j in range(SYMBOLS_PER_CHUNK))
        if trace is not None:
            trace.append({"step": n, "sample": sample, "candidates": candidates,
                          "order": order, "survivors": survivors})

    assert len(decisions) == CHUNKS * SYMBOLS_PER_CHUNK
    return pack_chunks(decisions)


# TRACE PRINTING
def history_word(history):
    """History as one integer, h[i] in bits 2i+1:2i."""
    return sum(symbol << (2 * i) for i, symbol in enumerate(history))


def format_trace(trace):
    lines = []
    for entry in trace:
        lines.append(f"step {entry['step']:3d} sample {entry['sample']:4d}")
        for position, c in enumerate(entry["order"]):
            cand = entry["candidates"][c]
            lines.append(
                f"  cand {c:2d} rank {position:2d} v{int(cand.valid)} P {cand.power:4d}"
                f" X {cand.cross:6d} I {cand.intensity:4d} e {cand.error:5d}"
                f" B {cand.branch:4d} m' {cand.metric:5d}")
        for j, surv in enumerate(entry["survivors"]):
            lines.append(
                f"  surv {j} v{int(surv.valid)} m {surv.metric:5d}"
                f" h {history_word(surv.history):012x} S {surv.state[0]:5d} {surv.state[1]:5d}")
    return "\n".join(lines)


# CASE FILES
def read_hex(path, width=None):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            if width is not None and len(text) != width:
                raise ValueError(f"{path}: '{text}' is not {width} hex digits")
            values.append(int(text, 16))
    return values


def window_samples(beats):
    samples = []
    for beat in beats:
        samples.extend(to_signed(beat >> (8 * i), 8) for i in range(8))
    return samples


def main():
    parser = argparse.ArgumentParser(description="Run the reference detector on one window of tests/cases.")
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--set", type=int, default=0, dest="pset")
    parser.add_argument("--window", type=int, default=0)
    parser.add_argument("--m", type=int, default=4)
    parser.add_argument("--trace", action="store_true", help="print every step")
    args = parser.parse_args()

    cases = Path(args.cases)
    params = read_hex(cases / "params.hex", 5)
    entries = params[ENTRIES * args.pset:ENTRIES * (args.pset + 1)]
    beats = read_hex(cases / f"set{args.pset}_in.hex", 16)
    samples = window_samples(beats[20 * args.window:20 * (args.window + 1)])
    trace = [] if args.trace else None
    chunks = detect_window(samples, entries, args.m, trace)
    if trace is not None:
        print(format_trace(trace))
    print(" ".join(f"{chunk:04x}" for chunk in chunks))


if __name__ == "__main__":
    main()
