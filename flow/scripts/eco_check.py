#!/usr/bin/env python3

import argparse
import gzip
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Cones, Netlist, NetlistError, Structure, endpoints, functional_changes, read_liberty  # noqa: E402


def unescaped(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# placement of every component in a DEF, fillers aside
def def_components(path):
    components = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", line)
            if not match:
                continue
            name, master, rest = match.groups()
            if master.startswith("FILLER"):
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            components[name] = (master, place.groups() if place else None)
    if not components:
        raise NetlistError(f"{path} has no COMPONENTS")
    return components


def check_placement(base_def, patched_def, added):
    base = def_components(base_def)
    patched = def_components(patched_def)
    failures = []
    moved = [name for name in base if name in patched and base[name] != patched[name]]
    removed = [name for name in base if name not in patched]
    new = [name for name in patched if name not in base]
    for name in moved[:10]:
        failures.append(f"start cell {name} changed from {base[name]} to {patched[name]}")
    if len(moved) > 10:
        failures.append(f"{len(moved)} start cells changed in all")
    if sorted(new) != sorted(added):
        failures.append(f"the DEF has {len(new)} new cells, the patch reports {len(added)}")
    unplaced = [name for name in new if patched[name][1] is None or patched[name][1][0] != "PLACED"]
    if unplaced:
        failures.append(f"{len(unplaced)} new cells are not placed, first {unplaced[0]}")
    print(f"eco check: placement, {len(base)} start cells, {len(moved)} moved or changed, {len(removed)} removed, "
          f"{len(new)} added")
    return failures


# Each chain from its scan_in port to its scan_out port, through buffers only, one scan input after another.
def check_chains(netlist, chains):
    cones = Cones(netlist, Structure())
    failures = []
    stitched = set()
    scan_flops = {name for name, instance in netlist.instances.items()
                  if instance["master"].startswith(("SDFH", "DFFASRHQN"))}
    for chain in chains["chains"]:
        index = chain["index"]
        names = [unescaped(name) for name in chain["flops"]]
        if chain["length"] != len(names) or chain["inversions"] != len(names):
            failures.append(f"chain {index} gives length {chain['length']} for {len(names)} flops")
        if len(names) > chains["chain_limit"]:
            failures.append(f"chain {index} holds {len(names)} flops")
        previous = ("port", f"scan_in[{index}]")
        for name in names:
            if name not in netlist.instances:
                failures.append(f"chain {index}: no flop {name}")
                break
            if name in stitched:
                failures.append(f"chain {index}: {name} is in two chains")
            stitched.add(name)
            pins = netlist.instances[name]["pins"]
            if netlist.instances[name]["master"].startswith("DFFASRHQN"):
                # a flop with an asynchronous reset takes its scan input through the mux ahead of D
                mux = netlist.driver.get(cones.source(pins["D"]))
                if mux is None or mux[0] == "port" or not netlist.instances[mux[0]]["master"].startswith("AO22"):
                    failures.append(f"chain {index}: {name} has no scan mux")
                    break
                pins = {"SI": netlist.instances[mux[0]]["pins"]["B1"], "SE": netlist.instances[mux[0]]["pins"]["B2"]}
            source = netlist.driver.get(cones.source(pins.get("SI", "")))
            if source != previous:
                failures.append(f"chain {index} is broken ahead of {name}: SI comes from {source}, not {previous}")
                break
            enable = netlist.driver.get(cones.source(pins.get("SE", "")))
            if enable != ("port", "scan_en"):
                failures.append(f"chain {index}: SE of {name} comes from {enable}")
            previous = (name, "QN")
        else:
            output = f"scan_out[{index}]"
            gate = netlist.driver.get(cones.source(output))
            if gate is None or gate[0] == "port" or not netlist.instances[gate[0]]["master"].startswith("AND2"):
                failures.append(f"chain {index}: {output} is not driven by its gate")
            elif netlist.driver.get(cones.source(netlist.instances[gate[0]]["pins"]["A"])) != previous:
                failures.append(f"chain {index} does not end on {names[-1] if names else 'its scan_in'}")
    excluded = {unescaped(name) for name in chains["excluded"]}
    left = sorted(scan_flops - stitched - excluded)
    if left:
        failures.append(f"{len(left)} scan flops are in no chain, first {left[0]}")
    print(f"eco check: scan, {len(chains['chains'])} chains, {len(stitched)} flops stitched, {len(excluded)} excluded")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist of the patched database")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--nets", required=True, help="nets that the patch touched")
    parser.add_argument("--added", required=True, help="cells that the patch added")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--patched-def", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    library = {}
    logic_libraries = []
    for path in args.liberty:
        cells = read_liberty(path)
        library.update(cells)
        if any(cell["kind"] in ("logic", "buffer") for cell in cells.values()):
            if path.endswith(".gz"):
                plain = os.path.join(args.work, os.path.basename(path)[:-3])
                with gzip.open(path, "rb") as source, open(plain, "wb") as target:
                    shutil.copyfileobj(source, target)
                path = plain
            logic_libraries.append(path)
    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.chains) as handle:
        chains = json.load(handle)
    with open(args.nets) as handle:
        touched = {unescaped(line.strip()) for line in handle if line.strip()}
    with open(args.added) as handle:
        added = [line.strip() for line in handle if line.strip()]

    failures = []
    try:
        failures += check_placement(args.base_def, args.patched_def, added)
        patched = Netlist(args.patched, library)
        synth = Netlist(args.synth, library)
        failures += check_chains(patched, chains)

        # The cones to prove: every changed and new register, and every endpoint whose cone in the patched
        # database passes a net or a cell that the patch touched.
        patched_cones = Cones(patched, Structure())
        synth_cones = Cones(synth, Structure())
        # scan inputs, clocks and the scan outputs belong to scan and the clock tree, not to the function
        patched_points = {point: net for point, net in endpoints(patched).items()
                          if point[2] not in ("SI", "SE", "CLK", "rclk", "wclk")
                          and not (point[0] == "port" and point[1].startswith("scan_out"))}
        synth_points = endpoints(synth)
        added_names = {unescaped(name) for name in added}
        selected = {("flop", unescaped(name), "D") for name in plan["registers_changed"] + plan["registers_new"]}
        for point, net in patched_points.items():
            pending = [net]
            seen = set()
            while pending and point not in selected:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in touched:
                    selected.add(point)
                    break
                driver = patched.driver.get(current)
                if driver is None or driver[0] == "port":
                    continue
                if driver[0] in added_names:
                    selected.add(point)
                    break
                if patched.kind(driver[0]) in ("flop", "latch", "macro", "gate"):
                    continue
                instance = patched.instances[driver[0]]
                pending += [input_net for pin, input_net in instance["pins"].items()
                            if patched.direction(instance["master"], pin) == "input"]
        selected = sorted(selected)
        missing = [point for point in selected if point not in patched_points or point not in synth_points]
        for point in missing:
            failures.append(f"endpoint {' '.join(point)} is missing from one netlist")
        pairs = [(patched_points[point], synth_points[point]) for point in selected if point not in missing]
        differ = functional_changes(patched, patched_cones, synth, synth_cones, pairs, logic_libraries, args.work)
        proved = [point for point in selected if point not in missing]
        for index in sorted(differ):
            failures.append(f"the cone of {' '.join(proved[index])} differs from the patched RTL's")
        print(f"eco check: function, {len(proved)} endpoints proved against the patched RTL's netlist, "
              f"{len(differ)} differ")
    except NetlistError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"eco check: FAIL {failure}")
    if failures:
        print(f"eco check: {len(failures)} failures")
        return 1
    print("eco check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
