# Pune-LFE functional mode

# Clock tree state
# The flow sets ::clock_tree_built to 1 and reads this file again once the tree is built.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
create_clock -name clk -period 12.8 [get_ports clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks after the tree
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the reset synchronizers in use, because the bypass is for the tester alone.
set_case_analysis 0 [get_ports scan_mode]

# Hold the scan flops and clock gates in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports result_* -filter "direction == output"]

# Limit transitions
# The macros' address and mask pins ask for 0.04 ns in Liberty, which no cell meets. The sign-off configuration
# lists them as macro pins, so that they are held to this limit instead, the usual one for sky130 flows.
set_max_transition 0.75 [current_design]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, because they have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Descriptor link
set desc_inputs [get_ports desc_* -filter "direction == input"]
set desc_outputs [get_ports desc_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 5.1 $desc_inputs
set_input_delay {*}$core_edge -min 0.0 $desc_inputs
set_output_delay {*}$core_edge -max 5.1 $desc_outputs
set_output_delay {*}$core_edge -min 0.0 $desc_outputs

# Result link
set result_inputs [get_ports result_* -filter "direction == input"]
set result_outputs [get_ports result_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 6.4 $result_inputs
set_input_delay {*}$core_edge -min 0.0 $result_inputs
set_output_delay {*}$core_edge -max 6.4 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# APB slave
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_edge -max 9.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 9.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan ports
# Hold the scan inputs, because they carry data only while the tester shifts.
set_case_analysis 0 [get_ports scan_in*]

# Bound the scan outputs to one core period. They carry data only while the tester shifts, and have no budget
# in this mode. Until the chains are stitched after placement, the outputs are constant and this bound matches no
# path.
set_max_delay 12.8 -to [get_ports scan_out*]

# Core reset
# Bound rst_n to one core period, the shorter of its two receiving clocks. It asserts the reset synchronizers
# of both domains asynchronously and is released through them, so it has no clocked budget.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports rst_n]

# Leave out hold on rst_n, because its release is synchronized in each domain.
set_false_path -hold -from [get_ports rst_n]

# APB reset
# Bound presetn to one pclk period. It asserts the APB reset synchronizer asynchronously and is released
# through it.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]

# Leave out hold on presetn, because its release is synchronized.
set_false_path -hold -from [get_ports presetn]

# APB to core crossing
# Bound the request and the held address, data and direction to one core period. The held values are stable
# while the request passes two synchronizer stages, so they settle before the core reads them.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Leave out hold from pclk to clk, because the two clocks are asynchronous and the synchronizer takes any arrival.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB crossing
# Bound the acknowledge and the held read data to one pclk period. The read data is stable while the
# acknowledge passes two synchronizer stages, so it settles before the APB slave reads it.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Leave out hold from clk to pclk, because the two clocks are asynchronous and the synchronizer takes any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
