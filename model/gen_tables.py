#!/usr/bin/env python3
import argparse
import itertools
import json
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "awg_tables_pkg.sv"
JSON_PATH = ROOT / "model" / "tables.json"

# INTERPOLATOR PROTOTYPE
# The prototype is a 4th-band (Nyquist) lowpass of 31 taps centred on tap 15,
# stored as 32 taps with tap 31 zero. Phase 3 is then a pure delay of three
# input samples, so it passes every input sample unchanged and costs no adder.
# The other taps are a constrained least-squares fit: passband 0 to 1/16 of the
# output rate, stopband from 3/16 to 1/2, every phase summing to exactly 1024.
# Each coefficient is then limited to at most 3 nonzero signed digits by a
# search over nearby values that keeps the sums and the symmetry.

TAPS = 32
PHASES = 4
TAPS_PER_PHASE = 8
CENTRE = 15
PASS_EDGE = 1 / 16
STOP_EDGE = 3 / 16
MAX_DIGITS = 3
SCALE = 1024


def signed_digits(value):
    value = abs(int(value))
    count = 0
    while value:
        if value & 1:
            count += 1
            value = value - 1 if (value & 3) == 1 else value + 1
        value >>= 1
    return count


def amplitude_matrix(freqs):
    return np.cos(2 * np.pi * np.outer(freqs, np.arange(TAPS) - CENTRE))


def response(prototype, points=20001):
    freqs = np.linspace(0.0, 0.5, points)
    gain = amplitude_matrix(freqs) @ (np.asarray(prototype, dtype=float) / SCALE)
    passband = gain[freqs <= PASS_EDGE] / PHASES
    stopband = gain[freqs >= STOP_EDGE] / PHASES
    ripple_db = max(20 * np.log10(np.max(np.abs(passband))), -20 * np.log10(np.min(np.abs(passband))))
    attenuation_db = -20 * np.log10(np.max(np.abs(stopband)))
    return {
        "passband_ripple_db": float(ripple_db),
        "stopband_attenuation_db": float(attenuation_db),
    }


