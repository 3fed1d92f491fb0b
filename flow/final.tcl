# Final views
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
read_db [stage_file hole_fill odb]
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

# Check the routed design
check_placement
set opens [count_wiring_faults]
puts "final: $opens wiring faults"

# Rename nets that share a name with an instance
# The clock stage names each trunk cell's output net after the cell. Netlist readers keep cells and nets in one
# name space and refuse the netlist otherwise.
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names $name]} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from their instances"

# Write the database, the DEF and the netlist
write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog [stage_file final v]
