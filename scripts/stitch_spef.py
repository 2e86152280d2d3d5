#!/usr/bin/env python3
"""Boundary nets of a top and its hardened tiles, joined at the tile pins"""

import argparse
import gzip
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def say(message):
    print(f"Stitch SPEF: {message}", flush=True)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def unescape(name):
    return name.replace("\\", "")


class Spef:
    """The header, units and selected nets of one SPEF file"""

    def __init__(self, path, keep):
        self.path = path
        self.header = []
        self.names = {}
        self.cap_unit = None
        self.res_unit = None
        self.nets = {}
        section = "header"
        net = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "*NAME_MAP":
                    section = "names"
                    continue
                if head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                    continue
                if head == "*D_NET":
                    section = "net"
                    net = {"name": self.expand(words[1]), "total": float(words[2]),
                           "conn": [], "cap": [], "res": [], "part": None}
                    continue
                if section == "header":
                    self.header.append(line.rstrip("\n"))
                    if head == "*C_UNIT":
                        self.cap_unit = float(words[1]) * UNITS[words[2].upper()]
                    elif head == "*R_UNIT":
                        self.res_unit = float(words[1]) * UNITS[words[2].upper()]
                elif section == "names":
                    self.names[head] = words[1]
                elif section == "net":
                    if head in ("*CONN", "*CAP", "*RES"):
                        net["part"] = head[1:].lower()
                    elif head == "*END":
                        if keep(net):
                            self.nets[net["name"]] = net
                        net = None
                        section = "between"
                    elif head in ("*I", "*P"):
                        words[1] = self.expand(words[1])
                        words[-1] = self.expand(words[-1]) if words[-2] == "*D" else words[-1]
                        net["conn"].append(words)
                    elif net["part"] == "cap":
                        net["cap"].append([self.expand(word) for word in words[1:]])
                    elif net["part"] == "res":
                        net["res"].append([self.expand(word) for word in words[1:]])
        if self.cap_unit is None or self.res_unit is None:
            raise SystemExit(f"Stitch SPEF: {path} gives no *C_UNIT or *R_UNIT")

    def expand(self, word):
        """Replace name map indices by names, in a net, a node or a pin"""
        if not self.names or "*" not in word:
            return word
        return re.sub(r"\*\d+", lambda match: self.names.get(match.group(0), match.group(0)), word)


def tile_pins(net, cell):
    found = []
    for words in net["conn"]:
        if words[0] == "*I" and "*D" in words and words[words.index("*D") + 1] == cell:
            found.append(words[1])
    return found


def own_node(net, words):
    """The node of this net in a capacitor line, which for a coupling capacitor may come second"""
    if len(words) == 2:
        return words[0]
    pins = {unescape(conn[1]) for conn in net["conn"]}
    for node in words[:2]:
        if node.startswith(net["name"] + ":") or unescape(node) in pins:
            return node
    return None


def escaped_divider(node):
    """Escape the dividers inside a flat tile's instance names, which are part of each name"""
    return re.sub(r"(?<!\\)/", r"\\/", node)


def scaled(value, factor):
    return ":".join(f"{float(part) * factor:.6g}" for part in value.split(":"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cell", default="lane_tile")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the top's nets that touch a tile, and the tile's port nets
    top = Spef(options.top, lambda net: bool(tile_pins(net, options.cell)))
    say(f"{len(top.nets)} boundary nets in {options.top}")
    if not top.nets:
        raise SystemExit(f"Stitch SPEF: no net of {options.top} reaches a {options.cell} pin")
    tile = Spef(options.tile, lambda net: any(words[0] == "*P" for words in net["conn"]))

    # Leave out nets that join two ports, since each port meets a different top net
    ports = {}
    through = set()
    for net in tile.nets.values():
        names = [unescape(words[1]) for words in net["conn"] if words[0] == "*P"]
        if len(names) > 1:
            through.update(names)
            continue
        ports[names[0]] = net
    say(f"{len(ports)} port nets in {options.tile}, ports joined straight through: {' '.join(sorted(through)) or 'none'}")
    if not ports:
        raise SystemExit(f"Stitch SPEF: {options.tile} has no port net")
    cap_factor = tile.cap_unit / top.cap_unit
    res_factor = tile.res_unit / top.res_unit

    # Join each tile pin's own wire to the top's wire at the pin
    # Coupling capacitors are grounded, as OpenSTA does by default.
    joined = 0
    missing = []
    with open(options.out, "w") as out:
        out.write("\n".join(line for line in top.header) + "\n\n")
        for name, net in top.nets.items():
            renamed = {}
            conn = []
            caps = []
            resistors = []
            total = net["total"]
            for index, pin in enumerate(tile_pins(net, options.cell), start=1):
                instance, port = pin.rsplit(":", 1)
                base = index * 1000000
                inner = ports.get(unescape(port))
                if inner is None:
                    if unescape(port) not in through:
                        missing.append(pin)
                    continue
                renamed[pin] = f"{name}:{base}"
                joined += 1
                total += float(inner["total"]) * cap_factor

                def local(node, inner=inner, instance=instance, port=port, base=base):
                    if unescape(node) == unescape(port):
                        return f"{name}:{base}"
                    if node.startswith(inner["name"] + ":"):
                        return f"{name}:{base + 1 + int(node.rsplit(':', 1)[1])}"
                    return f"{instance}/{escaped_divider(node)}"

                for words in inner["conn"]:
                    if words[0] == "*I":
                        conn.append(" ".join(["*I", local(words[1])] + words[2:]))
                for words in inner["cap"]:
                    node = own_node(inner, words)
                    if node is None:
                        raise SystemExit(f"Stitch SPEF: capacitor {' '.join(words)} of {inner['name']} "
                                         f"in {options.tile} touches none of its nodes")
                    caps.append([local(node), scaled(words[-1], cap_factor)])
                for words in inner["res"]:
                    resistors.append([local(words[0]), local(words[1]), scaled(words[2], res_factor)])
            for words in net["conn"]:
                if words[0] != "*I" or words[1] not in renamed:
                    conn.insert(0, " ".join(words))
            for words in net["cap"]:
                node = own_node(net, words)
                if node is None:
                    raise SystemExit(f"Stitch SPEF: capacitor {' '.join(words)} of {name} "
                                     f"in {options.top} touches none of its nodes")
                caps.append([renamed.get(node, node), words[-1]])
            for words in net["res"]:
                resistors.append([renamed.get(words[0], words[0]), renamed.get(words[1], words[1]), words[2]])
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            out.write("".join(line + "\n" for line in conn))
            out.write("*CAP\n")
            out.write("".join(f"{index} {node} {value}\n" for index, (node, value) in enumerate(caps, 1)))
            out.write("*RES\n")
            out.write("".join(f"{index} {first} {second} {value}\n"
                              for index, (first, second, value) in enumerate(resistors, 1)))
            out.write("*END\n\n")
    say(f"{joined} tile pins joined, {len(missing)} without a port net, written to {options.out}")
    if through:
        say("the straight-through ports keep the top's wire alone")
    for pin in missing[:10]:
        say(f"no port net in the tile for {pin}")
    if joined == 0:
        raise SystemExit("Stitch SPEF: no tile pin joined")


if __name__ == "__main__":
    sys.exit(main())
