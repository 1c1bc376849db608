"""Sweep control cases"""

import random

from model.sweep_ctrl import (FRONT_CLOSE, UNIT_WINDOWS, UNITS, schedule,
                              stored_value, sync_edges)

COLUMNS = ("rst", "sync", "window", "gain", "grid", "sweep_len", "chan_b_en",
           "soft_reset", "bist_busy", "chain_busy")
LEVELS = COLUMNS[2:]
DEFAULTS = {"rst": 0, "sync": 0, "window": 64, "gain": 64, "grid": 0x100000,
            "sweep_len": 8192, "chan_b_en": 1, "soft_reset": 0,
            "bist_busy": 0, "chain_busy": 0}


class Stimulus:
    """Input levels per cycle; line i is the cycle before edge i."""

    def __init__(self, length):
        self.length = length
        self.columns = {name: [DEFAULTS[name]] * length for name in COLUMNS}

    def set(self, name, start, stop, value):
        stop = min(stop, self.length)
        for line in range(max(start, 0), stop):
            self.columns[name][line] = value

    def pulse(self, edge, width=2):
        self.set("sync", edge, edge + width, 1)

    def write(self, path):
        with open(path, "w") as handle:
            for line in range(self.length):
                row = (str(self.columns[name][line]) for name in COLUMNS)
                handle.write(" ".join(row) + "\n")


def read_trace(path):
    rows = []
    with open(path) as handle:
        for text in handle:
            parts = text.split()
            if len(parts) != 23:
                raise ValueError("unparsed trace line: " + text.strip())
            bits = [int(value) for value in parts[0:14]]
            row = {
                "markers": tuple(bits[0:4]),
                "chain_en": bits[4],
                "active": bits[12],
                "sync_ignored": bits[13],
                "sweep_count": int(parts[14]),
                "entries": ((int(parts[15], 16), int(parts[17], 16),
                             int(parts[19], 16), int(parts[21])),
                            (int(parts[16], 16), int(parts[18], 16),
                             int(parts[20], 16), int(parts[22]))),
            }
            for index, unit in enumerate(UNITS):
                row[unit + "_en"] = bits[5 + index]
            rows.append(row)
    return rows


def segments(stimulus):
    """Runs of lines out of reset, as (start, stop)."""
    reset = stimulus.columns["rst"]
    spans = []
    start = None
    for line in range(stimulus.length):
        if reset[line] == 0 and start is None:
            start = line
        if reset[line] == 1 and start is not None:
            spans.append((start, line))
            start = None
    if start is not None:
        spans.append((start, stimulus.length))
    return spans


def model_for(stimulus, start, stop):
    columns = stimulus.columns
    initial = {name: columns[name][start] for name in LEVELS}
    events = []
    last_line = min(stop + 1, stimulus.length)
    for name in LEVELS:
        column = columns[name]
        for line in range(start + 1, last_line):
            if column[line] != column[line - 1]:
                events.append((line - 1 - start, name, column[line]))
    for edge in sync_edges(columns["sync"][start:stop]):
        events.append((edge, "sync", None))
    return schedule(stop - start, events, initial)


def compare(stimulus, rows, limit=8):
    """Trace against the model, edge by edge."""
    errors = []
    if len(rows) != stimulus.length:
        return ["trace has %d lines for %d" % (len(rows), stimulus.length)]
    runs = []
    for start, stop in segments(stimulus):
        run = model_for(stimulus, start, stop)
        runs.append((start, run))
        for edge in range(stop - start):
            row = rows[start + edge]
            markers = run.markers[edge - 1] if edge > 0 else (0, 0, 0, 0)
            expected = {
                "markers": markers,
                "chain_en": run.chain_en[edge],
                **{unit + "_en": run.unit_en[unit][edge] for unit in UNITS},
                "active": run.active[edge],
                "sync_ignored": run.sync_ignored[edge],
                "sweep_count": run.sweep_count[edge],
                "entries": run.entry_at(edge),
            }
            for name, value in expected.items():
                if row[name] != value:
                    errors.append("edge %d (segment edge %d): %s is %s, model %s"
                                  % (start + edge, edge, name, row[name], value))
            if len(errors) >= limit:
                return errors
    for line in range(stimulus.length):
        if stimulus.columns["rst"][line]:
            row = rows[line]
            if row["markers"] != (0, 0, 0, 0) or row["chain_en"] or row["sweep_count"]:
                errors.append("edge %d: outputs not cleared in reset" % line)
                break
    return errors[:limit]


