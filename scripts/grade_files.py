#!/usr/bin/env python3
"""Design files and functional constraints of the 1.5 GHz grade, from the base ones.

Only the core_clk period changes. Every bound that the constraints derive from it
follows through the core_period variable. With --check the files on disk are compared
with what would be written, and any difference fails.
"""
import argparse
import json
import pathlib
import sys

BASE_PS = "709.2"
GRADE_PS = "666.7"
BASE_NS = 0.7092
GRADE_NS = 0.6667

# level: (base design file, grade design file, base func SDC, grade func SDC)
LEVELS = {
    "quad": ("designs/hdrf_quad.json", "designs/hdrf_quad_1500.json",
             "constraints/hdrf_quad.func.sdc", "constraints/hdrf_quad_1500.func.sdc"),
    "top": ("design.json", "designs/hdrf_top_1500.json",
            "constraints/hdrf_top.func.sdc", "constraints/hdrf_top_1500.func.sdc"),
}


def grade_sdc(base_path, text):
    lines = text.splitlines(keepends=True)
    period_line = f"set core_period {BASE_PS}\n"
    if lines.count(period_line) != 1:
        raise ValueError(f"{base_path}: expected one line '{period_line.strip()}'")
    if not lines[0].startswith("#") or "(ps, fF)" not in lines[0]:
        raise ValueError(f"{base_path}: the first line is not the title")
    title = lines[0].replace("(ps, fF)", "1.5 GHz grade (ps, fF)").replace("mode 1.5", "mode, 1.5")
    note = f"# Written by scripts/grade_files.py from {base_path}; edit that file, not this one.\n"
    body = [f"set core_period {GRADE_PS}\n" if line == period_line else line for line in lines[1:]]
    return "".join([title, note] + body)


def grade_design(base_path, text, base_sdc, grade_sdc_path):
    design = json.loads(text)
    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1 or core[0]["period_ns"] != BASE_NS or core[0]["target_ns"] != BASE_NS:
        raise ValueError(f"{base_path}: core_clk is not at {BASE_NS} ns")
    core[0]["period_ns"] = GRADE_NS
    core[0]["target_ns"] = GRADE_NS
    if design["flow"]["sdc"] != [base_sdc]:
        raise ValueError(f"{base_path}: the flow does not read {base_sdc}")
    design["flow"]["sdc"] = [grade_sdc_path]
    return json.dumps(design, indent=2) + "\n"


def expected(root):
    files = {}
    for base_design, grade_design_path, base_sdc, grade_sdc_path in LEVELS.values():
        files[grade_sdc_path] = grade_sdc(base_sdc, (root / base_sdc).read_text())
        files[grade_design_path] = grade_design(base_design, (root / base_design).read_text(),
                                                base_sdc, grade_sdc_path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    root = pathlib.Path(args.root)
    try:
        files = expected(root)
    except (ValueError, KeyError, OSError) as error:
        print(f"FAIL grade files: {error}")
        return 1
    stale = []
    for path, text in files.items():
        target = root / path
        if args.check:
            if not target.exists() or target.read_text() != text:
                stale.append(path)
        else:
            target.write_text(text)
    if stale:
        print("FAIL grade files out of date: " + ", ".join(stale))
        return 1
    print(f"PASS grade files: {len(files)} {'match their base files' if args.check else 'written'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
