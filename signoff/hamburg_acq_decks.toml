include = "signoff/hamburg_acq.limits.toml"
design = "design.json"
name = "hamburg_acq_decks"

# the kit's extra and density rules on the layout of the main configuration, run on their own because
# the extra rules take one core for hours at this size; another build folder with -D flow=DIR
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/hamburg_acq.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[decks]
extra_rules = true
density = true

[[mode]]
name = "func"
sdc = ["constraints/hamburg_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hamburg_acq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
