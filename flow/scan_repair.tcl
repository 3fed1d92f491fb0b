# Scan shift repair of the routed block
# The earlier repairs time scan shift on estimated clock arrivals, and the two clocks' trees extract apart, so
# hold between them is repaired here on extracted wires. The scan enable is let go, so that the slew on its nets
# to the clock gate copies counts.
source flow/settings.tcl
set repair_input clock_balance
set repair_stage scan_repair
set repair_sdc $scan_sdc_file
set repair_free_ports {scan_en}
set repair_slew_ports {}
set repair_setup 0.0
set repair_hold $routed_hold_margin
set repair_gains target
source flow/routed_repair.tcl
