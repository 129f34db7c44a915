include = "signoff/wrp.limits.toml"
design = "eco2/design.json"
patience = 3

# Release 1.2: release 1.1's routed block with a third flop on the request
# and rst_n synchronizers into clk, and the link valids cleared by rst_n,
# made from spare cells. The RTL, constraints and bench are the patched copy
# that make eco2-src writes.
[files]
synth = "build/eco2/synth/wrp.v"
def = "build/eco2/flow/results/asap7/wrp/eco2/6_final.def"
gds = "build/eco2/flow/results/asap7/wrp/eco2/6_final.gds"

[frozen]
start = "build/eco/flow/results/asap7/wrp/eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change on release 1.1: the cells, pins, outline and clock tree stay, and the new wiring keeps to M1 to M5"

[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/wrp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/wrp_shift.sdc"]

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
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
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
from = ["u_apb.request", "u_apb.acknowledge", "spare_area17_flop_0"]
reason = "four-phase request and acknowledge of the APB bridge, through three flops into clk and two into pclk, and the core's reset state taken into pclk from the spare flop that is the core reset synchronizer's third stage"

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
