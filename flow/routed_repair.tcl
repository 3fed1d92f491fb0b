# Repair of the routed block on extracted wires
# A stage script sets repair_input, repair_stage, repair_sdc, repair_free_ports, repair_slew_ports, repair_setup,
# repair_hold and repair_gains, and sources this file.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $macro_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $macro_lib
read_db [stage_file $repair_input odb]
set_extraction_cut_resistance
set ::clock_tree_built 1
read_sdc $repair_sdc
source $rules_dir/padding.tcl
source $rules_dir/clock_trunk.tcl
source flow/met5_covers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use $dont_use
set repair_dir $build_dir/$repair_stage
file mkdir $repair_dir

# Keep new signal wires off met5
# The macro covers of the routing stage come back, and met5 is blocked wherever no trunk guide of the routing
# stage runs, so that the trunks keep their met5 room when repair routes them again.
set met5 [[ord::get_db_tech] findLayer met5]
set margin [ord::microns_to_dbu $met5_cover_margin]
set core [$block getCoreArea]
set covers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x0 [expr {max([$core xMin], [$box xMin] - $margin)}]
        set x1 [expr {min([$core xMax], [$box xMax] + $margin)}]
        lappend covers [odb::dbObstruction_create $block $met5 $x0 [$box yMin] $x1 [$box yMax]]
    }
}
lappend covers {*}[cover_met5_outside [trunk_met5_guides $build_dir/route/global.guide [clock_trunk_nets]]]

# Take out the fill
# The cell LEF gives decap cells the class of logic cells, so they are removed by master, with the fillers.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "$repair_stage: $removed fill cells taken out"

# Let the free ports go
# Ports held by case analysis carry no transition, so the nets behind the ones named free are let go, and their
# slew counts in the repair.
foreach port $repair_free_ports {
    unset_case_analysis [get_ports $port]
}

# Report the timing on the routed wires
extract_for_timing $extraction_rules
report_worst_slack -min
report_check_types -max_slew -max_capacitance

# Repair timing and limits on the extracted wires
repair_routed $repair_route_rounds $repair_setup $repair_hold $routed_slew_margin $repair_cap_margin $extraction_rules \
    $detail_route_seconds [list -bottom_routing_layer met1 -top_routing_layer met5] $repair_gains

# Repair the limits once more with the held ports let go
# Case analysis holds scan_mode in both modes, so its nets carry no transition in the repair above, and its net to a
# reset bypass mux reached 1.39 ns of slew at sign-off. Letting it go for the whole repair made timing chase paths
# through the bypass muxes that no mode has. So the ports named for slew alone are let go here, limits are repaired
# on the extracted wires, the new buffers are placed and the changed nets routed, and case analysis comes back.
if {[llength $repair_slew_ports] > 0} {
    foreach port $repair_slew_ports {
        unset_case_analysis [get_ports $port]
    }
    extract_for_timing $extraction_rules
    report_check_types -max_slew -max_capacitance
    global_route -start_incremental
    repair_limits $routed_limit_margin $routed_limit_margin
    detailed_placement
    global_connect
    global_route -end_incremental
    route_in_detail $detail_route_seconds -output_drc $repair_dir/drc_limits.rpt -bottom_routing_layer met1 \
        -top_routing_layer met5
    read_sdc $repair_sdc
    foreach port $repair_free_ports {
        unset_case_analysis [get_ports $port]
    }
}

