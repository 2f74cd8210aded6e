#!/usr/bin/env python3
# Drop outputs from a netlist's top

import re
import sys

source, target, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\(([^)]*)\)\s*;", text)
kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"drop_outputs: no output {port} in {source}")

open(target, "w").write(text)
print(f"drop_outputs: {', '.join(ports)} made inner wires in {target}")
