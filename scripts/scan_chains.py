#!/usr/bin/env python3
# Scan chain tracing and checking

import argparse
import json
import random
import re
import sys

TOKEN = re.compile(r"\\(\S+)|(//[^\n]*)|(/\*.*?\*/)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)",
                   re.DOTALL)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
CELL_CLASSES = [
    (re.compile(r"^SDF[HL]x\d"), "flop"),
    (re.compile(r"^D[HL]Lx\d"), "latch"),
    (re.compile(r"^(BUF|HB|CKBUF)"), "buffer"),
    (re.compile(r"^(INV|CKINV)"), "inverter"),
    (re.compile(r"^ICG"), "gate"),
]


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, line_comment, block_comment, constant, name, number, other = match.groups()
        if line_comment or block_comment:
            continue
        if escaped is not None:
            tokens.append(("name", escaped))
        elif constant is not None:
            tokens.append(("const", constant))
        elif name is not None:
            tokens.append(("name", name))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("punct", other))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("x" if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}' near token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.peek()[1] != ";":
            if self.peek()[0] == "end":
                raise NetlistError("unexpected end of file")
            self.take()
        self.take(";")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{index}]" for index in range(first, second + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            return module.bits_of(value)
        raise NetlistError(f"unexpected '{value}' in a connection near token {self.position}")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "name":
                    module.port_order.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range()
                while True:
                    name = self.take()[1]
                    if width is not None:
                        module.widths[name] = width
                    if value != "wire":
                        module.ports[name] = value
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits in {module.name}")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                master = self.take()[1]
                if self.peek()[1] == "#":
                    raise NetlistError(f"parameterized instance of {master} is not supported")
                name = self.take()[1]
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    connections[pin] = bits
                self.take(")")
                self.take(";")
                module.instances.append((master, name, connections))
            else:
                raise NetlistError(f"unexpected '{value}' in module {module.name} near token {self.position}")


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    parser = Parser(tokens)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.skip_statement()
    return modules


def cell_class(master, macros):
    if master in macros:
        return "tile"
    for pattern, name in CELL_CLASSES:
        if pattern.match(master):
            return name
    return "other"


class Graph:
    def __init__(self, module, macros):
        self.module = module
        self.macros = macros
        self.cells = []
        self.loads = {}
        self.drivers = {}
        self.assign_forward = {}
        self.assign_back = {}
        for master, name, connections in module.instances:
            kind = cell_class(master, macros)
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = bits[0]
                    continue
                width = macros.get(master, {}).get("widths", {}).get(pin)
                lsb = min(width) if width else 0
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{lsb + offset}]"] = bit
            index = len(self.cells)
            self.cells.append({"master": master, "name": name, "kind": kind, "pins": pins})
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.is_output(index, pin):
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for left, right in module.assigns:
            self.assign_forward.setdefault(right, []).append(left)
            self.assign_back[left] = right
        self.inputs = set()
        self.outputs = set()
        for port, direction in module.ports.items():
            target = self.inputs if direction == "input" else self.outputs
            target.update(module.bits_of(port))

    def is_output(self, index, pin):
        cell = self.cells[index]
        if cell["kind"] == "tile":
            base = pin.split("[")[0]
            return self.macros[cell["master"]]["ports"].get(base) == "output"
        return pin in OUTPUT_PINS or pin.startswith("rd_out")

    def forward(self, net, inversions, seen):
        # Collect the chain loads reachable from a net through buffers, inverters and assigns
        if net in seen:
            return []
        seen.add(net)
        found = []
        for index, pin in self.loads.get(net, []):
            cell = self.cells[index]
            kind = cell["kind"]
            if kind == "flop" and pin == "SI":
                found.append(("flop", index, None, inversions))
            elif kind == "latch" and pin == "D":
                found.append(("latch", index, None, inversions))
            elif kind == "tile" and pin.startswith("scan_in["):
                found.append(("tile", index, pin, inversions))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in cell["pins"]:
                found.extend(self.forward(cell["pins"]["Y"], inversions + (kind == "inverter"), seen))
        for left in self.assign_forward.get(net, []):
            found.extend(self.forward(left, inversions, seen))
        if net in self.outputs and net.startswith("scan_out["):
            found.append(("port", None, net, inversions))
        return found

    def driver_count(self, net):
        return len(self.drivers.get(net, [])) + (net in self.assign_back) + (net in self.inputs)

    def source(self, net, limit=64):
        # Follow a net back to a port through buffers, assigns and the tiles' scan enable feedthroughs
        inversions = 0
        for _ in range(limit):
            if net in self.inputs:
                return net, inversions, None
            if net in self.assign_back:
                net = self.assign_back[net]
                continue
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions, f"net {net} has {len(drivers)} drivers"
            index, pin = drivers[0]
            cell = self.cells[index]
            if cell["kind"] in ("buffer", "inverter"):
                inversions += cell["kind"] == "inverter"
                net = cell["pins"].get("A")
                continue
            if cell["kind"] == "tile" and pin == "scan_en_out":
                net = cell["pins"].get("scan_en_in")
                continue
            return None, inversions, f"net {net} is driven by {cell['master']} {cell['name']} pin {pin}"
        return None, inversions, f"net {net} is more than {limit} buffers from its source"


