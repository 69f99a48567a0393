#!/usr/bin/env python3
"""Four-state simulation of the RTL: no control output is unknown after reset."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import time

import checks

LEVELS = ("top", "tile")
RUN_SECONDS = 900
CONTROL = re.compile(r"^control (\S+) unknown (\d+) first (-?\d+)$", re.M)


def top_controls(engine):
    """Control outputs of the top and of every tile, by the names that the bench gives them."""
    return (["cmd_ready", "res_valid", "busy", "cmd_error"]
            + [f"op_ready[{t}]" for t in range(engine.tiles)]
            + [f"{engine.prefix}g_tile[{t}].u_tile.{pin}" for pin in ("op_ready", "acc_valid")
               for t in range(engine.tiles)])


def bench_header(folder, engine):
    """The design under test for the top's bench: its module, tile count and engine path."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "design.svh").write_text(
        f"`define RESET_DESIGN {engine.top}\n"
        f"`define RESET_ENGINE dut{'.' + engine.instance if engine.instance else ''}\n"
        f"localparam int NUM_TILES = {engine.tiles};\n"
        f"localparam string ENGINE_PREFIX = \"{engine.prefix}\";\n")


def run(report, level, bench, controls, seed, files, simulator):
    folder = checks.REPORTS / "reset_unknowns"
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("\n".join([f"+incdir+{folder}"] + [str(path) for path in files]) + "\n")
    command = shlex.split(simulator.format(files=file_list, top=bench, seed=seed))
    log_path = folder / f"{level}_{seed}.log"
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            report.miss(f"{level} seed {seed}: the simulation ran past {RUN_SECONDS} s")
            return
    log = log_path.read_text()
    if result.returncode != 0 or "reset check done" not in log:
        report.miss(f"{level} seed {seed}: the simulation ended with {result.returncode} before its end, "
                    f"see {checks.relative(log_path)}")
        return
    summary = re.search(r"^reset of .*$", log, re.M)
    report.line(f"{level} seed {seed}: {time.time() - start:.0f} s, {summary.group(0) if summary else 'no summary'}")
    transfers = re.search(r"^transfers: (.*), (\d+) result beats$", log, re.M)
    if not transfers or int(transfers.group(2)) == 0:
        report.miss(f"{level} seed {seed}: no result left the design, so the run shows little")
        return
    report.line(f"{level} seed {seed}: {transfers.group(1)}, {transfers.group(2)} result beats")
    found = {name: (int(count), int(first)) for name, count, first in CONTROL.findall(log)}
    missing = [name for name in controls if name not in found]
    if missing or len(found) != len(controls):
        report.miss(f"{level} seed {seed}: the log names {len(found)} controls, expected {len(controls)}")
        return
    unknown = {name: found[name] for name in controls if found[name][0] > 0}
    text = "every control output known in every cycle after reset" if not unknown else \
        ", ".join(f"{name} unknown in {count} cycles from cycle {first}" for name, (count, first) in unknown.items())
    report.judge(f"reset_unknowns_{level}_seed_{seed}", not unknown, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {seed}, that compiles and runs a testbench in four states")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--replace", nargs="+", default=[],
                        help="files that stand in for the RTL files of the same name")
    parser.add_argument("--tiles", type=int, help="tile count in place of the design's")
    args = parser.parse_args()

    report = checks.Report("reset_unknowns")
    design_path = checks.design_file(report, checks.Configuration(report, checks.TOP_LAYOUT))
    design = json.loads(design_path.read_text())
    replacements = {pathlib.Path(path).name: pathlib.Path(path).absolute() for path in args.replace}
    files = [report.need(replacements.pop(pathlib.Path(name).name, checks.ROOT / name)) for name in design["files"]]
    if replacements:
        report.miss(f"no RTL file to replace by {', '.join(replacements)}")
    engine = checks.design_engine(report, design, files, args.tiles)
    controls = top_controls(engine)
    if engine.instance:
        report.line(f"{engine.described(checks.relative(design_path))}, so {len(controls)} controls")
    bench_header(checks.REPORTS / "reset_unknowns", engine)
    benches = {"top": (engine.top, "reset_unknowns_top_tb", controls),
               "tile": (checks.TILE, "reset_unknowns_tile_tb", ["op_ready", "acc_valid"])}
    # The clock gate wrapper holds the kit's ICG cell, whose model needs the
    # primitives of the kit's buffer file.
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
    for model in ("stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v", "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
                  "fakeram_256x128.v"):
        files.append(report.need(kit / model))
    files.append(report.need(pathlib.Path(__file__).with_name("reset_unknowns_tb.sv")))
    report.line("start state: every register unknown; each seed draws the unknown cycles before reset, "
                "the reset length (8 to 16 cycles) and the traffic")
    for kind in args.levels:
        level, bench, expected = benches[kind]
        for seed in args.seeds:
            run(report, level, bench, expected, seed, files, args.simulator)
    report.finish()


if __name__ == "__main__":
    main()
