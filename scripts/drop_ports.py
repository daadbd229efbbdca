#!/usr/bin/env python3
"""Copy of a netlist in which some output ports of one module become internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf"^\s*module\s+{re.escape(args.module)}\s*\(", line)), None)
    if start is None:
        sys.exit(f"no module {args.module} in {args.netlist}")

    # port list: from the module line to the closing ");"
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    header = " ".join(lines[start:end + 1])
    names = re.search(r"\((.*)\)\s*;", header, re.S).group(1)
    ports = [name.strip() for name in names.split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"{args.module} has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in args.port]
    new_header = f"module {args.module} (" + ",\n    ".join(kept) + ");"

    # declarations: output [..] name; becomes wire [..] name;
    changed = 0
    body = lines[end + 1:]
    for index, line in enumerate(body):
        match = re.match(r"^(\s*)output(\s*(?:\[\d+:\d+\])?\s*)([^\s;]+)\s*;", line)
        if match and match.group(3) in args.port:
            body[index] = f"{match.group(1)}wire{match.group(2)}{match.group(3)};"
            changed += 1
        if re.match(r"^\s*endmodule", line):
            break
    if changed != len(args.port):
        sys.exit(f"found {changed} of {len(args.port)} output declarations")

    with open(args.output, "w") as out:
        out.write("\n".join(lines[:start] + [new_header] + body))
    print(f"{args.output}: {args.module} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
