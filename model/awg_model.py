#!/usr/bin/env python3
"""Bit-exact reference model of the Ratnapura-AWG datapath and sequencer.

Datapath
    run_datapath(slots, timeline=None, eq_taps=4) -> list[Output]

    slots[e] is what the SRAM read with E0 at edge e delivers: None for an
    invalid group (nothing read), or a 16-bit sample value (a zero-feed slot is
    the value 0, or a Read whose sample is used). The pipeline is idle before
    slot 0. Output i is what dac_data and dac_valid carry after edge i + LATENCY
    for that group: Output.valid, Output.samples (four signed 14-bit values,
    lane 0 first) and Output.data (the 56-bit dac_data word).

    timeline is a list of (A, Settings): the active copies change at edge A,
    counted on the same scale as the slot index. A stage register loaded at
    edge X takes the set that was active in the cycle before X, which is the
    last set with A < X. For the group read at edge e, MOD is registered at
    E3 (edge e + 3), the FTW multiples at E6, the equalizer products at E15,
    and PHASE is loaded into the loop at edge e + 8 of every invalid group.
    A set that becomes active at A is thus first used by the group that
    reaches E3 at A + 1, whose output leaves the port at A + 16. Before the
    first entry the reset values of Settings() are active.

Sequencer
    sequence(table, fills, count, current_half=0) -> list[Read]

    table is the 256-entry segment table (32-bit words). fills is a list of
    Fill(slot, half, samples): the half holds those 4,096 samples and counts as
    ready for reads at that slot or later. In the RTL this means half_ready is
    high in the cycle that issues read slot - 1. A half is released when the
    sequencer swaps away from it and needs a new Fill before it is ready
    again. current_half is the half the sequencer owns or waits for at the
    start (0 after a core reset). Read slot 0 is the first read of a run.

Counters
    Counters().step(underflow, framing_error, read) -> word or None

    One core cycle of COUNTERS as release 1.1 keeps them. Both counts
    saturate at 0xFFFF. The core access that serves a read returns both
    counts and restarts them from the events of its own cycle, so an event in
    that cycle is the first of the next read.

Stream
    pack_blocks(samples) -> list of (word, last): 64-bit words of four samples
    (sample 0 in bits [15:0]) with last on word 1,023 of every block.

Helpers: sine_sample(t) evaluates one lane without dither, play() runs the
sequencer into the datapath, and Settings, Fill, Read and Output are plain
records. Tables come from model/tables.json, written by gen_tables.py.

Command line
    awg_model.py play CASE.json prints "valid data" per group, one line for
    every slot of the run and its drain. CASE.json holds "table" (entries from
    0, the rest are 0), "fills" ([{slot, half, samples}]), "reads" (slots of
    the run) and optionally "settings" ([{edge, pm, fm_shift, dither, ftw,
    phase, eq0, eq1, select}]), "eq_taps" and "current_half".
    awg_model.py sine T... and awg_model.py tables print lane values and tables.
"""

import argparse
import bisect
import json
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path
from typing import List, NamedTuple, Optional, Sequence, Tuple

TABLES_PATH = Path(__file__).resolve().parent / "tables.json"

LATENCY = 18
READ_DELAY = 2                  # dac_sync edge S to the first E0
HALF_SAMPLES = 4096
BLOCK_WORDS = 1024
TABLE_ENTRIES = 256
MIN_SEGMENT = 16
LANES = 4

MASK16 = (1 << 16) - 1
MASK26 = (1 << 26) - 1
MASK27 = (1 << 27) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

PASS_THROUGH = 0x4000


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# TABLES

def load_tables(path=TABLES_PATH):
    data = json.loads(Path(path).read_text())
    for key in ("interp_coef", "sine_c0", "sine_c1", "sine_c2", "dither_seeds"):
        if key not in data:
            raise KeyError(f"{path} has no {key}")
    return data


TABLES = load_tables()


def use_tables(data):
    """Replace the tables in use, for checks that feed a modified set."""
    global TABLES
    TABLES = data


# SETTINGS AND RECORDS

