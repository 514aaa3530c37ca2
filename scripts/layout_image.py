# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    layout_file = sys.argv[1]
    image_file = sys.argv[2]
    lefs = sys.argv[3:]

    # Read a DEF with its LEF views, or a GDS as it is
    options = db.LoadLayoutOptions()
    if layout_file.endswith(".def"):
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = lefs
        config.produce_cell_outlines = True
        config.cell_outline_layer = "OUTLINE (255/0)"
        # Leave out the power grid, which would hide the cells
        config.produce_special_routing = False
        options.lefdef_config = config
    print(f"layout_image: reading {layout_file}")
    view = lay.LayoutView()
    view.load_layout(layout_file, options, True)
    view.max_hier()
    view.zoom_fit()

    # Save at a size that shows the macros and the rows
    view.save_image(image_file, 1200, 820)
    print(f"layout_image: wrote {image_file}")
    if not os.path.exists(image_file):
        sys.exit("layout_image: no image written")

main()
