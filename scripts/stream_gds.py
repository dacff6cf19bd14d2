import argparse
import re
import sys

import klayout.db as db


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

    # Cells are kept as instances of the kit's own layouts.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    # Macros without a layout of their own stay as empty cells, so that
    # only the kit's view of them counts.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    have_layout = {cell.name for library in libraries for cell in library.each_cell()}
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

    top = layout.top_cell()
    vias = sum(1 for index in layout.layer_indexes()
               if layout.get_info(index).layer in (21, 25, 35, 45, 55)
               for _ in top.begin_shapes_rec(index))
    if vias == 0:
        sys.exit("stream_gds: the merged layout has no vias")

    layout.write(args.output)
    print(f"stream_gds: {top.name}, {layout.cells()} cells, {vias} via shapes, {args.output}")


if __name__ == "__main__":
    main()
