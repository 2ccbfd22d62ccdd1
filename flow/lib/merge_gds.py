# KLayout script: the final DEF and the layouts of its cells and macros as one GDS.
# Run as: klayout -zz -r merge_gds.py -rd def_file=DEF -rd out=GDS
import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# The technology's LEF paths count from the DEF's folder, so every LEF is named in full here
# and the map file by its absolute path.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False


def view(kind, name, kit_folder):
    """The platform's view, which sign-off reads too, else the kit's"""
    path = os.path.join(platform, kind, name)
    return path if os.path.exists(path) else os.path.join(kit, kit_folder, kind, name)


lefdef.lef_files = [view("lef", "sg13g2_tech.lef", "sg13g2_stdcell"),
                    view("lef", "sg13g2_stdcell.lef", "sg13g2_stdcell")] + \
                   [view("lef", macro + ".lef", "sg13g2_sram") for macro in macros]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the same name. The SRAMs share their bit-cell kit,
# which is read once per file and merged by name.
cells = [view("gds", "sg13g2_stdcell.gds", "sg13g2_stdcell")] + \
        [view("gds", macro + ".gds", "sg13g2_sram") for macro in macros]
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells:
    layout.read(path, merge)

# The kit's SRAM views hold empty placeholder cells of the bit-cell kit
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_")]
if missing:
    raise SystemExit("cells without a layout: " + " ".join(sorted(missing)[:20]))

# No timestamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("wrote " + out)