def reset_eq(taps):
    return tuple([PASS_THROUGH] + [0] * (taps - 1))


@dataclass(frozen=True)
class Settings:
    pm: bool = False
    fm_shift: int = 0
    dither: bool = False
    ftw: int = 0
    phase: int = 0
    eq0: Optional[Tuple[int, ...]] = None    # set 0 (F1), None is pass-through
    eq1: Optional[Tuple[int, ...]] = None    # set 1 (F2)
    select: int = 0                          # MODE.SELECT, picks the equalizer set

    def eq_taps(self, taps):
        chosen = self.eq1 if self.select else self.eq0
        if chosen is None:
            return reset_eq(taps)
        if len(chosen) != taps:
            raise ValueError(f"equalizer set has {len(chosen)} taps, expected {taps}")
        return tuple(signed(h, 16) for h in chosen)


class Output(NamedTuple):
    valid: bool
    samples: Tuple[int, int, int, int]
    data: int


class Fill(NamedTuple):
    slot: int
    half: int
    samples: Sequence[int]


class Read(NamedTuple):
    zero: bool                  # zero-feed slot
    half: int
    offset: int
    sample: int                 # 16-bit value as stored, 0 for a zero-feed
    entry: int                  # table entry being played, -1 for a zero-feed
    underflow: bool             # the underflow counter steps at this slot
    release: Optional[int]      # half released at this slot


class Timeline:
    def __init__(self, timeline=None):
        entries = sorted(timeline or [], key=lambda item: item[0])
        self.edges = [edge for edge, _ in entries]
        self.sets = [settings for _, settings in entries]
        self.initial = Settings()

    def active(self, edge):
        """The set held by the active copies after edge."""
        index = bisect.bisect_right(self.edges, edge)
        return self.sets[index - 1] if index else self.initial

    def registered(self, edge):
        """The set seen by a register loaded at edge."""
        return self.active(edge - 1)


# SINE LANE

def sine_sample(t):
    """Lane output for a 16-bit truncated phase t."""
    t &= MASK16
    sign = t >> 15
    p = t & 0x3FFF
    if (t >> 14) & 1:
        p = ~p & 0x3FFF
    segment = p >> 10
    x = p & 0x3FF

    c0 = TABLES["sine_c0"][segment]
    c1 = TABLES["sine_c1"][segment]
    c2 = TABLES["sine_c2"][segment]
    x_squared = (x * x) >> 6
    total = (c0 << 14) + ((c1 * x) << 4) + c2 * x_squared
    magnitude = min(max((total + (1 << 17)) >> 18, 0), 8191)
    return -magnitude if sign else magnitude


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


# INTERPOLATOR

def interpolate(history):
    """Four outputs y_k (17-bit signed) from the 8 newest inputs, newest first."""
    outputs = []
    for row in TABLES["interp_coef"]:
        accumulator = 0
        for coefficient, value in zip(row, history):
            accumulator += coefficient * signed(value, 26)
        rounded = (accumulator + 512) & MASK27
        outputs.append(signed(rounded, 27) >> 10)
    return outputs


# DATAPATH

def slot_sample(item):
    if item is None:
        return None
    if isinstance(item, Read):
        return item.sample & MASK16
    return int(item) & MASK16


