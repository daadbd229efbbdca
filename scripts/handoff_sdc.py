#!/usr/bin/env python3
"""Write a level's hand-off SDC from its constraints, with the mean clock arrivals as numbers."""

import argparse
import pathlib
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
BINDING = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+([^\]\s]+)\]\s*$")
PORT_DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")


class SdcError(Exception):
    pass


def tcl_words(text):
    """Split one command's arguments into Tcl words, keeping brackets, braces and quotes whole."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        if text[position] in "[{":
            closing = {"[": "]", "{": "}"}[text[position]]
            opening = text[position]
            depth = 0
            while position < len(text):
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == opening:
                    depth += 1
                elif text[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                raise SdcError(f"unbalanced {opening} in: {text}")
            position += 1
        elif text[position] == '"':
            position += 1
            while position < len(text) and text[position] != '"':
                position += 2 if text[position] == "\\" else 1
            if position >= len(text):
                raise SdcError(f"unclosed quote in: {text}")
            position += 1
        else:
            while position < len(text) and not text[position].isspace():
                position += 2 if text[position] == "\\" else 1
        words.append(text[start:position])
    return words


def shifted(value, sign, arrival):
    """The Tcl word for value + sign * arrival."""
    inner = re.fullmatch(r"\[expr\s+\{(.*)\}\]", value)
    if inner:
        value = f"({inner.group(1).strip()})"
    elif not re.fullmatch(r"-?[0-9.]+|\$\w+", value):
        raise SdcError(f"delay value not understood: {value}")
    if value in ("0", "0.0"):
        return arrival if sign > 0 else f"[expr {{-{arrival}}}]"
    return f"[expr {{{value} {'+' if sign > 0 else '-'} {arrival}}}]"


def port_delay(match, bound):
    indent, command, variable, rest = match.groups()
    if variable not in bound:
        raise SdcError(f"${variable} is not a clock arrival: {match.group(0).strip()}")
    words = tcl_words(rest)
    output = command == "set_output_delay"
    clock = f"${variable}"
    result = [command, "-clock", clock]
    index = 0
    seen = False
    while index < len(words):
        word = words[index]
        if word in ("-max", "-min"):
            if index + 1 >= len(words):
                raise SdcError(f"{word} without a value: {match.group(0).strip()}")
            # The outside register launches late and captures early for max, and the other
            # way round for min. No credit is taken for the clock path that it would share
            # with the register inside, so outputs come out a little tighter than sign-off's.
            late = (word == "-max") != output
            arrival = f"$clock_{'late' if late else 'early'}({clock})"
            result += [word, shifted(words[index + 1], -1 if output else 1, arrival)]
            index += 2
            seen = True
            continue
        result.append(word)
        index += 1
    if not seen:
        raise SdcError(f"no -max or -min: {match.group(0).strip()}")
    return indent + " ".join(result)


def read_arrivals(path):
    arrivals = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].split()[:4] == ["clock", "registers", "mean", "early"]:
        raise SdcError(f"{path}: no arrival table")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 8:
            raise SdcError(f"{path}: line not understood: {line}")
        name, count, mean, early, late = fields[:5]
        arrivals[name] = (int(count), float(mean), float(early), float(late))
    if not arrivals:
        raise SdcError(f"{path}: no clocks")
    return arrivals


def arrival_block(indent, arrivals, run):
    lines = [
        f"{indent}# Clock arrivals, measured by {run}",
        f"{indent}# Port budgets count from the mean clock arrival at this level's registers, taken at SS",
        f"{indent}# on the routed database. Early and late are the means of the derated arrivals, and a",
        f"{indent}# clock with no register here counts from its pin.",
    ]
    for name, (count, mean, early, late) in arrivals.items():
        note = f"{count} registers, mean {mean:.1f} ps" if count else "no register at this level"
        lines.append(f"{indent}set clock_early({name}) {early:.1f} ;# {note}")
        lines.append(f"{indent}set clock_late({name}) {late:.1f}")
    return lines


def generate(sdc, arrivals, run, origin=None):
    source = sdc.read_text().splitlines()
    bound = set()
    clocks = set()
    for line in source:
        match = BINDING.match(line)
        if match:
            bound.add(match.group(2))
            clocks.add(match.group(3))

    if origin:
        out = [f"# Generated by scripts/handoff_sdc.py from {origin}; edit those, not this one."]
    else:
        out = [f"# Generated by scripts/handoff_sdc.py from {sdc.as_posix()}; edit that file, not this one."]
    placed = False
    for number, line in enumerate(source, 1):
        stripped = line.strip()
        if stripped.startswith("#") or not stripped:
            out.append(line)
            continue
        if re.match(r"source\s", stripped):
            if stripped.split()[1] != HELPER:
                raise SdcError(f"line {number}: sources {stripped.split()[1]}")
            out.extend(arrival_block(line[: len(line) - len(line.lstrip())], arrivals, run))
            placed = True
            continue
        binding = BINDING.match(line)
        if binding:
            indent, variable, clock = binding.groups()
            out.append(f"{indent}set {variable} {clock}")
            continue
        delay = PORT_DELAY.match(line)
        if delay:
            out.append(port_delay(delay, bound))
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or "{*}" in line:
            raise SdcError(f"line {number} not understood: {stripped}")
        out.append(line)
    if bound and not placed:
        raise SdcError("clock arrivals are used but the helper is never sourced")

    text = "\n".join(out) + "\n"
    for pattern, what in ((r"^\s*source\s", "a source command"), (r"at_mean_arrival|mean_clock_arrival", "the helper"),
                          (r"(^|[\s\"{])/(opt|work|var|tmp|home)/", "a path on the build machine")):
        if re.search(pattern, text, re.M):
            raise SdcError(f"the output still holds {what}")
    for clock in clocks:
        name = re.sub(r"\$\w+", "", clock)
        if not any(known.startswith(name) for known in arrivals):
            raise SdcError(f"no arrival measured for {clock}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--arrivals", required=True, type=pathlib.Path, help="the hand-off session's arrival table")
    parser.add_argument("--run", required=True, help="the run that measured the arrivals, as the comment names it")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--origin", help="what the constraints were made from, where --sdc is a patched copy")
    args = parser.parse_args()
    try:
        text = generate(args.sdc, read_arrivals(args.arrivals), args.run, args.origin)
    except (OSError, ValueError, SdcError) as error:
        print(f"FAIL hand-off SDC from {args.sdc}: {error}")
        return 1
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
