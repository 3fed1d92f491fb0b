# Hold desc_valid at 0 while shifting, which closes the descriptor skid gate in the timer
s/^set_case_analysis 1 \[get_ports desc_valid\]$/set_case_analysis 0 [get_ports desc_valid]/
