#!/usr/bin/env python3
"""Copy of a netlist without the spare cells that nothing reads."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
DECLARATION = re.compile(r"^\s*wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*;")


def base_name(net):
    """The net's name without a bit select, as the declarations and bus connections give it. An
    escaped name keeps its brackets, which are part of it."""
    if net.startswith("\\"):
        return net.split()[0]
    return re.sub(r"\s*\[\d+\]$", "", net)


def read_cells(paths, cells):
    """Direction of each pin of the given cells, and which of them are registers, from Liberty."""
    directions, registers = {}, set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                words = line.strip()
                if words.startswith("cell ("):
                    cell = words[6:words.index(")")].strip('"')
                    pin = None
                elif cell not in cells:
                    continue
                elif words.startswith("pin ("):
                    pin = words[5:words.index(")")].strip('"')
                elif words.startswith("direction") and pin:
                    directions.setdefault(cell, {})[pin] = words.split(":")[1].strip(" ;")
                elif words.startswith("ff ("):
                    registers.add(cell)
    return directions, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--module", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files, for the pins' directions")
    parser.add_argument("--prefix", default="spare_", help="start of the spare cells' names")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf"^\s*module\s+{re.escape(args.module)}\s*\(", line)), None)
    if start is None:
        sys.exit(f"no module {args.module} in {args.netlist}")
    end = next(index for index in range(start, len(lines)) if re.match(r"^\s*endmodule", lines[index]))

    # instance statements of the module, by their first and last line
    statements = []
    index = start + 1
    while index < end:
        match = INSTANCE.match(lines[index])
        if match and match.group(1) not in KEYWORDS:
            first = index
            while not lines[index].rstrip().endswith(");"):
                index += 1
            text = " ".join(lines[first:index + 1])
            statements.append({"cell": match.group(1), "name": match.group(2).lstrip("\\"),
                               "lines": (first, index), "pins": CONNECTION.findall(text)})
        index += 1
    spares = [statement for statement in statements if statement["name"].startswith(args.prefix)]
    if not spares:
        with open(args.output, "w") as out:
            out.write("\n".join(lines))
        print(f"{args.output}: no spare cells")
        return

    directions, registers = read_cells(args.libs, {spare["cell"] for spare in spares})
    unknown = sorted({spare["cell"] for spare in spares} - set(directions))
    if unknown:
        sys.exit(f"no Liberty for spare cells {' '.join(unknown)}")

    # Names that the rest of the module reads: other instances, assignments and ports
    in_spares = {line for spare in spares for line in range(spare["lines"][0], spare["lines"][1] + 1)}
    elsewhere = set()
    for number in range(start, end):
        if number not in in_spares and not DECLARATION.match(lines[number]):
            elsewhere.update(NAME.findall(lines[number]))

    # A spare stays in while something other than an idle spare reads one of its outputs, so a
    # spare that an ECO has put to use is compared with the rest. The idle ones are found by
    # dropping candidates until none is read.
    idle = {spare["name"]: spare for spare in spares}
    changed = True
    while changed:
        changed = False
        read = elsewhere | {base_name(net) for spare in spares if spare["name"] not in idle
                            for pin, net in spare["pins"] if directions[spare["cell"]].get(pin) != "output"}
        for name, spare in list(idle.items()):
            if any(base_name(net) in read for pin, net in spare["pins"] if directions[spare["cell"]].get(pin) == "output"):
                del idle[name]
                changed = True
    dropped_lines = {line for spare in idle.values() for line in range(spare["lines"][0], spare["lines"][1] + 1)}

    # wires that only the dropped cells touched
    kept_names = set(elsewhere)
    for spare in spares:
        if spare["name"] not in idle:
            kept_names.update(base_name(net) for _, net in spare["pins"])
    dropped_nets = {base_name(net) for spare in idle.values() for _, net in spare["pins"]} - kept_names
    for number in range(start, end):
        match = DECLARATION.match(lines[number])
        if match and match.group(1) in dropped_nets:
            dropped_lines.add(number)

    with open(args.output, "w") as out:
        out.write("\n".join(line for number, line in enumerate(lines) if number not in dropped_lines))
    flops = sum(1 for spare in idle.values() if spare["cell"] in registers)
    used = sorted(set(spare["name"] for spare in spares) - set(idle))
    print(f"{args.output}: {len(idle)} idle spare cells left out ({flops} flops), {len(used)} in use kept"
          + (f": {' '.join(used[:8])}" if used else ""))


if __name__ == "__main__":
    main()
