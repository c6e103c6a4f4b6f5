include = "signoff/clearwing_sorter.limits.toml"
design = "design.json"
patience = 2

# The flow variants that are judged, for example -D variant=t2 -D shank=r1
[vars]
variant = "base"
shank = "base"

[files]
synth = "build/flow/clearwing_sorter/results/ihp-sg13g2/clearwing_sorter/$variant/1_2_yosys.v"
odb = "build/flow/clearwing_sorter/results/ihp-sg13g2/clearwing_sorter/$variant/6_final.odb"
gds = "build/flow/clearwing_sorter/results/ihp-sg13g2/clearwing_sorter/$variant/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/clearwing_sorter.sdc"]

[[mode]]
name = "aging"
sdc = ["constraints/clearwing_sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clearwing_sorter.sdc"]

# PORT BUDGETS

# Shift keeps about each interface's share of the 40 ns period.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [20.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [16.0, 16.0]
output_ns = [16.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# The tester drives and strobes each chain a quarter of its clock's period
# from the edge; the clk_core chains bind in func and aging.
[[timing.port]]
name = "scan_*"
modes = ["func", "aging"]
input_ns = [0.0, 2.1185]
output_ns = [0.0, 2.1185]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clocks and the asynchronous resets have a driver and no budget.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "shank_sorter"
lef = "build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$shank/shank_sorter.lef"
gds = "build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$shank/6_final.gds"
lib = { slow = "build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$shank/shank_sorter_slow.lib", typical = "build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$shank/shank_sorter_typ.lib", fast = "build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$shank/shank_sorter_fast.lib" }

# DECKS
# The kit's main rules only: its extra rules are left out, as at a release
# of over 10,000 cells. On the partition, a quarter of the top's area, the
# extra rules' latch-up deck alone took 2 h 16 min, and at the top two of
# the extra decks held 14 GB each. The partition's own run checks the extra
# rules on its layout; the top's channels and strips are not checked by them.
[decks]
extra_rules = false

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_reset_control.u_core_in_reg.meta"]
reason = "the core reset as a level into clk_reg through a cw_sync2, where the register side withdraws a forwarded request synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n"]
to = ["u_reset_control.u_smp_in_core.meta"]
reason = "the sample reset as a level into clk_core through a cw_sync2, where it clears the merge synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_reg_n"]
modes = ["func", "aging"]
reason = "outside pins, asserted asynchronously; each reaches only the two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_reg.request*", "u_reg_port_core.acknowledge*"]
reason = "four-phase request and acknowledge levels of the register port, each through a cw_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_reg.command_*", "u_register_block.access_rdata*"]
reason = "command and read data have no reset and are held from before the level that covers them rises until after the other side has taken them, also across a reset of either side; each is taken only on the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["u_reset_control.release_stages*"]
to = ["u_shank*"]
reason = "released partition resets; inside shank_sorter each reaches the other clock only as a level through a cw_sync2, which the partition's own sign-off checks"

# TEST

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports stand in the RTL with the top's chain outputs tied low"

# COVERAGE

[[coverage.exclude]]
module = "shank_config"
text = ["default: begin"]
reason = "state has three bits and five codes, IDLE to WINDOW_DATA, and every assignment writes one of them, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "shank_scheduler"
text = ["default: begin"]
reason = "state has four bits and nine codes, IDLE to CLOSE, and every assignment writes one of them, so codes 9 to 15 never occur"

[[coverage.exclude]]
module = "shank_window"
text = ["shadow_count <= shadow_push ? 4'd1 : 4'd0;"]
reason = "a shadow word never arrives in the cycle of a shadow load: the first unit of a run waits for a full shadow, and later units are fetched about six cycles ahead of their load, which only a ring store can delay, by one cycle and at most once a sample slot (61 cycles); the least margin seen over every run is five cycles"
