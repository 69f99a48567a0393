#!/usr/bin/env python3
"""Functional patch between two syntheses of the top, as data for the layout ECO."""

import argparse
import gzip
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

CELL_NAME = re.compile(r"^(?P<base>.+?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d$")


def lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def liberty_functions(paths):
    """Output functions of the combinational cells in the Liberty files, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if not re.fullmatch(r"[A-Za-z0-9_!*+() ]+", text):
                        raise SystemExit(f"{path}: function of {cell}/{pin} not understood: {text}")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Graph:
    """Drivers of each net bit of a flat netlist, and keys that name each net's logic.

    Two nets get the same key when their drivers are the same function of nets
    with the same keys, down to register outputs, ports and constants. Buffers
    and drive strengths do not count, so the key of a net names its logic.
    """

    def __init__(self, module, outputs, keys):
        self.module = module
        self.keys = keys
        self.outputs = outputs
        self.drivers = {}
        self.cells = {}
        self.loads = {}
        for instance in module.instances:
            self.cells[instance.name] = instance
            cell_outputs = outputs.get(instance.master)
            if cell_outputs is None:
                raise SystemExit(f"no LEF view of cell {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pin in cell_outputs:
                        if bit in self.drivers:
                            raise SystemExit(f"net {bit} has two drivers")
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))
        for left, right in module.assigns:
            self.drivers.setdefault(left, ("assign", right))
        self.net_keys = {}
        self.net_values = {}

    def sequential(self, instance):
        return SEQUENTIAL.match(instance.master) or not instance.master.endswith(("_R", "_L", "_SL"))

    def key(self, net):
        if net in self.net_keys:
            return self.net_keys[net]
        stack = [net]
        while stack:
            bit = stack[-1]
            if bit in self.net_keys:
                stack.pop()
                continue
            label, children = self.node(bit)
            missing = [child for child in children if child not in self.net_keys]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            self.net_keys[bit] = self.intern(label, children)
        return self.net_keys[net]

    def node(self, bit):
        """Label and input nets of the logic that drives a net bit."""
        if bit in ("0", "1", "x", "z"):
            return ("constant", bit), []
        driver = self.drivers.get(bit)
        if driver is None:
            if self.module.directions.get(bit.split("[")[0]) == "input":
                return ("port", bit), []
            return ("undriven", bit), []
        if driver[0] == "assign":
            return ("buffer",), [driver[1]]
        instance, pin = driver
        if self.sequential(instance):
            return ("register", instance.name, pin), []
        base = CELL_NAME.match(instance.master)
        base = base.group("base") if base else instance.master
        inputs = sorted((name, bits[0]) for name, bits in instance.pins.items()
                        if bits and name not in self.outputs[instance.master])
        if base.startswith("BUF") or base.startswith("HB"):
            return ("buffer",), [inputs[0][1]]
        if SYMMETRIC.match(base):
            return (base, pin, "symmetric"), [bit for _, bit in inputs]
        return (base, pin, tuple(name for name, _ in inputs)), [bit for _, bit in inputs]

    def intern(self, label, children):
        if label == ("buffer",):
            return self.net_keys[children[0]]
        inputs = tuple(self.net_keys[child] for child in children)
        if label[-1] == "symmetric":
            inputs = tuple(sorted(inputs))
        key = (label, inputs)
        return self.keys.setdefault(key, len(self.keys))

    def input_pins(self, instance):
        return [(name, bits[0]) for name, bits in sorted(instance.pins.items())
                if bits and name not in self.outputs[instance.master]]

    def value(self, net, functions, leaves, width):
        """Values of a net bit over random values of the register outputs and ports."""
        mask = (1 << width) - 1
        stack = [net]
        while stack:
            bit = stack[-1]
            if bit in self.net_values:
                stack.pop()
                continue
            if bit in ("0", "1", "x", "z"):
                self.net_values[bit] = mask if bit == "1" else 0
                stack.pop()
                continue
            driver = self.drivers.get(bit)
            if driver is None or driver[0] != "assign" and self.sequential(driver[0]):
                label = repr(self.node(bit)[0])
                if label not in leaves:
                    digest = hashlib.shake_256(label.encode()).digest(width // 8)
                    leaves[label] = int.from_bytes(digest, "little")
                self.net_values[bit] = leaves[label]
                stack.pop()
                continue
            if driver[0] == "assign":
                inputs = {"A": driver[1]}
                expression = "A"
            else:
                instance, pin = driver
                expression = functions.get(instance.master, {}).get(pin)
                if expression is None:
                    raise SystemExit(f"no Liberty function for {instance.master}/{pin}")
                inputs = dict(self.input_pins(instance))
            missing = [child for child in inputs.values() if child not in self.net_values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            values = {name: self.net_values[child] for name, child in inputs.items()}
            self.net_values[bit] = eval(expression, {"__builtins__": {}}, values) & mask
        return self.net_values[net]

    def register_inputs(self, prefix):
        """Data input net of each register whose name starts with prefix."""
        found = {}
        for instance in self.module.instances:
            if SEQUENTIAL.match(instance.master) and instance.name.startswith(prefix):
                if "D" in instance.pins:
                    found[instance.name] = instance.pins["D"][0]
        return found


def tcl(word):
    if re.search(r"[{}\\\s]", word):
        raise SystemExit(f"name not fit for a Tcl list: {word}")
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the cells")
    parser.add_argument("--vectors", type=int, default=4096, help="random values of each register output and port")
    parser.add_argument("--top", default="boucle_mme")
    parser.add_argument("--scope", default="u_command_decoder.",
                        help="registers that the change may touch start with this")
    parser.add_argument("--prefix", default="eco_clear", help="start of the new cells' and nets' names")
    parser.add_argument("--tcl", required=True, help="patch data for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    keys = {}
    released = Graph(netlist.read(args.released)[args.top], outputs, keys)
    patched = Graph(netlist.read(args.patched)[args.top], outputs, keys)

    # Registers whose next state changed
    released_inputs = released.register_inputs("")
    patched_inputs = patched.register_inputs("")
    if set(released_inputs) != set(patched_inputs):
        added = sorted(set(patched_inputs) - set(released_inputs))
        removed = sorted(set(released_inputs) - set(patched_inputs))
        raise SystemExit(f"registers differ: added {added[:10]}, removed {removed[:10]}")
    # A register's next state changed when its input differs under random values
    # of the register outputs and ports. One whose logic was only rebuilt by
    # synthesis shows the same values, and the equivalence checks prove it.
    functions = liberty_functions(args.lib)
    leaves = {}
    restructured = []
    changed = []
    for name in sorted(patched_inputs):
        if patched.key(patched_inputs[name]) == released.key(released_inputs[name]):
            continue
        patched_value = patched.value(patched_inputs[name], functions, leaves, args.vectors)
        released_value = released.value(released_inputs[name], functions, leaves, args.vectors)
        if patched_value != released_value:
            changed.append(name)
        else:
            restructured.append(name)
    outside = [name for name in changed if not name.startswith(args.scope)]
    if outside:
        raise SystemExit(f"the change reaches registers outside {args.scope}: {outside}")

    # Released nets by key, for reuse. An output port's net stays the port
    # buffer's alone.
    by_key = {}
    for net in sorted(released.drivers):
        if net in ("0", "1") or released.module.directions.get(net.split("[")[0]) == "output":
            continue
        by_key.setdefault(released.key(net), net)

    # Cone of the changed registers in the patched netlist, cut where the
    # released netlist has the same logic
    new_cells = {}
    reused = {}
    stack = [patched_inputs[name] for name in changed]
    roots = {patched_inputs[name]: name for name in changed}
    for bit, name in roots.items():
        if patched.key(bit) in by_key:
            raise SystemExit(f"the new input of {name} exists in the released netlist: rewire it by hand")
    while stack:
        bit = stack.pop()
        key = patched.key(bit)
        if bit not in roots and key in by_key:
            reused[bit] = by_key[key]
            continue
        driver = patched.drivers.get(bit)
        if driver is None or driver[0] == "assign" or patched.sequential(driver[0]):
            raise SystemExit(f"net {bit} of the cone has no released twin and no gate to copy")
        instance = driver[0]
        if instance.name in new_cells:
            continue
        new_cells[instance.name] = instance
        for pin, bit in patched.input_pins(instance):
            if bit not in ("0", "1"):
                stack.append(bit)

    # A new register input must feed only its register and copied cells
    for bit, name in roots.items():
        for instance, pin in patched.loads.get(bit, []):
            if instance.name != name and instance.name not in new_cells:
                raise SystemExit(f"the new input of {name} also feeds {instance.name}/{pin}")

    # New names and connections
    names = {old: f"{args.prefix}_{index}" for index, old in enumerate(sorted(new_cells))}
    nets = {}
    connections = []
    for old in sorted(new_cells):
        instance = new_cells[old]
        for pin, bits in sorted(instance.pins.items()):
            if not bits:
                continue
            bit = bits[0]
            if bit in ("0", "1"):
                raise SystemExit(f"constant on {old}/{pin}: the patch needs a tie cell")
            if bit in reused:
                connections.append((names[old], pin, "released", reused[bit]))
            elif bit in roots:
                connections.append((names[old], pin, "register", roots[bit]))
            else:
                if bit not in nets:
                    nets[bit] = f"{args.prefix}_net_{len(nets)}"
                connections.append((names[old], pin, "new", nets[bit]))

    tcl_lines = ["# Patch data written by scripts/eco_patch.py; do not edit",
                 f"set eco_changed_registers [list {' '.join(tcl(name) for name in changed)}]",
                 "set eco_register_inputs [list " + " ".join(
                     f"[list {tcl(name)} {tcl(released_inputs[name])}]" for name in changed) + "]",
                 "set eco_cells [list " + " ".join(
                     f"[list {tcl(names[old])} {tcl(new_cells[old].master)}]" for old in sorted(new_cells)) + "]",
                 "set eco_connections [list " + " ".join(
                     f"[list {' '.join(tcl(word) for word in row)}]" for row in connections) + "]"]
    pathlib.Path(args.tcl).write_text("\n".join(tcl_lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"registers whose logic synthesis rebuilt with equal values over {args.vectors} random "
                     f"vectors: {len(restructured)}\n")
        report.write(f"registers with a new next state: {len(changed)}\n")
        for name in changed:
            report.write(f"  {name}  released input {released_inputs[name]}\n")
        report.write(f"cells copied from the patched synthesis: {len(new_cells)}\n")
        for old in sorted(new_cells):
            report.write(f"  {names[old]}  {new_cells[old].master}  (synthesis {old})\n")
        report.write(f"released nets reused: {len(set(reused.values()))}\n")
        for bit in sorted(reused):
            report.write(f"  {reused[bit]}  (synthesis {bit})\n")
    print(f"eco patch: {len(changed)} registers, {len(new_cells)} cells, {len(set(reused.values()))} nets reused")


if __name__ == "__main__":
    main()
