# Spare cells that the patch uses, one a line
spare_c0r3b_dff_0
spare_c0r3b_nor2_0
spare_c0r3b_inv_0
