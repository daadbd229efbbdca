#!/usr/bin/env python3
"""Four-state reset bench for a routed netlist, and the check of its results."""

import argparse
import pathlib
import re
import sys

from netlist_tb import read_design, read_ports, tie

# Minimum assertion of each reset, in cycles of the clock of the domain that it
# clears (specification, "Clocks, modes and resets"). A numbered reset takes the
# clock with the same number.
MINIMUM_ASSERTION = {
    "core_rst_n": ("core_clk", 200),
    "rx_rst_n": ("rx_clk", 64),
    "hresetn": ("hclk", 32),
}

# Inputs that rest high on an idle bus; every other input rests low, which on the
# sensor port is an idle word.
IDLE_HIGH = re.compile(r"^(hready|axis\d*_tready)$")

CONTROL = re.compile(r"(valid|ready|readyout|last|user|resp)$|^(irq|scan_out)$")
SAMPLE_CLOCK = "core_clk"


def reset_clock(port):
    match = re.fullmatch(r"(\D+?)(\d*)", port)
    base, number = match.groups()
    if base not in MINIMUM_ASSERTION:
        sys.exit(f"no minimum assertion known for reset {port}")
    clock, cycles = MINIMUM_ASSERTION[base]
    return clock + number, cycles


def bench(args):
    top, clocks, resets = read_design(args.design)
    ports = read_ports(args.netlist, top)
    names = {port.name for port in ports}
    for clock in list(clocks) + list(resets):
        if clock not in names:
            sys.exit(f"{args.netlist}: {top} has no port {clock}")
    if SAMPLE_CLOCK not in clocks:
        sys.exit(f"{top} has no {SAMPLE_CLOCK}")

    outputs = [port for port in ports if port.direction == "output"]
    control = [port for port in outputs if CONTROL.search(port.name)]
    data = [port for port in outputs if port not in control]
    if not control:
        sys.exit(f"{top} has no control outputs")

    lines = ["`timescale 1ns/100fs", "module reset_sim_tb;"]
    lines.append(f"  localparam int CHECK_CYCLES = {args.cycles};")
    lines.append("")
    lines.append("  // clocks at their functional periods")
    for clock, period in clocks.items():
        lines.append(f"  logic {clock} = 1'b0;")
        lines.append(f"  always #{period / 2:.4f} {clock} = ~{clock};")
    lines.append("")
    for reset, active in resets.items():
        lines.append(f"  logic {reset} = 1'b{active};")
    for port in outputs:
        lines.append(f"  wire {port.declaration()}{port.name};")
    lines.append("  string results_file;")
    lines.append("  integer results;")
    lines.append("  bit checking = 1'b0;")
    lines.append(f"  int samples;")
    lines.append(f"  int unknown [{len(control)}];")
    lines.append(f"  realtime first_unknown [{len(control)}];")
    lines.append(f"  realtime first_known [{len(control)}];")
    lines.append("")

    connections = []
    for port in ports:
        if port.name in clocks or port.name in resets or port.direction == "output":
            connections.append(f".{port.name}({port.name})")
        elif port.name in ("scan_en", "test_mode"):
            connections.append(tie(port, 0))
        else:
            connections.append(tie(port, 1 if IDLE_HIGH.match(port.name) else 0))
    lines.append(f"  {top} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // each reset from time zero for its minimum length, released between edges")
    for reset, active in resets.items():
        clock, cycles = reset_clock(reset)
        if clock not in clocks:
            sys.exit(f"reset {reset} counts cycles of {clock}, which {top} lacks")
        lines.append("  initial begin")
        lines.append(f"    repeat ({cycles}) @(posedge {clock});")
        lines.append(f"    @(negedge {clock});")
        lines.append(f"    {reset} = 1'b{1 - active};")
        lines.append("  end")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    foreach (first_unknown[i]) begin")
    lines.append("      first_unknown[i] = -1;")
    lines.append("      first_known[i] = -1;")
    lines.append("    end")
    lines.append("    if (!$value$plusargs(\"results=%s\", results_file))")
    lines.append("      $fatal(1, \"give +results=FILE\");")
    release = " && ".join(f"{reset} == 1'b{1 - active}" for reset, active in resets.items())
    lines.append(f"    wait ({release});")
    lines.append("    $display(\"resets released at %0.3f ns\", $realtime);")
    lines.append("    checking = 1'b1;")
    lines.append("    wait (samples == CHECK_CYCLES);")
    lines.append("    checking = 1'b0;")
    lines.append("    results = $fopen(results_file, \"w\");")
    lines.append("    if (results == 0)")
    lines.append("      $fatal(1, \"cannot write %s\", results_file);")
    lines.append("    $fdisplay(results, \"samples %0d\", samples);")
    for index, port in enumerate(control):
        lines.append(f"    $fdisplay(results, \"control {port.name} {port.width} %0d %0.3f %0.3f %b\", "
                     f"unknown[{index}], first_unknown[{index}], first_known[{index}], {port.name});")
    for port in data:
        lines.append(f"    $fdisplay(results, \"data {port.name} {port.width} %0d\", "
                     f"$countbits({port.name}, 1'bx, 1'bz));")
    lines.append("    $fdisplay(results, \"end\");")
    lines.append("    $fclose(results);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    lines.append(f"  always @(negedge {SAMPLE_CLOCK}) begin")
    for index, port in enumerate(control):
        lines.append(f"    if (!$isunknown({port.name}) && first_known[{index}] < 0)")
        lines.append(f"      first_known[{index}] = $realtime;")
    lines.append("    if (checking) begin")
    lines.append("      samples++;")
    for index, port in enumerate(control):
        lines.append(f"      if ($isunknown({port.name})) begin")
        lines.append(f"        unknown[{index}]++;")
        lines.append(f"        if (first_unknown[{index}] < 0)")
        lines.append(f"          first_unknown[{index}] = $realtime;")
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_sim_tb.sv").write_text("\n".join(lines) + "\n")
    print(f"bench for {top}: {len(control)} control outputs, {len(data)} data outputs, "
          f"{args.cycles} checked cycles, in {out}")


def check(args):
    path = pathlib.Path(args.results)
    design = args.design_name
    if not path.exists():
        sys.exit(f"FAIL reset simulation {design}: no results from the simulator ({path})")
    samples = None
    control = []
    data = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["samples"] and len(words) == 2:
            samples = int(words[1])
        elif words[:1] == ["control"] and len(words) == 7:
            name, width, unknown, first_unknown, first_known, value = words[1:]
            control.append((name, int(width), int(unknown), float(first_unknown),
                            float(first_known), value))
        elif words[:1] == ["data"] and len(words) == 4:
            data.append((words[1], int(words[2]), int(words[3])))
        elif words == ["end"]:
            ended = True
        else:
            sys.exit(f"FAIL reset simulation {design}: unparsed line {number} of {path}")
    if not ended or samples is None or not control:
        sys.exit(f"FAIL reset simulation {design}: results of {path} are cut short")
    if samples != args.cycles:
        sys.exit(f"FAIL reset simulation {design}: {samples} samples, {args.cycles} expected")

    failed = [item for item in control if item[2] > 0]
    bits = sum(item[1] for item in control)
    summary = (f"{'PASS' if not failed else 'FAIL'} reset simulation {design}: "
               f"{len(control) - len(failed)} of {len(control)} control outputs ({bits} bits) "
               f"known in all {samples} core_clk cycles after the resets")

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with open(report, "w") as text:
        text.write(f"Four-state reset simulation of {design} ({args.netlist_name})\n")
        text.write("Registers start at X. Every clock runs at its functional period, each reset is held "
                   "for its minimum length, test_mode = scan_en = 0.\n")
        text.write("Control outputs are those named *valid, *ready, *last, *user, *resp, irq and "
                   "scan_out; they are sampled at every falling edge of core_clk.\n\n")
        text.write(f"{'output':<16}{'bits':>5}{'unknown':>9}{'first known (ns)':>18}"
                   f"{'first unknown (ns)':>20}  value at end\n")
        for name, width, unknown, first_unknown, first_known, value in control:
            known = f"{first_known:.1f}" if first_known >= 0 else "never"
            bad = f"{first_unknown:.1f}" if first_unknown >= 0 else "-"
            text.write(f"{name:<16}{width:>5}{unknown:>9}{known:>18}{bad:>20}  {value}\n")
        unknown_data = [item for item in data if item[2] > 0]
        text.write(f"\nData outputs (not judged): {len(data)}, of which {len(unknown_data)} hold "
                   f"unknown bits at the end")
        text.write(": " + ", ".join(f"{name} {count}/{width}" for name, width, count in unknown_data)
                   if unknown_data else "")
        text.write(f"\n\n{summary}\n")
    print(summary)
    for name, width, unknown, first_unknown, _, value in failed:
        print(f"  {name}: unknown in {unknown} samples from {first_unknown:.1f} ns, ends as {value}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench")
    make.add_argument("--design", required=True, help="design description (JSON)")
    make.add_argument("--netlist", required=True)
    make.add_argument("--cycles", type=int, required=True, help="core_clk cycles checked")
    make.add_argument("--out", required=True)
    judge = commands.add_parser("check")
    judge.add_argument("--results", required=True)
    judge.add_argument("--cycles", type=int, required=True)
    judge.add_argument("--design-name", required=True)
    judge.add_argument("--report", required=True)
    judge.add_argument("--netlist-name", default="routed netlist")
    args = parser.parse_args()
    if args.command == "bench":
        bench(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
