#!/usr/bin/env python3
"""Spare cell clusters of the tile and the top, from the final DEFs."""

import argparse
import collections
import pathlib
import re

import checks

SUFFIX = "_ASAP7_75t_R"
CLUSTER = {
    "inv_0": "INVx2", "inv_1": "INVx2",
    "buf_0": "BUFx4", "buf_1": "BUFx4",
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "and2": "AND2x2", "or2": "OR2x2", "xor2": "XOR2x1", "xnor2": "XNOR2x1",
    "aoi21": "AOI21x1", "oai21": "OAI21x1", "ao22": "AO22x1", "aoi22": "AOI22x1",
    "flop_0": "SDFHx1", "flop_1": "SDFHx1",
    "tie": "TIELOx1",
}
CHANNEL_GROUP = {"buf_0": "BUFx4", "buf_1": "BUFx4", "tie": "TIELOx1"}
CLUSTER_NAME = re.compile(r"spare_(\d+)_(\w+)")
GROUP_NAME = re.compile(r"spare_channel_(\d+)_(\w+)")

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"SDFH")
# Cells that a scan link, the scan enable or the ungated clock may pass through
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")

# Limits
# The plan's grids of about 24 um pitch leave every cell about 24 um (Manhattan)
# from a cluster, and the one column on the centre line of the gap between the
# SRAMs about 28 um. The limits add 2 um for the clusters' moves to free sites.
TILE_LIMIT_UM = 26.0
STRIP_LIMIT_UM = 26.0
GAP_LIMIT_UM = 30.0
# A cluster goes in as one row segment of 9.18 um, and legalization moves its
# cells by a few rows, so it stays together within 8 rows and 15 um.
CLUSTER_ROWS = 8
CLUSTER_WIDTH_UM = 15.0

SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "PROPERTYDEFINITIONS",
                    "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "PINPROPERTIES", "STYLES")
