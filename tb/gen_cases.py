#!/usr/bin/env python3
"""Bench vectors"""

import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import ofdr_model  # noqa: E402
from model import sweep_ctrl  # noqa: E402
from model import stimulus as pins  # noqa: E402
from model.stimulus import (BANK_ADDR, BANK_DATA, BANK_HOLD, BANK_INFO, BIST_RESULT, BIST_START,  # noqa: E402
                            CHAN_B_EN, CTRL, GAIN, GRID, ID, IRQ_MASK, SOFT_RESET, STATUS,
                            SWEEP_COUNT, SWEEP_LEN, WINDOW)

CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "tb/gen_cases.py"
MAGIC = 0x0FD2CA5E

# Event kinds, as in the bench
EV_HEADER = 0x00
EV_SYNC = 0x01
EV_RESET = 0x02
EV_ADC = 0x03
EV_WRITE = 0x04
EV_READ = 0x05
EV_ABORT = 0x06
EV_WAIT_IRQ = 0x07
EV_IRQ = 0x08
EV_CUT = 0x09
EV_LABEL = 0x0A
EV_MEASURE = 0x0B
EV_TEST_MODE = 0x0C
EV_END = 0x0F

# Order of events within one edge
EVENT_ORDER = {EV_RESET: 0, EV_SYNC: 1, EV_ADC: 2, EV_CUT: 3, EV_LABEL: 4, EV_MEASURE: 5, EV_TEST_MODE: 5,
               EV_WRITE: 6, EV_READ: 6, EV_ABORT: 6, EV_IRQ: 7, EV_WAIT_IRQ: 8, EV_END: 9}

# Frame flags, as in the bench
FRAME_ADC_CLOCK = 1 << 1

SEGMENT_MARGIN = 16
SEGMENT_JOIN = 400


class Run:
    """One bench run: its pin schedule, stimulus and the checks it adds."""

    def __init__(self, name, title, laser, seed=1, plusargs=""):
        self.name = name
        self.title = title
        self.laser = laser
        self.seed = seed
        self.plusargs = plusargs
        self.schedule = pins.Schedule()
        self.spi_free = 0
        self.labels = []
        self.irq_checks = []
        self.measure = None
        self.model_checks = []
        self.sweep_starts = []
        self.sweep_number = 0
        self.reflectors = pins.DEFAULT_REFLECTORS

    # Resets
    def boot(self, length=20):
        return self.reset(0, length)

    def reset(self, cycle, length=16):
        release = self.schedule.reset(cycle, length)

        # The host keeps spi_cs_n high during rst_n and frames wait for the 16th edge after it
        self.spi_free = max(self.spi_free, release + 15)
        return release + 15

    # SPI
    def write(self, at, address, data, phase_ns=2.5):
        frame = self.schedule.write(max(at, self.spi_free), address, data, phase_ns)
        self.spi_free = frame.end_cycle()
        return frame

    def write_after(self, previous, address, data):
        """Write whose spi_cs_n falls exactly one SPI period after the previous frame's rises."""
        frame = self.schedule.write(previous.cycle + 4 * (previous.bits + 1), address, data, previous.phase_ns)
        self.spi_free = frame.end_cycle()
        return frame

    def read(self, at, address, phase_ns=2.5):
        frame = self.schedule.read(max(at, self.spi_free), address, phase_ns)
        self.spi_free = frame.end_cycle()
        return frame

    def write_on_adc_clock(self, at, address, data):
        """Write clocked by adc_clk; test_mode must be high from before the frame to after it."""
        frame = self.schedule.write_on_adc_clock(max(at, self.spi_free), address, data)
        self.spi_free = frame.end_cycle()
        return frame

    def read_served(self, edge, address):
        """Read whose request the register file serves at exactly this edge."""
        for cycle in range(edge - 40, edge - 20):
            frame = pins.SpiFrame(cycle, "read", address, 0, 2.5)
            if ofdr_model.served_edge(frame) == edge:
                if cycle < self.spi_free:
                    raise ValueError("read for edge %d comes too late" % edge)
                return self.read(cycle, address)
        raise ValueError("no frame start serves edge %d" % edge)

    def abort(self, at, address, data, bits, phase_ns=2.5, read=False):
        frame = self.schedule.abort(max(at, self.spi_free), address, data, bits, phase_ns, read)
        self.spi_free = frame.end_cycle()
        return frame

    def abort_after(self, previous, address, data, bits):
        """Cut frame that starts exactly one SPI period after the previous frame."""
        frame = self.schedule.abort(previous.cycle + 4 * (previous.bits + 1), address, data, bits,
                                    previous.phase_ns)
        self.spi_free = frame.end_cycle()
        return frame

    def configure(self, at, **values):
        names = {"window": WINDOW, "gain": GAIN, "grid": GRID, "sweep_len": SWEEP_LEN,
                 "ctrl": CTRL, "irq_mask": IRQ_MASK}
        for name, value in values.items():
            self.write(at, names[name], value)
        return self.spi_free + 8

    # Sweeps
    def sync(self, k, width=4, starts_sweep=True):
        self.schedule.sync(k, width)
        if starts_sweep:
            self.sweep_number += 1
            self.sweep_starts.append((k + pins.LEAD, self.sweep_number))
        return k

    def sweeps(self, first, count, spacing, width=4):
        for index in range(count):
            self.sync(first + index * spacing, width)
        return first + (count - 1) * spacing

    def label(self, cycle, text):
        self.labels.append((cycle, text[:8]))

    def finish(self, at):
        self.schedule.end = max(at, self.spi_free + 8)
        return self.schedule.end


