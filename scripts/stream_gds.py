import argparse
import re
import sys

import klayout.db as db


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# Boxes and polygons are both read as polygons, since the DEF reader and a
# GDS file keep the same rectangle in different forms.
def cell_content(layout, name):
    cell = layout.cell(name)
    content = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            polygon = shape.polygon
            content.add((info.layer, info.datatype, str(polygon if polygon is not None else shape)))
    content.update((layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in cell.each_inst())
    return content


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="^$")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, so
    # the LEF list is given in full here, or the vias would be lost.
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

    # cell libraries and hardened blocks
    # A layout whose only top cell is a macro of the design is a hardened
    # block. It already holds its own copies of the kit's cells, so it is
    # read over the streamed design afterwards rather than handed to the DEF
    # reader, which would bring those cells in a second time as NAME$1.
    libraries = []
    blocks = []
    for path in args.gds:
        library = read_layout(path)
        tops = library.top_cells()
        if len(tops) == 1 and tops[0].name in macros:
            blocks.append((path, library))
        else:
            libraries.append(library)
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    # Macros without a layout of their own stay as empty cells, so that
    # only the kit's view of them counts.
    have_layout = {cell.name for library in libraries for cell in library.each_cell()}
    have_layout.update(library.top_cell().name for _, library in blocks)
    empty = re.compile(args.empty)
    missing = []
    for cell in layout.each_cell():
        if cell.name not in macros or cell.name in have_layout:
            continue
        if empty.search(cell.name):
            cell.clear_shapes()
            cell.clear_insts()
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("stream_gds: no layout for " + ", ".join(sorted(missing)))

    # block layouts
    # Cells of the same name replace the design's, which is safe only where
    # both are the same layout. The block's own cell replaces the LEF
    # outline that the DEF reader drew.
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path, library in blocks:
        block_name = library.top_cell().name
        if library.dbu != layout.dbu:
            sys.exit(f"stream_gds: {path} has a database unit of {library.dbu}, the design {layout.dbu}")
        if layout.cell(block_name) is None:
            sys.exit(f"stream_gds: {block_name} of {path} is not placed in the design")
        differing = [cell.name for cell in library.each_cell()
                     if cell.name != block_name and layout.cell(cell.name) is not None
                     and cell_content(layout, cell.name) != cell_content(library, cell.name)]
        if differing:
            sys.exit(f"stream_gds: {path} and the design draw these cells differently: "
                     + ", ".join(sorted(differing)))
        layout.read(path, overwrite)

    if len(layout.top_cells()) != 1:
        sys.exit("stream_gds: the merged layout has top cells " + ", ".join(c.name for c in layout.top_cells()))
    copies = [cell.name for cell in layout.each_cell() if re.search(r"\$\d+$", cell.name)]
    if copies:
        sys.exit("stream_gds: cells come in twice: " + ", ".join(sorted(copies)[:10]))

    top = layout.top_cell()
    vias = sum(1 for index in layout.layer_indexes()
               if layout.get_info(index).layer in (21, 25, 35, 45, 55)
               for _ in top.begin_shapes_rec(index))
    if vias == 0:
        sys.exit("stream_gds: the merged layout has no vias")

    # A stream of the same layout gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"stream_gds: {top.name}, {sum(1 for _ in layout.each_cell())} cells, {vias} via shapes, {args.output}")


if __name__ == "__main__":
    main()
