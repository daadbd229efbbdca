#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up rail by rail, from their sign-off runs."""

import argparse
import json
import math
import os
import re
import sys

LIMIT_PCT = 2.5
DROP_TEXT = re.compile(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)")


class CannotRun(Exception):
    pass


def limit():
    value = os.environ.get("IR_LIMIT", "")
    if not value:
        return LIMIT_PCT
    try:
        tighter = float(value)
    except ValueError:
        raise CannotRun(f"IR_LIMIT={value} is not a number")
    if tighter > LIMIT_PCT:
        raise CannotRun(f"IR_LIMIT={value} is looser than the specification's {LIMIT_PCT}")
    return tighter


def drops(path):
    """{rail: percent} of one level, from the ir check of its sign-off run."""
    try:
        with open(path) as stream:
            run = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")
    if run.get("early"):
        raise CannotRun(f"{path} is an early run, which measures no drop")
    check = run.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            raise CannotRun(f"{path}: no drop figure for {rail} ({item.get('status')}: {item.get('text')})")
        found[rail] = float(match.group(1))
    if not found:
        raise CannotRun(f"{path}: the ir check gives no rail")
    worst = run.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)) or not math.isclose(worst, max(found.values()), rel_tol=1e-3, abs_tol=1e-4):
        raise CannotRun(f"{path}: ir_drop_pct {worst!r} is not the worst rail of {found}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition run's report.json")
    parser.add_argument("--top", required=True, help="the top run's report.json")
    parser.add_argument("--report", required=True, help="report file to write")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def write():
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    try:
        bar = limit()
        partition, top = drops(args.partition), drops(args.top)
        if set(partition) != set(top):
            raise CannotRun(f"the levels give different rails: {sorted(partition)} and {sorted(top)}")
    except CannotRun as error:
        say(f"FAIL ir_sum: cannot run: {error}")
        write()
        return 2

    say("Static IR drop by rail, partition and top added (% of the supply)")
    say(f"  partition  {args.partition}")
    say(f"  top        {args.top}")
    say()
    say(f"{'rail':<8} {'partition':>10} {'top':>8} {'sum':>8}")
    missed = 0
    results = []
    for rail in sorted(partition):
        total = partition[rail] + top[rail]
        say(f"{rail:<8} {partition[rail]:>10.3f} {top[rail]:>8.3f} {total:>8.3f}")
        results.append((rail, total))
    say()
    for rail, total in results:
        ok = total <= bar
        missed += not ok
        say(f"{'PASS' if ok else 'FAIL'} {'drop on ' + rail:<46} {total:.3f} % (at most {bar:g} %)")
    say("PASS ir_sum" if not missed else f"FAIL ir_sum: {missed} items missed")
    write()
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
