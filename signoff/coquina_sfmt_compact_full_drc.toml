# the kit's extra DRC rules on the closed layout, run once outside the release bar
include = "signoff/coquina_sfmt_compact.limits.toml"
name = "coquina_sfmt_compact_full_drc"
design = "design.json"
# no time-out may end the extra rules, which run on one core
patience = 20

[files]
synth = "build/synth/coquina_sfmt.v"
def = "build/flow/results/ihp-sg13g2/coquina_sfmt/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/coquina_sfmt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[decks]
extra_rules = true
