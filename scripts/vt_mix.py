#!/usr/bin/env python3
"""Threshold mix of each level's own cells in its final netlist."""

import argparse
import collections
import re

import checks
import netlist

SLVT_MAX_PCT = 28.0
RVT_MIN_PCT = 35.0

# Physical cells carry no logic and are left out of the count, as are the
# hardened tiles and the SRAMs, which the top instantiates.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACROS = {"mme_tile", "fakeram_256x128"}


def mix(report, level, path):
    modules = netlist.read(path)
    if level not in modules:
        report.miss(f"{level}: no module {level} in {checks.relative(path)}")
        return
    counts = collections.Counter()
    for instance in modules[level].instances:
        master = instance.master
        if master in MACROS or PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            report.miss(f"{level}: cell {instance.name} of {master} has no threshold flavour")
            continue
        counts[flavour.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        report.miss(f"{level}: no cells counted")
        return
    share = {flavour: 100.0 * counts[flavour] / cells for flavour in ("R", "L", "SL")}
    report.line(f"{level} cells {cells} rvt {counts['R']} lvt {counts['L']} slvt {counts['SL']}")
    report.judge(f"vt_mix_slvt_{level}", share["SL"] <= SLVT_MAX_PCT,
                 f"SLVT {share['SL']:.1f}% of cells, limit {SLVT_MAX_PCT:.0f}%")
    report.judge(f"vt_mix_rvt_{level}", share["R"] >= RVT_MIN_PCT,
                 f"RVT {share['R']:.1f}% of cells, at least {RVT_MIN_PCT:.0f}%")
    report.line(f"{level} lvt {share['L']:.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", help="tile netlist in place of the final layout's")
    parser.add_argument("--top", help="top netlist in place of the final layout's")
    args = parser.parse_args()

    report = checks.Report("vt_mix")
    tile = report.need(args.tile or checks.final_layout(checks.TILE_LAYOUT)["netlist"])
    mix(report, checks.TILE, tile)
    top = report.need(args.top or checks.final_layout(checks.TOP_LAYOUT)["netlist"])
    mix(report, checks.netlist_top(report, top)[0], top)
    report.finish()


if __name__ == "__main__":
    main()
