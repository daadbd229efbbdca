#!/usr/bin/env python3
"""Functional patch between two synthesized netlists: netlist_diff.py OLD.v NEW.v OUT.tcl REPORT --lef LEF.. --lib LIB.."""

# Registers, macros and ports pair by name. Synthesis rebuilds unchanged modules differently
# from one run to the next, so the cones are compared by function, not shape. Both netlists
# are simulated on the same 4,096 random values of every register output, macro output and
# input port, with the cell functions of the Liberty files, and the solver (z3) proves equal
# every register or macro input and output port that the values can't tell apart. The
# changed ones, and every new register, take their cone of the new netlist into the patch.
# An answer other than sat or unsat stops the script.

import ast
import gzip
import os
import subprocess
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\)\s*,?\s*$")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = directions
        with open(path) as netlist:
            lines = netlist.read().splitlines()
        current = None
        for line in lines:
            match = PORT_DECLARATION.match(line)
            if match:
                kind, _, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                current = net_name(match.group(2))
                self.cells[current] = {"master": match.group(1), "pins": {}}
                continue
            if current is not None:
                match = CONNECTION.match(line)
                if match:
                    self.connect(current, match.group(1), match.group(2).strip(), directions)
                    continue
                if line.strip() == ");":
                    current = None
        self.check(directions)

    def bits(self, text):
        """Bits of a connection, most significant first."""
        if text.startswith("{"):
            items = text[1:-1].strip()
            found = []
            while items:
                if items.startswith("\\"):
                    end = items.find(" ")
                    end = len(items) if end < 0 else end
                    found.append(items[1:end])
                    items = items[end:].lstrip().lstrip(",").lstrip()
                else:
                    item, _, items = items.partition(",")
                    found.extend(self.bits(item.strip()))
                    items = items.lstrip()
            return found
        name = net_name(text)
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        return [name]

    def connect(self, inst, pin, text, directions):
        if not text:
            return
        master_pins = directions.get(self.cells[inst]["master"], {})
        bits = self.bits(text)
        if pin in master_pins:
            if len(bits) != 1:
                raise SystemExit(f"{inst}.{pin} takes one bit, not {len(bits)}")
            self.cells[inst]["pins"][pin] = bits[0]
            return
        for index, bit in enumerate(reversed(bits)):
            self.cells[inst]["pins"][f"{pin}[{index}]"] = bit

    def check(self, directions):
        for name, cell in self.cells.items():
            master_pins = directions.get(cell["master"])
            if master_pins is None:
                raise SystemExit(f"no LEF for {cell['master']} ({name})")
            for pin, net in cell["pins"].items():
                direction = master_pins.get(pin)
                if direction is None:
                    raise SystemExit(f"{cell['master']} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name]["master"]
        if not master.endswith("_ASAP7_75t_L") and not master.endswith("_ASAP7_75t_R") \
                and not master.endswith("_ASAP7_75t_SL"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        return "logic"

    def input_pins(self, name):
        cell = self.cells[name]
        pins = self.directions[cell["master"]]
        return sorted(pin for pin in cell["pins"] if pins[pin] != "OUTPUT")


WIDTH = 4096
MASK = (1 << WIDTH) - 1
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')


def read_functions(paths):
    """Output functions of the kit's cells, as Python expressions over their input pins."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = FUNCTION.match(line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"!", " ~", text)
                    text = text.replace("*", " & ").replace("+", " | ")
                    functions[cell][pin] = (compile(text.strip(), f"{cell}.{pin}", "eval"), text.strip())
    return functions


class Simulation:
    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.seed = seed

    def boundary_value(self, key):
        return random.Random(f"{self.seed} {key}").getrandbits(WIDTH)

    def of_net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            pending = [n for n in self.fanin(top) if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[top] = self.compute(top)
            stack.pop()
        return self.values[net]

    def fanin(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or self.netlist.kind(driver[0]) != "logic":
            return []
        cell = self.netlist.cells[driver[0]]
        return [cell["pins"][pin] for pin in self.netlist.input_pins(driver[0])]

    def compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self.boundary_value(f"port {net}" if net in self.netlist.inputs else f"open {net}")
        name, pin = driver
        kind = self.netlist.kind(name)
        master = self.netlist.cells[name]["master"]
        if kind in ("register", "macro"):
            return self.boundary_value(f"{name} {pin}")
        if kind == "tie":
            return MASK if master.startswith("TIEHI") else 0
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise SystemExit(f"no function for {master} pin {pin}")
        cell = self.netlist.cells[name]
        inputs = {p: self.values[cell["pins"][p]] for p in self.netlist.input_pins(name)}
        return eval(function[0], {}, inputs) & MASK

    def boundary_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"port {net}" if net in self.netlist.inputs else f"open {net}"
        if self.netlist.kind(driver[0]) in ("register", "macro"):
            return f"{driver[0]} {driver[1]}"
        return None


def smt_term(node, pins):
    if isinstance(node, ast.Expression):
        return smt_term(node.body, pins)
    if isinstance(node, ast.Name):
        return pins[node.id]
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_term(node.operand, pins)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt_term(node.left, pins)} {smt_term(node.right, pins)})"
    raise SystemExit(f"unexpected term in a cell function: {ast.dump(node)}")


def prove(pairs, old, new, old_values, new_values, functions, work):
    """Decide each (old net, new net) pair by the solver: True where they can differ."""
    boundary = {}
    lines = ["(set-option :timeout 60000)"]

    def define(netlist, values, tag, wanted):
        names = {}
        for net in values.values:
            if net not in wanted:
                continue
            key = values.boundary_key(net)
            driver = netlist.driver.get(net)
            if key is not None:
                if key not in boundary:
                    boundary[key] = f"b{len(boundary)}"
                    lines.append(f"(declare-const {boundary[key]} Bool)")
                names[net] = boundary[key]
                continue
            symbol = f"{tag}{len(names)}"
            cell = netlist.cells[driver[0]]
            if netlist.kind(driver[0]) == "tie":
                term = "true" if cell["master"].startswith("TIEHI") else "false"
            else:
                text = functions[cell["master"]][driver[1]][1]
                pins = {p: names[cell["pins"][p]] for p in netlist.input_pins(driver[0])}
                term = smt_term(ast.parse(text, mode="eval"), pins)
            lines.append(f"(define-fun {symbol} () Bool {term})")
            names[net] = symbol
        return names

    def cone_nets(netlist, nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            driver = netlist.driver.get(net)
            if driver is not None and netlist.kind(driver[0]) == "logic":
                cell = netlist.cells[driver[0]]
                stack.extend(cell["pins"][p] for p in netlist.input_pins(driver[0]))
        return found

    old_names = define(old, old_values, "o", cone_nets(old, [a for a, _ in pairs]))
    new_names = define(new, new_values, "n", cone_nets(new, [b for _, b in pairs]))
    for old_net, new_net in pairs:
        lines.append(f"(push) (assert (not (= {old_names[old_net]} {new_names[new_net]}))) (check-sat) (pop)")
    query = os.path.join(work, "cones.smt2")
    with open(query, "w") as out:
        out.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", query], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        raise SystemExit(f"the solver left cones undecided: {result.stdout[-300:]} {result.stderr[-300:]}")
    return [answer == "sat" for answer in answers]


def roots(netlist):
    """Register and macro inputs and output ports: (instance or None, pin or port, net)."""
    found = []
    for name, cell in netlist.cells.items():
        if netlist.kind(name) in ("register", "macro"):
            for pin in netlist.input_pins(name):
                found.append((name, pin, cell["pins"][pin]))
    for port in sorted(netlist.outputs):
        found.append((None, port, port))
    return found


def cone(netlist, net, cells, reused):
    stack = [net]
    while stack:
        current = stack.pop()
        driver = netlist.driver.get(current)
        if driver is None or driver[0] in reused:
            continue
        name, _ = driver
        if netlist.kind(name) in ("logic", "tie") and name not in cells:
            cells.add(name)
            if netlist.kind(name) == "logic":
                cell = netlist.cells[name]
                stack.extend(cell["pins"][pin] for pin in netlist.input_pins(name))


def tcl_word(text):
    return "{" + text + "}"


def main():
    old_path, new_path, tcl_path, report_path = sys.argv[1:5]
    lefs = sys.argv[sys.argv.index("--lef") + 1:sys.argv.index("--lib")]
    libs = sys.argv[sys.argv.index("--lib") + 1:]
    directions = read_lef_directions(lefs)
    functions = read_functions(libs)
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    old_values = Simulation(old, functions, 1)
    new_values = Simulation(new, functions, 1)

    old_roots = {(inst, pin): net for inst, pin, net in roots(old)}
    changed = []
    added_registers = []
    undecided = []
    for inst, pin, net in roots(new):
        if inst is not None and inst not in old.cells:
            if new.kind(inst) == "register" and inst not in added_registers:
                added_registers.append(inst)
            changed.append((inst, pin, net))
            continue
        old_net = old_roots.get((inst, pin))
        if old_net is None or old_values.of_net(old_net) != new_values.of_net(net):
            changed.append((inst, pin, net))
        else:
            undecided.append((inst, pin, net, old_net))
    # Cells that keep their name and kind, as hand-placed kit cells do, are reused where
    # their outputs are proved equal.
    named = []
    for name, cell in new.cells.items():
        if new.kind(name) != "logic" or name not in old.cells or old.cells[name]["master"] != cell["master"]:
            continue
        for pin, net in cell["pins"].items():
            if new.directions[cell["master"]][pin] == "OUTPUT":
                old_net = old.cells[name]["pins"].get(pin)
                if old_net is not None and old_values.of_net(old_net) == new_values.of_net(net):
                    named.append((name, old_net, net))
    pairs = [(o, n) for _, _, n, o in undecided] + [(o, n) for _, o, n in named]
    differ = prove(pairs, old, new, old_values, new_values, functions,
                   os.path.dirname(os.path.abspath(tcl_path)))
    proved = 0
    for (inst, pin, net, _), differs in zip(undecided, differ):
        if differs:
            changed.append((inst, pin, net))
        else:
            proved += 1
    reused = {name for (name, _, _), differs in zip(named, differ[len(undecided):]) if not differs}
    removed_registers = sorted(name for name in old.cells
                               if old.kind(name) == "register" and name not in new.cells)
    removed_macros = [name for name in old.cells if old.kind(name) == "macro" and name not in new.cells]
    if removed_macros or [n for n in new.cells if new.kind(n) == "macro" and n not in old.cells]:
        raise SystemExit("macros differ between the netlists; a functional patch can't move a macro")

    cells = set()
    for inst, pin, net in changed:
        if inst in added_registers and pin == "CLK":
            continue
        cone(new, net, cells, reused)

    # boundary nets of the cones, and the nets inside them
    inside = set()
    for name in cells:
        for pin, net in new.cells[name]["pins"].items():
            if new.directions[new.cells[name]["master"]][pin] == "OUTPUT":
                inside.add(net)
    for name in added_registers:
        for pin, net in new.cells[name]["pins"].items():
            if new.directions[new.cells[name]["master"]][pin] == "OUTPUT":
                inside.add(net)
    boundary = {}
    used = set()
    for name in list(cells) + added_registers:
        for pin, net in new.cells[name]["pins"].items():
            if not (name in added_registers and pin == "CLK"):
                used.add(net)
    for inst, pin, net in changed:
        if not (inst in added_registers and pin == "CLK"):
            used.add(net)
    for net in sorted(used - inside):
        driver = new.driver.get(net)
        if driver is None:
            if net not in new.inputs:
                raise SystemExit(f"net {net} has no driver in the new netlist")
            boundary[net] = ("port", net, "")
        else:
            boundary[net] = (new.kind(driver[0]), driver[0], driver[1])

    clocks = {}
    for name in added_registers:
        clock_net = new.cells[name]["pins"].get("CLK")
        if clock_net is None or clock_net not in new.inputs:
            raise SystemExit(f"new register {name} is not clocked straight from a clock port")
        same_clock = sorted(other for other, cell in new.cells.items()
                            if new.kind(other) == "register" and other in old.cells
                            and cell["pins"].get("CLK") == clock_net)
        clocks[name] = (clock_net, same_clock)

    with open(tcl_path, "w") as out:
        out.write("# Generated by eco/netlist_diff.py from the two synthesized netlists; do not edit\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells) + added_registers:
            cell = new.cells[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items())
                            if not (name in added_registers and pin == "CLK"))
            out.write(f"  {{{tcl_word(name)} {cell['master']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in added_registers:
            clock_net, same_clock = clocks[name]
            out.write(f"  {{{tcl_word(name)} {clock_net} {{{' '.join(tcl_word(n) for n in same_clock)}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, (kind, inst, pin) in sorted(boundary.items()):
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(inst)} {{{pin}}}}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for inst, pin, net in changed:
            if inst in added_registers:
                continue
            out.write(f"  {{{tcl_word(inst or '')} {tcl_word(pin)} {tcl_word(net)}}}\n")
        out.write("}\n")
        out.write("set eco_removed_registers {" + " ".join(tcl_word(n) for n in removed_registers) + "}\n")

    with open(report_path, "w") as report:
        report.write(f"old netlist {old_path}: {len(old.cells)} cells\n")
        report.write(f"new netlist {new_path}: {len(new.cells)} cells\n")
        report.write(f"inputs and outputs equal on random values and proved equal {proved}\n")
        report.write(f"named cells reused from the old netlist {len(reused)}\n")
        report.write(f"changed inputs and outputs {len([c for c in changed if c[0] not in added_registers])}\n")
        for inst, pin, _ in changed:
            if inst not in added_registers:
                report.write(f"  {inst or 'port'} {pin}\n")
        report.write(f"added registers {len(added_registers)}\n")
        for name in added_registers:
            report.write(f"  {name} ({new.cells[name]['master']}, clock {clocks[name][0]})\n")
        report.write(f"removed registers {len(removed_registers)}\n")
        for name in removed_registers:
            report.write(f"  {name}\n")
        report.write(f"cone cells to create {len(cells)}\n")
        masters = defaultdict(int)
        for name in cells:
            masters[new.cells[name]["master"]] += 1
        for master, count in sorted(masters.items()):
            report.write(f"  {count:5d} {master}\n")
        report.write(f"boundary nets {len(boundary)}\n")
    if removed_registers:
        raise SystemExit("registers were removed; this patch script handles added and changed ones only")


if __name__ == "__main__":
    main()
