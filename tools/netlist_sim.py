#!/usr/bin/env python3
"""Scan shift or reset simulation of a routed netlist in Poppy, from bench to report."""

import argparse
import json
import os
import pathlib
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent.parent / "scripts"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["scan", "reset"])
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of hardened blocks")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM simulation models")
    parser.add_argument("--kit-models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--chains", help="scan_chains.txt of the level")
    parser.add_argument("--block-chains", help="scan_chains.txt of the hardened block")
    parser.add_argument("--cycles", type=int, default=3000, help="core_clk cycles checked after reset")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--label", default="routed netlist")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())["top"]
    title = {"scan": "scan shift", "reset": "reset simulation"}[args.kind]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)

    def fail(reason):
        line = f"FAIL {title} {design}: {reason}"
        report.write_text(f"{title.capitalize()} of {design} ({args.label})\n\n{line}\n")
        print(line)
        sys.exit(1)

    def step(command, log, timeout=600):
        try:
            with open(out / log, "w") as text:
                status = subprocess.run(command, stdout=text, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not end within {timeout} s ({out / log})")
        if status != 0:
            tail = (out / log).read_text().strip().splitlines()[-3:]
            fail(f"exit {status} of {pathlib.Path(command[1]).name if command[0] == sys.executable else command[0]}"
                 f" ({out / log}): {' / '.join(tail)}")

    for path in [args.netlist, args.design] + args.blocks + args.models + \
            ([args.chains] if args.kind == "scan" else []) + ([args.block_chains] if args.block_chains else []):
        if not path or not os.path.exists(path):
            fail(f"missing input {path}")

    netlists = args.blocks + [args.netlist]
    step([sys.executable, str(SCRIPTS / "cell_models.py"), "--kit", args.kit_models, "--netlist", *netlists,
          "-o", str(out / "cells.v")], "cells.log")

    if args.kind == "scan":
        bench = [sys.executable, str(SCRIPTS / "scan_shift.py"), "bench", "--design", args.design,
                 "--netlist", args.netlist, "--chains", args.chains, "--out", str(out)]
        if args.block_chains:
            bench += ["--block-list", args.block_chains]
        top = "scan_shift_tb"
        plusargs = [f"+pattern={out / 'pattern.mem'}", f"+trace={out / 'trace.txt'}"]
        (out / "trace.txt").unlink(missing_ok=True)
    else:
        bench = [sys.executable, str(SCRIPTS / "reset_sim.py"), "bench", "--design", args.design,
                 "--netlist", args.netlist, "--cycles", str(args.cycles), "--out", str(out)]
        top = "reset_sim_tb"
        plusargs = [f"+results={out / 'results.txt'}"]
        (out / "results.txt").unlink(missing_ok=True)
    step(bench, "bench.log")

    # Four states from X, zero delay: the kit's specify blocks are left out, and the netlist,
    # which has no time unit, takes the bench's.
    libraries = []
    for library in [str(out / "cells.v")] + args.models:
        libraries += ["-v", library]
    step(["poppy", "sim", "-nospecify", "--timescale", "1ns/1ps", "--threads", str(args.threads),
          "--top", top, *libraries, *netlists, str(out / f"{top}.sv"), *plusargs],
         "sim.log", timeout=args.timeout)

    if args.kind == "scan":
        check = [sys.executable, str(SCRIPTS / "scan_shift.py"), "check", "--out", str(out)]
    else:
        check = [sys.executable, str(SCRIPTS / "reset_sim.py"), "check", "--results", str(out / "results.txt"),
                 "--cycles", str(args.cycles), "--design-name", design]
    check += ["--report", str(report), "--netlist-name", args.label]
    result = subprocess.run(check, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    said = result.stdout.strip().splitlines()
    if not report.exists():
        fail(said[-1].split(": ", 1)[-1] if said else f"the check wrote no report (exit {result.returncode})")
    print("\n".join(said))
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
