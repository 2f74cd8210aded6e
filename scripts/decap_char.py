#!/usr/bin/env python3
"""Characterize the kit's decap cells in the circuit simulator.

No Liberty view of the kit has the DECAP cells, so their capacitance and
leakage come from the kit's cell netlists (CDL) and device models here. Each
size and flavour is simulated alone between VDD and VSS:

- leakage: the DC current drawn from VDD at the operating point;
- capacitance: the imaginary part of the small-signal supply current at the
  core clock's frequency, C = Im(I) / (2 pi f), with the cell at its supply.

The operating point must be the decap's own: the NMOS gate at VDD and the
PMOS gate at VSS. A deck that ends in another state, prints an error, or
leaves a figure unprinted fails the run, and so does a size that the
project's gate-level cell models do not define. --fault missing-model writes
the decks without the device models, to see the run fail.
"""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from pathlib import Path

SIZES = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
FLAVOURS = {"L": "lvt", "R": "rvt", "SL": "slvt"}
# Corners: model file, supply (V), temperature (C); the Liberty views' own
CORNERS = {
    "TT": ("7nm_TT.pm", 0.70, 25.0),
    "SS": ("7nm_SS.pm", 0.63, 100.0),
}
FREQUENCY_HZ = 1.0 / 0.851e-9


