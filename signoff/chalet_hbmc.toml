include = "signoff/chalet_hbmc.limits.toml"
design = "designs/chalet_hbmc.json"
patience = 4

# The ECO stages take sign-off's parasitics of the routed database before its
# final stage (-D stage=5_route); the final stage adds no wire.
[vars]
stage = "6_final"

[files]
synth = "build/flow/chalet_hbmc/results/asap7/chalet_hbmc/base/1_2_yosys.v"
odb = "build/flow/chalet_hbmc/results/asap7/chalet_hbmc/base/$stage.odb"
gds = "build/flow/chalet_hbmc/results/asap7/chalet_hbmc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/chalet_hbmc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/chalet_hbmc/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# the hardened partition, as routed
[[macro]]
name = "hbmc_channel"
lef = "build/flow/hbmc_channel/views/hbmc_channel.lef"
gds = "build/flow/hbmc_channel/results/asap7/hbmc_channel/base/6_final.gds"
lib = { slow = "build/flow/hbmc_channel/views/hbmc_channel_slow.lib", typical = "build/flow/hbmc_channel/views/hbmc_channel_typical.lib", fast = "build/flow/hbmc_channel/views/hbmc_channel_fast.lib" }

# reset and scan ports, registered inside, as the link budget of the partition
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan inputs only shift, and chains 4 to 7 enter read-clock domains of ch0
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the chain's last bit leaves a lockup latch at the falling edge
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

# scan stitched in the flow
[[inserted]]
hold = { scan_en = 0, "u_ch0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread; the top's segment of chains 0 to 3 now ends on ch0's scan inputs, which the RTL feeds from scan_in, and which reach only the scan inputs of ch0's flops, unused with scan_en low (ch0's own equivalence check)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch that passes its last bit at the falling edge of the chain's clock"

# clock-domain crossings at the top; those inside the partitions are listed and
# checked at the partition's level
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1", "u_reset.u_sync.stage2"]
reason = "the block reset is asynchronous; it clears the top's reset synchronizer at once and is released through its two stages"

[[crossing]]
scheme = "other"
from = ["ch*_rck_rst_n"]
to = ["u_ch*.rck_rst_n"]
reason = "each channel's read-path reset from the PHY goes straight to its partition's pin, where the reset synchronizer of each dword takes it; the partition's crossing check holds that it reaches only those synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_in", "u_ch*.scan_out"]
to = ["u_ch0.scan_in", "u_ch*.scan_in", "scan_out"]
reason = "the scan chains run from scan_in through the top's segment and ch0 to ch7 to scan_out only in shift mode, where every domain runs on scan_clk; with scan_en low nothing reads them"
