s/sky130_fd_sc_hd__\(s\{0,1\}\)dfxtp_\([0-9]\) \\u_apb\.request\$/sky130_fd_sc_hd__\1dfrtp_\2 \\u_apb.request$/
