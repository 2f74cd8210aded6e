"""GDS merge"""

import argparse
import os
import sys

import klayout.db as db

# Layer that the platform's map gives cell and die outlines
BOUNDARY_LAYER = 235


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png")
    parser.add_argument("--top", default="wseg")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    macros = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")
    macro_lefs = [os.path.join(lef_dir, f"{name}.lef") for name in macros]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

    # Read the DEF with the kit's layer map
    # The layer map and reader settings come from the platform's technology
    # file. LEF paths are given in full, since the file's own are relative.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top} in {args.def_file}")

    # Replace the cells' LEF views by their layouts
    # Cells that the kit's GDS has take its layout. The SRAMs have none and
    # keep only their outline, as black boxes. Their LEF pins and supply
    # stripes drawn in metal broke the deck's M4 width and spacing rules
    # inside the abstract (24 nm pins 24 nm from the stripes).
    library = db.Layout()
    for path in cell_gds:
        library.read(path)
    replaced = 0
    abstract = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = library.cell(cell.name)
        if source is None:
            if cell.name in macros:
                abstract.append(cell.name)
                for index in layout.layer_indexes():
                    if layout.get_info(index).layer != BOUNDARY_LAYER:
                        cell.shapes(index).clear()
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    print(f"gds: {replaced} cells from the kit's GDS, {len(abstract)} kept as outlines: {' '.join(sorted(abstract))}")

    # Check that every placed cell has a view
    names = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
    empty = sorted(name for name in names if layout.cell(name).is_empty() and name not in abstract)
    if empty:
        sys.exit(f"gds: cells with no layout: {' '.join(empty[:20])}")

    # Write the stream
    layout.write(args.gds)
    print(f"gds: wrote {args.gds}, {top.child_instances()} instances, database unit {layout.dbu} um")

    # Draw the routed layout
    if args.png:
        import klayout.lay as lay

        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(args.gds, True)
        view.max_hier_levels = 1
        view.zoom_fit()
        view.save_image(args.png, 1600, 1250)
        print(f"gds: wrote {args.png}")


if __name__ == "__main__":
    main()
