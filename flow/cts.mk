# Clock tree settings

# The clk_core tree is designed: flow/clock_trunk.tcl takes the SRAM clock pins off the port net, builds
# the trunk, the clock-gate copies, the taps and the SRAM leaves, and hands the tree builder only the
# tap nets, the gated nets and the clk_link nets (it appends -clk_nets to CTS_ARGS). Liberty's fanout
# limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. The tree takes only the
# generated clock buffers (drive 2 and up), and no dummy loads, which would be sg13g2_inv_1 on clock
# nets. CTS_ARGS replaces the stock arguments, so each is given here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Build with the two smallest clock buffers, which flow/clock_feeders.tcl then sizes by load.
# Left to choose, the tree builder took sg13g2_buf_16 as root, sink and characterization buffer
# (CTS-0050, CTS-0051, CTS-0049) for every net: it sizes the sink buffer for a wire as long as the
# core's long side (3.0 mm, about 0.52 pF) against a derated max_capacitance, which no buffer meets,
# and then takes the one with the largest limit.
CTS_SMALL_BUFS = $(wordlist 1,2,$(CTS_BUF_LIST))
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_SMALL_BUFS)} \
	-root_buf $(firstword $(CTS_BUF_LIST)) -tree_buf $(firstword $(CTS_BUF_LIST)) \
	-sink_clustering_buffer $(firstword $(CTS_BUF_LIST)) -dont_use_dummy_load

# The tree is repaired in POST_CTS_TCL, after the constraints are read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk_post.tcl

# Cells that the cell list bars from clock nets, checked after repair
export CLOCK_BANNED_CELLS := $(shell cat $(CELL_LIST_DIR)/clock_banned.txt)
