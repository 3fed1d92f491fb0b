# Late clock edges at the registers
# A late derate of 30% puts every register's clock edge far behind the macros' earliest one,
# so the read data hold check must fail.
set_timing_derate -late 1.30 -cell_delay
set_timing_derate -late 1.30 -net_delay
