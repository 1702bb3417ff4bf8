#!/usr/bin/env python3
import argparse
import glob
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


def elaborate(sources, out_dir, timeout):
    """Write the RTL as plain Verilog processes that Icarus can read."""
    lib_dir = f"{PLATFORM_DIR}/lib/NLDM"
    libraries = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_2*.lib*"))
    libraries += [f"{lib_dir}/fakeram_256x64.lib", f"{lib_dir}/fakeram7_256x32.lib"]
    target = os.path.join(out_dir, "awg_top_elaborated.v")
    script = os.path.join(out_dir, "elaborate.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib -overwrite {library}\n")
        handle.write(f"read_slang --top awg_top {' '.join(sources)}\n")
        handle.write("hierarchy -check -top awg_top\nproc\nopt_clean\n")
        handle.write(f"write_verilog -noattr {target}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out_dir, "elaborate.log"), timeout)
    return target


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

        # Icarus cannot read every construct of the RTL, so the RTL is first
        # elaborated by Yosys into processes and multiplexers, with no
        # optimization. An unknown select then yields an unknown result where
        # an if statement in the RTL would have hidden it.
        design = args.sources
        if not args.netlist:
            design = [elaborate(args.sources, args.out, args.timeout)]

        binary = os.path.join(args.out, "awg_reset_tb.vvp")
        run(["iverilog", "-g2012", "-o", binary, "-s", "awg_reset_tb",
             args.bench, models, srams, *design],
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
