#!/usr/bin/env python3
"""Check that a level's hand-off folder holds every view, each readable as what it claims to be."""

import argparse
import gzip
import hashlib
import pathlib
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", re.M)
INSTANCE = re.compile(r"^\s+\w+\s+(\\\S+|[\w$]+)\s+\(", re.M)


def head(path, size=100_000):
    with open(path, "rb") as data:
        return data.read(size).decode("latin-1")


def netlist(path, design):
    text = path.read_text()
    if not re.search(rf"^module {re.escape(design)} \(", text, re.M):
        raise ValueError(f"no module {design}")
    if PHYSICAL.search(text):
        raise ValueError("holds cells without signal pins")
    return f"{len(INSTANCE.findall(text))} instances"


def supply_netlist(path, design):
    text = path.read_text()
    if not re.search(rf"^module {re.escape(design)} \(", text, re.M):
        raise ValueError(f"no module {design}")
    supplies = re.findall(r"^\s*inout\s+(\w+);", text, re.M)
    if not supplies:
        raise ValueError("no supply ports")
    return f"{len(INSTANCE.findall(text))} instances, supplies {' '.join(supplies)}"


def spef(path, design):
    if not re.search(rf'^\*DESIGN "{re.escape(design)}"', head(path), re.M):
        raise ValueError(f"no *DESIGN \"{design}\" in the header")
    nets = 0
    with open(path, "rb") as text:
        for line in text:
            if line.startswith(b"*D_NET "):
                nets += 1
    if nets == 0:
        raise ValueError("no *D_NET")
    return f"{nets} nets"


def gds(path, design):
    start = open(path, "rb").read(4)
    if start != b"\x00\x06\x00\x02":
        raise ValueError("does not start with a GDSII HEADER record")
    return "GDSII stream"


def sdc(path, design):
    text = path.read_text()
    if "create_clock" not in text:
        raise ValueError("no create_clock")
    return "clocks defined"


def lef(path, design):
    text = path.read_text()
    if not re.search(rf"^MACRO {re.escape(design)}\s*$", text, re.M):
        raise ValueError(f"no MACRO {design}")
    return "macro"


def liberty(path, design):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as data:
        text = data.read(2_000_000)
    corner = path.stem.rsplit("_", 1)[-1]
    if not re.search(rf"library\s*\(\s*\"?{re.escape(design)}_{corner}\"?\s*\)", text):
        raise ValueError(f"no library {design}_{corner}")
    if not re.search(rf"cell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", text):
        raise ValueError(f"no cell {design}")
    return "library and cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--partition", action="store_true", help="LEF and timing views expected too")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = args.design
    expected = [(f"{design}.v", netlist), (f"{design}.pg.v", supply_netlist), (f"{design}.spef", spef),
                (f"{design}.gds", gds), (f"{design}.func.sdc", sdc), (f"{design}.shift.sdc", sdc)]
    if args.partition:
        expected += [(f"{design}.lef", lef)] + [(f"{design}_{corner}.lib", liberty) for corner in ("SS", "TT", "FF")]

    rows = []
    failed = 0
    for name, judge in expected:
        path = args.dir / name
        if not path.is_file() or path.stat().st_size == 0:
            rows.append((name, "-", "-", "FAIL missing or empty"))
            failed += 1
            continue
        try:
            verdict = judge(path, design)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            verdict = f"FAIL {error}"
            failed += 1
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
        rows.append((name, f"{path.stat().st_size / 1e6:.1f}", digest, verdict))

    summary = (f"{'PASS' if not failed else 'FAIL'} hand-off {design}: {len(expected) - failed} of "
               f"{len(expected)} views present and readable in {args.dir}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    with open(args.report, "w") as text:
        text.write(f"Hand-off views of {design}\n\n")
        text.write(f"{'file':<24}{'MB':>8}  {'sha256':<14}check\n")
        for name, size, digest, verdict in rows:
            text.write(f"{name:<24}{size:>8}  {digest:<14}{verdict}\n")
        text.write(f"\n{summary}\n")
    print(summary)
    for name, _, _, verdict in rows:
        if verdict.startswith("FAIL"):
            print(f"  {name}: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
