#!/usr/bin/env python3
"""Threshold mix of one level's final netlist for its hand-off views."""

import argparse
import pathlib

import checks
import vt_mix


class ViewReport(checks.Report):
    """A report at a path of its own, outside the own checks' folder."""

    def __init__(self, name, path):
        self.name = name
        self.path = pathlib.Path(path)
        self.path.unlink(missing_ok=True)
        self.lines = []
        self.misses = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = ViewReport(f"{args.level}_vt_mix", args.report)
    report.line(f"{args.level} threshold mix, counted as the own check vt_mix counts it")
    report.line(f"left out: cells matching {vt_mix.PHYSICAL.pattern} (taps, fill and decaps), "
                f"and instances of {', '.join(sorted(vt_mix.MACROS))} (hardened tiles and SRAMs)")
    report.line(f"limits: SLVT at most {vt_mix.SLVT_MAX_PCT:.0f}%, RVT at least {vt_mix.RVT_MIN_PCT:.0f}%")
    vt_mix.mix(report, args.level, report.need(args.netlist))
    report.finish()


if __name__ == "__main__":
    main()
