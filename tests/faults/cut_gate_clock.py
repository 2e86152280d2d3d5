"""Deliberate test fault: a netlist view with one clock gate's clock input left open"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", help="the clock gate to open, by default the first in the netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Find the clock gates' instance statements
with open(args.netlist) as source:
    text = source.read()
statement = re.compile(r"^\s*ICG\w+\s+\\?(\S+)\s*\(.*?\);", re.M | re.S)
gates = [(match.group(1), match.group(0)) for match in statement.finditer(text)]
chosen = [gate for gate in gates if args.instance in (None, gate[0])][:1]
if not chosen:
    print(f"cut_gate_clock: no clock gate {args.instance or ''} in {args.netlist}")
    sys.exit(1)
name, found = chosen[0]

# Leave its CLK pin open
cut, count = re.subn(r"\.CLK\([^)]*\)", ".CLK()", found)
if count != 1:
    print(f"cut_gate_clock: {count} CLK connections on {name}")
    sys.exit(1)
with open(args.out, "w") as output:
    output.write(text.replace(found, cut, 1))
print(f"cut_gate_clock: CLK of {name} left open in {args.out}, 1 of {len(gates)} clock gates")
