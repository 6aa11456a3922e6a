# -----------------------------------------------------------------------------
# gds_merge.py  Final DEF merged with cell and SRAM layouts
# -----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

TOP = "bude_chn"

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
cell_gds = os.path.join(platform, "gds", "sg13g2_stdcell.gds")


def find_view(master, kind):
    # The platform's view of a macro first, the kit's second, as the layout read them
    for folder in (platform, sram):
        path = os.path.join(folder, kind, f"{master}.{kind}")
        if os.path.exists(path):
            return path
    sys.exit(f"GDS-FAIL no {kind} view of {master}")


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]

    # Macros of the layout, read from the DEF's components
    with open(def_file) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    macros = sorted({name for name in re.findall(r"^\s+- \S+ (RM_IHPSG13_\S+)", components, re.M)})
    if not macros:
        sys.exit("GDS-FAIL no SRAM macro in the DEF")

    # LEF paths are given in full: the technology file's own list counts from
    # the DEF's folder, and a DEF read from elsewhere then loses its vias
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [find_view(m, "lef") for m in macros]

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"GDS-FAIL no cell {TOP} in the DEF")

    # Cells from LEF are outlines only: empty them and take their layout from
    # GDS, keeping the vias that the DEF reader made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in [cell_gds] + [find_view(m, "gds") for m in macros]:
        print(f"reading {gds}")
        layout.read(gds)

    # Top cell and what it uses, nothing else
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(TOP)
    merged_top.copy_tree(top)

    empty = [cell.name for cell in merged.each_cell()
             if cell.cell_index() != merged_top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA_")]
    # The kit's SRAM bit cells carry no shapes of their own
    empty = [name for name in empty if not re.match(r"RM_IHPSG13_\dP_BITKIT_", name)]
    if empty:
        sys.exit(f"GDS-FAIL {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if not vias:
        sys.exit("GDS-FAIL the DEF gave no vias")
    # No dates in the header, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(gds_file, options)
    print(f"wrote {gds_file}: {merged.cells()} cells, {vias} via cells")


if __name__ == "__main__":
    main()
