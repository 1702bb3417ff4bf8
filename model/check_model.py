#!/usr/bin/env python3
import argparse
import json
import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import awg_model as model  # noqa: E402
from awg_model import Fill, Settings  # noqa: E402

SINE_LIMIT_LSB = 1.0
MASK16 = (1 << 16) - 1
MASK48 = (1 << 48) - 1

results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def ideal_sine(phase_turns):
    return 8191 * math.sin(2 * math.pi * phase_turns)


def circular(value):
    return (value + 32768) % 65536 - 32768


def signed_digits(value):
    value = abs(int(value))
    count = 0
    while value:
        if value & 1:
            count += 1
            value = value - 1 if (value & 3) == 1 else value + 1
        value >>= 1
    return count


# TABLES

def check_tables():
    rows = model.TABLES["interp_coef"]
    sums = [sum(row) for row in rows]
    digits = max(signed_digits(v) for row in rows for v in row)
    record("interpolator phase sums", sums == [1024] * 4, f"sums {sums}, at most {digits} signed digits")

    prototype = np.zeros(32)
    for k, row in enumerate(rows):
        for j, value in enumerate(row):
            prototype[4 * j + k] = value / 1024 / 4
    spectrum = np.abs(np.fft.rfft(prototype, 65536))
    freqs = np.fft.rfftfreq(65536)
    passband = spectrum[freqs <= 1 / 16]
    stopband = spectrum[freqs >= 3 / 16]
    ripple = max(20 * np.log10(passband.max()), -20 * np.log10(passband.min()))
    attenuation = -20 * np.log10(stopband.max())
    record("interpolator response", ripple < 0.1 and attenuation > 50,
           f"passband ripple {ripple:.4f} dB to 1/16 of the output rate, "
           f"stopband attenuation {attenuation:.2f} dB from 3/16")


# SINE

def check_sine():
    worst = 0.0
    worst_phase = 0
    squares = 0.0
    for t in range(65536):
        error = model.sine_sample(t) - ideal_sine((t + 0.5) / 65536)
        squares += error * error
        if abs(error) > worst:
            worst, worst_phase = abs(error), t
    rms = math.sqrt(squares / 65536)
    record("sine error", worst <= SINE_LIMIT_LSB,
           f"max {worst:.3f} LSB at phase 0x{worst_phase:04x}, rms {rms:.3f} LSB over 65,536 phases "
           f"(limit {SINE_LIMIT_LSB} LSB)")


# INTERPOLATOR

def check_dc_gain():
    failures = []
    for pm in (False, True):
        for value in (-32768, -12345, -1, 0, 1, 4096, 32767):
            trace = []
            model.run_datapath([value & MASK16] * 12, [(0, Settings(pm=pm))], trace=trace)
            expected = value if not pm else value & MASK16
            for n in range(7, 12):
                got = trace[n]["y"] if not pm else [y & MASK16 for y in trace[n]["y"]]
                if got != [expected] * 4:
                    failures.append((pm, value, n, got))
    record("interpolator DC gain", not failures,
           "every phase returns a constant input exactly in FM and PM" if not failures
           else f"{len(failures)} mismatches, first {failures[0]}")


def float_interpolate(inputs):
    rows = np.array(model.TABLES["interp_coef"], dtype=float) / 1024
    out = []
    for n in range(len(inputs)):
        window = [inputs[n - j] if n - j >= 0 else 0.0 for j in range(8)]
        out.append([float(np.dot(rows[k], window)) for k in range(4)])
    return out


def check_pm_step():
    high = 24576
    low = (-24576) & MASK16
    samples = [high] * 12 + [low] * 12
    trace = []
    outputs = model.run_datapath(samples, [(0, Settings(pm=True))], trace=trace)

    # Short arc. Groups before 8 hold the rise from the cleared history and are left out.
    phases = [y & MASK16 for group in trace[8:] for y in group["y"]]
    outside = [p for p in phases if not 24576 - 2048 <= p <= 40960 + 2048]
    step = [round(circular(y & MASK16) * 360 / 65536, 1) for y in trace[15]["y"]]
    record("PM step through 180 degrees", not outside,
           f"lane phases at the step {step} degrees, {len(outside)} outside the short arc")

    # float truth: unwrapped samples interpolated in floating point
    unwrapped = [high] * 12 + [high + 16384] * 12
    truth = float_interpolate(unwrapped)
    worst_phase = 0.0
    worst_sample = 0.0
    for n in range(len(samples)):
        for k in range(4):
            worst_phase = max(worst_phase, abs(circular((trace[n]["y"][k] & MASK16) - truth[n][k] % 65536)))
            expected = ideal_sine((truth[n][k] + 0.5) / 65536)
            worst_sample = max(worst_sample, abs(outputs[n].samples[k] - expected))
    record("PM step against floating point", worst_phase <= 1.0 and worst_sample <= 2.0,
           f"phase error {worst_phase:.3f} LSB, sample error {worst_sample:.3f} LSB")


