import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[])
    options = parser.parse_args()

    # DEF with the layer map of the kit's technology file, and every LEF by its full path
    technology = db.Technology()
    technology.load(options.tech)
    reading = technology.load_layout_options
    reading.lefdef_config.lef_files = options.lef
    reading.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, reading)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"gds: {options.top} is not in {options.def_file}")

    # cells drawn by LEF only are emptied, then filled from the streams
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for stream in options.gds:
        layout.read(stream)

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in options.allow_empty):
            print(f"gds: {cell.name} has no drawn view, left empty")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("gds: no drawn view for " + " ".join(sorted(missing)))

    # only the design's own hierarchy is written
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    writing = db.SaveLayoutOptions()
    writing.format = "GDS2"
    layout.write(options.out, writing)
    print(f"gds: wrote {options.out}, {len(list(top.each_inst()))} instances in {options.top}")


if __name__ == "__main__":
    main()
