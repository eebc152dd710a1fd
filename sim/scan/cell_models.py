#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import subprocess
import sys

LIBRARIES = [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    # the timing repairs of the tree and the ECO swap some cells to SLVT
    "asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]

# Yosys reads no clock-gating cell from the Liberty, so every ICG gets the project's own latch and AND
# model of the region gate's cell, renamed
CLOCK_GATE_MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cells", "ICGx2_ASAP7_75t_L.v")


def clock_gate(name):
    with open(CLOCK_GATE_MODEL) as model:
        text = model.read()
    return text.replace("ICGx2_ASAP7_75t_L", name)


# taps, fillers and decaps have no signal pins
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[LRS]+$")


def netlist_cells(path):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose cells must all have a model")
    parser.add_argument("--skip", action="append", default=[], help="cell modelled elsewhere")
    parser.add_argument("output")
    args = parser.parse_args()

    work = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(work, exist_ok=True)
    commands = []
    for name in LIBRARIES:
        source = os.path.join(args.platform, "lib/NLDM", name)
        target = os.path.join(work, name.removesuffix(".gz"))
        opener = gzip.open if name.endswith(".gz") else open
        with opener(source, "rb") as library, open(target, "wb") as copy:
            copy.write(library.read())
        commands.append(f"read_liberty -ignore_miss_func {target}")
    generated = os.path.join(work, "liberty_cells.v")
    commands.append(f"write_verilog -noattr {generated}")
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)

    with open(generated) as models:
        text = models.read()
    modules = re.split(r"(?m)^(?=module )", text)
    kept = []
    names = set()
    for module in modules:
        match = re.match(r"module (\S+)\(", module)
        if not match:
            continue
        if match.group(1) in args.skip:
            continue
        kept.append(module.rstrip() + "\n")
        names.add(match.group(1))

    with open(os.path.join(args.platform, "lib/NLDM", LIBRARIES[-1])) as library:
        clock_gates = sorted(set(re.findall(r"cell \((ICG\w+)\)", library.read())))
    for name in clock_gates:
        if name not in args.skip:
            kept.append(clock_gate(name))
            names.add(name)

    missing = []
    for path in args.netlist:
        for cell in sorted(netlist_cells(path) - names - set(args.skip)):
            if PHYSICAL.match(cell):
                kept.append(f"module {cell} ();\nendmodule\n")
                names.add(cell)
            elif cell != "oxheart_rpe":
                missing.append(cell)
    if missing:
        print("no model for " + " ".join(missing), file=sys.stderr)
        return 1

    with open(args.output, "w") as output:
        output.write("\n".join(kept))
    print(f"{len(names)} cell models in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
