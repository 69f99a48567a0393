#!/usr/bin/env python3
"""Hold the placed top to its floorplan targets."""
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

CHANNEL_MAX = 12.0
RING = 12.0
RING_TOLERANCE = 0.25
CHANNEL_CELLS = re.compile(r"^(BUF|INV|HB|TAPCELL|FILLER|DECAP)")
# The spare groups at the channel crossings are kept for metal-only repeater
# fixes on the long tile wires, and their tie cell holds the buffers' inputs.
CHANNEL_SPARE_TIE = re.compile(r"^TIELO")
STRIP_PORTS = re.compile(r"^(cmd_|res_|busy|cmd_error|rst_n|scan_)")

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown layer {name}")
    return int(match.group(1))


def read_lef_macros(paths):
    """Size and signal pin boxes of each macro, in its own coordinates."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT":
                macros[name]["pins"].setdefault(pin, []).append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = []
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in body.split(";")[1:]:
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})

    pins = {}
    body = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in body.split(";")[1:]:
        name = re.search(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = {
                "layer": layer.group(1), "x": int(place.group(1)) / units, "y": int(place.group(2)) / units}

    supply_layers = set()
    if "SPECIALNETS" in text:
        body = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", body))
    return units, die, components, pins, supply_layers


def placed_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(pins, size, orient):
    """Edge of the placed macro that its signal pins face."""
    width, height = size
    sides = set()
    for name, rects in pins.items():
        if name in ("VDD", "VSS"):
            continue
        for x1, y1, x2, y2 in rects:
            if x1 <= 0.001:
                sides.add("W")
            elif x2 >= width - 0.001:
                sides.add("E")
            elif y1 <= 0.001:
                sides.add("S")
            elif y2 >= height - 0.001:
                sides.add("N")
    flip = {"N": {}, "FN": {"W": "E", "E": "W"}, "S": {"W": "E", "E": "W", "N": "S", "S": "N"},
            "FS": {"N": "S", "S": "N"}}
    if orient not in flip or len(sides) != 1:
        return None
    side = sides.pop()
    return flip[orient].get(side, side)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--tiles", type=int, required=True, help="tile instances in the netlist")
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    _, die, components, pins, supply_layers = read_def(args.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    limits = tomllib.loads(Path(args.limits).read_text())

    # Tile array
    tile_size = macros["mme_tile"]["size"]
    tiles = {}
    for component in components:
        if component["master"] == "mme_tile":
            index = re.search(r"g_tile\[(\d+)\]", component["name"])
            tiles[int(index.group(1))] = dict(component, box=placed_box(component, tile_size))
    count = args.tiles
    check("tiles", count in (12, 16) and sorted(tiles) == list(range(count)),
          f"{len(tiles)} tiles placed, {count} in the netlist")
    if count not in (12, 16) or sorted(tiles) != list(range(count)):
        return
    tile_rows = count // 4
    columns = sorted({round(tile["box"][0], 3) for tile in tiles.values()})
    rows = sorted({round(tile["box"][1], 3) for tile in tiles.values()})
    misplaced = [t for t, tile in tiles.items()
                 if len(columns) != 4 or len(rows) != tile_rows
                 or round(tile["box"][0], 3) != columns[t % 4] or round(tile["box"][1], 3) != rows[t // 4]]
    check("tile order", not misplaced, f"4 columns x {len(rows)} rows, row-major from the south-west" if not misplaced
          else f"tiles out of place: {misplaced}")
    wrong = [t for t, tile in tiles.items() if tile["orient"] != ("N" if t % 4 < 2 else "FN")]
    check("tile orientation", not wrong, "columns 0 and 1 R0, 2 and 3 MY" if not wrong
          else f"tiles turned wrongly: {wrong}")

    # Channels and ring
    gaps = []
    for t, tile in tiles.items():
        if t % 4 < 3:
            gaps.append((f"{t}-{t + 1}", tiles[t + 1]["box"][0] - tile["box"][2]))
        if t < count - 4:
            gaps.append((f"{t}-{t + 4}", tiles[t + 4]["box"][1] - tile["box"][3]))
    widest = max(gaps, key=lambda gap: gap[1])
    check("channels", widest[1] <= CHANNEL_MAX + 1e-6 and min(g for _, g in gaps) > 0,
          f"{min(g for _, g in gaps):.3f} to {widest[1]:.3f} um (widest between tiles {widest[0]})")
    ring = {"west": min(t["box"][0] for t in tiles.values()) - die[0],
            "east": die[2] - max(t["box"][2] for t in tiles.values()),
            "north": die[3] - max(t["box"][3] for t in tiles.values())}
    check("ring", all(abs(width - RING) <= RING_TOLERANCE for width in ring.values()),
          ", ".join(f"{side} {width:.3f} um" for side, width in ring.items()))
    array_bottom = min(t["box"][1] for t in tiles.values())

    # SRAMs
    sram = macros["fakeram_256x128"]
    srams = sorted((dict(c, box=placed_box(c, sram["size"])) for c in components
                    if c["master"] == "fakeram_256x128"), key=lambda c: c["box"][0])
    check("SRAM count", len(srams) == 2, f"{len(srams)} SRAMs")
    if len(srams) != 2:
        return
    upright = all(s["orient"] in ("N", "FN", "S", "FS") for s in srams)
    check("SRAM upright", upright, ", ".join(f"{s['name']} {s['orient']}" for s in srams))
    sides = [pin_side(sram["pins"], sram["size"], s["orient"]) for s in srams]
    check("SRAM pins face each other", sides == ["E", "W"], f"west SRAM pins {sides[0]}, east SRAM pins {sides[1]}")
    in_strip = all(s["box"][3] <= array_bottom and s["box"][1] >= die[1] for s in srams)
    middle = (srams[0]["box"][0] + srams[1]["box"][2]) / 2
    check("SRAMs in the strip", in_strip, f"tops at {max(s['box'][3] for s in srams):.3f} um, array from {array_bottom:.3f} um")
    check("SRAMs at the centre", abs(middle - die_width / 2) <= 1.0,
          f"pair centred at {middle:.3f} um, die centre {die_width / 2:.3f} um")
    gap = srams[1]["box"][0] - srams[0]["box"][2]
    check("fixup room between SRAMs", gap >= 20.0, f"{gap:.3f} um between them")

    # Pins by interface
    wrong = []
    for name, pin in pins.items():
        edge = ("W" if pin["x"] <= die[0] + 0.5 else "E" if pin["x"] >= die[2] - 0.5
                else "S" if pin["y"] <= die[1] + 0.5 else "N" if pin["y"] >= die[3] - 0.5 else "inside")
        operand = re.fullmatch(r"op_(?:data\[(\d+)\]|valid\[(\d+)\]|ready\[(\d+)\])", name)
        if operand:
            bit = operand.group(1)
            tile = int(bit) // 128 if bit is not None else int(operand.group(2) or operand.group(3))
            column = tile % 4
            box = tiles[tile]["box"]
            layer = "M4" if column in (0, 3) else "M6"
            if edge != ("W" if column < 2 else "E") or not box[1] <= pin["y"] <= box[3] or pin["layer"] != layer:
                wrong.append(f"{name} {edge} {pin['layer']} y={pin['y']:.2f}")
        elif name == "clk":
            if edge not in ("S", "W") or pin["x"] > ring["west"] or pin["y"] > array_bottom:
                wrong.append(f"clk {edge} at ({pin['x']:.2f}, {pin['y']:.2f})")
        elif STRIP_PORTS.match(name):
            if edge != "S":
                wrong.append(f"{name} {edge}")
            elif name.startswith("res_") and not srams[0]["box"][2] <= pin["x"] <= srams[1]["box"][0]:
                wrong.append(f"{name} not between the SRAMs")
            elif name.startswith("cmd_") and pin["x"] >= die_width / 2:
                wrong.append(f"{name} not west of centre")
        elif name not in ("VDD", "VSS"):
            wrong.append(f"{name} has no planned edge")
    check("pin sides", not wrong and len(pins) > 0,
          f"{len(pins)} pins by interface" if not wrong else f"{len(wrong)} misplaced, such as {wrong[:4]}")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    setup_script = Path(args.flow, "setup.tcl").read_text()
    ranges = re.search(r"set_routing_layers -signal (M\d+)-(M\d+) -clock (M\d+)-(M\d+)", setup_script)
    check("signal layers", bool(ranges) and layer_index(ranges.group(2)) <= layer_index(top_layer)
          and layer_index(ranges.group(4)) <= layer_index(top_layer),
          f"signal {ranges.group(1)}-{ranges.group(2)}, clock {ranges.group(3)}-{ranges.group(4)}, limit {top_layer}"
          if ranges else "no set_routing_layers in setup.tcl")
    high = [name for name, pin in pins.items()
            if name not in ("VDD", "VSS") and layer_index(pin["layer"]) > layer_index(top_layer)]
    check("pin layers", not high, f"all at or under {top_layer}" if not high else f"above {top_layer}: {high[:4]}")
    highest = max((layer_index(layer) for layer in supply_layers), default=0)
    check("supply layers", highest == layer_index(top_supply) and {"M8", "M9"} <= supply_layers,
          f"grid on {', '.join(sorted(supply_layers, key=layer_index))}, limit {top_supply}")

    # Channel and ring contents
    array_box = (min(t["box"][0] for t in tiles.values()), array_bottom,
                 max(t["box"][2] for t in tiles.values()), max(t["box"][3] for t in tiles.values()))
    channel_boxes = [(die[0], array_box[1], array_box[0], die[3]), (array_box[2], array_box[1], die[2], die[3]),
                     (array_box[0], array_box[3], array_box[2], die[3])]
    for t, tile in tiles.items():
        if t % 4 < 3:
            channel_boxes.append((tile["box"][2], tile["box"][1], tiles[t + 1]["box"][0], tile["box"][3]))
        if t < count - 4:
            channel_boxes.append((tile["box"][0], tile["box"][3], tile["box"][2], tiles[t + 4]["box"][1]))
        if t < count - 4 and t % 4 < 3:
            channel_boxes.append((tile["box"][2], tile["box"][3], tiles[t + 1]["box"][0], tiles[t + 4]["box"][1]))
    logic = [c for c in components if c["master"] not in macros and not CHANNEL_CELLS.match(c["master"])
             and not (CHANNEL_SPARE_TIE.match(c["master"]) and c["name"].startswith("spare_"))
             and any(b[0] <= c["x"] < b[2] and b[1] <= c["y"] < b[3] for b in channel_boxes)]
    check("channel and ring contents", not logic, "buffers, inverters, taps and spare ties only" if not logic
          else f"{len(logic)} logic cells, such as {[(c['name'], c['master']) for c in logic[:3]]}")

    # Bumps
    with open(args.bumps) as handle:
        bumps = list(csv.DictReader(handle))
    for s in srams:
        x1, y1, x2, y2 = s["box"]
        over = {b["net"] for b in bumps if x1 <= float(b["x"]) <= x2 and y1 <= float(b["y"]) <= y2}
        check(f"bumps over {s['name']}", over == {"VDD", "VSS"}, f"rails {sorted(over)}")
    pitches = set()
    for net in ("VDD", "VSS"):
        xs = sorted({round(float(b["x"]), 3) for b in bumps if b["net"] == net})
        ys = sorted({round(float(b["y"]), 3) for b in bumps if b["net"] == net})
        pitches |= {round(b - a, 3) for a, b in zip(xs, xs[1:])} | {round(b - a, 3) for a, b in zip(ys, ys[1:])}
    first_vdd = min(float(b["y"]) for b in bumps if b["net"] == "VDD")
    offsets = {round((float(b["y"]) - first_vdd) % 50.0, 3) for b in bumps if b["net"] == "VSS"}
    check("bump grid", pitches == {50.0} and offsets == {25.0},
          f"pitches {sorted(pitches)} um, VSS rows {sorted(offsets)} um from VDD")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL check could not run: {error!r}")
        failures.append("run")
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)
