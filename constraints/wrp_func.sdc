# wrp function mode: clk at 1.125 GHz, pclk at 200 MHz (times in ps, loads in fF)

set clk_period 888.8
set pclk_period 5000.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Scan shift is off in this mode: scan_en low selects the mission data at every
# scan flop and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their arcs get twice the margin
# of the cells to stand in for the slow and fast corners.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# clk: AXI4 read port
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_edge -max 440 $axi_in
set_input_delay {*}$clk_edge -min 0 $axi_in
set_output_delay {*}$clk_edge -max 440 $axi_out
set_output_delay {*}$clk_edge -min 0 $axi_out

# clk: pixel stream and credit return
set pix_in [get_ports -filter "direction == input" pix_*]
set pix_out [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$clk_edge -max 310 $pix_in
set_input_delay {*}$clk_edge -min 0 $pix_in
set_output_delay {*}$clk_edge -max 310 $pix_out
set_output_delay {*}$clk_edge -min 0 $pix_out

# clk: scan chains 0 to 7, idle in this mode, with half a period each way
set scan_in_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_out_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_edge -max [expr {$clk_period / 2}] $scan_in_clk
set_input_delay {*}$clk_edge -min 0 $scan_in_clk
set_output_delay {*}$clk_edge -max [expr {$clk_period / 2}] $scan_out_clk
set_output_delay {*}$clk_edge -min 0 $scan_out_clk

# pclk: APB
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_edge -max 2000 $apb_in
set_input_delay {*}$pclk_edge -min 0 $apb_in
set_output_delay {*}$pclk_edge -max 2000 $apb_out
set_output_delay {*}$pclk_edge -min 0 $apb_out

# pclk: scan chain 8
set_input_delay {*}$pclk_edge -max [expr {$pclk_period / 2}] [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_edge -max [expr {$pclk_period / 2}] [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[8]}]

# crossings between clk and pclk
# The two clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in data that is held while a synchronized request or
# acknowledge is up, so setup is bounded to one core period, without clock
# latency, to keep the bits of a held word together, and hold is not checked.
set crossing_bound $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
# Hold is not checked between unrelated clocks, where it means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn are asynchronous at the pins and reach only the first stage
# of their reset synchronizers, so each gets a bound of its own domain's period
# instead of a port budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
# Hold is not checked from an asynchronous pin, where it means nothing.
set_false_path -hold -from [get_ports {rst_n presetn}]