# Lasers
def steady_laser(seed):
    """Sweep with a few percent of nonlinearity, for grids that keep instants two samples apart."""
    return pins.Laser(seed, 0.22, 0.03, 0.05, drift=0.002)


def fast_laser(seed):
    """Nearly linear sweep for the full-load workload."""
    return pins.Laser(seed, 0.25, 0.0015, 0.002, drift=0.0003)


def grid_for(laser, rate, length=2048):
    """Grid that gives at most rate instants per sample over a sweep of length samples."""
    peak = max(laser.frequency(position, 0) for position in range(length))
    laser.shapes.clear()
    return pins.frequency_to_grid(peak / rate * 1.01)


def mean_grid(laser, rate, length=2048):
    """Grid that gives rate instants per sample on average."""
    mean = sum(laser.frequency(position, 0) for position in range(length)) / length
    laser.shapes.clear()
    return pins.frequency_to_grid(mean / rate)


# Runs
def run_workload():
    laser = fast_laser(11)
    run = Run("workload", "full load: fastest sweep on both channels, sweeps back to back", laser, 11)
    # Place instants slightly faster than one per two samples on average, so that a small backlog
    # keeps the bus busy; the buffer takes about 12 pairs of excess per sweep.
    grid = mean_grid(laser, 0.506)
    t = run.boot()
    t = run.configure(t, irq_mask=0x3F, gain=128, grid=grid, sweep_len=2048)
    run.label(t, "sweeps")
    last = run.sweeps(t + 20, 6, 2048)
    run.measure = (2, 6)
    t = last + 96 + 2048 + 400
    run.read(t, STATUS)
    run.read(t, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)
    run.finish(run.spi_free + 20)
    return run


def run_idle():
    laser = steady_laser(12)
    run = Run("idle", "clock running, no sweep, registers only, writes on adc_clk in test_mode", laser, 12)
    t = run.boot()
    t = run.configure(t, irq_mask=0x3F, window=48, gain=200, grid=0x345678, sweep_len=1500)
    for address in (ID, STATUS, SWEEP_COUNT, WINDOW, GRID):
        run.read(t, address)
    run.irq_checks.append(run.spi_free + 2)

    # Writes clocked by adc_clk in test_mode, read back on spi_sck after it
    t = run.spi_free + 10
    run.label(t, "test")
    run.schedule.test_mode(t, 1)
    run.write_on_adc_clock(t + 4, WINDOW, 99)
    run.write_on_adc_clock(run.spi_free, GRID, 0x2468AC)
    run.schedule.test_mode(run.spi_free + 4, 0)
    run.spi_free += 10
    run.read(run.spi_free, WINDOW)
    run.read(run.spi_free, GRID)
    run.finish(run.spi_free + 2500)
    return run


def run_partial():
    # Run the full-load sweeps with channel B off and a gap as long as each sweep
    laser = fast_laser(11)
    run = Run("partial", "full-load sweeps, channel B off, 50% sweep duty, then channel B switched across sweeps",
              laser, 11)
    grid = mean_grid(laser, 0.506)
    t = run.boot()
    t = run.configure(t, irq_mask=0x3F, ctrl=0, gain=128, grid=grid, sweep_len=2048)
    run.label(t, "sweeps")
    last = run.sweeps(t + 20, 4, 4096)
    t = last + 96 + 2048 + 400
    run.read(t, STATUS)
    run.read(t, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)

    # Channel B switched on and off across sweeps of 300 samples, with gaps inside and beyond the drain
    run.label(run.spi_free, "chan_b")
    run.write(run.spi_free, SWEEP_LEN, 300)
    run.write(run.spi_free, CTRL, CHAN_B_EN)
    k = run.sync(run.spi_free + 10)
    for ctrl, gap in ((0, 60), (CHAN_B_EN, 60), (CHAN_B_EN, 0), (0, 0), (CHAN_B_EN, 250), (0, 250), (CHAN_B_EN, 20)):
        frame = run.write(k + 120, CTRL, ctrl)
        assert ofdr_model.served_edge(frame) + sweep_ctrl.DECISION < k + 300 + gap, "CTRL write misses the next sweep"
        k = run.sync(k + 300 + gap)
    run.read(k + 96 + 300 + 300, STATUS)
    run.read(run.spi_free, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)
    run.finish(run.spi_free + 20)
    return run


def run_window(window, lengths, title, later=(), every=False, loud=False, gaps=False):
    laser = steady_laser(20 + window)
    run = Run("window%d" % window, title, laser, 20 + window)
    if loud:
        # Main channels that clip at the ADC, so that the interpolators saturate
        run.reflectors = [pins.Reflector(reflector.ratio, 2.2 * reflector.amplitude_a, 2.2 * reflector.amplitude_b,
                                         reflector.phase) for reflector in pins.DEFAULT_REFLECTORS]
    t = run.boot()
    t = run.configure(t, irq_mask=0x3F, window=window, gain=96, grid=grid_for(laser, 0.49),
                      sweep_len=max(lengths))
    run.label(t, "W=%d" % window)

    # First sweeps after reset, back to back
    k = t + 20
    for length in lengths:
        run.sync(k)
        k += length
    last = k - lengths[-1] + 96 + lengths[-1] - 1

    # Other windows: the first from a stopped chain, the rest back to back
    if later:
        first_window, length = later[0]
        t = run.configure(k, window=first_window, sweep_len=length)
        k = run.sync(max(t, last + 300))
        run.label(k, "W=%d" % first_window)
        for other_window, length in later[1:]:
            run.write(k + 200, WINDOW, other_window)
            k = run.sync(k + length)
            run.label(k, "W=%d" % other_window)
        last = k + 96 + length - 1

    # Each remaining W up to 127 in turn, one short sweep each, back to back
    if every:
        run.write(k, SWEEP_LEN, 200)
        run.label(run.spi_free, "every W")
        k = last - 96
        for value in range(window + 1, 128):
            frame = run.write(run.spi_free, WINDOW, value)
            k = run.sync(max(ofdr_model.served_edge(frame) + 1, k + sweep_ctrl.SPACING))
        last = k + 96 + 200 - 1
    t = last + 300
    run.read(t, STATUS)
    run.read(t, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)
    if gaps:
        gaps_phase(run, laser, window)
    run.finish(run.spi_free + 20)
    return run


