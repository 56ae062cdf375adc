import os
import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Activ, which a cell drawn from its LEF lacks
ACTIV = (1, 0)


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

    # the layout from the DEF, each cell from the kit's GDS. The map file puts
    # pins on datatype 2 and their names on 25, where the decks look for them.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                       [os.path.join(sram_views, "lef", sram + ".lef") for sram in SRAMS]
    config.macro_layout_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
                                [os.path.join(sram_views, "gds", sram + ".gds") for sram in SRAMS]
    config.macro_resolution_mode = 0
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # every placed cell must have come with its drawing, not the LEF's outline
    activ = layout.find_layer(*ACTIV)
    missing = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(config.via_cellname_prefix):
            continue
        if activ is None or cell.bbox_per_layer(activ).empty():
            missing.add(cell.name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    layout.write(gds_file)
    print(f"gds: {top.name}, {top.child_instances()} instances, {gds_file}")


if __name__ == "__main__":
    main()
