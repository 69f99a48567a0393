"""Inputs and reports shared by the project's own sign-off checks."""

import hashlib
import json
import os
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Release 1.1's top is the ECO's layout of the patched design; the tile is the
# same in both releases.
TOP_LAYOUT = os.environ.get("OWN_TOP_LAYOUT", "boucle_mme")
DESIGN = os.environ.get("OWN_DESIGN", "design.json")
REPORTS = ROOT / "build" / ("own_checks" if TOP_LAYOUT == "boucle_mme" else f"own_checks_{TOP_LAYOUT}")
CORNERS = ("ss", "ff")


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

    def need(self, path):
        """A missing input ends the check as a failure."""
        path = pathlib.Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            self.miss(f"missing input {relative(path)}")
            self.finish()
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