def run_registers():
    laser = steady_laser(31)
    run = Run("registers", "SPI registers, status and idle-bank reads with the hold bit", laser, 31)
    t = run.boot()

    # Reset values of every address
    run.label(t, "reset")
    for address in [ID, CTRL, STATUS, IRQ_MASK, WINDOW, GAIN, GRID, SWEEP_LEN, BANK_ADDR, BANK_INFO,
                    BIST_RESULT, SWEEP_COUNT, 0x0D, 0x3F, 0x7F]:
        run.read(t, address)

    # Writes, clamps and read-only registers
    run.label(run.spi_free, "writes")
    patterns = [
        (CTRL, 0xFFFFFFFC), (IRQ_MASK, 0xFFFFFFFF), (WINDOW, 5), (WINDOW, 0x140), (WINDOW, 200),
        (GAIN, 0xFFFFFFFF), (GAIN, 0x1FF), (GRID, 0xFFFFFFFF), (SWEEP_LEN, 0), (SWEEP_LEN, 9000),
        (SWEEP_LEN, 0xFFFF), (BANK_ADDR, 0xFFFF), (ID, 0), (BANK_INFO, 0xFFFFFFFF),
        (BIST_RESULT, 0xFFFFFFFF), (SWEEP_COUNT, 0xFFFFFFFF), (0x0D, 0xFFFFFFFF), (0x7F, 0x1234),
    ]
    for address, value in patterns:
        run.write(t, address, value)
        run.read(t, address)
    for address, value in ((WINDOW, 37), (GAIN, 256), (SWEEP_LEN, 8192), (SWEEP_LEN, 100), (IRQ_MASK, 0x15)):
        run.write(t, address, value)
        run.read(t, address)
    run.read(t, ID)

    # Configuration for the sweeps
    grid = grid_for(laser, 0.49)
    t = run.configure(run.spi_free, ctrl=CHAN_B_EN, irq_mask=0x12, window=64, gain=128, grid=grid, sweep_len=512)
    run.label(t, "status")

    # A dropped edge sets sync_ignored in the cycle that a STATUS write clears it: the set wins
    k = run.sync(t + 80)
    frame = run.write(k - 70, STATUS, 1 << ofdr_model.SYNC_IGNORED)
    dropped = ofdr_model.served_edge(frame) - sweep_ctrl.DECISION - 1
    assert k < dropped < k + sweep_ctrl.SPACING, "dropped edge falls outside the spacing"
    run.sync(dropped, starts_sweep=False)
    run.irq_checks.append(frame.end_cycle() + 2)

    # sync_ignored and bist_refused set in one cycle: both stay
    frame = run.write(run.spi_free, CTRL, CHAN_B_EN | BIST_START)
    served = ofdr_model.served_edge(frame)
    k = run.sync(served - 60)
    run.sync(served - sweep_ctrl.DECISION, starts_sweep=False)
    run.read(run.spi_free, STATUS)
    run.irq_checks.append(run.spi_free + 2)
    run.write(run.spi_free, STATUS, 0x3F)
    run.irq_checks.append(run.spi_free + 4)
    run.read(run.spi_free, STATUS)

    # More sweeps so every bank holds one
    k = max(run.spi_free, k + 512)
    k = run.sweeps(k, 4, 512) + 512
    run.label(k, "hold")

    # Hold the idle bank, wait for a sweep start, then read it across 30 short sweeps
    run.write(k - 400, CTRL, CHAN_B_EN | BANK_HOLD)
    run.write(run.spi_free, SWEEP_LEN, 128)
    k = run.sync(max(k, run.spi_free + 10))
    run.read(k + 120, SWEEP_COUNT)
    run.read(run.spi_free, BANK_INFO)
    run.write(run.spi_free, BANK_ADDR, 1)
    for index in range(29):
        k = run.sync(k + 128)
    end = k + 128 + 96
    while run.spi_free + 200 < end:
        run.read(run.spi_free, BANK_DATA)
    run.read(run.spi_free, BANK_INFO)
    run.read(run.spi_free, BANK_ADDR)

    # Release the hold; reads served from two edges before to two after each rotation
    run.label(run.spi_free, "rotation")
    run.write(run.spi_free, CTRL, CHAN_B_EN)
    run.write(run.spi_free, BANK_ADDR, 0)
    run.write(run.spi_free, SWEEP_LEN, 512)
    k = max(k + 128, run.spi_free + 10)
    for offset in (-2, -1, 0, 1, 2):
        k = run.sync(k)
        rotation = k + pins.LEAD + ofdr_model.CORRECTOR_DELAY
        run.read_served(rotation + offset, BANK_DATA)
        k += 512
    run.read(k + 400, BANK_INFO)
    run.irq_checks.append(run.spi_free + 4)
    run.finish(run.spi_free + 20)
    return run


