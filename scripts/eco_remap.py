#!/usr/bin/env python3
"""Carry revision B's gate map over to a new revision A netlist, by logic function.

Both netlists are simulated with the same random values on every register output, macro output
and port. The decodes that revision B taps are true on few inputs, so besides uniform values the
simulation runs regimes in which the inputs lean toward a STATE read on the AHB side or a STATUS
access on the clk side. Without --new-map, each source of the gate map is matched with the nets of
the new netlist that compute the same function in every regime, and a path to one of them is
printed, as a candidate for the map, which stays written by hand. With --new-map, the gates that
drive revision B's three changed flop inputs are evaluated in both netlists with their own maps,
and the run fails unless every output agrees in every regime. Agreement on random inputs is not a
proof: the sign-off's equivalence check proves the result.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

BITS = 2048
MASK = (1 << BITS) - 1
LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBS = [f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}" for vt in ("LVT", "SLVT")
        for group, stamp in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                             ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]

# Outputs of the gate map that revision B moves flop inputs onto
MAP_OUTPUTS = ["state_bit4", "overrun_next", "read_bit6"]

ROLES = {
    "nor2": lambda v: ~(v["A"] | v["B"]),
    "nand2": lambda v: ~(v["A"] & v["B"]),
    "inv1": lambda v: ~v["A"],
    "oai21": lambda v: ~((v["A1"] | v["A2"]) & v["B"]),
    "aoi21": lambda v: ~((v["A1"] & v["A2"]) | v["B"]),
}


def regimes():
    """Name, preferred input values and the share of bits that take them."""
    state_read = {"port:ahb_sel": 1, "port:ahb_trans[1]": 1, "port:ahb_ready": 1, "port:ahb_size[0]": 0,
                  "port:ahb_size[1]": 1, "port:ahb_size[2]": 0, "port:ahb_write": 0, "port:test_mode": 0,
                  "port:hresetn": 1, "reg:u_ahb_regs.armed/QN": 0, "reg:u_ahb_regs.pending/QN": 1,
                  "reg:u_ahb_regs.ahb_readyout/QN": 0, "reg:u_hclk_reset.stage2_n/QN": 0}
    for bit in range(12):
        state_read[f"port:ahb_addr[{bit}]"] = 1 if bit in (2, 3) else 0
    status_access = {"reg:u_ctrl_clk.busy/QN": 0, "port:test_mode": 0, "port:rst_n": 1,
                     "reg:u_clk_reset.stage2_n/QN": 0}
    for bit in range(10):
        status_access[f"reg:u_ctrl_clk.access_word[{bit}]/QN"] = 0 if bit == 2 else 1
    for bit in range(6):
        status_access[f"reg:u_ctrl_clk.status[{bit}]/QN"] = 1
    return [("uniform", {}, 0.0), ("state read", state_read, 0.85), ("near a state read", state_read, 0.7),
            ("status access", status_access, 0.85), ("near a status access", status_access, 0.7)]


def read_functions(lib_dir):
    """Cell name -> {output pin: function}, for the kit's combinational cells."""
    functions = {}
    for name in LIBS:
        path = f"{lib_dir}/{name}"
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            outputs = {}
            for pin in re.finditer(r"\n\s*pin \((\w+)\) \{", body):
                chunk = body[pin.end():pin.end() + 4000]
                stop = re.search(r"\n\s*pin \(", chunk)
                if stop:
                    chunk = chunk[:stop.start()]
                direction = re.search(r"direction : (\w+);", chunk)
                function = re.search(r'function : "([^"]+)";', chunk)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[cell.group(1)] = outputs
    if not functions:
        raise SystemExit(f"eco_remap: no cell functions read from {lib_dir}")
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


def canonical_net(net):
    return net.lstrip("\\").strip()


def register_name(instance):
    return instance.replace("\\", "").split("$")[0]


