#!/usr/bin/env python3
"""Port timing of the top's Liberty views beside that of the routed top."""

import argparse
import pathlib
import re
import sys

import netlist

TOLERANCE_PS = 3.0
STREAMS = (
    ("operand", re.compile(r"^op_")),
    ("command", re.compile(r"^cmd_(data|valid|ready)")),
    ("result", re.compile(r"^res_")),
    ("other", re.compile(r"")),
)
# Each figure: corner, direction, column, the worse end, and its name
FIGURES = (
    ("ss", "input", "late", max, "setup"),
    ("ss", "output", "late", max, "clock to output"),
    ("ff", "input", "early", max, "hold"),
    ("ff", "output", "early", min, "clock to output, early"),
)


def bench(args):
    """A module around the view whose ports meet the view's pins directly."""
    modules = netlist.read(args.netlist)
    top = modules[args.top]
    lines = [f"module {args.top}_bench (" + ", ".join(top.ports) + ");"]
    for port in top.ports:
        width = ""
        if port in top.ranges:
            msb, lsb = top.ranges[port]
            width = f" [{msb}:{lsb}]"
        lines.append(f"  {top.directions[port]}{width} {port};")
    connections = ", ".join(f".{port}({port})" for port in top.ports)
    lines.append(f"  {args.top} u_view ({connections});")
    lines.append("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


def read_table(path):
    rows = {}
    notes = {}
    with open(path) as table:
        header = None
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("#"):
                key, value = line[1:].split()
                notes[key] = float(value)
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"{path}: unparsed line {line!r}")
            rows[fields[0]] = dict(zip(header, fields))
    if "clk" not in rows:
        sys.exit(f"{path}: no clock latency")
    return rows, notes


def stream_of(port):
    name = port.split("[")[0]
    for stream, pattern in STREAMS:
        if pattern.match(name):
            return stream
    return "other"


def compare(args):
    tables = {}
    for corner in ("ss", "ff"):
        for timed in ("layout", "view"):
            tables[corner, timed] = read_table(getattr(args, f"{timed}_{corner}"))
    lines = []
    misses = []
    budgets = tables["ss", "layout"][1]

    lines.append(f"{'stream':9} {'figure':24} {'corner':6} {'ports':>5} {'view':>8} {'routed':>8} "
                 f"{'max diff':>8} {'budget':>7} {'slack':>7}")
    for corner, direction, column, worse, name in FIGURES:
        view, _ = tables[corner, "view"]
        layout, _ = tables[corner, "layout"]
        for stream, _pattern in STREAMS:
            ports = [port for port in layout if port != "clk" and stream_of(port) == stream
                     and layout[port]["direction"] == direction]
            compared = []
            for port in ports:
                routed = layout[port][column]
                viewed = view.get(port, {}).get(column, "")
                if (routed == "") != (viewed == ""):
                    misses.append(f"{port}: {name} at {corner} in only one of view and layout")
                    continue
                if routed == "":
                    continue
                slack = layout[port][f"slack_{column}"]
                compared.append((port, float(viewed), float(routed), float(slack)))
            if not compared:
                continue
            view_worst = worse(item[1] for item in compared)
            routed_worst = worse(item[2] for item in compared)
            port, *_ = max(compared, key=lambda item: abs(item[1] - item[2]))
            difference = max(abs(item[1] - item[2]) for item in compared)
            slack = min(item[3] for item in compared)
            budget = budgets.get(f"{stream}_budget", float("nan"))
            lines.append(f"{stream:9} {name:24} {corner:6} {len(compared):5d} {view_worst:8.1f} "
                         f"{routed_worst:8.1f} {difference:8.1f} {budget:7.1f} {slack:7.1f}")
            if difference > TOLERANCE_PS:
                misses.append(f"{stream} {name} at {corner}: view and layout differ by "
                              f"{difference:.1f} ps at {port}")
    for corner in ("ss", "ff"):
        viewed = tables[corner, "view"][0]["clk"]["late"]
        routed = float(tables[corner, "layout"][0]["clk"]["late"])
        mean = tables[corner, "layout"][1].get("mean_arrival", float("nan"))
        if viewed == "":
            misses.append(f"clock latency at {corner}: the view has no clock tree path")
            continue
        viewed = float(viewed)
        lines.append(f"clock latency at {corner}: view {viewed:.1f} ps, routed {routed:.1f} ps "
                     f"(latest register, no derate); budgets count from the mean arrival, {mean:.1f} ps")
        if abs(viewed - routed) > TOLERANCE_PS:
            misses.append(f"clock latency at {corner}: view {viewed:.1f} ps, routed {routed:.1f} ps")

    for miss in misses:
        lines.append(f"MISS {miss}")
    lines.append(f"tolerance {TOLERANCE_PS:.0f} ps")
    lines.append(f"{args.top}_liberty_check {'FAIL' if misses else 'PASS'}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench_parser = commands.add_parser("bench", help=bench.__doc__)
    bench_parser.add_argument("--top", default="boucle_mme", help="the top module")
    bench_parser.add_argument("--netlist", required=True)
    bench_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare", help="the table and its verdict")
    for corner in ("ss", "ff"):
        for timed in ("layout", "view"):
            compare_parser.add_argument(f"--{timed}-{corner}", required=True)
    compare_parser.add_argument("--top", default="boucle_mme", help="the top module, which names the verdict")
    compare_parser.add_argument("--report", required=True)
    args = parser.parse_args()
    {"bench": bench, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