def run_bist():
    laser = steady_laser(41)
    run = Run("bist", "memory BIST on all seven macros, refused during a sweep, held by soft reset", laser, 41)
    t = run.boot()
    t = run.configure(t, irq_mask=1 << ofdr_model.BIST_DONE, gain=128, grid=grid_for(laser, 0.49), sweep_len=1024)

    # Two sweeps to fill the banks, BIST refused during the second
    k = run.sweeps(t + 10, 2, 1024)
    run.write(k + 300, CTRL, CHAN_B_EN | BIST_START)
    run.read(run.spi_free, STATUS)
    run.write(run.spi_free, STATUS, 0x3F)

    # BIST with the chain stopped; a sweep_sync and a bank read while it runs
    t = max(run.spi_free, k + 96 + 1024 + 300)
    run.label(t, "bist")
    frame = run.write(t, CTRL, CHAN_B_EN | BIST_START)
    started = ofdr_model.served_edge(frame)
    run.sync(started + 40, starts_sweep=False)
    run.read(started + 60, STATUS)
    run.read(run.spi_free, BANK_DATA)
    run.read(run.spi_free, BANK_ADDR)
    run.read(run.spi_free, BIST_RESULT)

    # Still busy 300 cycles before the run's 10,258 cycles are up
    run.read(started + ofdr_model.BIST_CYCLES - 330, STATUS)
    wait = run.spi_free + 4
    assert wait < started + ofdr_model.BIST_CYCLES, "irq wait starts after the end of BIST"
    run.schedule.wait_irq(wait, 80000)
    run.irq_checks.append(wait + 8)

    # Results, then two sweeps from cleared banks
    t = wait + 4
    run.spi_free = t
    run.read(t, STATUS)
    run.read(t, BIST_RESULT)
    run.write(t, STATUS, 0x3F)
    run.irq_checks.append(run.spi_free + 4)
    run.read(run.spi_free, BANK_ADDR)
    run.write(run.spi_free, BANK_ADDR, 0)
    k = run.sweeps(run.spi_free + 10, 3, 1024)
    run.read(k + 96 + 1024 + 300, STATUS)
    run.read(run.spi_free, BIST_RESULT)

    # BIST written together with soft reset waits for its release, then runs
    t = run.spi_free
    run.label(t, "soft")
    run.write(t, CTRL, CHAN_B_EN | SOFT_RESET | BIST_START)
    run.read(run.spi_free, STATUS)
    run.write(run.spi_free, CTRL, CHAN_B_EN)
    wait = run.spi_free + 4
    run.schedule.wait_irq(wait, 80000)
    run.irq_checks.append(wait + 8)
    t = wait + 4
    run.spi_free = t
    run.read(t, STATUS)
    run.read(t, BIST_RESULT)
    run.finish(run.spi_free + 20)
    return run


def run_meeting():
    laser = steady_laser(51)
    run = Run("meeting", "writes in mid-sweep, W changes, sweep_sync early, late, repeated and missing, "
              "sweep ends inside a segment", laser, 51)
    grid_one = grid_for(laser, 0.49)
    grid_two = grid_for(laser, 0.42)
    grid_three = grid_for(laser, 0.45)
    t = run.boot()
    t = run.configure(t, irq_mask=0x3F, window=64, gain=128, grid=grid_one, sweep_len=1024)

    # Sweep A; writes in its middle go to the next sweep only
    run.label(t, "midsweep")
    a = run.sync(t + 10)
    run.write(a + 200, WINDOW, 32)
    run.write(run.spi_free, GAIN, 200)
    run.write(run.spi_free, GRID, grid_two)
    run.write(run.spi_free, CTRL, 0)

    # Sweep B back to back with a new W; a write inside its lead goes to C
    b = run.sync(a + 1024)
    frame = run.write(b - 100, GRID, grid_three)
    assert b + 10 < ofdr_model.served_edge(frame) < b + 90, "GRID write misses the lead"
    run.write(run.spi_free, CTRL, CHAN_B_EN)
    run.write(run.spi_free, SWEEP_LEN, 700)

    # C, an edge one short of the spacing (dropped), D, and E at the spacing (D is 128 samples)
    run.label(b + 1024, "early")
    c = run.sync(b + 1024, width=2)
    run.sync(c + sweep_ctrl.SPACING - 1, width=2, starts_sweep=False)
    d = run.sync(c + 300, width=2)
    e = run.sync(d + sweep_ctrl.SPACING, width=2)

    # Edges repeated inside the lead of E
    run.sync(e + 40, starts_sweep=False)
    run.sync(e + 95, starts_sweep=False)

    # Missing sync: E ends after 700 samples; an edge at the last moment keeps the chain, a later one restarts it
    run.label(e + 96 + 700, "late")
    f = run.sync(e + 96 + 699 + 123)
    g = run.sync(f + 96 + 699 + 124)
    run.read(g + 96 + 699 + 300, STATUS)
    run.read(run.spi_free, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)

    # Sweeps of 8 x 16 + r samples, r from 7 down to 1, each followed at once (the first after one
    # sample) so that the last full segment's word is kept for r <= 3, then one that ends on SWEEP_LEN
    run.label(run.spi_free, "ends")
    run.write(run.spi_free, SWEEP_LEN, 135)
    run.write(run.spi_free, STATUS, 0x3F)
    k = run.spi_free + 10
    for spacing in (136, 135, 134, 133, 132, 131, 130, 129):
        run.sync(k)
        k += spacing
    last = run.sync(k)

    # Each of the last four banks is idle in turn: read segments 15 and 16 and the bank's state
    for _ in range(4):
        t = max(run.spi_free, last + 96 + 135 + 200)
        run.write(t, BANK_ADDR, 15)
        run.read(run.spi_free, BANK_DATA)
        run.read(run.spi_free, BANK_DATA)
        run.read(run.spi_free, BANK_INFO)
        last = run.sync(run.spi_free + 10)

    # The same with SWEEP_LEN 129: partial segments of 1 sample and gaps of 0 to 3 samples
    run.write(run.spi_free, SWEEP_LEN, 129)
    k = max(run.spi_free + 10, last + 135)
    for spacing in (129, 130, 131, 132):
        run.sync(k)
        k += spacing
    last = run.sync(k)
    for _ in range(4):
        t = max(run.spi_free, last + 96 + 129 + 200)
        run.write(t, BANK_ADDR, 15)
        run.read(run.spi_free, BANK_DATA)
        run.read(run.spi_free, BANK_DATA)
        last = run.sync(run.spi_free + 10)
    run.read(last + 96 + 129 + 300, STATUS)
    run.read(run.spi_free, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)
    run.finish(run.spi_free + 20)
    return run


