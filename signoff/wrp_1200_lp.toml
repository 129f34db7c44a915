include = "signoff/wrp_1200_lp.limits.toml"
design = "grade1200lp/design.json"
patience = 3

# Release 2.1, the 1.2 GHz grade with its power recovered: release 2.0 with
# the SRAM clocks gated and redundant bank reads skipped, on the same
# outline, pins and grid, and the link valids cleared by rst_n in spare cells
# on that layout. The RTL and constraints are the copy that make lpfix-src
# writes; the bench is release 1.1's, unchanged.
[files]
synth = "build/fixes/lp/synth/wrp.v"
def = "build/grade1200lp/flow/results/asap7/wrp/fixes/6_final.def"
gds = "build/grade1200lp/flow/results/asap7/wrp/fixes/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/fixes/lp/src/constraints/wrp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fixes/lp/src/constraints/wrp_shift.sdc"]

# Clocks, resets and scan ports have no budget in function mode. They are
# driven and loaded as the interfaces are, and the idle scan ports get half
# a period of their chain's clock each way.
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.41665]
output_ns = [0.0, 0.41665]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# clock-domain crossings of the APB bridge and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each taken into its domain by a reset synchronizer, of three flops on clk and two on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_core_reset.gen_third.stage3"]
reason = "four-phase request and acknowledge of the APB bridge, and the core's reset state taken into pclk; the request is taken into clk by three flops, the acknowledge and the reset state into pclk by two"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "address and write data held stable in the pclk domain while the request is up; the core samples them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_data", "u_apb.answer_error"]
reason = "read data and error held stable by the core while its acknowledge is up; the pclk side samples them only after the synchronized acknowledge rises"

# inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axi_rlast"]
reason = "APB addresses are word addresses, so bits 1:0 are ignored; the block counts the beats of each burst, so RLAST is not needed"
