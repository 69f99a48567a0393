#!/usr/bin/env python3
"""Operand inputs as one path across the boundary.

For a routed top and its tile: which tile registers end each operand input's
longest path at SS and its shortest at FF (flat timing), the tile model's
setup and hold arcs at the operand pins, and the hold cells between each
operand port and its tile pin. A report of the run, not a pass or fail check.
"""

import argparse
import collections
import gzip
import os
import pathlib
import re
import shlex
import statistics
import subprocess
import sys

import netlist

SESSION_SECONDS = 1800


def register_class(pin):
    """The staging or sequencer register that a tile pin path ends at."""
    name = pin.split("/", 1)[-1]
    for pattern, label in (("skid_data", "skid register"), ("g_quarter", "weight column"),
                           ("u_staging.activation", "activation register"),
                           ("u_sequencer", "sequencer register")):
        if pattern in name:
            return label
    return "other: " + re.sub(r"\[\d+\]", "[]", name)


def flat(args, out):
    """Both flat sessions, then the endpoint classes of the two arcs per port."""
    rows = {}
    for corner in ("ss", "ff"):
        table = out / f"flat_{corner}.tsv"
        table.unlink(missing_ok=True)
        environment = dict(os.environ, OPERAND_CORNER=corner, OPERAND_THREADS=str(args.threads),
                           OPERAND_TILE_NETLIST=str(args.tile_netlist), OPERAND_TILE_SPEF=str(args.tile_spef[corner]),
                           OPERAND_TOP_NETLIST=str(args.top_netlist), OPERAND_TOP_SPEF=str(args.top_spef[corner]),
                           OPERAND_SDC=str(args.sdc), OPERAND_TABLE=str(table))
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        command = shlex.split(args.timer) + [str(pathlib.Path(__file__).with_name("operand_paths.tcl"))]
        with open(out / f"flat_{corner}.log", "w") as log:
            result = subprocess.run(command, cwd=out, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
        if result.returncode != 0 or not table.exists():
            sys.exit(f"flat session at {corner} ended with {result.returncode}, see {out}/flat_{corner}.log")
        for line in table.read_text().splitlines():
            port, check, slack, pin = line.split("\t")
            rows.setdefault(port, {})[corner] = (float(slack), pin)
    lines = []
    pairs = collections.Counter()
    for port, by_corner in rows.items():
        if set(by_corner) != {"ss", "ff"}:
            sys.exit(f"{port} lacks a corner")
        pairs[(register_class(by_corner["ss"][1]), register_class(by_corner["ff"][1]))] += 1
    worst_setup = min(rows.items(), key=lambda item: item[1]["ss"][0])
    worst_hold = min(rows.items(), key=lambda item: item[1]["ff"][0])
    lines.append(f"flat timing of {len(rows)} operand inputs, setup at SS and hold at FF")
    lines.append("setup arc ends at / hold arc ends at: ports")
    for (setup, hold), count in pairs.most_common():
        lines.append(f"  {setup} / {hold}: {count}")
    differ = sum(count for (setup, hold), count in pairs.items() if setup != hold)
    lines.append(f"ports whose two arcs end at different registers: {differ}")
    for label, (port, by_corner), corner in (("worst setup", worst_setup, "ss"), ("worst hold", worst_hold, "ff")):
        slack, pin = by_corner[corner]
        lines.append(f"{label}: {port} {slack:+.1f} ps at {corner.upper()}, ends at {pin}")
    return lines


def liberty_arcs(path):
    """Setup and hold of each operand pin at the tables' first entry (the fastest data and clock slews), the larger of rise and fall."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    arcs = {}
    for match in re.finditer(r'pin\s*\(\s*"?(op_data\[\d+\]|op_valid)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        found = {}
        for kind in ("setup_rising", "hold_rising"):
            at = body.find(f"timing_type : {kind}")
            if at < 0:
                sys.exit(f"{path}: {match.group(1)} has no {kind} arc")
            following = re.search(r"timing\s*\(\s*\)", body[at:])
            block = body[at:at + following.start()] if following else body[at:]
            firsts = [float(re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)[0])
                      for values in re.findall(r'values\s*\(\s*"([^"]*)"', block)]
            if not firsts:
                sys.exit(f"{path}: {match.group(1)} {kind} has no table")
            found[kind] = max(firsts)
        arcs[match.group(1)] = found
    if len(arcs) != 129:
        sys.exit(f"{path}: {len(arcs)} operand pins, not 129")
    return arcs


def arcs(args):
    lines = ["tile model arcs at the operand pins, at the tables' first slew (ps)"]
    for corner, path in (("SS", args.tile_lib_ss), ("FF", args.tile_lib_ff)):
        table = liberty_arcs(path)
        for kind in ("setup_rising", "hold_rising"):
            values = [pins[kind] for pins in table.values()]
            lines.append(f"  {corner} {kind.split('_')[0]}: mean {statistics.mean(values):.1f} max {max(values):.1f} "
                         f"(op_data[114] {table['op_data[114]'][kind]:.1f})")
    return lines


def hold_cells(args):
    """Cells between each operand port and the tile pin it feeds, from the top's netlist."""
    top = netlist.read(args.top_netlist)["boucle_mme"]
    loads = collections.defaultdict(list)
    for instance in top.instances:
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                loads[bit].append((instance, pin, position))
    counts = collections.Counter()
    total = 0
    masters = collections.Counter()
    for port in [bit for name in top.ports if name.startswith(("op_data", "op_valid"))
                 and top.directions[name] == "input" for bit in top.bits(name)]:
        net, holds = port, 0
        for _ in range(64):
            sinks = [(instance, pin) for instance, pin, _ in loads[net] if pin not in ("Y",)]
            if len(sinks) != 1:
                sys.exit(f"{port}: net {net} has {len(sinks)} loads")
            instance, pin = sinks[0]
            if instance.master == "mme_tile":
                break
            if not instance.master.startswith("BUF"):
                sys.exit(f"{port}: {instance.name} ({instance.master}) is not a buffer")
            if instance.name.startswith("hold"):
                holds += 1
                masters[instance.master] += 1
            net = instance.pins["Y"][0]
        else:
            sys.exit(f"{port}: no tile pin within 64 cells")
        counts[holds] += 1
        total += holds
    lines = [f"hold cells between the {sum(counts.values())} operand ports and their tile pins: {total}"]
    lines.append("  ports by hold cells: " + ", ".join(f"{n} cells {counts[n]}" for n in sorted(counts)))
    lines.append("  by cell: " + ", ".join(f"{m} {c}" for m, c in masters.most_common()))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--tile-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--tile-spef", type=pathlib.Path, required=True, help="at SS, or at every corner")
    parser.add_argument("--tile-spef-ff", type=pathlib.Path)
    parser.add_argument("--tile-lib-ss", type=pathlib.Path, required=True)
    parser.add_argument("--tile-lib-ff", type=pathlib.Path, required=True)
    parser.add_argument("--top-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--top-spef", type=pathlib.Path, required=True, help="at SS, or at every corner")
    parser.add_argument("--top-spef-ff", type=pathlib.Path)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.tile_spef = {"ss": args.tile_spef, "ff": args.tile_spef_ff or args.tile_spef}
    args.top_spef = {"ss": args.top_spef, "ff": args.top_spef_ff or args.top_spef}
    for name in ("tile_netlist", "tile_lib_ss", "tile_lib_ff", "top_netlist", "sdc"):
        setattr(args, name, getattr(args, name).resolve())
    for spefs in (args.tile_spef, args.top_spef):
        for corner in spefs:
            spefs[corner] = spefs[corner].resolve()
    for path in (args.tile_netlist, args.tile_lib_ss, args.tile_lib_ff, args.top_netlist, args.sdc,
                 *args.tile_spef.values(), *args.top_spef.values()):
        if not path.is_file():
            sys.exit(f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"operand paths of {args.label}"] + arcs(args) + hold_cells(args) + flat(args, args.out)
    (args.out / "operand_paths.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