def run_long():
    laser = steady_laser(61)
    run = Run("long", "buffer full and empty, sweeps longer than 8,192 samples, the framer stopped with pairs "
              "queued, then BIST", laser, 61)
    t = run.boot()

    # Too fine a grid fills the buffer
    fine = grid_for(laser, 0.9)
    t = run.configure(t, irq_mask=0x3F, gain=128, grid=fine, sweep_len=2048)
    run.label(t, "overflow")
    k = run.sync(t + 10)

    # A second sweep that cuts the first one sample short; its first pair then arrives in a cycle
    # with the buffer full, so the frame mark goes to the next pair written
    k = run.sync(k + 2047)
    run.read(k + 96 + 2048 + 200, STATUS)
    run.write(run.spi_free, STATUS, 0x3F)

    # Short sweeps back to back at a high rate, so that several frames wait in the buffer
    t = max(run.spi_free, k + 96 + 2048 + 1200)
    run.write(t, GRID, mean_grid(laser, 0.62, 128))
    run.write(run.spi_free, SWEEP_LEN, 128)
    run.label(run.spi_free, "queued")
    k = run.sweeps(run.spi_free + 10, 28, 128, width=2)
    run.read(k + 96 + 128 + 1300, STATUS)

    # Buffer empty again; a sweep with SWEEP_LEN above 8,192 ends at 8,192
    run.write(run.spi_free, GRID, grid_for(laser, 0.49, 8192))
    run.write(run.spi_free, SWEEP_LEN, 9000)
    run.read(run.spi_free, SWEEP_LEN)
    t = run.spi_free + 10
    run.label(t, "long")
    k = run.sync(t)
    run.write(k + 4000, SWEEP_LEN, 600)
    k = run.sync(k + 8192 + 40)
    run.read(k + 96 + 600 + 300, STATUS)
    run.read(run.spi_free, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)
    drain_phase(run, laser)
    run.finish(run.spi_free + 20)
    return run


def run_resets():
    laser = steady_laser(71)
    laser.bases[1] = 0.028
    run = Run("resets", "each reset alone and together, at its minimum length, in mid-traffic, then channel B "
              "off from reset and switched by sweep",
              laser, 71, "+verilator+rand+reset+2 +verilator+seed+7")
    grid = grid_for(laser, 0.49)

    # Minimum rst_n from a random state; a frame and a sync at the 16th edge after it
    t = run.boot(16)
    run.label(t, "rst_n")
    run.write(t, GRID, grid)
    k = run.sync(t)

    # Read the BIST and status bits straight after the random start
    run.read(run.spi_free, BIST_RESULT)
    run.read(run.spi_free, STATUS)

    # The first sweep runs on reset values until the next one interrupts it
    run.configure(run.spi_free, irq_mask=0x3F, gain=128, sweep_len=1024)
    run.read(run.spi_free, GRID)
    k = run.sweeps(max(run.spi_free + 10, k + 400), 2, 1024)

    # rst_n alone in mid-sweep
    t = run.reset(k + 600, 16)
    run.label(t, "after")
    run.read(t, STATUS)
    run.read(run.spi_free, BIST_RESULT)
    run.read(run.spi_free, CTRL)
    run.read(run.spi_free, GRID)
    run.read(run.spi_free, SWEEP_COUNT)
    t = run.configure(run.spi_free, irq_mask=0x3F, gain=128, grid=grid, sweep_len=1024)

    # spi_cs_n high in mid-frame during traffic: the cut frame is dropped, the next one lands
    k = run.sweeps(t + 10, 2, 1024)
    run.label(k - 700, "cs_n")
    frame = run.abort(k - 700, WINDOW, 100, 20)
    run.write_after(frame, GAIN, 77)
    run.read(run.spi_free, WINDOW)
    run.read(run.spi_free, GAIN)

    # Soft reset for one write in mid-sweep; a sync in the first cycle after it ends
    run.label(k + 500, "soft")
    run.write(k + 500, CTRL, CHAN_B_EN | SOFT_RESET)
    frame = run.write(run.spi_free, CTRL, CHAN_B_EN)
    k = run.sync(ofdr_model.served_edge(frame) + 1)
    run.read(k + 20, GAIN)
    run.read(run.spi_free, STATUS)
    k = run.sync(k + 1024)
    k = run.sync(k + 1024)

    # All three together: soft reset set, a cut frame, then rst_n; a frame at the 16th edge after it
    t = k + 96 + 1024 + 300
    run.label(t, "together")
    run.write(t, CTRL, CHAN_B_EN | SOFT_RESET)
    frame = run.abort(run.spi_free, GRID, 0x123, 30)
    t = run.reset(frame.end_cycle() - 3, 16)
    run.read(t, BIST_RESULT)
    run.read(run.spi_free, STATUS)
    run.read(run.spi_free, CTRL)
    run.read(run.spi_free, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)
    chan_b_phase(run, laser)
    run.finish(run.spi_free + 200)
    return run


