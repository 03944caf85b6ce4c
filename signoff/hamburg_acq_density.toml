include = "signoff/hamburg_acq.limits.toml"
design = "design.json"
name = "hamburg_acq_density"

# the kit's density rules with the main rules on the layout of the main configuration, without the
# extra rules, which took one core for over 180 minutes at this size; another build folder with -D flow=DIR
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/hamburg_acq.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[decks]
extra_rules = false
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
