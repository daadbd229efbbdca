#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in a netlist, in every threshold flavour it uses."""

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, type=pathlib.Path,
                        help="the platform's verilog/stdcell folder")
    parser.add_argument("--netlist", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # The kit folder also holds two-state stand-ins (dff.v, empty.v) for other
    # tools; only the characterised libraries are read.
    sources = sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"no cell models in {args.kit}")

    used = set()
    for netlist in args.netlist:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", netlist.read_text(), re.M))

    text = []
    bodies = {}
    for source in sources:
        content = source.read_text()
        text.append(content)
        for match in MODULE.finditer(content):
            bodies[match.group(1)] = match.group(0)

    # The kit models the RVT cells only. LVT and SLVT cells have the same function, so
    # each RVT module is written again under their names.
    for flavour in ("L", "SL"):
        for base, body in sorted(bodies.items()):
            if f"{base}_ASAP7_75t_{flavour}" not in used:
                continue
            renamed = re.sub(rf"^module\s+{base}_ASAP7_75t_R\b",
                             f"module {base}_ASAP7_75t_{flavour}", body, count=1, flags=re.M)
            text.append(f"`timescale 1ns/10ps\n`celldefine\n{renamed}\n`endcelldefine\n")

    missing = sorted(cell for cell in used
                     if re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell) not in bodies)
    if missing:
        sys.exit("no model for: " + " ".join(missing))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(text))
    print(f"{len(used)} cell types in use, models written to {args.output}")


if __name__ == "__main__":
    main()