def run_crossing():
    laser = steady_laser(81)
    run = Run("crossing", "a reset in each cycle of an SPI transfer crossing into adc_clk", laser, 81)
    t = run.boot()
    run.write(t, IRQ_MASK, 0x3F)

    # rst_n from the first edge after spi_cs_n rises, one trial per edge
    for delay in range(8):
        phase = 2.5 + 10.0 * (delay % 4)
        frame = run.write(run.spi_free, WINDOW, 20 + delay, phase_ns=phase)
        cs_rise = ofdr_model.edge_time_ns(frame.cycle) + frame.edge_ns(pins.WRITE_BITS) + pins.SPI_PERIOD_NS / 2
        first = ofdr_model.first_edge_after(cs_rise) + 1
        t = run.reset(first + delay, 16)
        run.read(t, WINDOW)
        run.read(run.spi_free, IRQ_MASK)

    # Read requests cut by spi_cs_n after their command bits: each is still served
    run.label(run.spi_free, "cs_n")
    run.write(run.spi_free, BANK_ADDR, 1000)
    for phase in range(4):
        run.abort(run.spi_free, BANK_DATA, 0, 9 + phase, phase_ns=2.5 + 10.0 * phase, read=True)
    run.read(run.spi_free, BANK_ADDR)

    # Write frames followed one SPI period later by a cut frame
    for phase in range(4):
        frame = run.write(run.spi_free, WINDOW, 40 + phase, phase_ns=2.5 + 10.0 * phase)
        frame = run.abort_after(frame, WINDOW, 100 + phase, 1 + 9 * phase)
        run.write_after(frame, GAIN, 60 + phase)
        run.read(run.spi_free, WINDOW)
        run.read(run.spi_free, GAIN)

    # Writes crossing while soft reset holds the datapath
    run.label(run.spi_free, "soft")
    run.write(run.spi_free, CTRL, CHAN_B_EN | SOFT_RESET)
    for phase in range(4):
        run.write(run.spi_free, GAIN, 50 + phase, phase_ns=2.5 + 10.0 * phase)
        run.read(run.spi_free, GAIN)

    # The corrector answers no bank read while soft reset holds it: 0 after the timeout
    run.read(run.spi_free, BANK_DATA)
    run.read(run.spi_free, BANK_ADDR)
    run.write(run.spi_free, CTRL, CHAN_B_EN)
    run.read(run.spi_free, CTRL)
    run.irq_checks.append(run.spi_free + 4)
    run.finish(run.spi_free + 20)
    return run


def run_bist_reset():
    laser = steady_laser(91)
    run = Run("bist_reset", "rst_n in the cycles around the end of BIST", laser, 91)
    t = run.boot()
    run.write(t, IRQ_MASK, 0x3F)

    # BIST from an idle chain, with rst_n falling after the edge before the done pulse, the
    # edge that raises it and the edge at which the register file takes it
    for offset in (-1, 0, 1):
        frame = run.write(run.spi_free, CTRL, CHAN_B_EN | BIST_START)
        done = ofdr_model.served_edge(frame) + ofdr_model.BIST_CYCLES - 1
        t = run.reset(done + offset + 1, 16)
        run.label(t, "done%+d" % offset)

        # Every STATUS and BIST_RESULT bit is back at its reset value
        run.read(t, STATUS)
        run.read(run.spi_free, BIST_RESULT)
        run.irq_checks.append(run.spi_free + 4)
        run.write(run.spi_free, IRQ_MASK, 0x3F)
        run.irq_checks.append(run.spi_free + 4)
    run.finish(run.spi_free + 20)
    return run


def drain_phase(run, laser):
    """A long sweep whose fast end queues pairs, a gap that stops the framer's window, then BIST."""
    t = run.spi_free + 10
    run.label(t, "drain")
    run.write(t, STATUS, 0x3F)
    run.configure(run.spi_free, irq_mask=1 << ofdr_model.BIST_DONE, gain=128, grid=mean_grid(laser, 0.6, 2048),
                  sweep_len=2048)
    k = run.sync(run.spi_free + 10)
    number = run.sweep_number
    last = k + pins.LEAD + 2048 - 1

    def queued_at_end(result):
        late = [pair for pair in result.pairs if pair.sweep == number and pair.bus > last + 130]
        if len(late) < 50:
            return ["only %d pairs leave the bus after the framer's window" % len(late)]
        print("%-10s %d pairs leave the bus after the framer's window closes" % (run.name, len(late)))
        return []

    run.model_checks.append(queued_at_end)

    # BIST once the buffer has drained, then a sweep from a stopped chain
    t = last + 1300
    run.read(t, STATUS)
    frame = run.write(run.spi_free, CTRL, CHAN_B_EN | BIST_START)
    wait = run.spi_free + 4
    assert wait < ofdr_model.served_edge(frame) + ofdr_model.BIST_CYCLES, "irq wait starts after the end of BIST"
    run.schedule.wait_irq(wait, 80000)
    run.irq_checks.append(wait + 8)
    t = wait + 4
    run.spi_free = t
    run.read(t, STATUS)
    run.read(t, BIST_RESULT)
    run.write(t, STATUS, 0x3F)
    run.irq_checks.append(run.spi_free + 4)
    run.write(run.spi_free, SWEEP_LEN, 1024)
    run.write(run.spi_free, GRID, grid_for(laser, 0.49))
    k = run.sync(run.spi_free + 10)
    run.read(k + pins.LEAD + 1024 + 300, STATUS)
    run.read(run.spi_free, SWEEP_COUNT)


