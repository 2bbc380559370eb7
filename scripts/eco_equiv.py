#!/usr/bin/env python3
"""Cut two gate netlists of dtc at their registers and macros, for an equivalence proof.

Each register becomes an input (its output pin) and an output (its next state: its D pin
where every clock gate above it passes the clock, else its own value), named after the
instance. Each macro output becomes an input, and each macro input but the clock an output.
Registers are matched by instance name; an output is written only for a register that both
netlists hold, and an input for every register of either. Clock gates are dropped once their
enables are taken, and cells without pins are dropped. The scan outputs are left out, since
scan is stitched after synthesis. A scan flop's D pin is its functional input, so the
comparison is that of functional mode; scan_en and test_mode stay free inputs.

--fault REGISTER inverts that register's D pin in the second netlist, the bad input on which
the check must fail.
"""
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
DECL = re.compile(r"^\s*(input|output|wire)\s+(\[\d+:\d+\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.M | re.S)
EXCLUDED_OUTPUTS = {"scan_out"}


def nets_of(text):
    """The nets of a pin connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", text[1:-1])
    else:
        parts = [text]
    # an escaped name ends at white space
    return [part + " " if part.startswith("\\") else part for part in parts]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


def parse(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = text.index("module")
    header_end = text.index(";", start)
    body = text[header_end + 1:text.rindex("endmodule")]
    decls = DECL.findall(body)
    assigns = ASSIGN.findall(body)
    body_cells = ASSIGN.sub("", DECL.sub("", body))
    cells = []
    for cell, name, pins in CELL.findall(body_cells):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells.append((cell, plain(name.strip()), {pin: nets_of(net) for pin, net in PIN.findall(pins)}))
    if not cells:
        sys.exit(f"eco_equiv: no cells read from {path}")
    return decls, assigns, cells


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def is_macro(cell):
    return cell.startswith("fakeram")


def cut_points(cells):
    registers = {}
    macros = {}
    for cell, name, pins in cells:
        if is_register(cell):
            output = "QN" if "QN" in pins else "Q"
            registers[name] = (output, pins)
        elif is_macro(cell):
            macros[name] = pins
    return registers, macros


def clock_enables(cells):
    """For each register, the enable and scan enable nets of the clock gates above it."""
    drivers = {}
    for cell, name, pins in cells:
        for pin in ("Y", "GCLK"):
            for net in pins.get(pin, []):
                drivers[net.strip()] = (cell, pins)
    enables = {}
    for cell, name, pins in cells:
        if not is_register(cell):
            continue
        found = []
        net = pins.get("CLK", [""])[0].strip()
        for _ in range(100):
            if net not in drivers:
                break
            driver, driver_pins = drivers[net]
            if driver.startswith("ICG"):
                found.append((driver_pins["ENA"][0], driver_pins.get("SE", ["1'b0"])[0]))
                net = driver_pins["CLK"][0].strip()
            elif driver.startswith(("BUF", "INV", "HB", "CKINV")):
                net = driver_pins["A"][0].strip()
            else:
                sys.exit(f"eco_equiv: the clock of {name} comes from {driver}")
        else:
            sys.exit(f"eco_equiv: no clock source found for {name}")
        enables[name] = found
    return enables


def write(path, decls, assigns, cells, inputs, outputs, macro_outputs, macro_inputs, fault):
    registers, macros = cut_points(cells)
    enables = clock_enables(cells)
    lines = []
    ports = []
    declared = []
    for kind, width, name in decls:
        name = name.strip()
        if name.startswith("\\"):
            name += " "
        bare = plain(name.strip())
        if kind == "output" and bare in EXCLUDED_OUTPUTS:
            declared.append(f"  wire {width}{name};")
            continue
        declared.append(f"  {kind} {width}{name};")
        if kind != "wire":
            ports.append(name)
    body = []
    for register, pin in sorted(inputs):
        port = escaped(f"{register}.{pin}")
        ports.append(port)
        declared.append(f"  input {port};")
        if register in registers and registers[register][0] == pin:
            nets = registers[register][1].get(pin, [])
            if nets:
                body.append(f"  assign {nets[0]} = {port};")
    for register in sorted(outputs):
        port = escaped(f"{register}.D")
        ports.append(port)
        declared.append(f"  output {port};")
        net = registers[register][1]["D"][0]
        invert = "~" if register == fault else ""
        # the next state: D where every clock gate above the register passes the clock
        state = escaped(f"{register}.{registers[register][0]}")
        held = f"~{state}" if registers[register][0] == "QN" else state
        gates = " & ".join(f"({enable} | {scan})" for enable, scan in enables[register])
        if gates:
            body.append(f"  assign {port} = ({gates}) ? {invert}{net} : {held};")
        else:
            body.append(f"  assign {port} = {invert}{net};")
    for macro, pin, index in sorted(macro_outputs):
        port = escaped(f"{macro}.{pin}[{index}]")
        ports.append(port)
        declared.append(f"  input {port};")
        if macro in macros:
            nets = macros[macro].get(pin, [])
            if len(nets) > index:
                body.append(f"  assign {nets[len(nets) - 1 - index]} = {port};")
    for macro, pin, index in sorted(macro_inputs):
        port = escaped(f"{macro}.{pin}[{index}]")
        ports.append(port)
        declared.append(f"  output {port};")
        nets = macros[macro].get(pin, [])
        body.append(f"  assign {port} = {nets[len(nets) - 1 - index]};")
    for target in assigns:
        body.append(f"  assign {target};")
    for cell, name, pins in cells:
        if is_register(cell) or is_macro(cell) or cell.startswith("ICG") or not pins:
            continue
        connections = ", ".join(f".{pin}({nets[0] if len(nets) == 1 else '{' + ', '.join(nets) + '}'})"
                                for pin, nets in pins.items() if nets)
        body.append(f"  {cell} {escaped(name)}({connections});")
    with open(path, "w") as out:
        out.write("module dtc(\n  " + ",\n  ".join(ports) + ");\n")
        out.write("\n".join(declared) + "\n")
        out.write("\n".join(body) + "\nendmodule\n")


MACRO_OUTPUTS = {"rd_out"}


def reach(cells, registers, starts):
    """For each start register, the named registers whose D pins its output reaches."""
    loads = {}
    outputs = {}
    for cell, name, pins in cells:
        if is_register(cell) or is_macro(cell) or cell.startswith("ICG"):
            continue
        for pin, nets in pins.items():
            if pin in ("Y", "YN", "CON", "SN", "H", "L"):
                outputs.setdefault(name, []).extend(nets)
            else:
                for net in nets:
                    loads.setdefault(net.strip(), []).append(name)
    d_of = {}
    for register, (output, pins) in registers.items():
        for net in pins.get("D", []):
            d_of.setdefault(net.strip(), []).append(register)
    found = {}
    for start in starts:
        seen = set()
        reached = set()
        todo = [net.strip() for net in registers[start][1].get(registers[start][0], [])]
        while todo and len(seen) < 5000:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            reached |= {r for r in d_of.get(net, []) if not re.match(r"^_\d+_$", r)}
            for cell in loads.get(net, []):
                todo.extend(n.strip() for n in outputs.get(cell, []))
        found[start] = frozenset(reached)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--first", required=True, help="the synthesized netlist")
    parser.add_argument("--second", required=True, help="the final netlist")
    parser.add_argument("--first-out", required=True)
    parser.add_argument("--second-out", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--fault", default="")
    args = parser.parse_args()

    first = parse(args.first)
    second = parse(args.second)
    first_registers, first_macros = cut_points(first[2])
    second_registers, second_macros = cut_points(second[2])
    # Registers that synthesis left with a number are paired by the named registers that their
    # outputs reach, and where that leaves a choice, in the order of their numbers. A wrong
    # pair can only fail the proof.
    numbered = re.compile(r"^_(\d+)_$")
    first_numbered = sorted((r for r in set(first_registers) - set(second_registers) if numbered.match(r)),
                            key=lambda r: int(numbered.match(r).group(1)))
    second_numbered = sorted((r for r in set(second_registers) - set(first_registers) if numbered.match(r)),
                             key=lambda r: int(numbered.match(r).group(1)))
    first_reach = reach(first[2], first_registers, first_numbered)
    second_reach = reach(second[2], second_registers, second_numbered)
    pairs = []
    left = list(first_numbered)
    for register in second_numbered:
        match = [other for other in left if first_reach[other] == second_reach[register]]
        if match:
            pairs.append((register, match[0]))
            left.remove(match[0])
    renamed = dict(pairs)
    second = (second[0], second[1], [(cell, renamed.get(name, name), pins) for cell, name, pins in second[2]])
    second_registers, second_macros = cut_points(second[2])
    both = set(first_registers) & set(second_registers)
    mismatched = sorted(r for r in both if first_registers[r][0] != second_registers[r][0])
    if mismatched:
        sys.exit(f"eco_equiv: registers with another output pin in the two netlists: {mismatched[:5]}")
    if args.fault and args.fault not in both:
        sys.exit(f"eco_equiv: fault register {args.fault} is not in both netlists")
    inputs = {(r, first_registers[r][0]) for r in first_registers} | {(r, second_registers[r][0]) for r in second_registers}
    macro_outputs = set()
    for macros in (first_macros, second_macros):
        for macro, pins in macros.items():
            for pin, nets in pins.items():
                if pin in MACRO_OUTPUTS:
                    macro_outputs |= {(macro, pin, index) for index in range(len(nets))}
    if set(first_macros) != set(second_macros):
        sys.exit("eco_equiv: the netlists hold different macros")
    # every macro input but the clock is compared, as an output of the cut netlists
    macro_inputs = set()
    for macro, pins in first_macros.items():
        for pin, nets in pins.items():
            if pin in MACRO_OUTPUTS or pin == "clk":
                continue
            if len(second_macros[macro].get(pin, [])) != len(nets):
                sys.exit(f"eco_equiv: macro {macro} pin {pin} has another width in the second netlist")
            macro_inputs |= {(macro, pin, index) for index in range(len(nets))}
    write(args.first_out, *first, inputs, both, macro_outputs, macro_inputs, "")
    write(args.second_out, *second, inputs, both, macro_outputs, macro_inputs, args.fault)
    with open(args.record, "w") as record:
        record.write(f"registers: {len(first_registers)} in the first netlist, {len(second_registers)} in the second, "
                     f"{len(both)} in both and compared\n")
        only_first = sorted(set(first_registers) - both)
        only_second = sorted(set(second_registers) - both)
        record.write(f"only in the first: {len(only_first)}: {' '.join(only_first[:20])}\n")
        record.write(f"only in the second: {len(only_second)}: {' '.join(only_second[:20])}\n")
        record.write(f"macros: {len(first_macros)}, outputs cut: {len(macro_outputs)}, inputs compared: {len(macro_inputs)}\n")
        record.write(f"numbered registers paired: {len(pairs)}: "
                     f"{' '.join(f'{b}={a}' for b, a in pairs)}\n")
        if args.fault:
            record.write(f"fault: the D pin of {args.fault} inverted in the second netlist\n")


if __name__ == "__main__":
    main()
