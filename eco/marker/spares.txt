# Spare cells that the patch uses, one a line
# None: the patch moves two flop data pins onto an existing net.
