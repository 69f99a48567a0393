#!/usr/bin/env python3
"""Flat SDC views of a level's constraints, and their check against the source constraints."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSION_SECONDS = 1800
TOLERANCE_PS = 0.1

# What a flat view may hold: SDC commands, object queries in brackets, names in braces
VIEW_COMMAND = re.compile(r"^(set_\w+|create_\w+|group_path|current_design|current_instance)$")
VIEW_QUERY = re.compile(r"^(get_\w+|all_\w+)$")
TCL_WORDS = {"set", "if", "expr", "dict", "source", "proc", "foreach", "lsearch", "lmap", "list"}


class Failure(Exception):
    pass


def shown(path):
    path = pathlib.Path(path).absolute()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def libraries(entries):
    """CORNER=FILE FILE ... options as a map from corner to files."""
    found = {}
    for entry in entries:
        corner, _, files = entry.partition("=")
        found.setdefault(corner, []).extend(files.split())
    return found


def session(command, script, environment, log, times, label):
    """One timer session; its time goes to the times file."""
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(shlex.split(command) + [str(script)], env=dict(os.environ, **environment),
                                    stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise Failure(f"{label}: the timer ran past {SESSION_SECONDS} s, see {shown(log)}")
    seconds = time.time() - start
    with open(times, "a") as record:
        record.write(f"{label} {seconds:.1f} s\n")
    if result.returncode != 0:
        raise Failure(f"{label}: the timer ended with {result.returncode}, see {shown(log)}")
    return seconds


def complete(path, label):
    if not path.is_file():
        raise Failure(f"{label}: no {path.name}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise Failure(f"{label}: {path.name} is cut short")
    return lines[:-1]


# Flat view

def outside_braces(line):
    """The line with every braced word emptied."""
    kept = []
    depth = 0
    for character in line:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth < 0:
                return None
        elif depth == 0:
            kept.append(character)
    return None if depth else "".join(kept)


def flat_problems(text):
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        bare = outside_braces(stripped)
        if bare is None:
            problems.append(f"line {number}: unbalanced braces")
            continue
        words = bare.split()
        if not VIEW_COMMAND.match(words[0]) or words[0] in TCL_WORDS:
            problems.append(f"line {number}: '{words[0]}' is no SDC command")
        for mark in ("$", ";", "\\"):
            if mark in bare:
                problems.append(f"line {number}: '{mark}' outside braces")
        for query in re.findall(r"\[(\S*)", bare):
            if not VIEW_QUERY.match(query):
                problems.append(f"line {number}: '[{query}' is no object query")
    return problems


def source_comments(lines, start, end):
    """Comments of the source between two of its constraints, as labels for the view.

    Top-level paragraphs are kept less any part that speaks of SIGNOFF_MODE. A
    one-line label with another paragraph after it labels nothing in the view and
    is left out. Indented comments are kept only right above the constraint.
    """
    paragraphs = []
    current = None
    for line in lines[start:end - 1]:
        if line.startswith("#"):
            if current is None:
                current = []
                paragraphs.append(current)
            current.append(line)
        else:
            current = None
    kept = []
    for paragraph in paragraphs:
        cut = next((index for index, line in enumerate(paragraph) if "SIGNOFF_MODE" in line), len(paragraph))
        if paragraph[:cut]:
            kept.append(paragraph[:cut])
    kept = [paragraph for index, paragraph in enumerate(kept)
            if len(paragraph) > 1 or index == len(kept) - 1]
    above = []
    index = end - 2
    while index >= start and lines[index].startswith((" ", "\t")) and lines[index].strip().startswith("#"):
        above.insert(0, lines[index].strip())
        index -= 1
    if above and "SIGNOFF_MODE" not in " ".join(above):
        if kept:
            kept[-1] = kept[-1] + above
        else:
            kept.append(above)
    return kept


def compose(records, source, header):
    sources = {}
    positions = {}
    title = []
    lines = source.read_text().splitlines()
    if lines and lines[0].startswith("#"):
        title = [lines[0]]
        positions[str(source.resolve())] = 1
    body = []
    for record in records:
        fields = record.split("\t")
        if len(fields) != 3:
            raise Failure(f"unparsed record {record!r}")
        file, line, text = fields[0], int(fields[1]), fields[2]
        comments = []
        if file:
            if file not in sources:
                sources[file] = pathlib.Path(file).read_text().splitlines()
            start = positions.get(file, 0)
            if line > start:
                comments = source_comments(sources[file], start, line)
                positions[file] = line
        if text.startswith("#"):
            comments.append([text])
            text = None
        for paragraph in comments:
            body.append("")
            body.extend(paragraph)
        if text is not None:
            body.append(text)
    return "\n".join(title + header + body) + "\n"


def write(args):
    out = pathlib.Path(args.out)
    work = pathlib.Path(args.work)
    out.mkdir(parents=True, exist_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    source = pathlib.Path(args.sdc).resolve()
    liberty = libraries(args.liberty)
    script = pathlib.Path(__file__).with_name("flat_sdc.tcl")
    for mode in args.modes:
        for corner in args.corners:
            if corner not in liberty:
                raise Failure(f"no Liberty files for the corner {corner}")
            name = f"{args.level}_{mode}_{corner}"
            records = work / f"{name}.records"
            records.unlink(missing_ok=True)
            environment = {
                "SDC_VIEW_LEFS": " ".join(args.lef), "SDC_VIEW_LIBERTY": " ".join(liberty[corner]),
                "SDC_VIEW_DEF": args.layout, "SDC_VIEW_SPEF": args.spef, "SDC_VIEW_MODE": mode,
                "SDC_VIEW_ROOT": str(ROOT), "SDC_VIEW_SOURCE": str(source),
                "SDC_VIEW_HELPERS": " ".join(args.helper), "SDC_VIEW_RECORDS": str(records),
            }
            seconds = session(args.timer, script, environment, work / f"{name}.log", work / "times.txt",
                              f"sdc_{mode}_{corner}")
            header = [f"# Generated by scripts/flat_sdc.py from {shown(source)} for the {mode} mode at "
                      f"{corner.upper()},",
                      f"# with the clock arrival of {shown(args.layout)} and {shown(args.spef)}.",
                      "# Edit the source and generate again."]
            text = compose(complete(records, name), source, header)
            problems = flat_problems(text)
            if problems:
                raise Failure(f"{name}: not flat\n" + "\n".join(problems))
            (out / f"{name}.sdc").write_text(text)
            print(f"wrote {out / name}.sdc in {seconds:.0f} s", flush=True)


# Check

def read_table(path, label):
    worst = None
    ports = {}
    for line in complete(path, label):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Failure(f"{label}: unparsed line {line!r} in {path.name}")
        if fields[0] == "worst":
            worst = (fields[2], fields[3])
        else:
            ports[fields[0]] = (fields[1], fields[2], fields[3])
    if worst is None:
        raise Failure(f"{label}: no worst slack in {path.name}")
    return worst, ports


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def difference(source, view):
    """Distance in ps of two slacks; infinite when only one of them is a number."""
    first, second = number(source), number(view)
    if first is None or second is None:
        return 0.0 if source == view else float("inf")
    return abs(first - second)


# Port delays: command, reference pin and ports, as the view and OpenSTA's write_sdc give them
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s.*?(?:\[get_ports \{([^}]*)\}\]|\[get_ports (\S+)\])\s*$")
REFERENCE = re.compile(r"-reference_pin (?:\[get_pins \{([^}]*)\}\]|\[get_pins (\S+)\])")


def port_pattern(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def delay_references(text, ports):
    """Reference pin of each port delay by command, port and side (min or max)."""
    found = {}
    for line in text.splitlines():
        match = DELAY.match(line.strip())
        if not match:
            continue
        reference = REFERENCE.search(line)
        reference = (reference.group(1) or reference.group(2)) if reference else "none"
        words = line.split()
        sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
        for pattern in (match.group(2) or match.group(3)).split():
            matcher = port_pattern(pattern)
            for port in (port for port in ports if matcher.match(port)):
                for side in sides:
                    found[match.group(1), port, side] = reference
    return found


def group_of(port):
    return port.split("[")[0]


def shown_slack(value):
    figure = number(value)
    return value if figure is None else f"{figure:.2f}"


def reading_warnings(log):
    lines = log.read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("sdc_view: reading"))
        end = next(index for index, line in enumerate(lines) if line == "sdc_view: read")
    except StopIteration:
        return ["the session did not finish reading the view"]
    return [line for line in lines[start + 1:end] if re.search(r"warning|error", line, re.I)]


def check_one(args, mode, corner, liberty, work, report):
    label = f"{mode} {corner.upper()}"
    view = pathlib.Path(args.views) / f"{args.level}_{mode}_{corner}.sdc"
    if not view.is_file():
        raise Failure(f"{label}: no view {shown(view)}")
    if corner not in liberty:
        raise Failure(f"{label}: no Liberty files for the corner")
    text = view.read_text()
    misses = [f"{label}: {problem}" for problem in flat_problems(text)]
    references = sorted(set(re.findall(r"-reference_pin (\[get_pins \{[^}]*\}\])", text)))
    script = pathlib.Path(__file__).with_name("flat_sdc_timing.tcl")
    common = {"SDC_VIEW_LIBERTY": " ".join(liberty[corner]), "SDC_VIEW_SPEF": args.spef,
              "SDC_VIEW_LEVEL": args.level, "SDC_VIEW_MODE": mode, "SDC_VIEW_ROOT": str(ROOT)}
    tables = {}
    seconds = {}
    for kind, timer in (("source", args.timer), ("view", args.plain_timer)):
        name = f"{kind}_{mode}_{corner}"
        table = work / f"{name}.tsv"
        table.unlink(missing_ok=True)
        environment = dict(common, SDC_VIEW_KIND=kind, SDC_VIEW_TABLE=str(table),
                           SDC_VIEW_SDC=str(pathlib.Path(args.sdc).resolve() if kind == "source" else view.resolve()),
                           SDC_VIEW_LEFS=" ".join(args.lef), SDC_VIEW_DEF=args.layout,
                           SDC_VIEW_NETLIST=args.netlist)
        try:
            seconds[kind] = session(timer, script, environment, work / f"{name}.log", work / "times.txt",
                                    f"check_{name}")
            tables[kind] = read_table(table, f"{label} {kind}")
        except Failure as failure:
            return misses + [str(failure)]
    warnings = reading_warnings(work / f"view_{mode}_{corner}.log")

    (worst_source, ports_source), (worst_view, ports_view) = tables["source"], tables["view"]
    misses += [f"{label}: reading the view: {line}" for line in warnings]
    for port in sorted(set(ports_source) ^ set(ports_view)):
        misses.append(f"{label}: {port} is timed under one set of constraints only")
    groups = {}
    largest = 0.0
    for port in sorted(set(ports_source) & set(ports_view)):
        for column, check in ((1, "setup"), (2, "hold")):
            gap = difference(ports_source[port][column], ports_view[port][column])
            largest = max(largest, gap)
            if gap > TOLERANCE_PS:
                misses.append(f"{label}: {port} {check} slack {ports_source[port][column]} under the source, "
                              f"{ports_view[port][column]} under the view")
        group = groups.setdefault(group_of(port), {"ports": 0, "rows": []})
        group["ports"] += 1
        group["rows"].append((ports_source[port][1], ports_view[port][1], ports_source[port][2], ports_view[port][2]))
    # OpenSTA keeps one reference pin for both sides of a port delay, so a view
    # line that lost its reference can time the same; each line is held to the
    # reference that the source gave the port.
    written = work / f"source_{mode}_{corner}.tsv.sdc"
    if not written.is_file():
        misses.append(f"{label}: the source session wrote no constraints")
    else:
        expected = delay_references(written.read_text(), ports_source)
        given = delay_references(text, ports_source)
        for key in sorted(set(expected) | set(given)):
            if expected.get(key) != given.get(key):
                misses.append(f"{label}: {key[0]} -{key[2]} of {key[1]} counts from "
                              f"{expected.get(key, 'no delay')} under the source, "
                              f"{given.get(key, 'no delay')} in the view")
    for column, check in ((0, "setup"), (1, "hold")):
        gap = difference(worst_source[column], worst_view[column])
        largest = max(largest, gap)
        if gap > TOLERANCE_PS:
            misses.append(f"{label}: worst {check} slack {worst_source[column]} under the source, "
                          f"{worst_view[column]} under the view")

    report.append("")
    report.append(f"{label}: {len(ports_source)} ports, source {seconds['source']:.0f} s, "
                  f"view {seconds['view']:.0f} s, largest difference {largest:.3f} ps")
    report.append(f"  view {shown(view)}, reference {', '.join(references) or 'none'}")
    report.append(f"  {'group':<14} {'ports':>5}  {'setup source':>12} {'setup view':>11}  "
                  f"{'hold source':>11} {'hold view':>10}")

    def worst(values):
        figures = [number(value) for value in values if number(value) is not None]
        return f"{min(figures):.2f}" if figures else (values[0] if values else "-")

    for group, data in sorted(groups.items()):
        columns = list(zip(*data["rows"]))
        pathless = sum(1 for row in data["rows"] if "no_path" in row)
        report.append(f"  {group:<14} {data['ports']:>5}  {worst(columns[0]):>12} {worst(columns[1]):>11}  "
                      f"{worst(columns[2]):>11} {worst(columns[3]):>10}"
                      + (f"  ({pathless} without a path)" if pathless else ""))
    report.append(f"  {'all endpoints':<14} {'':>5}  {shown_slack(worst_source[0]):>12} "
                  f"{shown_slack(worst_view[0]):>11}  {shown_slack(worst_source[1]):>11} "
                  f"{shown_slack(worst_view[1]):>10}")
    return misses


def check(args):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    liberty = libraries(args.liberty)
    name = pathlib.Path(args.report).stem
    report = [f"Flat SDC views of {args.level} in {shown(args.views)} against {shown(args.sdc)}",
              f"Layout {shown(args.layout)}, netlist {shown(args.netlist)}, parasitics {shown(args.spef)}",
              f"Slack of every port, setup and hold, must agree within {TOLERANCE_PS} ps."]
    misses = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                misses += check_one(args, mode, corner, liberty, work, report)
            except Failure as failure:
                misses.append(str(failure))
    report.append("")
    report += [f"MISS {miss}" for miss in misses[:40]]
    if len(misses) > 40:
        report.append(f"MISS and {len(misses) - 40} more")
    report.append(f"{name} {'FAIL' if misses else 'PASS'}")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
        command.add_argument("--level", required=True)
        command.add_argument("--sdc", required=True, help="the level's source constraints")
        command.add_argument("--layout", required=True, help="final DEF")
        command.add_argument("--spef", required=True)
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILES",
                             help="the Liberty files of one corner, separated by spaces")
        command.add_argument("--modes", nargs="+", default=["func", "shift"])
        command.add_argument("--work", required=True)
    commands.choices["write"].add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    commands.choices["write"].add_argument("--helper", nargs="*", default=[],
                                           help="Tcl files whose procedures run in the session")
    commands.choices["write"].add_argument("--out", required=True)
    commands.choices["check"].add_argument("--corners", nargs="+", default=["ss", "ff"])
    commands.choices["check"].add_argument("--plain-timer", required=True,
                                           help="command that runs a Tcl script in OpenSTA")
    commands.choices["check"].add_argument("--netlist", required=True)
    commands.choices["check"].add_argument("--views", required=True, help="folder of the flat views")
    commands.choices["check"].add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        if args.command == "write":
            write(args)
            return 0
        return check(args)
    except Failure as failure:
        print(f"flat_sdc: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
