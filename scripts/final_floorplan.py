#!/usr/bin/env python3
"""Tile utilization and the channels between tiles, from the final DEFs."""

import argparse
import json
import re

import checks

UTILIZATION_PCT = 58.0
# The tile is sized from its synthesized area with scan. Taps, the clock tree
# and repair add to it, so the target is held within the same 4 points that the
# placed tile's floorplan check allows.
UTILIZATION_TOLERANCE = 4.0
CHANNEL_MAX_UM = 12.0
COLUMNS = 4


def lef_sizes(paths):
    """Area of each macro and site in um2."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise SystemExit(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    layout = {
        "dbu": int(units.group(1)),
        "die": [int(value) for value in die.groups()],
        "rows": re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+)", text, re.M),
        "components": [],
    }
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit(f"{path}: unparsed component '{entry.strip()[:80]}'")
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(placed.group(1)), int(placed.group(2))) if placed else None
        layout["components"].append((words[1].replace("\\", ""), words[2], location))
    if len(layout["components"]) != int(section.group(1)):
        raise SystemExit(f"{path}: {len(layout['components'])} components read, "
                         f"{section.group(1)} declared")
    return layout


def utilization(report, layout, sizes):
    core = 0.0
    for site, across, up in layout["rows"]:
        if site not in sizes:
            report.miss(f"no LEF size for site {site}")
            return
        core += int(across) * int(up) * sizes[site]
    area = 0.0
    unknown = set()
    for _, master, _ in layout["components"]:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master]
    if unknown:
        report.miss(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
        return
    if core == 0.0:
        report.miss("the tile DEF has no rows")
        return
    share = 100.0 * area / core
    report.line(f"tile cells and taps {area:.1f} um2 on {core:.1f} um2 of rows")
    report.judge("floorplan_tile_utilization", abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                 f"{share:.1f}%, target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE:.0f} points")


def channels(report, top, tile, tiles):
    """Tiles in 4 columns and as many rows as the design's count fills, with the channels between them."""
    if tiles <= 0 or tiles % COLUMNS:
        report.miss(f"{tiles} tiles do not fill {COLUMNS} columns")
        return
    tile_rows = tiles // COLUMNS
    dbu = top["dbu"]
    side_x = (tile["die"][2] - tile["die"][0]) / tile["dbu"]
    side_y = (tile["die"][3] - tile["die"][1]) / tile["dbu"]
    boxes = []
    for name, master, location in top["components"]:
        if master != "mme_tile":
            continue
        if location is None:
            report.miss(f"tile {name} is not placed")
            continue
        x, y = location[0] / dbu, location[1] / dbu
        boxes.append((x, y, x + side_x, y + side_y))
    if len(boxes) != tiles:
        report.miss(f"{len(boxes)} placed tiles, not {tiles}")
        return
    rows = sorted({round(box[1], 3) for box in boxes})
    columns = sorted({round(box[0], 3) for box in boxes})
    if len(rows) != tile_rows or len(columns) != COLUMNS:
        report.miss(f"tiles stand in {len(rows)} rows and {len(columns)} columns, "
                    f"not a {COLUMNS} x {tile_rows} array")
        return
    report.line(f"tile {side_x:.3f} x {side_y:.3f} um, columns at {columns} um, rows at {rows} um")
    gaps = [columns[i + 1] - (columns[i] + side_x) for i in range(COLUMNS - 1)]
    gaps += [rows[i + 1] - (rows[i] + side_y) for i in range(tile_rows - 1)]
    report.line("channels " + " ".join(f"{gap:.3f}" for gap in gaps) + " um (between columns, then rows)")
    report.judge("floorplan_channel_width", max(gaps) <= CHANNEL_MAX_UM + 1e-6,
                 f"widest {max(gaps):.3f} um, limit {CHANNEL_MAX_UM:.0f} um")
    report.judge("floorplan_channel_overlap", min(gaps) > 0.0, f"narrowest {min(gaps):.3f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs with the site")
    parser.add_argument("--tile", help="tile DEF in place of the final layout's")
    parser.add_argument("--top", help="top DEF in place of the final layout's")
    parser.add_argument("--tiles", type=int, help="tile count in place of the design's")
    args = parser.parse_args()

    report = checks.Report("final_floorplan")
    sizes = lef_sizes(report.need(path) for path in args.lef)
    configuration = checks.Configuration(report, checks.TOP_LAYOUT)
    checks.check_tile_layout(report, configuration)

    # Tile count from the design's RTL. The engine's own design is read without
    # an input line, so that the sixteen-tile products keep their reports.
    path = checks.design_file(report, configuration, listed=False)
    design = json.loads(path.read_text())
    files = [report.need(checks.ROOT / name, listed=False) for name in design["files"]]
    engine = checks.design_engine(report, design, files, args.tiles)
    if engine.instance:
        report.line(f"{engine.described(checks.relative(path))}, so {COLUMNS} columns x "
                    f"{engine.tiles // COLUMNS} rows")

    tile = read_def(report.need(args.tile or checks.final_layout(checks.TILE_LAYOUT)["def"]))
    utilization(report, tile, sizes)
    top = read_def(report.need(args.top or checks.final_layout(checks.TOP_LAYOUT)["def"]))
    channels(report, top, tile, engine.tiles)
    report.finish()


if __name__ == "__main__":
    main()