def check_pm_ramp():
    step = 5000
    count = 64
    samples = [(n * step) & MASK16 for n in range(count)]
    trace = []
    model.run_datapath(samples, [(0, Settings(pm=True))], trace=trace)
    truth = float_interpolate([float(n * step) for n in range(count)])
    worst = max(abs(circular((trace[n]["y"][k] & MASK16) - truth[n][k] % 65536))
                for n in range(count) for k in range(4))
    increments = {circular((trace[n]["y"][k] - trace[n]["y"][k - 1]) & MASK16) if k else
                  circular((trace[n]["y"][0] - trace[n - 1]["y"][3]) & MASK16)
                  for n in range(9, count) for k in range(4)}
    record("PM ramp through many turns", worst <= 1.0 and min(increments) > 0,
           f"error {worst:.3f} LSB against floating point, lane increments {sorted(increments)}")


# ACCUMULATOR

def check_ftw_multiples():
    generator = random.Random(7)
    words = [0, 1, 1 << 32, 1 << 47, MASK48, 0x5555_5555_5555] + [generator.getrandbits(48) for _ in range(6)]
    failures = []
    worst = 0.0
    for ftw in words:
        phase = generator.getrandbits(48)
        outputs = model.run_datapath([0] * 64, [(0, Settings(ftw=ftw, phase=phase))])
        for n, out in enumerate(outputs):
            for k in range(4):
                theta = (phase + (4 * n + k + 1) * ftw) & MASK48
                if out.samples[k] != model.sine_sample(theta >> 32):
                    failures.append((ftw, n, k))
                worst = max(worst, abs(out.samples[k] - ideal_sine(((theta >> 32) + 0.5) / 65536)))
    record("FTW multiples", not failures,
           f"{len(words)} words, theta_k = PHASE + (4n+k+1)*FTW, sample error {worst:.3f} LSB"
           if not failures else f"{len(failures)} mismatches, first {failures[0]}")


def check_fm_and_hop():
    ftw_before = 0x0123_4567_89AB
    ftw_after = 0x0FED_CBA9_8765
    fm_value = 1200
    fm_shift = 20
    hop_edge = 40
    timeline = [(0, Settings(ftw=ftw_before, fm_shift=fm_shift)),
                (hop_edge, Settings(ftw=ftw_after, fm_shift=fm_shift))]
    trace = []
    model.run_datapath([fm_value] * 64, timeline, trace=trace)

    thetas = [theta for group in trace for theta in group["theta"]]
    steps = [(thetas[i] - thetas[i - 1]) & MASK48 for i in range(1, len(thetas))]
    offset = (fm_value << fm_shift) & MASK48
    first_after = 4 * (hop_edge - 5)
    settled = steps[4 * 8:]
    expected = [(ftw_before + offset) & MASK48 if i + 4 * 8 + 1 < first_after else (ftw_after + offset) & MASK48
                for i in range(len(settled))]
    wrong = [i for i, (got, want) in enumerate(zip(settled, expected)) if got != want]
    record("FM offset and FTW hop", not wrong,
           f"phase steps are FTW + (x << FM_SHIFT), an FTW active at edge {hop_edge} is first used by "
           f"the group registered at E6 one edge later, with no phase jump" if not wrong else f"{len(wrong)} wrong phase steps, first at sample {wrong[0] + 33}")


# RESTART

def check_restart():
    generator = random.Random(11)
    first = [generator.getrandbits(16) for _ in range(200)]
    other = [generator.getrandbits(16) for _ in range(150)]
    second = [generator.getrandbits(16) for _ in range(300)]
    gap = [None] * 30
    equalizer = (0x4800, (-0x0600) & MASK16, 0x0180, (-0x0040) & MASK16)
    cases = [
        Settings(ftw=0x0321_0000_1234, fm_shift=12),
        Settings(ftw=0x0321_0000_1234, pm=True, dither=True, phase=0x1234_5678_9ABC),
        Settings(ftw=0x0000_8000_0001, fm_shift=24, dither=True, eq0=equalizer),
    ]
    failures = 0
    for settings in cases:
        fresh = model.run_datapath(gap + second, [(0, settings)])[len(gap):]
        for history in (first, other):
            slots = history + gap + second
            again = model.run_datapath(slots, [(0, settings)])[len(history) + len(gap):]
            failures += again != fresh
    record("restart repeatability", failures == 0,
           f"{len(cases)} settings, two different histories, each restart equal to a fresh start"
           if not failures else f"{failures} restarts differ from a fresh start")


# EQUALIZER

