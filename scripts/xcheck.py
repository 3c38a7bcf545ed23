#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_DIR = os.path.join(KIT, "sg13g2_stdcell", "verilog")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram")
SRAMS = [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
BENCH = "tests/xcheck/xcheck_tb.sv"


def models():
    files = [os.path.join(CELL_DIR, "sg13g2_stdcell.v"), os.path.join(CELL_DIR, "sg13g2_udp.v"),
             os.path.join(SRAM_DIR, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    return files + [os.path.join(SRAM_DIR, "verilog", name + ".v") for name in SRAMS]


def compile_icarus(sources, out, name):
    image = os.path.join(out, name + ".vvp")
    log = os.path.join(out, name + ".log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", image] + sources
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return image if result.returncode == 0 else None, log


# Only messages on the design's own files are shown. The kit's cell models
# raise a "sorry" for every edge path with ifnone, which is harmless here.
def design_messages(log, design_files):
    messages = []
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            if any(line.startswith(path + ":") for path in design_files) and "sorry: constant selects" not in line:
                if line not in messages:
                    messages.append(line)
    return messages


def apply_case(case, out):
    with open(case) as handle:
        header = dict(re.findall(r"^# (\w+): (.*)$", handle.read(), re.M))
    original = header.get("file")
    if not original or not os.path.exists(original):
        sys.exit(f"FAIL {case} names no RTL file to patch")
    patched = os.path.join(out, "case", os.path.basename(original))
    os.makedirs(os.path.dirname(patched), exist_ok=True)
    with open(patched, "w") as handle:
        subprocess.run(["sed", "-f", case, original], stdout=handle, check=True)
    with open(original) as first, open(patched) as second:
        if first.read() == second.read():
            sys.exit(f"FAIL {case} leaves {original} unchanged")
    print(f"{case}: {original} patched into {patched}")
    return original, patched


# Yosys's front end writes the elaborated RTL as plain Verilog, with the kit
# cells and SRAMs left as instances for their own models.
def elaborate(files, out):
    elaborated = os.path.join(out, "rlt_top_elaborated.v")
    libraries = [CELL_LIBERTY] + [os.path.join(SRAM_DIR, "lib", name + "_typ_1p20V_25C.lib") for name in SRAMS]
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += (f"read_slang --keep-hierarchy --ignore-assertions --top rlt_top {' '.join(files)}; "
               f"hierarchy -check -top rlt_top; simplemap t:$bwmux; write_verilog -noattr {elaborated}")
    log = os.path.join(out, "elaborate.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL the RTL could not be elaborated, see {log}")
    return elaborated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="rlt_top netlist; without it the RTL is simulated")
    parser.add_argument("--partition", help="rlt_chan netlist, in place of the top's black boxes")
    parser.add_argument("--case", help="sed script that patches one RTL file (tests/cases/xcheck_*)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.netlist and not args.partition:
        parser.error("a netlist needs --partition")
    if args.netlist and args.case:
        parser.error("a case patches the RTL, not a netlist")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    if args.netlist:
        sources = [BENCH, args.netlist, args.partition] + models()
        for source in sources:
            if not os.path.exists(source):
                sys.exit(f"FAIL missing input {source}")
        image, log = compile_icarus(sources, args.out, "netlist")
        if image is None:
            sys.exit(f"FAIL Icarus could not compile the netlists, see {log}")
        source_name = f"netlists {args.netlist} and {args.partition}"
    else:
        with open("designs/rlt_top.json") as handle:
            files = json.load(handle)["files"]
        if args.case:
            original, patched = apply_case(args.case, args.out)
            files = [patched if path == original else path for path in files]
        image, log = compile_icarus([BENCH] + files + models(), args.out, "rtl")
        source_name = "RTL"
        if image is None:
            messages = design_messages(log, files)
            if not messages:
                sys.exit(f"FAIL Icarus could not compile the RTL, see {log}")
            print("Icarus cannot read the RTL as written:")
            for message in messages:
                print("  " + message)
            image, log = compile_icarus([BENCH, elaborate(files, args.out)] + models(), args.out, "elaborated")
            if image is None:
                sys.exit(f"FAIL Icarus could not compile the elaborated RTL, see {log}")
            source_name = "RTL as elaborated by read_slang"
    built = time.time()

    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    finished = time.time()
    output = result.stdout + result.stderr
    with open(os.path.join(args.out, "sim.log"), "w") as handle:
        handle.write(output)

    lines = [line for line in output.splitlines() if re.match(r"^(\w+(\[\d\])?\s+(known|X in)|xcheck:|(core|clk_reg) side)", line)]
    verdict = [line for line in lines if line.startswith("xcheck:")]
    print(f"four-state reset check of the {source_name}")
    print("\n".join(lines))
    print(f"build {built - start:.0f} s, run {finished - built:.0f} s")
    if len(verdict) != 1 or not verdict[0].startswith("xcheck: PASS"):
        if not verdict:
            print(f"FAIL the simulation ended without a verdict, see {args.out}/sim.log")
        sys.exit(1)


if __name__ == "__main__":
    main()
