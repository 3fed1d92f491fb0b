# Parasitics for timing in a check

# Extract the routed wires, or estimate them from the placement
# A design read back from the router carries its wires, and is extracted with the rules of the
# corner in parasitics_corner, or the slow corner's where none is named. Before routing, the wires
# are estimated from the placement.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed_nets
        break
    }
}
if {![info exists parasitics_corner]} {
    set parasitics_corner slow
}
if {$routed_nets > 0} {
    set corner_rules [extraction_rules_for $parasitics_corner]
    puts "parasitics: extracting the routed wires with $corner_rules"
    set_extraction_cut_resistance
    extract_for_timing $corner_rules
} else {
    puts "parasitics: estimating the wires from the placement"
    estimate_parasitics -placement
}
