# Density rules on the final GDS
include = ["signoff/beardfish_dec.toml"]
name = "beardfish_dec_density"

# Run with --only drc, as a measurement for chip integration. The rules are global over a die
# and TopMetal2 is left to the chip, so the unfilled block fails them until the chip's fill.
[decks]
density = true
