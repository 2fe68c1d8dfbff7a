# Chalet-HBMC top level: the specification's limits
kind = "block"
kit = "asap7"
# own estimate after the first synthesis: about 66,000 logic cells
cells = 132000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "ck_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ch*_rck_pc*_dw*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# class ports face the NoC router
[[timing.port]]
name = "cl*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# PHY commands and write data
[[timing.port]]
name = "ch*_phy_*"
modes = ["func"]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# read data, valid 450 ps before to 300 ps after its read clock at the pin
[[timing.port]]
name = "ch*_rd_*"
modes = ["func"]
input_ns = [0.30, 0.80]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every other port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_bytes_per_cycle"
min = 96.0

# outline: the row of partitions at 54% utilization and a 160 um top strip, 960 x 240 um
[[goal]]
figure = "die_area_um2"
max = 230400.0
