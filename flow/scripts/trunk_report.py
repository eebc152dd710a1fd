#!/usr/bin/env python3
"""Trunk report: clock insertion and skew by clock and region, and the setup slack of every region's
enable at its gate, from the clock arrivals that flow/scripts/report.tcl writes for one corner."""

import argparse
import json
import statistics
import sys

INSERTION_PS = {"clk_core": 350.0, "clk_rx_e": 350.0, "clk_rx_w": 350.0, "clk_cfg": 420.0}
SKEW_PS = 80.0
JUDGED_CORNER = "SS"
# sign-off holds the registers' clock pins to 60 ps at TT; the tree holds the macros' to the same bar
CLOCK_SLEW_PS = 60.0
CLOCK_SLEW_CORNER = "TT"
BALANCED = ("register", "enable", "macro")


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def ps(value):
    return f"{value:.1f}"


def report(data, judged):
    sinks = data["sinks"]
    corner = data["corner"]
    failures = []
    lines = [f"Corner {corner}", "-" * len(f"Corner {corner}"), ""]

    domains = []
    for clock in sorted(INSERTION_PS):
        late = [sink["late"] for sink in sinks if sink["clock"] == clock and sink["kind"] in BALANCED]
        if not late:
            failures.append(f"{clock}: no clock pin reached")
            continue
        skew = max(late) - min(late)
        verdict = "met"
        if judged and (max(late) > INSERTION_PS[clock] or skew > SKEW_PS):
            verdict = "missed"
            failures.append(f"{clock}: insertion {ps(max(late))} ps (target {ps(INSERTION_PS[clock])}), skew {ps(skew)} ps")
        domains.append([clock, len(late), ps(min(late)), ps(statistics.mean(late)), ps(max(late)), ps(skew),
                        ps(INSERTION_PS[clock]), verdict if judged else "shown"])
    lines += [table(["clock", "pins", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)", "target (ps)", "result"], domains), ""]

    groups = {}
    for sink in sinks:
        if sink["kind"] in BALANCED:
            groups.setdefault((sink["clock"], sink["region"], "macros" if sink["kind"] == "macro" else "flops"), []).append(sink["late"])
    regions = []
    for (clock, region, kind), late in sorted(groups.items()):
        regions.append([clock, region, kind, len(late), ps(min(late)), ps(statistics.mean(late)), ps(max(late)),
                        ps(max(late) - min(late))])
    lines += [table(["clock", "region", "pins", "count", "min (ps)", "mean (ps)", "max (ps)", "spread (ps)"], regions), ""]

    enables = []
    for enable in sorted(data["enables"], key=lambda row: row["gate"]):
        leaves = [sink["late"] for sink in sinks
                  if sink["clock"] == enable["clock"] and sink["region"] == enable["region"] and sink["kind"] == "register"]
        below = statistics.mean(leaves) - enable["arrival"] if leaves else float("nan")
        slack = enable["slack"]
        if slack is None or slack < 0:
            failures.append(f"{enable['gate']}: enable setup slack {slack}")
        enables.append([enable["gate"].removesuffix(".u_gate"), enable["clock"], ps(enable["arrival"]), ps(below),
                        "none" if slack is None else ps(slack)])
    lines += [table(["gate", "clock", "gate arrival (ps)", "below the gate (ps)", "enable setup slack (ps)"], enables), ""]

    taps = [sink for sink in sinks if sink["kind"] == "divider"]
    for tap in taps:
        lines.append(f"The clk_cfg divider ({tap['pin']}) is clocked from the trunk root at {ps(tap['late'])} ps.")
    slews = []
    for kinds, label in ((("register", "enable"), "registers"), (("macro",), "macros")):
        pins = [sink for sink in sinks if sink["kind"] in kinds]
        if not pins:
            failures.append(f"{corner}: no clock pin of the {label}")
            continue
        worst = max(pins, key=lambda sink: sink["slew"])
        verdict = "shown"
        if corner == CLOCK_SLEW_CORNER:
            verdict = "met" if worst["slew"] <= CLOCK_SLEW_PS else "missed"
            if verdict == "missed":
                failures.append(f"{corner}: clock pin slew of the {label} {ps(worst['slew'])} ps at {worst['pin']} "
                                f"(target {ps(CLOCK_SLEW_PS)})")
        slews.append([label, len(pins), ps(worst["slew"]), worst["pin"],
                      ps(CLOCK_SLEW_PS) if corner == CLOCK_SLEW_CORNER else "none", verdict])
    lines += [table(["clock pins", "count", "worst slew (ps)", "at", "target (ps)", "result"], slews)]
    return "\n".join(lines), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="clock arrival JSON, one per corner")
    parser.add_argument("--out", help="write the report here as well")
    arguments = parser.parse_args()

    sections = ["Trunk report", "============", "",
                f"Targets at {JUDGED_CORNER}: insertion "
                + ", ".join(f"{clock} {ps(value)} ps" for clock, value in sorted(INSERTION_PS.items()))
                + f", skew {ps(SKEW_PS)} ps in each domain with the bus flops and the macros' clock pins, and"
                + f" every enable meeting setup at its gate; at {CLOCK_SLEW_CORNER}, clock pin slew of"
                + f" {ps(CLOCK_SLEW_PS)} ps on the registers and the macros. Arrivals are the latest at each clock pin, from the"
                  " clock's port.", ""]
    failures = []
    judged = False
    for path in arguments.arrivals:
        with open(path) as handle:
            data = json.load(handle)
        is_judged = data["corner"] == JUDGED_CORNER
        judged = judged or is_judged
        text, missed = report(data, is_judged)
        sections.append(text)
        failures += missed
    if not judged:
        failures.append(f"no arrivals at the {JUDGED_CORNER} corner")
    sections.append("")
    sections.append("Result: " + ("every target met" if not failures else "missed"))
    sections += [f"  {failure}" for failure in failures]
    text = "\n".join(sections) + "\n"
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
