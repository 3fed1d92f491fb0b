# Scan port hold on the routed block
# The scan constraints budget the scan ports from the register whose clock arrival lies nearest the mean, and that
# register is chosen on the parasitics that the timer holds when the constraints are read. Sign-off reads its own
# extraction first, at the fast corner without the router's timing mode, and then picks another register than the
# repairs did: on the block with matched leaf buffers it read 0.069 ns of hold in scan shift at ff from scan_in[6],
# where the scan repair stage had read 0.14 ns. This stage times scan shift much as sign-off does (fast corner, the
# kit's rules, the constraints read after extraction) and puts a delay cell ahead of each register input that a
# scan port reaches with less hold than the target.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $fast_lib
read_liberty $macro_lib
read_db [stage_file slew_sizing odb]
source $rules_dir/padding.tcl
source $rules_dir/clock_trunk.tcl
source flow/met5_covers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use
set stage_dir $build_dir/port_hold
file mkdir $stage_dir

# Hold that a scan port's path to a register keeps in scan shift at ff, and the cell put ahead of a register input
# short of it. The target leaves room for the timers: on the matched leaf buffers' block this session read
# response_data[18] at 0.127 ns from scan_in[6], where sign-off read 0.069 ns, since the two timers' arrivals
# pick different registers as the port budgets' reference.
set port_hold_target 0.20
set port_hold_delay_cell sky130_fd_sc_hd__dlygate4sd1_1

# Extract and time scan shift at the fast corner as sign-off does
set process_corner_defined 0
proc time_scan_shift {} {
    global scan_sdc_file process_corner_defined stage_dir
    set_extraction_cut_resistance
    if {!$process_corner_defined} {
        define_process_corner -ext_model_index 0 X
        set process_corner_defined 1
    }
    extract_parasitics -ext_model_file [extraction_rules_for fast]
    # The extraction reaches the timer through a SPEF, as sign-off's does
    set spef_file $stage_dir/fast.spef
    write_spef $spef_file
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $scan_sdc_file
    set_propagated_clock [all_clocks]
}

