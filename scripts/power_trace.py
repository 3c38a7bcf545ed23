#!/usr/bin/env python3
"""Register loads, SRAM accesses and bus toggles of the workload run, from a
VCD of the RTL under the bench (Verilator), and power by bank and unit from
a sign-off run's power/instances.tsv.

  power_trace.py build SRC OUT         bench with a dump of dut, workload run, OUT/workload.vcd
  power_trace.py report OUT SIGNOFF_DIR LEVEL   tables of that level (rlt_chan or rlt_top) in RST
"""
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
         "RM_IHPSG13_1P_512x64_c2_bm_bist"]
PERIOD_NS = 8.695
CHAN = "u_chan0"


def build(src, out):
    os.makedirs(out, exist_ok=True)
    design = json.load(open(os.path.join(src, "designs", "rlt_top.json")))
    sram_dir = os.path.join(KIT, "sg13g2_sram", "verilog")
    models = [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram_dir, name + ".v") for name in SRAMS]
    dump = os.path.join(out, "power_dump.sv")
    with open(dump, "w") as handle:
        handle.write("module power_dump;\n  initial begin\n"
                     f"    $dumpfile(\"{out}/workload.vcd\");\n"
                     "    $dumpvars(0, rlt_tb.dut);\n  end\nendmodule\n\n"
                     "module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, CLK, SCE);\n"
                     "  logic enable;\n  always_latch if (!CLK) enable = GATE | SCE;\n"
                     "  assign GCLK = CLK & enable;\nendmodule\n\n"
                     "module sg13g2_mux2_1 (output logic X, input logic A0, A1, S);\n"
                     "  assign X = S ? A1 : A0;\nendmodule\n")
    files = [os.path.join(src, name) for name in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--Mdir", os.path.join(out, "obj"),
               "-j", "4", "-o", "bench", "--top-module", "rlt_tb"]
    # the dump module reaches into the bench from a second top
    command = [c for c in command if c not in ("--top-module", "rlt_tb")]
    command += models + files + [dump]
    subprocess.run(command, check=True, stdout=open(os.path.join(out, "build.log"), "w"),
                   stderr=subprocess.STDOUT)
    log = open(os.path.join(out, "run.log"), "w")
    subprocess.run([os.path.join(out, "obj", "bench"), "+test=workload", f"+period_ns={PERIOD_NS}"],
                   check=True, cwd=src, stdout=log, stderr=subprocess.STDOUT)
    if "BENCH PASS" not in open(os.path.join(out, "run.log")).read():
        sys.exit("power_trace: the workload run did not pass")


def read_vcd(path, prefix, match):
    """Changes of the variables under prefix that match() names.

    Returns the cycle count and, for each key, the edges on which it took a
    new value, its bit toggles, its width, and the cycles in which a
    one-bit key was high at the falling clock edge."""
    keys = defaultdict(list)
    width = defaultdict(int)
    scope = []
    clock = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                full = ".".join(scope[1:] + [name])
                if full == "dut.clk_core":
                    clock = code
                if not full.startswith(prefix):
                    continue
                for key in match(full[len(prefix):]):
                    if key not in keys[code]:
                        keys[code].append(key)
                        width[key] += int(words[2])
            elif words[0] == "$enddefinitions":
                break
        if clock is None:
            sys.exit("power_trace: no dut.clk_core in the VCD")
        loads = defaultdict(int)
        toggles = defaultdict(int)
        high = defaultdict(int)
        last = {}
        value = {}
        level = {}
        edges = 0
        clock_value = "0"
        for line in handle:
            first = line[0]
            if first in "01xz":
                code, new = line[1:].strip(), first
            elif first == "b":
                new, code = line[1:].split()
            else:
                continue
            if code == clock:
                if new == "1" and clock_value == "0":
                    edges += 1
                elif new == "0" and clock_value == "1":
                    for key, bit in level.items():
                        high[key] += bit == "1"
                clock_value = new
                continue
            if code not in keys:
                continue
            old = value.get(code)
            value[code] = new
            for key in keys[code]:
                if width[key] == 1:
                    level[key] = new
                if old is None:
                    continue
                if last.get(key) != edges:
                    last[key] = edges
                    loads[key] += 1
                size = max(len(old), len(new))
                toggles[key] += sum(a != b for a, b in zip(old.rjust(size, "0"), new.rjust(size, "0")))
    return edges, loads, toggles, width, high


def read_instances(path):
    rows = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows.append((name, cell, float(total) * 1e3))
    return rows


CLOCK_CLASSES = [
    ("clock trunk to the partitions", r"^clock_(trunk|tap_trunk)"),
    ("delay chain ahead of the own tree", r"^clock_delay"),
    ("SRAM early taps", r"^clock_tap_"),
    ("tree leaves", r"^clkbuf_leaf_"),
    ("tree upper levels and gated nets", r"^clkbuf_"),
    ("tree balance loads and delays", r"^(clkload|delaybuf_)"),
]


SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh)")
SRAM_PINS = ("A_MEN", "A_REN", "A_WEN")
BUSES = {
    "rlt_top": [("LLR bus of u_chan%d" % index, "u_chan%d.llr_data" % index) for index in range(4)]
    + [("arbiter output (dec_llr_data)", "dec_llr_data"),
       ("crossing bus in (bm_wdata_in)", "bm_wdata_in"),
       ("crossing bus stage 1", "u_bmpipe.stage1_q"),
       ("crossing bus out (bm_wdata_out)", "bm_wdata_out")],
    "rlt_chan": [("LLR output (llr_data)", "llr_data")],
}


