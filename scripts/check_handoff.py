#!/usr/bin/env python3
"""Check that a level's hand-off folder holds every view, readable and consistent with the others."""

import argparse
import csv
import gzip
import hashlib
import pathlib
import re
import statistics
import struct
import sys
import traceback

CORNERS = ("SS", "TT", "FF")
NOMINAL_VOLTAGE = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
MODES = {"func": "0", "shift": "1"}
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s+\(", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
MACHINE_PATH = re.compile(r"(^|[\s\"{\[])/(opt|work|var|tmp|home|usr)/", re.M)


class CheckError(Exception):
    pass


def head(path, size=100_000):
    with open(path, "rb") as data:
        return data.read(size).decode("latin-1")


def module_text(text, design):
    start = re.search(rf"^module {re.escape(design)} \(", text, re.M)
    if not start:
        raise CheckError(f"no module {design}")
    end = text.find("\nendmodule", start.end())
    return text[start.start():end if end > 0 else len(text)]


def ports_of(text):
    """Port bits of a module, by direction."""
    bits = {}
    for direction, msb, lsb, name in DECLARATION.findall(text):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


def instances_of(text):
    """Master of each instance, by the name without its escape."""
    return {name.lstrip("\\"): master for master, name in INSTANCE.findall(text) if master != "module"}


def bases(bits):
    widths = {}
    for bit in bits:
        name = bit.split("[")[0]
        widths[name] = widths.get(name, 0) + 1
    return widths


# Views, each judged alone. Each returns a summary and leaves what it found in facts.

def netlist(path, design, facts):
    text = module_text(path.read_text(), design)
    if PHYSICAL.search(text):
        raise CheckError("holds cells without signal pins")
    facts["ports"] = ports_of(text)
    instances = instances_of(text)
    facts["instances"] = set(instances)
    facts["instance_masters"] = instances
    facts["netlist_text"] = text
    if not facts["ports"]:
        raise CheckError("no ports")
    return f"{len(facts['instances'])} instances, {len(facts['ports'])} port bits"


def supply_netlist(path, design, facts):
    text = module_text(path.read_text(), design)
    supplies = re.findall(r"^\s*inout\s+(\w+);", text, re.M)
    if not supplies:
        raise CheckError("no supply ports")
    facts["supply_instances"] = len(instances_of(text))
    return f"{facts['supply_instances']} instances, supplies {' '.join(supplies)}"


def spef(path, design, facts, corner):
    header = head(path, 4000)
    if not re.search(rf'^\*DESIGN "{re.escape(design)}"', header, re.M):
        raise CheckError(f'no *DESIGN "{design}" in the header')
    named = re.search(r"^// corner (\w+)", header, re.M)
    if not named or named.group(1) != corner:
        raise CheckError(f"names corner {named.group(1) if named else 'none'}, the file name {corner}")
    nets = 0
    with open(path, "rb") as text:
        for line in text:
            if line.startswith(b"*D_NET "):
                nets += 1
    if nets == 0:
        raise CheckError("no *D_NET")
    facts.setdefault("spef_nets", {})[corner] = nets
    return f"corner {corner}, {nets} nets"


def gds_structures(path):
    """Structure names, and the references of each structure: (name, x, y, reflected, angle)."""
    data = path.read_bytes()
    if data[:4] != b"\x00\x06\x00\x02":
        raise CheckError("does not start with a GDSII HEADER record")
    structures = {}
    units = None
    current = None
    reference = None
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise CheckError(f"record of length {length} at byte {position}")
        body = data[position + 4:position + length]
        if kind == 0x03:
            units = struct.unpack(">dd", bytes(_real(body[0:8]) + _real(body[8:16])))
        elif kind == 0x06:
            current = body.rstrip(b"\0").decode("latin-1")
            structures[current] = []
        elif kind == 0x0A:
            reference = {"name": None, "xy": None, "reflected": False, "angle": 0.0}
        elif kind == 0x12 and reference is not None:
            reference["name"] = body.rstrip(b"\0").decode("latin-1")
        elif kind == 0x1A and reference is not None:
            reference["reflected"] = bool(body[0] & 0x80)
        elif kind == 0x1C and reference is not None:
            reference["angle"] = struct.unpack(">d", bytes(_real(body[:8])))[0]
        elif kind == 0x10 and reference is not None:
            reference["xy"] = struct.unpack_from(">ii", body)
        elif kind == 0x11 and reference is not None:
            structures[current].append(reference)
            reference = None
        elif kind == 0x04:
            break
        position += length
    if units is None:
        raise CheckError("no UNITS record")
    return structures, units[1]


def _real(raw):
    """A GDSII eight-byte real as IEEE bytes."""
    sign = -1.0 if raw[0] & 0x80 else 1.0
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return struct.pack(">d", sign * mantissa * (16.0 ** exponent))


def gds(path, design, facts):
    structures, meters = gds_structures(path)
    if design not in structures:
        raise CheckError(f"no structure {design}")
    facts["gds_structures"] = structures
    facts["gds_micron"] = meters * 1e6
    return f"GDSII stream, {len(structures)} structures"


def def_view(path, design, facts):
    text = head(path, 400_000)
    if not re.search(rf"^DESIGN {re.escape(design)} ;", text, re.M):
        raise CheckError(f"no DESIGN {design}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        raise CheckError("no UNITS or DIEAREA")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    facts["def_size"] = ((x1 - x0) / scale, (y1 - y0) / scale)
    blocks = {}
    components = 0
    with open(path) as lines:
        inside = False
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                components += 1
                placed = re.match(r"\s*- (\S+) (hdrf_quad)\s.*\( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    blocks[placed.group(1)] = (int(placed.group(3)) / scale, int(placed.group(4)) / scale,
                                               placed.group(5))
    if components == 0:
        raise CheckError("no COMPONENTS")
    facts["def_blocks"] = blocks
    facts["def_components"] = components
    return f"{facts['def_size'][0]:.3f} x {facts['def_size'][1]:.3f} um, {components} components"


def sdc(path, design, facts, mode, grade=None):
    text = path.read_text()
    first = text.splitlines()[0] if text else ""
    if not first.startswith("# Generated by scripts/handoff_sdc.py from constraints/"):
        raise CheckError("first line does not name the script and the constraints it was generated from")
    if re.search(r"^\s*source\s", text, re.M):
        raise CheckError("sources a file")
    if re.search(r"at_mean_arrival|mean_clock_arrival", text):
        raise CheckError("uses the clock arrival helper")
    if MACHINE_PATH.search(text):
        raise CheckError(f"names a path on the build machine: {MACHINE_PATH.search(text).group(0).strip()}")
    if "create_clock" not in text:
        raise CheckError("no create_clock")
    cases = re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+scan_en\]", text, re.M)
    if cases != [MODES[mode]]:
        raise CheckError(f"scan_en held at {cases or 'nothing'}, {mode} holds it at {MODES[mode]}")
    if grade:
        name, period = grade
        written = re.findall(r"^\s*set core_period\s+([0-9.]+)\s*$", text, re.M)
        if written != [period]:
            raise CheckError(f"core_clk period {written or 'not set'}, the {name} grade runs it at {period} ps")
        facts.setdefault("sdc_grade_ports", {})[name] = set(re.findall(r"create_clock\b.*\[get_ports\s+(\w+)\]", text))
        return f"grade {name}, mode {mode}, core_clk period {period} ps"
    facts.setdefault("sdc_clock_ports", {})[mode] = set(re.findall(r"create_clock\b.*\[get_ports\s+(\w+)\]", text))
    facts.setdefault("sdc_text", {})[mode] = text
    arrivals = len(re.findall(r"^\s*set clock_late\(", text, re.M))
    return f"mode {mode}, scan_en {MODES[mode]}, {arrivals} clock arrivals as numbers"


def lef(path, design, facts):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"no MACRO {design}")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(1), re.M)
    if not size:
        raise CheckError("no SIZE")
    facts["lef_size"] = (float(size.group(1)), float(size.group(2)))
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        pins[name] = use.group(1) if use else "SIGNAL"
    facts["lef_pins"] = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    supplies = sorted(name for name, use in pins.items() if use in ("POWER", "GROUND"))
    return f"{size.group(1)} x {size.group(2)} um, {len(facts['lef_pins'])} signal pins, supplies {' '.join(supplies)}"


