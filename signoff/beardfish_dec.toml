include = ["signoff/beardfish_dec.limits.toml", "signoff/power_sources.toml", "signoff/beardfish_dec_common.toml"]

# Flow variants: make builds base and repairs it into eco; -D reads another pair
[vars]
flow = "base"
final = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/beardfish_dec/$flow/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beardfish_dec/$final/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beardfish_dec/$final/6_final.gds"
