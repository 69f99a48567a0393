"""Inputs and reports shared by the project's own sign-off checks."""

import hashlib
import json
import os
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Layouts by build folder. Release 1.1's top is the ECO's layout of the patched
# design on release 1.0's tile; the 1.25 GHz grade has a tile and a top of its
# own. Each layout is signed off by signoff/<layout>.toml, whose limits the
# checks take where the grades differ.
TOP_LAYOUT = os.environ.get("OWN_TOP_LAYOUT", "boucle_mme")
TILE_LAYOUT = os.environ.get("OWN_TILE_LAYOUT", "mme_tile")
DESIGN = os.environ.get("OWN_DESIGN")
REPORTS = ROOT / "build" / ("own_checks" if TOP_LAYOUT == "boucle_mme" else f"own_checks_{TOP_LAYOUT}")
CORNERS = ("ss", "ff")
ENGINE = "boucle_mme"
TILE = "mme_tile"


def final_layout(level):
    """Netlist, DEF and parasitics of a level's final layout.

    The sign-off command's own export is preferred, but only from a finished
    run on the flow's current DEF, by the checksum that its report keeps: a run
    in progress empties its folder, and a later flow run leaves it stale.
    """
    signoff = ROOT / "build" / "signoff" / level
    flow = ROOT / "build" / level
    if current_signoff(signoff / "report.json", f"build/{level}/final.def"):
        return {
            "source": f"build/signoff/{level}",
            "netlist": signoff / "layout" / "final.v",
            "def": signoff / "layout" / "final.def",
            "spef": {corner: signoff / "parasitics" / f"{corner.upper()}.spef" for corner in CORNERS},
        }
    return {
        "source": f"build/{level}",
        "netlist": flow / "final.v",
        "def": flow / "final.def",
        "spef": {corner: flow / "final.spef" for corner in CORNERS},
    }


