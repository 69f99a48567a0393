#!/usr/bin/env python3
"""Holds a placed compute tile to its floorplan and scan targets."""

import argparse
import math
import re
import sys

EDGES = {
    "west": ["op_data", "op_valid", "op_ready"],
    "south": ["acc_data", "acc_valid", "acc_ready", "job_valid", "job_offset",
              "job_count", "job_groups", "job_parity", "clk", "rst_n", "scan_en", "scan_in"],
    "north": ["scan_out"],
}
ROUTING_LAYERS = {"M1", "M2", "M3", "M4", "M5"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "SITE" and line.startswith("SITE"):
                    macro = ("site", words[1])
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[3]) if macro[0] == "site" else float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    text = open(path).read().replace("\\", "")
    layout = {"pins": {}, "components": {}, "nets": {}, "rows": []}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        layout["rows"].append([row.group(1)] + [int(v) for v in row.groups()[1:]])

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            layout["components"][words[1]] = words[2]

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = re.findall(r"LAYER (\S+)", entry)
        placed = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        location = (int(placed.group(1)), int(placed.group(2))) if placed else None
        layout["pins"][words[1]] = (layers, location)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layout["nets"][words[1]] = {
            "connections": connections,
            "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry)),
        }
    return layout


def base_name(pin):
    return pin.split("[")[0]


def check(layout, sizes, args):
    failures = []
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu

    # Square die
    if abs(width - height) > 1e-3:
        failures.append(f"die is {width:.3f} x {height:.3f} um, not square")

    # Utilization of cells and taps over the rows
    core = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        core += count_x * step_x / dbu * sizes.get(("site", site), 0)
    area = 0.0
    missing = set()
    for master in layout["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master]
    if missing:
        failures.append(f"no LEF size for {sorted(missing)[:5]}")
    utilization = 100 * area / core if core else 0
    if abs(utilization - args.utilization) > args.tolerance:
        failures.append(f"utilization {utilization:.1f}% is outside {args.utilization}% +- {args.tolerance}")

    # Pins by interface and edge
    edge_of = {port: edge for edge, ports in EDGES.items() for port in ports}
    for pin, (layers, location) in layout["pins"].items():
        if pin in ("VDD", "VSS"):
            if set(layers) != {"M5"}:
                failures.append(f"supply pin {pin} on {sorted(set(layers))}, not M5 alone")
            continue
        edge = edge_of.get(base_name(pin))
        if edge is None:
            failures.append(f"pin {pin} belongs to no interface")
            continue
        if location is None:
            failures.append(f"pin {pin} is not placed")
            continue
        x, y = location
        sides = {"west": abs(x - x0), "south": abs(y - y0), "north": abs(y1 - y), "east": abs(x1 - x)}
        nearest = min(sides, key=sides.get)
        if nearest != edge:
            failures.append(f"pin {pin} is on the {nearest} edge, not the {edge}")
        if set(layers) - ROUTING_LAYERS:
            failures.append(f"pin {pin} on {sorted(set(layers))}")
    clock = layout["pins"].get("clk", (None, None))[1]
    if clock and abs((clock[0] - x0) / dbu - width / 2) > args.clock_window:
        failures.append(f"clk is {(clock[0] - x0) / dbu:.2f} um along the south edge, not at its centre")

    # Routing layers of any wires
    for name, net in layout["nets"].items():
        if net["layers"] - ROUTING_LAYERS:
            failures.append(f"net {name} is routed on {sorted(net['layers'] - ROUTING_LAYERS)}")

    # Scan flops, clock gates, chains
    flops = {name for name, master in layout["components"].items() if master.startswith("SDFH")}
    plain = [name for name, master in layout["components"].items()
             if master.startswith(("DFF", "DHL", "DLL", "SDFL"))]
    if plain:
        failures.append(f"{len(plain)} flops or latches are not scan flops, such as {plain[0]}")
    gates = [name for name, master in layout["components"].items() if master.startswith("ICG")]
    if len(gates) != args.clock_gates:
        failures.append(f"{len(gates)} clock gates, not {args.clock_gates}")

    net_of = {}
    for name, net in layout["nets"].items():
        for instance, pin in net["connections"]:
            net_of[(instance, pin)] = name

    # Repair may put buffers or inverters into a link, so links are followed through them.
    def reached(net, seen=None):
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        ends = []
        for instance, pin in layout["nets"].get(net, {"connections": []})["connections"]:
            master = layout["components"].get(instance, "")
            if pin == "SI" or instance == "PIN":
                ends.append((instance, pin))
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                ends += reached(net_of.get((instance, "Y")), seen)
        return ends

    stitched = set()
    lengths = []
    for chain in range(args.chains):
        ends = reached(net_of.get(("PIN", f"scan_in[{chain}]")))
        length = 0
        while True:
            scan_inputs = [instance for instance, pin in ends if pin == "SI"]
            if len(scan_inputs) != 1:
                break
            flop = scan_inputs[0]
            if flop in stitched:
                failures.append(f"chain {chain} loops at {flop}")
                break
            stitched.add(flop)
            length += 1
            ends = reached(net_of.get((flop, "QN")))
        lengths.append(length)
        if len([end for end in ends if end[1] == "SI"]) > 1:
            failures.append(f"chain {chain} forks after {length} flops")
        if ("PIN", f"scan_out[{chain}]") not in ends:
            failures.append(f"chain {chain} does not end at scan_out[{chain}]")
    if flops - stitched:
        failures.append(f"{len(flops - stitched)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are unbalanced: {lengths}")

    summary = (f"die {width:.3f} x {height:.3f} um, utilization {utilization:.1f}%, "
               f"{len(flops)} scan flops in chains of {lengths}, {len(gates)} clock gates")
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--utilization", type=float, default=58.0)
    parser.add_argument("--tolerance", type=float, default=4.0,
                        help="points; taps and placement repair add to the synthesized area")
    parser.add_argument("--clock-window", type=float, default=1.0, help="um either side of the centre")
    parser.add_argument("--clock-gates", type=int, default=17)
    parser.add_argument("--chains", type=int, default=2)
    args = parser.parse_args()

    layout = read_def(args.def_file)
    failures, summary = check(layout, read_lef_sizes(args.lef_files), args)
    print(summary)
    for failure in failures:
        print("FAIL", failure)
    print("floorplan check", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
