#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL_DIR = os.path.join(REPO, "tb", "models")
LIBERTY_GROUPS = ("SEQ", "AO", "INVBUF", "OA", "SIMPLE")
LIBERTY_VTS = ("LVT", "RVT", "SLVT")


class ScanError(Exception):
    pass


# CHAIN FILE

def read_chains(path):
    declared = {}
    flops = {}
    unchained = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"# chain (\d+) clock (\S+) length (\d+)( wire .*)?", text)
            if match:
                declared[int(match.group(1))] = (match.group(2), int(match.group(3)))
                continue
            match = re.fullmatch(r"# unchained (\d+)", text)
            if match:
                unchained = int(match.group(1))
                continue
            match = re.fullmatch(r"(\d+) (\d+) (\S+)", text)
            if not match:
                raise ScanError(f"{path}:{number}: cannot read '{text}'")
            chain, position = int(match.group(1)), int(match.group(2))
            flops.setdefault(chain, []).append((position, unescape(match.group(3))))
    if not declared:
        raise ScanError(f"{path}: no chain declared")
    chains = {}
    for chain, (clock, length) in sorted(declared.items()):
        entries = sorted(flops.get(chain, []))
        if [position for position, _ in entries] != list(range(length)):
            raise ScanError(f"{path}: chain {chain} declares {length} flops but lists "
                            f"{len(entries)}, or its positions have gaps")
        chains[chain] = {"clock": clock, "flops": [name for _, name in entries]}
    extra = set(flops) - set(declared)
    if extra:
        raise ScanError(f"{path}: flops listed for undeclared chains {sorted(extra)}")
    if sorted(chains) != list(range(len(chains))):
        raise ScanError(f"{path}: chains are not numbered from 0")
    return chains, unchained


def unescape(name):
    # Database names escape brackets ("a\[3\]"), Verilog names do not.
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


# NETLIST

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
                   r"|(\d+)|(//[^\n]*|/\*.*?\*/)|(.))", re.S)


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, ident, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped:
            yield ("id", escaped[1:])
        elif ident:
            yield ("id", ident)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("num", number)
        elif symbol and not symbol.isspace():
            yield ("sym", symbol)


