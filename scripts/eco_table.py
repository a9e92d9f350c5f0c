"""Before-and-after table of an ECO on the top, for its run record.

    python3 scripts/eco_table.py [--markdown] [--releases BEFORE AFTER] BEFORE_BUILD AFTER_BUILD

Each BUILD is a build folder (or a clone's build link). BEFORE_BUILD holds the earlier release's sign-off of the
top, checks across the hierarchy and scan flush, AFTER_BUILD the later release's; the same folder may serve as
both. The releases are 1.0 and 1.1 unless --releases names others: 1.0 reads signoff/warbler_rru, checks/ and
scan_shift/, 1.1 signoff/warbler_rru_mask, checks_mask/ and scan_shift_mask/, 1.2 signoff/warbler_rru_first,
checks_first/ and scan_shift_first/, and 2.0, a rebuild, the folders of 1.0. With 1.2 or 2.0 the table adds the
bench's latency for each count of erased tracks in the erased_latency run, for 1.0 and 1.1 from make erased-latency
of their commits (signoff/erased_latency_1.x), and the spare cells of each level from the final netlists. Prints an
reStructuredText table; every figure that cannot be read stops the script with an error rather than printing a
blank. --markdown prints a Markdown table instead (for the README).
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


RELEASES = {
    "1.0": ("warbler_rru", "checks", "scan_shift"),
    "1.1": ("warbler_rru_mask", "checks_mask", "scan_shift_mask"),
    "1.2": ("warbler_rru_first", "checks_first", "scan_shift_first"),
    "2.0": ("warbler_rru", "checks", "scan_shift"),
}
WITH_ERASED = ("1.2", "2.0")
ERASED = range(9)


def bench(build, release, figures):
    """Slice, close and latency figures of the bench, with latency for each count of erased tracks."""
    rows = {}
    for name in ("slice_cycles", "latency_cycles", "close_cycles"):
        if f"bench_{name}" not in figures:
            raise SystemExit(f"{release}: no figure bench_{name}")
        rows[f"bench {name} (cycles)"] = str(int(figures[f"bench_{name}"]))
    if release in WITH_ERASED:
        values = [figures.get(f"bench_latency_cycles_e{erased}") for erased in ERASED]
    else:
        path = os.path.join(build, "signoff", f"erased_latency_{release}", "bench",
                            "run.test=erased_latency,request=fixed.log")
        values = [log_figure(path, rf"FIGURE latency_cycles_e{erased} (\d+)") for erased in ERASED]
    if None in values:
        raise SystemExit(f"{release}: the latency of some count of erased tracks is missing")
    rows["bench latency_cycles by erased tracks, e 0 to 8 (cycles)"] = " ".join(str(int(value)) for value in values)
    return rows


def spares(build, signoff):
    """Spare groups and cells in the final netlist of each level (the top's configuration, and head_channel)."""
    counts = []
    for level in ("head_channel", signoff):
        path = os.path.join(build, "signoff", level, "layout", "final.v")
        with open(path) as handle:
            names = re.findall(r"^\s*sg13g2_\w+\s+(spare_(\d+)_\w+)", handle.read(), re.MULTILINE)
        counts.append(f"{len({group for _, group in names})} groups, {len(names)} cells")
    return counts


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
        "spare cells, partition": spares(build, signoff)[0],
        "spare cells, top": spares(build, signoff)[1],
        "_chains": chains(os.path.join(build, scan, "chains.txt")),
        "_figures": figures,
    }


def main():
    arguments = sys.argv[1:]
    markdown = "--markdown" in arguments
    arguments = [argument for argument in arguments if argument != "--markdown"]
    releases = ("1.0", "1.1")
    if arguments[:1] == ["--releases"]:
        releases = tuple(arguments[1:3])
        arguments = arguments[3:]
    if len(arguments) != 2 or any(release not in RELEASES for release in releases):
        raise SystemExit(__doc__)
    before = side(arguments[0], *RELEASES[releases[0]])
    after = side(arguments[1], *RELEASES[releases[1]])
    rows = [(name, before[name], after[name]) for name in before if not name.startswith("_")]
    if any(release in WITH_ERASED for release in releases):
        before_bench = bench(arguments[0], releases[0], before["_figures"])
        after_bench = bench(arguments[1], releases[1], after["_figures"])
        rows += [(name, before_bench[name], after_bench[name]) for name in before_bench]
    changed = [f"{index}: {before['_chains'][index]} to {after['_chains'][index]}"
               for index in sorted(before["_chains"]) if before["_chains"][index] != after["_chains"][index]]
    rows.append(("scan chains changed (flops)", "", "; ".join(changed) or "none"))
    for figure in ("cells_added", "cells_moved", "cells_removed", "cells_resized", "nets_rerouted"):
        if figure not in after["_figures"]:
            continue
        rows.append((figure.replace("_", " ") + " (sign-off)", "", str(after["_figures"][figure])))
    titles = ("figure",) + releases
    if markdown:
        print("| " + " | ".join(titles) + " |")
        print("| --- | --- | --- |")
        for row in rows:
            print("| " + " | ".join(cell or "" for cell in row) + " |")
        return
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(titles, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
