#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys
import time

from scan_shift import Connectivity, ScanError, build_models, read_netlist, run

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL_SCRIPT = os.path.join(REPO, "scripts", "power_map.tcl")
BENCH = os.path.join(REPO, "tb", "ec_engine_tb.sv")
CASES = os.path.join(REPO, "tests", "cases")
VCD_SCOPE = "power_window/tb/dut"
KEEPOUT_SIZE = 15.0
CLOCK_CELLS = re.compile(r"^(clkbuf_|clkload|delaybuf_)")

# Inferno-like colour ramp, cool to hot.
RAMP = [(0x00, 0x00, 0x04), (0x42, 0x0a, 0x68), (0x93, 0x26, 0x67), (0xdd, 0x51, 0x3a),
        (0xfc, 0xa5, 0x0a), (0xfc, 0xff, 0xa4)]


class MapError(Exception):
    pass


# PLATFORM

def platform_dir():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform or not os.path.isdir(platform):
        raise MapError("set PLATFORM_DIR or FLOW_HOME to find the ASAP7 platform")
    return platform


def tt_liberty_files(platform):
    # The platform's typical list is a template over the Vt. Every Vt that the
    # flow reads is filled in, since the netlist mixes L, R and SL cells.
    with open(os.path.join(platform, "config.mk")) as handle:
        text = handle.read().replace("\\\n", " ")
    match = re.search(r"^export\s+TC_NLDM_LIB_FILES_T\s*\??=\s*(.*)$", text, re.M)
    if not match:
        raise MapError(f"no TC_NLDM_LIB_FILES_T in {platform}/config.mk")
    templates = [word.replace("$(LIB_DIR)", os.path.join(platform, "lib", "NLDM"))
                 for word in match.group(1).split()]
    files = [template.replace("PLACEHOLDER", vt) for vt in ("L", "R", "SL") for template in templates]
    files.append(os.path.join(platform, "lib", "NLDM", "fakeram_256x128.lib"))
    for path in files:
        if "$(" in path or not os.path.exists(path):
            raise MapError(f"TT Liberty file {path} is missing")
    return files


def openroad(step, out, threads, settings, timeout):
    log = os.path.join(out, f"{step}.log")
    os.environ.update(settings, POWER_STEP=step)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), TCL_SCRIPT, "-log", log],
        os.path.join(out, f"{step}.out"), timeout)
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("[ERROR")]
    if errors:
        raise MapError(f"OpenROAD {step} step: {errors[0]} (log {log})")
    return log


# LAYOUT

def read_layout(path):
    layout = {"blockages": [], "obstructions": [], "macros": []}
    with open(path) as handle:
        for line in handle:
            kind, name, *numbers = line.split()
            box = tuple(float(value) for value in numbers)
            if kind in ("die", "core"):
                layout[kind] = box
            elif kind == "blockage":
                layout["blockages"].append((name, box))
            elif kind == "obstruction":
                layout["obstructions"].append((name, box))
            elif kind == "macro":
                layout["macros"].append((name, box))
    if "die" not in layout or "core" not in layout:
        raise MapError(f"{path} has no die or core outline")
    return layout


