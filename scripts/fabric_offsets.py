#!/usr/bin/env python3
"""Fabric clock offsets of the top at FF, from the views' port timing tables."""

import argparse
import pathlib

import checks
from view_compare import STREAMS, stream_of

# Hold slack at FF in ps, inputs (the fabric clock allowed early) and outputs
# (allowed late), with d = 0 and h = 0. Source: release 1.1's integration note,
# section Fabric clock offset, as corrected in release 1.4 to its views' FF
# figures, which are 0.10 to 0.15 ps under the layout's at three outputs. A
# later release must offer at least as much.
FLOOR_PS = {
    "operand": (20.7, 85.7),
    "command": (21.4, 71.7),
    "result": (20.8, 28.1),
    "other": (33.9, 45.5),
}
COLUMNS = ("port", "direction", "late", "early", "slack_late", "slack_early")

# Mean clock arrival at the top's registers at FF in ps, from release 1.1's
# views (run release_1_1), the mean_arrival line of the layout's FF table. The
# floor's offsets count from this mean.
RELEASE_1_1_MEAN_FF_PS = 258.52


def read_mean(report, path):
    """The mean clock arrival that a port timing table's delays count from."""
    for line in report.need(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["#", "mean_arrival"]:
            try:
                return float(words[2])
            except (IndexError, ValueError):
                break
    report.miss(f"{checks.relative(path)}: no mean_arrival line with a number")
    report.finish()


def read_table(report, path):
    """Rows of a port timing table by port; the clock's row is left out."""
    rows = {}
    header = None
    for number, line in enumerate(report.need(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if tuple(header) != COLUMNS:
                report.miss(f"{checks.relative(path)}: columns {header}, not {list(COLUMNS)}")
                report.finish()
            continue
        if len(fields) != len(header) or fields[1] not in ("input", "output"):
            report.miss(f"{checks.relative(path)}:{number}: unparsed line {line!r}")
            report.finish()
        if fields[0] != "clk":
            rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        report.miss(f"{checks.relative(path)}: no ports")
        report.finish()
    return rows


def offsets(report, layout_path, view_path):
    """Worst hold slack by stream and side, from the layout and from the view.

    The view's table is timed on an ideal clock at the pin and so carries no
    slack against the fabric. Each port's view slack is the layout's slack
    moved by the view's difference from the layout at that port: a later hold
    requirement at an input, or an earlier output, leaves less.
    """
    layout = read_table(report, layout_path)
    view = read_table(report, view_path)
    missing = sorted(set(layout) ^ set(view))
    if missing:
        report.miss(f"ports in only one of the layout's and the view's tables, such as {missing[:4]}")
    worst = {}
    untimed = []
    for port, row in sorted(layout.items()):
        if port not in view:
            continue
        figures = (row["slack_early"], row["early"], view[port]["early"])
        if not any(figures):
            untimed.append(port)
            continue
        try:
            slack, routed, viewed = (float(figure) for figure in figures)
        except ValueError:
            report.miss(f"{port}: hold figures {figures} (layout slack, layout, view), not three numbers")
            continue
        side = "early" if row["direction"] == "input" else "late"
        shift = routed - viewed if side == "early" else viewed - routed
        key = (stream_of(port), side)
        for source, value in (("layout", slack), ("view", slack + shift)):
            if (source, *key) not in worst or value < worst[source, *key][0]:
                worst[source, *key] = (value, port)
    if untimed:
        report.line(f"{len(untimed)} ports without a hold path in either table, left out: "
                    + " ".join(untimed))
    return worst


def top_views(report, folder):
    """The top's folder of a views folder: the one beside the tile's and the work folder."""
    if not folder.is_dir():
        report.miss(f"no views folder {checks.relative(folder)}")
        report.finish()
    found = sorted(path.name for path in folder.iterdir() if path.is_dir() and path.name not in (checks.TILE, "work"))
    if len(found) != 1:
        report.miss(f"{checks.relative(folder)} holds {len(found)} folders besides {checks.TILE} and work, "
                    f"not the top's alone: {found[:4]}")
        report.finish()
    return found[0]


def published(report, worst):
    """Offsets by stream from this release's mean, for a product that no floor covers.

    A negative figure is a hold miss at the pin with the fabric on the nominal
    clock, so each must be at least 0 ps.
    """
    report.line("hold slack at FF in ps with d = 0 and h = 0, inputs early and outputs late, from this "
                "release's mean; no earlier release's floor applies, and each figure must be at least 0 ps")
    report.line(f"{'stream':9} {'side':6} {'layout':>8} {'view':>8} {'layout port':18} view port")
    for stream, _pattern in STREAMS:
        for side in ("early", "late"):
            found = [worst.get((source, stream, side)) for source in ("layout", "view")]
            if None in found:
                report.miss(f"fabric_offsets_{stream}_{side}  no {'inputs' if side == 'early' else 'outputs'} "
                            f"of the {stream} stream in the layout's or the view's table")
                continue
            (routed, routed_port), (viewed, viewed_port) = found
            report.line(f"{stream:9} {side:6} {routed:8.2f} {viewed:8.2f} {routed_port:18} {viewed_port}")
            short = [source for source, value in (("layout", routed), ("view", viewed)) if value < 0]
            report.judge(f"fabric_offsets_{stream}_{side}", not short,
                         f"layout {routed:.1f} ps, view {viewed:.1f} ps, at least 0 ps"
                         + (f"; {', '.join(short)} below 0 ps" if short else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="views folder, such as build/views")
    parser.add_argument("--no-floor", action="store_true",
                        help="publish the offsets without release 1.1's floor, for a product that it does not cover")
    args = parser.parse_args()

    report = checks.Report("fabric_offsets")
    folder = checks.ROOT / args.views
    level = top_views(report, folder)
    compare = folder / "work" / level / "compare"

    # Layout behind the views
    manifest = report.need(folder / level / "MANIFEST.tsv")
    entries = [line.split("\t") for line in manifest.read_text().splitlines()
               if line.count("\t") == 3 and line.split("\t")[0].endswith("_ff.lib")]
    if len(entries) != 1:
        report.miss(f"{checks.relative(manifest)} lists {len(entries)} FF Liberty views, not one")
        report.finish()
    layout_folder = str(pathlib.Path(entries[0][3].split(",")[0].strip()).parent)
    report.judge("fabric_offsets_layout", layout_folder == f"build/{checks.TOP_LAYOUT}",
                 f"the FF Liberty view of {checks.relative(folder)} comes from {layout_folder}, "
                 f"top layout under check build/{checks.TOP_LAYOUT}")

    # Mean clock arrival
    mean_ss = read_mean(report, compare / "layout_ss.tsv")
    mean_ff = read_mean(report, compare / "layout_ff.tsv")
    if args.no_floor:
        report.line(f"mean clock arrival at the top's registers: {mean_ss:.2f} ps at SS, {mean_ff:.2f} ps at FF")
        published(report, offsets(report, compare / "layout_ff.tsv", compare / "view_ff.tsv"))
        report.finish()
    shift = mean_ff - RELEASE_1_1_MEAN_FF_PS
    report.line(f"mean clock arrival at the top's registers: {mean_ss:.2f} ps at SS, {mean_ff:.2f} ps at FF; "
                f"release 1.1's at FF {RELEASE_1_1_MEAN_FF_PS:.2f} ps, shift {shift:+.2f} ps")

    # A fabric that keeps release 1.1's clock, at release 1.1's mean plus t, is
    # clocked t - shift from this release's mean. Its inputs then hold while
    # t + d >= shift - slack, and its outputs while t + h <= slack + shift.
    worst = offsets(report, compare / "layout_ff.tsv", compare / "view_ff.tsv")
    report.line("hold slack at FF in ps with d = 0 and h = 0, inputs early and outputs late, "
                "against release 1.1's published floor; figures are compared at the floor's 0.1 ps")
    report.line("own: from this release's mean; 1.1: from release 1.1's mean, inputs less the shift "
                "and outputs plus the shift")
    report.line(f"{'stream':9} {'side':6} {'floor':>6} {'layout':>8} {'view':>8} {'layout1.1':>9} {'view1.1':>8} "
                f"{'layout port':18} view port")
    for stream, _pattern in STREAMS:
        for side, floor in zip(("early", "late"), FLOOR_PS[stream]):
            found = [worst.get((source, stream, side)) for source in ("layout", "view")]
            if None in found:
                report.miss(f"fabric_offsets_{stream}_{side}  no {'inputs' if side == 'early' else 'outputs'} "
                            f"of the {stream} stream in the layout's or the view's table")
                continue
            (routed, routed_port), (viewed, viewed_port) = found
            moved = -shift if side == "early" else shift
            figures = {"layout": routed, "view": viewed,
                       "layout from 1.1's mean": routed + moved, "view from 1.1's mean": viewed + moved}
            report.line(f"{stream:9} {side:6} {floor:6.1f} {routed:8.2f} {viewed:8.2f} {routed + moved:9.2f} "
                        f"{viewed + moved:8.2f} {routed_port:18} {viewed_port}")
            short = [source for source, value in figures.items() if float(f"{value:.1f}") < floor]
            report.judge(f"fabric_offsets_{stream}_{side}", not short,
                         f"layout {routed:.1f} ps, view {viewed:.1f} ps; from release 1.1's mean "
                         f"layout {routed + moved:.1f} ps, view {viewed + moved:.1f} ps; floor {floor:.1f} ps"
                         + (f"; {', '.join(short)} below the floor" if short else ""))
    report.finish()


if __name__ == "__main__":
    main()