# Distances from a sweep's last sample to the next sample 0: back to back, across the
# closing of the framer, generator, interpolators and corrector, of the alignment delay
# and of the front end, and a long gap
GAPS = (1, 20, 22, 25, 27, 36, 38, 132, 134, 200, 201, 400)


def gaps_phase(run, laser, window, length=1024):
    """Equal sweeps back to back and with gaps across every unit's window, with instants on last samples."""
    t = run.spi_free + 10
    run.label(t, "gaps")
    run.configure(t, window=window, gain=96, grid=grid_for(laser, 0.49, length), sweep_len=length)
    k = run.sync(run.spi_free + 400)
    numbers = [run.sweep_number]
    for gap in GAPS:
        k = run.sync(k + length + gap - 1)
        numbers.append(run.sweep_number)
    last = k + pins.LEAD + length - 1

    def instants_on_last_samples(result):
        ends = {number: end for number, _, _, end, _ in result.sweeps}
        hits = {pair.sweep for pair in result.pairs if pair.sweep in numbers and pair.sample == ends.get(pair.sweep)}
        if len(hits) < 3:
            return ["%d sweeps have an instant on their last sample" % len(hits)]
        print("%-10s instants on the last sample of sweeps %s" % (run.name, sorted(hits)))
        return []

    run.model_checks.append(instants_on_last_samples)
    run.read(last + 300, STATUS)
    run.read(run.spi_free, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)


def chan_b_phase(run, laser):
    """Channel B off for the first sweeps after rst_n, then on and off by sweep."""
    t = run.configure(run.spi_free, ctrl=0, gain=128, grid=grid_for(laser, 0.49, 300), sweep_len=300)
    run.label(t, "chan_b")
    k = run.sync(t + 10)
    for ctrl, gap in ((0, 0), (CHAN_B_EN, 0), (0, 0), (CHAN_B_EN, 40), (0, 40), (CHAN_B_EN, 400), (0, 400),
                      (CHAN_B_EN, 0)):
        frame = run.write(k + 120, CTRL, ctrl)
        assert ofdr_model.served_edge(frame) + sweep_ctrl.DECISION < k + 300 + gap, "CTRL write misses the next sweep"
        k = run.sync(k + 300 + gap)
    run.read(k + pins.LEAD + 300 + 300, STATUS)
    run.read(run.spi_free, SWEEP_COUNT)
    run.irq_checks.append(run.spi_free + 4)


RUNS = [
    run_workload,
    run_idle,
    run_partial,
    lambda: run_window(16, [1024, 1024, 1024], "W = 16, first three sweeps after reset, then W = 17 to 127, "
                       "then gaps across the unit windows", every=True, gaps=True),
    lambda: run_window(37, [2048, 512, 2048], "odd W = 37, a short sweep after a long one, clipping main channels",
                       loud=True),
    lambda: run_window(128, [1024, 1024, 1024], "W = 128, then 122 from a restart and 120 back to back, "
                       "then gaps across the unit windows", later=((122, 1024), (120, 1024)), gaps=True),
    run_registers,
    run_bist,
    run_meeting,
    run_long,
    run_resets,
    run_crossing,
    run_bist_reset,
]


# Files
def header_lines(run, kind):
    return [
        "// Generated by %s from the chip model; do not edit." % GENERATOR,
        "// Run %s: %s" % (run.name, run.title),
        "// %s" % kind,
    ]


def event_word(cycle, kind, level=0, address=0, phase=0, flags=0, data=0, low=0):
    word = (cycle & 0xFFFFFFFF) << 96
    word |= (kind & 0xFF) << 88
    word |= ((address & 0x7F) | ((level & 1) if kind not in (EV_WRITE, EV_READ, EV_ABORT) else 0)) << 80
    word |= (phase & 0xFF) << 72
    word |= (flags & 0xFF) << 64
    word |= (data & 0xFFFFFFFF) << 32
    word |= low & 0xFFFFFFFF
    return word


def events_of(run, result):
    events = []
    schedule = run.schedule

    # Resets; the bench lowers rst_n before edge 0 by itself
    for cycle, length in schedule.resets:
        if cycle > 0:
            events.append(event_word(cycle - 1, EV_RESET, 0))
        events.append(event_word(cycle + length - 1, EV_RESET, 1))

    for k, width in schedule.syncs:
        events.append(event_word(k - 1, EV_SYNC, 1))
        events.append(event_word(k - 1 + width, EV_SYNC, 0))

    pointer = 0
    for low, high in run.segments:
        events.append(event_word(low - 1, EV_ADC, data=pointer, low=high - low + 1))
        pointer += high - low + 1

    for frame in schedule.frames:
        phase = int(round(frame.phase_ns * 2))
        if frame.kind == "write":
            flags = FRAME_ADC_CLOCK if frame.adc_clock else 0
            events.append(event_word(frame.cycle, EV_WRITE, address=frame.address, phase=phase, flags=flags,
                                     data=frame.data))
        elif frame.kind == "abort":
            events.append(event_word(frame.cycle, EV_ABORT, address=frame.address, phase=phase,
                                     flags=int(frame.read), data=frame.data, low=frame.bits))
        else:
            if frame.alternative is None:
                flags = 0
                low = 0xFFFFFFFF
            else:
                flags = 1
                low = frame.alternative
            events.append(event_word(frame.cycle, EV_READ, address=frame.address, phase=phase,
                                     flags=flags, data=frame.expect, low=low))

    for cycle, level in schedule.test_modes:
        events.append(event_word(cycle, EV_TEST_MODE, level))
    for cycle, limit in schedule.waits:
        events.append(event_word(cycle, EV_WAIT_IRQ, low=limit))
    for cycle in run.irq_checks:
        events.append(event_word(cycle, EV_IRQ, run.irq_at(cycle)))
    for kind, edge in result.cuts:
        events.append(event_word(edge - 40, EV_CUT, 1))
        events.append(event_word(edge + 40, EV_CUT, 0))
    for cycle, text in run.labels:
        data = 0
        for character in text.ljust(8, "\0"):
            data = (data << 8) | ord(character)
        events.append(event_word(cycle, EV_LABEL, data=data >> 32, low=data & 0xFFFFFFFF))
    if run.window is not None:
        events.append(event_word(run.window[0], EV_MEASURE, 1))
        events.append(event_word(run.window[1], EV_MEASURE, 0))
    events.append(event_word(schedule.end, EV_END))
    events.sort(key=lambda word: (word >> 96, EVENT_ORDER[(word >> 88) & 0xFF]))
    return events