class Netlist:
    def __init__(self, path, functions):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.functions = functions
        self.cells = {}
        for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
            master, name, pins = match.group(1), match.group(2), match.group(3)
            if master in ("wire", "input", "output", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if pin.group(2).strip():
                    connections[pin.group(1)] = canonical_net(pin.group(2))
            self.cells[name.lstrip("\\")] = (master, connections)
        if not self.cells:
            raise SystemExit(f"eco_remap: no cells read from {path}")
        self.assigns = {}
        for match in re.finditer(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            self.assigns[canonical_net(match.group(1))] = canonical_net(match.group(2))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            outputs = functions.get(master)
            for pin, net in connections.items():
                if outputs is not None and pin in outputs:
                    self.driver[net] = (name, pin)
                elif outputs is None and pin in ("QN", "Q", "GCLK", "L", "H"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = defaultdict(list)
        for name in self.cells:
            self.registers[register_name(name)].append(name)

    def walk(self, path):
        """The net at the end of a gate map path."""
        register, pin = path[0].rsplit("/", 1)
        instances = self.registers.get(register, [])
        if len(instances) != 1:
            raise KeyError(f"{register} is {len(instances)} instances")
        net = self.cells[instances[0]][1][pin]
        for step in path[1:]:
            if step.startswith("/"):
                if net not in self.driver:
                    raise KeyError(f"{net} has no driving cell")
                connections = self.cells[self.driver[net][0]][1]
                if step[1:] not in connections:
                    raise KeyError(f"the driver of {net} has no pin {step[1:]}")
                net = connections[step[1:]]
            elif step == ">inv":
                inverters = [name for name, _ in self.loads[net] if self.cells[name][0].startswith("INV")]
                if len(inverters) != 1:
                    raise KeyError(f"{net} drives {len(inverters)} inverters")
                net = self.cells[inverters[0]][1]["Y"]
            else:
                raise KeyError(f"bad step {step}")
        return net

    def paths_from(self, start, depth):
        """Every net reachable from a register pin by the map's steps, with its shortest path."""
        register, pin = start.rsplit("/", 1)
        instances = self.registers.get(register, [])
        if len(instances) != 1 or pin not in self.cells[instances[0]][1]:
            return {}
        net = self.cells[instances[0]][1][pin]
        found = {net: [start]}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                steps = []
                driver = self.driver.get(current)
                if driver is not None and self.cells[driver[0]][0] in self.functions:
                    master, connections = self.cells[driver[0]]
                    steps += [("/" + name, net) for name, net in connections.items()
                              if name not in self.functions[master]]
                inverters = [name for name, _ in self.loads[current] if self.cells[name][0].startswith("INV")]
                if len(inverters) == 1:
                    steps.append((">inv", self.cells[inverters[0]][1]["Y"]))
                for step, net in steps:
                    if net not in found:
                        found[net] = found[current] + [step]
                        following.append(net)
            frontier = following
        return found


class Simulator:
    def __init__(self, netlist, inputs):
        self.netlist = netlist
        self.inputs = inputs
        self.values = {"1'b0": 0, "1'h0": 0, "1'b1": MASK, "1'h1": MASK}
        self.compiled = {}

    def free(self, key):
        if key not in self.inputs:
            self.inputs[key] = random.getrandbits(BITS)
        return self.inputs[key]

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in netlist.assigns:
                source = netlist.assigns[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
            elif current not in netlist.driver:
                self.values[current] = self.free("port:" + current)
            else:
                name, pin = netlist.driver[current]
                master, connections = netlist.cells[name]
                outputs = netlist.functions.get(master)
                if outputs is None:
                    self.values[current] = self.free(f"reg:{register_name(name)}/{pin}")
                else:
                    inputs = {key: net for key, net in connections.items() if key not in outputs}
                    missing = [net for net in inputs.values() if net not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    if (master, pin) not in self.compiled:
                        self.compiled[master, pin] = compile_function(outputs[pin])
                    values = {key: self.values[net] for key, net in inputs.items()}
                    self.values[current] = eval(self.compiled[master, pin], {}, {"v": values}) & MASK
            stack.pop()
        return self.values[net]


def regime_inputs(seed):
    """Shared input values for each regime."""
    result = []
    for index, (name, preferred, share) in enumerate(regimes()):
        random.seed(seed * 100 + index)
        inputs = {}
        for key, bit in preferred.items():
            value = 0
            for position in range(BITS):
                chosen = bit if random.random() < share else random.getrandbits(1)
                value |= chosen << position
            inputs[key] = value
        result.append((name, inputs))
    return result


def read_map(path):
    """Gate name -> (role, {pin: source}), a source being a gate name or a path."""
    gates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"eco_gate\s+(\S+)\s+(\S+)\s+(\S+)\s+\{(.*)\}\s*$", line.strip())
            if match:
                pins = {}
                for pin in re.finditer(r"(\w+)\s+(\{[^{}]*\}|\S+)", match.group(4)):
                    pins[pin.group(1)] = pin.group(2).strip("{}").split()
                gates[match.group(1)] = (match.group(2), pins)
    if not gates:
        raise SystemExit(f"eco_remap: no gates in {path}")
    return gates


def evaluate(netlist, simulator, gates, inputs):
    values = {}
    for name, (role, _) in gates.items():
        if role == "sdfh":
            values[name] = inputs.setdefault("gate:" + name, random.getrandbits(BITS))

    def gate(name):
        if name not in values:
            role, pins = gates[name]
            operands = {}
            for pin, source in pins.items():
                if len(source) == 1 and source[0] in gates:
                    operands[pin] = gate(source[0])
                else:
                    operands[pin] = simulator.value(netlist.walk(source))
            values[name] = ROLES[role](operands) & MASK
        return values[name]

    return {name: gate(name) for name in MAP_OUTPUTS}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist that the gate map was written for")
    parser.add_argument("--new", required=True, help="netlist to map onto")
    parser.add_argument("--map", required=True, help="gate map of the old netlist")
    parser.add_argument("--new-map", help="gate map of the new netlist, to check against the old one")
    parser.add_argument("--depth", type=int, default=7)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(LIB_DIR)
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    runs = []
    for name, inputs in regime_inputs(args.seed):
        runs.append((name, Simulator(old, inputs), Simulator(new, inputs), inputs))

    if args.new_map:
        old_map = read_map(args.map)
        new_map = read_map(args.new_map)
        status = 0
        for name, old_simulator, new_simulator, inputs in runs:
            try:
                before = evaluate(old, old_simulator, old_map, inputs)
                after = evaluate(new, new_simulator, new_map, inputs)
            except KeyError as error:
                print(f"FAIL a path does not resolve: {error}")
                return 1
            for output in MAP_OUTPUTS:
                ones = bin(before[output]).count("1")
                if before[output] == after[output]:
                    print(f"same    {output:14s} {name}, {ones} of {BITS} ones")
                else:
                    print(f"DIFFERS {output:14s} {name}, {ones} against {bin(after[output]).count('1')} ones")
                    status = 1
        print("eco_remap: the maps agree" if status == 0 else "FAIL eco_remap: the maps differ")
        return status

    signatures = defaultdict(list)
    for net in new.driver:
        signatures[tuple(run[2].value(net) for run in runs)].append(net)
    status = 0
    for gate, (role, pins) in read_map(args.map).items():
        for pin, path in pins.items():
            if len(path) == 1 and "/" not in path[0]:
                continue
            text = " ".join(path)
            try:
                target = tuple(run[1].value(old.walk(path)) for run in runs)
            except KeyError as error:
                print(f"{gate}.{pin} {text}: not found in the old netlist ({error})")
                status = 1
                continue
            try:
                if tuple(run[2].value(new.walk(path)) for run in runs) == target:
                    print(f"{gate}.{pin} {text}: unchanged")
                    continue
            except KeyError:
                pass
            matches = set(signatures.get(target, []))
            reachable = new.paths_from(path[0], args.depth)
            paths = sorted((reachable[net] for net in matches if net in reachable), key=len)
            if paths:
                print(f"{gate}.{pin} {text}: {' '.join(paths[0])}")
            else:
                print(f"{gate}.{pin} {text}: none from {path[0]}, {len(matches)} equal nets elsewhere")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
