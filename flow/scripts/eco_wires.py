#!/usr/bin/env python3

import argparse
import json
import re
import sys


# routing of every signal net in a DEF, as its text after the pin list
def def_routes(path):
    routes = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no NETS section")
    for entry in re.split(r"\n(?=\s*- )", match.group(1)):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        wiring = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b.*", entry, re.S)
        routes[name.group(1)] = re.sub(r"\s+", " ", wiring.group(0)).strip(" ;") if wiring else ""
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--rerouted", required=True, help="nets whose wires the route removed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        base = def_routes(args.base_def)
        routed = def_routes(args.routed_def)
    except ValueError as error:
        print(f"eco wires: {error}", file=sys.stderr)
        return 1
    with open(args.rerouted) as handle:
        rerouted = {line.strip() for line in handle if line.strip()}
    changed = sorted(name for name in routed if name in base and routed[name] != base[name])
    added = sorted(name for name in routed if name not in base)
    removed = sorted(name for name in base if name not in routed)
    unrouted = sorted(name for name, wiring in routed.items() if not wiring)
    # The router may move wires of nets that it was not asked to route, to make room for those it was.
    neighbours = [name for name in changed if name.replace("\\", "") not in {net.replace("\\", "") for net in rerouted}]
    figures = {
        "nets_rewired": len(changed) + len(added),
        "nets_changed": len(changed),
        "nets_new": len(added),
        "nets_removed": len(removed),
        "nets_rewired_unasked": len(neighbours),
        "nets_without_wires": len(unrouted),
        "unasked": neighbours,
        "without_wires": unrouted,
    }
    with open(args.out, "w") as handle:
        json.dump(figures, handle, indent=1)
        handle.write("\n")
    print("eco wires: " + ", ".join(f"{key} {value}" for key, value in figures.items() if isinstance(value, int)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
