# Scan capture mode constraints

# Mode
# Hold test_mode high for scan, so that the controllers and the hclk mux take their test side.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low for capture, so that the controllers pass their pulse gates and the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# Hold controller A's handover select on the test side. It is a flop that follows test_mode, so the port's case can't reach it.
set_case_analysis 1 [get_pins u_occ_core.u_out_mux.u_cell/A2]
# Hold the inverted copy of controller A's handover select with it.
set_case_analysis 1 [get_pins u_occ_core.u_out_mux.u_sel_inv/A]
# Hold controller B's handover select on the test side, for the same reason as controller A's.
set_case_analysis 1 [get_pins u_occ_mem.u_out_mux.u_cell/A2]
# Hold the inverted copy of controller B's handover select with it.
set_case_analysis 1 [get_pins u_occ_mem.u_out_mux.u_sel_inv/A]
# Hold the resets high, as the test protocol does in capture. The synchronizers are bypassed in test mode, so a reset port would otherwise reach every register of its domain directly, and a capture never moves it.
set_case_analysis 1 [get_ports {core_rst_n mem_rst_n hrst_n}]

# core_clk
create_clock -name core_clk -period 889 [get_ports core_clk]
# Name the capture pulses at controller A's output, the root of the core tree.
create_generated_clock -name core_clk_occ -source [get_ports core_clk] -divide_by 1 [get_pins u_occ_core.u_out_mux.u_cell/Y]
set_clock_uncertainty -setup 26.7 [get_clocks {core_clk core_clk_occ}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk core_clk_occ}]

# mem_clk
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
# Name the capture pulses at controller B's output, the root of the mem tree.
create_generated_clock -name mem_clk_occ -source [get_ports mem_clk] -divide_by 1 [get_pins u_occ_mem.u_out_mux.u_cell/Y]
set_clock_uncertainty -setup 30 [get_clocks {mem_clk mem_clk_occ}]
set_clock_uncertainty -hold 8 [get_clocks {mem_clk mem_clk_occ}]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# Name scan_clk at the hclk test mux, which clocks the register file in capture.
create_generated_clock -name scan_clk_hmux -source [get_ports scan_clk] -divide_by 1 [get_pins u_hclk_mux.u_cell/Y]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_hmux}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_hmux}]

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

# core_clk: FIB input
set core [at_mean_arrival core_clk_occ]
set_input_delay {*}$core -max 355 [get_ports {fib_valid fib_handle* fib_index*}]
set_input_delay {*}$core -min 0 [get_ports {fib_valid fib_handle* fib_index*}]
set_output_delay {*}$core -max 355 [get_ports fib_ready]
set_output_delay {*}$core -min 0 [get_ports fib_ready]

# core_clk: rewrite output
set_input_delay {*}$core -max 355 [get_ports rw_ready]
set_input_delay {*}$core -min 0 [get_ports rw_ready]
set_output_delay {*}$core -max 355 [get_ports {rw_valid rw_handle* rw_adj*}]
set_output_delay {*}$core -min 0 [get_ports {rw_valid rw_handle* rw_adj*}]

# mem_clk: AXI read
set mem [at_mean_arrival mem_clk_occ]
set_input_delay {*}$mem -max 500 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$mem -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$mem -max 500 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$mem -min 0 [get_ports -filter "direction == output" axi_*]

# scan_clk: AHB-Lite
set bus [at_mean_arrival scan_clk_hmux]
set_input_delay {*}$bus -max 2000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$bus -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$bus -max 2000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$bus -min 0 [get_ports -filter "direction == output" ahb_*]

# Crossings between core and mem
# Bound core to mem paths: request FIFO pointer and flags into two-flop synchronizers, and its words, which the synchronized pointer qualifies.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk_occ] -to [get_clocks mem_clk_occ]
# Cut hold on core to mem paths, because the pulse trains are asynchronous and the bound above covers them.
set_false_path -hold -from [get_clocks core_clk_occ] -to [get_clocks mem_clk_occ]
# Bound mem to core paths: fill FIFO pointer and flags into two-flop synchronizers, and its words, which the synchronized pointer qualifies.
set_max_delay 889 -ignore_clock_latency -from [get_clocks mem_clk_occ] -to [get_clocks core_clk_occ]
# Cut hold on mem to core paths, because the pulse trains are asynchronous and the bound above covers them.
set_false_path -hold -from [get_clocks mem_clk_occ] -to [get_clocks core_clk_occ]

# Crossings between the register file and core
# Bound register file to core paths: CTRL bits and request flags into synchronizers, and the invalidate index held while its request is high.
set_max_delay 889 -ignore_clock_latency -from [get_clocks scan_clk_hmux] -to [get_clocks core_clk_occ]
# Cut hold on register file to core paths, because scan_clk and the core pulses are asynchronous and the bound above covers them.
set_false_path -hold -from [get_clocks scan_clk_hmux] -to [get_clocks core_clk_occ]
# Bound core to register file paths: acknowledges and ready flags into synchronizers, and the snapshot held while its acknowledge is high.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk_occ] -to [get_clocks scan_clk_hmux]
# Cut hold on core to register file paths, because the core pulses and scan_clk are asynchronous and the bound above covers them.
set_false_path -hold -from [get_clocks core_clk_occ] -to [get_clocks scan_clk_hmux]

# Crossings between mem and the register file
# Bound mem to register file paths: the memory side's ready flag into a synchronizer for STATUS.
set_max_delay 889 -ignore_clock_latency -from [get_clocks mem_clk_occ] -to [get_clocks scan_clk_hmux]
# Cut hold on mem to register file paths, because the mem pulses and scan_clk are asynchronous and the bound above covers them.
set_false_path -hold -from [get_clocks mem_clk_occ] -to [get_clocks scan_clk_hmux]

# Asynchronous inputs
# Bound the capture pulse counts into the controllers' counters, which run on the PLL clocks. The tester sets them before a capture.
set_max_delay 889 -ignore_clock_latency -from [get_ports {test_core_pulses test_mem_pulses}]
# Cut hold on the capture pulse counts, which are static while the counters run.
set_false_path -hold -from [get_ports {test_core_pulses test_mem_pulses}]

# Scan chains
# The chains are stitched in the layout, and scan_in drives nothing before then.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
    # Bound the chain inputs into the first flop of each chain, whose scan input is deselected in capture.
    set_max_delay 889 -ignore_clock_latency -from [get_ports scan_in*]
    # Cut hold on the chain inputs, which the tester changes only in shift.
    set_false_path -hold -from [get_ports scan_in*]
    # Bound the last flop of each chain into its scan output, which the tester strobes only in the shift after the capture.
    set_max_delay 889 -ignore_clock_latency -to [get_ports scan_out*]
    # Cut hold on the scan outputs, for the same reason.
    set_false_path -hold -to [get_ports scan_out*]
}
