# Scan shift hold repair
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $macro_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $macro_lib
read_db [stage_file cts odb]
set_extraction_cut_resistance
set ::clock_tree_built 1
read_sdc $scan_sdc_file
source $rules_dir/padding.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use $dont_use

# Repair hold in scan shift
# Functional timing holds the scan enable at 0, so the shift paths and the paths between the
# two clocks, which the tester drives in phase, get no hold repair there.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_connect
check_placement

# Report the shift timing
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

# Save the repaired design
write_db [stage_file scan_hold odb]
write_def [stage_file scan_hold def]
