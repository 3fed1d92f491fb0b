# Route trial of the macro pins
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
read_db [stage_file cts odb]
read_sdc $sdc_file
set block [ord::get_db_block]

# Keep only the nets of the macro pins
# The trial asks whether every macro pin can be reached past the reserved tracks, so the
# other nets are taken out of this copy of the design.
set kept 0
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set on_macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set on_macro 1
            break
        }
    }
    if {$on_macro} {
        incr kept
    } else {
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "route trial: $kept macro nets kept, $dropped other nets taken out"

# Route the macro nets
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/route_trial/route.guide -congestion_report_file $build_dir/route_trial/congestion.rpt
detailed_route -output_drc $build_dir/route_trial/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Count the violations and the nets left open
set violations 0
if {[file exists $build_dir/route_trial/drc.rpt]} {
    set input [open $build_dir/route_trial/drc.rpt r]
    while {[gets $input line] >= 0} {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $input
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "route trial: $violations violations, $unrouted macro nets without wire"

# Save the trial
write_db [stage_file route_trial odb]
write_def [stage_file route_trial def]
if {$violations > 0 || $unrouted > 0} {
    error "route trial: macro pins could not all be routed clean"
}
