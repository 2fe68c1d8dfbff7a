include = "signoff/hbmc_channel.limits.toml"
design = "designs/hbmc_channel.json"

[files]
synth = "build/flow/hbmc_channel/results/asap7/hbmc_channel/base/1_2_yosys.v"
odb = "build/flow/hbmc_channel/results/asap7/hbmc_channel/base/6_final.odb"
gds = "build/flow/hbmc_channel/results/asap7/hbmc_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/hbmc_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hbmc_channel/shift.sdc"]

# port budgets of the partition, from the specification's link and PHY budgets
[[timing.port]]
name = "phy_*"
modes = ["func"]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.30, 0.80]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dn_*"
modes = ["func"]
input_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "up_*"
modes = ["func"]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "channel_odd"
modes = ["func"]
input_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan ports in functional use: scan_in only shifts, and scan_out leaves a
# lockup latch at the falling edge
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift at 10 ns: every port gets 40% of the scan period outside, and
# inputs change no earlier than 1 ns after the edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan stitched in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch that passes its last bit at the falling edge of the chain's clock"

# clock-domain crossings of the elastic buffers and the read-path resets
[[crossing]]
scheme = "synchroniser"
from = ["g_dword[*].u_elastic_buffer.read_binary_q", "g_dword[*].u_elastic_buffer.read_gray_q", "g_dword[*].u_elastic_buffer.write_binary_q", "g_dword[*].u_elastic_buffer.write_gray_q"]
reason = "Gray pointers of each elastic buffer into two-flop synchronizers; synthesis shares bit 3 of the binary and the Gray count"

[[crossing]]
scheme = "reset"
from = ["rck_rst_n"]
to = ["g_dword[*].u_elastic_buffer.u_reset_sync.stage1", "g_dword[*].u_elastic_buffer.u_reset_sync.stage2"]
reason = "the PHY's read-path reset clears each dword's reset synchronizer at once and is released through its two stages"

[[crossing]]
scheme = "reset"
from = ["g_dword[*].u_elastic_buffer.u_reset_sync.stage2", "reset_q"]
reason = "the core reset (reset_q) also clears the read-path reset synchronizers, whose second stage resets the read-clock registers, and alone clears the reset synchronizers of the write pointers"

[[crossing]]
scheme = "qualified"
from = ["g_dword[*].u_elastic_buffer.g_entry[*].entry_q"]
to = ["u_read_return.deskew_q"]
reason = "elastic-buffer words, read on ck_core only at entries that the synchronized Gray write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["g_dword[*].u_elastic_buffer.g_entry[*].second_q", "g_dword[*].u_elastic_buffer.g_paired[*].paired_q"]
reason = "burst-position marks, the first written with its elastic-buffer word and the second one read-clock edge after that entry's pointer step, which the core needs two edges of its own to see, and compared on ck_core only at entries that the synchronized Gray write pointer shows as written. The compare decides each release, so the marks reach the deskew register, the running and quiet registers, the read pointers and, through the running state, the read selects of the queues"

[[crossing]]
scheme = "static"
from = ["scan_lockup_*"]
to = ["scan_out"]
reason = "scan_out carries a chain only in shift mode, where every domain runs on scan_clk; nothing reads it in functional use"
