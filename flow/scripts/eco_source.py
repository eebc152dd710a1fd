#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys


def patched_paths(patch_text):
    paths = set()
    for line in patch_text.splitlines():
        match = re.match(r"^\+\+\+ (\S+)", line)
        if match and match.group(1) != "/dev/null":
            paths.add(match.group(1).split("/", 1)[1])
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder that receives src/ and design.json")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    source = out / "src"
    patch = pathlib.Path(args.patch)
    if not patch.is_file():
        print(f"eco source: no patch {patch}", file=sys.stderr)
        return 1
    patch_text = patch.read_text()

    # the patch is written against the repository root and may touch rtl/, tb/ and design.json alone
    touched = patched_paths(patch_text)
    if not touched:
        print(f"eco source: {patch} changes no file", file=sys.stderr)
        return 1
    outside = sorted(path for path in touched if not re.match(r"^(rtl|tb)/", path) and path != "design.json")
    if outside:
        print(f"eco source: {patch} changes files outside rtl/, tb/ and design.json: {' '.join(outside)}",
              file=sys.stderr)
        return 1

    # fresh copy
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, source / folder)
    shutil.copy(args.design, source / "design.json")

    # No fuzz is accepted, so that a patch written against another revision of a file fails here.
    result = subprocess.run(
        ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(source),
         "-i", str(patch.resolve())],
        capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or re.search(r"FAILED|fuzz|reject|Reversed", result.stdout + result.stderr):
        print(result.stderr, end="", file=sys.stderr)
        print(f"eco source: {patch} does not apply cleanly", file=sys.stderr)
        return 1
    leftovers = sorted(str(path) for path in source.rglob("*") if path.suffix in (".rej", ".orig"))
    if leftovers:
        print(f"eco source: patch left {' '.join(leftovers)}", file=sys.stderr)
        return 1

    # the patched design description, with its files in the copy
    with open(source / "design.json") as handle:
        design = json.load(handle)
    with open(args.design) as handle:
        original = json.load(handle)
    if design["files"] != original["files"] or design["bench"]["files"] != original["bench"]["files"]:
        print(f"eco source: the patch changes the file lists of {args.design}, which the ECO's targets take from the "
              "unpatched one", file=sys.stderr)
        return 1
    listed = set(design["files"]) | set(design["bench"]["files"])
    added = sorted(path for path in touched if path not in listed and (source / path).suffix in (".sv", ".v", ".svh"))
    if added:
        print(f"eco source: the patch adds {' '.join(added)}, which {args.design} does not list", file=sys.stderr)
        return 1
    design["files"] = [str(source / path) if path.startswith("rtl/") else path for path in design["files"]]
    design["bench"]["files"] = [str(source / path) if path.startswith("tb/") else path
                                for path in design["bench"]["files"]]
    design["inc"] = [str(source / path) if re.match(r"^(rtl|tb)/", path) else path for path in design["inc"]]
    design["bench"]["inc"] = [str(source / path) if re.match(r"^(rtl|tb)/", path) else path
                              for path in design["bench"]["inc"]]
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).is_file():
            print(f"eco source: {path} is missing after the patch", file=sys.stderr)
            return 1
    with open(out / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    print(f"eco source: {patch} applied to {source}, {len(touched)} files changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
