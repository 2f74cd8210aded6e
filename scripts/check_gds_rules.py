"""Reserved track check on the GDS and the abstract"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

RESERVED_LAYER = "M7"
RESERVED_PERIOD = 3
OFFENDER_LIMIT = 10


def platform_file(*parts):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *parts)


def kit_layer_map(lyt_path):
    """Return {name: (layer, datatype)} from the layer map of the kit's technology file."""
    with open(lyt_path) as lyt:
        text = lyt.read()
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(number), int(datatype))
    return layers


def kit_tracks(tracks_path, name):
    """Return the x offset and pitch in um of one layer's grid in the kit."""
    with open(tracks_path) as tracks:
        text = tracks.read()
    match = re.search(r"make_tracks " + name + r" -x_offset (\S+) -x_pitch (\S+)", text)
    if not match:
        sys.exit(f"gds rule check: no {name} grid in {tracks_path}")
    return float(match.group(1)), float(match.group(2))


def kit_width(lef_path, name):
    """Return the default wire width in um of one layer in the kit's LEF."""
    with open(lef_path) as lef:
        text = lef.read()
    match = re.search(r"^LAYER " + name + r"\b(.*?)^END " + name, text, re.S | re.M)
    width = match and re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(1), re.M)
    if not width:
        sys.exit(f"gds rule check: no {name} width in {lef_path}")
    return float(width.group(1))


def die_box(layout, top, die_layer):
    index = layout.find_layer(*die_layer)
    if index is None:
        sys.exit(f"gds rule check: no die area layer {die_layer[0]}/{die_layer[1]}")
    box = db.Region(top.shapes(index)).bbox()
    if box.empty():
        sys.exit("gds rule check: the top cell has no die area shape")
    return box


def reserved_stripes(layout, die, offset_um, pitch_um, half_width_um):
    """Return the reserved footprints as a region and their x positions."""
    first = die.left + round(offset_um / layout.dbu)
    pitch = round(pitch_um / layout.dbu)
    half = round(half_width_um / layout.dbu)
    count = (die.right - first) // pitch + 1
    stripes = db.Region()
    positions = []
    for index in range(0, count, RESERVED_PERIOD):
        x = first + index * pitch
        stripes.insert(db.Box(x - half, die.bottom, x + half, die.top))
        positions.append(x)
    return stripes, first, pitch, count, positions