def fail(message):
    print(f"decap-char: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_subckts(cdl_path, names):
    """Return {name: (pins, [device lines])} for the named subcircuits."""
    text = cdl_path.read_text()
    found = {}
    for match in re.finditer(r"^\.SUBCKT\s+(\S+)\s+([^\n]*)\n(.*?)^\.ENDS", text, re.M | re.S | re.I):
        name = match.group(1)
        if name in names:
            lines = [line for line in match.group(3).splitlines() if line.strip() and not line.startswith("*")]
            found[name] = (match.group(2).split(), lines)
    return found


def model_cells(path):
    """Names of the modules that the gate-level cell models define."""
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


def write_deck(path, cell, pins, devices, corner, model_dir, fault):
    """Write one deck. Device names start with N, as the models need."""
    model_file, volts, temp = CORNERS[corner]
    body = []
    for line in devices:
        words = line.split()
        # MOS lines: NAME D G S B MODEL params; w= is set by nfin in the model
        name, nodes, model = words[0], words[1:5], words[5]
        params = [w for w in words[6:] if not w.lower().startswith("w=")]
        body.append(f"N{name} {' '.join(nodes)} {model} {' '.join(params)}")
    include = "" if fault == "missing-model" else f".include {model_dir / model_file}"
    # The gate of the NMOS device, then the gate of the PMOS device
    nmos = [line.split()[2] for line in devices if line.split()[5].lower().startswith("nmos")]
    pmos = [line.split()[2] for line in devices if line.split()[5].lower().startswith("pmos")]
    if len(nmos) != 1 or len(pmos) != 1:
        fail(f"{cell}: expected one NMOS and one PMOS device, found {len(nmos)} and {len(pmos)}")
    gate_nodes = [nmos[0], pmos[0]]
    path.write_text(
        f"* {cell} at {corner}, {volts} V, {temp} C; written by scripts/decap_char.py\n"
        f"{include}\n"
        f".temp {temp}\n"
        f".subckt {cell} {' '.join(pins)}\n" + "\n".join(body) + "\n.ends\n"
        f"X1 vdd 0 {cell}\n"
        f"V1 vdd 0 DC {volts} AC 1\n"
        ".control\n"
        "op\n"
        "print -i(V1) " + " ".join(f"v(x1.{node})" for node in gate_nodes) + "\n"
        f"ac lin 1 {FREQUENCY_HZ:.6e} {FREQUENCY_HZ:.6e}\n"
        f"let cap = -imag(i(V1)) / (2 * 3.141592653589793 * {FREQUENCY_HZ:.6e})\n"
        "print cap\n"
        ".endc\n"
        ".end\n"
    )
    return gate_nodes, volts


def parse_value(log, name):
    match = re.search(rf"^{re.escape(name)}\s*=\s*(\S+)", log, re.M | re.I)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist-dir", type=Path, required=True, help="the kit's CDL cell netlists")
    parser.add_argument("--model-dir", type=Path, required=True, help="the kit's ngspice model cards")
    parser.add_argument("--osdi", type=Path, required=True, help="the compiled BSIM-CMG model")
    parser.add_argument("--cell-models", type=Path, required=True, help="the project's gate-level cell models")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--fault", choices=["missing-model"], help="write broken decks, to see the run fail")
    args = parser.parse_args()

    for path in (args.netlist_dir, args.model_dir, args.osdi, args.cell_models):
        if not path.exists():
            fail(f"{path} not found")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / ".spiceinit").write_text(f"osdi {args.osdi}\n")
    defined = model_cells(args.cell_models)

    rows = []
    faults = []
    for flavour, vt in FLAVOURS.items():
        names = {f"{size}_ASAP7_75t_{flavour}" for size in SIZES}
        for name in sorted(names):
            if name not in defined:
                faults.append(f"{name} is not defined in {args.cell_models}")
        subckts = read_subckts(args.netlist_dir / f"asap7sc7p5t_28_{flavour}.cdl", names)
        for size in SIZES:
            cell = f"{size}_ASAP7_75t_{flavour}"
            if cell not in subckts:
                faults.append(f"{cell} not found in the {flavour} netlist")
                continue
            pins, devices = subckts[cell]
            if sorted(pins) != ["VDD", "VSS"]:
                faults.append(f"{cell} has pins {pins}, not VDD and VSS")
                continue
            fins = sum(int(re.search(r"nfin=(\d+)", line).group(1)) for line in devices)
            row = {"cell": cell, "flavour": flavour, "fins": fins}
            for corner in CORNERS:
                deck = args.out / f"{cell}_{corner}.sp"
                gate_nodes, volts = write_deck(deck, cell, pins, devices, corner, args.model_dir, args.fault)
                result = subprocess.run(["ngspice", "-b", deck.name], cwd=args.out, capture_output=True,
                                        text=True, timeout=120)
                log = result.stdout + result.stderr
                (args.out / f"{cell}_{corner}.log").write_text(log)
                current = parse_value(log, "-i(v1)")
                cap = parse_value(log, "cap")
                gates = [parse_value(log, f"v(x1.{node})") for node in gate_nodes]
                errors = [line for line in log.splitlines()
                          if re.search(r"\berror\b|could not find|unknown model|no such", line, re.I)]
                if result.returncode != 0 or errors:
                    faults.append(f"{deck.name}: ngspice exit {result.returncode}"
                                  + (f", {errors[0].strip()}" if errors else ""))
                    continue
                if current is None or cap is None or None in gates:
                    faults.append(f"{deck.name}: a figure is missing from the log")
                    continue
                # The NMOS gate sits at VDD and the PMOS gate at VSS in the
                # decap's state
                nmos_gate, pmos_gate = gates[0], gates[1]
                if abs(nmos_gate - volts) > 0.05 * volts or abs(pmos_gate) > 0.05 * volts:
                    faults.append(f"{deck.name}: gates at {nmos_gate:.3f} and {pmos_gate:.3f} V, "
                                  "not the decap's state")
                    continue
                if cap <= 0 or current <= 0:
                    faults.append(f"{deck.name}: capacitance {cap} F, leakage {current} A")
                    continue
                row[f"cap_ff_{corner.lower()}"] = cap * 1e15
                row[f"leak_na_{corner.lower()}"] = current * 1e9
            rows.append(row)

    if faults:
        for fault in faults:
            print(f"decap-char: FAIL {fault}", file=sys.stderr)
        sys.exit(1)

    fields = ["cell", "flavour", "fins", "cap_ff_tt", "leak_na_tt", "cap_ff_ss", "leak_na_ss"]
    with open(args.out / "decap.csv", "w", newline="") as handle:
        handle.write("# Generated by scripts/decap_char.py from the kit's cell netlists and device models\n")
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{row[key]:.5g}" if isinstance(row[key], float) else row[key]) for key in fields})
    print(f"decap-char: {len(rows)} cells at {', '.join(CORNERS)}, "
          f"{FREQUENCY_HZ / 1e9:.4f} GHz; table in {args.out / 'decap.csv'}")
    print(f"{'cell':26s} {'fins':>4s} {'C TT fF':>8s} {'I TT nA':>9s} {'C SS fF':>8s} {'I SS nA':>9s}")
    for row in rows:
        print(f"{row['cell']:26s} {row['fins']:4d} {row['cap_ff_tt']:8.3f} {row['leak_na_tt']:9.4f} "
              f"{row['cap_ff_ss']:8.3f} {row['leak_na_ss']:9.4f}")


if __name__ == "__main__":
    main()