def trace_chain(graph, index, tile_chains):
    chain = {"index": index, "ok": False, "length": 0, "inverting": False, "flops": 0, "inverters": 0,
             "cells": [], "latches": [], "tiles": [], "complete": False, "error": None}
    net = f"scan_in[{index}]"
    if net not in graph.inputs:
        chain["error"] = f"port {net} not found"
        return chain
    inversions = 0
    visited = set()
    previous = f"port scan_in[{index}]"
    while True:
        found = graph.forward(net, 0, set())
        if len(found) != 1:
            names = ", ".join(describe(graph, item) for item in found[:4])
            chain["error"] = (f"after {previous} the net {net} reaches {len(found)} chain loads"
                              + (f" ({names})" if names else ", a dead end"))
            return chain
        kind, cell_index, pin, path_inversions = found[0]
        reached = pin if kind == "port" else graph.cells[cell_index]["pins"].get(pin or ("SI" if kind == "flop" else "D"))
        if graph.driver_count(reached) != 1 and chain["error"] is None:
            chain["error"] = f"the net {reached} after {previous} has {graph.driver_count(reached)} drivers"
        inversions += path_inversions
        chain["inverters"] += path_inversions
        if kind == "port":
            if pin != f"scan_out[{index}]":
                chain["error"] = f"the chain from scan_in[{index}] ends at {pin}"
                return chain
            break
        if cell_index in visited:
            chain["error"] = f"the chain passes {graph.cells[cell_index]['name']} twice"
            return chain
        visited.add(cell_index)
        cell = graph.cells[cell_index]
        if kind == "flop":
            chain["length"] += 1
            chain["flops"] += 1
            inversions += 1
            chain["cells"].append(cell["name"])
            net = cell["pins"].get("QN")
        elif kind == "latch":
            chain["cells"].append(cell["name"])
            chain["latches"].append(cell["name"])
            net = cell["pins"].get("Q")
        else:
            tile_index = int(pin[len("scan_in["):-1])
            tile = tile_chains.get(tile_index)
            if tile is None or not tile["complete"]:
                chain["error"] = f"tile {cell['name']} chain {tile_index} was not traced in the tile netlist"
                return chain
            if not tile["ok"] and chain["error"] is None:
                chain["error"] = f"tile chain {tile_index} has an error: {tile['error']}"
            chain["length"] += tile["length"]
            inversions += tile["inverting"]
            chain["tiles"].append(f"{cell['name']}:{tile_index}")
            net = cell["pins"].get(f"scan_out[{tile_index}]")
        previous = cell["name"]
        if net is None:
            chain["error"] = f"{cell['name']} has no output net"
            return chain
    chain["complete"] = True
    chain["ok"] = chain["error"] is None
    chain["inverting"] = bool(inversions % 2)
    return chain


def describe(graph, item):
    kind, cell_index, pin, _ = item
    if kind == "port":
        return f"port {pin}"
    cell = graph.cells[cell_index]
    return f"{cell['name']} ({cell['master']}{'.' + pin if pin else ''})"


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) (\d+) flops", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"count": int(match.group(2)), "cells": []}
            elif line.strip() and current is not None:
                chains[current]["cells"].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise NetlistError(f"unexpected line in {path}: {line.strip()}")
    return chains


