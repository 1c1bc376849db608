"""Sweep schedule model

Edge 0 is the first adc_clk edge after the release of rst_n. Sample n is the
sample that the pad registers capture at edge n, so a sample index and an edge
number are the same thing here.

Call schedule(n_edges, events, initial=None). Each event is a tuple
(edge, name, value):

    (k, "sync", None)       first sweep_sync synchronizer flop first captures
                            the pin high at edge k; sync_edges() finds these
                            from the pin level at every edge
    (e, "window", v)        reg_file output changes after edge e, so it is
    (e, "gain", v)          seen from edge e + 1 on; pass values as stored,
    (e, "grid", v)          see stored_value()
    (e, "sweep_len", v)
    (e, "chan_b_en", v)
    (e, "soft_reset", v)    srst level after edge e
    (e, "bist_busy", v)
    (e, "chain_busy", v)

initial gives the levels before edge 0 and defaults to the reset values.

The returned Schedule holds, for n and e in range(n_edges):

    markers[n]       (restart, in, first, tag) of sample n; they appear on
                     cap_m_* after edge n + 1
    sweeps           accepted sweeps in order (Sweep objects)
    ignored          dropped edges as (k, reason), reason one of
                     "soft_reset", "bist", "spacing"
    chain_en[e]      chain_en after edge e
    chan_b_run[e]    chan_b_run after edge e
    active[e]        active in the cycle after edge e
    sync_ignored[e]  sync_ignored after edge e
    sweep_count[e]   sweep_count after edge e
    entry_at(e)      ((window, gain, grid, chan_b), same for entry 1) after e
    gated(e)         True if the chain's enable would pass edge e (BIST and
                     STATUS.active follow it)
    unit_en[u][e]    root gate enable of unit u after edge e, for u in UNITS
    unit_gated(u, e) True if unit u's root gate passes edge e

Each Sweep has number (sweep_count after its acceptance), sync_edge (k),
decision (k + 3), tag, restart, first (k + 96), end (its last sample, or None
if it was dropped before sample 0), length, and config, a dict of the window,
gain, grid, sweep_len and chan_b_en values taken at the decision edge.
"""

from bisect import bisect_right
from dataclasses import dataclass, field

DECISION = 3
RESTART = 8
LEAD = 96
SPACING = 128
DRAIN = 125
MAX_LEN = 8192

# Unit windows as (open, close) edges relative to the capture of a sweep
# sample. The front end opens at the decision, the alignment delay a fixed
# number of edges before sample 0, the others relative to sample 0.
FRONT_CLOSE = 108
ALIGN_OPEN = -16
UNIT_WINDOWS = {
    "corrector": (88, 124),
    "generator": (91, 115),
    "align": (ALIGN_OPEN, 116),
    "interp": (94, 120),
    "interp_b": (94, 120),
    "framer": (100, 120),
}
UNITS = ("front",) + tuple(UNIT_WINDOWS)

RESET_VALUES = {
    "window": 64,
    "gain": 64,
    "grid": 0x100000,
    "sweep_len": 8192,
    "chan_b_en": 1,
    "soft_reset": 0,
    "bist_busy": 0,
    "chain_busy": 0,
}

CONFIG_NAMES = ("window", "gain", "grid", "sweep_len", "chan_b_en")


def stored_value(name, value):
    """Value that reg_file stores for a register write (field clamps)."""
    if name == "window":
        return min(max(value & 0xFF, 16), 128)
    if name == "gain":
        return min(value & 0x1FF, 256)
    if name == "grid":
        return value & 0xFFFFFF
    if name == "sweep_len":
        length = value & 0x3FFF
        return MAX_LEN if length == 0 or length > MAX_LEN else length
    if name == "chan_b_en":
        return value & 1
    raise ValueError(name)


def sync_edges(levels):
    """Rising edges k from the pin level captured at each edge."""
    edges = []
    previous = 0
    for edge, level in enumerate(levels):
        if level and not previous:
            edges.append(edge)
        previous = level
    return edges


@dataclass
class Sweep:
    number: int
    sync_edge: int
    tag: int
    restart: bool
    config: dict
    first: int
    end: object = None
    dropped_at: object = None

    @property
    def decision(self):
        return self.sync_edge + DECISION

    @property
    def length(self):
        return None if self.end is None else self.end - self.first + 1


@dataclass
class Schedule:
    n_edges: int
    markers: list
    sweeps: list
    ignored: list
    chain_en: list
    chan_b_run: list
    active: list
    sync_ignored: list
    sweep_count: list
    entry_edges: list = field(default_factory=list)
    entry_values: list = field(default_factory=list)
    unit_en: dict = field(default_factory=dict)

    def entry_at(self, edge):
        index = bisect_right(self.entry_edges, edge) - 1
        return self.entry_values[index]

    def gated(self, edge):
        return edge >= 2 and self.chain_en[edge - 2] == 1

    def unit_gated(self, unit, edge):
        return edge >= 2 and self.unit_en[unit][edge - 2] == 1