# Route again the signal nets that reach met5
# The router hops some signal wires onto met5 for a short jog where a trunk keeps met5 open. Around each such
# net, met5 is also blocked in a fine grid everywhere but beside the trunks' own met5 wires, and the net is
# routed again.
set trunks [clock_trunk_nets]
set reached [signal_nets_on_met5 $trunks]
puts "$repair_stage: [llength $reached] signal nets reach met5"
set die [$block getDieArea]
set window_margin [ord::microns_to_dbu $met5_window]
set pitch [ord::microns_to_dbu $met5_window_pitch]
set clearance [ord::microns_to_dbu $met5_trunk_clearance]
set rerouted {}
for {set pass 1} {$pass <= $met5_passes && [llength $reached] > 0} {incr pass} {
    set trunk_boxes [trunk_met5_wires $trunks]
    global_route -start_incremental
    foreach entry $reached {
        lassign $entry net x y
        lappend rerouted [$net getName]
        set window [list [expr {max([$die xMin], $x - $window_margin)}] [expr {max([$die yMin], $y - $window_margin)}] \
            [expr {min([$die xMax], $x + $window_margin)}] [expr {min([$die yMax], $y + $window_margin)}]]
        lappend covers {*}[cover_met5_window $trunk_boxes $window $pitch $clearance]
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_without_antenna_cure $detail_route_seconds -output_drc $repair_dir/drc_met5.rpt \
        -bottom_routing_layer met1 -top_routing_layer met5
    set reached [signal_nets_on_met5 $trunks]
    puts "$repair_stage: [llength $reached] signal nets reach met5 after pass $pass"
}

# Cure the antennas with diodes
# The passes above route without the router's own antenna cure, whose bridges hop onto met5. Each net that then
# breaks the antenna rule, the routed-again nets or neighbours that made way for them, gets a diode beside each of
# its input pins and is routed once more in the same way, for up to three rounds. A diode repair of the whole
# block here read the global routes and added about 2,000 diodes for three nets.
proc antenna_nets {report} {
    check_antennas -report_file $report
    set nets {}
    set net ""
    set input [open $report r]
    while {[gets $input line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq ""} {
                error "routed repair: a violation in $report comes before any net"
            }
            lappend nets $net
        }
    }
    close $input
    return [lsort -unique $nets]
}
set antenna_count [expr {[llength $rerouted] > 0 ? [check_antennas] : 0}]
puts "$repair_stage: $antenna_count antenna violations after routing [llength $rerouted] nets off met5"
set diode_master [$db findMaster $antenna_diode]
set diodes {}
for {set round 1} {$round <= 3 && $antenna_count > 0} {incr round} {
    set violating [antenna_nets $repair_dir/antenna_$round.rpt]
    if {[llength $violating] == 0} {
        error "routed repair: check_antennas counts $antenna_count violations, and its report names no net"
    }
    global_route -start_incremental
    foreach name $violating {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set diode [odb::dbInst_create $block $diode_master "${repair_stage}_diode_[llength $diodes]"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend diodes [$diode getName]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    route_without_antenna_cure $detail_route_seconds -output_drc $repair_dir/drc_antenna.rpt \
        -bottom_routing_layer met1 -top_routing_layer met5
    set antenna_count [check_antennas]
    set reached [signal_nets_on_met5 $trunks]
    puts "$repair_stage: round $round of diodes on [llength $violating] nets, [llength $diodes] diodes in all;\
        $antenna_count antenna violations and [llength $reached] signal nets on met5 after it"
}

# Split the nets that the diodes did not cure
# A violation of the side-area rule on a long met4 run stays after diodes, since each diode raises the allowed
# ratio by little: in a build, three rounds took it from 2,948 to 3,478 against a ratio of 5,204. A buffer halfway
# between the driver and the middle of the loads halves the run that the loads' gates see, and both halves are
# routed again in the same way as above.
proc net_middle_of_loads {net diode_master} {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} {
            continue
        }
        lassign [pin_place $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list [expr {$sum_x / max(1, [llength $pins])}] [expr {$sum_y / max(1, [llength $pins])}] $pins]
}
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set split_buffers {}
if {$antenna_count > 0} {
    set violating [antenna_nets $repair_dir/antenna_split.rpt]
    global_route -start_incremental
    foreach name $violating {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "routed repair: antenna net $name has no driver"
        }
        lassign [net_middle_of_loads $net $diode_master] load_x load_y pins
        lassign [pin_place $driver] driver_x driver_y
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        insert_buffer -buffer_cell $antenna_split_buffer -load_pins [get_pins $pins] \
            -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
            -buffer_name ${repair_stage}_antenna_split -net_name ${repair_stage}_antenna_split
        lappend split_buffers $name
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    route_without_antenna_cure $detail_route_seconds -output_drc $repair_dir/drc_antenna.rpt \
        -bottom_routing_layer met1 -top_routing_layer met5
    set antenna_count [check_antennas]
    set reached [signal_nets_on_met5 $trunks]
    puts "$repair_stage: [llength $split_buffers] nets split by a buffer; $antenna_count antenna violations and\
        [llength $reached] signal nets on met5 after it"
}

# Leave what the diodes did not cure to the router's own cure
# In a trial, one net kept its violation after three diodes at its input pin. The router's cure bridges it, on met5
# only where the violation lies on met4, which the rule script would then show.
if {$antenna_count > 0} {
    route_in_detail $detail_route_seconds -output_drc $repair_dir/drc_antenna.rpt -bottom_routing_layer met1 \
        -top_routing_layer met5
    set antenna_count [check_antennas]
    set reached [signal_nets_on_met5 $trunks]
    puts "$repair_stage: $antenna_count antenna violations and [llength $reached] signal nets on met5 after the router's cure"
}

# Fill the rows again
set_placement_padding -masters $padded_masters -left 0 -right 0
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement $filler_masters
global_connect
check_placement

# Take the covers off and check the wiring
foreach cover $covers {
    odb::dbObstruction_destroy $cover
}
count_route_violations -output_drc $repair_dir/drc.rpt

# Save the repaired design
write_db [stage_file $repair_stage odb]
write_def [stage_file $repair_stage def]

# Report the repaired design
check_antennas
extract_for_timing $extraction_rules
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance
report_design_area
