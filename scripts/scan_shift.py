#!/usr/bin/env python3
"""Scan shift bench for a routed netlist, and the check of its trace."""

import argparse
import json
import pathlib
import random
import sys

from netlist_tb import read_chains, read_design, read_ports, tie

SHIFT_PERIOD_NS = 10.0

# Every chain must repeat at least WINDOW bits of the pattern, and is still measured when it
# comes out up to SLACK flops longer than its list.
WINDOW = 256
SLACK = 64


def bench(args):
    top, clocks, resets = read_design(args.design)
    ports = read_ports(args.netlist, top)
    block_chains = read_chains(args.block_list) if args.block_list else None
    chains = read_chains(args.chains, block_chains)

    names = {port.name: port for port in ports}
    for name in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in names:
            sys.exit(f"{args.netlist}: {top} has no port {name}")
    width = names["scan_in"].width
    if sorted(chains) != list(range(width)) or names["scan_out"].width != width:
        sys.exit(f"{args.chains}: chains on scan_in bits {sorted(chains)}, the netlist has {width} scan ports")

    cycles = max(chain.length for chain in chains.values()) + WINDOW + SLACK
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "pattern.mem", "w") as mem:
        for row in pattern:
            mem.write("".join(str(bit) for bit in reversed(row)) + "\n")

    connections = []
    for port in ports:
        if port.name in clocks:
            connections.append(f".{port.name}(clk)")
        elif port.name in resets:
            connections.append(tie(port, 1 - resets[port.name]))
        elif port.name in ("scan_en", "test_mode"):
            connections.append(tie(port, 1))
        elif port.name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port.name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port.direction == "input":
            connections.append(tie(port, 0))
        else:
            connections.append(f".{port.name}()")
    port_list = ",\n    ".join(connections)
    half = SHIFT_PERIOD_NS / 2

    (out / "scan_shift_tb.sv").write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  always #{half} clk = ~clk;

  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [CYCLES];
  string pattern_file;
  string trace_file;
  integer trace;

  {top} dut (
    {port_list}
  );

  // Inputs change and outputs are read a quarter period after each rising edge,
  // clear of both edges, since the falling-edge flops shift too.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "give +pattern=FILE and +trace=FILE");
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_file);
    scan_in = pattern[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #{half / 2};
      $fdisplay(trace, "%b", scan_out);
      if (cycle + 1 < CYCLES)
        scan_in = pattern[cycle + 1];
    end
    $fclose(trace);
    $display("scan shift bench: %0d cycles done", CYCLES);
    $finish;
  end
endmodule
""")

    expected = {bit: {"scan_in": chain.scan_in, "scan_out": chain.scan_out, "clock": chain.clock,
                      "length": chain.length, "entry": chain.entry}
                for bit, chain in sorted(chains.items())}
    (out / "chains.json").write_text(json.dumps(
        {"design": top, "width": width, "cycles": cycles, "seed": args.seed, "chains": expected},
        indent=1))
    print(f"bench for {top}: {len(chains)} chains, {cycles} cycles, in {out}")


def measure(pattern, trace, length_limit):
    """The length at which the output repeats the pattern, or None.

    Input bit k is taken by the first flop at the next rising edge and, through N
    flops, is read at the output N cycles after it was applied, complemented when
    N is odd. The match must hold for every cycle from then to the end."""
    cycles = len(trace)
    plain = "".join(pattern)
    inverted = plain.translate(str.maketrans("01", "10"))
    found = []
    for length in range(1, length_limit + 1):
        expected = inverted if length % 2 else plain
        if trace[length - 1:] == expected[:cycles - length + 1]:
            found.append(length)
    return found


def check(args):
    out = pathlib.Path(args.out)
    setup = json.loads((out / "chains.json").read_text())
    width = setup["width"]
    cycles = setup["cycles"]
    rows = (out / "pattern.mem").read_text().split()
    trace_path = out / "trace.txt"
    if not trace_path.exists():
        sys.exit(f"FAIL scan shift {setup['design']}: no trace from the simulator ({trace_path})")
    trace = trace_path.read_text().split()
    if len(rows) != cycles or any(len(row) != width for row in rows):
        sys.exit(f"FAIL scan shift {setup['design']}: pattern file does not match the bench")
    if len(trace) != cycles or any(len(row) != width for row in trace):
        sys.exit(f"FAIL scan shift {setup['design']}: trace has {len(trace)} of {cycles} cycles "
                 f"or rows of another width")

    results = []
    for key, chain in setup["chains"].items():
        in_column = width - 1 - int(key)
        out_column = width - 1 - int(chain["scan_out"].split("[")[1].rstrip("]"))
        inputs = [row[in_column] for row in rows]
        outputs = "".join(row[out_column] for row in trace)
        found = measure(inputs, outputs, cycles - WINDOW)
        unknown = sum(1 for value in outputs[-WINDOW:] if value not in "01")
        if len(found) == 1 and found[0] == chain["length"]:
            verdict = "pass"
        elif len(found) == 1:
            verdict = "wrong length"
        elif found:
            verdict = "ambiguous"
        else:
            verdict = "no match" + (f", {unknown} unknown of the last {WINDOW}" if unknown else "")
        measured = ",".join(str(length) for length in found) or "-"
        results.append((chain, measured, verdict))

    failed = [item for item in results if item[2] != "pass"]
    lengths = [item[0]["length"] for item in results]
    summary = (f"{'PASS' if not failed else 'FAIL'} scan shift {setup['design']}: "
               f"{len(results) - len(failed)} of {len(results)} chains shift the pattern with the "
               f"listed length ({min(lengths)}-{max(lengths)} flops), {cycles} cycles at 100 MHz")

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with open(report, "w") as text:
        text.write(f"Scan shift simulation of {setup['design']} ({args.netlist_name})\n")
        text.write(f"scan_en = test_mode = 1, resets released, 100 MHz, pattern seed {setup['seed']}\n\n")
        text.write(f"{'scan_in':<14}{'scan_out':<14}{'clock':<10}{'listed':>8}{'measured':>10}  "
                   f"{'result':<16}list entry\n")
        for chain, measured, verdict in results:
            text.write(f"{chain['scan_in']:<14}{chain['scan_out']:<14}{chain['clock']:<10}"
                       f"{chain['length']:>8}{measured:>10}  {verdict:<16}{chain['entry']}\n")
        text.write(f"\n{summary}\n")
    print(summary)
    for chain, measured, verdict in failed:
        print(f"  {chain['scan_in']} to {chain['scan_out']}: listed {chain['length']}, "
              f"measured {measured}, {verdict}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench")
    make.add_argument("--design", required=True, help="design description (JSON)")
    make.add_argument("--netlist", required=True)
    make.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    make.add_argument("--block-list", help="scan_chains.txt of the hardened block")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--out", required=True)
    judge = commands.add_parser("check")
    judge.add_argument("--out", required=True)
    judge.add_argument("--report", required=True)
    judge.add_argument("--netlist-name", default="routed netlist")
    args = parser.parse_args()
    if args.command == "bench":
        bench(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