class _Levels:
    def __init__(self, initial, events):
        self.initial = initial
        self.changes = {}
        for edge, name, value in sorted(events, key=lambda item: item[0]):
            if name == "sync":
                continue
            self.changes.setdefault(name, ([], []))
            self.changes[name][0].append(edge)
            self.changes[name][1].append(value)

    def after(self, name, edge):
        """Level in the cycle after edge."""
        if name not in self.changes:
            return self.initial[name]
        edges, values = self.changes[name]
        index = bisect_right(edges, edge) - 1
        return self.initial[name] if index < 0 else values[index]

    def seen(self, name, edge):
        """Level sampled at edge."""
        return self.after(name, edge - 1)


def _length(value):
    return ((value - 1) & (MAX_LEN - 1)) + 1


def schedule(n_edges, events, initial=None):
    start_levels = dict(RESET_VALUES)
    start_levels.update(initial or {})
    levels = _Levels(start_levels, events)
    syncs = sorted({edge for edge, name, _ in events if name == "sync"})

    # soft reset seen at each edge, and its prefix count
    srst = [levels.seen("soft_reset", edge) for edge in range(n_edges)]
    srst_prefix = [0]
    for value in srst:
        srst_prefix.append(srst_prefix[-1] + value)

    def srst_within(low, high):
        """Any edge in (low, high] that sees srst."""
        low = max(low, -1)
        high = min(high, n_edges - 1)
        if high <= low:
            return False
        return srst_prefix[high + 1] - srst_prefix[low + 1] > 0

    next_srst = [None] * (n_edges + 1)
    for edge in range(n_edges - 1, -1, -1):
        next_srst[edge] = edge if srst[edge] else next_srst[edge + 1]

    def first_srst_after(edge):
        return next_srst[min(edge + 1, n_edges)]

    # decide every edge in order
    sweeps = []
    ignored = []
    count = 0
    last = None
    for k in syncs:
        decision = k + DECISION
        if decision >= n_edges:
            continue
        if last is not None and srst_within(last.decision, decision):
            last = None
            count = 0
        if srst[decision]:
            ignored.append((k, "soft_reset"))
            continue
        if levels.seen("bist_busy", decision):
            ignored.append((k, "bist"))
            continue
        if last is not None and k - last.sync_edge < SPACING:
            ignored.append((k, "spacing"))
            continue
        count += 1
        config = {name: levels.seen(name, decision) for name in CONFIG_NAMES}
        config["sweep_len"] = _length(config["sweep_len"])
        sweep = Sweep(count, k, count & 1, False, config, k + LEAD)
        sweep.dropped_at = first_srst_after(decision)
        sweeps.append(sweep)
        last = sweep

    # sweep ends: length, next sweep, soft reset
    for index, sweep in enumerate(sweeps):
        end = sweep.first + sweep.config["sweep_len"] - 1
        if index + 1 < len(sweeps):
            end = min(end, sweeps[index + 1].first - 1)
        if sweep.dropped_at is not None:
            end = min(end, sweep.dropped_at - 1)
        sweep.end = end if end >= sweep.first else None

    # chain intervals and restarts
    infinity = n_edges + 10 * MAX_LEN

    def interval(sweep):
        stop = infinity if sweep.end is None else sweep.end + DRAIN
        if sweep.dropped_at is not None:
            stop = min(stop, sweep.dropped_at - 1)
        return sweep.decision, stop

    def front_interval(sweep):
        stop = infinity if sweep.end is None else sweep.end + FRONT_CLOSE - 2
        if sweep.dropped_at is not None:
            stop = min(stop, sweep.dropped_at - 1)
        return sweep.decision, stop

    # a restart whenever the front end was stopped
    intervals = []
    for sweep in sweeps:
        probe = sweep.decision - 1
        sweep.restart = not any(low <= probe <= high for low, high in intervals)
        intervals.append(front_interval(sweep))

    def covered(edge, spans):
        return any(low <= edge <= high for low, high in spans)

    chain_state = [0] * n_edges
    chan_b_state = [0] * n_edges
    for sweep in sweeps:
        low, high = interval(sweep)
        for edge in range(max(low, 0), min(high, n_edges - 1) + 1):
            chain_state[edge] = 1
            if sweep.config["chan_b_en"]:
                chan_b_state[edge] = 1
    chain_en = [srst[edge] | chain_state[edge] for edge in range(n_edges)]
    chan_b_run = [srst[edge] | chan_b_state[edge] for edge in range(n_edges)]

    # unit windows; an enable after edge e passes edge e + 2
    unit_state = {unit: [0] * n_edges for unit in UNITS}

    def mark(unit, low, high):
        for edge in range(max(low, 0), min(high, n_edges - 1) + 1):
            unit_state[unit][edge] = 1

    for sweep in sweeps:
        low, high = front_interval(sweep)
        mark("front", low, high)
        cut = n_edges if sweep.dropped_at is None else sweep.dropped_at - 1
        for unit, (opening, closing) in UNIT_WINDOWS.items():
            if unit == "interp_b" and not sweep.config["chan_b_en"]:
                continue
            if sweep.end is None:
                if unit == "align":
                    mark(unit, sweep.first + opening - 2, min(sweep.first - 1, cut))
                continue
            mark(unit, sweep.first + opening - 2, min(sweep.end + closing - 2, cut))
    unit_en = {unit: [srst[edge] | unit_state[unit][edge] for edge in range(n_edges)]
               for unit in UNITS}

    # sweep count after each edge
    sweep_count = [0] * n_edges
    decisions = {sweep.decision: sweep.number for sweep in sweeps}
    current = 0
    for edge in range(n_edges):
        if srst[edge]:
            current = 0
        current = decisions.get(edge, current)
        sweep_count[edge] = current

    # markers
    markers = [(0, 0, 0, sweep_count[edge] & 1) for edge in range(n_edges)]
    for sweep in sweeps:
        if sweep.end is not None:
            for edge in range(sweep.first, min(sweep.end, n_edges - 1) + 1):
                markers[edge] = (0, 1, int(edge == sweep.first), sweep.tag)
        restart_edge = sweep.sync_edge + RESTART
        cut = srst_within(sweep.decision, restart_edge)
        if sweep.restart and not cut and restart_edge < n_edges:
            restart, in_sweep, first, tag = markers[restart_edge]
            markers[restart_edge] = (1, in_sweep, first, tag)
    for edge in range(n_edges):
        if srst[edge]:
            markers[edge] = (0, 0, 0, 0)

    # active, sync_ignored
    active = [0] * n_edges
    for edge in range(n_edges):
        active[edge] = chain_state[edge] | levels.after("chain_busy", edge)
    for k in syncs:
        for edge in (k + 1, k + 2):
            if 0 <= edge < n_edges:
                active[edge] = 1
    sync_ignored = [0] * n_edges
    for k, _ in ignored:
        sync_ignored[k + DECISION] = 1

    # configuration entries
    empty = (0, 0, 0, 0)
    entry_edges = [-1]
    entry_values = [(empty, empty)]
    for sweep in sweeps:
        config = sweep.config
        value = (config["window"], config["gain"], config["grid"],
                 config["chan_b_en"])
        entries = list(entry_values[-1])
        entries[sweep.tag] = value
        entry_edges.append(sweep.decision)
        entry_values.append(tuple(entries))

    return Schedule(n_edges, markers, sweeps, ignored, chain_en, chan_b_run,
                    active, sync_ignored, sweep_count, entry_edges,
                    entry_values, unit_en)


