#!/usr/bin/env python3
"""Spare-cell patch of release 1.4's command rule on release 1.3's routed netlist."""

import argparse
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
from eco_patch import Graph, lef_outputs, liberty_functions, tcl  # noqa: E402

DECODER = "u_command_decoder."


def register(name):
    return f"{name}$_DFFE_PP_"


class Leaves(dict):
    """Random values of register outputs and ports, shared by both netlists.

    A few decoder and splitter registers lean to the values of a packet that
    waits for its judgement (held, opcode below 4, splitter idle, no job in
    flight), so that the rule's cases come up often.
    """

    LEANING = [(re.compile(r"u_command_decoder\.opcode\[[23]\]"), 0),
               (re.compile(r"u_splitter\.state\["), 0),
               (re.compile(r"u_command_decoder\.job_active\["), 0),
               (re.compile(r"u_command_decoder\.packet_valid\$"), 1)]

    def __init__(self, width, seed):
        super().__init__()
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)

    def word(self):
        return self.random.getrandbits(self.width)

    def __missing__(self, label):
        value = self.word()
        if label.startswith("('register', ") and label.endswith("'QN')"):
            for pattern, leaning in self.LEANING:
                if pattern.search(label):
                    rare = self.word() & self.word() & value
                    # QN of a register that is mostly 0, or mostly 1
                    value = ~rare & self.mask if leaning == 0 else rare
        self[label] = value
        return value

    def get(self, label, default=None):
        return self[label]

    def __contains__(self, label):
        self[label]
        return True

    def q(self, name):
        """Value of a register's true output."""
        return ~self[repr(("register", name, "QN"))] & self.mask


def bits_value(leaves, names):
    """Per-vector integers of a register vector, least significant bit first."""
    words = [leaves.q(name) for name in names]
    values = []
    for vector in range(leaves.width):
        value = 0
        for index, word in enumerate(words):
            value |= ((word >> vector) & 1) << index
        values.append(value)
    return values


def pack(flags):
    word = 0
    for index, flag in enumerate(flags):
        if flag:
            word |= 1 << index
    return word


def rule_terms(leaves):
    """The decoder's terms of release 1.1 over the random register values."""
    mask = leaves.mask
    decoder = lambda name: register(DECODER + name)  # noqa: E731
    packet_valid = leaves.q(decoder("packet_valid"))
    error = leaves.q(decoder("cmd_error"))
    opcode = bits_value(leaves, [decoder(f"opcode[{i}]") for i in range(4)])
    fields = bits_value(leaves, [decoder(f"packet_fields[{i}]") for i in range(30)])
    state = bits_value(leaves, [register(f"u_splitter.state[{i}]") for i in range(3)])
    active = bits_value(leaves, [decoder(f"job_active[{i}]") for i in range(2)])
    parity = bits_value(leaves, [decoder("next_parity")])

    is_nop = pack(code == 0 for code in opcode)
    is_clear = pack(code == 3 for code in opcode)
    is_config = pack(code == 1 and 0 < (field & 31) <= 16 for code, field in zip(opcode, fields))
    is_job = pack(code == 2 and (field & 0xFFFF) != 0 and 0 < (field >> 16) <= 8192
                  for code, field in zip(opcode, fields))
    idle = pack(value == 0 for value in state)
    slot_free = pack(not (bits >> parity_bit) & 1 for bits, parity_bit in zip(active, parity))
    no_jobs = pack(bits == 0 for bits in active)

    config_apply = packet_valid & is_config & no_jobs
    job_start = packet_valid & is_job & idle & slot_free
    illegal = packet_valid & ~is_nop & ~is_clear & ~is_config & ~is_job & mask
    packet_leave = packet_valid & (is_nop | is_clear | illegal | config_apply | job_start)
    return {"job_start": job_start, "config_apply": config_apply, "packet_leave": packet_leave,
            "packet_valid": packet_valid, "cmd_error": error}