def command_trace(arguments):
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"module {arguments.top} not found in {arguments.netlist}")
    macros = {}
    tile_chains = {}
    if arguments.tile_netlist:
        tile_modules = read_netlist(arguments.tile_netlist)
        if arguments.tile_module not in tile_modules:
            raise NetlistError(f"module {arguments.tile_module} not found in {arguments.tile_netlist}")
        tile = tile_modules[arguments.tile_module]
        macros[tile.name] = {"ports": tile.ports,
                             "widths": {name: width for name, width in tile.widths.items() if name in tile.ports}}
        with open(arguments.tile_chains) as handle:
            tile_chains = {chain["index"]: chain for chain in json.load(handle)["chains"]}
    graph = Graph(modules[arguments.top], macros)
    errors = []

    # Trace every chain from its scan input
    scan_inputs = sorted(int(net[len("scan_in["):-1]) for net in graph.inputs if net.startswith("scan_in["))
    chains = []
    for index in scan_inputs:
        chain = trace_chain(graph, index, tile_chains)
        chains.append(chain)
        if chain["complete"]:
            detail = f", through {len(chain['tiles'])} tiles" if chain["tiles"] else ""
            print(f"scan_trace: chain {index}: {chain['length']} flops{detail}, "
                  f"{chain['inverters']} inverters on the path, output {'inverted' if chain['inverting'] else 'true'}")
        if not chain["ok"]:
            print(f"scan_trace: chain {index}: ERROR {chain['error']}")
            errors.append(f"chain {index}: {chain['error']}")

    # Check that every scan flop and tile sits on exactly one traced chain
    on_chains = {name for chain in chains for name in chain["cells"]}
    tiles_on_chains = {entry for chain in chains for entry in chain["tiles"]}
    flop_names = [cell["name"] for cell in graph.cells if cell["kind"] == "flop"]
    missing = [name for name in flop_names if name not in on_chains]
    if missing:
        errors.append(f"{len(missing)} scan flops on no traced chain, first {missing[0]}")
        print(f"scan_trace: ERROR {len(missing)} of {len(flop_names)} scan flops are on no traced chain, "
              f"first {missing[0]}")
    tile_count = sum(1 for cell in graph.cells if cell["kind"] == "tile")
    expected_segments = tile_count * len(tile_chains)
    if tile_count and len(tiles_on_chains) != expected_segments:
        errors.append(f"{len(tiles_on_chains)} of {expected_segments} tile chains are on traced chains")
        print(f"scan_trace: ERROR {len(tiles_on_chains)} of {expected_segments} tile chains are on traced chains")
    print(f"scan_trace: {len(flop_names)} scan flops and {tile_count} tiles in {arguments.top}")

    # Check the scan enable of every scan flop, clock gate and tile
    enable_errors = []
    enable_count = 0
    for cell in graph.cells:
        if cell["kind"] in ("flop", "gate"):
            pin = "SE"
        elif cell["kind"] == "tile":
            pin = "scan_en_in"
        else:
            continue
        enable_count += 1
        net = cell["pins"].get(pin)
        if net is None:
            enable_errors.append(f"{cell['name']} has no {pin} connection")
            continue
        source, inversions, problem = graph.source(net)
        if problem is None and inversions % 2:
            problem = f"{pin} of {cell['name']} is inverted on its way from {source}"
        if problem is None and source != arguments.scan_enable:
            problem = f"{pin} of {cell['name']} comes from {source}"
        if problem is not None:
            enable_errors.append(problem)
    if "scan_en_out" in graph.outputs:
        source, inversions, problem = graph.source("scan_en_out")
        if problem is None and (source != arguments.scan_enable or inversions % 2):
            problem = f"scan_en_out comes from {source} with {inversions} inversions"
        if problem is not None:
            enable_errors.append(problem)
    if enable_errors:
        errors.append(f"{len(enable_errors)} scan enable errors, first: {enable_errors[0]}")
        print(f"scan_trace: ERROR {len(enable_errors)} scan enable errors, first: {enable_errors[0]}")
    else:
        print(f"scan_trace: scan enable of {enable_count} flops, clock gates and tiles reaches {arguments.scan_enable}")

    # Cross-check the stitch's own list of this level's cells
    if arguments.list:
        listed = read_chain_list(arguments.list)
        for chain in chains:
            entry = listed.get(chain["index"])
            if entry is None:
                continue
            if not chain["complete"]:
                print(f"scan_trace: chain {chain['index']}: listed with {entry['count']} flops, not traced")
                continue
            if entry["count"] != chain["flops"] or entry["cells"] != chain["cells"]:
                first = next((position for position, (a, b) in enumerate(zip(entry["cells"], chain["cells"]))
                              if a != b), min(len(entry["cells"]), len(chain["cells"])))
                errors.append(f"chain {chain['index']} differs from the stitch list at cell {first}")
                print(f"scan_trace: ERROR chain {chain['index']}: traced {chain['flops']} flops, listed "
                      f"{entry['count']}, first difference at cell {first}")
        unlisted = sorted(set(listed) - {chain["index"] for chain in chains})
        if unlisted:
            errors.append(f"listed chains {unlisted} have no scan input")
        print(f"scan_trace: {len(listed)} listed chains compared with the trace")

    result = {"netlist": arguments.netlist, "top": arguments.top, "chains": chains, "errors": errors}
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    return 1 if errors else 0


