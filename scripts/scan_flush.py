#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAMS = [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
CLOCK_GATE = "tests/scan/sg13g2_slgcp_1.v"

# bits that every chain must pass beyond its own length
PATTERN = 1100


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                continue
            index = int(fields[0][fields[0].index("[") + 1:fields[0].index("]")])
            chains[index] = (fields[1], int(fields[2]))
    if not chains:
        sys.exit(f"FAIL no scan chains in {path}")
    return chains


# Yosys models every Liberty cell but the clock gates, whose model is kept in
# tests/scan.
def cell_models(folder):
    path = os.path.join(folder, "sg13g2_cells.v")
    if os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(LIBERTY):
        return path
    os.makedirs(folder, exist_ok=True)
    subprocess.run(["yosys", "-q", "-p",
                    f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {path}"],
                   check=True)
    return path


def expected_chains(args):
    own = read_chains(args.chains)
    if args.level == "chan":
        return {index: (f"rlt_chan chain {index}", clock, length)
                for index, (clock, length) in own.items()}

    partition = read_chains(args.partition_chains)
    expected = {}
    for instance in range(4):
        for index, (clock, length) in partition.items():
            expected[4 * instance + index] = (f"u_chan{instance} chain {index}", clock, length)
    for index, (clock, length) in own.items():
        expected[index] = (f"rlt_top chain {index}", clock, length)
    return expected


def build(args, out):
    sources = [
        "tests/scan/scan_shift.sv",
        f"tests/scan/scan_{args.level}_tb.sv",
        cell_models(os.path.join(args.build, "cells")),
        CLOCK_GATE,
        os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    sources += [os.path.join(SRAM_DIR, name + ".v") for name in SRAMS]
    sources += [args.netlist] + ([args.partition] if args.partition else [])
    for source in sources:
        if not os.path.exists(source):
            sys.exit(f"FAIL missing input {source}")

    command = [
        "verilator", "--binary", "--timing", "-j", str(args.jobs), "--threads", "1",
        "--top-module", f"scan_{args.level}_tb", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
        "--Mdir", os.path.join(out, "obj"), "-o", "sim",
    ] + sources
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL Verilator could not build the bench, see {out}/build.log")
    return os.path.join(out, "obj", "sim")


def read_streams(path, chains):
    inputs = ["" for _ in range(chains)]
    outputs = ["" for _ in range(chains)]
    with open(path) as handle:
        for line in handle:
            scan_in, scan_out = line.split()
            for chain in range(chains):
                inputs[chain] += scan_in[chains - 1 - chain]
                outputs[chain] += scan_out[chains - 1 - chain]
    return inputs, outputs


# The first delay at which the output repeats the input bit for bit to the
# end of the run, or None if no delay holds over at least 64 bits.
def find_delay(scan_in, scan_out):
    cycles = len(scan_in)
    for delay in range(cycles - 64):
        if scan_out[delay:] == scan_in[:cycles - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["chan", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="rlt_chan netlist, in place of the top's black boxes")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--partition-chains", help="scan_chains.txt of rlt_chan")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", default="build/dft")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.level == "top" and not (args.partition and args.partition_chains):
        parser.error("the top needs --partition and --partition-chains")

    expected = expected_chains(args)
    chains = 4 if args.level == "chan" else 20
    os.makedirs(args.out, exist_ok=True)

    start = time.time()
    simulator = build(args, args.out)
    built = time.time()

    cycles = max(length for _, _, length in expected.values()) + PATTERN
    log = os.path.join(args.out, "shift.log")
    if os.path.exists(log):
        os.remove(log)
    with open(os.path.join(args.out, "sim.log"), "w") as sim_log:
        subprocess.run([simulator, f"+cycles={cycles}", f"+log={log}"],
                       stdout=sim_log, stderr=subprocess.STDOUT, check=False)
    finished = time.time()

    if not os.path.exists(log):
        sys.exit(f"FAIL the simulation wrote no shift log, see {args.out}/sim.log")
    inputs, outputs = read_streams(log, chains)
    if len(inputs[0]) != cycles:
        sys.exit(f"FAIL the simulation stopped after {len(inputs[0])} of {cycles} cycles")

    rows = []
    failures = 0
    for chain in range(chains):
        if chain not in expected:
            rows.append((chain, "-", "-", "-", "-", "-", "FAIL"))
            failures += 1
            continue
        path, clock, length = expected[chain]
        delay = find_delay(inputs[chain], outputs[chain])
        found = "-" if delay is None else str(delay + 1)
        compared = "-" if delay is None else str(cycles - delay)
        result = "pass" if delay is not None and delay + 1 == length else "FAIL"
        failures += result == "FAIL"
        rows.append((chain, path, clock, length, found, compared, result))

    header = ("chain", "path", "clock", "expected", "found", "bits", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    for chain, *_, result in rows:
        if result != "FAIL":
            continue
        sources = [(other, find_delay(inputs[other], outputs[chain])) for other in range(chains) if other != chain]
        sources = [f"scan_in[{other}] at length {delay + 1}" for other, delay in sources if delay is not None]
        lines.append(f"FAIL chain {chain}" + (f": its output carries {sources[0]}" if sources else ""))
    design = "rlt_chan" if args.level == "chan" else "rlt_top"
    lines.append(f"scan flush of {design}: {chains - failures} of {chains} chains pass, "
                 f"{cycles} shift cycles, build {built - start:.0f} s, run {finished - built:.1f} s")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