HEADER = re.compile(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TECHNOLOGY|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID|HISTORY)"
                    r"\b.*;")
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ [^;]*)?) ;")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTIONS = re.compile(r"(?:\( \S+ \S+ \)\s*)*")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ROUTE_LINE = re.compile(r"(\+|NEW |\( [-\d*])")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def unescape(name):
    return name.replace("\\", "")


def read_lefs(report, paths):
    """Size, class and pin directions of each macro, and the size of each site."""
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        for line in open(report.need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": "", "pins": {}}
                macros[words[1]] = macro
                site = pin = None
            elif words[0] == "SITE" and len(words) == 2:
                site = words[1]
                macro = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros, sites


class Layout:
    """Components, rows and net connections of one DEF; lengths in um."""

    def __init__(self, report, path):
        self.report = report
        self.path = report.need(path)
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.declared = {}
        self.read()

    def unparsed(self, number, text):
        self.report.miss(f"{checks.relative(self.path)}:{number}: unparsed line '{text[:100]}'")
        self.report.finish()

    def read(self):
        section = None
        statement = []
        net = None
        connecting = False
        ended = False
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                text = line.strip()
                if section is None:
                    if not text or text.startswith("#"):
                        continue
                    words = text.split()
                    if words[0] in ("COMPONENTS", "PINS", "NETS") + SKIPPED_SECTIONS:
                        section = words[0]
                        if len(words) >= 2 and words[1].isdigit():
                            self.declared[section] = int(words[1])
                    elif text == "END DESIGN":
                        ended = True
                    elif HEADER.fullmatch(text):
                        self.header(words)
                    else:
                        self.unparsed(number, text)
                elif text == f"END {section}":
                    if statement or (section == "NETS" and net is not None):
                        self.unparsed(number, text)
                    section = None
                elif section in SKIPPED_SECTIONS or not text:
                    continue
                elif section == "NETS":
                    if text.startswith("- "):
                        if net is not None:
                            self.unparsed(number, text)
                        name, _, text = text[2:].partition(" ")
                        net = unescape(name)
                        self.nets[net] = []
                        connecting = True
                    elif net is None:
                        self.unparsed(number, text)
                    if connecting:
                        head, plus, _ = text.partition("+")
                        body = head.strip().removesuffix(";").strip()
                        if not CONNECTIONS.fullmatch(body):
                            self.unparsed(number, text)
                        for instance, pin in CONNECTION.findall(body):
                            connection = (unescape(instance), unescape(pin))
                            self.nets[net].append(connection)
                            self.pin_net[connection] = net
                        if plus or text.endswith(";"):
                            connecting = False
                    elif not ROUTE_LINE.match(text):
                        self.unparsed(number, text)
                    if text.endswith(";"):
                        net = None
                        connecting = False
                else:
                    statement.append(text)
                    if text.endswith(";"):
                        self.entry(section, " ".join(statement), number)
                        statement = []
        if not ended or section is not None:
            self.report.miss(f"{checks.relative(self.path)}: no END DESIGN, the file is cut short")
            self.report.finish()
        for section, count in (("COMPONENTS", len(self.components)), ("NETS", len(self.nets))):
            if self.declared.get(section) != count:
                self.report.miss(f"{checks.relative(self.path)}: {count} {section.lower()} read, "
                                 f"{self.declared.get(section)} declared")
                self.report.finish()
        if self.dbu is None or self.die is None:
            self.report.miss(f"{checks.relative(self.path)}: no UNITS or DIEAREA")
            self.report.finish()

    def header(self, words):
        if words[0] == "UNITS":
            self.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            self.die = [int(words[index]) for index in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            self.rows.append((words[2], int(words[3]), int(words[4])))

    def entry(self, section, text, number):
        if section == "COMPONENTS":
            match = COMPONENT.fullmatch(text)
            if not match:
                self.unparsed(number, text)
            name, master, options = match.groups()
            placed = PLACEMENT.search(options)
            location = None
            if placed:
                location = (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu, placed.group(3))
            self.components[unescape(name)] = (master, location)
        elif not text.startswith("- "):
            self.unparsed(number, text)

    def master(self, instance):
        return self.components[instance][0] if instance in self.components else None


class Level:
    """One level's layout with the LEF data that the checks need."""

    def __init__(self, report, name, layout, macros, sites):
        self.report = report
        self.name = name
        self.layout = layout
        self.macros = macros
        unknown = sorted({master for master, _ in layout.components.values() if master not in macros})
        if unknown:
            report.miss(f"{name}: no LEF for {', '.join(unknown[:5])}")
            report.finish()
        strangers = sorted({instance for instance, _ in layout.pin_net
                            if instance != "PIN" and instance not in layout.components})
        if strangers:
            report.miss(f"{name}: nets connect {len(strangers)} instances missing from COMPONENTS, "
                        f"such as {strangers[:3]}")
        sizes = {sites[site][1] for site, _, _ in layout.rows if site in sites}
        if len(sizes) != 1:
            used = sorted({row[0] for row in layout.rows})
            report.miss(f"{name}: no single row height from the LEF sites of {used}")
            report.finish()
        self.row_height = sizes.pop()

    def box(self, instance):
        master, location = self.layout.components[instance]
        width, height = self.macros[master]["size"]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, instance):
        x1, y1, x2, y2 = self.box(instance)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def direction(self, instance, pin):
        master = self.layout.master(instance)
        return self.macros[master]["pins"].get(pin) if master else None

    def outputs(self, instance):
        pins = self.macros[self.layout.master(instance)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "OUTPUT"]

    def inputs(self, instance):
        pins = self.macros[self.layout.master(instance)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def tree(self, port):
        """Nets reached from a port through repeaters, in the port's polarity."""
        start = self.layout.pin_net.get(("PIN", port))
        if start is None:
            return set()
        reached = set()
        frontier = [(start, 0)]
        while frontier:
            net, inverted = frontier.pop()
            if (net, inverted) in reached:
                continue
            reached.add((net, inverted))
            for instance, pin in self.layout.nets[net]:
                master = self.layout.master(instance)
                if master and REPEATER.match(master) and self.direction(instance, pin) == "INPUT":
                    flip = inverted ^ bool(INVERTER.match(master))
                    frontier += [(self.layout.pin_net[(instance, output)], flip) for output in self.outputs(instance)
                                 if (instance, output) in self.layout.pin_net]
        return {net for net, inverted in reached if not inverted}


def gather(level, report, key):
    """Spare instances by cluster and by channel group, with names outside both listed."""
    clusters = collections.defaultdict(dict)
    groups = collections.defaultdict(dict)
    strays = []
    for name, (master, _) in level.layout.components.items():
        if not name.startswith("spare_"):
            continue
        group = GROUP_NAME.fullmatch(name)
        cluster = CLUSTER_NAME.fullmatch(name)
        if group and group.group(2) in CHANNEL_GROUP:
            groups[int(group.group(1))][group.group(2)] = name
        elif cluster and cluster.group(2) in CLUSTER:
            clusters[int(cluster.group(1))][cluster.group(2)] = name
        else:
            strays.append(name)
    report.judge(f"{key}_names", not strays, "every spare instance named as a cluster or channel group role"
                 if not strays else f"{len(strays)} other spare names, such as {strays[:3]}")
    return clusters, groups


def check_counts(level, report, key, clusters, groups, expected_clusters, expected_groups):
    found = sorted(clusters)
    report.judge(f"{key}_clusters", len(found) == expected_clusters and found == list(range(len(found))),
                 f"{len(found)} clusters" + (f" (indices {found[0]} to {found[-1]})" if found else "")
                 + f", expected {expected_clusters}")
    if expected_groups is not None:
        found = sorted(groups)
        report.judge(f"{key}_channel_groups", len(found) == expected_groups and found == list(range(len(found))),
                     f"{len(found)} channel groups" + (f" (indices {found[0]} to {found[-1]})" if found else "")
                     + f", expected {expected_groups}")
    elif groups:
        report.miss(f"{key}_channel_groups  {len(groups)} channel groups in the {level.name}, which has none")

    expected = collections.Counter()
    for master in CLUSTER.values():
        expected[master + SUFFIX] += expected_clusters
    for master in CHANNEL_GROUP.values():
        expected[master + SUFFIX] += expected_groups or 0
    counted = collections.Counter()
    for members in list(clusters.values()) + list(groups.values()):
        for name in members.values():
            counted[level.layout.master(name)] += 1
    listing = ", ".join(f"{master.removesuffix(SUFFIX)} {counted[master]}" for master in sorted(counted))
    wrong = [f"{master.removesuffix(SUFFIX)} {counted[master]} of {expected[master]}"
             for master in sorted(set(counted) | set(expected)) if counted[master] != expected[master]]
    report.judge(f"{key}_masters", not wrong, f"{sum(counted.values())} spare cells: {listing or 'none'}"
                 + (f"; expected otherwise: {', '.join(wrong)}" if wrong else ""))


def check_whole(level, report, key, members_by_index, roles, kind):
    """Whole sets of roles with their masters, placed; returns the indices of the whole ones."""
    whole = []
    problems = []
    for index, members in sorted(members_by_index.items()):
        missing = sorted(set(roles) - set(members))
        wrong = [name for role, name in members.items() if level.layout.master(name) != roles[role] + SUFFIX]
        unplaced = [name for name in members.values() if level.layout.components[name][1] is None]
        if missing or wrong or unplaced:
            problems.append(f"{kind} {index}: {len(members)} cells" + (f", missing {missing}" if missing else "")
                            + (f", wrong master on {wrong}" if wrong else "")
                            + (f", unplaced {unplaced}" if unplaced else ""))
        else:
            whole.append(index)
    report.judge(f"{key}_whole", bool(whole) and not problems,
                 f"{len(whole)} of {len(members_by_index)} {kind}s whole, each with its {len(roles)} cells"
                 + (f"; {'; '.join(problems[:4])}" if problems else ""))
    return whole


def check_together(level, report, key, members_by_index, whole, kind, rows_limit, width_limit):
    if not whole:
        report.miss(f"{key}_together  no whole {kind} to measure")
        return
    tallest = (0, None)
    widest = (0.0, None)
    problems = []
    for index in whole:
        boxes = [level.box(name) for name in members_by_index[index].values()]
        width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
        rows = round((max(box[3] for box in boxes) - min(box[1] for box in boxes)) / level.row_height)
        tallest = max(tallest, (rows, index))
        widest = max(widest, (width, index))
        if width > width_limit + 1e-6 or rows > rows_limit:
            problems.append(f"{kind} {index} over {counted(rows, 'row')} by {width:.2f} um")
    text = (f"box {counted(rows_limit, 'row')} by {width_limit:.1f} um; most rows {tallest[0]} ({kind} {tallest[1]}), "
            f"widest {widest[0]:.2f} um ({kind} {widest[1]})")
    if problems:
        text += f"; {len(problems)} outside: " + "; ".join(problems[:4])
    report.judge(f"{key}_together", not problems, text)


def check_ties(level, report, key, members_by_index, whole, kind, prefix, used):
    """Every spare input and flop D on the set's tie net, which only its TIELO drives.

    A spare that a fix has used may have left the tie net, and a used tie cell
    may drive other loads too.
    """
    if not whole:
        report.miss(f"{key}_ties  no whole {kind} to check")
        return
    problems = []
    nets = set()
    exempt = []
    for index in whole:
        members = members_by_index[index]
        exempt += sorted(name for name in members.values() if name in used)
        tie = members["tie"]
        tie_net = level.layout.pin_net.get((tie, "L"))
        if tie_net is None:
            problems.append(f"{tie} drives no net")
            continue
        nets.add(tie_net)
        if tie_net != f"{prefix}_{index}_tie_net":
            problems.append(f"{kind} {index} tie net is named {tie_net}")
        needed = {(tie, "L")}
        for role, name in members.items():
            if role == "tie" or name in used:
                continue
            if FLOP.match(level.layout.master(name)):
                needed.add((name, "D"))
            else:
                needed.update((name, pin) for pin in level.inputs(name))
        connected = set(level.layout.nets[tie_net])
        off = sorted(f"{name}/{pin}" for name, pin in needed - connected)
        extra = [] if tie in used else sorted(f"{name}/{pin}" for name, pin in connected - needed
                                              if name not in used)
        if off:
            problems.append(f"{kind} {index}: {counted(len(off), 'pin')} off {tie_net}, such as {off[:3]}")
        if extra:
            problems.append(f"{kind} {index}: {tie_net} also reaches {extra[:3]}")
    text = (f"{len(nets)} tie nets, each holding exactly the inputs of its {kind}'s cells"
            + (" (D of the flops)" if kind == "cluster" else "") + " and driven by its own TIELOx1"
            if not problems else "; ".join(problems[:4])
            + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))
    report.judge(f"{key}_ties", not problems, text + exemption(exempt))


def check_outputs(level, report, key, members_by_index, whole, kind, used):
    """Combinational spare outputs drive nothing, except those of used spares."""
    if not whole:
        report.miss(f"{key}_outputs  no whole {kind} to check")
        return
    problems = []
    count = 0
    exempt = []
    for index in whole:
        for role, name in members_by_index[index].items():
            if role == "tie" or FLOP.match(level.layout.master(name)):
                continue
            if name in used:
                exempt.append(name)
                continue
            for pin in level.outputs(name):
                count += 1
                net = level.layout.pin_net.get((name, pin))
                if net is not None and len(level.layout.nets[net]) > 1:
                    loads = [f"{other}/{other_pin}" for other, other_pin in level.layout.nets[net]
                             if (other, other_pin) != (name, pin)]
                    problems.append(f"{name}/{pin} drives {loads[:2]} on {net}")
    text = (f"{count} combinational spare outputs of the {kind}s drive nothing"
            if not problems else "; ".join(problems[:4]) + (f" and {len(problems) - 4} more"
                                                           if len(problems) > 4 else ""))
    report.judge(f"{key}_outputs", not problems, text + exemption(sorted(exempt)))


def exemption(names):
    if not names:
        return ""
    return f"; {counted(len(names), 'used spare')} exempt, such as {names[:4]}"


def read_used(report, path):
    """Spare instance names that a fix has used, one a line, with # comments."""
    path = report.need(path)
    names = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.partition("#")[0].split()
        if len(words) > 1:
            report.miss(f"{checks.relative(path)}:{number}: unparsed line {line!r}, one name a line")
            report.finish()
        if words and words[0] not in names:
            names.append(words[0])
    return names


def check_used(report, key, names, clusters, groups, path):
    """Every name of a used spare is a spare instance of this level."""
    spares = {name for members in list(clusters.values()) + list(groups.values()) for name in members.values()}
    unknown = [name for name in names if name not in spares]
    report.judge(f"{key}_used", not unknown,
                 f"{counted(len(names), 'used spare')} from {checks.relative(path)}"
                 + (f": {', '.join(names[:8])}" + (" ..." if len(names) > 8 else "") if names else "")
                 + (f"; {len(unknown)} not a spare instance of the {key.removeprefix('spare_')}'s DEF: "
                    f"{unknown[:4]}" if unknown else ""))


def chain_sinks(level, net):
    """Scan inputs of flops and tiles and scan_out ports reached from a net through repeaters."""
    sinks = []
    seen = set()
    frontier = [net]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in level.layout.nets[net]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    sinks.append(("port", pin, None))
                continue
            master = level.layout.master(instance)
            if master is None:
                continue
            tile_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if FLOP.match(master) and pin == "SI":
                sinks.append(("flop", instance, None))
            elif master == "mme_tile" and tile_pin:
                sinks.append(("tile", instance, int(tile_pin.group(1))))
            elif REPEATER.match(master) and level.direction(instance, pin) == "INPUT":
                frontier += [level.layout.pin_net[(instance, output)] for output in level.outputs(instance)
                             if (instance, output) in level.layout.pin_net]
    return sinks


def trace_chains(level, tile_chains):
    """Each chain from its scan_in port to a scan_out port: flops of its own and through tiles."""
    ports = sorted((pin for instance, pin in level.layout.pin_net if instance == "PIN"
                    and re.fullmatch(r"scan_in\[\d+\]", pin)), key=lambda pin: int(pin[8:-1]))
    chains = {}
    on_chain = set()
    problems = []
    for port in ports:
        own = 0
        through = 0
        tiles = 0
        net = level.layout.pin_net[("PIN", port)]
        end = None
        visited = set()
        while end is None:
            sinks = chain_sinks(level, net)
            if len(sinks) != 1:
                problems.append(f"chain from {port} " + ("ends" if not sinks else "branches")
                                + f" at net {net} after {own} flops")
                break
            kind, name, index = sinks[0]
            if kind == "port":
                end = name
            elif name in visited:
                problems.append(f"chain from {port} loops at {name}")
                break
            elif kind == "flop":
                visited.add(name)
                on_chain.add(name)
                own += 1
                net = level.layout.pin_net.get((name, "QN"))
            else:
                visited.add(name)
                tiles += 1
                length = tile_chains.get(f"scan_in[{index}]", (None, None))
                if length[1] != f"scan_out[{index}]":
                    problems.append(f"chain from {port} enters {name} at scan_in[{index}], "
                                    f"which is not a whole chain of the tile")
                    break
                through += length[0]
                net = level.layout.pin_net.get((name, f"scan_out[{index}]"))
            if net is None:
                problems.append(f"chain from {port} ends at an open output of {name}")
                break
        if end is not None:
            chains[port] = (own + through, end, own, tiles)
    return chains, on_chain, problems


def check_flops(level, report, key, flops, tile_chains):
    chains, on_chain, problems = trace_chains(level, tile_chains)
    for port, (total, end, own, tiles) in chains.items():
        text = f"chain {port} -> {end}: {total} flops"
        if tiles:
            text += f" ({own} of the {level.name}'s own, {total - own} in {tiles} tiles)"
        report.line(text)
    everything = sum(1 for master, _ in level.layout.components.values() if FLOP.match(master))
    report.line(f"{len(on_chain)} of the {level.name}'s {everything} scan flops traced on {len(chains)} chains "
                "through buffers, inverters and hold cells")
    off = sorted(set(flops) - on_chain)
    if not flops:
        problems.append("no placed spare flops")
    if off:
        problems.append(f"{counted(len(off), 'spare flop')} off the chains, such as {off[:4]}")
    report.judge(f"{key}_scan", not problems,
                 "; ".join(problems[:4]) if problems else f"{len(flops)} spare flops on the scan chains")

    trees = (("clock", "CLK", "the ungated clock tree from clk", level.tree("clk")),
             ("scan_enable", "SE", "the scan enable tree from scan_en", level.tree("scan_en")))
    for name, pin, label, tree in trees:
        off = sorted(flop for flop in flops if level.layout.pin_net.get((flop, pin)) not in tree)
        if not tree or not flops:
            text = f"no net on the {pin.lower()} port" if not tree else "no spare flops to check"
        elif off:
            text = f"{pin} of {counted(len(off), 'spare flop')} off {label}, such as {off[:4]}"
        else:
            text = (f"{pin} of {len(flops)} spare flops on {label} ({len(tree)} nets in the port's polarity, "
                    "through buffers and inverters only)")
        report.judge(f"{key}_{name}", bool(tree) and bool(flops) and not off, text)
    return chains


def check_distance(report, key, centroids, cells, limit, area):
    """Largest Manhattan distance from a cell's centre to the nearest whole cluster's centroid."""
    if not centroids:
        report.miss(f"{key}  no whole cluster to measure from")
        return
    if not cells:
        report.miss(f"{key}  no cells {area}")
        return
    worst = (-1.0, None, 0.0, 0.0)
    for name, (x, y) in cells:
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centroids)
        if nearest > worst[0]:
            worst = (nearest, name, x, y)
    distance, name, x, y = worst
    report.judge(key, distance <= limit + 1e-6,
                 f"{len(cells)} cells {area}: farthest {distance:.2f} um from a cluster, at {name} "
                 f"({x:.2f}, {y:.2f}), limit {limit:.1f} um")


def standard_cells(level):
    for name, (master, location) in level.layout.components.items():
        if location is None or PHYSICAL.match(master) or name.startswith("spare_"):
            continue
        if not level.macros[master]["class"].startswith("CORE"):
            continue
        yield name, level.centre(name)


def check_level(report, level, key, expected_clusters, expected_groups, tile_chains, args, used_path):
    clusters, groups = gather(level, report, key)
    used = set()
    if used_path:
        names = read_used(report, used_path)
        check_used(report, key, names, clusters, groups, used_path)
        used = set(names)
    check_counts(level, report, key, clusters, groups, expected_clusters, expected_groups)
    whole = check_whole(level, report, key, clusters, CLUSTER, "cluster")
    check_together(level, report, key, clusters, whole, "cluster", args.cluster_rows, args.cluster_width)
    check_ties(level, report, key, clusters, whole, "cluster", "spare", used)
    check_outputs(level, report, key, clusters, whole, "cluster", used)
    if expected_groups is not None:
        groups_whole = check_whole(level, report, f"{key}_channel", groups, CHANNEL_GROUP, "channel group")
        check_together(level, report, f"{key}_channel", groups, groups_whole, "channel group",
                       args.cluster_rows, args.cluster_width)
        check_ties(level, report, f"{key}_channel", groups, groups_whole, "channel group", "spare_channel", used)
        check_outputs(level, report, f"{key}_channel", groups, groups_whole, "channel group", used)
    flops = sorted(name for members in clusters.values() for role, name in members.items()
                   if role.startswith("flop") and level.layout.components[name][1] is not None)
    chains = check_flops(level, report, key, flops, tile_chains)
    centroids = []
    for index in whole:
        points = [level.centre(name) for name in clusters[index].values()]
        centroids.append((sum(point[0] for point in points) / len(points),
                          sum(point[1] for point in points) / len(points)))
    return chains, centroids


def channel_floor(layout, tile_row):
    """Lower edge of the placement blockage that spans the channel under the first tile row.

    The strip's logic stands below it; the channel holds only repeaters and the
    clock tree. Without such a blockage the strip reaches the tile row.
    """
    text = pathlib.Path(layout.path).read_text()
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    floor = tile_row
    if section:
        for box in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            x1, y1, x2, y2 = (int(value) / layout.dbu for value in box.groups())
            if abs(y2 - tile_row) < 0.01 and x2 - x1 > (layout.die[2] - layout.die[0]) / layout.dbu / 2:
                floor = min(floor, y1)
    return floor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the SRAM's LEF")
    parser.add_argument("--tile-lef", help="the tile's LEF in place of the tile layout's views")
    parser.add_argument("--tile-def", help="tile DEF in place of the final layout's")
    parser.add_argument("--top-def", help="top DEF in place of the final layout's")
    parser.add_argument("--tile-clusters", type=int, default=9)
    parser.add_argument("--tile-only", action="store_true", help="the tile alone, as on a placed DEF at a landing")
    parser.add_argument("--top-clusters", type=int)
    parser.add_argument("--top-channel-groups", type=int, default=18)
    parser.add_argument("--tile-limit", type=float, default=TILE_LIMIT_UM, help="um")
    parser.add_argument("--strip-limit", type=float, default=STRIP_LIMIT_UM, help="um")
    parser.add_argument("--gap-limit", type=float, default=GAP_LIMIT_UM, help="um")
    parser.add_argument("--cluster-rows", type=int, default=CLUSTER_ROWS)
    parser.add_argument("--cluster-width", type=float, default=CLUSTER_WIDTH_UM, help="um")
    parser.add_argument("--used", help="spares of the top that a fix has used, such as a list in eco/")
    parser.add_argument("--tile-used", help="spares of the tile that a fix has used")
    args = parser.parse_args()

    report = checks.Report("spare_check")
    if not args.tile_only and args.top_clusters is None:
        parser.error("--top-clusters is needed unless --tile-only is given")
    if args.tile_only and args.used:
        parser.error("--used lists the top's spares; give the tile's with --tile-used")
    tile_lef = args.tile_lef or checks.ROOT / "build" / checks.TILE_LAYOUT / "views" / "mme_tile.lef"
    macros, sites = read_lefs(report, args.lef + ([] if args.tile_only else [tile_lef]))
    report.line(f"distance limits: tile {args.tile_limit:.1f} um, strip {args.strip_limit:.1f} um, "
                f"gap between the SRAMs {args.gap_limit:.1f} um, from the plan (its grids of about 24 um "
                "pitch leave about 24 um to a cluster, its column in the gap about 28 um) with 2 um for "
                "the clusters' moves to free sites")
    report.line(f"cluster box {counted(args.cluster_rows, 'row')} by {args.cluster_width:.1f} um; "
                "distances from each cell's centre to the mean of the cluster's cell centres")

    # Tile
    tile_def = args.tile_def or checks.final_layout(checks.TILE_LAYOUT)["def"]
    tile = Level(report, "tile", Layout(report, tile_def), macros, sites)
    tile_chains, centroids = check_level(report, tile, "spare_tile", args.tile_clusters, None, {}, args,
                                         args.tile_used)
    cells = list(standard_cells(tile))
    check_distance(report, "spare_tile_distance", centroids, cells, args.tile_limit, "in the tile")
    tile_chains = {port: (length, end) for port, (length, end, _, _) in tile_chains.items()}
    if args.tile_only:
        report.line("top not checked: --tile-only")
        report.finish()
    del tile

    # Top
    top_def = args.top_def or checks.final_layout(checks.TOP_LAYOUT)["def"]
    top = Level(report, "top", Layout(report, top_def), macros, sites)
    _, centroids = check_level(report, top, "spare_top", args.top_clusters, args.top_channel_groups,
                               tile_chains, args, args.used)
    tiles = [name for name, (master, _) in top.layout.components.items() if master == "mme_tile"]
    srams = sorted((top.box(name) for name, (master, location) in top.layout.components.items()
                    if master.startswith("fakeram") and location is not None))
    if not tiles or len(srams) != 2 or any(top.layout.components[name][1] is None for name in tiles):
        report.miss(f"spare_top_distance  {len(tiles)} tiles and {len(srams)} SRAMs placed, "
                    "no strip or gap to measure")
        report.finish()
    strip_top = channel_floor(top.layout, min(top.box(name)[1] for name in tiles))
    gap = (srams[0][2], max(srams[0][1], srams[1][1]), srams[1][0], min(srams[0][3], srams[1][3]))
    report.line(f"strip rows below y = {strip_top:.3f} um, under the channel below the first tile row; gap between the SRAMs x {gap[0]:.3f} to {gap[2]:.3f} um, "
                f"y {gap[1]:.3f} to {gap[3]:.3f} um")
    strip = []
    inside = []
    for name, (x, y) in standard_cells(top):
        if y >= strip_top:
            continue
        if gap[0] <= x <= gap[2] and gap[1] <= y <= gap[3]:
            inside.append((name, (x, y)))
        else:
            strip.append((name, (x, y)))
    check_distance(report, "spare_top_distance_strip", centroids, strip, args.strip_limit,
                   "in the strip outside the gap")
    check_distance(report, "spare_top_distance_gap", centroids, inside, args.gap_limit,
                   "in the gap between the SRAMs")
    report.finish()


if __name__ == "__main__":
    main()
