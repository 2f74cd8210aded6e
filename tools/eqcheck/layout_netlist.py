#!/usr/bin/env python3
# Layout netlist for the equivalence check

import argparse
import re
import sys

PHYSICAL = re.compile(r"(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP\w*)_ASAP7_75t_\w+")
EMPTY_INSTANCE = re.compile(r"^[ \t]*" + PHYSICAL.pattern + r"[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
ANY_INSTANCE = re.compile(r"^[ \t]*" + PHYSICAL.pattern + r"\s", re.M)
GATE = re.compile(r"^ (AO21x1_ASAP7_75t_\w+) (\S+) \(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--fault", action="store_true")
parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("INSTANCE", "NAME"),
                    help="give an instance the name of its register in the RTL, for the pairing")
parser.add_argument("--names", help="synthesized netlist of the changed RTL, whose register names --rename takes")
parser.add_argument("--repin", nargs=3, metavar=("INSTANCE", "PIN", "NET"),
                    help="move one pin onto another net in the copy, to see the check fail")
options = parser.parse_args()

text = open(options.source).read()
print(f"layout_netlist: read {options.source}")

# Drop fillers, taps and decaps
text, dropped = EMPTY_INSTANCE.subn("", text)
left = ANY_INSTANCE.search(text)
if left:
    sys.exit(f"layout_netlist: a filler, tap or decap cell has connections: {left.group(0).strip()}")
print(f"layout_netlist: {dropped} filler, tap and decap instances dropped")

# Swap A1 and B of the first AO21 whose two nets differ
if options.fault:
    for gate in GATE.finditer(text):
        pins = dict(PIN.findall(gate.group(3)))
        if "A1" in pins and "B" in pins and pins["A1"] != pins["B"]:
            swapped = {"A1": pins["B"], "B": pins["A1"]}
            body = PIN.sub(lambda pin: f".{pin.group(1)}({swapped.get(pin.group(1), pin.group(2))})", gate.group(3))
            text = text[:gate.start(3)] + body + text[gate.end(3):]
            print(f"layout_netlist: fault made, {gate.group(1)} {gate.group(2)} has A1 on {pins['B']} and B on {pins['A1']}")
            break
    else:
        sys.exit("layout_netlist: no AO21 gate to swap inputs on")

# Rename a spare register after the RTL register that it implements
# A metal-only change puts a spare flip-flop where the RTL has a new register,
# and the search pairs registers by name before anything else.
for instance, name in options.rename:
    if options.names:
        synthesized = set(re.findall(r"^\s*\w+\s+\\(" + re.escape(name) + r"\$\S*)\s", open(options.names).read(), re.M))
        if len(synthesized) != 1:
            sys.exit(f"layout_netlist: {len(synthesized)} registers named {name} in {options.names}")
        name = synthesized.pop()
    pattern = re.compile(r"^( \w+ )" + re.escape(instance) + r"( \()", re.M)
    text, count = pattern.subn(lambda found: found.group(1) + "\\" + name + " " + found.group(2), text)
    if count != 1:
        sys.exit(f"layout_netlist: instance {instance} found {count} times")
    print(f"layout_netlist: {instance} named {name} for the pairing")

# Move one pin of one instance onto another net
if options.repin:
    instance, pin, net = options.repin
    block = re.compile(r"^( \w+ " + re.escape(instance) + r" \()([^;]*)\);", re.M)
    found = block.search(text)
    if not found:
        sys.exit(f"layout_netlist: no instance {instance} to move a pin of")
    body, count = re.subn(r"\." + re.escape(pin) + r"\([^()]*\)", f".{pin}({net})", found.group(2))
    if count != 1:
        sys.exit(f"layout_netlist: {instance} has no pin {pin}")
    text = text[:found.start(2)] + body + text[found.end(2):]
    print(f"layout_netlist: fault made, {instance}/{pin} moved onto {net}")

open(options.target, "w").write(text)
print(f"layout_netlist: wrote {options.target}")