def cone(graph, roots):
    """Nets in the fan-in of the roots, down to register outputs and ports."""
    seen = set()
    stack = list(roots)
    while stack:
        bit = stack.pop()
        if bit in seen or bit in ("0", "1", "x", "z"):
            continue
        seen.add(bit)
        driver = graph.drivers.get(bit)
        if driver is None:
            continue
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        if graph.sequential(driver[0]):
            continue
        stack.extend(bit for _, bit in graph.input_pins(driver[0]))
    return seen


def roots(graph, nets):
    """Nets of a list that no other net of the list drives through buffers or inverters."""
    found = []
    for net in nets:
        driver = graph.drivers.get(net)
        if driver is None or driver[0] == "assign" or graph.sequential(driver[0]):
            found.append(net)
            continue
        if not any(bit in nets for _, bit in graph.input_pins(driver[0])):
            found.append(net)
    return found


def rewired(module, edits, error_net):
    """A copy of the netlist with each edit's net gated by the inverted flag.

    Each edit moves every load of its net to a new net that an AND of the net
    and the flag's QN drives, the function that the spare gates give.
    """
    copy = netlist.Module(module.name)
    copy.ports = module.ports
    copy.directions = module.directions
    copy.ranges = module.ranges
    copy.assigns = module.assigns
    gated = {net: f"metal_{term}" for term, net in edits}
    for instance in module.instances:
        pins = {pin: [gated.get(bit, bit) for bit in bits] for pin, bits in instance.pins.items()}
        copy.instances.append(netlist.Instance(instance.master, instance.name, pins))
    for term, net in edits:
        copy.instances.append(netlist.Instance("AND2x2_ASAP7_75t_R", f"metal_{term}_gate",
                                               {"A": [net], "B": [error_net], "Y": [gated[net]]}))
    # Driver outputs stay on the original nets
    for instance, original in zip(copy.instances, module.instances):
        for pin, bits in original.pins.items():
            if any(bit in gated for bit in bits) and instance.pins[pin] != bits:
                if pin in ("Y", "QN", "CON", "SN"):
                    instance.pins[pin] = bits
    return copy


