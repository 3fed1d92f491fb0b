# Sizing for slew on the routed block
# The routed repairs leave alone nets into macro pins where a buffer would need room beside the pin, and some such
# nets carry write data over 1 mm of detour. Sign-off's extraction reads up to 18% more slew on routed nets than
# the router's own, so the driver of every macro input over 0.60 ns, and of every other input over 0.62 ns, takes
# the next size of its kind that doubles its drive. Sizing needs no new wire, and only the nets of cells that
# legalization moves are routed again.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $macro_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $macro_lib
read_db [stage_file timing_repair odb]
set_extraction_cut_resistance
set ::clock_tree_built 1
read_sdc $sdc_file
source $rules_dir/padding.tcl
source $rules_dir/clock_trunk.tcl
source flow/met5_covers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use
set stage_dir $build_dir/slew_sizing
file mkdir $stage_dir
set macro_input_slew 0.60
set input_slew 0.62
set largest_drive 16

# Find the input pins over their slew target
# Each entry gives the pin, its slew and the instance that drives its net.
proc slow_inputs {macro_target other_target} {
    set found {}
    set floor [expr {min($macro_target, $other_target)}]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $floor} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set target [expr {[string match sky130_sram_* [get_property $cell ref_name]] ? $macro_target : $other_target}]
        if {$slew <= $target} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        lappend found [list [get_full_name $pin] $slew [get_full_name [get_cells -of_objects $driver]]]
    }
    return $found
}

# Name the next size of a cell's kind that doubles its drive
proc larger_master {master_name largest} {
    global dont_use
    if {![regexp {^(.*_)(\d+)$} $master_name -> kind size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells ${kind}*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $kind](\\d+)\$" $name -> other]} {
            continue
        }
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && $other >= 2 * $size && $other <= $largest && ($best eq "" || $other < $best)} {
            set best $other
        }
    }
    return [expr {$best eq "" ? "" : "$kind$best"}]
}

# Find the slow inputs on the routed wires
extract_for_timing $extraction_rules
report_worst_slack -max
report_worst_slack -min
set slow [slow_inputs $macro_input_slew $input_slew]
puts "slew sizing: [llength $slow] input pins over $macro_input_slew ns (macros) or $input_slew ns (cells) of slew"

# Take out the fill
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "slew sizing: $removed fill cells taken out"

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

# Size up the drivers
global_route -start_incremental
set resized 0
# A driver sized in one pass can be sized again in the next, on the same wires.
for {set pass 1} {$pass <= 3 && [llength $slow] > 0} {incr pass} {
    set sized_drivers [dict create]
    set pass_count 0
    foreach entry $slow {
        lassign $entry pin_name slew driver_name
        if {[dict exists $sized_drivers $driver_name]} {
            continue
        }
        dict set sized_drivers $driver_name 1
        set driver [$block findInst $driver_name]
        if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [string match clock_* $driver_name]} {
            puts "slew sizing: $pin_name at [format %.3f $slew] ns, driver $driver_name left as it is"
            continue
        }
        set old [[$driver getMaster] getName]
        set new [larger_master $old $largest_drive]
        if {$new eq ""} {
            puts "slew sizing: $pin_name at [format %.3f $slew] ns, driver $driver_name ($old) has no larger size"
            continue
        }
        replace_cell $driver_name $new
        puts "slew sizing: $pin_name at [format %.3f $slew] ns, driver $driver_name from $old to $new"
        incr resized
        incr pass_count
    }
    puts "slew sizing: pass $pass sized $pass_count drivers"
    if {$pass_count == 0} {
        break
    }
    set slow [slow_inputs $macro_input_slew $input_slew]
}
detailed_placement
global_connect
global_route -end_incremental
route_without_antenna_cure $detail_route_seconds -output_drc $stage_dir/drc_route.rpt -bottom_routing_layer met1 \
    -top_routing_layer met5
set antenna_count [check_antennas]
puts "slew sizing: $resized drivers sized up; $antenna_count antenna violations after routing"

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
                error "slew sizing: a violation in $report comes before any net"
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
        error "slew sizing: check_antennas counts $antenna_count violations, and its report names no net"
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
            set diode [odb::dbInst_create $block $diode_master "slew_sizing_diode_$diodes"]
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
    puts "slew sizing: round $round of diodes on [llength $violating] nets, $diodes diodes in all;\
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
        error "slew sizing: check_antennas counts $antenna_count violations, and its report names no net"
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
            error "slew sizing: antenna net $name has no load"
        }
        if {$driver ne ""} {
            lassign [split_place $driver] driver_x driver_y
        } else {
            # An input port drives the net: the buffer goes halfway from the port's pin
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} {
                error "slew sizing: antenna net $name has no driving cell and [llength $bterms] ports"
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
            -buffer_name slew_sizing_antenna_split -net_name slew_sizing_antenna_split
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
    puts "slew sizing: [llength $split_buffers] nets split by a buffer; $antenna_count antenna violations after it"
}
set reached [signal_nets_on_met5 [clock_trunk_nets]]
puts "slew sizing: $antenna_count antenna violations and [llength $reached] signal nets on met5"
if {$antenna_count > 0 || [llength $reached] > 0} {
    error "slew sizing: the changed nets break the antenna rule or reach met5"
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

# Save the design
write_db [stage_file slew_sizing odb]
write_def [stage_file slew_sizing def]

# Report the design
extract_for_timing $extraction_rules
report_worst_slack -max
report_worst_slack -min
set left [slow_inputs $macro_input_slew $input_slew]
puts "slew sizing: [llength $left] input pins over their slew target after sizing"
foreach entry $left {
    puts "slew sizing: [lindex $entry 0] at [format %.3f [lindex $entry 1]] ns"
}
report_check_types -max_slew -max_capacitance
