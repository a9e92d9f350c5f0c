"""Before-and-after table of an ECO on the top, for its run record.

    python3 scripts/eco_table.py [--markdown] BEFORE_BUILD AFTER_BUILD

Each BUILD is a build folder (or a clone's build link). BEFORE_BUILD holds release 1.0's sign-off of the top
(signoff/warbler_rru/report.json), checks across the hierarchy (checks/) and scan flush (scan_shift/chains.txt);
AFTER_BUILD holds the ECO's (signoff/warbler_rru_mask/report.json, checks_mask/, scan_shift_mask/chains.txt).
The same folder may serve as both. Prints an reStructuredText table; every figure that cannot be read stops the
script with an error rather than printing a blank. --markdown prints a Markdown table instead (for the README).
"""
import json
import os
import re
import sys


def report(path):
    with open(path) as handle:
        return json.load(handle)["figures"]


def log_figure(path, pattern):
    with open(path) as handle:
        text = handle.read()
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f"{path}: no line matches {pattern!r}")
    return float(match.group(1))


def chains(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if len(lengths) != 20:
        raise SystemExit(f"{path}: {len(lengths)} chains read, 20 expected")
    return lengths


def side(build, signoff, checks, scan):
    figures = report(os.path.join(build, "signoff", signoff, "report.json"))
    checks = os.path.join(build, checks)
    flat = r"setup WNS (-?[0-9.]+)"
    flat_hold = r"hold WNS (-?[0-9.]+)"
    return {
        "placed cells (top)": f"{figures['placed_cells']:,}",
        "registers (top netlist)": f"{figures['registers']:,}",
        "setup slack, sign-off, func slow (ns)": f"{figures['setup_slack_func_slow_1p08V_125C_ns']:+.3f}",
        "hold slack, sign-off, worst corner and mode (ns)": f"{figures['hold_slack_ns']:+.3f}",
        "flat setup WNS, func slow (ns)": f"{log_figure(os.path.join(checks, 'flat_timing_func-slow.log'), flat):+.3f}",
        "flat setup WNS, shift slow (ns)": f"{log_figure(os.path.join(checks, 'flat_timing_shift-slow.log'), flat):+.3f}",
        "flat hold WNS, func fast (ns)": f"{log_figure(os.path.join(checks, 'flat_timing_func-fast.log'), flat_hold):+.3f}",
        "flat hold WNS, shift fast (ns)": f"{log_figure(os.path.join(checks, 'flat_timing_shift-fast.log'), flat_hold):+.3f}",
        "clock skew, all flops and SRAMs, slow (ns)":
            f"{log_figure(os.path.join(checks, 'clock_report_slow.log'), r'skew over all flops and SRAMs (-?[0-9.]+)'):.3f}",
        "clock insertion, slow (ns)":
            f"{log_figure(os.path.join(checks, 'clock_report_slow.log'), r'clock report slow: insertion (-?[0-9.]+)'):.3f}",
        "clock skew, sign-off (ns)": f"{figures['clock_skew_ns']:.3f}",
        "worst clock slew, sign-off (ps)": f"{figures['clock_slew_ps']:.0f}",
        "power (mW)": f"{figures['power_mw']:.2f}",
        "wire length (um)": f"{figures['wire_length_um']:,.0f}",
        "_chains": chains(os.path.join(build, scan, "chains.txt")),
        "_figures": figures,
    }


def main():
    arguments = sys.argv[1:]
    markdown = "--markdown" in arguments
    arguments = [argument for argument in arguments if argument != "--markdown"]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    before = side(arguments[0], "warbler_rru", "checks", "scan_shift")
    after = side(arguments[1], "warbler_rru_mask", "checks_mask", "scan_shift_mask")
    rows = [(name, before[name], after[name]) for name in before if not name.startswith("_")]
    changed = [f"{index}: {before['_chains'][index]} to {after['_chains'][index]}"
               for index in sorted(before["_chains"]) if before["_chains"][index] != after["_chains"][index]]
    rows.append(("scan chains changed (flops)", "", "; ".join(changed) or "none"))
    for figure in ("cells_added", "cells_moved", "cells_removed", "cells_resized", "nets_rerouted"):
        rows.append((figure.replace("_", " ") + " (sign-off)", "", str(after["_figures"][figure])))
    if markdown:
        print("| figure | 1.0 | 1.1 |")
        print("| --- | --- | --- |")
        for row in rows:
            print("| " + " | ".join(cell or "" for cell in row) + " |")
        return
    widths = [max(len(row[column]) for row in rows + [("figure", "1.0", "1.1")]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(("figure", "1.0", "1.1"), widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