def bank_of(name):
    if not name.endswith("_reg"):
        return None
    base = re.sub(r"(\[\d+\])*_reg$", "", name)
    return base


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def report(vcd, signoff_dir, level, limit):
    figures = json.load(open(os.path.join(signoff_dir, "report.json")))
    figures = figures.get("figures", figures)
    rows = read_instances(os.path.join(signoff_dir, "power", "instances.tsv"))
    prefix = "dut." + (CHAN + "." if level == "rlt_chan" else "")
    out = []

    out.append("Groups (sign-off's power check, mW)\n")
    group = [(name, "%.2f" % figures[name + "_mw"]) for name in
             ("power", "clock_power", "sequential_power", "combinational_power", "macro_power")]
    out.append(table(("figure", "mW"), group))

    # flops and macros by unit from their names, clock tree by its builders' names
    units = defaultdict(lambda: [0, 0, 0.0])
    clock = defaultdict(lambda: [0, 0.0, defaultdict(int)])
    banks = defaultdict(lambda: [0, 0.0])
    partitions = 0
    for name, cell, power in rows:
        label = next((label for label, pattern in CLOCK_CLASSES if re.match(pattern, name)), None)
        if label:
            clock[label][0] += 1
            clock[label][1] += power
            clock[label][2][cell] += 1
            continue
        if "." in name:
            unit = name.split(".")[0]
            entry = units[unit]
            entry[2] += power
            if SEQUENTIAL.match(cell):
                entry[0] += 1
                bank = bank_of(name)
                if bank:
                    banks[bank][0] += 1
                    banks[bank][1] += power
            elif "lgcp" in cell:
                entry[1] += 1
            continue
        if cell == "rlt_chan":
            partitions += 1
            continue
        units["other cells (logic, repeaters, hold and port buffers)"][2] += power
    if partitions:
        own_macros = sum(p for n, c, p in rows if c.startswith("RM_IHPSG13"))
        units["%d partitions, each with the power of its own run" % partitions][2] = \
            figures["macro_power_mw"] - own_macros
    out.append("Units: flops, clock gates and macros by instance name; logic cells are flat\n")
    unit_rows = sorted(units.items(), key=lambda item: -item[1][2])
    out.append(table(("unit", "flops", "gates", "mW"),
                     [(u, v[0], v[1], "%.2f" % v[2]) for u, v in unit_rows]))
    out.append("Clock tree\n")
    clock_rows = [(label, clock[label][0], ", ".join("%d %s" % (n, c.replace("sg13g2_", ""))
                   for c, n in sorted(clock[label][2].items())), "%.2f" % clock[label][1])
                  for label, _ in CLOCK_CLASSES if label in clock]
    out.append(table(("part", "buffers", "cells", "mW"), clock_rows))

    buses = dict((path, label) for label, path in BUSES[level])
    macros = [name for name, cell, power in rows if cell.startswith("RM_IHPSG13")]

    def match(name):
        found = ["bus:" + name] if name in buses else []
        owner, _, pin = name.rpartition(".")
        if owner in macros and pin in SRAM_PINS:
            found.append(name)
        base = re.sub(r"(\[\d+\])+$", "", name)
        if base in banks:
            found.append(base)
        return found
    edges, loads, toggles, width, high = read_vcd(vcd, prefix, match)
    bank_rows = []
    missing = []
    for bank, (count, power) in sorted(banks.items(), key=lambda item: -item[1][1]):
        if bank not in width:
            missing.append(bank)
            continue
        bank_rows.append((bank, count, "%.3f" % power, "%.4f" % (loads[bank] / edges)))
    out.append("Register banks (%d cycles; share of cycles with a new value)\n" % edges)
    rest = bank_rows[limit:]
    if rest:
        bank_rows = bank_rows[:limit] + [("%d smaller banks" % len(rest), sum(r[1] for r in rest),
                                          "%.3f" % sum(float(r[2]) for r in rest), "")]
    out.append(table(("bank", "flops", "mW", "loads"), bank_rows))

    sram_rows = []
    for macro in macros:
        absent = [macro + "." + pin for pin in SRAM_PINS if macro + "." + pin not in width]
        if absent:
            missing += absent
            continue
        cells = [macro] + ["%.3f" % (high[macro + "." + pin] / edges) for pin in SRAM_PINS
                           if macro + "." + pin in width]
        power = next(p for n, c, p in rows if n == macro)
        sram_rows.append(cells + ["%.2f" % power])
    out.append("SRAM enables (share of cycles high)\n")
    out.append(table(("macro", "A_MEN", "A_REN", "A_WEN", "mW"), sram_rows))

    bus_rows = []
    for label, path in BUSES[level]:
        key = "bus:" + path
        if key not in width:
            missing.append(path)
            continue
        bus_rows.append((label, width[key], "%.4f" % (toggles[key] / width[key] / edges),
                         "%.4f" % (loads[key] / edges)))
    if missing:
        sys.exit("power_trace: not in the trace: " + ", ".join(missing[:10]))
    out.append("Wide buses (toggles per bit and cycle; share of cycles with any change)\n")
    out.append(table(("bus", "bits", "toggle rate", "changes"), bus_rows))
    return "\n".join(out), edges


def main():
    if sys.argv[1] == "build":
        build(os.path.abspath(sys.argv[2]), os.path.abspath(sys.argv[3]))
    elif sys.argv[1] == "report":
        text, _ = report(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]) if len(sys.argv) > 5 else 40)
        print(text)
    else:
        sys.exit("usage: power_trace.py build SRC OUT | report VCD SIGNOFF_DIR LEVEL [ROWS]")


if __name__ == "__main__":
    main()