def find_keepout(layout, odb):
    found = [box for kind, box in layout["blockages"]
             if kind == "hard" and abs(box[2] - box[0] - KEEPOUT_SIZE) < 0.01
             and abs(box[3] - box[1] - KEEPOUT_SIZE) < 0.01]
    if not found:
        raise MapError(f"{odb} has no {KEEPOUT_SIZE:g} x {KEEPOUT_SIZE:g} um hard placement blockage "
                       f"({len(layout['blockages'])} blockages in all)")
    if len(found) > 1:
        raise MapError(f"{odb} has {len(found)} hard placement blockages of "
                       f"{KEEPOUT_SIZE:g} x {KEEPOUT_SIZE:g} um, expected one")
    keepout = found[0]
    layers = sorted({layer for layer, box in layout["obstructions"] if covers(box, keepout)},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    return keepout, layers


def covers(outer, inner):
    return (outer[0] <= inner[0] + 0.001 and outer[1] <= inner[1] + 0.001
            and outer[2] >= inner[2] - 0.001 and outer[3] >= inner[3] - 0.001)


# SIMULATION

WINDOW_BENCH = """`timescale 1ns/1ps
module power_window;
  ec_engine_tb tb ();

  int host_start, src_start, par_start;

  initial begin
    wait (tb.driver_run && tb.host_idx >= {skip});
    @(negedge tb.clk);
    host_start = tb.host_idx;
    src_start = tb.src_idx;
    par_start = tb.par_idx;
    $display("WINDOW START %0.3f host %0d src %0d par %0d", $realtime, host_start, src_start, par_start);
    $dumpfile("{vcd}");
    $dumpvars(0, tb.dut);
    repeat ({cycles}) @(negedge tb.clk);
    $display("WINDOW END %0.3f host %0d src %0d par %0d left %0d errors %0d", $realtime,
             tb.host_idx - host_start, tb.src_idx - src_start, tb.par_idx - par_start,
             tb.n_src - tb.src_idx, tb.errors);
    $finish;
  end
endmodule
"""

# Only the design is traced, with the ports of every cell, since the timer
# takes a VCD value by pin name (_123_/Y) and not by net name. Switching a
# file off also drops every instance it declares, so the bench and the window
# module stay on exactly on the lines that instantiate the design.
def trace_config():
    with open(BENCH) as handle:
        lines = handle.read().split("\n")
    first = next((number for number, line in enumerate(lines, 1)
                  if re.match(r"\s*ec_engine\s+dut\s*\(", line)), None)
    last = next((number for number, line in enumerate(lines, 1)
                 if first and number > first and re.match(r"\s*\);", line)), None)
    if not first or not last:
        raise MapError(f"{BENCH}: cannot find the ec_engine dut instance")
    return "\n".join([
        "`verilator_config",
        f'tracing_off -file "*/ec_engine_tb.sv" -lines 1-{first - 1}',
        f'tracing_off -file "*/ec_engine_tb.sv" -lines {last + 1}-{len(lines) + 1}',
        'tracing_off -file "*/power_window.sv" -lines 1-2',
        f'tracing_off -file "*/power_window.sv" -lines 4-{WINDOW_BENCH.count(chr(10)) + 1}', ""])


def file_digest(paths, texts):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    for text in texts:
        digest.update(text.encode())
    return digest.hexdigest()


def simulate(netlist_path, sim_dir, platform, args):
    os.makedirs(sim_dir, exist_ok=True)
    started = time.time()
    top, netlist = read_netlist(netlist_path)
    models, _ = build_models(netlist, platform)
    models_text = "".join(models[master].verilog + "\n" for master in sorted(models))
    vcd_path = os.path.join(sim_dir, "workload.vcd")
    window = WINDOW_BENCH.format(skip=args.skip_beats, cycles=args.cycles, vcd=vcd_path)
    case_files = sorted(glob.glob(os.path.join(CASES, "workload", "*")))
    config = trace_config()
    key = file_digest([netlist_path, BENCH] + case_files, [models_text, window, config])
    key_path = os.path.join(sim_dir, "key.sha256")
    log_path = os.path.join(sim_dir, "run.log")
    if os.path.exists(key_path) and os.path.exists(vcd_path) and os.path.exists(log_path):
        with open(key_path) as handle:
            if handle.read().strip() == key:
                print(f"simulation: netlist, bench and window unchanged, reusing {vcd_path}")
                return netlist, models, read_window(log_path, args)
    if os.path.exists(key_path):
        os.remove(key_path)

    files = {"cell_models.v": models_text, "power_window.sv": window, "trace.vlt": config}
    for name, text in files.items():
        with open(os.path.join(sim_dir, name), "w") as handle:
            handle.write(text)
    print(f"simulation: {len(netlist['instances'])} cells of {top}, {len(models)} cell models "
          f"({time.time() - started:.0f} s)")

    # Verilator 5.046 stops with an internal error (V3Localize, in the bench's
    # forked ring tasks) when the gate netlist is traced, unless its gate
    # optimisation is off. The model is compiled without C++ optimisation,
    # which takes minutes off the build and adds under a minute to the run.
    build_start = time.time()
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "fast", "--x-initial", "fast",
         "--trace", "--trace-underscore", "-fno-gate", "-CFLAGS", "-O0", "--top-module", "power_window",
         "-Mdir", os.path.join(sim_dir, "obj"), "-o", "power_window",
         os.path.join(sim_dir, "trace.vlt"), os.path.join(sim_dir, "cell_models.v"),
         os.path.abspath(netlist_path), BENCH, os.path.join(sim_dir, "power_window.sv")],
        os.path.join(sim_dir, "verilator.log"), args.timeout)
    build_seconds = time.time() - build_start

    run_start = time.time()
    if os.path.exists(vcd_path):
        os.remove(vcd_path)
    run([os.path.join(sim_dir, "obj", "power_window"), "+test=workload", "+period_ns=0.941",
         f"+cases={CASES}"], log_path, args.timeout)
    run_seconds = time.time() - run_start
    window_info = read_window(log_path, args)
    with open(key_path, "w") as handle:
        handle.write(key + "\n")
    print(f"simulation: build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    return netlist, models, window_info


def read_window(log_path, args):
    with open(log_path) as handle:
        text = handle.read()
    start = re.search(r"WINDOW START (\S+) host (\d+) src (\d+) par (\d+)", text)
    end = re.search(r"WINDOW END (\S+) host (\d+) src (\d+) par (\d+) left (-?\d+) errors (\d+)", text)
    if not start or not end:
        failure = re.search(r"BENCH FAIL.*", text)
        raise MapError(f"the workload never reached or finished the window"
                       f"{': ' + failure.group(0) if failure else ''} (log {log_path})")
    window = {"start_ns": float(start.group(1)), "end_ns": float(end.group(1)),
              "cycles": args.cycles, "skip_host_beats": args.skip_beats,
              "host_beats": int(end.group(2)), "src_beats": int(end.group(3)),
              "par_beats": int(end.group(4)), "src_beats_left": int(end.group(5))}
    if int(end.group(6)):
        raise MapError(f"the bench reported {end.group(6)} errors before the window ended (log {log_path})")
    if window["src_beats_left"] <= 0 or min(window["host_beats"], window["src_beats"],
                                            window["par_beats"]) == 0:
        raise MapError(f"the window is not inside the workload's traffic: {window['host_beats']} host, "
                       f"{window['src_beats']} src and {window['par_beats']} par beats, "
                       f"{window['src_beats_left']} src beats left")
    return window


# POWER

def read_power(path):
    rows = []
    header = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("#"):
                header = dict(zip(words[1::2], words[2::2]))
                continue
            name, master, kind, x, y, internal, switching, leakage, total, origins = words
            rows.append({"name": name, "master": master, "kind": kind, "x": float(x), "y": float(y),
                         "internal": float(internal), "switching": float(switching),
                         "leakage": float(leakage), "total": float(total),
                         "origins": [] if origins == "-" else origins.split(",")})
    if not rows:
        raise MapError(f"no instance power in {path}")
    return rows, header


# The timer does not start its activity propagation at outputs of cells
# without a Liberty function (the SRAM read data), so the few cells that only
# those outputs feed keep an unknown activity and no power. Their share is
# reported with an estimate from annotated cells of the same master.
def annotation(rows):
    pins = {}
    annotated = {}
    unknown = {}
    cells = 0
    for row in rows:
        if row["kind"] != "cell" or not row["origins"]:
            continue
        cells += 1
        for origin in row["origins"]:
            pins[origin] = pins.get(origin, 0) + 1
        if all(origin == "vcd" for origin in row["origins"]):
            annotated.setdefault(row["master"], []).append(row["total"])
        elif "unknown" in row["origins"]:
            unknown[row["master"]] = unknown.get(row["master"], 0) + 1
    total = sum(pins.values())
    missing = sum(count * sum(annotated.get(master, [0.0])) / len(annotated.get(master, [0.0]))
                  for master, count in unknown.items())
    return {"output_pins": total, "by_origin": pins,
            "net_share": pins.get("vcd", 0) / total if total else 0.0,
            "cells": cells, "cell_share": sum(map(len, annotated.values())) / cells if cells else 0.0,
            "cells_without_activity": sum(unknown.values()), "missing_mw_estimate": missing * 1e3}


# UNITS
# Flops, clock gates and SRAMs keep their RTL names, so their unit is the
# name's first scope below any generate scopes (g_lane[0].u_gf_lane). Other
# cells have plain names and take the units of the registers their outputs
# feed, shared out over the loads.

def named_unit(name):
    if CLOCK_CELLS.match(name):
        return "clock tree"
    parts = name.split(".")
    if len(parts) < 2:
        return None
    scope = []
    for part in parts[:-1]:
        scope.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(scope)


def unit_shares(netlist, models):
    connectivity = Connectivity(netlist, models)
    instances = connectivity.instances
    fixed = {}
    for name, (master, _) in instances.items():
        unit = named_unit(name)
        if unit is None and models[master].state:
            unit = "top level"
        if unit is not None:
            fixed[name] = unit
    shares = {}

    def outputs(name):
        master, pins = instances[name]
        nets = []
        for pin in models[master].outputs:
            net = pins.get(pin)
            for bit in (net if isinstance(net, list) else [net]):
                if bit is not None:
                    nets.append(connectivity.find(bit))
        return nets

    def loads(name):
        found = []
        for net in outputs(name):
            found += [load for load, _ in connectivity.loads.get(net, []) if load != name]
            found += ["output ports"] * len(connectivity.ports.get(net, []))
        return found

    # Iterative depth-first walk, since cones run thousands of cells deep.
    for root in instances:
        if root in fixed or root in shares:
            continue
        stack = [root]
        active = {root}
        while stack:
            name = stack[-1]
            pending = [load for load in loads(name) if load in instances and load not in fixed
                       and load not in shares and load not in active]
            if pending:
                stack.append(pending[0])
                active.add(pending[0])
                continue
            stack.pop()
            active.discard(name)
            share = {}
            targets = loads(name)
            for load in targets:
                if load == "output ports":
                    part = {load: 1.0}
                elif load in fixed:
                    part = {fixed[load]: 1.0}
                else:
                    part = shares.get(load, {})
                for unit, value in part.items():
                    share[unit] = share.get(unit, 0.0) + value / len(targets)
            shares[name] = share or {"unloaded": 1.0}
    return fixed, shares


def unit_power(rows, fixed, shares):
    units = {}
    for row in rows:
        if row["kind"] != "cell":
            continue
        name = row["name"]
        if name in fixed:
            entry = units.setdefault(fixed[name], {"named_cells": 0, "named_w": 0.0, "cone_w": 0.0})
            entry["named_cells"] += 1
            entry["named_w"] += row["total"]
        else:
            for unit, value in shares.get(name, {"not in netlist": 1.0}).items():
                entry = units.setdefault(unit, {"named_cells": 0, "named_w": 0.0, "cone_w": 0.0})
                entry["cone_w"] += row["total"] * value
    return units


# TILES

def tile_map(rows, core, tile):
    columns = math.ceil((core[2] - core[0]) / tile - 1e-9)
    rows_count = math.ceil((core[3] - core[1]) / tile - 1e-9)
    power = [[0.0] * columns for _ in range(rows_count)]
    cells = [[0] * columns for _ in range(rows_count)]
    members = {}
    for row in rows:
        if row["kind"] != "cell":
            continue
        column = min(columns - 1, max(0, int((row["x"] - core[0]) // tile)))
        line = min(rows_count - 1, max(0, int((row["y"] - core[1]) // tile)))
        power[line][column] += row["total"]
        cells[line][column] += 1
        members.setdefault((column, line), []).append(row)
    # Tiles at the core's top and right edge reach past it and keep their full
    # area, since a sliver of edge cells over a clipped area reads as a false
    # hot spot.
    tiles = []
    area = tile * tile
    for line in range(rows_count):
        for column in range(columns):
            box = (core[0] + column * tile, core[1] + line * tile,
                   core[0] + (column + 1) * tile, core[1] + (line + 1) * tile)
            tiles.append({"column": column, "row": line, "box": box, "area_um2": area,
                          "power_mw": power[line][column] * 1e3, "cells": cells[line][column],
                          "density": power[line][column] * 1e3 / (area * 1e-6)})
    return tiles, members


def point_gap(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def box_gap(first, second):
    dx = max(second[0] - first[2], 0.0, first[0] - second[2])
    dy = max(second[1] - first[3], 0.0, first[1] - second[3])
    return math.hypot(dx, dy)


def tile_distances(tile, keepout):
    box = tile["box"]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return point_gap(*centre, keepout), box_gap(box, keepout)


def tile_units(members, fixed, shares):
    power = {}
    for row in members:
        name = row["name"]
        parts = {fixed[name]: 1.0} if name in fixed else shares.get(name, {"not in netlist": 1.0})
        for unit, value in parts.items():
            power[unit] = power.get(unit, 0.0) + row["total"] * value
    total = sum(power.values()) or 1.0
    return sorted(((unit, value / total) for unit, value in power.items()), key=lambda item: -item[1])


# PICTURE

def ramp_colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    position = fraction * (len(RAMP) - 1)
    index = min(len(RAMP) - 2, int(position))
    weight = position - index
    low, high = RAMP[index], RAMP[index + 1]
    red, green, blue = (round(a + (b - a) * weight) for a, b in zip(low, high))
    return (red << 16) | (green << 8) | blue


def draw_map(path, layout, keepout, tiles, hottest, title, scale_max):
    import klayout.db as db
    import klayout.lay as lay

    steps = 32
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("power_map")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = picture.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    def level(density):
        return min(steps - 1, int(density / scale_max * steps)) if scale_max > 0 else 0

    # Tiles, SRAMs and keep-out
    core = db.DBox(*layout["core"])
    for tile in tiles:
        shapes(("tile", level(tile["density"]))).insert(db.DBox(*tile["box"]) & core)
    die = db.DBox(*layout["die"])
    shapes("outline").insert(die)
    for _, sram in layout["macros"]:
        shapes("sram").insert(db.DBox(*sram))
    shapes("keepout").insert(db.DBox(*keepout))
    marked = db.DBox(*hottest["box"]) & core
    ring = db.Region(db.DPolygon(marked.enlarged(0.8, 0.8)).to_itype(picture.dbu))
    shapes("hottest").insert(ring - db.Region(db.DPolygon(marked).to_itype(picture.dbu)))

    # Colour scale and text. KLayout's text font has capitals only, so the
    # scale is labelled in W/mm2, where mW would read as MW.
    generator = db.TextGenerator.default_generator()
    text_size = max(3.0, die.height() / 40)

    def text(words, x, y):
        region = generator.text(words, picture.dbu, text_size)
        shapes("text").insert(region.moved(round(x / picture.dbu), round(y / picture.dbu)))

    scale_x = die.right + 8
    for index in range(steps):
        shapes(("tile", index)).insert(db.DBox(scale_x, die.bottom + die.height() * index / steps,
                                               scale_x + 8, die.bottom + die.height() * (index + 1) / steps))
    shapes("outline").insert(db.DBox(scale_x, die.bottom, scale_x + 8, die.top))
    text("0", scale_x + 10, die.bottom)
    text(f"{scale_max / 2e3:.2f}", scale_x + 10, die.center().y - text_size / 2)
    text(f"{scale_max / 1e3:.2f}", scale_x + 10, die.top - text_size)
    text("W/MM2", scale_x - 2, die.top + text_size)
    for number, line in enumerate(title):
        text(line.upper(), die.left, die.bottom - (number + 2) * text_size * 1.6)

    # View
    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    styles = {"outline": (0x000000, 1), "sram": (0x00c8ff, 1), "keepout": (0xffffff, 5),
              "hottest": (0x00ff00, 0), "text": (0x000000, 0)}
    order = sorted((key for key in layers if isinstance(key, tuple)), key=lambda key: key[1])
    order += [key for key in styles if key in layers]
    for key in order:
        info = picture.get_info(layers[key])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        if isinstance(key, tuple):
            colour, pattern = ramp_colour((key[1] + 0.5) / steps), 0
        else:
            colour, pattern = styles[key]
            node.width = 2
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = db.DBox(die.left - 4, die.bottom - (len(title) + 2) * text_size * 1.6,
                     scale_x + 10 + 6 * text_size, die.top + 3 * text_size)
    view.zoom_box(extent)
    width = 1400
    view.save_image(path, width, int(width * extent.height() / extent.width()))


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Standard-cell power density of a placed or routed ec_engine database "
                    "at the workload's activity, TT corner.")
    parser.add_argument("odb")
    parser.add_argument("--spef", help="parasitics of a routed database; without it they are "
                                       "estimated from placement")
    parser.add_argument("--sdc", default=os.path.join(REPO, "constraints", "func.sdc"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=20.0,
                        help="largest distance in um from the hottest tile's centre to the keep-out")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--skip-beats", type=int, default=1024,
                        help="host beats of the workload before the window opens")
    parser.add_argument("--cycles", type=int, default=3000, help="clk cycles in the window")
    parser.add_argument("--min-annotated", type=float, default=0.5,
                        help="least share of cell outputs with activity from the simulation")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    seconds = {}
    try:
        for path, what in ((args.odb, "database"), (args.sdc, "SDC"), (args.spef, "SPEF")):
            if path is not None and not os.path.isfile(path):
                raise MapError(f"{what} {path} does not exist")
        platform = platform_dir()
        liberty = tt_liberty_files(platform)
        out = os.path.abspath(args.out)
        os.makedirs(out, exist_ok=True)
        odb = os.path.abspath(args.odb)

        # Keep-out, SRAMs and netlist
        step_start = time.time()
        netlist_path = os.path.join(out, "netlist.v")
        layout_path = os.path.join(out, "layout.txt")
        openroad("layout", out, args.threads, {"ODB": odb, "PLATFORM_DIR": platform,
                                               "LAYOUT_FILE": layout_path, "NETLIST": netlist_path},
                 args.timeout)
        layout = read_layout(layout_path)
        keepout, keepout_layers = find_keepout(layout, args.odb)
        seconds["layout"] = time.time() - step_start
        print(f"keep-out ({keepout[0]:.2f},{keepout[1]:.2f})-({keepout[2]:.2f},{keepout[3]:.2f}) um, "
              f"routing blockages on {', '.join(keepout_layers) or 'no layer'}")

        # Gate-level workload
        step_start = time.time()
        netlist, models, window = simulate(
            netlist_path, os.path.join(out, "sim"), platform, args)
        seconds["simulation"] = time.time() - step_start
        print(f"window: {window['cycles']} cycles from {window['start_ns']:.1f} ns, "
              f"{window['host_beats']} host, {window['src_beats']} src, {window['par_beats']} par beats")

        # Instance power
        step_start = time.time()
        power_path = os.path.join(out, "instances.txt")
        settings = {"ODB": odb, "PLATFORM_DIR": platform, "SDC": os.path.abspath(args.sdc),
                    "SPEF": os.path.abspath(args.spef) if args.spef else "",
                    "LIBERTY_FILES": ":".join(liberty),
                    "VCD": os.path.join(out, "sim", "workload.vcd"), "VCD_SCOPE": VCD_SCOPE,
                    "POWER_FILE": power_path}
        openroad("power", out, args.threads, settings, args.timeout)
        rows, header = read_power(power_path)
        seconds["power"] = time.time() - step_start
        activity = annotation(rows)
        print(f"activity: {activity['net_share']:.1%} of {activity['output_pins']} cell outputs and "
              f"{activity['cell_share']:.1%} of {activity['cells']} cells from the VCD "
              f"({', '.join(f'{origin} {count}' for origin, count in sorted(activity['by_origin'].items()))})")
        if activity["cells_without_activity"]:
            print(f"activity: {activity['cells_without_activity']} cells have none and count as 0 W, "
                  f"about {activity['missing_mw_estimate']:.3f} mW at the mean of their masters")
        if activity["net_share"] < args.min_annotated:
            raise MapError(f"only {activity['net_share']:.1%} of the cell outputs have activity from "
                           f"the VCD, under {args.min_annotated:.0%}")
    except (MapError, ScanError, OSError) as error:
        print(f"error: {error}")
        print("POWER MAP FAIL: cannot run")
        return 2

    # Tiles and hot spot
    tiles, members = tile_map(rows, layout["core"], args.tile)
    ranked = sorted(tiles, key=lambda tile: -tile["density"])
    hottest = ranked[0]
    centre_gap, edge_gap = tile_distances(hottest, keepout)
    passed = centre_gap <= args.limit
    fixed, shares = unit_shares(netlist, models)
    units = unit_power(rows, fixed, shares)
    cell_power = sum(row["total"] for row in rows if row["kind"] == "cell")
    macro_power = sum(row["total"] for row in rows if row["kind"] == "macro")

    def box_text(box):
        return f"({box[0]:.1f},{box[1]:.1f})-({box[2]:.1f},{box[3]:.1f})"

    verdict = "PASS" if passed else "FAIL"
    print(f"hot spot: tile {box_text(hottest['box'])} {hottest['density']:.1f} mW/mm2, "
          f"{centre_gap:.1f} um from the keep-out edge ({edge_gap:.1f} um from the tile's edge); "
          f"limit {args.limit:g} um: {verdict}")
    print(f"method: gate-level simulation of the database's netlist under +test=workload, "
          f"TT Liberty, {'SPEF' if args.spef else 'parasitics estimated from placement'}, "
          f"{'propagated' if header.get('clock_tree') == '1' else 'ideal'} clocks")
    near = [tile for tile in ranked if tile_distances(tile, keepout)[0] <= args.limit]
    if near:
        print(f"hottest tile within {args.limit:g} um of the keep-out: {box_text(near[0]['box'])} "
              f"{near[0]['density']:.1f} mW/mm2, {near[0]['density'] / hottest['density']:.0%} of the hot spot")
    core = layout["core"]
    print(f"standard cells {cell_power * 1e3:.2f} mW, mean "
          f"{cell_power * 1e3 / ((core[2] - core[0]) * (core[3] - core[1]) * 1e-6):.1f} mW/mm2 over the core; "
          f"SRAMs {macro_power * 1e3:.2f} mW, not mapped")
    print()
    print(f"{'rank':<5}{'tile (um)':<30}{'mW/mm2':>9}{'mW':>8}{'cells':>7}{'centre um':>11}{'edge um':>9}  main unit")
    top_tiles = []
    for rank, tile in enumerate(ranked[:5], 1):
        centre, edge = tile_distances(tile, keepout)
        main_units = tile_units(members.get((tile["column"], tile["row"]), []), fixed, shares)
        main = f"{main_units[0][0]} {main_units[0][1]:.0%}" if main_units else "-"
        print(f"{rank:<5}{box_text(tile['box']):<30}{tile['density']:>9.1f}{tile['power_mw']:>8.3f}"
              f"{tile['cells']:>7}{centre:>11.1f}{edge:>9.1f}  {main}")
        top_tiles.append({"rank": rank, "box_um": tile["box"], "density_mw_mm2": round(tile["density"], 2),
                          "power_mw": round(tile["power_mw"], 4), "cells": tile["cells"],
                          "centre_distance_um": round(centre, 2), "edge_distance_um": round(edge, 2),
                          "units": [[unit, round(share, 3)] for unit, share in main_units[:3]]})
    print()
    print(f"{'unit':<26}{'named cells':>12}{'named mW':>10}{'cone mW':>9}{'total mW':>10}{'share':>8}")
    unit_rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -(item[1]["named_w"] + item[1]["cone_w"])):
        total = entry["named_w"] + entry["cone_w"]
        print(f"{unit:<26}{entry['named_cells']:>12}{entry['named_w'] * 1e3:>10.3f}"
              f"{entry['cone_w'] * 1e3:>9.3f}{total * 1e3:>10.3f}{total / cell_power:>8.1%}")
        unit_rows.append({"unit": unit, "named_cells": entry["named_cells"],
                          "named_mw": round(entry["named_w"] * 1e3, 4),
                          "cone_mw": round(entry["cone_w"] * 1e3, 4), "total_mw": round(total * 1e3, 4)})

    picture_path = os.path.join(os.path.abspath(args.out), "power_map.png")
    title = [f"{os.path.basename(args.odb)}, TT, workload: hot spot {hottest['density'] / 1e3:.2f} W/mm2 "
             f"at {box_text(hottest['box'])} um, {centre_gap:.1f} um from the keep-out, {verdict}",
             f"{args.tile:g} um tiles, green frame hottest tile, hatched keep-out, blue outlines SRAMs"]
    try:
        draw_map(picture_path, layout, keepout, tiles, hottest, title, hottest["density"])
    except Exception as error:
        print(f"error: cannot draw {picture_path}: {error}")
        print("POWER MAP FAIL: cannot run")
        return 2
    seconds["total"] = time.time() - started

    summary = {
        "database": os.path.abspath(args.odb), "spef": os.path.abspath(args.spef) if args.spef else None,
        "method": "gate-level simulation (Verilator, Liberty cell models) of the database's netlist "
                  "under +test=workload, VCD read by OpenROAD",
        "corner": "TT", "clocks": "propagated" if header.get("clock_tree") == "1" else "ideal",
        "parasitics": header.get("parasitics"), "window": window, "activity": activity,
        "tile_um": args.tile, "core_um": layout["core"],
        "keepout_um": keepout, "keepout_routing_layers": keepout_layers,
        "standard_cell_mw": round(cell_power * 1e3, 4), "sram_mw": round(macro_power * 1e3, 4),
        "hottest": {"box_um": hottest["box"], "density_mw_mm2": round(hottest["density"], 2),
                    "centre_distance_um": round(centre_gap, 2), "edge_distance_um": round(edge_gap, 2)},
        "hottest_within_limit": {"box_um": near[0]["box"], "density_mw_mm2": round(near[0]["density"], 2)}
        if near else None,
        "limit_um": args.limit, "verdict": verdict, "top_tiles": top_tiles, "units": unit_rows,
        "picture": picture_path, "seconds": {step: round(value, 1) for step, value in seconds.items()},
    }
    summary_path = os.path.join(os.path.abspath(args.out), "power_map.json")
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=1)
    print()
    print(f"picture {picture_path}, summary {summary_path}, {seconds['total']:.0f} s")
    print(f"POWER MAP {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
