include = "signoff/shank_sorter.limits.toml"
design = "designs/shank_sorter.json"

# The flow variant that is judged, for example -D variant=r1
[vars]
variant = "base"

[files]
synth = "build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$variant/1_2_yosys.v"
odb = "build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$variant/6_final.odb"
gds = "build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$variant/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/shank_sorter.sdc"]

[[mode]]
name = "aging"
sdc = ["constraints/shank_sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shank_sorter.sdc"]

# PORT BUDGETS

# The top's register, buffers and wire take half the clk_core period on the
# configuration bus and the event ports, and a quarter on the resets, whose
# release stages sit beside the partition.
[[timing.port]]
name = "cfg_*"
modes = ["func", "aging"]
input_ns = [0.0, 4.237]
output_ns = [0.0, 4.237]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["func", "aging"]
input_ns = [0.0, 4.237]
output_ns = [0.0, 4.237]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_*"
modes = ["func", "aging"]
input_ns = [0.0, 2.1185]
driver = "sg13g2_buf_2"

# The top's 65 ns sample budget plus 2 ns for its port buffer and the south strip.
[[timing.port]]
name = "smp_*"
modes = ["func", "aging"]
input_ns = [65.0, 67.0]
driver = "sg13g2_buf_2"

# Shift keeps the same shares of the 40 ns period.
[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [20.0, 22.0]
driver = "sg13g2_buf_2"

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

# The clocks come from the top's tree, taken as a small buffer here.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

# MEMORIES

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# TEST

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports stand in the RTL with outputs tied low"

# STRUCTURE

[[allow]]
what = "latch"
names = ["u_template_bank.template*.u_entry.q*", "u_mac_array.lane*.u_result.q*",
         "u_event_queue.u_release_entries.q*", "u_map_read.taken_entry*.u_minus.q*"]
reason = "seldom-written stores are latch words behind gates on the inverted clock, each closing on the edge where a flip-flop with the same enable would sample (specification, Latch words)"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_front.write_gray*", "u_sample_front.write_*[2]", "u_ring_writer.read_gray*", "u_ring_writer.read_*[2]"]
reason = "Gray-coded pointers of the sample FIFO, each bit through a cw_sync2 and a third stage; a reset clears a pointer in several bits at once, and the third stage holds that from the other side until its own synchronous clear; bit 2 of a Gray pointer equals bit 2 of its binary count, so synthesis may keep either register for it, and the lower binary bits are not named"

[[crossing]]
scheme = "qualified"
from = ["u_sample_front.entry*"]
reason = "sample FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_core_in_smp.meta"]
reason = "the core reset as a level into clk_smp through a cw_sync2, where it clears the sample side of the FIFO synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n"]
to = ["u_smp_in_core.meta"]
reason = "the sample reset as a level into clk_core through a cw_sync2, where it clears the ring writer, the scheduler, the subtractor's control and the event queue synchronously"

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
