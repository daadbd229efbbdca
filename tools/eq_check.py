#!/usr/bin/env python3
"""Equivalence of a level's routed netlist against its RTL, by gatesyn ref and eqcheck."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent.parent / "scripts"
# Findings of these kinds leave values of the reference open, which the RTL must not do. The check
# fails on them, and eqcheck always runs with golden_x: free.
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def run(command, log, timeout, cwd=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            return None


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design description (JSON), for the clocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="cell libraries, macros last")
    parser.add_argument("--stages", required=True, help="the synthesis run's --stages folder")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--wall", type=int, default=1200, help="seconds for the proof")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--memory", type=int, default=6, help="GB")
    parser.add_argument("--label", default="routed netlist")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    title = f"equivalence {args.top} ({args.label})"
    report = pathlib.Path(args.report).resolve()
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"Equivalence of {args.top}, {args.label} against the RTL", ""]

    def finish(passed, summary, detail=()):
        line = f"{'PASS' if passed else 'FAIL'} {title}: {summary}"
        report.write_text("\n".join(lines + list(detail) + ["", line, ""]))
        print(line)
        sys.exit(0 if passed else 1)

    for path in [args.netlist, args.stages, args.design] + args.libs + args.rtl:
        if not os.path.exists(path):
            finish(False, f"missing input {path}")

    clocks = [clock["port"] for clock in json.loads(pathlib.Path(args.design).read_text())["clocks"]]
    work = pathlib.Path(os.path.realpath(args.workdir))
    shutil.rmtree(work, ignore_errors=True)
    (work / "in").mkdir(parents=True)
    (work / "out").mkdir()

    # reference
    reference = ["gatesyn", "ref", "--top", args.top]
    for lib in args.libs:
        reference += ["--lib", os.path.realpath(lib)]
    reference += ["--remove-port", "scan_out", "-o", str(work / "in/ref.v"),
                  "--findings", str(work / "in/findings.txt")] + [os.path.realpath(f) for f in args.rtl]
    status = run(reference, work / "out/ref.log", timeout=600)
    if status != 0:
        finish(False, f"the reference was not written (exit {status}, out/ref.log)")
    kinds = {}
    for finding in (work / "in/findings.txt").read_text().splitlines():
        kind = finding.split(" ", 1)[0]
        kinds.setdefault(kind, []).append(finding)
    if "stop" in kinds:
        finish(False, "the reference stopped: " + "; ".join(kinds["stop"]))
    open_values = sorted(OPEN_VALUES & kinds.keys())
    if open_values:
        lines.append(f"Open values in the reference ({work}/in/findings.txt):")
        for kind in open_values + (["warning"] if "warning" in kinds else []):
            lines += [f"  finding {item}" for item in kinds[kind]]
        finish(False, f"the reference holds open values ({', '.join(open_values)})")

    # netlist copy without the scan outputs
    status = run([sys.executable, str(SCRIPTS / "drop_ports.py"), "--module", args.top, "--port", "scan_out",
                  os.path.realpath(args.netlist), str(work / "in/net_ports.v")], work / "out/drop_ports.log", 300)
    if status != 0:
        finish(False, "the netlist copy without scan_out was not written (out/drop_ports.log)")

    # Spare cells for metal-only ECOs have tied inputs and open outputs, and their flops are
    # registers that the RTL lacks. The idle ones are left out of the copy, so that the proof
    # covers the design's own logic alone, and a spare that an ECO has wired in stays and is
    # compared like any other cell.
    status = run([sys.executable, str(SCRIPTS / "drop_spares.py"), "--module", args.top,
                  "--netlist", str(work / "in/net_ports.v"), "-o", str(work / "in/net.v"),
                  "--libs", *[os.path.realpath(lib) for lib in args.libs]], work / "out/drop_spares.log", 300)
    if status != 0:
        finish(False, "the netlist copy without idle spare cells was not written (out/drop_spares.log)")
    spares = (work / "out/drop_spares.log").read_text().strip().splitlines()[-1].split(": ", 1)[1]
    (work / "in/net_ports.v").unlink()

    job = work / "job.yaml"
    job.write_text("\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: {quoted([os.path.realpath(args.stages)])}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        f"threads: {args.threads}",
        "report_json: out/report.json",
        "log_file: out/eq.log",
        "",
    ]))

    lines.append(f"Reference: gatesyn ref of {len(args.rtl)} RTL files, scan_out removed.")
    lines.append(f"Netlist: {args.netlist}, scan_out turned into wires, {spares}.")
    lines.append(f"Clocks: {', '.join(clocks)}. Held: scan_en = 0. Mode replace, control_rule off, "
                 "golden_x free, and the reference holds no open value.")
    for item in kinds.get("warning", []):
        lines.append(f"  finding {item}")
    lines.append("")

    # eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
    # runs in the real folder with its inputs one folder below.
    status = run(["eqcheck", "--config", "job.yaml"], work / "out/stdout.txt", timeout=args.wall + 300, cwd=work)
    if status is None:
        finish(False, f"eqcheck did not end within {args.wall + 300} s")
    result_path = work / "out/report.json"
    if not result_path.exists():
        finish(False, f"eqcheck exit {status} and no report (out/stdout.txt in {work})")
    try:
        result = json.loads(result_path.read_text())
        verdict = result["verdict"]
        compared = result["comparison"]["compare_points_compared"]
        counted = result["counted"]
        resources = result["resources"]
    except (ValueError, KeyError) as error:
        finish(False, f"eqcheck exit {status}, report unread ({error})")

    detail = [f"Verdict: {verdict} (exit {status})"]
    if result.get("why"):
        detail.append(f"Why: {result['why']}")
    detail.append(f"Claim: {result.get('claim', '')}")
    detail.append(f"Compare points: {compared} ({counted['outputs_compared']} outputs, "
                  f"{counted['box_pins_compared']} box pins); registers {counted['stores'][0]} in the "
                  f"reference, {counted['stores'][1]} in the netlist")
    for difference in result["comparison"].get("differences", []):
        detail.append(f"Difference: {difference.get('golden')} after {difference.get('frames')} frames")
    detail.append(f"Run: {resources['wall_s']:.0f} s wall, {resources['peak_rss_mb']} MB, "
                  f"{resources['hardware_threads']} threads, budget {args.wall} s")
    passed = status == 0 and verdict == "EQUIVALENT"
    finish(passed, f"{verdict}, {compared} compare points, {resources['wall_s']:.0f} s", detail)


if __name__ == "__main__":
    main()