def design_interpolator():
    # Free variables: the 8 taps of phase 0 (phase 2 is its mirror) and one
    # half of phase 1, which is symmetric in itself.
    basis = np.zeros((TAPS, 12))
    for j in range(TAPS_PER_PHASE):
        tap = PHASES * j
        basis[tap, j] = 1
        basis[2 * CENTRE - tap, j] = 1
    for j in range(4):
        tap = PHASES * j + 1
        basis[tap, 8 + j] = 1
        basis[2 * CENTRE - tap, 8 + j] = 1
    fixed = np.zeros(TAPS)
    fixed[CENTRE] = 1.0

    pass_grid = np.linspace(0.0, PASS_EDGE, 400)
    stop_grid = np.linspace(STOP_EDGE, 0.5, 1200)
    pass_matrix = amplitude_matrix(pass_grid)
    stop_matrix = amplitude_matrix(stop_grid)
    quadratic = pass_matrix.T @ pass_matrix / len(pass_grid) + stop_matrix.T @ stop_matrix / len(stop_grid)
    linear = pass_matrix.T @ np.full(len(pass_grid), float(PHASES)) / len(pass_grid)
    reduced_q = basis.T @ quadratic @ basis
    reduced_c = basis.T @ (linear - quadratic @ fixed)

    # float optimum under the phase-sum constraints
    constraint = np.zeros((2, 12))
    constraint[0, :8] = 1
    constraint[1, 8:] = 1
    target = np.array([1.0, 0.5])
    system = np.block([[reduced_q, constraint.T], [constraint, np.zeros((2, 2))]])
    solution = np.linalg.solve(system, np.concatenate([reduced_c, target]))
    ideal = solution[:12] * SCALE

    allowed = np.array([v for v in range(-SCALE, SCALE + 1) if signed_digits(v) <= MAX_DIGITS])

    def nearest(value, count):
        order = np.argsort(np.abs(allowed - value), kind="stable")
        return allowed[order[:count]]

    def cost(batch):
        scaled = batch / SCALE
        return np.einsum("bi,ij,bj->b", scaled, reduced_q, scaled) - 2 * scaled @ reduced_c

    # quantized search, alternating between the two groups of free taps
    current = np.round(ideal)
    groups = [(slice(0, 8), 5, SCALE), (slice(8, 12), 7, SCALE // 2)]
    for _ in range(4):
        for members, count, total in groups:
            options = [nearest(v, count) for v in ideal[members]]
            combos = np.array(list(itertools.product(*options)), dtype=float)
            combos = combos[combos.sum(axis=1) == total]
            trial = np.tile(current, (len(combos), 1))
            trial[:, members] = combos
            current = trial[np.argmin(cost(trial))]

    prototype = np.rint(fixed * SCALE + basis @ current).astype(int)
    return [int(v) for v in prototype]


def polyphase(prototype):
    return [[prototype[PHASES * j + k] for j in range(TAPS_PER_PHASE)] for k in range(PHASES)]


# SINE SEGMENTS
# Least-squares parabola per segment through 8191*sin at the centre of each
# phase step (the half-LSB offset), scaled to the fixed-point weights of the
# lane: C0 by 2^4, C1 by 2^14, C2 by 2^24.

SEGMENTS = 16
SEGMENT_LENGTH = 1024
AMPLITUDE = 8191


def round_half_up(value):
    return int(math.floor(value + 0.5))


def design_sine():
    x = np.arange(SEGMENT_LENGTH, dtype=float)
    design = np.stack([np.ones_like(x), x, x * x], axis=1)
    c0, c1, c2 = [], [], []
    for segment in range(SEGMENTS):
        phase = (SEGMENT_LENGTH * segment + x + 0.5) / (SEGMENTS * SEGMENT_LENGTH)
        values = AMPLITUDE * np.sin(np.pi / 2 * phase)
        a0, a1, a2 = np.linalg.lstsq(design, values, rcond=None)[0]
        c0.append(round_half_up(a0 * 2**4))
        c1.append(round_half_up(a1 * 2**14))
        c2.append(round_half_up(a2 * 2**24))
    return c0, c1, c2


DITHER_SEEDS = [0x1D872B41, 0x6C1E9A35, 0x2F5BD4C7, 0x5A3E08F3]


# OUTPUT

def check_ranges(interp, c0, c1, c2):
    for row in interp:
        if sum(row) != SCALE:
            raise ValueError(f"interpolator phase sums to {sum(row)}")
        for value in row:
            if signed_digits(value) > MAX_DIGITS or not -2048 <= value < 2048:
                raise ValueError(f"interpolator coefficient {value} out of range")
    for value in c0:
        if not 0 <= value < 2**17:
            raise ValueError(f"C0 {value} does not fit 17 bits")
    for value in c1:
        if not 0 <= value < 2**14:
            raise ValueError(f"C1 {value} does not fit 14 bits")
    for value in c2:
        if not -(2**10) <= value < 2**10:
            raise ValueError(f"C2 {value} does not fit 11 bits signed")


def sv_signed(value, width):
    return f"-{width}'sd{-value}" if value < 0 else f"{width}'sd{value}"


def sv_function(header, selector, values, render, default):
    lines = [f"  {header}", f"    case ({selector})"]
    for index, value in enumerate(values):
        lines.append(f"      {index}: return {render(value)};")
    lines += [f"      default: return {default};", "    endcase", "  endfunction"]
    return lines


def render_package(interp, c0, c1, c2):
    flat = [value for row in interp for value in row]
    out = [
        "// Generated by model/gen_tables.py. Do not edit: change the generator and run make tables.",
        "package awg_tables_pkg;",
        "",
        "  /* verilator lint_off UNUSEDPARAM */",
        f"  localparam int INTERP_PHASES = {PHASES};",
        f"  localparam int INTERP_TAPS = {TAPS_PER_PHASE};",
        "  localparam int INTERP_SHIFT = 10;",
        f"  localparam int SINE_SEGMENTS = {SEGMENTS};",
        "  /* verilator lint_on UNUSEDPARAM */",
        "",
        "  // The tables are functions rather than unpacked array parameters because",
        "  // Icarus does not accept the latter.",
        "",
        "  // INTERPOLATOR",
        "  // interp_coef(k, j) weights in[n-j] for output sample 4n+k",
        *sv_function(
            "function automatic logic signed [11:0] interp_coef(input int phase, input int tap);",
            "8 * phase + tap", flat, lambda v: sv_signed(v, 12), "12'sd0"),
        "",
        "  // SINE SEGMENTS",
        *sv_function(
            "function automatic logic [16:0] sine_c0(input logic [3:0] segment);",
            "segment", c0, lambda v: f"17'd{v}", "17'd0"),
        "",
        *sv_function(
            "function automatic logic [13:0] sine_c1(input logic [3:0] segment);",
            "segment", c1, lambda v: f"14'd{v}", "14'd0"),
        "",
        *sv_function(
            "function automatic logic signed [10:0] sine_c2(input logic [3:0] segment);",
            "segment", c2, lambda v: sv_signed(v, 11), "11'sd0"),
        "",
        "  // DITHER SEEDS",
        *sv_function(
            "function automatic logic [31:0] dither_seed(input int lane);",
            "lane", DITHER_SEEDS, lambda v: f"32'h{v:08X}", "32'h0"),
        "",
        "endpackage",
        "",
    ]
    return "\n".join(out)


def render_json(prototype, interp, c0, c1, c2, figures):
    data = {
        "generator": "model/gen_tables.py",
        "interp_prototype": prototype,
        "interp_coef": interp,
        "interp_shift": 10,
        "sine_c0": c0,
        "sine_c1": c1,
        "sine_c2": c2,
        "dither_seeds": DITHER_SEEDS,
        "interp_response": {k: round(v, 3) for k, v in figures.items()},
    }
    return json.dumps(data, indent=1) + "\n"


def build():
    prototype = design_interpolator()
    interp = polyphase(prototype)
    c0, c1, c2 = design_sine()
    check_ranges(interp, c0, c1, c2)
    figures = response(prototype)
    return {
        PACKAGE_PATH: render_package(interp, c0, c1, c2),
        JSON_PATH: render_json(prototype, interp, c0, c1, c2, figures),
    }, figures


def main():
    parser = argparse.ArgumentParser(description="Write the constant tables of the AWG datapath.")
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    args = parser.parse_args()

    outputs, figures = build()
    print(f"interpolator passband ripple {figures['passband_ripple_db']:.4f} dB, "
          f"stopband attenuation {figures['stopband_attenuation_db']:.2f} dB")

    stale = []
    for path, text in outputs.items():
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path)
        else:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")

    if stale:
        for path in stale:
            print(f"error: {path.relative_to(ROOT)} differs from its generator output", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
