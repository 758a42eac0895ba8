#!/usr/bin/env python3
import argparse
import hashlib
import json
import mmap
import os
import re
import sys

COVERED_LAYERS = [f"M{level}" for level in range(1, 8)]
KEEPOUT_LAYERS = [f"M{level}" for level in range(1, 5)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE = 1e-3  # um
SIGNOFF_TOLERANCE = 5.0  # ps


class ViewError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def file_hash(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def numbers(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


def names(items, count=5):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


# DEF
# The header, the PINS section with each pin's shapes, and the BLOCKAGES
# section are read, with names unescaped. Shapes are kept in um.
def read_def(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    design = units = die = None
    pins = {}
    blockages = {"placement": [], "routing": {}}
    current = None
    pending = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = numbers(words)
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS") and pins:
                    break
                continue
            if words[:2] == ["END", section]:
                if section == "BLOCKAGES" and pins:
                    break
                section = None
                continue

            if section == "BLOCKAGES":
                box = numbers(words)
                if len(box) != 4:
                    raise ViewError(f"{path}: unparsed blockage: {line.strip()}")
                box = tuple(value / units for value in box)
                if "PLACEMENT" in words:
                    blockages["placement"].append(box)
                elif "LAYER" in words:
                    blockages["routing"].setdefault(words[words.index("LAYER") + 1], []).append(box)
                continue

            if words[0] == "-":
                current = {"name": plain(words[1]), "direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
                pins[current["name"]] = current
                pending = []
            if current is None:
                raise ViewError(f"{path}: line before the first pin: {line.strip()}")
            for key in ("DIRECTION", "USE"):
                if key in words:
                    current[key.lower()] = words[words.index(key) + 1]
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                current["layers"].add(layer)
                pending.append((layer, numbers(words)))
            for key in ("FIXED", "PLACED", "COVER"):
                if key in words:
                    x, y = numbers(words)[-2:]
                    if words[-2] != "N" and words[-1] != "N":
                        raise ViewError(f"{path}: pin {current['name']} is not placed north: {line.strip()}")
                    for layer, (x0, y0, x1, y1) in pending:
                        current["rects"].append((layer, (x + x0) / units, (y + y0) / units,
                                                 (x + x1) / units, (y + y1) / units))
                    pending = []
    if design is None or units is None or die is None or len(die) != 4:
        raise ViewError(f"{path}: no DESIGN, UNITS or DIEAREA in the header")
    if not pins:
        raise ViewError(f"{path}: no PINS section")
    die = tuple(value / units for value in die)
    return {"design": design, "die": die, "size": (die[2] - die[0], die[3] - die[1]),
            "pins": pins, "blockages": blockages}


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
        rects = []
        polygons = 0
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                layers.add(layer)
                rects.append((layer, *(float(word) for word in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                layers.add(layer)
                polygons += 1
        pins[plain(match.group(1))] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "rects": rects,
            "polygons": polygons,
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


# The parts of box that the rectangles leave open and the parts of the holes
# that they cover, in um2, from a grid over every rectangle edge.
def coverage(rects, box, holes=()):
    xs = sorted({box[0], box[2]} | {value for rect in list(rects) + list(holes) for value in (rect[0], rect[2])
                                    if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for rect in list(rects) + list(holes) for value in (rect[1], rect[3])
                                    if box[1] < value < box[3]})
    open_area = blocked_area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            inside = lambda rect: rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
            covered = any(inside(rect) for rect in rects)
            in_hole = any(inside(hole) for hole in holes)
            if covered and in_hole:
                blocked_area += (x1 - x0) * (y1 - y0)
            elif not covered and not in_hole:
                open_area += (x1 - x0) * (y1 - y0)
    return open_area, blocked_area


def same_rects(first, second):
    key = lambda rect: (rect[0], *(round(value, 3) for value in rect[1:]))
    return sorted(map(key, first)) == sorted(map(key, second))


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


def float_list(text):
    return [float(word) for word in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def table_values(timing, table):
    values = []
    for child in children(timing, table):
        values += float_list(" ".join(child["attributes"].get("values", [])))
    return values


# Delay of a one-dimensional load table at a load, linear between its points
# and beyond its ends.
def table_at(timing, table, load):
    groups = children(timing, table)
    if len(groups) != 1:
        raise ViewError(f"{len(groups)} {table} tables")
    loads = float_list(" ".join(groups[0]["attributes"].get("index_1", [])))
    delays = float_list(" ".join(groups[0]["attributes"].get("values", [])))
    if len(loads) < 2 or len(loads) != len(delays):
        raise ViewError(f"{table} is not a table over load")
    index = 0
    while index < len(loads) - 2 and load > loads[index + 1]:
        index += 1
    slope = (delays[index + 1] - delays[index]) / (loads[index + 1] - loads[index])
    return delays[index] + slope * (load - loads[index])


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


# SDC
# The flat files hold one command on a line, or a command continued with
# backslashes.
def read_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    constraints = {"clocks": {}, "propagated": set(), "cases": {}, "port_clocks": {}, "ports": set(),
                   "pins": set(), "leftovers": []}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        constraints["ports"] |= set(re.findall(r"\[get_ports \{([^}]*)\}\]", line))
        constraints["pins"] |= set(re.findall(r"\[get_pins \{([^}]*)\}\]", line))
        word = line.split()[0]
        if word in ("source", "set", "proc") or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line):
            constraints["leftovers"].append(line)
        elif word == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
            if match is None:
                raise ViewError(f"{path}: unparsed create_clock: {line}")
            constraints["clocks"][match.group(1)] = (float(match.group(2)), match.group(3))
        elif word == "set_propagated_clock":
            constraints["propagated"] |= set(re.findall(r"\[get_clocks \{(\S+)\}\]", line))
        elif word == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line)
            if match is None:
                raise ViewError(f"{path}: unparsed set_case_analysis: {line}")
            constraints["cases"][match.group(2)] = match.group(1)
        elif word in ("set_input_delay", "set_output_delay"):
            match = re.search(r"-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$", line)
            if match is None:
                raise ViewError(f"{path}: unparsed {word}: {line}")
            constraints["port_clocks"].setdefault(match.group(2), set()).add(match.group(1))
    return constraints


# NETLIST
def read_netlist(path, top):
    text = read_text(path)
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise ViewError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                module.group(1), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(1), re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[plain(name)] = cell
    return ports, instances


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
            return function()
        except (ViewError, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            self.item(name, False, f"cannot check: {error}")
            return None


def signals(def_pins):
    return {pin: data for pin, data in def_pins.items() if data["use"] not in SUPPLY_USES}


def check_def(report, layout, top):
    blockages = layout["blockages"]
    report.item("def", layout["design"] == top,
                f"DESIGN {layout['design']}, die {layout['size'][0]:g} by {layout['size'][1]:g} um, "
                f"{len(layout['pins'])} pins")

    # The keep-out is the placement blockage with a routing blockage of the
    # same box on a keep-out layer. The gaps between SRAM pairs carry
    # placement blockages alone. Every routing blockage on those layers must
    # be the keep-out's, and the keep-out must have one on each of them.
    boxes = set(blockages["placement"])
    routed = {layer: set(blockages["routing"].get(layer, [])) for layer in KEEPOUT_LAYERS}
    candidates = [box for box in boxes if any(box in shapes for shapes in routed.values())]
    keepout = candidates[0] if len(candidates) == 1 else None
    same = [layer for layer, shapes in routed.items() if keepout is not None and shapes == {keepout}]
    passed = keepout is not None and len(same) == len(KEEPOUT_LAYERS)
    report.item("def keep-out", passed,
                (f"placement blockage ({keepout[0]:g}, {keepout[1]:g}) to ({keepout[2]:g}, {keepout[3]:g}) um"
                 if keepout else f"{len(candidates)} of {len(boxes)} placement blockages with a routing blockage")
                + f", the same routing blockage alone on {', '.join(same) or 'no layer'}"
                + f", {len(boxes) - len(candidates)} placement blockages without one")
    return keepout if passed else None


def check_lef(report, path, top, layout, keepout):
    name, size, pins, obstructions = read_lef(path)
    def_pins = layout["pins"]
    report.item("lef macro", name == top, f"MACRO {name}")
    same = all(abs(size[axis] - layout["size"][axis]) < TOLERANCE for axis in (0, 1))
    report.item("lef size", same, f"SIZE {size[0]:g} BY {size[1]:g}, "
                f"DEF die {layout['size'][0]:g} by {layout['size'][1]:g} um")

    wanted = signals(def_pins)
    missing = [pin for pin in wanted if pin not in pins]
    turned = [pin for pin in wanted if pin in pins and pins[pin]["direction"] != wanted[pin]["direction"]]
    shaped = [pin for pin in wanted if pin in pins and (pins[pin]["polygons"] or not pins[pin]["rects"])]
    extra = [pin for pin in pins if pin not in def_pins]
    report.item("lef signal pins", not (missing or turned or shaped or extra),
                f"{len(wanted)} in the DEF, {len(missing)} missing, {len(turned)} with another direction, "
                f"{len(shaped)} without rectangles, {len(extra)} not in the DEF"
                + "".join(f"; {label} {names(items)}" for label, items in
                          (("missing", missing), ("direction", turned), ("no rectangles", shaped),
                           ("extra", extra)) if items))

    placed = [pin for pin in wanted if pin in pins]
    layered = [pin for pin in placed if pins[pin]["layers"] != wanted[pin]["layers"]]
    moved = [pin for pin in placed if pin not in layered and not same_rects(pins[pin]["rects"], wanted[pin]["rects"])]
    layers = sorted({layer for pin in placed for layer in pins[pin]["layers"]}, key=str)
    report.item("lef pin layers", bool(placed) and not (layered or moved),
                f"signal pins on {', '.join(map(str, layers))}, {len(layered)} on another layer than in the DEF, "
                f"{len(moved)} with another shape"
                + "".join(f"; {label} {names(items)}" for label, items in
                          (("layer", layered), ("shape", moved)) if items))

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        def_pin = def_pins.get(supply)
        if pin is None or def_pin is None:
            report.item(f"lef {supply}", False, f"no PIN {supply} in the {'LEF' if pin is None else 'DEF'}")
            continue
        passed = (pin["use"] == use and set(SUPPLY_LAYERS) <= pin["layers"]
                  and same_rects(pin["rects"], def_pin["rects"]))
        report.item(f"lef {supply}", passed,
                    f"USE {pin['use']}, {len(pin['rects'])} straps on {', '.join(sorted(pin['layers'], key=str))}, "
                    f"DEF {len(def_pin['rects'])} on {', '.join(sorted(def_pin['layers']))}"
                    + ("" if same_rects(pin["rects"], def_pin["rects"]) else ", shapes differ"))

    if keepout is None:
        raise ViewError("no keep-out in the DEF to compare the obstructions with")
    die = layout["die"]
    problems = []
    for layer in sorted(set(COVERED_LAYERS) | set(obstructions) - set(SUPPLY_LAYERS)):
        holes = [keepout] if layer in KEEPOUT_LAYERS or not re.fullmatch(r"M\d+", layer) else []
        open_area, blocked_area = coverage(obstructions.get(layer, []), die, holes)
        if open_area > TOLERANCE:
            problems.append(f"{layer} leaves {open_area:.2f} um2 open")
        if blocked_area > TOLERANCE:
            problems.append(f"{layer} covers {blocked_area:.2f} um2 of the keep-out")
    on_supply = [layer for layer in SUPPLY_LAYERS if layer in obstructions]
    problems += [f"obstruction on {layer}" for layer in on_supply]
    implants = sorted(layer for layer in obstructions if not re.fullmatch(r"M\d+", layer))
    report.item("lef obstructions", not problems, "; ".join(problems) if problems else
                f"{COVERED_LAYERS[0]} to {COVERED_LAYERS[-1]} cover the die, {KEEPOUT_LAYERS[0]} to "
                f"{KEEPOUT_LAYERS[-1]} and {', '.join(implants) or 'no implant layer'} are open over the keep-out, "
                f"{' and '.join(SUPPLY_LAYERS)} are clear")


def check_liberty(report, path, top, corner, layout, constraints):
    library = read_liberty(path)
    def_pins = layout["pins"]
    cells = children(library, "cell")
    report.item(f"lib {corner} names", library["name"] == f"{top}_{corner}" and [c["name"] for c in cells] == [top],
                f"library {library['name']}, cells {', '.join(c['name'] for c in cells) or 'none'}")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells")
    cell = cells[0]
    ports = liberty_ports(library, cell)

    wanted = signals(def_pins)
    missing = [pin for pin in wanted if pin not in ports]
    turned = [pin for pin in wanted if pin in ports
              and (ports[pin]["attributes"].get("direction") or "").upper() != wanted[pin]["direction"]]
    extra = [pin for pin in ports if pin not in wanted]
    report.item(f"lib {corner} ports", not (missing or turned or extra),
                f"{len(ports)} ports, {len(missing)} missing, {len(turned)} with another direction, "
                f"{len(extra)} not in the DEF"
                + "".join(f"; {label} {names(items)}" for label, items in
                          (("missing", missing), ("direction", turned), ("extra", extra)) if items))

    supplies = {pin: data["use"] for pin, data in def_pins.items() if data["use"] in SUPPLY_USES}
    pg_pins = {group["name"]: group["attributes"].get("pg_type") for group in children(cell, "pg_pin")}
    voltages = {entry.split(",")[0].strip() for entry in library["attributes"].get("voltage_map", [])}
    wrong = [name for name, use in supplies.items()
             if pg_pins.get(name) != f"primary_{use.lower()}" or name not in voltages]
    report.item(f"lib {corner} supplies", bool(supplies) and not wrong and set(pg_pins) == set(supplies),
                (", ".join(f"{name} {kind}" for name, kind in sorted(pg_pins.items())) or "no pg_pin")
                + (f"; wrong or without voltage_map: {names(wrong)}" if wrong else ""))

    die_area = layout["size"][0] * layout["size"][1]
    area = float(cell["attributes"].get("area", "nan"))
    report.item(f"lib {corner} area", abs(area - die_area) < 0.01,
                f"area {area:g} um2, DEF die {die_area:.3f} um2")
    leakage = float(cell["attributes"].get("cell_leakage_power", "nan"))
    unit = library["attributes"].get("leakage_power_unit", "")
    report.item(f"lib {corner} leakage", leakage > 0, f"cell_leakage_power {leakage:g} ({unit})")

    inputs = [pin for pin in wanted if wanted[pin]["direction"] == "INPUT" and pin in ports]
    without = [pin for pin in inputs if not float(ports[pin]["attributes"].get("capacitance", "0")) > 0]
    report.item(f"lib {corner} capacitance", bool(inputs) and not without,
                f"{len(inputs) - len(without)} of {len(inputs)} inputs with a pin capacitance"
                + (f"; none on {names(without)}" if without else ""))

    clock_ports = {port for _, port in constraints["clocks"].values()}
    marked = {name for name, port in ports.items() if port["attributes"].get("clock") == "true"}
    tree = {name for name in marked
            if {"min_clock_tree_path", "max_clock_tree_path"}
            <= {timing["attributes"].get("timing_type") for timing in children(ports[name], "timing")}}
    report.item(f"lib {corner} clocks", marked == clock_ports and tree == marked,
                f"clock pins {', '.join(sorted(marked)) or 'none'}, SDC clocks on {', '.join(sorted(clock_ports))}, "
                f"insertion delay on {', '.join(sorted(tree)) or 'none'}")

    # Each timed port against the clock of its delays in the SDC, so the ring
    # ports are seen against ring_clk and the rest against clk.
    arcs = {}
    for name, port in ports.items():
        for timing in children(port, "timing"):
            attributes = timing["attributes"]
            if attributes.get("timing_type") in ("setup_rising", "hold_rising", "rising_edge"):
                arcs.setdefault(name, set()).add((attributes.get("related_pin"), attributes.get("timing_type")))
    for clock in sorted(constraints["clocks"]):
        timed = sorted(port for port, clocks in constraints["port_clocks"].items() if clocks == {clock})
        bad = []
        for port in timed:
            direction = wanted.get(port, {}).get("direction")
            kinds = {"setup_rising", "hold_rising"} if direction == "INPUT" else {"rising_edge"}
            found = arcs.get(port, set())
            if {kind for related, kind in found if related == clock} != kinds or {related for related, _ in found} != {clock}:
                bad.append(port)
        count_in = sum(1 for port in timed if wanted.get(port, {}).get("direction") == "INPUT")
        report.item(f"lib {corner} {clock} ports", bool(timed) and not bad,
                    f"{count_in} inputs with setup and hold and {len(timed) - count_in} outputs with "
                    f"clock-to-output against {clock}, as in the SDC"
                    + (f"; {len(bad)} not: {names(bad)}" if bad else ""))
    shared = sorted(port for port, clocks in constraints["port_clocks"].items() if len(clocks) > 1)
    if shared:
        report.item(f"lib {corner} port clocks", False, f"delays against more than one clock on {names(shared)}")

    clock_to_output = {}
    for name, port in ports.items():
        for timing in children(port, "timing"):
            if timing["attributes"].get("timing_type") == "rising_edge":
                values = table_values(timing, "cell_rise") + table_values(timing, "cell_fall")
                if values:
                    clock_to_output[name] = min(values)
    return ports, clock_to_output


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


def mode_settings(path):
    text = read_text(path)
    settings = {}
    for key in ("clk_period", "ring_clk_period", "test_mode_value", "scan_en_value"):
        match = re.search(rf"^set {key} (\S+)$", text, re.M)
        if match is None:
            raise ViewError(f"{path}: no 'set {key}'")
        settings[key] = match.group(1)
    return settings


def check_sdc(report, path, label, mode_file, layout, instances):
    constraints = read_sdc(path)
    settings = mode_settings(mode_file)
    def_pins = layout["pins"]
    for clock in ("clk", "ring_clk"):
        period, port = constraints["clocks"].get(clock, (None, None))
        wanted = float(settings[f"{clock}_period"])
        passed = (period is not None and abs(period - wanted) < 0.01 and port == clock
                  and def_pins.get(port, {}).get("direction") == "INPUT" and clock in constraints["propagated"])
        report.item(f"sdc {label} {clock}", passed,
                    (f"period {period:g} ps on port {port}" if period is not None else "no create_clock")
                    + f", {wanted:g} ps in {os.path.basename(mode_file)}, "
                    + ("propagated" if clock in constraints["propagated"] else "not propagated"))

    cases = {"test_mode": settings["test_mode_value"], "scan_en": settings["scan_en_value"]}
    report.item(f"sdc {label} modes", constraints["cases"] == cases,
                ", ".join(f"{port} {value}" for port, value in sorted(constraints["cases"].items())) or "no case analysis")

    unknown_ports = {port for port in constraints["ports"] if port not in def_pins}
    unknown_pins = {pin for pin in constraints["pins"] if pin.rpartition("/")[0] not in instances}
    report.item(f"sdc {label} objects", not (unknown_ports or unknown_pins) and not constraints["leftovers"],
                f"{len(constraints['ports'])} ports and {len(constraints['pins'])} pins, "
                f"{len(unknown_ports) + len(unknown_pins)} not in the DEF or netlist, "
                f"{len(constraints['leftovers'])} lines left to Tcl"
                + (f"; unknown {names(unknown_ports | unknown_pins)}" if unknown_ports or unknown_pins else "")
                + (f"; {constraints['leftovers'][0]}" if constraints["leftovers"] else ""))
    return constraints


def check_netlist(report, path, top, layout):
    ports, instances = read_netlist(path, top)
    wanted = {pin: data["direction"] for pin, data in signals(layout["pins"]).items()}
    differ = sorted(set(ports.items()) ^ set(wanted.items()))
    scan = sum(1 for cell in instances.values() if cell.startswith("SDF"))
    physical = sorted(name for name, cell in instances.items() if re.match(r"(TAPCELL|FILLER|DECAP)", cell))
    report.item("netlist", not differ and scan > 0 and not physical,
                f"module {top}, {len(ports)} ports as in the DEF"
                + (f" except {names(port for port, _ in differ)}" if differ else "")
                + f", {len(instances)} instances, {scan} scan flops, {len(physical)} fill or tap cells")
    return instances


def check_spef(report, stem, top, corners):
    reference = file_hash(stem + ".spef")
    for corner in corners:
        path = f"{stem}_{corner}.spef"
        with open(path) as handle:
            head = handle.read(4096)
        same = file_hash(path) == reference
        report.item(f"spef {corner}", f'*DESIGN "{top}"' in head and same,
                    f"*DESIGN \"{top}\", {'the same' if same else 'not the same'} extraction as {top}.spef")


def check_gds(report, path, top):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        # A GDS stream opens with a HEADER record and names its cells in STRNAME records.
        header = data[:4] == b"\x00\x06\x00\x02"
        name = bytes(top, "ascii")
        record = name + (b"\x00" if len(name) % 2 else b"")
        structure = data.find(b"\x06\x06" + record) >= 0
    report.item("gds", header and structure, f"HEADER {'found' if header else 'missing'}, "
                f"structure {top} {'found' if structure else 'missing'}")


# SIGN-OFF
def read_signoff_facts(path, port):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    facts = {"clocks": {}, "clock_ports": {}, "uncertainty": {}, "references": {}}
    with open(path) as handle:
        for line in handle:
            if not line.startswith(("sdc\t", "reference\t", "slack\tmax\toutput setup\t")):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["sdc", "create_clock"]:
                facts["clocks"][fields[3]] = float(fields[5])
                facts["clock_ports"][fields[3]] = fields[6].removeprefix("ports:")
            elif fields[:3] == ["sdc", "set_clock_uncertainty", "-setup"]:
                facts["uncertainty"][fields[4]] = float(fields[3])
            elif fields[:3] == ["sdc", "set_timing_derate", "-late"] and len(fields) == 4:
                facts["derate"] = float(fields[3])
            elif fields[:2] == ["sdc", "set_load"] and fields[-1] == f"ports:{port}":
                facts["load"] = float(fields[-2])
            elif fields[:2] == ["sdc", "set_output_delay"] and fields[-1] == f"ports:{port}" and "-max" in fields:
                facts["output_delay"] = float(fields[2])
                facts["clock"] = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                facts["reference"] = fields[fields.index("-reference_pin") + 1].removeprefix("pins:")
            elif fields[0] == "reference" and len(fields) == 4:
                facts["references"][fields[1]] = (fields[2], fields[3])
            elif fields[0] == "slack" and fields[5] == port:
                facts["slack"] = float(fields[4])
    for key in ("derate", "load", "output_delay", "reference", "slack"):
        if key not in facts:
            raise ViewError(f"{path}: no {key} for {port}")
    return facts


# Sign-off's reference register and mean clock arrival of each clock, as
# {clock: (pin, mean)}, from one mode's sta.tsv.
def read_reference_facts(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    references = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                references[fields[1]] = (fields[2], fields[3])
    return references


# The late arrival at the clock pin and at the reference register of the port
# budgets, in ns after the launching edge. The reference is read where it
# times a port: launching an input port's path, or capturing an output port's.
def read_signoff_paths(path, clock, clock_port, reference):
    text = read_text(path)
    pin_arrival = reference_arrival = None
    for block in text.split("Startpoint: ")[1:]:
        starts_at_input = bool(re.match(r"\S+ \(input port clocked by ", block))
        ends_at_output = bool(re.search(r"^Endpoint: \S+ \(output port clocked by ", block, re.M))
        launching = True
        edge = 0.0
        edge_clock = None
        lines = block.splitlines()
        for number, line in enumerate(lines):
            match = re.match(r"\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \(rise edge\)$", line)
            if match:
                edge, edge_clock = float(match.group(2)), match.group(3)
                continue
            if "data arrival time" in line:
                launching = False
                continue
            match = re.search(r"\s(-?[\d.]+) [\^v] (\S+) \(", line)
            if match is None:
                continue
            time, pin = float(match.group(1)) - edge, match.group(2)
            if launching and edge_clock == clock and pin == clock_port and pin_arrival is None:
                pin_arrival = time
            following = lines[number + 1] if number + 1 < len(lines) else ""
            if pin == reference and ((launching and starts_at_input and "input external delay" in following)
                                     or (not launching and ends_at_output)):
                if reference_arrival is None:
                    reference_arrival = time
                elif abs(reference_arrival - time) > 1e-4:
                    raise ViewError(f"{path}: {reference} at {reference_arrival} and {time} ns")
    if pin_arrival is None:
        raise ViewError(f"{path}: no path launched from {clock_port} (in)")
    return pin_arrival, reference_arrival


# A Liberty model and the last sign-off run must agree on one output port of
# each clock, at every corner, within 5 ps. The figure is the port's data
# arrival counted from its clock pin, on the setup path at the sign-off load.
#
# Sign-off writes the port's setup slack and the terms of its required time
# (period, setup uncertainty, output delay and the reference register that
# the delay counts from), so its arrival is the required time less the slack.
# Its clock starts at the driving cell ahead of the pin, so the late arrival
# at the pin is taken off. The Liberty gives the clock-to-output from the pin
# at a total load of the sign-off load and the pin's own capacitance, the
# slower of rise and fall. The model is written without derates, because a
# chip timer applies its own, so it is scaled by the late derate of sign-off.
def check_signoff(report, folder, corner, port, top, ports):
    facts = read_signoff_facts(os.path.join(folder, "timing", "func", corner, "sta.tsv"), port)
    clock = facts["clock"]
    pin_arrival, reference_arrival = read_signoff_paths(os.path.join(folder, "timing", "func", corner, "setup.rpt"),
                                                        clock, facts["clock_ports"][clock], facts["reference"])
    # Sign-off's setup report lists the worst paths only, and may hold no port
    # path of the clock (route-12 at SS). The reference register's late clock
    # arrival is then read from the same corner's report of another mode,
    # where sign-off names the same reference register with the same mean
    # arrival: the modes differ in case analysis on the scan and test inputs,
    # which lie on no clock path of that register.
    source = "func"
    for mode in ("shift", "capture"):
        if reference_arrival is not None:
            break
        other = read_reference_facts(os.path.join(folder, "timing", mode, corner, "sta.tsv"))
        if clock not in other or other[clock] != facts["references"].get(clock) \
                or other[clock][0] != facts["reference"]:
            continue
        _, reference_arrival = read_signoff_paths(os.path.join(folder, "timing", mode, corner, "setup.rpt"),
                                                  clock, facts["clock_ports"][clock], facts["reference"])
        source = mode
    if reference_arrival is None:
        raise ViewError(f"no port path through the reference {facts['reference']} in the {corner} setup reports "
                        f"of func, shift or capture")
    required = (facts["clocks"][clock] + reference_arrival - facts["uncertainty"][clock] - facts["output_delay"])
    arrival = required - facts["slack"]
    signoff = (arrival - pin_arrival) * 1000

    if port not in ports:
        raise ViewError(f"no pin {port} in the {top}_{corner} model")
    arcs = [timing for timing in children(ports[port], "timing")
            if timing["attributes"].get("timing_type") == "rising_edge"
            and timing["attributes"].get("related_pin") == clock]
    if len(arcs) != 1:
        raise ViewError(f"{len(arcs)} clock-to-output arcs from {clock} to {port} in the {top}_{corner} model")
    load = facts["load"] + float(ports[port]["attributes"].get("capacitance", "0"))
    model = max(table_at(arcs[0], "cell_rise", load), table_at(arcs[0], "cell_fall", load))
    liberty = model * facts["derate"]
    difference = liberty - signoff
    report.item(f"signoff {corner} {port}", abs(difference) <= SIGNOFF_TOLERANCE,
                f"clock-to-output from {clock}: Liberty {model:.1f} ps at {load:.2f} fF, "
                f"{liberty:.1f} ps with the late derate of {facts['derate']:g}; sign-off {signoff:.1f} ps "
                f"({arrival * 1000:.1f} ps arrival, {pin_arrival * 1000:.1f} ps of it to the pin); "
                f"difference {difference:+.1f} ps, at most {SIGNOFF_TOLERANCE:g}"
                + ("" if source == "func" else f"; reference arrival from the {source} report"))


def check_signoff_run(report, folder, gds):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        inputs = json.load(handle).get("inputs", {})
    recorded = inputs.get("build/flow/6_final.gds")
    if recorded is None:
        raise ViewError(f"{path} records no build/flow/6_final.gds")
    same = recorded == file_hash(gds)
    report.item("signoff run", same, f"{path} was run on {'this' if same else 'another'} GDS "
                f"(sha256 {recorded[:12]})")


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views against the DEF and sign-off.")
    parser.add_argument("folder")
    parser.add_argument("--top", default="ec_engine")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode SDC files")
    parser.add_argument("--ports", nargs="+", default=["par_tvalid", "ring_out_valid"],
                        help="output ports compared with sign-off")
    arguments = parser.parse_args()
    top = arguments.top
    stem = os.path.join(arguments.folder, top)
    report = Report()

    try:
        layout = read_def(stem + ".def")
    except (ViewError, OSError, ValueError) as error:
        report.item("def", False, f"cannot read: {error}")
        sys.exit(1)
    keepout = report.run("def keep-out", lambda: check_def(report, layout, top))

    report.run("lef", lambda: check_lef(report, stem + ".lef", top, layout, keepout))
    instances = report.run("netlist", lambda: check_netlist(report, stem + ".v", top, layout)) or {}

    constraints = {}
    for mode in arguments.modes:
        mode_file = os.path.join(arguments.constraints, f"{mode}.sdc")
        constraints[mode] = report.run(f"sdc {mode}", lambda mode=mode, mode_file=mode_file: check_sdc(
            report, f"{stem}_{mode}.sdc", mode, mode_file, layout, instances))
    if "func" in arguments.modes:
        flat = report.run("sdc", lambda: read_text(stem + ".sdc") == read_text(f"{stem}_func.sdc"))
        if flat is not None:
            report.item("sdc", flat, f"{top}.sdc {'is' if flat else 'is not'} the func mode's file")
    functional = constraints.get("func")

    models = {}
    clock_to_output = {}
    for corner in arguments.corners:
        def check(corner=corner):
            if functional is None:
                raise ViewError("no functional SDC to take the port clocks from")
            ports, delays = check_liberty(report, f"{stem}_{corner}.lib", top, corner, layout, functional)
            models[corner] = ports
            clock_to_output[corner] = delays
        report.run(f"lib {corner}", check)
    order = [corner for corner in ("FF", "TT", "SS") if corner in arguments.corners]
    for position, fast in enumerate(order):
        for slow in order[position + 1:]:
            if fast in clock_to_output and slow in clock_to_output:
                check_speed(report, fast, clock_to_output[fast], slow, clock_to_output[slow])
            else:
                report.item(f"lib {fast} faster than {slow}", False, "a view did not read")

    report.run("spef", lambda: check_spef(report, stem, top, arguments.corners))
    report.run("gds", lambda: check_gds(report, stem + ".gds", top))

    report.run("signoff run", lambda: check_signoff_run(report, arguments.signoff, stem + ".gds"))
    for corner in arguments.corners:
        for port in arguments.ports:
            def compare(corner=corner, port=port):
                if corner not in models:
                    raise ViewError(f"the {corner} model did not read")
                check_signoff(report, arguments.signoff, corner, port, top, models[corner])
            report.run(f"signoff {corner} {port}", compare)

    print(f"{report.failed} failed" if report.failed else "all views pass")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