def write_files(run, result, samples):
    events = events_of(run, result)
    limit = run.schedule.end + sum(limit for _, limit in run.schedule.waits) + 2000
    path = os.path.join(CASES, run.name)

    # Events
    lines = header_lines(run, "events: cycle, kind, level or address, phase, flags, data, low word")
    lines.append("%032x" % ((limit << 96) | (EV_HEADER << 88) | (MAGIC << 32) | (len(events) + 1)))
    lines.extend("%032x" % word for word in events)
    with open(path + ".ev.hex", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ADC samples of the segments
    aux, chan_a, chan_b = samples
    count = sum(high - low + 1 for low, high in run.segments)
    lines = header_lines(run, "ADC pins per edge: aux[33:24], a[23:12], b[11:0]")
    lines.append("%09x" % ((3 << 34) | count))
    for low, high in run.segments:
        for edge in range(low, high + 1):
            lines.append("%09x" % ((aux[edge] << 24) | (chan_a[edge] << 12) | chan_b[edge]))
    with open(path + ".adc.hex", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Expected pairs
    lines = header_lines(run, "pairs: flags (frame, optional), sample edge, index in sweep, a, b")
    lines.append("%020x" % ((0xFF << 72) | (ofdr_model.LATENCY << 32) | len(result.pairs)))
    for pair in result.pairs:
        flags = int(pair.frame) | (2 if pair.optional else 0)
        lines.append("%020x" % ((flags << 72) | ((pair.sample & 0xFFFFFF) << 48) | ((pair.index & 0xFFFF) << 32)
                                | ((pair.value_a & 0xFFFF) << 16) | (pair.value_b & 0xFFFF)))
    with open(path + ".exp.hex", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def segments_of(result, end):
    """Edges whose samples the bench drives from the file, joined across short gaps."""
    spans = sorted((max(0, low - SEGMENT_MARGIN), min(end, high + SEGMENT_MARGIN)) for low, high in result.segments)
    joined = []
    for low, high in spans:
        if joined and low <= joined[-1][1] + SEGMENT_JOIN:
            joined[-1] = (joined[-1][0], max(joined[-1][1], high))
        else:
            joined.append((low, high))
    return joined


def throughput_window(run, result):
    """Bus edges from the first pair of one sweep to the last pair of another."""
    if run.measure is None:
        return None
    first, last = run.measure
    starts = [pair.bus for pair in result.pairs if pair.sweep == first]
    ends = [pair.bus for pair in result.pairs if pair.sweep == last]
    if not starts or not ends:
        raise ofdr_model.ModelError("run %s has no pairs in sweeps %d to %d" % (run.name, first, last))
    return starts[0], ends[-1] - 100


def generate(run):
    started = time.time()
    samples = pins.Stimulus(run.seed, run.laser, run.reflectors).generate(run.schedule.end + 200, run.sweep_starts)
    chip = ofdr_model.Chip(run.schedule, samples, ofdr_model.compose)
    result = chip.run()
    for check in run.model_checks:
        errors = check(result)
        if errors:
            raise ofdr_model.ModelError("run %s: %s" % (run.name, "; ".join(errors)))
    run.segments = segments_of(result, run.schedule.end)
    run.window = throughput_window(run, result)
    run.irq_at = lambda cycle: chip.irq_level(result, cycle)
    write_files(run, result, samples)
    if run.window is not None:
        low, high = run.window
        count = sum(1 for pair in result.pairs if low <= pair.bus < high)
        print("%-10s model throughput %.1f pairs per 1,000 cycles over edges %d to %d"
              % (run.name, 1000.0 * count / (high - low), low, high))
    frames = sum(1 for pair in result.pairs if pair.frame)
    print("%-10s %6d cycles, %3d sweeps, %5d pairs (%d frames, %d optional), %3d frames on SPI, %.1f s"
          % (run.name, run.schedule.end, len(result.sweeps), len(result.pairs), frames,
             sum(1 for pair in result.pairs if pair.optional), len(run.schedule.frames), time.time() - started))
    return result


def main():
    os.makedirs(CASES, exist_ok=True)
    only = sys.argv[1:]
    names = []
    for make in RUNS:
        run = make()
        names.append((run.name, run.plusargs))
        if only and run.name not in only:
            continue
        generate(run)
    print("plusargs:")
    for name, extra in names:
        print('  "+test=%s%s"' % (name, (" " + extra) if extra else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