def check_equalizer():
    taps = (0x5200, (-0x1100) & MASK16, 0x0400, (-0x00C0) & MASK16, 0x0040)
    values = [h - 65536 if h & 0x8000 else h for h in taps]
    settings = Settings(ftw=0x3A00_0000_0000, eq0=taps)
    plain = model.run_datapath([0] * 40, [(0, Settings(ftw=0x3A00_0000_0000))], eq_taps=5)
    shaped = model.run_datapath([0] * 40, [(0, settings)], eq_taps=5)
    stream = [s for out in plain for s in out.samples]
    got = [s for out in shaped for s in out.samples]
    mismatches = 0
    for i, value in enumerate(got):
        total = sum(values[j] * stream[i - j] for j in range(5) if i - j >= 0) / 16384
        expected = min(max(math.floor(total + 0.5), -8192), 8191)
        mismatches += value != expected
    saturated = sum(abs(v) >= 8191 for v in got)
    record("equalizer", mismatches == 0,
           f"5 taps against floating point with half-up rounding, {saturated} saturated samples, "
           f"{mismatches} mismatches")


# SEQUENCER AND STREAM

def check_sequencer():
    half0 = [(0x1000 + o) & MASK16 for o in range(4096)]
    half1 = [(0x8000 + o) & MASK16 for o in range(4096)]
    table = [0] * 256
    table[0] = 4090 | (15 << 12) | (1 << 24)          # wraps, two plays
    table[1] = 100 | (3 << 12) | (1 << 31)            # shorter than 16, last
    reads = model.sequence(table, [Fill(0, 0, half0), Fill(10, 1, half1)], 80)
    offsets = [r.offset for r in reads]
    expected = ([(4090 + i) % 4096 for i in range(16)] * 2 + list(range(100, 116))
                + [(4090 + i) % 4096 for i in range(16)])
    swapped = reads[48].half == 1 and reads[48].release == 0 and reads[47].half == 0
    record("sequencer walk", offsets[:64] == expected and swapped,
           "wrap within the half, 16-sample minimum, repeat, last entry and swap")

    reads = model.sequence(table, [Fill(5, 0, half0)], 60)
    zeros = [r.zero for r in reads[:5]]
    underflows = [i for i, r in enumerate(reads) if r.underflow]
    record("sequencer underflow", zeros == [True] * 5 and not reads[5].zero and underflows == [0, 53],
           f"zero-feed until slot 5, underflow at slots {underflows}")


def check_counters():
    counters = model.Counters()
    for _ in range(3):
        counters.step(underflow=True)
    counters.step(framing_error=True)
    first = counters.step(underflow=True, framing_error=True, read=True)
    second = counters.step(read=True)
    third = counters.step(read=True)
    record("counters clear on read", (first, second, third) == (0x0001_0003, 0x0001_0001, 0),
           f"reads {first:08x} {second:08x} {third:08x}, the events of a read's own cycle go to the next")

    for _ in range(0x1_0010):
        counters.step(framing_error=True)
    saturated = counters.step(underflow=True, read=True)
    after = counters.step(read=True)
    record("counters saturate", saturated == 0xFFFF_0000 and after == 0x0000_0001,
           f"reads {saturated:08x} {after:08x} after 65,552 framing errors")

    table = [0] * 256
    table[0] = (15 << 12) | (1 << 31)                 # 16 samples, last
    reads = model.sequence(table, [Fill(0, 0, [0] * 4096)], 100)
    totals = model.underflow_totals(reads)
    record("counters replay totals", totals[16] == 0 and totals[17] == 1 and totals[100] == 6,
           f"{totals[100]} underflows in 100 reads of a 16-sample half that is replayed")


def check_stream():
    samples = [(17 * i) & MASK16 for i in range(8192)]
    words = model.pack_blocks(samples)
    lasts = [i for i, (_, last) in enumerate(words) if last]
    word = words[1024 + 37][0]
    lanes = [(word >> (16 * k)) & MASK16 for k in range(4)]
    record("stream blocks", lasts == [1023, 2047] and lanes == samples[4096 + 148:4096 + 152],
           "1,024 words a block, tlast on word 1,023, sample 0 in bits [15:0]")


# SPECTRUM

def report_spectrum():
    ftw = 0x1A2B_3C4D_5E6F
    for dither in (False, True):
        outputs = model.run_datapath([0] * 4096, [(0, Settings(ftw=ftw, dither=dither))])
        samples = np.array([s for out in outputs for s in out.samples], dtype=float)
        spectrum = np.abs(np.fft.rfft(samples * np.blackman(len(samples))))
        peak = int(np.argmax(spectrum))
        masked = spectrum.copy()
        masked[max(peak - 8, 0):peak + 9] = 0
        masked[:8] = 0
        sfdr = 20 * np.log10(spectrum[peak] / masked.max())
        print(f"INFO tone at {peak / len(samples):.4f} of the output rate, dither {'on' if dither else 'off'}: "
              f"SFDR {sfdr:.1f} dBc")


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model against floating point")
    parser.add_argument("--tables", help="use this tables.json instead of the committed one")
    args = parser.parse_args()
    if args.tables:
        model.use_tables(model.load_tables(args.tables))

    check_tables()
    check_sine()
    check_dc_gain()
    check_pm_step()
    check_pm_ramp()
    check_ftw_multiples()
    check_fm_and_hop()
    check_restart()
    check_equalizer()
    check_sequencer()
    check_counters()
    check_stream()
    report_spectrum()

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
