# Routing
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $macro_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $macro_lib
read_db [stage_file scan_hold odb]
set_extraction_cut_resistance
set ::clock_tree_built 1
read_sdc $sdc_file
source $rules_dir/padding.tcl
source $rules_dir/clock_trunk.tcl
source flow/met5_covers.tcl
set block [ord::get_db_block]
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use $dont_use
set route_dir $build_dir/route
file mkdir $route_dir

# Measure the trunk nets' guides by layer
# A guide box one gcell across is a way into a pin, so each box counts by how far it runs
# beyond one gcell.
proc trunk_guide_share {guide_file trunks} {
    array set trunk_names {}
    foreach net $trunks {
        set trunk_names([$net getName]) 1
    }
    array set guide_length {}
    set input [open $guide_file r]
    set net_name ""
    while {[gets $input line] >= 0} {
        set words [split [string trim $line]]
        if {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
            set net_name [lindex $words 0]
        } elseif {[llength $words] == 5 && [info exists trunk_names($net_name)]} {
            lassign $words x0 y0 x1 y1 layer
            set length [expr {abs(($x1 - $x0) - ($y1 - $y0))}]
            if {![info exists guide_length($layer)]} {
                set guide_length($layer) 0
            }
            incr guide_length($layer) $length
        }
    }
    close $input
    set total 0
    set upper 0
    foreach layer [lsort [array names guide_length]] {
        puts [format "route: trunk guides on %s %.0f um" $layer [ord::dbu_to_microns $guide_length($layer)]]
        incr total $guide_length($layer)
        if {$layer in {met4 met5}} {
            incr upper $guide_length($layer)
        }
    }
    if {$total == 0} {
        error "route: no trunk guides found in $guide_file"
    }
    set share [expr {100.0 * $upper / $total}]
    puts [format "route: trunk share on met4 and met5 %.1f%% of %.0f um of guides" $share [ord::dbu_to_microns $total]]
    return $share
}

# Give the trunk nets their layers and rule
# The router counts a net into a clock gate's clock pin as a leaf net and would give it the
# signal layers, so every trunk net also gets the trunk layers by name.
set trunks [apply_clock_trunk_rule]
array set is_trunk {}
foreach net $trunks {
    hold_net_layers $trunk_layers [$net getName]
    set is_trunk([$net getName]) 1
}
puts "route: [llength $trunks] clock trunk nets on $trunk_layers"

# Keep every other net off met5
# The detailed router may take any layer up to its top one, which is met5 for the trunks.
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![info exists is_trunk([$net getName])]} {
        lappend others [$net getName]
    }
}
hold_net_layers $signal_layers $others
puts "route: [llength $others] other nets on $signal_layers"

# Block met5 over the macros and along their pin edges
# Signals cannot cross a macro below met5, and met5 carries only supplies and trunks, so
# signal routes go round the macros. Beside the pin edges, the router would also hop over
# a reserved met4 track on met5. The trunks cross neither.
set met5 [[ord::get_db_tech] findLayer met5]
set margin [ord::microns_to_dbu $met5_cover_margin]
set core [$block getCoreArea]
set macro_covers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x0 [expr {max([$core xMin], [$box xMin] - $margin)}]
        set x1 [expr {min([$core xMax], [$box xMax] + $margin)}]
        lappend macro_covers [odb::dbObstruction_create $block $met5 $x0 [$box yMin] $x1 [$box yMax]]
    }
}
puts "route: met5 blocked over [llength $macro_covers] macros"

# Set the global routing capacity
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -guide_file $route_dir/global.guide -congestion_report_file $route_dir/congestion.rpt

# Report the trunk share of the guides
# The rule check holds the routed wires to the limit, so a short share here is reported and
# routing goes on.
set share [trunk_guide_share $route_dir/global.guide $trunks]
if {$share < $trunk_share_min} {
    puts "route: FAIL trunk share [format %.1f $share]% under $trunk_share_min% at global route"
}

# Block met5 wherever no trunk runs
set signal_covers [cover_met5_outside [trunk_met5_guides $route_dir/global.guide $trunks]]

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_limits $repair_slew_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_connect
global_route -end_incremental -guide_file $route_dir/global.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair antennas on the global routes
# The margin keeps every net well under the ratio, because detailed routing lengthens some.
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin -diode_only
detailed_placement
global_connect
check_placement

# Route in detail
# Signals keep to met1 to met4, and only the trunks reach met5.
route_in_detail $detail_route_seconds -output_drc $route_dir/drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met5
report_layer_range_misses

# Repair timing on the extracted wires
# Estimates of the global routes read far better than the routed wires, above all for the
# trunks on met4 and met5, so setup and hold are repaired again after extraction.
repair_routed $repair_route_rounds $repair_setup_margin $repair_hold_margin $repair_slew_margin $repair_cap_margin $extraction_rules \
    $detail_route_seconds [list -bottom_routing_layer met1 -top_routing_layer met5]

# Fill the rows with decap and filler cells
# The padding keeps logic cells apart, and fill may stand in it. The cell LEF gives decap cells the class of
# logic cells, so the padding is taken off first, or the placement check would count every decap beside a padded
# cell.
set_placement_padding -masters $padded_masters -left 0 -right 0
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement $filler_masters
global_connect
check_placement

# Take the met5 covers off and check the wiring
# The covers only steer the routes, and the supply straps lie in them.
foreach cover [concat $macro_covers $signal_covers] {
    odb::dbObstruction_destroy $cover
}
count_route_violations -output_drc $route_dir/drc.rpt

# Save the routed design
# The database is written ahead of extraction, which drops the router's patches.
write_db [stage_file route odb]
write_def [stage_file route def]

# Report the routed design
check_antennas
extract_for_timing $extraction_rules
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