def lef_shapes(path, macro, layer_name):
    """Return the SIZE and the RECTs on one layer of a macro in a LEF, in um."""
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"^MACRO " + re.escape(macro) + r"\s*$(.*?)^END " + re.escape(macro) + r"\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"abstract rule check: no macro {macro} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"abstract rule check: no SIZE in macro {macro}")
    boxes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["END"], ["OBS"], ["PORT"]):
            layer = None if words[:1] != ["PORT"] else layer
        elif words[:1] == ["RECT"] and layer == layer_name:
            numbers = [word for word in words[1:] if word not in ("MASK", ";")]
            boxes.append(tuple(float(number) for number in numbers[-4:]))
        elif words[:1] in (["POLYGON"], ["PATH"]) and layer == layer_name:
            sys.exit(f"abstract rule check: {words[0]} on {layer_name} is not read: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), boxes


def check_abstract(args, offset_um, pitch_um, width_um):
    """Check that no shape of the abstract's reserved layer lies on a reserved track."""
    print(f"abstract rule check: reading {args.lef}")
    if not os.path.exists(args.lef):
        sys.exit(f"abstract rule check: no LEF {args.lef}")
    (width, height), boxes = lef_shapes(args.lef, args.top, RESERVED_LAYER)
    layout = db.Layout()
    layout.dbu = 0.00025
    die = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    stripes, first, pitch, count, positions = reserved_stripes(layout, die, offset_um, pitch_um, width_um / 2)
    half = round(width_um / 2 / layout.dbu)

    # Write a bad copy instead, when asked
    if args.mutate:
        quarter = positions[len(positions) // 4]
        track = (quarter - first) // pitch
        box = f"RECT {(quarter - half) * layout.dbu:.4f} 100 {(quarter + half) * layout.dbu:.4f} 105 ;"
        with open(args.lef) as lef:
            text = lef.read()
        text = text.replace("  OBS\n", f"  OBS\n    LAYER {RESERVED_LAYER} ;\n     {box}\n", 1)
        with open(args.mutate, "w") as bad:
            bad.write(text)
        with open(os.path.join(os.path.dirname(os.path.abspath(args.mutate)), "lef_rules_expected.txt"), "w") as expected:
            expected.write("rectangles_on_reserved_tracks 1\n")
        print(f"abstract rule check: bad copy in {args.mutate}, box on track {track}")
        return 0

    # Overlap the shapes with the reserved footprints
    shapes = db.Region()
    for x_low, y_low, x_high, y_high in boxes:
        shapes.insert(db.Box(round(x_low / layout.dbu), round(y_low / layout.dbu),
                             round(x_high / layout.dbu), round(y_high / layout.dbu)))
    print(f"abstract rule check: {len(boxes)} {RESERVED_LAYER} rectangles, {len(positions)} of {count} tracks reserved")
    # A rectangle that only touches a footprint counts here too, since a top
    # wire on the track would then abut the obstruction.
    hits = []
    for polygon in shapes.interacting(stripes).each():
        box = polygon.bbox()
        track = ((box.left - half - first) // (RESERVED_PERIOD * pitch) + 1) * RESERVED_PERIOD
        hits.append(
            f"({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) "
            f"({box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}) on track {track}"
        )
    hits.sort()

    # Write the report
    # An abstract with no rectangle on the layer fails as well, since it would
    # leave the block's own M7 wires open to the top.
    lines = [
        f"lef {args.lef}",
        f"reserved_tracks {len(positions)} of {count} {RESERVED_LAYER}",
        f"rectangles_checked {len(boxes)}",
        f"rectangles_on_reserved_tracks {len(hits)}",
    ]
    lines += [f"  {hit}" for hit in hits[:OFFENDER_LIMIT]]
    if len(hits) > OFFENDER_LIMIT:
        lines.append(f"  ... {len(hits) - OFFENDER_LIMIT} more")
    failed = bool(hits) or not boxes
    lines.append("FAIL reserved_tracks" if failed else "PASS")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--lef", help="check the abstract's obstructions and pins instead")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="wseg")
    parser.add_argument("--mutate", metavar="FILE", help="write a copy with one M7 box on a reserved track, then stop")
    args = parser.parse_args()

    lyt = platform_file("KLayout", "asap7.lyt")
    tracks = platform_file("openRoad", "make_tracks.tcl")
    tech_lef = platform_file("lef", "asap7_tech_1x_201209.lef")
    start = time.time()

    # Find the layers and the grid in the kit
    # The metal is the drawn layer and its pin purpose, as the layer map
    # that the GDS was written with names them.
    layer_map = kit_layer_map(lyt)
    metal = [layer_map[name] for name in (RESERVED_LAYER, RESERVED_LAYER + ".PIN") if name in layer_map]
    if RESERVED_LAYER not in layer_map or "DIEAREA" not in layer_map:
        sys.exit(f"gds rule check: no {RESERVED_LAYER} or DIEAREA in the layer map of {lyt}")
    die_layer = layer_map["DIEAREA"]
    offset_um, pitch_um = kit_tracks(tracks, RESERVED_LAYER)
    width_um = kit_width(tech_lef, RESERVED_LAYER)
    names = " ".join(f"{number}/{datatype}" for number, datatype in metal)
    print(f"gds rule check: {RESERVED_LAYER} is {names}, grid offset {offset_um} um, pitch {pitch_um} um")
    if args.lef:
        return check_abstract(args, offset_um, pitch_um, width_um)

    # Read the stream
    if not os.path.exists(args.gds):
        sys.exit(f"gds rule check: no GDS {args.gds}")
    print(f"gds rule check: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds rule check: no top cell {args.top}")
    die = die_box(layout, top, die_layer)
    stripes, first, pitch, count, positions = reserved_stripes(layout, die, offset_um, pitch_um, width_um / 2)
    half = round(width_um / 2 / layout.dbu)
    print(
        f"gds rule check: die {die.width() * layout.dbu:.3f} x {die.height() * layout.dbu:.3f} um, "
        f"{len(positions)} of {count} tracks reserved, {width_um} um wide"
    )

    # Write a bad copy instead, when asked
    if args.mutate:
        middle = positions[len(positions) // 2]
        y = die.center().y
        index = layout.layer(*layer_map[RESERVED_LAYER])
        top.shapes(index).insert(db.Box(middle - half, y, middle + half, y + round(5 / layout.dbu)))
        layout.write(args.mutate)
        track = (middle - first) // pitch
        with open(os.path.join(os.path.dirname(os.path.abspath(args.mutate)), "gds_rules_expected.txt"), "w") as expected:
            expected.write(f"on track {track}\n")
        print(f"gds rule check: bad copy in {args.mutate}, box on track {track}")
        return 0

    # Gather the metal and overlap it with the reserved footprints
    # Touching a footprint's edge is not counted, only an overlap of area.
    shapes = db.Region()
    for number, datatype in metal:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
    print(f"gds rule check: {shapes.count()} {RESERVED_LAYER} shapes")
    offenders = shapes.overlapping(stripes)
    hits = []
    for polygon in offenders.each():
        box = polygon.bbox()
        track = ((box.left - half - first) // (RESERVED_PERIOD * pitch) + 1) * RESERVED_PERIOD
        hits.append(
            f"({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) "
            f"({box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}) on track {track}"
        )
    hits.sort()

    # Write the report
    lines = [
        f"gds {args.gds}",
        f"layers {names}",
        f"reserved_tracks {len(positions)} of {count} {RESERVED_LAYER}",
        f"shapes_checked {shapes.count()}",
        f"shapes_on_reserved_tracks {len(hits)}",
    ]
    lines += [f"  {hit}" for hit in hits[:OFFENDER_LIMIT]]
    if len(hits) > OFFENDER_LIMIT:
        lines.append(f"  ... {len(hits) - OFFENDER_LIMIT} more")
    lines.append("FAIL reserved_tracks" if hits else "PASS")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.report)[0] + "_offenders.txt", "w") as every:
        every.write("".join(f"reserved_track {hit}\n" for hit in hits))
    print("\n".join(lines))
    print(f"gds rule check: report in {args.report}, {time.time() - start:.0f} s")
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main())