def changed_registers(released, patched, functions, leaves, vectors):
    released_inputs = released.register_inputs("")
    patched_inputs = patched.register_inputs("")
    missing = sorted(set(patched_inputs) - set(released_inputs))
    extra = sorted(name for name in set(released_inputs) - set(patched_inputs) if not name.startswith("spare_"))
    if missing or extra:
        raise SystemExit(f"registers differ: patched only {missing[:10]}, released only {extra[:10]}")
    changed = []
    for name in sorted(patched_inputs):
        if patched.value(patched_inputs[name], functions, leaves, vectors) != \
                released.value(released_inputs[name], functions, leaves, vectors):
            changed.append(name)
    return changed, released_inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="routed netlist of release 1.3's top, or of the fix")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--vectors", type=int, default=32768)
    parser.add_argument("--top", default="boucle_mme")
    parser.add_argument("--check", action="store_true",
                        help="the netlist is the fix's: fail unless no register's next state differs")
    parser.add_argument("--tcl", help="patch data for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    functions = liberty_functions(args.lib)
    module = netlist.read(args.released)[args.top]
    keys = {}
    released = Graph(module, outputs, keys)
    patched_module = netlist.read(args.patched)[args.top]
    patched = Graph(patched_module, outputs, keys)
    leaves = Leaves(args.vectors, 1)
    changed, released_inputs = changed_registers(released, patched, functions, leaves, args.vectors)

    if args.check:
        # A second draw of values, so that a rare miss of the first shows
        fresh = Leaves(args.vectors, 2)
        again, _ = changed_registers(Graph(module, outputs, {}), Graph(patched_module, outputs, {}),
                                     functions, fresh, args.vectors)
        failed = sorted(set(changed) | set(again))
        with open(args.report, "w") as report:
            report.write(f"registers compared: {len(released_inputs)} of the netlist, spare flops aside\n")
            report.write(f"registers whose next state differs from the patched RTL's synthesis over "
                         f"2 x {args.vectors} random vectors: {len(failed)}\n")
            for name in failed:
                report.write(f"  {name}\n")
            report.write(f"metal_compare {'FAIL' if failed else 'PASS'}\n")
        print(f"metal compare: {len(failed)} registers differ")
        sys.exit(1 if failed else 0)

    # The rule's terms among the nets that feed the changed registers. The
    # packet's leave term is matched only where a packet is held, since the
    # register's hold path is the only place that reads it.
    terms = rule_terms(leaves)
    mask = leaves.mask
    held = terms["packet_valid"]
    region = cone(released, [released_inputs[name] for name in changed])
    matches = {}
    inverted = {}
    for net in sorted(region):
        value = released.value(net, functions, leaves, args.vectors)
        for term in ("job_start", "config_apply"):
            if value == terms[term]:
                matches.setdefault(term, []).append(net)
            elif value == ~terms[term] & mask:
                inverted.setdefault(term, []).append(net)
        if value & held == ~terms["packet_leave"] & held:
            matches.setdefault("packet_stay", []).append(net)

    error_net = None
    for instance in module.instances:
        if instance.name == register(DECODER + "cmd_error"):
            error_net = instance.pins["QN"][0]
    if error_net is None:
        raise SystemExit("no cmd_error register")

    # The gate goes at the root of each term's buffer tree. For the hold term,
    # the candidate next to the register comes first.
    edits = []
    for term in ("job_start", "config_apply"):
        found = [net for net in roots(released, matches.get(term, []) + inverted.get(term, []))
                 if net in matches.get(term, [])]
        if len(found) != 1:
            raise SystemExit(f"{term}: {len(found)} root nets among {matches.get(term)}")
        edits.append((term, found[0]))
    stay = matches.get("packet_stay", [])
    valid_input = released_inputs[register(DECODER + "packet_valid")]
    stay_cone = cone(released, [valid_input])
    stay = sorted((net for net in stay if net in stay_cone),
                  key=lambda net: -len(cone(released, [net])))
    checked = None
    for net in stay:
        trial = edits + [("packet_stay", net)]
        graph = Graph(rewired(module, trial, error_net), outputs, {})
        fresh = Leaves(args.vectors, 2)
        still, _ = changed_registers(graph, Graph(patched_module, outputs, {}), functions, fresh, args.vectors)
        if not still:
            checked = trial
            break
    if checked is None:
        raise SystemExit(f"no gating of {stay} with job_start and config_apply matches the patched RTL")
    edits = checked

    loads = {net: sorted(f"{instance.name}/{pin}" for instance, pin in released.loads.get(net, []))
             for _, net in edits}
    if args.tcl:
        lines = ["# Patch data written by scripts/metal_patch.py; do not edit",
                 f"set metal_error_net {tcl(error_net)}",
                 "set metal_edits [list " + " ".join(f"[list {term} {tcl(net)}]" for term, net in edits) + "]"]
        pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"registers with a new next state: {len(changed)}\n")
        units = {}
        for name in changed:
            units.setdefault(name.split(".")[0], []).append(name)
        for unit, names in sorted(units.items()):
            report.write(f"  {unit}: {len(names)}\n")
        for name in changed:
            report.write(f"  {name}  released input {released_inputs[name]}\n")
        for term, nets in matches.items():
            report.write(f"nets equal to {term}: {' '.join(nets)}\n")
        for term, nets in inverted.items():
            report.write(f"nets equal to the complement of {term}: {' '.join(nets)}\n")
        report.write(f"flag: cmd_error's QN net {error_net}\n")
        report.write("gates, each an AND of the net and the flag's QN, every load moved:\n")
        for term, net in edits:
            report.write(f"  {term}: {net}, loads {' '.join(loads[net])}\n")
        report.write(f"rewired netlist against the patched RTL's synthesis, {args.vectors} fresh vectors: "
                     f"no register differs\n")
    print(f"metal patch: {len(changed)} registers, gates on {' '.join(net for _, net in edits)}")


if __name__ == "__main__":
    main()
