#!/usr/bin/env python3
import argparse
import mmap
import os
import re
import sys

COVERED_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
TOLERANCE = 1e-3  # um


class ViewError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# DEF
# Only the header and the PINS section are read, with names unescaped.
def read_def(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    design = units = die = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = {"name": plain(words[1]), "direction": None, "use": "SIGNAL", "layers": set()}
                pins[current["name"]] = current
            if current is None:
                raise ViewError(f"{path}: line before the first pin: {line.strip()}")
            for key in ("DIRECTION", "USE"):
                if key in words:
                    current[key.lower()] = words[words.index(key) + 1]
            if "LAYER" in words:
                current["layers"].add(words[words.index("LAYER") + 1])
    if design is None or units is None or die is None or len(die) != 4:
        raise ViewError(f"{path}: no DESIGN, UNITS or DIEAREA in the header")
    if not in_pins or not pins:
        raise ViewError(f"{path}: no PINS section")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return design, size, pins


# LEF
def read_lef(path):
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, expected one")
    name = macros[0]
    body = re.search(rf"^MACRO {re.escape(name)}$(.*?)^END {re.escape(name)}$", text, re.M | re.S)
    if body is None:
        raise ViewError(f"{path}: macro {name} has no END")
    body = body.group(1)
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    if size is None:
        raise ViewError(f"{path}: macro {name} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        pin_body = match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        layers = set()
        shapes = 0
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes += 1
                layers.add(layer)
        pins[plain(match.group(1))] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
            "layers": layers,
        }
    obstructions = {}
    obs = re.search(r"^  OBS$(.*?)^  END$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
            elif words:
                raise ViewError(f"{path}: unparsed OBS line: {line.strip()}")
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructions


# LIBERTY
# A small reader for the groups and attributes that write_timing_model writes.
# Any other line is an error, so that a format change stops the check.
def read_liberty(path):
    text = read_text(path).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("/*"):
            continue
        group = re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            child = {"type": group.group(1), "name": group.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
            continue
        if line == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}:{number}: unbalanced }}")
            stack.pop()
            continue
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        if simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
            continue
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if complex_attribute:
            stack[-1]["attributes"].setdefault(complex_attribute.group(1), []).append(complex_attribute.group(2))
            continue
        raise ViewError(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups not closed")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def table_values(timing, table):
    values = []
    for child in children(timing, table):
        numbers = " ".join(child["attributes"].get("values", []))
        values += [float(word) for word in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", numbers)]
    return values


def liberty_ports(library, cell):
    bus_types = {}
    for bus_type in children(library, "type"):
        attributes = bus_type["attributes"]
        bus_types[bus_type["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    ports = {}
    for pin in children(cell, "pin"):
        ports[plain(pin["name"])] = pin
    for bus in children(cell, "bus"):
        bus_type = bus["attributes"].get("bus_type")
        if bus_type not in bus_types:
            raise ViewError(f"bus {bus['name']} has no known bus_type")
        first, last = bus_types[bus_type]
        for bit in range(min(first, last), max(first, last) + 1):
            ports.setdefault(f"{bus['name']}[{bit}]", {"type": "pin", "name": f"{bus['name']}[{bit}]",
                                                        "attributes": {}, "groups": []})
        for pin in children(bus, "pin"):
            ports[plain(pin["name"])] = pin
        for name, pin in ports.items():
            if name.startswith(bus["name"] + "[") and "direction" not in pin["attributes"]:
                pin["attributes"]["direction"] = bus["attributes"].get("direction")
        # Timing written on the bus applies to every bit.
        for timing in children(bus, "timing"):
            for bit in range(min(first, last), max(first, last) + 1):
                ports[f"{bus['name']}[{bit}]"]["groups"].append(timing)
    return ports


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def run(self, name, function):
        try:
            function()
        except (ViewError, OSError, ValueError, KeyError) as error:
            self.item(name, False, f"cannot check: {error}")


def check_lef(report, path, top, die, def_pins):
    name, size, pins, obstructions = read_lef(path)
    report.item("lef macro", name == top, f"MACRO {name}")
    same = all(abs(size[axis] - die[axis]) < TOLERANCE for axis in (0, 1))
    report.item("lef size", same, f"SIZE {size[0]:g} BY {size[1]:g}, DEF die {die[0]:g} by {die[1]:g} um")

    signals = {pin: data for pin, data in def_pins.items() if data["use"] not in ("POWER", "GROUND")}
    missing = sorted(pin for pin in signals if pin not in pins)
    empty = sorted(pin for pin in signals if pin in pins and pins[pin]["shapes"] == 0)
    turned = sorted(pin for pin in signals if pin in pins and pins[pin]["direction"] != signals[pin]["direction"])
    extra = sorted(pin for pin in pins if pin not in def_pins)
    report.item("lef signal pins", not (missing or empty or turned or extra),
                f"{len(signals)} in the DEF, {len(missing)} missing, {len(empty)} without a shape, "
                f"{len(turned)} with another direction, {len(extra)} not in the DEF"
                + "".join(f"; {label} {', '.join(names[:5])}" for label, names in
                          (("missing", missing), ("no shape", empty), ("direction", turned), ("extra", extra)) if names))

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None:
            report.item(f"lef {supply}", False, "no PIN")
            continue
        # Every layer of the DEF's supply pin, and M9 in any case.
        wanted = def_pins.get(supply, {}).get("layers", set()) | {SUPPLY_LAYERS[-1]}
        report.item(f"lef {supply}", pin["use"] == use and wanted <= pin["layers"],
                    f"USE {pin['use']}, {pin['shapes']} shapes on {', '.join(sorted(pin['layers'], key=str))}, "
                    f"wanted on {', '.join(sorted(wanted))}")

    uncovered = [layer for layer in COVERED_LAYERS
                 if not any(rect[0] <= TOLERANCE and rect[1] <= TOLERANCE
                            and rect[2] >= die[0] - TOLERANCE and rect[3] >= die[1] - TOLERANCE
                            for rect in obstructions.get(layer, []))]
    on_supply = [layer for layer in SUPPLY_LAYERS if layer in obstructions]
    report.item("lef obstructions", not uncovered and not on_supply,
                f"die covered on {COVERED_LAYERS[0]} to {COVERED_LAYERS[-1]}"
                + (f" except {', '.join(uncovered)}" if uncovered else "")
                + (f"; obstructions on {', '.join(on_supply)}" if on_supply else "; none on M8, M9"))


def check_liberty(report, path, top, corner, def_pins):
    library = read_liberty(path)
    cells = children(library, "cell")
    report.item(f"lib {corner} names", library["name"] == f"{top}_{corner}" and [c["name"] for c in cells] == [top],
                f"library {library['name']}, cells {', '.join(c['name'] for c in cells) or 'none'}")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells")
    ports = liberty_ports(library, cells[0])

    signals = {pin: data for pin, data in def_pins.items() if data["use"] not in ("POWER", "GROUND")}
    missing = sorted(pin for pin in signals if pin not in ports)
    turned = sorted(pin for pin in signals if pin in ports
                    and (ports[pin]["attributes"].get("direction") or "").upper() != signals[pin]["direction"])
    extra = sorted(pin for pin in ports if pin not in signals)
    report.item(f"lib {corner} ports", not (missing or turned or extra),
                f"{len(ports)} ports, {len(missing)} missing, {len(turned)} with another direction, "
                f"{len(extra)} not in the DEF"
                + "".join(f"; {label} {', '.join(names[:5])}" for label, names in
                          (("missing", missing), ("direction", turned), ("extra", extra)) if names))

    supplies = {pin: data["use"] for pin, data in def_pins.items() if data["use"] in ("POWER", "GROUND")}
    pg_pins = {group["name"]: group["attributes"].get("pg_type") for group in children(cells[0], "pg_pin")}
    voltages = {entry.split(",")[0].strip() for entry in library["attributes"].get("voltage_map", [])}
    wrong = sorted(name for name, use in supplies.items()
                   if pg_pins.get(name) != f"primary_{use.lower()}" or name not in voltages)
    report.item(f"lib {corner} supplies", bool(supplies) and not wrong and set(pg_pins) == set(supplies),
                (", ".join(f"{name} {kind}" for name, kind in sorted(pg_pins.items())) or "no pg_pin")
                + (f"; wrong or without voltage_map: {', '.join(wrong)}" if wrong else ""))

    clock = ports.get("clk", {"attributes": {}})
    report.item(f"lib {corner} clock", clock["attributes"].get("clock") == "true", "clk has clock : true")

    checks = {"setup_rising": set(), "hold_rising": set()}
    clock_to_output = {}
    for name, port in ports.items():
        direction = port["attributes"].get("direction")
        for timing in children(port, "timing"):
            attributes = timing["attributes"]
            if attributes.get("related_pin") != "clk":
                continue
            kind = attributes.get("timing_type")
            if direction == "input" and kind in checks:
                checks[kind].add(re.sub(r"\[\d+\]$", "", name))
            if direction == "output" and kind == "rising_edge":
                values = table_values(timing, "cell_rise") + table_values(timing, "cell_fall")
                if values:
                    clock_to_output[name] = min(values)
    for kind, buses in checks.items():
        report.item(f"lib {corner} {kind}", bool(buses),
                    f"{len(buses)} inputs or buses against clk" + (f", such as {sorted(buses)[0]}" if buses else ""))
    report.item(f"lib {corner} clock to output", bool(clock_to_output),
                f"{len(clock_to_output)} outputs with a rising_edge arc from clk")
    return clock_to_output


def check_speed(report, fast_name, fast, slow_name, slow):
    shared = sorted(set(fast) & set(slow))
    slower = [name for name in shared if fast[name] >= slow[name]]
    if not shared:
        report.item(f"lib {fast_name} faster than {slow_name}", False, "no output has a clock-to-output arc in both")
        return
    worst = max(shared, key=lambda name: fast[name] / slow[name])
    report.item(f"lib {fast_name} faster than {slow_name}", not slower,
                f"{len(shared)} outputs, {len(slower)} not faster; closest {worst} "
                f"{fast[worst]:.1f} ps against {slow[worst]:.1f} ps")


def check_sdc(report, path):
    text = read_text(path)
    for clock in ("clk", "ring_clk"):
        created = re.search(rf"^create_clock -name {clock} .*\[get_ports \{{{clock}\}}\]", text, re.M)
        propagated = re.search(rf"^set_propagated_clock \[get_clocks \{{{clock}\}}\]", text, re.M)
        report.item(f"sdc {clock}", bool(created and propagated),
                    f"create_clock {'found' if created else 'missing'}, "
                    f"set_propagated_clock {'found' if propagated else 'missing'}")
    leftover = [word for word in ("at_mean_arrival", "source") if re.search(rf"^\s*{word}\b|\[{word}\b", text, re.M)]
    report.item("sdc flat", not leftover, "no sourced files or procedures" if not leftover
                else f"still calls {', '.join(leftover)}")


def check_copies(report, stem, top):
    with open(stem + ".gds", "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        # A GDS stream opens with a HEADER record and names its cells in STRNAME records.
        header = data[:4] == b"\x00\x06\x00\x02"
        name = bytes(top, "ascii")
        record = name + (b"\x00" if len(name) % 2 else b"")
        structure = data.find(b"\x06\x06" + record) >= 0
    report.item("gds", header and structure, f"HEADER {'found' if header else 'missing'}, "
                f"structure {top} {'found' if structure else 'missing'}")

    with open(stem + ".v") as handle:
        module = any(re.match(rf"\s*module {re.escape(top)}\b", line) for line in handle)
    report.item("netlist", module, f"module {top} {'found' if module else 'missing'}")

    with open(stem + ".spef") as handle:
        head = handle.read(4096)
    report.item("spef", f'*DESIGN "{top}"' in head, f"*DESIGN \"{top}\" in the header")


def main():
    parser = argparse.ArgumentParser(description="Sanity check of the hand-off views.")
    parser.add_argument("folder")
    parser.add_argument("--top", default="ec_engine")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
    arguments = parser.parse_args()
    stem = os.path.join(arguments.folder, arguments.top)
    report = Report()

    try:
        design, die, def_pins = read_def(stem + ".def")
    except (ViewError, OSError, ValueError) as error:
        report.item("def", False, f"cannot read: {error}")
        sys.exit(1)
    report.item("def", design == arguments.top,
                f"DESIGN {design}, die {die[0]:g} by {die[1]:g} um, {len(def_pins)} pins")

    report.run("lef", lambda: check_lef(report, stem + ".lef", arguments.top, die, def_pins))

    clock_to_output = {}
    for corner in arguments.corners:
        def check(corner=corner):
            clock_to_output[corner] = check_liberty(report, f"{stem}_{corner}.lib", arguments.top, corner, def_pins)
        report.run(f"lib {corner}", check)
    order = [corner for corner in ("FF", "TT", "SS") if corner in arguments.corners]
    for position, fast in enumerate(order):
        for slow in order[position + 1:]:
            if fast in clock_to_output and slow in clock_to_output:
                check_speed(report, fast, clock_to_output[fast], slow, clock_to_output[slow])
            else:
                report.item(f"lib {fast} faster than {slow}", False, "a view did not read")

    report.run("sdc", lambda: check_sdc(report, stem + ".sdc"))
    report.run("copies", lambda: check_copies(report, stem, arguments.top))

    print(f"{report.failed} failed" if report.failed else "all views pass")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