def contract(stimulus, rows):
    """Timing rules checked on the trace alone, without the model."""
    errors = []
    for start, stop in segments(stimulus):
        rises = set(sync_edges(stimulus.columns["sync"][start:stop]))
        srst = stimulus.columns["soft_reset"][start:stop]
        seen = srst
        trace = rows[start:stop]
        chain = [row["chain_en"] for row in trace]
        length = stop - start

        def gated(edge):
            return edge >= 2 and chain[edge - 2] == 1

        def unit_gated(unit, edge):
            return edge >= 2 and trace[edge - 2][unit + "_en"] == 1

        def chan_b_of(edge):
            tag = sample(edge, 3)
            return trace[edge + 1]["entries"][tag][3] == 1

        def sample(edge, name):
            return trace[edge + 1]["markers"][name] if edge + 1 < length else 0

        in_samples = [edge for edge in range(length - 1) if sample(edge, 1)]
        firsts = [edge for edge in range(length - 1) if sample(edge, 2)]
        restarts = [edge for edge in range(length - 1) if sample(edge, 0)]
        for first in firsts:
            if first - 96 not in rises:
                errors.append("sample 0 at %d has no edge at k = n - 96" % first)
        for previous, following in zip(firsts, firsts[1:]):
            if following - previous < 128:
                errors.append("sweeps at %d and %d closer than 128" % (previous, following))
        for restart in restarts:
            if restart - 8 not in rises:
                errors.append("restart at %d has no edge at k = n - 8" % restart)
            if not all(unit_gated("front", edge) for edge in range(restart - 3, restart + 1)):
                errors.append("restart at %d: root gates closed between k + 5 and k + 8" % restart)
        for first in firsts:
            if not seen[first - 96:first] and first - 96 >= 0:
                decision = first - 93
                for edge in range(decision + 2, first + 1):
                    if not unit_gated("front", edge):
                        errors.append("sample 0 at %d: front end held back at %d" % (first, edge))
                        break
        for edge in in_samples:
            needs = [("front", edge + 1, edge + FRONT_CLOSE)]
            needs += [(unit, edge + opening, edge + closing)
                      for unit, (opening, closing) in UNIT_WINDOWS.items()]
            for unit, low, high in needs:
                if unit == "interp_b" and not chan_b_of(edge):
                    continue
                for later in range(max(low, edge + 1), min(high + 1, length)):
                    if any(seen[edge + 1:later + 1]):
                        break
                    if later >= low and not unit_gated(unit, later):
                        errors.append("sample %d: %s held back at edge %d" % (edge, unit, later))
                        break
        for edge in in_samples:
            for later in range(edge, min(edge + 128, length)):
                if any(seen[edge + 1:later + 1]):
                    break
                if not gated(later):
                    errors.append("sample %d: edge %d held back" % (edge, later))
                    break
        for edge in range(1, length):
            if chain[edge - 1] == 1 and chain[edge] == 0 and not seen[edge - 1]:
                earlier = [sample_edge for sample_edge in in_samples if sample_edge <= edge]
                if not earlier or edge != earlier[-1] + 126:
                    errors.append("chain_en fell after edge %d, not 126 after a last sample" % edge)
        if len(errors) > 8:
            break
    return errors[:8]


def case_start(length=2000):
    stimulus = Stimulus(length)
    stimulus.set("sweep_len", 0, length, 300)
    stimulus.pulse(50, 3)
    return stimulus


def check_start(stimulus, rows):
    """Literal cycle numbers for k = 50 and L = 300."""
    errors = []
    checks = [
        (52, "chain_en", 0), (53, "chain_en", 1),
        (58, "markers", (0, 0, 0, 1)), (59, "markers", (1, 0, 0, 1)),
        (146, "markers", (0, 0, 0, 1)), (147, "markers", (0, 1, 1, 1)),
        (446, "markers", (0, 1, 0, 1)), (447, "markers", (0, 0, 0, 1)),
        (570, "chain_en", 1), (571, "chain_en", 0),
        (53, "sweep_count", 1), (52, "sweep_count", 0),
    ]
    for edge, name, value in checks:
        if rows[edge][name] != value:
            errors.append("edge %d: %s is %s, expected %s" % (edge, name, rows[edge][name], value))
    return errors