def liberty(path, design, facts, corner):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as data:
        text = data.read()
    if not re.search(rf"library\s*\(\s*\"?{re.escape(design)}_{corner}\"?\s*\)", text):
        raise CheckError(f"no library {design}_{corner}")
    if not re.search(rf"cell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", text):
        raise CheckError(f"no cell {design}")
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not voltage or abs(float(voltage.group(1)) - NOMINAL_VOLTAGE[corner]) > 0.005:
        raise CheckError(f"nominal voltage {voltage.group(1) if voltage else 'none'}, {corner} is "
                         f"{NOMINAL_VOLTAGE[corner]}")
    pins = re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M)
    # first clock-to-output value of each output pin's rising_edge arc
    outputs = {}
    for name, body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)(?=^\s*pin\(|\Z)', text, re.M | re.S):
        if "direction : output" not in body:
            continue
        arc = re.search(r'timing_type : rising_edge;.*?cell_rise\(\w+\)\s*\{\s*values\("([0-9.]+)', body, re.S)
        if arc:
            outputs[name] = float(arc.group(1))
    if not outputs:
        raise CheckError("no clock-to-output arc")
    facts.setdefault("lib_pins", {})[corner] = set(pins)
    facts.setdefault("clock_to_output", {})[corner] = outputs
    return (f"corner {corner} at {voltage.group(1)} V, {len(pins)} pins, clock-to-output median "
            f"{statistics.median(outputs.values()):.1f} ps over {len(outputs)} outputs")


def scan_table(path, design, facts):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 7 and fields[0].isdigit():
            chains[int(fields[0])] = {"scan_in": fields[1], "scan_out": fields[2], "clock": fields[3],
                                      "length": int(fields[4])}
    if not chains:
        raise CheckError("no chain rows")
    facts["scan_chains"] = chains
    return f"{len(chains)} chains, {sum(chain['length'] for chain in chains.values())} flops"


def scan_order(path, design, facts):
    flops = {}
    with open(path, newline="") as data:
        reader = csv.DictReader(data)
        if reader.fieldnames != ["chain", "scan_in", "position", "flop", "edge"]:
            raise CheckError(f"columns {reader.fieldnames}")
        for row in reader:
            flops.setdefault(int(row["chain"]), []).append(row["flop"])
    facts["scan_flops"] = flops
    return f"{sum(len(names) for names in flops.values())} flops in {len(flops)} chains"


def capture_csv(path, design, facts):
    rows = list(csv.DictReader(open(path, newline="")))
    if not rows:
        raise CheckError("no rows")
    seen = {}
    for row in rows:
        seen.setdefault((row["port"], row["instance"]), set()).add((row["bit"], row["edge"], row["corner"]))
        for column in ("setup_ps", "hold_ps", "data_to_clock_ps"):
            float(row[column])
    facts["capture"] = seen
    return f"{len(rows)} rows, ports {' '.join(sorted(port for port, _ in seen))}"


def capture_report(path, design, facts):
    lines = path.read_text().splitlines()
    verdicts = [line for line in lines if re.match(r"^(PASS|FAIL) ", line)]
    if not verdicts:
        raise CheckError("no verdict lines")
    failed = [line for line in verdicts if line.startswith("FAIL")]
    if failed:
        raise CheckError(failed[0])
    return f"{len(verdicts)} items passed"


# Checks across views

def cross_checks(design, partition, facts, block_facts):
    rows = []

    def check(name, judge):
        try:
            rows.append((name, "PASS " + judge()))
        except (CheckError, KeyError, ValueError) as error:
            rows.append((name, f"FAIL {error if not isinstance(error, KeyError) else 'no view to compare'}"))

    def spef_nets():
        counts = set(facts["spef_nets"].values())
        if len(counts) != 1 or len(facts["spef_nets"]) != 3:
            raise CheckError(f"net counts differ by corner: {facts['spef_nets']}")
        return f"{counts.pop()} nets at every corner"
    check("SPEF corners", spef_nets)

    def clocks():
        ports = facts["ports"]
        if len(facts["sdc_clock_ports"]) != 2:
            raise CheckError(f"only {' '.join(facts['sdc_clock_ports'])} of the two modes read")
        missing = {mode: sorted(clock for clock in names if clock not in ports)
                   for mode, names in facts["sdc_clock_ports"].items()}
        if any(missing.values()):
            raise CheckError(f"clock ports missing from the netlist: {missing}")
        if facts["sdc_clock_ports"]["func"] != facts["sdc_clock_ports"]["shift"]:
            raise CheckError("the two modes define clocks on different ports")
        for name, grade_ports in facts.get("sdc_grade_ports", {}).items():
            if grade_ports != facts["sdc_clock_ports"]["func"]:
                raise CheckError(f"the {name} grade defines clocks on other ports than func")
        return f"clocks on {' '.join(sorted(facts['sdc_clock_ports']['func']))}, ports of the netlist"
    check("SDC clocks and netlist", clocks)

    def scan_ports():
        ports = facts["ports"]
        bad = [f"{chain['scan_in']}/{chain['scan_out']}" for chain in facts["scan_chains"].values()
               if ports.get(chain["scan_in"]) != "input" or ports.get(chain["scan_out"]) != "output"]
        if bad:
            raise CheckError(f"not ports of the netlist: {' '.join(bad[:4])}")
        width = bases(ports).get("scan_in", 0)
        if sorted(facts["scan_chains"]) != list(range(width)):
            raise CheckError(f"{len(facts['scan_chains'])} chains for {width} scan_in bits")
        return f"{len(facts['scan_chains'])} chains on scan_in[{width - 1}:0] and scan_out[{width - 1}:0]"
    check("scan ports and netlist", scan_ports)

    def scan_flops():
        order = facts["scan_flops"]
        for chain, row in facts["scan_chains"].items():
            if len(order.get(chain, [])) != row["length"]:
                raise CheckError(f"chain {chain} has {len(order.get(chain, []))} flops in order, "
                                 f"{row['length']} in the table")
        missing = []
        for names in order.values():
            for flop in names:
                instance, _, inner = flop.partition("/")
                if inner:
                    if facts["instance_masters"].get(instance) != "hdrf_quad" or inner not in block_facts["instances"]:
                        missing.append(flop)
                elif flop not in facts["instances"]:
                    missing.append(flop)
        if missing:
            raise CheckError(f"{len(missing)} flops not in the netlist, first {missing[0]}")
        return f"{sum(len(names) for names in order.values())} flops found in the netlist"
    check("scan flops and netlist", scan_flops)

    def def_netlist():
        logical = len(facts["instances"])
        if facts["def_components"] < logical:
            raise CheckError(f"{facts['def_components']} components for {logical} netlist instances")
        if facts["def_components"] != facts["supply_instances"]:
            raise CheckError(f"{facts['def_components']} components, {facts['supply_instances']} instances in the "
                             "netlist with supplies")
        return f"{facts['def_components']} components, as many as the netlist with supplies"
    check("DEF and netlists", def_netlist)

    if partition:
        def names_of_pins():
            ports = set(facts["ports"])
            lef_pins = facts["lef_pins"]
            problems = []
            if lef_pins != ports:
                problems.append(f"LEF and netlist differ on {sorted(lef_pins ^ ports)[:4]}")
            for corner in CORNERS:
                pins = facts["lib_pins"][corner]
                if pins != ports:
                    problems.append(f"{corner} Liberty and netlist differ on {sorted(pins ^ ports)[:4]}")
            if problems:
                raise CheckError("; ".join(problems))
            return f"{len(ports)} pins alike in LEF, netlist and the three Liberty views"
        check("pin names", names_of_pins)

        def outline():
            if any(abs(a - b) > 0.001 for a, b in zip(facts["lef_size"], facts["def_size"])):
                raise CheckError(f"LEF {facts['lef_size']} against DEF {facts['def_size']}")
            return f"{facts['lef_size'][0]} x {facts['lef_size'][1]} um in LEF and DEF"
        check("outline", outline)

        def corner_order():
            slow, typical, fast = (facts["clock_to_output"][corner] for corner in CORNERS)
            common = sorted(set(slow) & set(typical) & set(fast))
            if not common:
                raise CheckError("no output has a clock-to-output arc at every corner")
            wrong = [name for name in common if not fast[name] < typical[name] < slow[name]]
            if wrong:
                name = wrong[0]
                raise CheckError(f"{len(wrong)} outputs not fastest at FF, e.g. {name}: SS {slow[name]}, "
                                 f"TT {typical[name]}, FF {fast[name]} ps")
            return (f"FF < TT < SS on all {len(common)} outputs (median "
                    f"{statistics.median(fast[n] for n in common):.1f} < "
                    f"{statistics.median(typical[n] for n in common):.1f} < "
                    f"{statistics.median(slow[n] for n in common):.1f} ps)")
        check("clock-to-output by corner", corner_order)
    else:
        def block_pins():
            pins = block_facts["lef_pins"]
            widths = bases(pins)
            text = facts["netlist_text"]
            used = 0
            for instance, master in facts["instance_masters"].items():
                if master != "hdrf_quad":
                    continue
                used += 1
                body = re.search(rf"hdrf_quad {re.escape(instance)} \((.*?)\);", text, re.S)
                if not body:
                    raise CheckError(f"{instance} has no pin list")
                for pin in re.findall(r"\.(\w+)\(", body.group(1)):
                    if pin not in widths:
                        raise CheckError(f"{instance} connects {pin}, which the partition's LEF lacks")
            if used != 4:
                raise CheckError(f"{used} instances of hdrf_quad")
            return f"{used} hdrf_quad instances use only the partition's LEF pins"
        check("partition pins", block_pins)

        def merged():
            structures = facts["gds_structures"]
            if "hdrf_quad" not in structures:
                raise CheckError("the partition's layout is not merged")
            micron = facts["gds_micron"]
            width = block_facts["lef_size"][0]
            placed = {}
            for reference in structures[design]:
                if reference["name"] != "hdrf_quad":
                    continue
                x, y = (value * micron for value in reference["xy"])
                if reference["reflected"] and abs(reference["angle"] - 180) < 0.01:
                    placed[(round(x - width, 3), round(y, 3))] = "FN"
                elif not reference["reflected"] and abs(reference["angle"]) < 0.01:
                    placed[(round(x, 3), round(y, 3))] = "N"
                else:
                    raise CheckError(f"hdrf_quad placed reflected {reference['reflected']} at {reference['angle']}")
            expected = {(round(x, 3), round(y, 3)): orient for x, y, orient in facts["def_blocks"].values()}
            if placed != expected:
                raise CheckError(f"GDS places hdrf_quad at {placed}, the DEF at {expected}")
            mirrored = sum(1 for orient in placed.values() if orient == "FN")
            return f"4 partitions in the GDS at their DEF points, {mirrored} mirrored"
        check("merged partitions", merged)

        def capture():
            seen = facts["capture"]
            ports = facts["ports"]
            problems = []
            for port in "0123":
                instance = f"u_quad{port}"
                bits = seen.get((port, instance), set())
                names = [f"rx_data{port}[{bit}]" for bit in range(32)] + [f"rx_tag{port}[0]", f"rx_tag{port}[1]"]
                wanted = {(name, edge, corner) for name in names for edge in ("rise", "fall") for corner in ("SS", "FF")}
                if bits != wanted:
                    problems.append(f"port {port} into {instance}: {len(bits)} of {len(wanted)} rows")
                if any(name not in ports for name in names):
                    problems.append(f"port {port} bits are not ports of the netlist")
                if facts["instance_masters"].get(instance) != "hdrf_quad":
                    problems.append(f"{instance} is no partition of the netlist")
            if len(seen) != 4 or problems:
                raise CheckError("; ".join(problems) or f"rows for {sorted(seen)}")
            return "every bit of the four ports, both edges, SS and FF, each into its own partition"
        check("port capture", capture)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--partition", action="store_true", help="LEF and timing views expected too")
    parser.add_argument("--block-dir", type=pathlib.Path, help="the partition's hand-off folder, for the top")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--grade", action="append", default=[], metavar="NAME=PERIOD_PS",
                        help="a speed grade whose func constraints DESIGN_NAME.func.sdc are expected too")
    args = parser.parse_args()

    design = args.design
    expected = [(f"{design}.v", netlist), (f"{design}.pg.v", supply_netlist)]
    expected += [(f"{design}_{corner}.spef", lambda p, d, f, c=corner: spef(p, d, f, c)) for corner in CORNERS]
    expected += [(f"{design}.gds", gds), (f"{design}.def", def_view)]
    expected += [(f"{design}.{mode}.sdc", lambda p, d, f, m=mode: sdc(p, d, f, m)) for mode in MODES]
    for grade in args.grade:
        name, _, period = grade.partition("=")
        expected += [(f"{design}_{name}.func.sdc", lambda p, d, f, g=(name, period): sdc(p, d, f, "func", g))]
    expected += [(f"{design}_scan.txt", scan_table), (f"{design}_scan_order.csv", scan_order)]
    if args.partition:
        expected += [(f"{design}.lef", lef)]
        expected += [(f"{design}_{corner}.lib", lambda p, d, f, c=corner: liberty(p, d, f, c)) for corner in CORNERS]
    else:
        expected += [("port_capture.csv", capture_csv), ("port_capture.rpt", capture_report)]

    facts = {}
    block_facts = {}
    rows = []
    failed = 0
    for name, judge in expected:
        path = args.dir / name
        if not path.is_file() or path.stat().st_size == 0:
            rows.append((name, "-", "-", "FAIL missing or empty"))
            failed += 1
            continue
        try:
            verdict = judge(path, design, facts)
        except (OSError, UnicodeDecodeError, ValueError, CheckError, struct.error) as error:
            verdict = f"FAIL {error}"
            failed += 1
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
        rows.append((name, f"{path.stat().st_size / 1e6:.1f}", digest, verdict))

    if not args.partition:
        if not args.block_dir:
            rows.append(("partition views", "-", "-", "FAIL no --block-dir to compare the top with"))
            failed += 1
        else:
            try:
                netlist(args.block_dir / "hdrf_quad.v", "hdrf_quad", block_facts)
                lef(args.block_dir / "hdrf_quad.lef", "hdrf_quad", block_facts)
            except (OSError, CheckError) as error:
                rows.append(("partition views", "-", "-", f"FAIL {error}"))
                failed += 1

    checks = cross_checks(design, args.partition, facts, block_facts)
    failed += sum(1 for _, verdict in checks if verdict.startswith("FAIL"))

    total = len(expected) + len(checks)
    summary = (f"{'PASS' if not failed else 'FAIL'} hand-off {design}: {len(expected)} views and "
               f"{len(checks)} checks across them, {total - failed} of {total} passed, in {args.dir}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    with open(args.report, "w") as text:
        text.write(f"Hand-off views of {design}\n\n")
        text.write(f"{'file':<26}{'MB':>8}  {'sha256':<14}check\n")
        for name, size, digest, verdict in rows:
            text.write(f"{name:<26}{size:>8}  {digest:<14}{verdict}\n")
        text.write(f"\n{'across views':<26}check\n")
        for name, verdict in checks:
            text.write(f"{name:<26}{verdict}\n")
        text.write(f"\n{summary}\n")
    print(summary)
    for name, *_, verdict in rows + checks:
        if verdict.startswith("FAIL"):
            print(f"FAIL {name}: {verdict[5:]}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL hand-off: the check stopped")
        sys.exit(2)
