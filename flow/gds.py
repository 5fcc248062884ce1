"""Streams a routed DEF to GDS with KLayout and puts the cells' own layouts in place of their LEF views."""
import re
import sys
from pathlib import Path

import klayout.db as db

# Memories of the platform have no layout: they stay as their LEF views (outline, pins, obstructions)
ALLOWED_EMPTY = re.compile(r"^fake")


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO (\S+)", Path(path).read_text(), re.M))
    return names


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gds.py DEF GDS PLATFORM [MEMORY...]")
    def_file, gds_file, platform = sys.argv[1:4]
    platform = Path(platform)
    memories = sys.argv[4:]

    tech = db.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options
    # The layer map comes from the platform's technology; the LEF paths are given in full, because the
    # technology counts them from the DEF's folder and a GDS streamed from elsewhere would lose its vias
    lefs = [str(platform / "lef" / "asap7_tech_1x_201209.lef")]
    lefs += [str(path) for path in sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))]
    lefs += [str(platform / "lef" / f"{name}.lef") for name in memories]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    cells = db.Layout()
    for path in sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")):
        cells.read(str(path))

    macros = lef_macros(lefs[1:])
    replaced = 0
    kept_empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = cells.cell(cell.name)
        if source is None:
            (kept_empty if ALLOWED_EMPTY.match(cell.name) else missing).append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    print(f"cells with their own layout: {replaced}")
    print(f"memories kept as LEF views: {' '.join(sorted(kept_empty))}")
    if missing:
        print(f"cells without a layout: {' '.join(sorted(missing))}")
        return 1
    layout.write(gds_file)
    print(f"wrote {gds_file} (top cell {top.name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
