# Parasitics for timing in a check

# Extract the routed wires, or estimate them from the placement
# A design read back from the router carries its wires, and is extracted with the kit's
# rules. Before routing, the wires are estimated from the placement.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed_nets
        break
    }
}
if {$routed_nets > 0} {
    puts "parasitics: extracting the routed wires with $extraction_rules"
    extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
    puts "parasitics: estimating the wires from the placement"
    estimate_parasitics -placement
}
