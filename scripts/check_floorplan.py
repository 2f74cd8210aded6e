#!/usr/bin/env python3
"""Floorplan check of the placed design against the layout settings."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
PLANNED_MACROS = {"fakeram_256x128": 12, "fakeram_256x64": 8, "fakeram7_64x256": 2}
UPRIGHT = {"N", "FN"}
WEST_OFFSET_TOLERANCE = 1.0
SIDE_TOLERANCE_UM = 1.0


def read_lef_sizes(paths):
    sizes = {}
    tech = {}
    for path in paths:
        macro = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "WIDTH" and layer and layer not in tech:
                    tech[layer] = float(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
    return sizes, tech


def read_settings(path):
    settings = {}
    with open(path) as script:
        for line in script:
            found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) for value in die.groups())
        self.rows = []
        for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = found.groups()
            self.rows.append((int(x), int(y), int(x) + int(count) * int(step)))
        self.tracks = {}
        for found in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = found.groups()
            self.tracks[(axis, layer)] = (int(start), int(count), int(step))
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.special_wires = self._special_wires(self._section(text, "SPECIALNETS"))
        self.signal_wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", self._section(text, "NETS")))

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    @staticmethod
    def _components(section):
        components = {}
        for words in statements(section):
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            halo = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                elif word == "HALO":
                    halo = tuple(int(value) for value in words[index + 1:index + 5])
            components[name] = {"master": master, "place": place, "halo": halo}
        return components

    @staticmethod
    def _pins(section):
        pins = {}
        for words in statements(section):
            if words[0] != "-":
                continue
            name = words[1]
            layers = set()
            place = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layers.add(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]))
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            pins[name] = {"layers": layers, "place": place, "use": use}
        return pins

    @staticmethod
    def _blockages(section):
        blockages = []
        for words in statements(section):
            if words[0] != "-" or "RECT" not in words:
                continue
            kind = words[2] if words[1] == "LAYER" else words[1]
            index = words.index("RECT")
            box = tuple(int(words[index + offset]) for offset in (2, 3, 6, 7))
            blockages.append((words[1], kind, box))
        return blockages

    @staticmethod
    def _special_wires(section):
        wires = []
        pattern = r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for found in re.finditer(pattern, section):
            layer, width, x1, y1, x2, y2 = found.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wires.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
        return wires


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, faults, summary):
        if faults:
            self.failures += 1
            print(f"check {name}: FAIL, {summary}")
            for fault in faults[:10]:
                print(f"  {fault}")
            if len(faults) > 10:
                print(f"  ... and {len(faults) - 10} more")
        else:
            print(f"check {name}: ok, {summary}")


def core_box(layout):
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[1] for row in layout.rows) + layout.row_height)


def macro_boxes(layout, sizes):
    boxes = {}
    for name, component in layout.components.items():
        if component["master"] in PLANNED_MACROS and component["place"]:
            width, height = sizes[component["master"]]
            x, y, orient = component["place"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (x, y, x + round(width * layout.units), y + round(height * layout.units))
    return boxes


def check_utilization(checker, layout, sizes, settings):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout.units ** 2
    cell_area = 0.0
    for component in layout.components.values():
        master = component["master"]
        if master.startswith("TAPCELL"):
            continue
        scan = re.match(r"DFF([HL])QN(x\d+_ASAP7_75t_\w+)$", master)
        if scan:
            master = f"SDF{scan.group(1)}{scan.group(2)}"
        width, height = sizes[master]
        cell_area += width * height
    percent = 100 * cell_area / core_area
    width = (core[2] - core[0]) / layout.units
    height = (core[3] - core[1]) / layout.units
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    faults = []
    if abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
        faults.append(f"core {width:.3f} x {height:.3f} um is not the frozen {frozen[0]:.3f} x {frozen[1]:.3f}")
    checker.report("utilization", faults, f"{percent:.1f}% of the frozen core, {core_area:.0f} um2, with scan flip-flops and macros")


def check_macros(checker, layout, sizes, settings):
    boxes = macro_boxes(layout, sizes)
    core = core_box(layout)
    faults = []
    counts = {}
    for name, box in boxes.items():
        component = layout.components[name]
        counts[component["master"]] = counts.get(component["master"], 0) + 1
        if component["place"][2] not in UPRIGHT:
            faults.append(f"{name} is turned ({component['place'][2]}), only R0 (N) and MY (FN) keep the M4 stripes under the M5 straps")
    for master, planned in PLANNED_MACROS.items():
        if counts.get(master, 0) != planned:
            faults.append(f"{counts.get(master, 0)} {master} macros placed, the plan has {planned}")

    # Each column of a row reaches its core edge through stacked macros, which
    # stand at most the stacking gap (the macro gap on the M4 pitch) apart
    middle = (core[1] + core[3]) / 2
    stack_gap = round((float(settings["macro_gap"]) + 0.048) * layout.units)
    for name, box in boxes.items():
        north = box[1] > middle
        edge = box[3] if north else box[1]
        while True:
            neighbour = None
            for other, other_box in boxes.items():
                if other_box[0] < box[2] and other_box[2] > box[0]:
                    if north and 0 <= other_box[1] - edge <= stack_gap:
                        neighbour = other_box[3]
                    if not north and 0 <= edge - other_box[3] <= stack_gap:
                        neighbour = other_box[1]
            if neighbour is None:
                break
            edge = neighbour
        core_edge = core[3] if north else core[1]
        if edge != core_edge:
            faults.append(f"{name} is not flush with the {'north' if north else 'south'} core edge")
    west = min(box[0] for box in boxes.values()) if boxes else 0
    offset = (west - core[0]) / layout.units
    if abs(offset - float(settings["macro_west_offset"])) > WEST_OFFSET_TOLERANCE:
        faults.append(f"macro rows start {offset:.2f} um from the west core edge")
    checker.report("macros", faults, f"{len(boxes)} macros, rows from {offset:.2f} um east of the core edge")


def check_keepouts(checker, layout, sizes, settings):
    boxes = macro_boxes(layout, sizes)
    halo_x = round(float(settings["macro_halo_x"]) * layout.units)
    halo_y = round(float(settings["macro_halo_y"]) * layout.units)
    faults = []
    keepouts = []
    for name, box in boxes.items():
        halo = layout.components[name]["halo"]
        if halo is None or halo[0] < halo_x or halo[2] < halo_x or halo[1] < halo_y or halo[3] < halo_y:
            faults.append(f"{name} has halo {halo}, less than {halo_x} x {halo_y}")
        keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    for x, y, x_end in layout.rows:
        for name, keepout in keepouts:
            if x < keepout[2] and x_end > keepout[0] and y < keepout[3] and y + layout.row_height > keepout[1]:
                faults.append(f"row at ({x}, {y}) enters the keep-out of {name}")
    cells = 0
    for name, component in layout.components.items():
        if component["master"] in PLANNED_MACROS or not component["place"]:
            continue
        width, height = sizes[component["master"]]
        x, y, _ = component["place"]
        box = (x, y, x + round(width * layout.units), y + round(height * layout.units))
        cells += 1
        for macro, keepout in keepouts:
            if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
                faults.append(f"cell {name} lies in the keep-out of {macro}")
    checker.report("keep-outs", faults, f"halos of {halo_x / layout.units} x {halo_y / layout.units} um, {cells} cells outside them")


def port_side(layout, place):
    x, y = place
    tolerance = SIDE_TOLERANCE_UM * layout.units
    if x - layout.die[0] <= tolerance:
        return "west"
    if layout.die[2] - x <= tolerance:
        return "east"
    if layout.die[3] - y <= tolerance:
        return "north"
    if y - layout.die[1] <= tolerance:
        return "south"
    return "inside"


def check_pins(checker, layout, sizes):
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    middle = layout.die[1] + die_height / 2
    rules = [
        (r"wr_", "west", lambda x, y: y >= middle, "north half"),
        (r"core_rst_n$", "west", lambda x, y: True, "anywhere"),
        (r"rr_", "west", lambda x, y: y <= middle, "south half"),
        (r"desc0_", "east", lambda x, y: y >= middle, "north half"),
        (r"desc1_", "east", lambda x, y: y <= middle, "south half"),
        (r"cpl_", "east", lambda x, y: abs(y - middle) <= die_height / 6, "centre third"),
        (r"(ring_|scan_)", "north", lambda x, y: x >= layout.die[0] + die_width / 2, "east half"),
        (r"core_clk$", "north", lambda x, y: True, "a channel"),
    ]
    faults = []
    placed = 0
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        rule = next((rule for rule in rules if re.match(rule[0], name)), None)
        if rule is None:
            faults.append(f"{name} belongs to no interface of the plan")
            continue
        side = port_side(layout, pin["place"])
        if side != rule[1] or not rule[2](*pin["place"]):
            faults.append(f"{name} is on the {side} side at {pin['place']}, the plan puts it {rule[1]}, {rule[3]}")
        placed += 1

    # Clock pin in the north channel nearest the centre
    clock = layout.pins.get("core_clk")
    boxes = sorted(box for box in macro_boxes(layout, sizes).values() if box[3] == core_box(layout)[3])
    channels = [(west[2], east[0]) for west, east in zip(boxes, boxes[1:]) if east[0] - west[2] > 4 * layout.units]
    if clock and clock["place"] and channels:
        centre = (layout.die[0] + layout.die[2]) / 2
        nearest = min(channels, key=lambda channel: abs((channel[0] + channel[1]) / 2 - centre))
        if not nearest[0] <= clock["place"][0] <= nearest[1]:
            faults.append(f"core_clk at x = {clock['place'][0]} is not in the channel {nearest} nearest the centre")
    elif clock is None or not channels:
        faults.append("core_clk or the north channels are missing")
    checker.report("pins", faults, f"{placed} signal pins on their interface's side")


def layer_number(name):
    return int(name[1:])


def check_layers(checker, layout, settings):
    faults = []
    low, high = (layer_number(name) for name in settings["signal_layers"].split("-"))
    if low < 1 or high > 7:
        faults.append(f"signal layers {settings['signal_layers']} leave M1-M7")
    trunk_low, trunk_high = (layer_number(name) for name in settings["clock_trunk_layers"].split("-"))
    if (trunk_low, trunk_high) != (6, 7):
        faults.append(f"clock trunk layers are {settings['clock_trunk_layers']}, not M6-M7")
    supply = set(settings["supply_pin_layers"].split())
    if supply != {"M8", "M9"}:
        faults.append(f"supply pin layers are {sorted(supply)}, not M8 and M9")
    for name, pin in layout.pins.items():
        for layer in pin["layers"]:
            if pin["use"] in ("POWER", "GROUND"):
                if layer not in ("M8", "M9"):
                    faults.append(f"supply pin {name} has a shape on {layer}")
            elif not 1 <= layer_number(layer) <= 7:
                faults.append(f"signal pin {name} is on {layer}")
    for layer in layout.signal_wire_layers:
        if layer_number(layer) > 7:
            faults.append(f"signal wiring on {layer}")
    supply_layers = {pin_layer for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND") for pin_layer in pin["layers"]}
    if supply_layers != {"M8", "M9"}:
        faults.append(f"supply pins lie on {sorted(supply_layers)}, not on M8 and M9")
    checker.report("layers", faults, f"signals {settings['signal_layers']}, trunks {settings['clock_trunk_layers']}, supply pins {sorted(supply_layers)}")


def check_reserved_tracks(checker, layout, settings, tech):
    layer = settings["reserved_track_layer"]
    period = int(settings["reserved_track_period"])
    faults = []
    if ("X", layer) not in layout.tracks:
        checker.report("reserved tracks", [f"no vertical {layer} tracks in the layout"], "nothing to check")
        return
    start, count, step = layout.tracks[("X", layer)]
    half = round(tech[layer] * layout.units) // 2
    wanted = {}
    for index in range(0, count, period):
        centre = start + index * step
        wanted[(centre - half, layout.die[1], centre + half, layout.die[3])] = index
    found = set()
    for blockage_layer, kind, box in layout.blockages:
        if kind != layer:
            continue
        if box in wanted:
            found.add(box)
        else:
            faults.append(f"{layer} obstruction {box} is not the footprint of a reserved track")
    for box, index in wanted.items():
        if box not in found:
            faults.append(f"reserved {layer} track {index} at x = {box[0] + half} has no obstruction")
    straps = 0
    for wire_layer, width, x1, y1, x2, y2 in layout.special_wires:
        if wire_layer != layer or x1 != x2:
            continue
        straps += 1
        offset = x1 - start
        if offset % step or (offset // step) % period == 0:
            faults.append(f"{layer} strap at x = {x1} is not on a free track")
        elif width // 2 + half > step:
            faults.append(f"{layer} strap at x = {x1} of width {width} reaches a reserved track")
    checker.report("reserved tracks", faults, f"{len(found)} of {len(wanted)} reserved {layer} tracks obstructed, {straps} straps on free tracks")


def check_chains(checker, layout, path):
    faults = []
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"number": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
    if len(chains) != 17:
        faults.append(f"{len(chains)} chains, 17 wanted")
    for chain in chains:
        wanted = "ring_clk" if chain["number"] == 16 else "core_clk"
        if chain["clock"] != wanted:
            faults.append(f"chain {chain['number']} is on {chain['clock']}, not {wanted}")
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {chain['number']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
        if chain["flops"] and re.search(r"stage1\b", chain["flops"][-1]):
            faults.append(f"chain {chain['number']} ends on the synchronizer stage {chain['flops'][-1]}")
    lengths = [chain["length"] for chain in chains if chain["clock"] == "core_clk"]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"core chains of {min(lengths)} to {max(lengths)} flops are not balanced")
    names = {name.replace("\\", ""): part for name, part in layout.components.items()}
    flops = {name for name, part in names.items() if re.match(r"(SDF|DFF)", part["master"])}
    plain = sorted(name for name in flops if names[name]["master"].startswith("DFF"))
    if plain:
        faults.append(f"{len(plain)} flip-flops were not swapped for scan flops, first {plain[0]}")
    stitched = [flop for chain in chains for flop in chain["flops"]]
    missing = sorted(flops - set(stitched))
    if missing:
        faults.append(f"{len(missing)} flip-flops are on no chain, first {missing[0]}")
    unknown = sorted(set(stitched) - flops)
    if unknown:
        faults.append(f"{len(unknown)} chain entries are no flip-flop of the layout, first {unknown[0]}")
    if len(stitched) != len(set(stitched)):
        faults.append(f"{len(stitched) - len(set(stitched))} flip-flops are on a chain twice")
    checker.report("chains", faults, f"{len(chains)} chains, {len(stitched)} of {len(flops)} flip-flops, core chains of {min(lengths, default=0)} to {max(lengths, default=0)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--settings", default="flow/setup.tcl", help="layout settings")
    parser.add_argument("--chains", help="scan chain report of the stitch step")
    arguments = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", name) for name in ["asap7_tech_1x_201209.lef"] + CELL_LEFS]
    lefs += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in PLANNED_MACROS]
    for path in lefs + [arguments.placed, arguments.settings] + ([arguments.floorplan] if arguments.floorplan else []):
        if not os.path.exists(path):
            print(f"check: {path} is missing")
            return 1
    sizes, tech = read_lef_sizes(lefs)
    settings = read_settings(arguments.settings)

    print(f"check: reading {arguments.placed}")
    layout = Def(arguments.placed)
    layout.row_height = round(sizes["TAPCELL_ASAP7_75t_L"][1] * layout.units)
    checker = Checker()
    if arguments.floorplan:
        print(f"check: reading {arguments.floorplan}")
        start = Def(arguments.floorplan)
        start.row_height = layout.row_height
        check_utilization(checker, start, sizes, settings)
    else:
        checker.report("utilization", ["no floorplan DEF given"], "not measured")
    check_macros(checker, layout, sizes, settings)
    check_keepouts(checker, layout, sizes, settings)
    check_pins(checker, layout, sizes)
    check_layers(checker, layout, settings)
    check_reserved_tracks(checker, layout, settings, tech)
    if arguments.chains and os.path.exists(arguments.chains):
        check_chains(checker, layout, arguments.chains)
    else:
        checker.report("chains", [f"no chain report {arguments.chains}"], "not checked")
    print(f"check: {'FAIL' if checker.failures else 'PASS'}, {checker.failures} of 7 checks failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
