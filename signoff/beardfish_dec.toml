include = "signoff/beardfish_dec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/beardfish_dec/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beardfish_dec/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beardfish_dec/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/beardfish_dec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beardfish_dec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en and test_mode are 0 in functional mode"
