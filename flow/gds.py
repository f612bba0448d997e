# ==============================================================================
# gds.py : final layout merged with the cell and block layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty")
    args = parser.parse_args()

    # Layout from the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_fills = True
    lefdef.dbu = technology.dbu
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"gds: {len(top_cells)} top cells in {args.def_file}")
    top = top_cells[0]

    # Cell layouts
    # Each cell that the DEF placed is cleared and filled from the first GDS
    # file that holds it, so the LEF abstracts never reach the output.
    sources = {}
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for cell in source.each_cell():
            sources.setdefault(cell.name, (source, cell))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    emptied = []
    for cell_index in list(top.each_child_cell()):
        cell = layout.cell(cell_index)
        if cell.name in sources:
            source, source_cell = sources[cell.name]
            cell.clear()
            cell.copy_tree(source_cell)
        elif allowed and allowed.fullmatch(cell.name):
            cell.clear()
            emptied.append(cell.name)
        elif cell.is_library_cell() or cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
            continue
        else:
            missing.append(cell.name)

    via_like = [name for name in missing if re.search(r"via|VIA", name)]
    missing = [name for name in missing if name not in via_like]
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)[:20]))

    layout.write(args.out_file)
    print(f"gds: {args.out_file} written, {len(sources)} cells available, "
          f"{len(emptied)} left empty ({', '.join(sorted(set(emptied)))})")


if __name__ == "__main__":
    main()
