include = ["signoff/beardfish_dec.limits.toml", "signoff/power_sources.toml", "signoff/beardfish_dec_common.toml"]
name = "beardfish_dec_eco_rehearsal"

# The released database that the ECO starts from: make builds it as variant eco; -D base reads another
[vars]
base = "eco"

# The rehearsal ECO (eco/rehearsal): its resynthesized RTL, and the patched database that make eco-metal
# writes from the released one
[files]
synth = "build/flow/results/ihp-sg13g2/beardfish_dec/rehearsal_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beardfish_dec/rehearsal/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beardfish_dec/rehearsal/6_final.gds"

# A metal-only change: the base layers, ports and outline of the released database stay, and so does
# every mask from TopVia1 up, so only Metal1 to Metal5 and Via1 to Via4 may change (the specification's
# section Spare cells and metal-only ECOs)
[frozen]
start = "build/flow/results/ihp-sg13g2/beardfish_dec/$base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the patch connects spare cells placed in the released base layers and routes only the nets it touches"
