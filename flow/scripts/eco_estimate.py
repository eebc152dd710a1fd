#!/usr/bin/env python3

import argparse
import json
import sys

# figures that the patch must reproduce exactly
DATABASE_FIGURES = ["cells_added", "cells_removed", "nets_added", "nets_rerouted", "fillers_removed"]


def load(path):
    with open(path) as handle:
        return json.load(handle)


def merge(args):
    netlist = load(args.netlist)
    database = load(args.database)
    for key in DATABASE_FIGURES:
        if key not in database:
            print(f"eco estimate: {args.database} has no {key}", file=sys.stderr)
            return 1
    if database["cells_added"] != netlist["cells_added"]:
        print(f"eco estimate: the database adds {database['cells_added']} cells, the cones {netlist['cells_added']}",
              file=sys.stderr)
        return 1
    if database["nets_added"] != netlist["nets_added"]:
        print(f"eco estimate: the database adds {database['nets_added']} nets, the cones {netlist['nets_added']}",
              file=sys.stderr)
        return 1
    estimate = {"netlist": netlist, "database": database,
                "goals": {"cells_added": database["cells_added"], "nets_rerouted": database["nets_rerouted"]}}
    with open(args.out, "w") as handle:
        json.dump(estimate, handle, indent=1)
        handle.write("\n")

    lines = [
        "Functional ECO estimate",
        "",
        f"Base netlist:    {args.old}",
        f"Patched netlist: {args.new}",
        "",
        f"{'registers changed':28s} {netlist['registers_changed']:6d}",
        f"{'registers new':28s} {netlist['registers_new']:6d}",
        f"{'registers removed':28s} {netlist['registers_removed']:6d}",
        f"{'endpoints restructured':28s} {netlist['endpoints_restructured']:6d}  (proved equal, not patched)",
        f"{'gates added':28s} {netlist['gates_added']:6d}",
        f"{'tie cells added':28s} {netlist['ties_added']:6d}",
        f"{'nets added':28s} {netlist['nets_added']:6d}",
        f"{'cone leaves':28s} {netlist['leaf_connections']:6d}",
        f"{'synthesis cells left dead':28s} {netlist['synth_cells_dead']:6d}",
        "",
        f"{'cells_added':28s} {database['cells_added']:6d}",
        f"{'cells_removed':28s} {database['cells_removed']:6d}  (fillers aside)",
        f"{'nets_rerouted':28s} {database['nets_rerouted']:6d}",
        f"{'fillers removed':28s} {database['fillers_removed']:6d}",
        "",
        "Changed registers by unit:",
    ]
    for unit, count in netlist["changed_by_unit"].items():
        lines.append(f"  {unit:40s} {count:4d}")
    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def compare(args):
    estimate = load(args.estimate)["database"]
    patch = load(args.patch)
    differences = [f"{key} {patch.get(key)} against {estimate[key]}" for key in DATABASE_FIGURES
                   if patch.get(key) != estimate[key]]
    if patch.get("cells_moved") != 0:
        differences.append(f"cells_moved {patch.get('cells_moved')} against 0")
    for difference in differences:
        print(f"eco estimate: FAIL the patch gives {difference} of the estimate", file=sys.stderr)
    if differences:
        return 1
    print("eco estimate: the patch matches the estimate: " + ", ".join(f"{key} {patch[key]}" for key in DATABASE_FIGURES))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    merging = commands.add_parser("merge")
    merging.add_argument("--netlist", required=True)
    merging.add_argument("--database", required=True)
    merging.add_argument("--old", required=True)
    merging.add_argument("--new", required=True)
    merging.add_argument("--out", required=True)
    merging.add_argument("--text", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--estimate", required=True)
    comparing.add_argument("--patch", required=True)
    args = parser.parse_args()
    return merge(args) if args.command == "merge" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
