# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# ABC_AREA = 1 selects the flow's area script (abc_area.script) rather than its speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9708
export LIB_FILES = $(SLOW_LIB_FILES)

# Drop the buffers that ABC adds, so that repair starts from plain logic.
export REMOVE_ABC_BUFFERS = 1
