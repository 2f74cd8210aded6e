#!/usr/bin/env python3
"""Scan shift and gate simulation inputs."""

import argparse
import re
import sys
from pathlib import Path

# Chains 0 to 15 shift on core_clk and the last on ring_clk
CHAIN_COUNT = 17
KIT_FILES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)
FLAVOURS = ("R", "L", "SL")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    """Parse a chain report into {chain: (clock, [(instance, polarity), ...])}."""
    if not path.is_file():
        fail(f"chain report {path} not found")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
                fail(f"{path}:{number}: expected 'chain N CLOCK LENGTH'")
            chain = int(words[1])
            if chain in chains:
                fail(f"{path}:{number}: chain {chain} listed twice")
            current = chain
            chains[chain] = (words[2], int(words[3]), [])
        elif current is None or len(words) != 2 or words[1] not in ("0", "1"):
            fail(f"{path}:{number}: expected 'INSTANCE POLARITY' under a chain line")
        else:
            chains[current][2].append((words[0], int(words[1])))
    return chains


def check_chains(chains, path):
    """Hold the report to its own header lines and to one chain per scan port."""
    faults = []
    missing = sorted(set(range(CHAIN_COUNT)) - set(chains))
    extra = sorted(set(chains) - set(range(CHAIN_COUNT)))
    if missing:
        faults.append(f"chains {missing} missing")
    if extra:
        faults.append(f"chains {extra} have no scan port")
    owner = {}
    for chain, (clock, length, links) in sorted(chains.items()):
        if clock != ("core_clk" if chain < CHAIN_COUNT - 1 else "ring_clk"):
            faults.append(f"chain {chain} is on {clock}")
        if length == 0:
            faults.append(f"chain {chain} is empty")
        if length != len(links):
            faults.append(f"chain {chain} claims {length} flip-flops and lists {len(links)}")
        for instance, _ in links:
            if instance in owner:
                faults.append(f"{instance} is on chains {owner[instance]} and {chain}")
            owner[instance] = chain
    if faults:
        for fault in faults[:20]:
            print(f"error: {path}: {fault}", file=sys.stderr)
        fail(f"chain report {path} rejected")


def output_polarity(links):
    """Polarity of scan_out against scan_in that the report predicts.

    The report gives each flip-flop's QN polarity against scan_in. The stitch
    drives scan_out through an inverter where the chain has an odd number of
    flip-flops and through a buffer otherwise, so the port adds the chain's
    length parity to the last flip-flop's polarity.
    """
    return links[-1][1] ^ (len(links) % 2)


def write_expectations(arguments):
    """Turn the chain report into the table that the testbench reads."""
    chains = read_chains(arguments.report)
    check_chains(chains, arguments.report)
    lines = []
    for chain, (clock, length, links) in sorted(chains.items()):
        polarity = output_polarity(links)
        lines.append(f"{chain} {0 if clock == 'core_clk' else 1} {length} {polarity}")
        print(f"expect: chain {chain:2d} on {clock}, {length} flip-flops, scan_out polarity {polarity}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"expect: {len(chains)} chains written to {arguments.out}")


def write_cells(arguments):
    """Copy the kit's cell models under every threshold flavour that the netlist uses.

    The kit's Verilog names only the RVT cells. Every module is written once
    for each flavour, and the primitives stay guarded by the kit's own ifdefs.
    """
    texts = []
    for name in KIT_FILES:
        path = arguments.kit / name
        if not path.is_file():
            fail(f"kit cell model {path} not found")
        texts.append(path.read_text())
    source = "\n".join(texts)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w") as out:
        for flavour in FLAVOURS:
            out.write(source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            out.write("\n")
    print(f"cells: kit cell models in {len(FLAVOURS)} flavours written to {arguments.out}")


def verilog_name(name):
    """Write a layout instance name as the netlist writes it."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def bypass_flop(arguments):
    """Break a chain in a copy of the netlist by taking one flip-flop off it.

    The flip-flop after the middle one of the chain is given the middle one's
    scan input, so the chain is one shorter and changes polarity.
    """
    chains = read_chains(arguments.report)
    if arguments.chain not in chains:
        fail(f"chain {arguments.chain} is not in {arguments.report}")
    links = chains[arguments.chain][2]
    if len(links) < 2:
        fail(f"chain {arguments.chain} is too short to bypass a flip-flop")
    middle = len(links) // 2
    text = arguments.netlist.read_text()

    def scan_input(name):
        match = re.search(r"(?<=\s)" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, flags=re.S)
        if match is None:
            fail(f"instance {name} not found in {arguments.netlist}")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if pin is None:
            fail(f"instance {name} has no SI connection")
        return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)

    _, _, skipped_net = scan_input(links[middle][0])
    start, end, _ = scan_input(links[middle + 1][0])
    arguments.out.write_text(text[:start] + skipped_net + text[end:])
    print(f"bypass: chain {arguments.chain} bypasses {links[middle][0]} in {arguments.out}")


def shorten_chain(arguments):
    """Write a copy of the chain report with one chain a flip-flop short."""
    lines = arguments.report.read_text().splitlines()
    headers = [index for index, line in enumerate(lines) if line.startswith("chain ")]
    matching = [index for index in headers if lines[index].split()[1] == str(arguments.chain)]
    if not matching:
        fail(f"chain {arguments.chain} is not in {arguments.report}")
    header = matching[0]
    following = [index for index in headers if index > header]
    last = (following[0] if following else len(lines)) - 1
    while last > header and not lines[last].strip():
        last -= 1
    if last == header:
        fail(f"chain {arguments.chain} lists no flip-flop")
    words = lines[header].split()
    lines[header] = f"chain {words[1]} {words[2]} {int(words[3]) - 1}"
    del lines[last]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"shorten: chain {arguments.chain} listed one flip-flop short in {arguments.out}")


def remove_reset(arguments):
    """Copy an RTL file without the first assignment to a register, its reset."""
    text = arguments.source.read_text()
    pattern = re.compile(r"^[ \t]*" + re.escape(arguments.register) + r"\s*<=[^;]*;[ \t]*\n", flags=re.M)
    match = pattern.search(text)
    if match is None:
        fail(f"no assignment to {arguments.register} in {arguments.source}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:match.start()] + text[match.end():])
    print(f"unreset: {arguments.out} is {arguments.source} without '{match.group(0).strip()}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    expect = commands.add_parser("expect", help="chain table for the testbench")
    expect.add_argument("report", type=Path)
    expect.add_argument("out", type=Path)
    expect.set_defaults(run=write_expectations)

    cells = commands.add_parser("cells", help="kit cell models in every flavour")
    cells.add_argument("kit", type=Path)
    cells.add_argument("out", type=Path)
    cells.set_defaults(run=write_cells)

    bypass = commands.add_parser("bypass", help="netlist copy with one flip-flop off a chain")
    bypass.add_argument("netlist", type=Path)
    bypass.add_argument("report", type=Path)
    bypass.add_argument("chain", type=int)
    bypass.add_argument("out", type=Path)
    bypass.set_defaults(run=bypass_flop)

    shorten = commands.add_parser("shorten", help="chain report copy with one chain a flip-flop short")
    shorten.add_argument("report", type=Path)
    shorten.add_argument("chain", type=int)
    shorten.add_argument("out", type=Path)
    shorten.set_defaults(run=shorten_chain)

    unreset = commands.add_parser("unreset", help="RTL file copy without one register's reset")
    unreset.add_argument("source", type=Path)
    unreset.add_argument("register")
    unreset.add_argument("out", type=Path)
    unreset.set_defaults(run=remove_reset)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
