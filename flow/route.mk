# Routing settings

# Fill with filler cells only, because the kit's decap cells used as fill break Metal1 rules beside
# some cells. The widest filler goes first: each filler cell carries a substrate tie abutting an
# n-type active island, and the kit's latch-up rules (LU.c, LU.c1) grow a region along every tie
# row, so their run time follows the number of fill cells. On a 500 x 500 um cut of the final
# layout, the latch-up deck took 358 s with 2- and 1-site fillers and 26 s with 8-, 4-, 2- and
# 1-site fillers (one thread, flat, as the sign-off runs it).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
