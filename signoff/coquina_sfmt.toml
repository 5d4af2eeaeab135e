include = "signoff/coquina_sfmt.limits.toml"
design = "design.json"

[files]
synth = "build/synth/coquina_sfmt.v"
def = "build/flow/results/ihp-sg13g2/coquina_sfmt/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/coquina_sfmt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops and chain links are inserted after the floorplan; the chain tails are the status flags that the RTL already drives onto scan_out"