# List the register inputs that a scan port reaches with less hold than the target
proc short_port_paths {target} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $target] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            continue
        }
        lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
            [get_full_name $start]]
    }
    return $found
}
time_scan_shift
set short [short_port_paths $port_hold_target]
puts "port hold: [llength $short] register inputs under $port_hold_target ns of hold from a scan port at ff"
foreach entry $short {
    puts [format "port hold: %s from %s at %.3f ns" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}

if {[llength $short] > 0} {
    # Take out the fill
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $filler_masters} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "port hold: $removed fill cells taken out"

    # Keep new signal wires off met5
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

    # Put a delay cell beside each short input
    global_route -start_incremental
    set added 0
    foreach entry $short {
        set pin_name [lindex $entry 0]
        set iterm [$block findITerm [string map {\\ ""} $pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "port hold: no routed input $pin_name"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        insert_buffer -buffer_cell $port_hold_delay_cell -load_pins [get_pins $pin_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_hold -net_name port_hold
        incr added
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    route_without_antenna_cure $detail_route_seconds -output_drc $stage_dir/drc_route.rpt \
        -bottom_routing_layer met1 -top_routing_layer met5
    set antenna_count [check_antennas]
    puts "port hold: $added delay cells; $antenna_count antenna violations after routing"

    # Cure the antennas with diodes
    # As in the routed repairs, each net that breaks the antenna rule gets a diode beside each of its input pins and
    # is routed again without the router's own cure, whose bridges hop onto met5.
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
                    error "port hold: a violation in $report comes before any net"
                }
                lappend nets $net
            }
        }
        close $input
        return [lsort -unique $nets]
    }
    set diode_master [$db findMaster $antenna_diode]
    set diodes 0
    for {set round 1} {$round <= 3 && $antenna_count > 0} {incr round} {
        set violating [antenna_nets $stage_dir/antenna_$round.rpt]
        if {[llength $violating] == 0} {
            error "port hold: check_antennas counts $antenna_count violations, and its report names no net"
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
                set diode [odb::dbInst_create $block $diode_master "port_hold_diode_$diodes"]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect $net
                incr diodes
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_placement
        global_connect
        global_route -end_incremental
        route_without_antenna_cure $detail_route_seconds -output_drc $stage_dir/drc_antenna.rpt \
            -bottom_routing_layer met1 -top_routing_layer met5
        set antenna_count [check_antennas]
        puts "port hold: round $round of diodes on [llength $violating] nets, $diodes diodes in all;\
            $antenna_count antenna violations after it"
    }

    # Split the nets that the diodes did not cure
    # As in the routed repairs, a violation of the side-area rule on a long met4 run stays after diodes, since each
    # diode raises the allowed ratio by little: in a build with matched leaf buffers, three rounds left two nets at
    # side-area ratios of 490 and 665 against 400. A buffer halfway between the driver and the middle of the loads
    # halves the run that the loads' gates see, and both halves are routed again in the same way as above.
    proc split_place {iterm} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set split_buffers {}
    if {$antenna_count > 0} {
        set violating [antenna_nets $stage_dir/antenna_split.rpt]
        if {[llength $violating] == 0} {
            error "port hold: check_antennas counts $antenna_count violations, and its report names no net"
        }
        global_route -start_incremental
        foreach name $violating {
            set net [$block findNet $name]
            set driver ""
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode_master} {
                    lassign [split_place $iterm] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            if {[llength $pins] == 0} {
                error "port hold: antenna net $name has no load"
            }
            if {$driver ne ""} {
                lassign [split_place $driver] driver_x driver_y
            } else {
                # An input port drives the net: the buffer goes halfway from the port's pin
                set bterms [$net getBTerms]
                if {[llength $bterms] != 1} {
                    error "port hold: antenna net $name has no driving cell and [llength $bterms] ports"
                }
                set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
                set driver_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set driver_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            set load_x [expr {$sum_x / [llength $pins]}]
            set load_y [expr {$sum_y / [llength $pins]}]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            # The leaf clock gates keep their size under dont_touch, which also bars a buffer ahead of their enable
            # pins, so the loads are let go for the insertion and held again after it.
            set held {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
                    lappend held [$iterm getInst]
                    [$iterm getInst] setDoNotTouch 0
                }
            }
            insert_buffer -buffer_cell $antenna_split_buffer -load_pins [get_pins $pins] \
                -location [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
                -buffer_name port_hold_antenna_split -net_name port_hold_antenna_split
            foreach inst $held {
                $inst setDoNotTouch 1
            }
            lappend split_buffers $name
        }
        detailed_placement
        global_connect
        global_route -end_incremental
        route_without_antenna_cure $detail_route_seconds -output_drc $stage_dir/drc_antenna.rpt \
            -bottom_routing_layer met1 -top_routing_layer met5
        set antenna_count [check_antennas]
        puts "port hold: [llength $split_buffers] nets split by a buffer; $antenna_count antenna violations after it"
    }
    set reached [signal_nets_on_met5 [clock_trunk_nets]]
    puts "port hold: $antenna_count antenna violations and [llength $reached] signal nets on met5"
    if {$antenna_count > 0 || [llength $reached] > 0} {
        error "port hold: the changed nets break the antenna rule or reach met5"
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
    count_route_violations -output_drc $stage_dir/drc.rpt
}

# Save the design
write_db [stage_file port_hold odb]
write_def [stage_file port_hold def]

# Time scan shift again as sign-off does
time_scan_shift
set left [short_port_paths $port_hold_target]
report_worst_slack -min
puts "port hold: [llength $left] register inputs under $port_hold_target ns of hold from a scan port after the stage"
foreach entry $left {
    puts [format "port hold: %s from %s at %.3f ns" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}
