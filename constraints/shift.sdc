# Scan shift mode constraints

# Mode
# Hold test_mode high for scan, so that the controllers and the hclk mux take their test side.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high for shift, so that the controllers pass scan_clk and the scan flops take their chain input.
set_case_analysis 1 [get_ports scan_en]
# Hold controller A's handover select on the test side. It is a flop that follows test_mode, so the port's case can't reach it.
set_case_analysis 1 [get_pins u_occ_core.u_out_mux.u_cell/A2]
# Hold the inverted copy of controller A's handover select with it.
set_case_analysis 1 [get_pins u_occ_core.u_out_mux.u_sel_inv/A]
# Hold controller B's handover select on the test side, for the same reason as controller A's.
set_case_analysis 1 [get_pins u_occ_mem.u_out_mux.u_cell/A2]
# Hold the inverted copy of controller B's handover select with it.
set_case_analysis 1 [get_pins u_occ_mem.u_out_mux.u_sel_inv/A]
# Hold the resets high, as the test protocol does in shift. The synchronizers are bypassed in test mode, so the ports would otherwise reach the ready and valid outputs through logic, against the outputs' 4 ns budget.
set_case_analysis 1 [get_ports {core_rst_n mem_rst_n hrst_n}]

# core_clk
# The controllers' own enable and pulse flops stay on their PLL clocks in shift.
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mem_clk
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
set_clock_uncertainty -setup 30 [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# Name scan_clk at controller A's output, the root of the core tree.
create_generated_clock -name scan_clk_occ_core -source [get_ports scan_clk] -divide_by 1 [get_pins u_occ_core.u_out_mux.u_cell/Y]
# Name scan_clk at controller B's output, the root of the mem tree.
create_generated_clock -name scan_clk_occ_mem -source [get_ports scan_clk] -divide_by 1 [get_pins u_occ_mem.u_out_mux.u_cell/Y]
# Name scan_clk at the hclk test mux, the root of the register file's tree.
create_generated_clock -name scan_clk_hmux -source [get_ports scan_clk] -divide_by 1 [get_pins u_hclk_mux.u_cell/Y]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_occ_core scan_clk_occ_mem scan_clk_hmux}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_occ_core scan_clk_occ_mem scan_clk_hmux}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" axi_*]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the macros by 10%, because they have only a typical timing view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# scan_clk: FIB input and rewrite output
set core [at_mean_arrival scan_clk_occ_core]
set_input_delay {*}$core -max 4000 [get_ports {fib_valid fib_handle* fib_index* rw_ready}]
set_input_delay {*}$core -min 0 [get_ports {fib_valid fib_handle* fib_index* rw_ready}]
set_output_delay {*}$core -max 4000 [get_ports {fib_ready rw_valid rw_handle* rw_adj*}]
set_output_delay {*}$core -min 0 [get_ports {fib_ready rw_valid rw_handle* rw_adj*}]

# scan_clk: AXI read
set mem [at_mean_arrival scan_clk_occ_mem]
set_input_delay {*}$mem -max 4000 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$mem -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$mem -max 4000 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$mem -min 0 [get_ports -filter "direction == output" axi_*]

# scan_clk: AHB-Lite
set bus [at_mean_arrival scan_clk_hmux]
set_input_delay {*}$bus -max 4000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$bus -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$bus -max 4000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$bus -min 0 [get_ports -filter "direction == output" ahb_*]

# scan_clk: test port
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Crossings inside the controllers
# Bound controller A's PLL-side enable into its test side's two-flop enable chain, which runs on scan_clk in shift.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
# Cut hold from controller A's PLL side to its test side, because the clocks are asynchronous and the bound above covers them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]
# Bound controller B's PLL-side enable into its test side's two-flop enable chain, which runs on scan_clk in shift.
set_max_delay 889 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks scan_clk]
# Cut hold from controller B's PLL side to its test side, because the clocks are asynchronous and the bound above covers them.
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks scan_clk]

# Asynchronous inputs
# Bound the capture pulse counts into the controllers' counters, which run on the PLL clocks. The tester sets them before a capture.
set_max_delay 889 -ignore_clock_latency -from [get_ports {test_core_pulses test_mem_pulses}]
# Cut hold on the capture pulse counts, which are static while the counters run.
set_false_path -hold -from [get_ports {test_core_pulses test_mem_pulses}]
