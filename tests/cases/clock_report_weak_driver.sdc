# A weak driver on the clock pin
# A buf_2 in place of the constraints' buf_4 adds its own delay ahead of the pin, so the insertion with the driver
# must exceed the limit and fail the clock report at ss, while the insertion from the pin, which counts from the
# input behind the pin, stays within it. A buf_1 slows the pin's transition so far that both figures exceed it.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]
