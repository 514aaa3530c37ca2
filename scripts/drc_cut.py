# Layout cut for DRC deck timing
import sys
import collections
import os
import klayout.db as db

args = [a for a in sys.argv[1:] if not a.startswith("--")]
merge_fill = "--merge-fill" in sys.argv
if len(args) != 6:
    sys.exit("usage: drc_cut.py IN.gds OUT.gds X Y WIDTH HEIGHT [--merge-fill]")
source, target = args[0], args[1]
x, y, width, height = (float(a) for a in args[2:])

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
print(f"drc_cut: read {source}, top cell {top.name}")

# Merge abutting 1- and 2-site fillers, widest first, as filler_placement lays them
if merge_fill:
    kit = db.Layout()
    kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    widths = [("sg13g2_fill_8", 8), ("sg13g2_fill_4", 4), ("sg13g2_fill_2", 2), ("sg13g2_fill_1", 1)]
    masters = {}
    for name, _ in widths:
        cell = layout.cell(name)
        if cell is None:
            cell = layout.create_cell(name)
            cell.copy_tree(kit.cell(name))
        masters[name] = cell.cell_index()

    site = int(round(0.48 / layout.dbu))
    rows = collections.defaultdict(list)
    for inst in list(top.each_inst()):
        sites = {"sg13g2_fill_1": 1, "sg13g2_fill_2": 2}.get(inst.cell.name)
        if sites and inst.trans.angle == 0:
            trans = inst.trans
            rows[(trans.disp.y, trans.is_mirror())].append((trans.disp.x, sites))
            inst.delete()

    before = sum(len(row) for row in rows.values())
    after = 0
    for (row_y, mirror), row in rows.items():
        row.sort()
        index = 0
        while index < len(row):
            start, run = row[index]
            while index + 1 < len(row) and row[index + 1][0] == start + run * site:
                index += 1
                run += row[index][1]
            position = start
            for name, sites in widths:
                while run >= sites:
                    top.insert(db.CellInstArray(masters[name], db.Trans(0, mirror, position, row_y)))
                    position += sites * site
                    run -= sites
                    after += 1
            index += 1
    print(f"drc_cut: {before} fillers merged into {after}")

# Cut the window
window = db.DBox(x, y, x + width, y + height).to_itype(layout.dbu)
cut = layout.cell(layout.clip(top.cell_index(), window))
name = top.name
top.name = name + "_uncut"
cut.name = name
options = db.SaveLayoutOptions()
options.add_cell(cut.cell_index())
layout.write(target, options)
print(f"drc_cut: wrote {target}, {width} x {height} um at ({x}, {y})")
