"""Ports, design description and scan chain lists for the benches of the routed netlists."""

import json
import pathlib
import re

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;")


class Port:
    def __init__(self, direction, name, msb=None, lsb=None):
        self.direction = direction
        self.name = name
        self.msb = msb
        self.lsb = lsb

    @property
    def width(self):
        return 1 if self.msb is None else abs(self.msb - self.lsb) + 1

    def declaration(self):
        return "" if self.msb is None else f"[{self.msb}:{self.lsb}] "


def read_ports(netlist, module):
    """Ports of one module, from its declarations in the netlist."""
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(module)}\s*\(", line):
                    inside = True
                continue
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports.append(Port(direction, name,
                                  None if msb is None else int(msb),
                                  None if lsb is None else int(lsb)))
            elif re.match(r"^\s*(wire|endmodule|\w+\s+\\?\S+\s*\()", line):
                break
    if not ports:
        raise SystemExit(f"no ports of module {module} in {netlist}")
    return ports


def read_design(path):
    """Clock ports with their periods, and reset ports with their active level."""
    design = json.loads(pathlib.Path(path).read_text())
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        resets[reset["port"]] = 0 if reset["active"] == "low" else 1
    return design["top"], clocks, resets


class Chain:
    def __init__(self, scan_in, scan_out, clock, length, entry):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock = clock
        self.length = length
        self.entry = entry


def bit_of(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not match:
        raise SystemExit(f"not a scan port: {port}")
    return int(match.group(1))


def read_chains(path, block_chains=None):
    """Chains by the level's own scan input bit. A block's chains that pass through
    the level take their length from the block's own list."""
    chains = {}
    current = None
    counted = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "block":
                if len(words) != 7 or words[4] != "on":
                    raise SystemExit(f"{where}: unparsed block line")
                instance, inner_in, inner_out, outer_in, outer_out = words[1:4] + words[5:7]
                if not block_chains:
                    raise SystemExit(f"{where}: no chain list given for block {instance}")
                inner = block_chains.get(bit_of(inner_in))
                if inner is None or inner.scan_out != inner_out:
                    raise SystemExit(f"{where}: block {instance} has no chain {inner_in} to {inner_out}")
                chains[bit_of(outer_in)] = Chain(outer_in, outer_out, inner.clock, inner.length,
                                                 f"{instance} {inner_in}")
            elif words[0] == "chain":
                if len(words) != 6 or current is not None:
                    raise SystemExit(f"{where}: unparsed chain line")
                current = Chain(words[2], words[3], words[4], int(words[5]), f"chain {words[1]}")
                counted = 0
            elif words[0] == "end":
                if current is None or counted != current.length:
                    raise SystemExit(f"{where}: chain ends after {counted} flops, "
                                     f"its header gives {current.length if current else '?'}")
                chains[bit_of(current.scan_in)] = current
                current = None
            elif len(words) == 2 and words[1] in ("rise", "fall") and current is not None:
                # Spare flops are scan-less, so one on a chain is a fault of the list.
                if words[0].rsplit("/", 1)[-1].startswith("spare_"):
                    raise SystemExit(f"{where}: spare flop {words[0]} on a chain")
                counted += 1
            else:
                raise SystemExit(f"{where}: unparsed line")
    if current is not None:
        raise SystemExit(f"{path}: the last chain has no end line")
    if not chains:
        raise SystemExit(f"{path}: no chains")
    return chains


def tie(port, bit):
    """A named connection of an input port to a constant bit on every line."""
    return f".{port.name}({{{port.width}{{1'b{bit}}}}})"