def _self_test():
    # one sweep from a stopped chain
    print("self-test: single sweep")
    k = 40
    run = schedule(20000, [(k, "sync", None), (0, "sweep_len", 300)])
    sweep = run.sweeps[0]
    assert sweep.first == k + 96 and sweep.end == k + 96 + 299
    assert sweep.restart and sweep.tag == 1
    assert run.markers[k + 8] == (1, 0, 0, 1)
    assert run.markers[k + 96] == (0, 1, 1, 1)
    assert run.markers[k + 95][1] == 0 and run.markers[sweep.end + 1][1] == 0
    assert run.chain_en[k + 2] == 0 and run.chain_en[k + 3] == 1
    assert not run.gated(k + 4) and run.gated(k + 5)
    assert run.gated(sweep.end + 127) and not run.gated(sweep.end + 128)
    assert run.unit_gated("front", k + 5) and not run.unit_gated("front", k + 4)
    assert run.unit_gated("front", sweep.end + FRONT_CLOSE)
    assert not run.unit_gated("front", sweep.end + FRONT_CLOSE + 1)
    for unit, (opening, closing) in UNIT_WINDOWS.items():
        assert not run.unit_gated(unit, sweep.first + opening - 1)
        assert run.unit_gated(unit, sweep.first + opening)
        assert run.unit_gated(unit, sweep.end + closing)
        assert not run.unit_gated(unit, sweep.end + closing + 1)

    # spacing of 128 edges
    print("self-test: spacing")
    run = schedule(20000, [(10, "sync", None), (137, "sync", None),
                           (138, "sync", None)])
    assert run.ignored == [(137, "spacing")]
    first, second = run.sweeps
    assert first.end == second.first - 1 and first.length == 128
    assert not second.restart and second.tag == 0

    # late edge after the stop restarts the chain
    print("self-test: stop and restart")
    events = [(0, "sweep_len", 200), (10, "sync", None)]
    end = 10 + 96 + 199
    run = schedule(20000, events + [(end + FRONT_CLOSE - 4, "sync", None)])
    assert not run.sweeps[1].restart
    run = schedule(20000, events + [(end + FRONT_CLOSE - 3, "sync", None)])
    assert run.sweeps[1].restart

    # soft reset and BIST drop edges
    print("self-test: soft reset and BIST")
    run = schedule(5000, [(100, "soft_reset", 1), (50, "sync", None),
                          (200, "soft_reset", 0), (150, "sync", None),
                          (300, "bist_busy", 1), (400, "sync", None)])
    assert run.ignored == [(150, "soft_reset"), (400, "bist")]
    assert run.sweeps[0].end is None and run.sweep_count[4000] == 0
    print("self-test: passed")


if __name__ == "__main__":
    _self_test()