def case_early():
    stimulus = Stimulus(3000)
    stimulus.set("sweep_len", 0, 3000, 1000)
    stimulus.pulse(100, 1)
    stimulus.pulse(102, 1)
    stimulus.pulse(150, 5)
    stimulus.pulse(196, 2)
    stimulus.pulse(227, 1)
    stimulus.pulse(229, 3)
    stimulus.pulse(300, 2)
    stimulus.pulse(356, 2)
    stimulus.pulse(357 + 130, 2)
    return stimulus


def case_spacing_exact():
    stimulus = Stimulus(2000)
    stimulus.pulse(100, 2)
    stimulus.pulse(228, 2)
    stimulus.pulse(355, 2)
    stimulus.pulse(484, 2)
    return stimulus


def case_late(offset):
    # last sample of the first sweep is captured at edge 10 + 96 + 199
    stimulus = Stimulus(1500)
    stimulus.set("sweep_len", 0, 1500, 200)
    stimulus.pulse(10, 2)
    stimulus.pulse(10 + 96 + 199 + offset, 2)
    return stimulus


def case_repeated():
    stimulus = Stimulus(6000)
    edge = 20
    for number in range(30):
        stimulus.pulse(edge, 1 + number % 4)
        edge += 128 + (number % 3)
    return stimulus


def case_lengths():
    stimulus = Stimulus(30000)
    plan = [(1, 20), (2, 300), (31, 600), (32, 900), (33, 1200), (127, 1500),
            (128, 1800), (0, 2200)]
    for length, edge in plan:
        stimulus.set("sweep_len", edge - 5, edge + 5, length)
        stimulus.pulse(edge, 2)
    stimulus.set("sweep_len", 2200 + 5, 30000, 8192)
    return stimulus


def case_long():
    stimulus = Stimulus(45000)
    stimulus.pulse(20, 2)
    stimulus.pulse(20 + 8192, 2)
    stimulus.pulse(20 + 2 * 8192 + 1, 2)
    stimulus.pulse(20 + 3 * 8192 + 300, 2)
    stimulus.pulse(20 + 3 * 8192 + 5300, 2)
    return stimulus


def case_short_spacing():
    # sweeps shorter than 32 samples still keep the 128-edge spacing
    stimulus = Stimulus(2000)
    stimulus.set("sweep_len", 0, 2000, 10)
    for edge in (50, 160, 178, 300, 420, 430):
        stimulus.pulse(edge, 2)
    return stimulus


def case_bist():
    stimulus = Stimulus(4000)
    stimulus.set("bist_busy", 100, 1000, 1)
    stimulus.pulse(50, 2)
    stimulus.pulse(400, 2)
    stimulus.pulse(997, 2)
    stimulus.pulse(1200, 2)
    stimulus.set("chain_busy", 1500, 1700, 1)
    stimulus.set("bist_busy", 2000, 2005, 1)
    stimulus.pulse(2000 - 3, 2)
    stimulus.pulse(2005 - 2, 2)
    return stimulus


def case_soft_reset():
    stimulus = Stimulus(6000)
    stimulus.set("sweep_len", 0, 6000, 500)
    stimulus.pulse(20, 2)
    stimulus.set("soft_reset", 300, 340, 1)
    stimulus.pulse(320, 2)
    stimulus.pulse(336, 2)
    stimulus.pulse(400, 2)
    stimulus.set("soft_reset", 450, 452, 1)
    stimulus.pulse(1000, 2)
    stimulus.set("soft_reset", 1010, 1011, 1)
    stimulus.pulse(1500, 2)
    stimulus.set("soft_reset", 1505, 1506, 1)
    stimulus.pulse(2000, 2)
    stimulus.set("soft_reset", 2700, 2800, 1)
    stimulus.pulse(2800 - 2, 2)
    stimulus.pulse(3500, 2)
    stimulus.set("soft_reset", 3400, 3501, 1)
    return stimulus


def case_config():
    length = 12000
    stimulus = Stimulus(length)
    rng = random.Random(7)
    for edge in range(0, length, 37):
        stimulus.set("window", edge, length, stored_value("window", rng.randrange(256)))
        stimulus.set("gain", edge, length, stored_value("gain", rng.randrange(512)))
        stimulus.set("grid", edge, length, rng.randrange(1 << 24))
        stimulus.set("chan_b_en", edge, length, rng.randrange(2))
        stimulus.set("sweep_len", edge, length, rng.choice((150, 200, 400, 1000)))
    edge = 30
    while edge < length - 200:
        stimulus.pulse(edge, 2)
        edge += rng.choice((128, 140, 300, 500, 700))
    return stimulus


