# The speed grade B146's routed layout against the kit's extra DRC rules, which the main
# configuration leaves out above 10,000 cells. Run with --only drc on its own.
include = ["signoff/penola_dsc_b146.limits.toml", "signoff/penola_dsc.power.toml"]
design = "build/b146/design.json"
patience = 3

[files]
def = "build/extra_drc_b146/6_final.def"
gds = "build/extra_drc_b146/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[decks]
extra_rules = true
