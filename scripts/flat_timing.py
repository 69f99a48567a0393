#!/usr/bin/env python3
"""Flat timing across the hierarchy: slack, clock insertion, skew and clock slew."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import time

import checks

MODES = ("func", "shift")
INSERTION_MAX_PS = 595.0
SKEW_MAX_PS = 100.0
SESSION_SECONDS = 1800

FIGURE = re.compile(r"^(\w+) (\S+)(?: (.*))?$")


def session(report, timer, corner, mode, inputs, constraints, threads, top):
    """One corner and one mode in a session of their own; figures by name."""
    folder = checks.REPORTS / "flat_timing"
    folder.mkdir(parents=True, exist_ok=True)
    prefix = folder / f"{mode}_{corner}"
    for stale in folder.glob(f"{mode}_{corner}*"):
        stale.unlink()
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_PREFIX=str(prefix),
                       FLAT_THREADS=str(threads), FLAT_SDC=" ".join(str(path) for path in constraints),
                       FLAT_TOP=top[0], FLAT_TILES=str(top[1]),
                       FLAT_TOP_NETLIST=str(inputs["top"]["netlist"]),
                       FLAT_TOP_SPEF=str(inputs["top"]["spef"][corner]),
                       FLAT_TILE_NETLIST=str(inputs["tile"]["netlist"]),
                       FLAT_TILE_SPEF=str(inputs["tile"]["spef"][corner]))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = shlex.split(timer) + [str(pathlib.Path(__file__).with_name("flat_timing.tcl"))]
    start = time.time()
    with open(f"{prefix}.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=folder, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            report.miss(f"{mode} {corner}: the timer ran past {SESSION_SECONDS} s")
            return None
    report.line(f"{mode} {corner}: session of {time.time() - start:.0f} s, log {checks.relative(f'{prefix}.log')}")
    summary = pathlib.Path(f"{prefix}.txt")
    if result.returncode != 0 or not summary.exists():
        report.miss(f"{mode} {corner}: the timer ended with {result.returncode}, see its log")
        return None

    figures = {"group_insertion_ps": [], "macro_clock_ps": [], "clock_slew_over_ps": [], "unannotated_driver": []}
    lines = summary.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        report.miss(f"{mode} {corner}: the summary is cut short")
        return None
    for line in lines[:-1]:
        match = FIGURE.match(line)
        if not match:
            report.miss(f"{mode} {corner}: unparsed summary line '{line}'")
            return None
        key, value, rest = match.groups()
        if key in figures:
            figures[key].append((value, rest))
        else:
            figures[key] = (value, rest)
    return figures


def number(report, figures, key, where):
    if key not in figures:
        report.miss(f"{where}: no {key} in the summary")
        return None
    try:
        return float(figures[key][0])
    except ValueError:
        report.miss(f"{where}: {key} is '{figures[key][0]}', not a number")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corners", nargs="+", default=list(checks.CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="one file for every corner")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-spef", help="one file for every corner")
    args = parser.parse_args()

    report = checks.Report("flat_timing")
    top = checks.Configuration(report, checks.TOP_LAYOUT)
    checks.check_tile_layout(report, top)
    constraints = {}
    periods = {}
    for mode in args.modes:
        constraints[mode] = top.sdc(mode)
        periods[mode] = top.period_ps(mode)
        if constraints[mode] and periods[mode] is not None:
            report.line(f"{mode}: {', '.join(checks.relative(path) for path in constraints[mode])}, "
                        f"clk period {periods[mode]:.0f} ps")
    inputs = {"top": checks.final_layout(checks.TOP_LAYOUT), "tile": checks.final_layout(checks.TILE_LAYOUT)}
    for level, netlist, spef in (("top", args.top_netlist, args.top_spef),
                                 ("tile", args.tile_netlist, args.tile_spef)):
        if netlist:
            inputs[level]["netlist"] = pathlib.Path(netlist).absolute()
        if spef:
            inputs[level]["spef"] = {corner: pathlib.Path(spef).absolute() for corner in checks.CORNERS}
        report.line(f"{level} layout from {inputs[level]['source']}")
        report.need(inputs[level]["netlist"])
        for corner in args.corners:
            report.need(inputs[level]["spef"][corner])
    top_module = checks.netlist_top(report, inputs["top"]["netlist"])
    if top_module[1] == 0:
        report.miss(f"no {checks.TILE} instances in {checks.relative(inputs['top']['netlist'])}")
        report.finish()

    for corner in args.corners:
        for mode in args.modes:
            where = f"{mode} {corner}"
            if not constraints[mode] or periods[mode] is None:
                continue
            figures = session(report, args.timer, corner, mode, inputs, constraints[mode], args.threads, top_module)
            if figures is None:
                continue
            period = number(report, figures, "clock_period_ps", where)
            if period is not None:
                report.judge(f"flat_timing_period_{mode}_{corner}", abs(period - periods[mode]) < 0.05,
                             f"clk timed at {period:.1f} ps, {periods[mode]:.1f} ps in the configuration")
            setup = number(report, figures, "setup_slack_ps", where)
            hold = number(report, figures, "hold_slack_ps", where)
            for check, worst in (("setup", setup), ("hold", hold)):
                total = number(report, figures, f"{check}_tns_ps", where)
                count = number(report, figures, f"{check}_violations", where)
                if None not in (worst, total, count):
                    report.judge(f"flat_timing_{check}_{mode}_{corner}", worst >= 0,
                                 f"worst {check} slack {worst:.1f} ps, total {total:.1f} ps over {count:.0f} endpoints")

            unannotated = number(report, figures, "unannotated_drivers", where)
            partial = number(report, figures, "partially_unannotated_drivers", where)
            if unannotated is not None and partial is not None:
                report.judge(f"flat_timing_parasitics_{mode}_{corner}", unannotated == 0 and partial == 0,
                             f"{unannotated:.0f} loaded drivers without parasitics, {partial:.0f} partly without")
                for driver, _ in figures["unannotated_driver"]:
                    report.line(f"     {where} no parasitics on the net of {driver}")

            flops = number(report, figures, "flops", where)
            insertion = number(report, figures, "insertion_max_ps", where)
            earliest = number(report, figures, "insertion_min_ps", where)
            skew = number(report, figures, "skew_ps", where)
            if None in (flops, insertion, earliest, skew):
                continue
            if flops == 0:
                report.miss(f"{where}: no flops found")
                continue
            text = (f"{insertion:.1f} ps at {figures['insertion_max_ps'][1]}, "
                    f"earliest {earliest:.1f} ps, over {flops:.0f} flops")
            if corner == "ss":
                report.judge(f"flat_clock_insertion_{mode}_{corner}", insertion <= INSERTION_MAX_PS,
                             f"{text}, limit {INSERTION_MAX_PS:.0f} ps")
                report.judge(f"flat_clock_skew_{mode}_{corner}", skew <= SKEW_MAX_PS,
                             f"{skew:.1f} ps across the hierarchy, limit {SKEW_MAX_PS:.0f} ps")
            else:
                report.line(f"     {where} insertion {text}, skew {skew:.1f} ps (limits apply at SS)")
            for group, rest in sorted(figures["group_insertion_ps"],
                                      key=lambda item: [int(n) for n in re.findall(r"\d+", item[0])]):
                low, high, count = rest.split()
                report.line(f"     {where} {group} {float(low):.1f} to {float(high):.1f} ps over {count} flops")
            for value, pin in figures["macro_clock_ps"]:
                report.line(f"     {where} SRAM clock {float(value):.1f} ps at {pin}")

            slowest = number(report, figures, "clock_slew_max_ps", where)
            pins = number(report, figures, "clock_pins", where)
            if slowest is None or pins is None:
                continue
            if pins == 0:
                report.miss(f"{where}: no clock tree pins found")
                continue
            limit = figures.get("clock_slew_limit_ps", ("missing", None))[0]
            text = f"{slowest:.1f} ps at {figures['clock_slew_max_ps'][1]}, over {pins:.0f} clock pins"
            if limit == "missing":
                report.miss(f"{where}: no clock_slew_limit_ps in the summary")
            elif limit == "none":
                report.line(f"     {where} clock slew {text}; the SDC sets no clock-path limit")
            else:
                over = number(report, figures, "clock_slew_over", where)
                report.judge(f"flat_clock_slew_{mode}_{corner}", over == 0,
                             f"{text}, {over:.0f} pins over the SDC's {float(limit):.1f} ps")
                for value, pin in figures["clock_slew_over_ps"]:
                    report.line(f"     {where} clock slew {float(value):.1f} ps at {pin}")
    report.finish()


if __name__ == "__main__":
    main()