def case_pulses():
    stimulus = Stimulus(5000)
    stimulus.set("sync", 100, 1200, 1)
    for edge in range(1300, 1400, 2):
        stimulus.pulse(edge, 1)
    stimulus.pulse(1600, 1)
    stimulus.pulse(1602, 1)
    stimulus.pulse(1604, 1)
    stimulus.set("sync", 2000, 2300, 1)
    stimulus.pulse(2301, 1)
    return stimulus


def case_reset():
    stimulus = Stimulus(4000)
    stimulus.set("rst", 0, 5, 1)
    stimulus.set("sweep_len", 0, 4000, 600)
    stimulus.pulse(20, 2)
    stimulus.set("rst", 400, 416, 1)
    stimulus.set("sync", 410, 420, 1)
    stimulus.pulse(1000, 2)
    stimulus.set("rst", 1200, 1216, 1)
    stimulus.pulse(1216 + 1, 2)
    stimulus.set("rst", 2000, 2016, 1)
    stimulus.set("sync", 2016, 2018, 1)
    return stimulus


def case_random(seed, length=150000):
    rng = random.Random(seed)
    stimulus = Stimulus(length)

    # register values
    edge = 0
    while edge < length:
        name = rng.choice(("window", "gain", "grid", "sweep_len", "chan_b_en"))
        if name == "sweep_len":
            value = rng.choice((1, 2, 31, 32, 100, 128, 129, 500, 3000, 8191, 8192,
                                rng.randrange(1, 8193)))
        elif name == "grid":
            value = rng.randrange(1 << 24)
        elif name == "chan_b_en":
            value = rng.randrange(2)
        else:
            value = stored_value(name, rng.randrange(512))
        stimulus.set(name, edge, length, value)
        edge += rng.randrange(1, 3000)

    # sweep_sync pulses
    edge = rng.randrange(0, 50)
    while edge < length:
        width = rng.choice((1, 2, 2, 3, 10, 200))
        stimulus.pulse(edge, width)
        edge += width + rng.choice((1, 2, rng.randrange(1, 140), rng.randrange(120, 140),
                                    rng.randrange(100, 600), rng.randrange(400, 9000)))

    # soft reset, BIST, framer busy, chip reset
    for name, count, longest in (("soft_reset", 25, 300), ("bist_busy", 8, 3000),
                                 ("chain_busy", 40, 600), ("rst", 3, 40)):
        for _ in range(count):
            start = rng.randrange(length)
            width = rng.randrange(1, longest)
            if name == "rst":
                width = max(width, 16)
            stimulus.set(name, start, start + width, 1)
    return stimulus


def case_windows():
    # second sweep's sample 0 swept across every unit's close, both channel B settings
    stimulus = Stimulus(60000)
    stimulus.set("sweep_len", 0, 60000, 200)
    edge = 20
    for offset in range(-82, 112, 3):
        stimulus.set("chan_b_en", edge - 5, edge + 5, 1 if offset % 2 else 0)
        stimulus.pulse(edge, 2)
        end = edge + 96 + 199
        stimulus.set("chan_b_en", end + offset - 5, end + offset + 5, 0 if offset % 2 else 1)
        stimulus.pulse(end + offset, 2)
        edge = end + offset + 96 + 200 + 400
    return stimulus


CASES = [
    ("unit windows, back to back", case_windows, None),
    ("late edge, front end running", lambda: case_late(FRONT_CLOSE - 4), None),
    ("late edge, front end stopped", lambda: case_late(FRONT_CLOSE - 3), None),
    ("start timing", case_start, check_start),
    ("early edges", case_early, None),
    ("spacing of exactly 128", case_spacing_exact, None),
    ("late edge, chain running", lambda: case_late(123), None),
    ("late edge, chain stopped", lambda: case_late(124), None),
    ("late edge, long after", lambda: case_late(400), None),
    ("repeated edges", case_repeated, None),
    ("sweep lengths and missing edges", case_lengths, None),
    ("sweeps of 8192 samples", case_long, None),
    ("short sweeps keep the spacing", case_short_spacing, None),
    ("edges during BIST", case_bist, None),
    ("soft reset", case_soft_reset, None),
    ("configuration entries", case_config, None),
    ("pulse shapes", case_pulses, None),
    ("chip reset", case_reset, None),
    ("random 1", lambda: case_random(1), None),
    ("random 2", lambda: case_random(2), None),
    ("random 3", lambda: case_random(3), None),
]