def read_netlist(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    index = 0

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(stream):
            raise ScanError(f"{path}: unexpected end of file")
        token = stream[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ScanError(f"{path}: expected {value or kind}, found '{token[1]}'")
        index += 1
        return token[1]

    def peek():
        return stream[index][1] if index < len(stream) else None

    def signal():
        kind, value = stream[index]
        if kind == "const":
            take()
            bits = value.split("'")[1][1:].replace("_", "")
            if value.split("'")[1][0] not in "bB" or len(bits) != 1 or bits not in "01":
                raise ScanError(f"{path}: constant {value} is not a single bit")
            return "1'b" + bits
        if value == "{":
            take()
            bits = [signal()]
            while peek() == ",":
                take()
                bits.append(signal())
            take("sym", "}")
            return bits
        name = take("id")
        if peek() == "[":
            take()
            bit = take("num")
            take("sym", "]")
            name = f"{name}[{bit}]"
        return name

    modules = {}
    while index < len(stream):
        take("id", "module")
        module = take("id")
        ports = []
        buses = {}
        instances = []
        assigns = []
        take("sym", "(")
        while peek() != ")":
            take("id")
            if peek() == ",":
                take()
        take("sym", ")")
        take("sym", ";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take("num"))
                    take("sym", ":")
                    low = int(take("num"))
                    take("sym", "]")
                    width = (high, low)
                while True:
                    name = take("id")
                    if word != "wire":
                        if width:
                            buses[name] = (word, width)
                            step = -1 if width[0] >= width[1] else 1
                            for bit in range(width[0], width[1] + step, step):
                                ports.append((f"{name}[{bit}]", word))
                        else:
                            ports.append((name, word))
                    if peek() != ",":
                        break
                    take()
                take("sym", ";")
            elif word == "assign":
                left = signal()
                take("sym", "=")
                right = signal()
                take("sym", ";")
                assigns.append((left, right))
            else:
                master = word
                name = take("id")
                pins = {}
                take("sym", "(")
                while peek() != ")":
                    take("sym", ".")
                    pin = take("id")
                    take("sym", "(")
                    if peek() != ")":
                        pins[pin] = signal()
                    take("sym", ")")
                    if peek() == ",":
                        take()
                take("sym", ")")
                take("sym", ";")
                instances.append((master, name, pins))
        take("id", "endmodule")
        modules[module] = {"ports": ports, "buses": buses, "instances": instances, "assigns": assigns}
    if len(modules) != 1:
        raise ScanError(f"{path}: expected one flat module, found {len(modules)}")
    top = next(iter(modules))
    return top, modules[top]


# LIBERTY

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> (direction, function)
        self.state = None       # ("ff" or "latch", variables, attributes)
        self.unsupported = None


def liberty_files(platform):
    files = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found = sorted(glob.glob(os.path.join(
                platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise ScanError(f"no {group} {vt} SS Liberty under {platform}")
            files.extend(found)
    return files


def read_liberty(files, wanted):
    cells = {}
    group_start = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            stack = []
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                if cell is None:
                    if opens and "cell" in line:
                        match = group_start.match(line)
                        if match and match.group(1) == "cell":
                            name = match.group(2).strip().strip('"')
                            if name in wanted and name not in cells:
                                cell = LibertyCell(name)
                                cell_depth = depth + 1
                                stack = []
                    depth += opens - closes
                    continue
                if opens:
                    match = group_start.match(line)
                    if match:
                        stack.append((match.group(1), match.group(2).strip().strip('"')))
                        kind = match.group(1)
                        if kind in ("ff", "latch") and len(stack) == 1:
                            variables = [v.strip() for v in match.group(2).split(",")]
                            cell.state = (kind, variables, {})
                        elif kind in ("statetable", "test_cell", "bus", "bundle") and len(stack) == 1:
                            cell.unsupported = kind
                    else:
                        stack.append(("?", ""))
                elif not closes and stack:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        top_kind, top_name = stack[-1]
                        if top_kind == "pin" and len(stack) == 1:
                            direction, function = cell.pins.get(top_name, (None, None))
                            if key == "direction":
                                direction = value
                            elif key == "function":
                                function = value
                            cell.pins[top_name] = (direction, function)
                        elif top_kind in ("ff", "latch") and len(stack) == 1:
                            cell.state[2][key] = value
                for _ in range(closes):
                    if stack:
                        stack.pop()
                depth += opens - closes
                if depth < cell_depth:
                    cells[cell.name] = cell
                    cell = None
        if len(cells) == len(wanted):
            break
    return cells


def liberty_expression(text):
    # Liberty precedence: inversion, then XOR, then AND, then OR.
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            return f"(~{primary()})"
        if token == "(":
            take()
            inner = or_term()
            if take() != ")":
                raise ScanError(f"unbalanced function '{text}'")
            value = inner
        elif token in ("0", "1"):
            take()
            value = f"1'b{token}"
        elif token and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            value = take()
        else:
            raise ScanError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def xor_term():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def and_term():
        value = xor_term()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")"):
                return value
            value = f"({value} & {xor_term()})"

    def or_term():
        value = and_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {and_term()})"
        return value

    result = or_term()
    if position != len(items):
        raise ScanError(f"cannot read function '{text}'")
    return result


def evaluate(expression, values):
    text = expression.replace("1'b0", "0").replace("1'b1", "1")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


class CellModel:
    def __init__(self, name, inputs, outputs, verilog, functions=None, scan=None, state=None):
        self.name = name
        self.state = state        # "ff" or "latch"
        self.inputs = inputs
        self.outputs = outputs
        self.verilog = verilog
        self.functions = functions or {}
        self.scan = scan          # (scan output pin, inverts)


def model_from_liberty(cell):
    if cell.unsupported:
        raise ScanError(f"{cell.name}: Liberty group '{cell.unsupported}' is not modelled")
    inputs = sorted(pin for pin, (direction, _) in cell.pins.items() if direction == "input")
    outputs = sorted(pin for pin, (direction, _) in cell.pins.items() if direction == "output")
    body = [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    functions = {}
    for pin in outputs:
        function = cell.pins[pin][1]
        if not function:
            raise ScanError(f"{cell.name}: output {pin} has no function")
        functions[pin] = liberty_expression(function)
    scan = None
    if cell.state:
        kind, variables, attributes = cell.state
        if len(variables) != 2:
            raise ScanError(f"{cell.name}: {kind} needs two state variables")
        state, state_bar = variables
        body.append(f"  reg {state};")
        body.append(f"  wire {state_bar} = ~{state};")
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if kind == "ff":
            clock = attributes.get("clocked_on", "")
            next_state = attributes.get("next_state")
            if not next_state:
                raise ScanError(f"{cell.name}: ff has no next_state")
            if re.fullmatch(r"\w+", clock):
                edge = f"posedge {clock}"
            elif re.fullmatch(r"!\w+", clock):
                edge = f"negedge {clock[1:]}"
            else:
                raise ScanError(f"{cell.name}: clocked_on '{clock}' is not modelled")
            sensitivity = [edge]
            lines = []
            if clear:
                body.append(f"  wire state_clear = {liberty_expression(clear)};")
                sensitivity.append("posedge state_clear")
                lines.append(f"if (state_clear) {state} <= 1'b0;")
            if preset:
                body.append(f"  wire state_preset = {liberty_expression(preset)};")
                sensitivity.append("posedge state_preset")
                lines.append(f"if (state_preset) {state} <= 1'b1;")
            if clear and preset:
                both = attributes.get("clear_preset_var1", "L")
                value = "1'b1" if both == "H" else "1'b0"
                lines.insert(0, f"if (state_clear && state_preset) {state} <= {value};")
            lines.append(f"{state} <= {liberty_expression(next_state)};")
            body.append(f"  always @({' or '.join(sensitivity)})")
            body.append("    " + "\n    else ".join(lines))
            if "SI" in inputs and "SE" in inputs:
                expression = liberty_expression(next_state)
                for pin in outputs:
                    results = []
                    for bit in (0, 1):
                        values = {name: 0 for name in inputs}
                        values.update(SE=1, SI=bit, D=1 - bit)
                        stored = evaluate(expression, values)
                        values.update({state: stored, state_bar: 1 - stored})
                        results.append(evaluate(functions[pin], values))
                    if results in ([0, 1], [1, 0]):
                        scan = (pin, results == [1, 0])
        else:
            enable = attributes.get("enable")
            data = attributes.get("data_in")
            if not enable or not data:
                raise ScanError(f"{cell.name}: latch without enable or data_in")
            body.append("  always @*")
            if clear:
                body.append(f"    if ({liberty_expression(clear)}) {state} = 1'b0; else")
            body.append(f"    if ({liberty_expression(enable)}) {state} = {liberty_expression(data)};")
    for pin in outputs:
        body.append(f"  assign {pin} = {functions[pin]};")
    ports = ", ".join(inputs + outputs)
    verilog = f"module {cell.name} ({ports});\n" + "\n".join(body) + "\nendmodule\n"
    state_kind = cell.state[0] if cell.state else None
    return CellModel(cell.name, inputs, outputs, verilog, functions, scan, state_kind)


def file_model(name, path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ScanError(f"{path}: no module {name}")
    inputs = re.findall(r"input\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))
    outputs = re.findall(r"output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))
    return CellModel(name, inputs, outputs, text)


def build_models(netlist, platform):
    used = {}
    for master, _, pins in netlist["instances"]:
        used.setdefault(master, set()).update(pins)
    models = {}
    for master in sorted(used):
        path = os.path.join(MODEL_DIR, master + ".v")
        if os.path.exists(path):
            models[master] = file_model(master, path)
    wanted = set(used) - set(models)
    cells = read_liberty(liberty_files(platform), wanted)
    physical = []
    for master in sorted(wanted):
        if master in cells:
            models[master] = model_from_liberty(cells[master])
        elif not used[master]:
            # cells with no pins in the netlist (taps, fill) are physical only
            models[master] = CellModel(master, [], [], f"module {master} ();\nendmodule\n")
            physical.append(master)
        else:
            raise ScanError(f"no model and no Liberty cell for {master}")
    for master, pins in used.items():
        model = models[master]
        unknown = pins - set(model.inputs) - set(model.outputs)
        if unknown:
            raise ScanError(f"{master}: netlist pins {sorted(unknown)} are not in its model")
    return models, physical


# CHAIN TRACE

class Connectivity:
    def __init__(self, netlist, models):
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in netlist["assigns"]:
            a, b = find(left), find(right)
            if a != b:
                alias[a] = b
        self.find = find
        self.loads = {}
        self.instances = {}
        for master, name, pins in netlist["instances"]:
            self.instances[name] = (master, pins)
            model = models[master]
            for pin, net in pins.items():
                if pin in model.inputs:
                    for bit in (net if isinstance(net, list) else [net]):
                        self.loads.setdefault(find(bit), []).append((name, pin))
        self.ports = {}
        for name, direction in netlist["ports"]:
            if direction == "output":
                self.ports.setdefault(find(name), []).append(name)
        self.models = models

    def buffer_kind(self, master):
        model = self.models[master]
        if model.scan or len(model.inputs) != 1 or len(model.outputs) != 1:
            return None
        function = model.functions.get(model.outputs[0])
        if function is None:
            return None
        pin = model.inputs[0]
        table = [evaluate(function, {pin: bit}) for bit in (0, 1)]
        return {(0, 1): 0, (1, 0): 1}.get(tuple(table))

    def buffered(self, net):
        """Nets that carry a net's own value through buffers and inverter pairs."""
        reached = set()
        pending = [(self.find(net), 0)]
        while pending:
            current, inversions = pending.pop()
            if (current, inversions % 2) in reached:
                continue
            reached.add((current, inversions % 2))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                kind = self.buffer_kind(master)
                output = pins.get(self.models[master].outputs[0]) if kind is not None else None
                if output is not None:
                    pending.append((self.find(output), inversions + kind))
        return {current for current, parity in reached if parity == 0}

    def successors(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        ports = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [(port, inversions) for port in self.ports.get(current, [])]
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                model = self.models[master]
                if model.scan and pin == "SI":
                    found.append((name, inversions))
                    continue
                kind = self.buffer_kind(master)
                if kind is not None:
                    output = pins.get(model.outputs[0])
                    if output is not None:
                        pending.append((self.find(output), inversions + kind))
        return found, ports


def trace_chain(connectivity, chain, flops):
    """Follows a chain from its scan_in port and returns (problem or None, inversions
    on the wires between flops)."""
    net = f"scan_in[{chain}]"
    inversions = 0
    # Placement buffers scan_en, so SE may hang on any net that carries it.
    scan_enable_nets = connectivity.buffered("scan_en")
    for position, expected in enumerate(flops):
        found, _ = connectivity.successors(net)
        if len(found) != 1:
            names = ", ".join(name for name, _ in found[:3]) or "none"
            return f"position {position}: {len(found)} scan inputs reached ({names})", inversions
        name, path = found[0]
        if name != expected:
            return f"position {position} is {name}, the chain file has {expected}", inversions
        master, pins = connectivity.instances[name]
        pin = connectivity.models[master].scan[0]
        if pins.get("SE") is None or connectivity.find(pins["SE"]) not in scan_enable_nets:
            return f"{name} SE is not on scan_en", inversions
        inversions += path
        net = pins.get(pin)
        if net is None:
            return f"{name} {pin} is unconnected", inversions
    found, ports = connectivity.successors(net)
    if found:
        return f"chain continues past its last flop into {found[0][0]}", inversions
    for port, path in ports:
        if port == f"scan_out[{chain}]":
            return None, inversions + path
    return f"last flop does not reach scan_out[{chain}]", inversions


# SIMULATION

def write_bench(build, top, netlist, chains, cycles, pattern_path, holds):
    width = len(chains)
    clocks = sorted({chain["clock"] for chain in chains.values()})
    port_names = {name for name, _ in netlist["ports"]}
    for required in clocks + list(holds) + [f"scan_in[{i}]" for i in range(width)] \
            + [f"scan_out[{i}]" for i in range(width)]:
        if required not in port_names:
            raise ScanError(f"netlist has no port {required}")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += [f"  logic [{width - 1}:0] scan_in = '0;",
              f"  wire [{width - 1}:0] scan_out;",
              f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle;",
              f"  {top} dut ("]
    connections = []
    buses = netlist.get("buses", {})
    # A port declared as a bus is connected whole, a split one bit by bit.
    for bus, (direction, (high, low)) in buses.items():
        if bus in ("scan_in", "scan_out"):
            connections.append(f"    .{bus}({bus})")
        elif direction == "input":
            bits = ", ".join(f"1'b{holds.get(f'{bus}[{bit}]', 0)}"
                             for bit in range(high, low - 1, -1))
            connections.append(f"    .{bus}({{{bits}}})")
        else:
            connections.append(f"    .{bus}()")
    for name, direction in netlist["ports"]:
        if re.fullmatch(r"(\w+)\[\d+\]", name) and name.split("[")[0] in buses:
            continue
        escaped = "\\" + name + " "
        bus = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if bus:
            connections.append(f"    .{escaped}(scan_{bus.group(1)}[{bus.group(2)}])")
        elif name in clocks:
            connections.append(f"    .{escaped}({name})")
        elif direction == "input":
            connections.append(f"    .{escaped}(1'b{holds.get(name, 0)})")
        else:
            connections.append(f"    .{escaped}()")
    lines.append(",\n".join(connections))
    lines += ["  );",
              "  initial begin",
              f'    $readmemh("{pattern_path}", pattern);',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              "      #4;",
              '      $display("SHIFT %0d %h", cycle, scan_out);']
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #5;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["      #1;",
              "    end",
              '    $display("SHIFT DONE");',
              "    $finish;",
              "  end",
              "endmodule", ""]
    path = os.path.join(build, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s (log {log_path})")
        except FileNotFoundError:
            raise ScanError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise ScanError(f"{command[0]} failed (log {log_path}):\n" + "\n".join(tail))


def measured_delay(sent, seen, limit):
    for delay in range(0, limit):
        for flip in (0, 1):
            if all(seen[c] == sent[c - delay] ^ flip for c in range(delay, len(seen))):
                return delay, flip
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("build")
    parser.add_argument("--extra", type=int, default=100, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="threads for the Verilator build")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during the shift, beside test_mode=1, scan_en=1, "
                             "rst_n=1 and ring_rst_n=1; other inputs are 0")
    args = parser.parse_args()
    holds = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1}
    for entry in args.hold:
        match = re.fullmatch(r"(\S+)=([01])", entry)
        if not match:
            parser.error(f"--hold {entry}: expected PORT=0 or PORT=1")
        holds[match.group(1)] = int(match.group(2))

    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    started = time.time()
    try:
        if not platform or not os.path.isdir(platform):
            raise ScanError("set PLATFORM_DIR or FLOW_HOME to find the ASAP7 platform")
        os.makedirs(args.build, exist_ok=True)
        build = os.path.abspath(args.build)

        chains, unchained = read_chains(args.chains)
        top, netlist = read_netlist(args.netlist)
        models, physical = build_models(netlist, platform)
        print(f"read {len(netlist['instances'])} cells of {top}, {len(models)} cell models "
              f"({len(physical)} physical only), {len(chains)} chains "
              f"({time.time() - started:.0f} s)")

        # Every flop in the netlist must be a scan flop in exactly one chain.
        listed = [name for chain in chains.values() for name in chain["flops"]]
        if len(set(listed)) != len(listed):
            raise ScanError("a flop is listed twice in the chain file")
        scan_flops = {name for master, name, _ in netlist["instances"] if models[master].scan}
        missing = set(listed) - scan_flops
        if missing:
            raise ScanError(f"{len(missing)} chain file flops are no scan flops in the netlist, "
                            f"e.g. {sorted(missing)[0]}")
        left_out = scan_flops - set(listed)
        plain_flops = sum(1 for master, _, _ in netlist["instances"]
                          if models[master].state and not models[master].scan)
        if unchained is not None and plain_flops != unchained:
            raise ScanError(f"the netlist has {plain_flops} flops without scan, "
                            f"the chain file counts {unchained}")

        print(f"{len(scan_flops)} scan flops, {plain_flops} flops without scan")

        connectivity = Connectivity(netlist, models)
        traces = {}
        masters = {name: master for master, name, _ in netlist["instances"]}
        for chain, entry in chains.items():
            problem, wire_inversions = trace_chain(connectivity, chain, entry["flops"])
            flop_inversions = sum(models[masters[name]].scan[1] for name in entry["flops"])
            if problem is not None:
                wire_inversions = 0
            traces[chain] = (problem, flop_inversions + wire_inversions)

        longest = max(len(entry["flops"]) for entry in chains.values())
        cycles = longest + args.extra
        rng = random.Random(args.seed)
        sent = {chain: [rng.getrandbits(1) for _ in range(cycles)] for chain in chains}
        pattern_path = os.path.join(build, "pattern.hex")
        digits = (len(chains) + 3) // 4
        with open(pattern_path, "w") as handle:
            for cycle in range(cycles):
                word = sum(sent[chain][cycle] << chain for chain in chains)
                handle.write(f"{word:0{digits}x}\n")

        models_path = os.path.join(build, "cell_models.v")
        with open(models_path, "w") as handle:
            for master in sorted(models):
                handle.write(models[master].verilog + "\n")
        bench_path = write_bench(build, top, netlist, chains, cycles, pattern_path, holds)

        compile_start = time.time()
        binary = os.path.join(build, "obj", "scan_shift_tb")
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
             "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--x-assign", "fast", "--x-initial", "fast",
             "--top-module", "scan_shift_tb", "-Mdir", os.path.join(build, "obj"),
             "-o", "scan_shift_tb", models_path, os.path.abspath(args.netlist), bench_path],
            os.path.join(build, "verilator.log"), 3600)
        compile_seconds = time.time() - compile_start

        run_start = time.time()
        run([binary], os.path.join(build, "run.log"), 600)
        run_seconds = time.time() - run_start
        seen = {chain: [] for chain in chains}
        done = False
        with open(os.path.join(build, "run.log")) as log:
            for line in log:
                match = re.fullmatch(r"SHIFT (\d+) ([0-9a-fA-FxXzZ]+)\s*", line)
                if match:
                    if int(match.group(1)) != len(seen[0]):
                        raise ScanError("simulation output is out of order")
                    if re.search(r"[xXzZ]", match.group(2)):
                        raise ScanError(f"scan_out is unknown in cycle {match.group(1)}")
                    word = int(match.group(2), 16)
                    for chain in chains:
                        seen[chain].append((word >> chain) & 1)
                elif line.strip() == "SHIFT DONE":
                    done = True
        if not done or len(seen[0]) != cycles:
            raise ScanError(f"simulation stopped after {len(seen[0])} of {cycles} cycles")
        print(f"shifted {cycles} cycles: build {compile_seconds:.0f} s, run {run_seconds:.1f} s")
    except ScanError as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    failed = False
    if left_out:
        print(f"{len(left_out)} scan flops are in no chain, e.g. {sorted(left_out)[0]}")
        failed = True
    for chain, entry in chains.items():
        length = len(entry["flops"])
        problem, inversions = traces[chain]
        inverted = inversions % 2
        sent_bits = sent[chain]
        seen_bits = seen[chain]
        shift_ok = all(seen_bits[c] == sent_bits[c - length] ^ inverted for c in range(length, cycles))
        words = [f"chain {chain}", entry["clock"], f"{length} flops",
                 "inverting" if inverted else "non-inverting"]
        words.append("order ok" if problem is None else f"order: {problem}")
        if shift_ok:
            words.append(f"shift ok ({cycles - length} bits checked)")
        else:
            measured = measured_delay(sent_bits, seen_bits, cycles - 16)
            if measured:
                words.append(f"shift FAIL: delay {measured[0]}, "
                             f"{'inverting' if measured[1] else 'non-inverting'}")
            else:
                words.append("shift FAIL: no delay matches")
        print(", ".join(words))
        failed |= problem is not None or not shift_ok
    print(f"total {time.time() - started:.0f} s")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
