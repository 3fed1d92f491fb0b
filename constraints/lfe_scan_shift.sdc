# Pune-LFE scan shift mode

# Clock tree state
# The flow sets ::clock_tree_built to 1 and reads this file again once the tree is built.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Tester clocks
# The tester drives both clock pins at 25 MHz in phase, so paths between them are timed as one clock.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks after the tree
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Bypass the reset synchronizers, so that the tester drives the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# Select the scan path of every flop and open every clock gate while shifting.
set_case_analysis 1 [get_ports scan_en]

# Hold rst_n released, because the tester keeps the core out of reset while it shifts.
set_case_analysis 1 [get_ports rst_n]

# Hold presetn released, because the tester keeps the APB slave out of reset while it shifts.
set_case_analysis 1 [get_ports presetn]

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

# Scan ports
set scan_inputs [get_ports scan_* -filter "direction == input"]
set scan_outputs [get_ports scan_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 9.0 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 9.0 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# Functional ports
set held_inputs [get_ports {desc_data* result_* apb_*} -filter "direction == input"]
set functional_outputs [get_ports {desc_* result_* apb_*} -filter "direction == output"]

# Hold the functional inputs, because the tester keeps them still while it shifts.
set_case_analysis 0 $held_inputs

# Hold desc_valid at 1 instead. At 0 it would close the descriptor skid gate in the timer, which ignores the gate's
# test enable, and the 201 descriptor registers behind that gate would go unclocked in this mode.
set_case_analysis 1 [get_ports desc_valid]

# Bound the functional outputs to one shift period. The tester does not strobe them while it shifts, and they
# have no budget in this mode.
set_max_delay 40.0 -to $functional_outputs
