# Beardfish-DEC sign-off settings shared by the release and ECO configurations

design = "design.json"

# Tool time-outs three times the default, for the layout deck checks on 6 mm2
patience = 3

# The kit's own SRAM Liberty: the flow platform's copy gives the outputs a max_capacitance of 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# Port budgets that the locked limits leave to the project, derived in the specification's
# section Timing budgets: scan ports get half the period each way, and in shift mode the stream
# ports keep their functional share (65% and 45%) of the 40 ns tester clock.
[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.854]
output_ns = [0.0, 4.854]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 26.0]
output_ns = [0.0, 26.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 26.0]
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock, reset and test pins come from the same kind of buffer as the streams
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Clock-domain crossings, as the specification's sections Output FIFO and Resets give them
[[crossing]]
scheme = "synchroniser"
from = ["u_out.u_afifo.publish_gray", "u_out.u_afifo.publish_count[5]", "u_out.u_afifo.read_gray", "u_out.restart_token", "u_out.u_afifo.ack_token"]
reason = "the FIFO's burst count and word read pointer cross in Gray code, the restart token and its acknowledge are single bits, each through a two-flop synchronizer; synthesis merges the count's top bit with its Gray bit"

[[crossing]]
scheme = "qualified"
from = ["u_out.u_afifo.g_word[*].word", "u_out.u_afifo.g_entry[*].entry"]
reason = "FIFO words and burst entries are written on clk_core and read on clk_link only once the synchronized burst count covers the whole burst"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
reason = "each reset reaches its registers only through a two-flop synchronizer in their own clock: the core reset and the core copy of the link reset are asserted and released through theirs, so no core register is cleared out of step with clk_core; the link reset is asserted directly on the link side, where the only registers it does not clear (the beat data and channel) are loaded on the edge that raises m_axis_tvalid, and released through its synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_link_n"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives every register's reset from the pins; both resets are held inactive while the chains shift"

# The outline frozen with the RTL (the specification's section Floorplan)
[[goal]]
figure = "core_width_um"
min = 3007.67
max = 3007.69

[[goal]]
figure = "core_height_um"
min = 2003.39
max = 2003.41

# Release 1.1 (the specification's section Buffer sizes and feeders): the clock power recovered from
# the tree, with no timing margin given away for it
[[goal]]
figure = "power_mw"
max = 42.0

[[goal]]
figure = "clock_power_mw"
max = 10.0

[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.05
