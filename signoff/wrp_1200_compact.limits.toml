# Inishmore-WRP warp compositor: the specification's limits for the level
# wrp_1200_compact, release 2.1's 1.2 GHz grade on the compact outline of the
# next chip. All limits are wrp_1200_lp's; the outline and power goals are
# tightened.

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the estimate of 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# core clock 1.2 GHz (speed grade 1200), APB clock 200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# AXI4 read port toward the distant fabric
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# pixel stream and credit return to the adjacent post-processor
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.31]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB on its own clock
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained rate: 16,384 pixels at 0.6 pixels a cycle or better
[[goal]]
figure = "bench_window_cycles"
max = 27306

# the compact outline: the next chip gives each instance a bounding box of at
# most 56,000 um2 around the same L (66,070 um2 for releases 1.0 to 2.1)
[[goal]]
figure = "die_area_um2"
max = 56000

# power on the sign-off workload at the typical corner, with the SRAMs'
# stated power included: at most 50 mW (release 2.1: 47.7 mW on the same
# workload)
[[goal]]
figure = "power_mw"
max = 50.0