def command_break(arguments):
    with open(arguments.chains) as handle:
        chains = {chain["index"]: chain for chain in json.load(handle)["chains"]}
    chain = chains.get(arguments.chain)
    if chain is None or not chain["complete"] or not chain["cells"]:
        raise NetlistError(f"chain {arguments.chain} has no traced cells to break")
    flops = [name for name in chain["cells"] if name not in chain["latches"]]
    victim = flops[len(flops) // 2]
    # Move the SI pin of the middle flop onto the net of its own D pin
    with open(arguments.netlist) as handle:
        text = handle.read()
    written = "\\" + victim + " " if re.search(r"[^A-Za-z0-9_$]", victim) else victim
    found = re.search(r"^\s*[A-Za-z0-9_]+\s+" + re.escape(written) + r"\s*\(", text, re.MULTILINE)
    if found is None:
        raise NetlistError(f"instance {victim} not found in {arguments.netlist}")
    start = found.start()
    end = text.find(";", start)
    statement = text[start:end]
    scan_input = re.search(r"\.SI\(([^()]*)\)", statement)
    data_input = re.search(r"\.D\(([^()]*)\)", statement)
    if scan_input is None or data_input is None:
        raise NetlistError(f"instance {victim} has no SI or D connection")
    broken = statement[:scan_input.start(1)] + data_input.group(1) + statement[scan_input.end(1):]
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + broken + text[end:])
    print(f"scan_break: chain {arguments.chain}: SI of {victim}, flop {len(flops) // 2 + 1} of {len(flops)}, "
          f"moved from {scan_input.group(1).strip()} to its own D net {data_input.group(1).strip()}")
    return 0


def command_pattern(arguments):
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    width = max(chain["index"] for chain in chains) + 1
    longest = max([chain["length"] for chain in chains if chain["complete"]] + [arguments.longest, 1])
    pattern_cycles = longest + arguments.margin
    total = pattern_cycles + longest + arguments.margin
    # Write one line of bits a shift cycle, the last chain's bit first
    generator = random.Random(arguments.seed)
    with open(arguments.out, "w") as handle:
        for _ in range(total):
            handle.write("".join(generator.choice("01") for _ in range(width)) + "\n")
    with open(arguments.out + ".json", "w") as handle:
        json.dump({"width": width, "pattern_cycles": pattern_cycles, "cycles": total, "seed": arguments.seed}, handle)
    print(f"scan_pattern: {width} chains, {pattern_cycles} pattern bits each, {total} shift cycles, seed {arguments.seed}")
    return 0


