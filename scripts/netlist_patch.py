#!/usr/bin/env python3
"""Copy of a routed netlist with one deliberate fault, to see a netlist check fail.

The fault is described in a small text file (tests/cases/*.patch), one
operation a line, so that it follows the netlist from one layout run to the
next:

  rewire-scan CHAIN INDEX FROM   flop INDEX of chain CHAIN (in shift order, from 0)
                                 takes its scan input from flop FROM of that chain
  self-hold PORT                 the flop behind output PORT (through buffers and
                                 inverters) takes its own output as data, so no
                                 reset reaches it
  swap-cell CELL NEW NAME        the first instance of CELL whose name contains NAME
                                 becomes a NEW, which has the same pins
  use-spare KIND PORT            the cell that drives output PORT takes its input through
                                 the first spare cell of KIND (spare_*_KIND), as a
                                 metal-only ECO would wire it
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s+\(")


class Netlist:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.find_instances()

    def find_instances(self):
        self.instances = {}
        self.order = []
        index = 0
        while index < len(self.lines):
            match = INSTANCE.match(self.lines[index])
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                end = index
                while not self.lines[end].rstrip().endswith(");"):
                    end += 1
                name = match.group(2).lstrip("\\")
                self.instances[name] = (match.group(1), index, end)
                self.order.append(name)
                index = end + 1
            else:
                index += 1

    def pins(self, name):
        cell, start, end = self.instances[name]
        text = " ".join(self.lines[start:end + 1])
        return dict(re.findall(r"\.(\w+)\((\\\S+ |[^()]*?)\)", text))

    def connect(self, name, pin, net):
        cell, start, end = self.instances[name]
        for index in range(start, end + 1):
            line, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*?)\)", lambda _: f".{pin}({net})",
                                  self.lines[index])
            if count:
                self.lines[index] = line
                return
        sys.exit(f"{name} has no pin {pin}")

    def driver(self, net):
        for name in self.order:
            cell = self.instances[name][0]
            for pin, other in self.pins(name).items():
                if other.strip() == net.strip() and pin in ("Y", "QN", "L", "H"):
                    return name, cell
        return None, None

    def add_pin(self, name, pin, net):
        cell, start, end = self.instances[name]
        if pin in self.pins(name):
            sys.exit(f"{name} has {pin} connected already")
        self.lines[end] = re.sub(r"\)\s*;\s*$", f",\n    .{pin}({net}));", self.lines[end])

    def declare(self, net):
        first = next(index for index, line in enumerate(self.lines) if re.match(r"^\s*wire\s", line))
        self.lines.insert(first, f" wire {net};")
        self.find_instances()

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines))


def flop_name(listed):
    return listed.replace("\\[", "[").replace("\\]", "]")


def chain_flops(path, chain_index):
    flops = []
    current = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif words[:1] == ["end"]:
            current = None
        elif current == chain_index and len(words) == 2:
            flops.append(flop_name(words[0]))
    if not flops:
        sys.exit(f"{path}: no chain {chain_index}")
    return flops


def rewire_scan(netlist, chains, chain, index, source):
    flops = chain_flops(chains, int(chain))
    target, driver = flops[int(index)], flops[int(source)]
    netlist.connect(target, "SI", netlist.pins(driver)["QN"])
    return f"{target} (flop {index} of chain {chain}): SI from {driver} (flop {source})"


def self_hold(netlist, port):
    net = port
    for _ in range(16):
        name, cell = netlist.driver(net)
        if name is None:
            sys.exit(f"no cell drives {net}")
        if cell.startswith(("SDF", "DFF")):
            netlist.connect(name, "D", netlist.pins(name)["QN"])
            return f"{name}: D from its own QN, behind port {port}"
        pins = netlist.pins(name)
        inputs = [pin for pin in pins if pin not in ("Y", "QN")]
        if len(inputs) != 1:
            sys.exit(f"{port} is driven through {name} ({cell}), not a buffer or inverter")
        net = pins[inputs[0]]
    sys.exit(f"no flop found behind {port}")


def swap_cell(netlist, cell, new, part):
    for name in netlist.order:
        if netlist.instances[name][0] == cell and part in name:
            _, start, _ = netlist.instances[name]
            netlist.lines[start] = netlist.lines[start].replace(cell, new, 1)
            return f"{name}: {cell} becomes {new}"
    sys.exit(f"no instance of {cell} with {part} in its name")


def use_spare(netlist, kind, port):
    name, cell = netlist.driver(port)
    if name is None:
        sys.exit(f"no cell drives {port}")
    pins = netlist.pins(name)
    inputs = [pin for pin in pins if pin not in ("Y", "QN")]
    if len(inputs) != 1:
        sys.exit(f"{port} is driven by {name} ({cell}), not a buffer or inverter")
    spare = next((other for other in netlist.order if re.fullmatch(rf"spare_\w+_{kind}", other)), None)
    if spare is None:
        sys.exit(f"no spare cell of kind {kind}")
    spare_inputs = list(netlist.pins(spare))
    if len(spare_inputs) != 1:
        sys.exit(f"{spare} has {len(spare_inputs)} pins connected, not one input")
    net = f"{spare}_eco"
    netlist.declare(net)
    netlist.connect(spare, spare_inputs[0], pins[inputs[0]])
    netlist.add_pin(spare, "Y", net)
    netlist.connect(name, inputs[0], net)
    return f"{name} ({cell}, driving {port}): {inputs[0]} through {spare}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains", help="the level's scan_chains.txt, for rewire-scan")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    for number, line in enumerate(open(args.patch), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        operation, operands = words[0], words[1:]
        if operation == "rewire-scan" and len(operands) == 3:
            if not args.chains:
                sys.exit("rewire-scan needs --chains")
            done = rewire_scan(netlist, args.chains, *operands)
        elif operation == "self-hold" and len(operands) == 1:
            done = self_hold(netlist, *operands)
        elif operation == "swap-cell" and len(operands) == 3:
            done = swap_cell(netlist, *operands)
        elif operation == "use-spare" and len(operands) == 2:
            done = use_spare(netlist, *operands)
        else:
            sys.exit(f"{args.patch}:{number}: unparsed operation")
        print(f"patched {done}")
    netlist.write(args.output)


if __name__ == "__main__":
    main()
