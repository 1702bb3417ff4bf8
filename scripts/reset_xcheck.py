#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from scan_shift_sim import PLATFORM_DIR, NetlistError, write_cell_models, write_sram_models


def run(command, log, timeout):
    print("reset:", " ".join(command))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise NetlistError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{command[0]} ran past {timeout} s (see {log})")
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if result.returncode != 0:
        print("\n".join(lines[-15:]))
        raise NetlistError(f"{command[0]} failed with exit code {result.returncode} (see {log})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset.")
    parser.add_argument("sources", nargs="+", help="RTL files in order, or one netlist with --netlist")
    parser.add_argument("--netlist", action="store_true")
    parser.add_argument("--bench", default="tb/awg_reset_tb.sv")
    parser.add_argument("--cell-models", default="build/kitsim/asap7_cells.v")
    parser.add_argument("--sram-models", nargs="+", default=[
        f"{PLATFORM_DIR}/verilog/fakeram_256x64.v", f"{PLATFORM_DIR}/verilog/fakeram7_256x32.v"])
    parser.add_argument("--out", default="build/ownchecks/reset")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        for path in [*args.sources, args.bench, args.cell_models, *args.sram_models]:
            if not os.path.isfile(path):
                raise NetlistError(f"missing file {path}")
        if args.netlist and len(args.sources) != 1:
            raise NetlistError("give exactly one netlist")
        os.makedirs(args.out, exist_ok=True)

        # Netlist flops get a clock-to-Q delay, because the clock tree's
        # buffers have none and would let data race through two flops.
        models = os.path.join(args.out, "cells_delayed.v")
        write_cell_models(args.cell_models, models)
        srams = os.path.join(args.out, "srams.v")
        write_sram_models(args.sram_models, srams)

        binary = os.path.join(args.out, "awg_reset_tb.vvp")
        run(["iverilog", "-g2012", "-o", binary, "-s", "awg_reset_tb",
             args.bench, models, srams, *args.sources],
            os.path.join(args.out, "compile.log"), args.timeout)
        lines = run(["vvp", "-n", binary], os.path.join(args.out, "sim.log"), args.timeout)
    except (NetlistError, OSError) as error:
        print(f"reset: ERROR {error}")
        print("RESET XCHECK FAIL")
        return 1

    for line in lines:
        if re.match(r"^(unknown|access|release|output|checked|RESET XCHECK FAIL)", line):
            print(f"reset: {line}")
    summary = [line for line in lines if re.match(r"^checked [1-9]\d* samples, 0 unknown$", line)]
    verdicts = [line for line in lines if line.startswith("RESET XCHECK")]
    if verdicts != ["RESET XCHECK PASS"] or len(summary) != 1:
        print("RESET XCHECK FAIL")
        return 1
    print("RESET XCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
