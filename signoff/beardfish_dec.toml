include = ["signoff/beardfish_dec.limits.toml", "signoff/power_sources.toml", "signoff/beardfish_dec_common.toml"]

# Release 1.3: make rebuilds release 1.2's database as variant eco and patches the first-frame marker
# into it in metal as variant marker (eco/marker); -D reads other variants
[vars]
base = "eco"
patched = "marker"
synth = "marker_synth"

# The patched database, and the synthesized netlist of rtl/ that equivalence proves it against
[files]
synth = "build/flow/results/ihp-sg13g2/beardfish_dec/$synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beardfish_dec/$patched/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beardfish_dec/$patched/6_final.gds"

# A metal-only change: the base layers, ports and outline of release 1.2 stay, and so does every mask
# that the patch must not touch (the specification's section Spare cells and metal-only ECOs)
[frozen]
start = "build/flow/results/ihp-sg13g2/beardfish_dec/$base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 moves two register data pins of release 1.2's base layers onto an existing net and routes only the two nets it touches"