def command_check(arguments):
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    with open(arguments.pattern + ".json") as handle:
        setup = json.load(handle)
    width = setup["width"]
    with open(arguments.pattern) as handle:
        driven = [line.strip() for line in handle if line.strip()]
    with open(arguments.observed) as handle:
        observed = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    if len(observed) != setup["cycles"] or any(len(line) != width for line in observed):
        print(f"scan_check: ERROR {len(observed)} samples of the expected {setup['cycles']}, or a sample of the wrong width")
        return 1
    pattern_cycles = setup["pattern_cycles"]

    # Compare every chain's output with its input at the traced length and polarity
    failures = 0
    for chain in chains:
        column = width - 1 - chain["index"]
        sent = "".join(line[column] for line in driven[:pattern_cycles])
        seen = "".join(line[column] for line in observed)

        # Find every latency at which the output repeats the pattern, true or inverted
        flipped = sent.translate(str.maketrans("01", "10"))
        matches = []
        for latency in range(0, len(seen) - pattern_cycles + 1):
            window = seen[latency:latency + pattern_cycles]
            if window == sent:
                matches.append((latency, False))
            elif window == flipped:
                matches.append((latency, True))
        found = ", ".join(f"{latency} {'inverted' if inverted else 'true'}" for latency, inverted in matches) or "none"
        if not chain["complete"]:
            failures += 1
            print(f"scan_check: chain {chain['index']}: FAIL, not traced, pattern returned at latency {found}")
            continue
        expected = (chain["length"], chain["inverting"])
        if matches == [expected] and not chain["ok"]:
            failures += 1
            print(f"scan_check: chain {chain['index']}: FAIL, the pattern came back as traced, but the trace "
                  f"found an error: {chain['error']}")
            continue
        if matches == [expected]:
            print(f"scan_check: chain {chain['index']}: pass, {pattern_cycles} bits back after {chain['length']} "
                  f"cycles, {'inverted' if chain['inverting'] else 'true'}")
            continue
        failures += 1
        window = seen[chain["length"]:chain["length"] + pattern_cycles]
        target = flipped if chain["inverting"] else sent
        wrong = [position for position in range(pattern_cycles) if window[position] != target[position]]
        unknown = sum(1 for bit in window if bit not in "01")
        print(f"scan_check: chain {chain['index']}: FAIL, expected the pattern after {chain['length']} cycles "
              f"{'inverted' if chain['inverting'] else 'true'}, {len(wrong)} bits wrong ({unknown} unknown), "
              f"first at bit {wrong[0] if wrong else '-'}, pattern found at latency {found}")
    print(f"scan_check: {len(chains) - failures} of {len(chains)} chains pass")
    return 1 if failures else 0


def command_models(arguments):
    # Rename every cell to its RVT twin, the only threshold the kit's models cover, and list missing models
    defined = set()
    for path in arguments.models:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(), re.MULTILINE))
    rename = re.compile(r"^(\s*)([A-Za-z0-9]+_ASAP7_75t_)(L|SL|R)(\s)", re.MULTILINE)
    used = set()
    for source, target in zip(arguments.netlists[0::2], arguments.netlists[1::2]):
        with open(source) as handle:
            text = rename.sub(lambda match: match.group(1) + match.group(2) + "R" + match.group(4), handle.read())
        with open(target, "w") as handle:
            handle.write(text)
        for name, module in read_netlist(target).items():
            defined.add(name)
            used.update(master for master, _, _ in module.instances)
    missing = sorted(used - defined)
    if missing:
        print(f"scan_models: ERROR no model for {len(missing)} cells: {' '.join(missing[:20])}")
        return 1
    print(f"scan_models: {len(used)} cell types, each with a model")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--scan-enable", required=True)
    trace.add_argument("--tile-netlist")
    trace.add_argument("--tile-module", default="lane_tile")
    trace.add_argument("--tile-chains")
    trace.add_argument("--list")
    trace.add_argument("--out", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--out", required=True)
    pattern = commands.add_parser("pattern")
    pattern.add_argument("--chains", required=True)
    pattern.add_argument("--seed", type=int, default=1)
    pattern.add_argument("--margin", type=int, default=64)
    pattern.add_argument("--longest", type=int, default=0)
    pattern.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--pattern", required=True)
    check.add_argument("--observed", required=True)
    models = commands.add_parser("models")
    models.add_argument("--models", nargs="+", required=True)
    models.add_argument("--netlists", nargs="+", required=True)
    arguments = parser.parse_args()
    handlers = {"trace": command_trace, "break": command_break, "pattern": command_pattern,
                "check": command_check, "models": command_models}
    try:
        return handlers[arguments.command](arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