def current_signoff(report, layout):
    if not report.exists() or not (ROOT / layout).exists():
        return False
    recorded = json.loads(report.read_text()).get("inputs", {}).get(layout)
    digest = hashlib.sha256()
    with open(ROOT / layout, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return recorded == digest.hexdigest()


def read_configuration(path):
    """A sign-off configuration with the files it includes.

    The included files are read first and the configuration's own keys after
    them; arrays of tables, such as the clocks and the goals, are joined.
    """
    data = tomllib.loads(path.read_text())
    included = data.pop("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        merge(merged, read_configuration(ROOT / name))
    merge(merged, data)
    return merged


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


class Configuration:
    """The sign-off configuration of one layout: its constraints, clocks and design."""

    def __init__(self, report, layout):
        self.report = report
        self.path = report.need(ROOT / "signoff" / f"{layout}.toml")
        try:
            self.data = read_configuration(self.path)
        except (OSError, tomllib.TOMLDecodeError) as error:
            report.miss(f"{relative(self.path)}: {error}")
            report.finish()

    def sdc(self, mode):
        """Constraint files of a mode; none when the configuration has no such mode."""
        for entry in self.data.get("mode", []):
            if entry.get("name") == mode:
                files = [ROOT / name for name in entry.get("sdc", [])]
                if not files:
                    self.report.miss(f"{relative(self.path)}: the {mode} mode names no SDC")
                return [self.report.need(path) for path in files]
        self.report.miss(f"{relative(self.path)}: no {mode} mode")
        return []

    def period_ps(self, mode, clock="clk"):
        for entry in self.data.get("timing", {}).get("clock", []):
            if entry.get("name") == clock and mode in entry.get("modes", []) and "period_ns" in entry:
                return 1000.0 * entry["period_ns"]
        self.report.miss(f"{relative(self.path)}: no period of {clock} in the {mode} mode")
        return None

    def macro_lef(self, name):
        for entry in self.data.get("macro", []):
            if entry.get("name") == name:
                return entry.get("lef")
        return None


def check_tile_layout(report, top):
    """The top's configuration must take its tile from the tile layout under check."""
    lef = top.macro_lef("mme_tile")
    folder = f"build/{TILE_LAYOUT}/"
    if lef is None:
        report.miss(f"{relative(top.path)} names no LEF of mme_tile")
    elif not lef.startswith(folder):
        report.miss(f"{relative(top.path)} takes the tile from {lef}, not from {folder}")
    else:
        report.line(f"top layout {TOP_LAYOUT} on tile layout {TILE_LAYOUT}, as {relative(top.path)} names")


def design_file(report, top, listed=True):
    """The design file of the top: OWN_DESIGN, which must be the one its configuration names."""
    named = top.data.get("design")
    if named is None:
        report.miss(f"{relative(top.path)} names no design file")
        report.finish()
    given = DESIGN or named
    if pathlib.Path(given) != pathlib.Path(named):
        report.miss(f"design {given}, but {relative(top.path)} names {named}")
    return report.need(ROOT / given, listed)


class Engine:
    """The design's top module, its tile count and the engine's instance path below it."""

    def __init__(self, top, tiles, instance):
        self.top = top
        self.tiles = tiles
        self.instance = instance
        self.prefix = f"{instance}." if instance else ""

    def described(self, source):
        return (f"design {source}: top {self.top} holds {ENGINE} with {self.tiles} tiles "
                f"as instance {self.instance}")


ENGINE_DEFAULT = re.compile(r"#\s*\(\s*parameter\s+(?:int\s+)?NUM_TILES\s*=\s*(\d+)\s*[,)]")
ENGINE_INSTANCE = re.compile(rf"\b{ENGINE}\s*#\s*\(\s*\.NUM_TILES\s*\(\s*(\d+)\s*\)\s*\)\s*(\w+)\s*\(")


def design_engine(report, design, files, tiles=None):
    """Tile count of a design from its RTL, or the count given in place of it.

    The design's top is either the engine, whose NUM_TILES default sets the
    count, or a module of its own that instantiates the engine once with
    NUM_TILES set. Any other form cannot be read and fails the check.
    """
    top = design.get("top")
    bodies = {}
    for path in files:
        text = re.sub(r"/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            bodies[name] = body
    if top not in bodies or ENGINE not in bodies:
        report.miss(f"no module {top if top not in bodies else ENGINE} in the design's RTL")
        report.finish()
    if top == ENGINE:
        found = ENGINE_DEFAULT.match(bodies[top].lstrip())
        instance = ""
    else:
        found = ENGINE_INSTANCE.search(bodies[top])
        instance = found.group(2) if found else None
        if len(re.findall(rf"\b{ENGINE}\b", bodies[top])) != 1:
            found = None
    if not found:
        report.miss(f"the tile count of {top} cannot be read from its RTL: expected {ENGINE} with a "
                    f"NUM_TILES default, or one instance of {ENGINE} with NUM_TILES set")
        report.finish()
    count = int(found.group(1))
    if tiles is not None and tiles != count:
        report.line(f"tile count {tiles} given in place of the design's {count}")
        count = tiles
    return Engine(top, count, instance)


MODULE = re.compile(r"^\s*module\s+\\?([^\s(;]+)", re.M)


def netlist_top(report, path):
    """Top module of a level's netlist, the one module besides any tile, and its tile instances."""
    text = pathlib.Path(path).read_text()
    names = [name for name in MODULE.findall(text) if name != TILE]
    if len(names) != 1:
        report.miss(f"{relative(path)} defines {len(names)} modules besides {TILE}, not one top: {names[:4]}")
        report.finish()
    return names[0], len(re.findall(rf"^\s*{TILE}\s+\S", text, re.M))


def relative(path):
    path = pathlib.Path(path).absolute()
    for base, prefix in ((ROOT, ""), ((ROOT / "build").resolve(), "build/")):
        try:
            return prefix + str(path.relative_to(base))
        except ValueError:
            pass
    return str(path)


class Report:
    """A check's report under build/own_checks, written whole at the end.

    The previous report is removed first, so that a crash leaves none behind.
    """

    def __init__(self, name):
        self.name = name
        self.path = REPORTS / f"{name}.rpt"
        REPORTS.mkdir(parents=True, exist_ok=True)
        self.path.unlink(missing_ok=True)
        self.lines = []
        self.misses = []

    def line(self, text):
        self.lines.append(text)
        print(text, flush=True)

    def need(self, path, listed=True):
        """A missing input ends the check as a failure."""
        path = pathlib.Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            self.miss(f"missing input {relative(path)}")
            self.finish()
        if listed:
            self.line(f"input {relative(path)}")
        return path

    def judge(self, key, passed, text):
        self.line(f"{'ok  ' if passed else 'MISS'} {key}  {text}")
        if not passed:
            self.misses.append(f"{key}  {text}")

    def miss(self, text):
        self.line(f"MISS {text}")
        self.misses.append(text)

    def finish(self):
        verdict = "FAIL" if self.misses else "PASS"
        self.line(f"{self.name} {verdict}")
        self.path.write_text("\n".join(self.lines) + "\n")
        sys.exit(1 if self.misses else 0)
