# Placement
source flow/settings.tcl
source flow/scan.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
read_db [stage_file pdn odb]
read_sdc $sdc_file
set block [ord::get_db_block]

# Set the wire values and the cells to leave out
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met5
set_dont_use $dont_use
source $rules_dir/padding.tcl

# Swap the flops for scan flops
file mkdir $build_dir/place
scan_swap
global_connect
write_db $build_dir/place/scan_swap.odb

# Place the cells
global_placement -timing_driven -routability_driven -density $place_density
write_db $build_dir/place/global.odb

# Stitch the scan chains by location
scan_stitch pclk sky130_fd_sc_hd__dlxtn_1
global_connect

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
improve_placement
global_connect
check_placement -verbose

# Check that every supply pin is connected
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "place: $open_supplies supply pins unconnected"
}

# Check that every endpoint is constrained and every register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "place: unconstrained endpoints or unclocked registers"
}

# Report the placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Save the placement
write_db [stage_file place odb]
write_def [stage_file place def]
write_verilog [stage_file place v]
