# Router hooks
# The layout stage scripts call these procedures where the router has commands or options of
# its own. Another router needs its own version of this file.

# Repair slew, load and fanout, on the nets of ports held by case analysis too
proc repair_limits {slew_margin cap_margin} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}

# Repair timing and limits on extracted wires, routing again after each round
# With gains "any", a round is made for any gain. Without -all_gains the repair makes no round while setup is far
# from its target, since new wires would not pay for themselves.
proc repair_routed {rounds setup_margin hold_margin slew_margin cap_margin extraction_rules route_seconds route_args \
        {gains target}} {
    lappend route_args -droute_time_limit $route_seconds
    set options {}
    if {$gains eq "any"} {
        lappend options -all_gains
    } elseif {$gains ne "target"} {
        error "repair_routed: gains must be target or any, not $gains"
    }
    repair_routed_timing -rounds $rounds -extract_args [list -ext_model_file $extraction_rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args \
        -design_args [list -case_ports -slew_margin $slew_margin -cap_margin $cap_margin] {*}$options
}

# Make wire estimates follow the extraction rules
proc estimate_like_extraction {extraction_rules} {
    set_extraction_rules_file $extraction_rules
}

# Keep nets to a range of routing layers in the routers and repairs
proc hold_net_layers {layers net_names} {
    set_net_routing -layers $layers $net_names
}

# Count the faults of the routed wiring: opens, shorts and the like
proc count_wiring_faults {} {
    return [check_wiring]
}

# Route in detail without the router's own antenna cure
# That cure bridges a wire over the next layer up, which takes signal wires onto met5 beside the trunks.
proc route_without_antenna_cure {seconds args} {
    detailed_route {*}$args -droute_time_limit $seconds -skip_antennas
}

# Extract the routed wires for the timer
# The router's timer takes the extraction at once, with no SPEF written and read back.
proc extract_for_timing {extraction_rules} {
    extract_parasitics -ext_model_file $extraction_rules -for_timing
}

# Route in detail within a time limit
proc route_in_detail {seconds args} {
    detailed_route {*}$args -droute_time_limit $seconds
}

# Count the routing violations of the design as it stands, routing nothing
proc count_route_violations {args} {
    detailed_route -check_only {*}$args
}

# Report the nets that leave their layer range
proc report_layer_range_misses {} {
    report_net_routing -violators
}
