# the kit's extra DRC rules on the layout of the stream-loss change, run once outside the release bar
include = "signoff/coquina_sfmt.limits.toml"
name = "coquina_sfmt_eco_full_drc"
design = "build/eco/src/design.json"
# no time-out may end the extra rules, which run on one core
patience = 20

[files]
synth = "build/eco/synth/coquina_sfmt.v"
def = "build/flow/results/ihp-sg13g2/coquina_sfmt/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/coquina_sfmt/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[decks]
extra_rules = true