def run_datapath(slots, timeline=None, eq_taps=4, trace=None):
    """Output groups for the read slots, as dac_data carries them."""
    if not 3 <= eq_taps <= 6:
        raise ValueError("eq_taps must be 3 to 6")
    settings = timeline if isinstance(timeline, Timeline) else Timeline(timeline)
    seeds = TABLES["dither_seeds"]

    # pipeline state
    previous_x = 0
    unwrapped = 0
    history = [0] * 8
    loop_phase = settings.registered(7).phase & MASK48     # loaded by the idle slot before slot 0
    dither_state = list(seeds)
    lane_history = [0] * (eq_taps - 1)
    outputs = []

    for edge, item in enumerate(slots):
        x = slot_sample(item)
        valid = x is not None

        # E3 unwrap and history
        mod = settings.registered(edge + 3)
        if valid:
            step = signed(x - previous_x, 16)
            unwrapped = (unwrapped + step) & MASK26
            previous_x = x
            value = unwrapped if mod.pm else signed(x, 16) & MASK26
        else:
            previous_x = 0
            unwrapped = 0
            value = 0
        history = [value] + history[:-1]

        # E5 interpolator
        y = interpolate(history) if valid else [0] * LANES

        # E6 and E7 offsets and prefix sums
        ftw = settings.registered(edge + 6).ftw & MASK48
        prefix = []
        running = 0
        for k in range(LANES):
            if valid and not mod.pm:
                running += (y[k] << mod.fm_shift) & MASK48
            prefix.append(((k + 1) * ftw + running) & MASK48)

        # E8 loop
        if valid:
            theta = [(loop_phase + s) & MASK48 for s in prefix]
            loop_phase = theta[3]
        else:
            theta = [0] * LANES
            loop_phase = settings.registered(edge + 8).phase & MASK48

        # E9 offset, dither, truncation and E10 to E14 sine
        lanes = []
        for k in range(LANES):
            if not valid:
                dither_state[k] = seeds[k]
                lanes.append(0)
                continue
            word = theta[k] >> 16
            if mod.pm:
                word += (y[k] & MASK16) << 16
            if mod.dither:
                word += dither_state[k] & MASK16
            dither_state[k] = xorshift(dither_state[k])
            t = (word & MASK32) >> 16
            lanes.append(sine_sample(t))

        # E15 to E17 equalizer
        taps = settings.registered(edge + 15).eq_taps(eq_taps)
        stream = lane_history + lanes
        equalized = []
        for k in range(LANES):
            position = len(lane_history) + k
            total = sum(taps[j] * stream[position - j] for j in range(eq_taps))
            value = (total + (1 << 13)) >> 14
            equalized.append(min(max(value, -8192), 8191))
        lane_history = stream[-(eq_taps - 1):]

        # E18 output register
        if valid:
            data = 0
            for k, sample in enumerate(equalized):
                data |= (sample & 0x3FFF) << (14 * k)
            outputs.append(Output(True, tuple(equalized), data))
        else:
            outputs.append(Output(False, (0, 0, 0, 0), 0))

        if trace is not None:
            trace.append({"valid": valid, "y": y, "theta": theta, "lanes": lanes})

    return outputs


# SEQUENCER

def decode_entry(word):
    start = word & 0xFFF
    length = max(((word >> 12) & 0xFFF) + 1, MIN_SEGMENT)
    plays = ((word >> 24) & 0x7F) + 1
    last = bool(word >> 31 & 1)
    return start, length, plays, last


def sequence(table, fills, count, current_half=0):
    """Read slots of one run, from its first read."""
    if len(table) != TABLE_ENTRIES:
        raise ValueError("the segment table has 256 entries")
    pending = sorted(fills, key=lambda fill: fill.slot)
    for fill in pending:
        if len(fill.samples) != HALF_SAMPLES or fill.half not in (0, 1):
            raise ValueError("a fill is one half of 4,096 samples")

    contents = [None, None]
    ready = [False, False]
    half = current_half
    reads = []

    def take_fills(slot):
        while pending and pending[0].slot <= slot:
            fill = pending.pop(0)
            if ready[fill.half]:
                raise ValueError(f"half {fill.half} is filled at slot {fill.slot} while still ready")
            contents[fill.half] = list(fill.samples)
            ready[fill.half] = True

    slot = 0
    underflow = False
    release = None

    # zero-feed until the owned half is ready
    take_fills(0)
    if not ready[half]:
        underflow = True
    while slot < count and not ready[half]:
        reads.append(Read(True, half, 0, 0, -1, underflow, None))
        underflow = False
        slot += 1
        take_fills(slot)

    entry = 0
    while slot < count:
        start, length, plays, last = decode_entry(table[entry])
        for _ in range(plays):
            for i in range(length):
                if slot >= count:
                    return reads
                offset = (start + i) % HALF_SAMPLES
                sample = contents[half][offset] & MASK16
                reads.append(Read(False, half, offset, sample, entry, underflow, release))
                underflow = False
                release = None
                slot += 1
                take_fills(slot)

        if not last:
            entry = (entry + 1) % TABLE_ENTRIES
            continue

        entry = 0
        other = 1 - half
        if ready[other]:
            ready[half] = False
            contents[half] = None
            release = half
            half = other
        else:
            underflow = True
    return reads


