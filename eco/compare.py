#!/usr/bin/env python3
"""Functional difference between the frozen and the patched synthesized netlists.

Writes the patch as Tcl for eco/patch.tcl: the new cells with the source of every input,
and the endpoints of the frozen design that are rewired. Logic written against the frozen
netlist (eco/fragment.sv) takes the place of the patched cones of the endpoints that it drives.
The frozen netlist with the patch applied is written as a netlist of its own, and --check
compares such a netlist with the patched one and fails on any endpoint that differs.
"""

import argparse
import ast
import gzip
import random
import re
import select
import subprocess
import sys
import time
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
LIBRARIES = [
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
]
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def is_output(pin):
    base = base_pin(pin)
    return base in OUTPUT_PINS or base == "rd_out"


def cell_function(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$", "", master)


def is_numbered(name):
    return re.fullmatch(r"_\d+_", name) is not None


def net_names(text):
    text = text.strip()
    items = text[1:-1].split(",") if text.startswith("{") else [text]
    names = []
    for item in items:
        item = item.strip()
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", item)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            names.extend(f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1))
            continue
        if item.startswith("\\"):
            item = item[1:]
        names.append(item)
    return names


class Netlist:
    def __init__(self, path, tag):
        self.tag = tag
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = []
        self.inputs = []
        self.ports = []
        cell = None
        with open(path) as file:
            for line in file:
                if cell is not None:
                    match = re.match(r"^\s*\.(\w+)\((.*)\),?\s*$", line)
                    if match:
                        pin, text = match.groups()
                        nets = net_names(text)
                        for index, net in enumerate(nets):
                            name = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                            self.pins[cell].append((name, net))
                            if is_output(name):
                                self.driver[net] = (cell, name)
                            else:
                                self.loads[net].append((cell, name))
                    elif ");" in line:
                        cell = None
                    continue
                match = re.match(r"^  (\w+) (\\\S+|\S+)\s+\($", line)
                if match:
                    cell = net_names(match.group(2))[0]
                    self.master[cell] = match.group(1)
                    self.pins[cell] = []
                    continue
                match = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    direction, msb, lsb, port = match.groups()
                    self.ports.append((direction, msb, lsb, port))
                    bits = [port] if msb is None else [f"{port}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
                    for bit in bits:
                        if direction == "input":
                            self.driver[bit] = ("", bit)
                            self.inputs.append(bit)
                        else:
                            self.outputs.append(bit)
        self.function = {cell: cell_function(master) for cell, master in self.master.items()}
        self.pin_net = {cell: dict(pins) for cell, pins in self.pins.items()}

    def registers(self):
        return [cell for cell, function in self.function.items() if function == "DFFHQN"]


def read_functions(directory):
    functions = {}
    for name in LIBRARIES:
        cell = None
        pin = None
        with gzip.open(f"{directory}/{name}", "rt") as file:
            for line in file:
                match = re.match(r"^\s*cell\s*\((\S+)\)", line)
                if match:
                    cell = cell_function(match.group(1))
                    continue
                match = re.match(r"^\s*pin\s*\((\w+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"(.*)"', line)
                if match and cell is not None:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = ast.parse(text, mode="eval").body
    return functions


def evaluate(node, values, mask=MASK):
    if isinstance(node, ast.Name):
        return values[node.id]
    if isinstance(node, ast.UnaryOp):
        return ~evaluate(node.operand, values, mask)
    if isinstance(node, ast.Constant):
        return mask if node.value else 0
    left = evaluate(node.left, values, mask)
    right = evaluate(node.right, values, mask)
    if isinstance(node.op, ast.BitAnd):
        return left & right
    if isinstance(node.op, ast.BitOr):
        return left | right
    return left ^ right


PATTERNS = {}


def input_patterns(count):
    """Every assignment of count variables, one bit position each."""
    if count not in PATTERNS:
        size = 1 << count
        patterns = []
        for index in range(count):
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            width = 2 << index
            while width < size:
                pattern |= pattern << width
                width *= 2
            patterns.append(pattern)
        PATTERNS[count] = (patterns, (1 << size) - 1)
    return PATTERNS[count]


def smt(node, names):
    if isinstance(node, ast.Name):
        return names[node.id]
    if isinstance(node, ast.UnaryOp):
        return f"(not {smt(node.operand, names)})"
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
    return f"({operator} {smt(node.left, names)} {smt(node.right, names)})"


def inputs_of(node):
    return sorted({child.id for child in ast.walk(node) if isinstance(child, ast.Name)})


class Solver:
    """z3 in one session, each query in its own scope. A query that runs past its limit counts
    as different, and the session is started again."""

    def __init__(self, timeout_ms):
        self.timeout_ms = timeout_ms
        self.begin = time.time()
        self.calls = 0
        self.unknown = 0
        self.start()

    def start(self):
        self.process = subprocess.Popen(["z3", "-in", "-smt2", f"-t:{self.timeout_ms}"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def different(self, first, second, scoped=False, patience=1):
        self.calls += 1
        if self.calls % 2000 == 0:
            print(f"solver: {self.calls} calls, {self.unknown} undecided, {time.time() - self.begin:.0f} s", flush=True)
        check = "(check-sat)" if patience == 1 else f"(check-sat-using (try-for smt {patience * self.timeout_ms}))"
        self.send(("" if scoped else "(push 1)") + f"(assert (xor {first} {second})){check}(pop 1)")
        self.process.stdin.flush()
        ready, _, _ = select.select([self.process.stdout], [], [], 4 * patience * self.timeout_ms / 1000 + 1)
        if not ready:
            self.process.kill()
            self.process.wait()
            self.start()
            self.unknown += 1
            return True
        answer = self.process.stdout.readline().strip()
        if answer == "unknown":
            self.unknown += 1
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"z3 answered: {answer}")
        return answer != "unsat"


class Model:
    """Both netlists over one set of leaves: ports, matched registers, clock gates and macros."""

    def __init__(self, old, new, functions, seed):
        self.net = {"old": old, "new": new}
        self.functions = functions
        self.random = random.Random(seed)
        self.leaf_values = {}
        self.register_key = {"old": {cell: f"reg:{cell}" for cell in old.registers()}, "new": {}}
        self.merge = None
        self.reset()

    def reset(self):
        self.new_nodes = set()
        self.values = {"old": {}, "new": {}}
        self.ids = {"old": {}, "new": {}}
        self.id_table = {}

    def leaf_value(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = self.random.getrandbits(WIDTH)
        return self.leaf_values[key]

    def leaf(self, side, net):
        """Leaf key of a net, or None for a combinational net."""
        if net in ("const0", "const1"):
            return net
        netlist = self.net[side]
        if net not in netlist.driver:
            return f"open:{side}:{net}"
        cell, pin = netlist.driver[net]
        if cell == "":
            return f"port:{pin}"
        function = netlist.function[cell]
        if function == "TIELO":
            return "const0"
        if function == "TIEHI":
            return "const1"
        if function == "DFFHQN":
            return self.register_key[side].get(cell, f"{side}:{cell}")
        if function == "ICG":
            return f"gate:{cell}"
        if function.startswith("fakeram"):
            return f"macro:{cell}/{pin}"
        return None

    def order(self, side, net):
        """Nets of the cone of a net, inputs first, that have no value yet."""
        netlist = self.net[side]
        values = self.values[side]
        result = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            if expanded:
                result.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if self.leaf(side, current) is None:
                cell = netlist.driver[current][0]
                if netlist.function[cell] in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                    stack.append((netlist.pin_net[cell]["A"], False))
                    continue
                for pin, input_net in netlist.pins[cell]:
                    if not is_output(pin):
                        stack.append((input_net, False))
        return result

    def value(self, side, net):
        netlist = self.net[side]
        values = self.values[side]
        ids = self.ids[side]
        for current in self.order(side, net):
            key = self.leaf(side, current)
            if key is not None:
                values[current] = 0 if key == "const0" else MASK if key == "const1" else self.leaf_value(key)
                ids[current] = self.id_of(("leaf", key))
                if side == "new":
                    self.new_nodes.add(ids[current])
                continue
            cell, pin = netlist.driver[current]
            function = netlist.function[cell]
            pins = netlist.pin_net[cell]
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                values[current] = values[pins["A"]]
                ids[current] = ids[pins["A"]]
                if side == "new":
                    self.new_nodes.add(ids[current])
                continue
            expression = self.functions.get((function, pin))
            if expression is None:
                sys.exit(f"no function for {netlist.master[cell]} pin {pin}")
            arguments = {name: values[pins[name]] for name in inputs_of(expression)}
            values[current] = evaluate(expression, arguments) & MASK
            ids[current] = self.id_of((function, pin, tuple(sorted((name, ids[pins[name]]) for name in arguments))))
            if side == "new" and self.merge is not None:
                ids[current] = self.merge(current, ids[current], values[current])
            if side == "new":
                self.new_nodes.add(ids[current])
        return values[net]

    def id_of(self, key):
        if key not in self.id_table:
            self.id_table[key] = len(self.id_table)
        return self.id_table[key]

    def structure(self, side, net):
        self.value(side, net)
        return self.ids[side][net]


def read_fragment_map(path):
    """Port bits of the fragment with their kind and register or port; * is the bit index."""
    entries = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        port, kind, name = line.split()
        match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", port)
        if match is None:
            sys.exit(f"{path}: cannot read port {port}")
        base, msb, lsb = match.groups()
        if msb is None:
            bits = [(base, None)]
        elif lsb is None:
            bits = [(port, int(msb))]
        else:
            bits = [(f"{base}[{index}]", index) for index in range(int(lsb), int(msb) + 1)]
        for bit, index in bits:
            entries.append((bit, kind, name if index is None else name.replace("*", str(index))))
    return entries


def write_eco_netlist(path, old, new, fragment, taken, fragment_cells, source, fragment_source, rewired):
    """The frozen netlist with the patch applied, as eco/patch.tcl edits the database, for --check."""
    port_bits = set(old.inputs) | set(old.outputs)

    def net_of(text):
        kind, _, rest = text.partition(" ")
        if kind == "const":
            return f"const{rest}"
        if kind == "port":
            return rest
        if kind == "db":
            cell, pin = re.match(r"\{\{([^{}]*)\} ([\w\[\]]+)", rest).groups()
            return pin if cell == "" else old.pin_net[cell][pin]
        cell, pin = re.fullmatch(r"\{(.*)\} ([\w\[\]]+)", rest).groups()
        if cell.startswith("fragment/"):
            return "fragment." + fragment.pin_net[cell[len("fragment/"):]][pin]
        return "eco." + new.pin_net[cell][pin]

    def token(net):
        if net in ("const0", "const1"):
            return f"1'b{net[-1]}"
        if net in port_bits or re.fullmatch(r"[A-Za-z_]\w*", net):
            return net
        return f"\\{net} "

    def pin_text(pins):
        groups = []
        for pin, net in pins:
            base = re.sub(r"\[\d+\]$", "", pin)
            if groups and groups[-1][0] == base and base != pin:
                groups[-1][1].append(net)
            else:
                groups.append((base, [net], base != pin))
        items = []
        for base, nets, bus in groups:
            value = "{ " + " , ".join(token(net) for net in nets) + " }" if bus else token(nets[0])
            items.append(f"    .{base}({value})")
        return ",\n".join(items)

    rewire = {(cell, pin): net_of(text) for cell, pin, text in rewired}
    with open(path, "w") as file:
        file.write("// written by eco/compare.py: the frozen netlist with the ECO patch applied\n")
        file.write(f"module dtc({', '.join(port for _, _, _, port in old.ports)});\n")
        for direction, msb, lsb, port in old.ports:
            file.write(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{port};\n")
        for cell, master in old.master.items():
            pins = [(pin, rewire.get((cell, pin), net)) for pin, net in old.pins[cell]]
            file.write(f"  {master} {token(cell)} (\n{pin_text(pins)}\n  );\n")
        for cell in taken:
            function = new.function[cell]
            name = cell if function in ("DFFHQN", "ICG") and cell not in old.master else f"eco.{cell}"
            if function in ("DFFHQN", "ICG") and cell in old.master:
                name = f"{cell}_eco"
            pins = []
            for pin, net in new.pins[cell]:
                if is_output(pin):
                    pins.append((pin, f"eco.{net}"))
                elif pin == "CLK":
                    driver = new.driver[net][0]
                    pins.append((pin, net if driver == "" else old.pin_net[driver]["GCLK"] if driver in old.master else f"eco.{net}"))
                else:
                    pins.append((pin, net_of(source[net])))
            file.write(f"  {new.master[cell]} {token(name)} (\n{pin_text(pins)}\n  );\n")
        for cell in fragment_cells:
            pins = [(pin, f"fragment.{net}" if is_output(pin) else net_of(fragment_source[net])) for pin, net in fragment.pins[cell]]
            file.write(f"  {fragment.master[cell]} {token('fragment.' + cell)} (\n{pin_text(pins)}\n  );\n")
        file.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--record", required=True)
    parser.add_argument("--rtl-patch", required=True)
    parser.add_argument("--top-rtl", required=True)
    parser.add_argument("--timeout-ms", type=int, default=300)
    parser.add_argument("--last-try-s", type=int, default=0)
    parser.add_argument("--fragment")
    parser.add_argument("--fragment-map")
    parser.add_argument("--eco-netlist")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    record = open(arguments.record, "w")

    def note(line):
        print(line, flush=True)
        record.write(line + "\n")

    old = Netlist(arguments.old, "old")
    new = Netlist(arguments.new, "new")
    functions = read_functions(arguments.liberty)
    note(f"netlists: {len(old.master)} frozen cells, {len(new.master)} patched cells")
    model = Model(old, new, functions, 20261221)

    # Register correspondence. Names that synthesis numbers say nothing, and a register can
    # keep the name of another one where an array grows, so every pair is checked on the
    # value of its data input, and a register whose data input changed keeps the pair that its
    # own name or the name of its output net gives.
    old_registers = old.registers()
    old_by_output = {}
    for cell in old_registers:
        output = old.pin_net[cell]["QN"]
        if not is_numbered(output):
            old_by_output[output] = cell
    old_set = set(old_registers)
    named = {}
    for cell in new.registers():
        output = new.pin_net[cell]["QN"]
        if not is_numbered(cell) and cell in old_set:
            named[cell] = cell
        elif not is_numbered(output) and output in old_by_output:
            named[cell] = old_by_output[output]
    model.register_key["new"] = {cell: f"reg:{old_cell}" for cell, old_cell in named.items()}
    note(f"registers: {len(old_registers)} frozen, {len(new.registers())} patched, {len(named)} paired by name")

    def data_value(side, cell):
        netlist = model.net[side]
        return model.value(side, netlist.pin_net[cell]["D"])

    for round_index in range(1, 11):
        model.reset()
        old_data = {cell: data_value("old", cell) for cell in old_registers}
        by_data = defaultdict(list)
        for cell, value in old_data.items():
            by_data[value].append(cell)
        claimed = set()
        keys = model.register_key["new"]
        for cell in new.registers():
            key = keys.get(cell)
            if key and data_value("new", cell) == old_data[key[4:]]:
                claimed.add(key[4:])
        moves = 0
        for cell in new.registers():
            key = keys.get(cell)
            value = data_value("new", cell)
            if key and value == old_data[key[4:]]:
                continue
            found = [other for other in by_data.get(value, []) if other not in claimed]
            if value in (0, MASK) or not found:
                continue
            wanted = f"reg:{named[cell]}" if cell in named and named[cell] in found else f"reg:{found[0]}"
            if wanted != key:
                keys[cell] = wanted
                claimed.add(wanted[4:])
                moves += 1
        note(f"register matching round {round_index}: {len(claimed)} frozen registers matched in value, {moves} moved")
        if moves == 0:
            break

    # A register that kept the name of one that another register now matches in value is new.
    keys = model.register_key["new"]
    holders = defaultdict(list)
    for cell, key in keys.items():
        holders[key].append(cell)
    model.reset()
    dropped = 0
    for key, cells in holders.items():
        if len(cells) < 2:
            continue
        old_value = data_value("old", key[4:])
        equal_cells = [cell for cell in cells if data_value("new", cell) == old_value]
        if equal_cells:
            for cell in cells:
                if cell not in equal_cells:
                    del keys[cell]
                    dropped += 1
    note(f"registers that kept a name now matched elsewhere: {dropped}")

    # Registers still unpaired on both sides are paired by the matched registers and endpoints
    # that their outputs reach, where each is the other's best match over half of them.
    keys = model.register_key["new"]
    used = {key[4:] for key in keys.values()}
    open_old = [cell for cell in old_registers if cell not in used]
    open_new = [cell for cell in new.registers() if cell not in keys]

    def reached(side, cell):
        netlist = model.net[side]
        found = set()
        queue = [netlist.pin_net[cell]["QN"]]
        seen = set()
        while queue and len(seen) < 5000:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                function = netlist.function[load]
                if function == "DFFHQN":
                    key = model.register_key[side].get(load)
                    if key:
                        found.add(key)
                elif function == "ICG" or function.startswith("fakeram"):
                    found.add(f"{load}/{pin}")
                else:
                    queue.extend(output for output_pin, output in netlist.pins[load] if is_output(output_pin))
            if net in netlist.outputs:
                found.add(f"port:{net}")
        return found

    def overlap(first, second):
        return 2.0 * len(first & second) / max(1, len(first) + len(second))

    old_reached = {cell: reached("old", cell) for cell in open_old}
    new_reached = {cell: reached("new", cell) for cell in open_new}

    def best(sets, fed, candidates):
        choice = None
        score = 0.5
        for candidate in candidates:
            value = overlap(fed, sets[candidate])
            if value > score:
                choice, score = candidate, value
        return choice

    paired = 0
    for cell in open_new:
        match = best(old_reached, new_reached[cell], open_old)
        if match and best(new_reached, old_reached[match], open_new) == cell:
            keys[cell] = f"reg:{match}"
            paired += 1
    used = {key[4:] for key in keys.values()}
    open_old = [cell for cell in old_registers if cell not in used]
    new_registers = [cell for cell in new.registers() if cell not in keys]
    note(f"registers paired by their loads: {paired}; new registers: {len(new_registers)}; frozen registers without a pair: {len(open_old)}")
    for cell in open_old:
        note(f"  frozen register without a pair: {cell}")
    model.reset()

    # endpoints: register data inputs, clock gate enables, macro inputs and outputs
    def endpoints(side):
        netlist = model.net[side]
        result = {}
        for cell, function in netlist.function.items():
            if function == "DFFHQN":
                key = model.register_key[side].get(cell, f"{side}:{cell}")
                name = f"{key}/D" if f"{key}/D" not in result else f"{key}/D#{cell}"
                result[name] = (cell, "D", netlist.pin_net[cell]["D"])
            elif function == "ICG" or function.startswith("fakeram"):
                for pin, net in netlist.pins[cell]:
                    if not is_output(pin) and pin != "CLK" and base_pin(pin) != "clk":
                        result[f"{cell}/{pin}"] = (cell, pin, net)
        for port in netlist.outputs:
            result[f"port:{port}"] = ("", port, port)
        return result

    old_endpoints = endpoints("old")
    new_endpoints = endpoints("new")
    missing = [name for name in old_endpoints if name not in new_endpoints and not name.startswith("reg:")]
    if missing:
        sys.exit(f"{len(missing)} endpoints of the frozen netlist are gone, for example {missing[0]}")

    # every frozen net, by structure and by value; nets driven by a buffer come last, because
    # the frozen flow may have removed the buffer
    for net in list(old.driver):
        model.value("old", net)
    old_by_structure = defaultdict(list)
    old_by_value = defaultdict(list)
    for net, node in model.ids["old"].items():
        if net not in old.driver:
            continue
        old_by_structure[node].append(net)
        old_by_value[model.values["old"][net]].append(net)
    for table in (old_by_structure, old_by_value):
        for nets in table.values():
            nets.sort(key=lambda net: old.driver[net][0] != "" and old.function[old.driver[net][0]] in ("BUF", "HB1", "HB2", "HB3", "HB4"))

    solver = Solver(arguments.timeout_ms)

    # A local query stops each cone at the nodes that the other netlist has too and leaves them
    # free, so equal there means equal. A whole query goes down to the registers and ports.
    old_nodes = set(old_by_structure)
    exhaustive = {"count": 0}

    def local_different(old_net, new_net, whole=False, limit=400, patience=None):
        steps = []
        lines = []
        names = {}
        free = set()
        if whole:
            sides = (("old", old_net, set()), ("new", new_net, set()))
        else:
            sides = (("old", old_net, model.new_nodes), ("new", new_net, old_nodes))
        for side, net, shared in sides:
            netlist = model.net[side]
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                node = model.ids[side][current]
                if (side, node) in names and not expanded:
                    continue
                key = model.leaf(side, current)
                if key in ("const0", "const1"):
                    names[(side, node)] = "true" if key == "const1" else "false"
                    continue
                if key is not None or (current != net and node in shared):
                    names[(side, node)] = f"f{node}"
                    free.add(node)
                    continue
                cell, pin = netlist.driver[current]
                function = netlist.function[cell]
                pins = netlist.pin_net[cell]
                if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                    inner = [pins["A"]]
                    expression = None
                else:
                    expression = functions[(function, pin)]
                    inner = [pins[name] for name in inputs_of(expression)]
                if not expanded:
                    stack.append((current, True))
                    stack.extend((input_net, False) for input_net in inner)
                    continue
                if (side, node) in names:
                    continue
                if len(lines) > limit:
                    return True
                input_names = [names[(side, model.ids[side][input_net])] for input_net in inner]
                body = input_names[0] if expression is None else smt(expression, dict(zip(inputs_of(expression), input_names)))
                name = f"q{side[0]}{node}"
                steps.append((name, expression, input_names))
                lines.append(f"(define-fun {name} () Bool {body})")
                names[(side, node)] = name
        first = names[("old", model.ids["old"][old_net])]
        second = names[("new", model.ids["new"][new_net])]

        # few free nodes: every assignment is simulated, which also settles parity trees
        if len(free) <= 22:
            patterns, mask = input_patterns(len(free))
            values = {"true": mask, "false": 0}
            for node, pattern in zip(sorted(free), patterns):
                values[f"f{node}"] = pattern
            for name, expression, input_names in steps:
                if expression is None:
                    values[name] = values[input_names[0]]
                else:
                    arguments = dict(zip(inputs_of(expression), (values[item] for item in input_names)))
                    values[name] = evaluate(expression, arguments, mask) & mask
            exhaustive["count"] += 1
            if exhaustive["count"] % 5000 == 0:
                print(f"exhaustive simulation: {exhaustive['count']} queries", flush=True)
            return values[first] != values[second]
        solver.calls += 1
        text = "(push 1)" + "".join(f"(declare-const f{node} Bool)" for node in free) + "".join(lines)
        solver.send(text)
        solver.calls -= 1
        answer = solver.different(first, second, scoped=True, patience=patience or (10 if whole else 1))
        return answer

    # Nets of the patched netlist take the node of a frozen net once the solver proves them
    # equal, in order from the leaves, so that every query stays local and the structure of
    # later nets matches again.
    merged = {"count": 0}

    def merge(net, node, value):
        if node in old_by_structure or value in (0, MASK):
            return node
        for candidate in old_by_value.get(value, [])[:8]:
            if not local_different(candidate, net):
                merged["count"] += 1
                return model.ids["old"][candidate]
        return node

    def equal(old_net, new_net):
        if model.value("old", old_net) != model.value("new", new_net):
            return False
        if model.structure("old", old_net) == model.structure("new", new_net):
            return True
        return not local_different(old_net, new_net)

    model.merge = merge

    # instances of the modules that the RTL patch changes
    patched_modules = re.findall(r"^\+\+\+ b/rtl/(\w+)\.sv", open(arguments.rtl_patch).read(), re.M)
    patched_instances = set()
    # a parameter list may span lines and hold parentheses of its own
    for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", open(arguments.top_rtl).read(), re.M):
        if match.group(1) in patched_modules:
            patched_instances.add(match.group(2))
    note(f"patched instances: {' '.join(sorted(patched_instances))}")

    def inside_patch(name):
        match = re.match(r"^(?:reg:)?(u_\w+)\.", name)
        return match is None or match.group(1) in patched_instances

    new_leaf_memo = {}

    def reads_new_leaf(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in new_leaf_memo:
                if new_leaf_memo[current]:
                    new_leaf_memo[net] = True
                    return True
                continue
            key = model.leaf("new", current)
            if key is not None:
                if key.startswith("new:") or (key.startswith("gate:") and key[5:] not in old.master):
                    new_leaf_memo[net] = True
                    return True
                continue
            cell = new.driver[current][0]
            stack.extend(input_net for pin, input_net in new.pins[cell] if not is_output(pin))
        new_leaf_memo[net] = False
        return False

    # In a check, a cone of the frozen side that reaches a cell of the patch is never taken as
    # equal on random patterns alone.
    patch_memo = {}

    def reads_patch(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or model.leaf("old", current) is not None:
                continue
            seen.add(current)
            if patch_memo.get(current):
                patch_memo[net] = True
                return True
            cell = old.driver[current][0]
            if cell.startswith(("fragment.", "eco.")):
                patch_memo[net] = True
                return True
            stack.extend(input_net for pin, input_net in old.pins[cell] if not is_output(pin))
        patch_memo[net] = False
        return False

    # Each endpoint is compared in structure first, then on random patterns, then by the
    # solver. Where the solver cannot prove a cone equal, the endpoint counts as changed inside
    # the patched instances or where it reads a new register, because one exact address can be
    # all that tells the two apart. Elsewhere it is taken as equal on its random patterns, and
    # the equivalence check of sign-off decides.
    changed = {}
    counts = defaultdict(int)

    # a cone that stays undecided gets one long query of its own, with the solver restarted
    def last_try(old_net, new_net):
        short = solver.timeout_ms
        solver.process.kill()
        solver.process.wait()
        solver.timeout_ms = arguments.last_try_s * 1000
        solver.start()
        try:
            return local_different(old_net, new_net, True, 6000, 1)
        finally:
            solver.process.kill()
            solver.process.wait()
            solver.timeout_ms = short
            solver.start()
    for name, entry in new_endpoints.items():
        if name.split("#")[0] not in old_endpoints:
            continue
        old_net = old_endpoints[name.split("#")[0]][2]
        new_net = entry[2]
        if model.structure("old", old_net) == model.structure("new", new_net):
            counts["structure"] += 1
        elif model.value("old", old_net) != model.value("new", new_net):
            counts["value"] += 1
            changed[name] = entry
        elif equal(old_net, new_net):
            counts["proved"] += 1
        elif not (inside_patch(name) or reads_new_leaf(new_net) or (arguments.check and reads_patch(old_net))):
            counts["random"] += 1
        elif not local_different(old_net, new_net, True, 6000):
            counts["proved"] += 1
        elif arguments.last_try_s and not last_try(old_net, new_net):
            note(f"  proved in the last try: {name}")
            counts["proved"] += 1
        else:
            counts["solver"] += 1
            changed[name] = entry
    note(f"endpoints: {len(new_endpoints)}, {counts['structure']} equal in structure ({merged['count']} nets merged on the way), {counts['proved']} proved equal "
         f"by the solver, {counts['random']} equal on random patterns only, {counts['value']} changed on random patterns, "
         f"{counts['solver']} unproved inside the patch or behind a new register "
         f"({exhaustive['count']} queries by exhaustive simulation, {solver.calls} by the solver, {solver.unknown} undecided)")
    for name in sorted(changed):
        note(f"  changed {name}")
    if arguments.check:
        failed = bool(changed or new_registers or open_old)
        note(f"check: {len(changed)} endpoints differ, {len(new_registers)} registers without a frozen pair, "
             f"{len(open_old)} frozen registers without a pair: {'FAIL' if failed else 'PASS'}")
        record.close()
        sys.exit(1 if failed else 0)

    def old_source(nets):
        """Source of an old net for Tcl: the driver pins that may carry it in the database. The
        input of a buffer comes last, because the flow may have removed the buffer."""
        nets = list(nets[:4])
        for net in list(nets):
            while old.driver[net][0] != "" and old.function[old.driver[net][0]] in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = old.pin_net[old.driver[net][0]]["A"]
                nets.append(net)
        items = []
        for net in nets[:8]:
            cell, pin = old.driver[net]
            items.append(f"{{{cell}}} {pin}" if cell else f"{{}} {pin}")
        return "db {" + " ".join(items) + "}"

    taken = []
    taken_set = set()
    source = {}
    reused = {"structure": 0}

    def candidates(net):
        found = list(old_by_structure.get(model.structure("new", net), []))
        if found:
            reused["structure"] += 1
        return found

    def cone(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in source:
                continue
            if current in ("const0", "const1"):
                source[current] = f"const {current[-1]}"
                continue
            driver = new.driver.get(current)
            if driver is None:
                sys.exit(f"net {current} of the patched netlist has no driver")
            cell, pin = driver
            if cell == "":
                source[current] = f"port {pin}"
                continue
            function = new.function[cell]
            if function in ("TIELO", "TIEHI"):
                source[current] = f"const {0 if function == 'TIELO' else 1}"
                continue
            if function == "DFFHQN" and cell in keys:
                old_cell = keys[cell][4:]
                source[current] = old_source([old.pin_net[old_cell]["QN"]])
                continue
            if function == "ICG" and cell in old.master:
                source[current] = old_source([old.pin_net[cell]["GCLK"]])
                continue
            if function.startswith("fakeram"):
                source[current] = old_source([old.pin_net[cell][pin]])
                continue
            if function not in ("DFFHQN", "ICG"):
                found = candidates(current)
                if found:
                    source[current] = old_source(found)
                    continue
            source[current] = f"new {{{cell}}} {pin}"
            if cell not in taken_set:
                taken_set.add(cell)
                taken.append(cell)
                for input_pin, input_net in new.pins[cell]:
                    if not is_output(input_pin) and input_pin != "CLK":
                        stack.append(input_net)

    # The fragment's inputs are frozen nets, ports or nets of the patched netlist, whose cones
    # are taken as above. An inverter of the fragment on a register output gives way to one
    # that the netlists have already.
    fragment = None
    fragment_cells = []
    fragment_source = {}
    fragment_endpoints = {}
    if arguments.fragment:
        fragment = Netlist(arguments.fragment, "fragment")
        bound = {}
        for bit, kind, name in read_fragment_map(arguments.fragment_map):
            if bit in fragment.outputs:
                if kind != "d" or old.function.get(name) != "DFFHQN":
                    sys.exit(f"fragment output {bit} must drive the data input of a frozen register, not {kind} {name}")
                fragment_endpoints[(name, "D")] = bit
                continue
            if bit not in fragment.inputs:
                sys.exit(f"{bit} is not a port of the fragment")
            if kind == "port" and name in old.inputs:
                bound[bit] = (f"port {name}", None)
            elif kind == "d" and old.function.get(name) == "DFFHQN":
                bound[bit] = (old_source([old.pin_net[name]["D"]]), None)
            elif kind == "qn" and old.function.get(name) == "DFFHQN":
                bound[bit] = (old_source([old.pin_net[name]["QN"]]), ("old", old.pin_net[name]["QN"]))
            elif kind == "qn" and new.function.get(name) == "DFFHQN" and name not in keys:
                net = new.pin_net[name]["QN"]
                cone(net)
                bound[bit] = (source[net], ("new", net))
            else:
                sys.exit(f"fragment input {bit}: no {kind} {name} in the netlists")
        unbound = [bit for bit in fragment.inputs + fragment.outputs if bit not in bound and bit not in fragment_endpoints.values()]
        if unbound:
            sys.exit(f"fragment ports without a connection: {' '.join(unbound)}")
        reused_inverters = 0
        for cell in fragment.master:
            pins = fragment.pin_net[cell]
            if fragment.function[cell] == "INV" and pins["A"] in bound and bound[pins["A"]][1]:
                side, net = bound[pins["A"]][1]
                netlist = model.net[side]
                inverters = [load for load, pin in netlist.loads[net] if netlist.function[load] == "INV"]
                if inverters:
                    output = netlist.pin_net[inverters[0]]["Y"]
                    if side == "new":
                        cone(output)
                    fragment_source[pins["Y"]] = old_source([output]) if side == "old" else source[output]
                    reused_inverters += 1
                    continue
            fragment_cells.append(cell)
            for pin, net in fragment.pins[cell]:
                if is_output(pin):
                    fragment_source[net] = f"new {{fragment/{cell}}} {pin}"
        for bit, (text, _) in bound.items():
            fragment_source[bit] = text
        fragment_source["const0"] = "const 0"
        fragment_source["const1"] = "const 1"
        for bit in fragment.outputs:
            if bit not in fragment_source or bit in bound:
                sys.exit(f"fragment output {bit} is not driven by a cell of the fragment")
        note(f"fragment: {len(fragment_cells)} cells, {reused_inverters} inverters taken from the netlists instead")

    rewired = []
    for name, (cell, pin, net) in sorted(changed.items()):
        if new.function[cell] == "DFFHQN":
            cell = keys[cell][4:]
        if any(entry[:2] == (cell, pin) for entry in rewired):
            sys.exit(f"{cell}/{pin} stands for two changed registers of the patched netlist")
        rewired.append((cell, pin, net))
        if (cell, pin) not in fragment_endpoints:
            cone(net)
    unchanged = set(fragment_endpoints) - {entry[:2] for entry in rewired}
    if unchanged:
        sys.exit(f"the fragment drives endpoints that did not change: {' '.join(sorted(f'{cell}/{pin}' for cell, pin in unchanged))}")
    for cell in sorted(new_registers) + sorted(cell for cell in new.master if new.function[cell] == "ICG" and cell not in old.master):
        if cell not in taken_set:
            taken_set.add(cell)
            taken.append(cell)
            for pin, net in new.pins[cell]:
                if not is_output(pin) and pin != "CLK":
                    cone(net)
    by_function = defaultdict(int)
    for cell in taken:
        by_function[new.function[cell]] += 1
    for cell in fragment_cells:
        by_function[fragment.function[cell]] += 1
    note(f"cells taken: {len(taken) + len(fragment_cells)} ({', '.join(f'{count} {function}' for function, count in sorted(by_function.items()))}); "
         f"{len(fragment_cells)} of them from the fragment; nets read from the frozen design: {reused['structure']}; "
         f"endpoints rewired: {len(rewired)}; solver calls in all: {solver.calls}, undecided: {solver.unknown}")

    def endpoint_source(cell, pin, net):
        if (cell, pin) in fragment_endpoints:
            return fragment_source[fragment_endpoints[(cell, pin)]]
        return source[net]

    with open(arguments.patch, "w") as file:
        file.write("# written by eco/compare.py\n")
        for cell in taken:
            function = new.function[cell]
            inputs = " ".join(f"{pin} {{{source[net]}}}" for pin, net in new.pins[cell] if not is_output(pin) and pin != "CLK")
            outputs = " ".join(f"{pin} {{{net}}}" for pin, net in new.pins[cell] if is_output(pin))
            clock = ""
            if function in ("DFFHQN", "ICG"):
                clock_driver = new.driver[new.pin_net[cell]["CLK"]]
                clock = f"port {clock_driver[1]}" if clock_driver[0] == "" else f"gate {{{clock_driver[0]}}}"
            file.write(f"lappend patch_cells [list {{{cell}}} {new.master[cell]} {{{inputs}}} {{{outputs}}} {{{clock}}}]\n")
        for cell in fragment_cells:
            inputs = " ".join(f"{pin} {{{fragment_source[net]}}}" for pin, net in fragment.pins[cell] if not is_output(pin))
            outputs = " ".join(f"{pin} {{fragment.{net}}}" for pin, net in fragment.pins[cell] if is_output(pin))
            file.write(f"lappend patch_cells [list {{fragment/{cell}}} {fragment.master[cell]} {{{inputs}}} {{{outputs}}} {{}}]\n")
        for cell, pin, net in rewired:
            file.write(f"lappend patch_rewired [list {{{cell}}} {pin} {{{endpoint_source(cell, pin, net)}}}]\n")

    if arguments.eco_netlist:
        write_eco_netlist(arguments.eco_netlist, old, new, fragment, taken, fragment_cells, source, fragment_source,
                          [(cell, pin, endpoint_source(cell, pin, net)) for cell, pin, net in rewired])
    record.close()


if __name__ == "__main__":
    main()
