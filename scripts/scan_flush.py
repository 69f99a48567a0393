#!/usr/bin/env python3
"""Scan shift through every chain of the routed netlists, in the simulator."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import time

import checks
import netlist

CHAINS = {"tile": 2, "top": 10}
PATTERN_BITS = 256
RUN_SECONDS = 3600
CELL_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class ChainError(Exception):
    pass


def cell_models(folder):
    """The kit's models read in place, with run-time copies for the LVT and SLVT names.

    The kit ships models of the RVT cells only. The copies rename every module
    and leave out the primitives, which the RVT files already define.
    """
    stdcell = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = [stdcell / name for name in CELL_MODELS]
    folder.mkdir(parents=True, exist_ok=True)
    outputs = {}
    for path in list(files):
        text = path.read_text()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            outputs[module] = set(re.findall(r"\w+", " ".join(re.findall(r"^\s*output\s+([^;]+);", body, re.M))))
        cells = re.sub(r"^\s*primitive\b.*?^\s*endprimitive", "", text, flags=re.M | re.S)
        for flavour in ("L", "SL"):
            copy = folder / f"{flavour}_{path.name}"
            copy.write_text(cells.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                            .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
                            .replace("_ASAP7_75t_R;", f"_ASAP7_75t_{flavour};"))
            files.append(copy)
    for module, pins in list(outputs.items()):
        for flavour in ("L", "SL"):
            outputs[module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")] = pins
    return files, outputs


class Design:
    """Drivers of every net bit, and chain traces, for each module of a netlist."""

    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {name: self.driver_map(module) for name, module in modules.items()}

    def driver_map(self, module):
        drivers = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            if instance.master in self.modules:
                block = self.modules[instance.master]
                for pin, bits in instance.pins.items():
                    if block.directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            drivers[bit] = ("block", instance, pin, index)
            else:
                for pin, bits in instance.pins.items():
                    if pin in self.outputs.get(instance.master, ()):
                        drivers[bits[0]] = ("cell", instance, pin)
        return drivers

    def trace(self, module_name, port_bit):
        """Source port bit, flop count and inversions from a scan output back to its scan input."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        net = port_bit
        flops = inversions = 0
        for _ in range(10 ** 6):
            base = net.split("[")[0]
            if module.directions.get(base) == "input":
                return net, flops, inversions
            if net not in drivers:
                raise ChainError(f"{module_name}: {net} has no driver")
            driver = drivers[net]
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "block":
                _, instance, pin, index = driver
                block = self.modules[instance.master]
                source, count, flips = self.trace(instance.master, block.bits(pin)[index])
                flops += count
                inversions += flips
                source_base = source.split("[")[0]
                net = instance.pins[source_base][block.bits(source_base).index(source)]
                continue
            _, instance, pin = driver
            if SCAN_FLOP.match(instance.master) and pin == "QN":
                flops += 1
                inversions += 1
                net = instance.pins["SI"][0]
            elif BUFFER.match(instance.master):
                net = instance.pins["A"][0]
            elif INVERTER.match(instance.master):
                inversions += 1
                net = instance.pins["A"][0]
            else:
                raise ChainError(f"{module_name}: the chain passes through {instance.name} ({instance.master})")
        raise ChainError(f"{module_name}: the chain from {port_bit} does not end")

    def scan_flops(self, module_name):
        count = 0
        for instance in self.modules[module_name].instances:
            if SCAN_FLOP.match(instance.master):
                count += 1
            elif instance.master in self.modules:
                count += self.scan_flops(instance.master)
        return count


def simulate(report, level, chains, files, simulator, seed):
    folder = checks.REPORTS / "scan_flush" / level
    folder.mkdir(parents=True, exist_ok=True)
    header = folder / "chains.svh"
    header.write_text(
        f"`define DESIGN {level}\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int PATTERN_BITS = {PATTERN_BITS};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};\n"
        f"localparam int SOURCE [CHAINS] = '{{{', '.join(str(c['source']) for c in chains)}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(c['inversions'] % 2) for c in chains)}}};\n")
    file_list = folder / "files.f"
    file_list.write_text("\n".join([f"+incdir+{folder}"] + [str(pathlib.Path(path).absolute()) for path in files]
                                   + [str(pathlib.Path(__file__).with_name("scan_flush_tb.sv"))]) + "\n")
    command = shlex.split(simulator.format(files=file_list, top="scan_flush_tb", seed=seed))
    start = time.time()
    log_path = folder / "simulation.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            report.miss(f"{level}: the simulation ran past {RUN_SECONDS} s")
            return
    report.line(f"{level}: simulation of {time.time() - start:.0f} s, log {checks.relative(log_path)}")
    log = log_path.read_text()
    if result.returncode != 0 or "scan flush done" not in log:
        report.miss(f"{level}: the simulation ended with {result.returncode} before its end")
        return
    seen = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$", log, re.M):
        seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for index, chain in enumerate(chains):
        if index not in seen:
            report.miss(f"{level}: no result for chain {index}")
            continue
        length, compared, mismatches, unknown = seen[index]
        passed = length == chain["length"] and compared == PATTERN_BITS and mismatches == 0 and unknown == 0
        report.judge(f"scan_flush_{level}_chain_{index}", passed,
                     f"{compared} bits out after {length} cycles, {mismatches} wrong, {unknown} unknown")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {seed}, that compiles and runs a testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--levels", nargs="+", choices=list(CHAINS), default=list(CHAINS))
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-netlist")
    args = parser.parse_args()

    report = checks.Report("scan_flush")
    checks.check_tile_layout(report, checks.Configuration(report, checks.TOP_LAYOUT))
    tile_path = report.need(args.tile_netlist or checks.final_layout(checks.TILE_LAYOUT)["netlist"])
    top_path = None
    names = {"tile": checks.TILE}
    if "top" in args.levels:
        top_path = report.need(args.top_netlist or checks.final_layout(checks.TOP_LAYOUT)["netlist"])
        names["top"] = checks.netlist_top(report, top_path)[0]
    models, outputs = cell_models(checks.REPORTS / "scan_flush" / "cells")
    models.append(pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                  / "platforms/asap7/verilog/fakeram_256x128.v")
    modules = netlist.read(tile_path)
    if top_path:
        top_modules = netlist.read(top_path)
        top_modules.pop(checks.TILE, None)
        modules.update(top_modules)
    design = Design(modules, outputs)

    for kind in args.levels:
        count = CHAINS[kind]
        level = names[kind]
        if level not in modules:
            report.miss(f"no module {level}")
            continue
        chains = []
        for index in range(count):
            try:
                source, flops, inversions = design.trace(level, f"scan_out[{index}]")
            except ChainError as error:
                report.miss(f"{level} chain {index}: {error}")
                continue
            report.line(f"{level} chain {index}: {flops} flops from {source}, {inversions} inversions")
            if source != f"scan_in[{index}]":
                report.miss(f"{level} chain {index} starts at {source}, not scan_in[{index}]")
                continue
            chains.append({"length": flops, "source": index, "inversions": inversions})
        if len(chains) != count:
            continue
        total = design.scan_flops(level)
        stitched = sum(chain["length"] for chain in chains)
        report.judge(f"scan_flush_{level}_stitched", stitched == total,
                     f"{stitched} of {total} scan flops on the {count} chains")
        files = [tile_path] + ([top_path] if kind == "top" else []) + models
        simulate(report, level, chains, files, args.simulator, args.seed)
    report.finish()


if __name__ == "__main__":
    main()