# COUNTERS

COUNT_LIMIT = 0xFFFF


class Counters:
    def __init__(self):
        self.underflow = 0
        self.framing = 0

    def step(self, underflow=False, framing_error=False, read=False):
        word = None
        if read:
            word = (self.framing << 16) | self.underflow
            self.underflow = int(underflow)
            self.framing = int(framing_error)
        else:
            self.underflow = min(self.underflow + int(underflow), COUNT_LIMIT)
            self.framing = min(self.framing + int(framing_error), COUNT_LIMIT)
        return word


def underflow_totals(reads):
    """Underflows counted over the first n reads, for n from 0 to len(reads)."""
    totals = [0]
    for read in reads:
        totals.append(totals[-1] + int(read.underflow))
    return totals


# STREAM

def pack_blocks(samples):
    """Stream words of whole 1,024-word blocks: (word, last) pairs."""
    if len(samples) % HALF_SAMPLES:
        raise ValueError("a block holds 4,096 samples")
    words = []
    for base in range(0, len(samples), 4):
        word = 0
        for k in range(4):
            word |= (samples[base + k] & MASK16) << (16 * k)
        index = (base // 4) % BLOCK_WORDS
        words.append((word, index == BLOCK_WORDS - 1))
    return words


# ENGINE

def play(table, fills, count, timeline=None, eq_taps=4, current_half=0, drain=LATENCY + 2):
    """One run: the reads and the output groups, with invalid groups after the last read."""
    reads = sequence(table, fills, count, current_half)
    slots = list(reads) + [None] * drain
    return reads, run_datapath(slots, timeline, eq_taps)


# COMMAND LINE

def settings_from_json(item):
    fields = {key: item[key] for key in ("pm", "fm_shift", "dither", "ftw", "phase", "select") if key in item}
    for key in ("eq0", "eq1"):
        if key in item:
            fields[key] = tuple(item[key])
    return Settings(**fields)


def run_case(case):
    eq_taps = case.get("eq_taps", 4)
    table = list(case["table"]) + [0] * (TABLE_ENTRIES - len(case["table"]))
    fills = [Fill(item["slot"], item["half"], item["samples"]) for item in case["fills"]]
    timeline = [(item["edge"], settings_from_json(item)) for item in case.get("settings", [])]
    return play(table, fills, case["reads"], timeline, eq_taps, case.get("current_half", 0))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Ratnapura-AWG reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    case_parser = commands.add_parser("play", help="run a case file and print dac_valid and dac_data per group")
    case_parser.add_argument("case", help="JSON with table, fills, reads and optional settings, eq_taps, current_half")
    case_parser.add_argument("-o", "--output", help="write here instead of standard output")

    sine_parser = commands.add_parser("sine", help="lane output for 16-bit phases")
    sine_parser.add_argument("phases", nargs="+", type=lambda text: int(text, 0))

    commands.add_parser("tables", help="print the tables in use")

    args = parser.parse_args(argv)

    if args.command == "play":
        _, outputs = run_case(json.loads(Path(args.case).read_text()))
        lines = [f"{int(out.valid)} {out.data:014x}" for out in outputs]
        text = "\n".join(lines) + "\n"
        if args.output:
            Path(args.output).write_text(text)
        else:
            sys.stdout.write(text)
    elif args.command == "sine":
        for t in args.phases:
            print(f"{t & MASK16:04x} {sine_sample(t)}")
    else:
        for k, row in enumerate(TABLES["interp_coef"]):
            print(f"phase {k}: {row}")
        for name in ("sine_c0", "sine_c1", "sine_c2"):
            print(f"{name}: {TABLES[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
