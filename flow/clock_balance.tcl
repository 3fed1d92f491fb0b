# Clock balance on the routed block
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
read_db [stage_file route odb]
set_extraction_cut_resistance
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rules_dir/padding.tcl
source $rules_dir/clock_trunk.tcl
source flow/met5_covers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# List the register and macro clock pins below a clock net
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                set output [$candidate getNet]
            }
        }
        if {$output ne "" && [regexp {__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
            lappend found {*}[clock_sinks $output]
        } elseif {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# Measure each region's mean clock arrival on the extracted wires
# The tree stage balanced the regions on estimates. Extraction moves each region by a different amount, so the
# regions are measured again at the slow corner, where the spread is widest.
extract_for_timing $extraction_rules
set regions {}
foreach inst [$block getInsts] {
    if {![string match "clock_region_*" [$inst getName]]} {
        continue
    }
    set sum 0.0
    set count 0
    foreach name [clock_sinks [[$inst findITerm Y] getNet]] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count > 0} {
        lappend regions [list $inst [expr {$sum / $count}]]
    }
}
if {[llength $regions] == 0} {
    error "clock balance: no region inverter found"
}
set latest [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 1}]]
set earliest [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 1}]]
puts [format "clock balance: %d regions with mean arrivals from %.3f to %.3f ns" [llength $regions] $earliest $latest]

# Take out the fill
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "clock balance: $removed fill cells taken out"

# Take balance buffers of the tree stage out of the late regions
# The tree stage balanced the regions on estimates, and some regions that it padded come out latest once routed:
# those beside the macros, whose clock wires go round them. Every region could come down to its arrival less its
# balance buffers, so the latest of these floors is the target. A late region loses the buffers next to its
# inverter while it lies more than the overshoot setting above the target. A balance buffer behind a slow branch
# edge takes up to 0.6 ns at ss, so a region that lost buffers gets none back below.
global_route -start_incremental
proc balance_chain {inverter} {
    set chain {}
    set input [$inverter findITerm A]
    while {1} {
        set driver [net_driver [$input getNet]]
        if {$driver eq "" || ![string match clock_balance_* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set delay [expr {[get_property [get_pins "[$buffer getName]/X"] arrival_max_rise]
            - [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]}]
        lappend chain [list $buffer $delay]
        set input [$buffer findITerm A]
    }
    return $chain
}
set chains {}
set floors {}
foreach region $regions {
    lassign $region inverter mean
    set floor $mean
    lappend chains [balance_chain $inverter]
    foreach link [lindex $chains end] {
        set floor [expr {$floor - [lindex $link 1]}]
    }
    lappend floors $floor
}
set target [tcl::mathfunc::max {*}$floors]
set order [lsort -real -decreasing -indices [lmap region $regions {lindex $region 1}]]
foreach index [lrange $order 0 4] {
    lassign [lindex $regions $index] inverter mean
    puts [format "clock balance: late region %s at %.3f ns, %d balance buffers, floor %.3f ns" [$inverter getName] \
        $mean [llength [lindex $chains $index]] [lindex $floors $index]]
}
set removed_buffers 0
set kept_regions {}
set lowered {}
foreach region $regions chain $chains {
    lassign $region inverter mean
    set before $mean
    foreach link $chain {
        lassign $link buffer delay
        if {$mean - $target <= $clock_balance_overshoot} {
            break
        }
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm X] getNet]
        $buffer setDoNotTouch 0
        foreach load [$output_net getITerms] {
            if {[$load isInputSignal]} {
                set load_inst [$load getInst]
                set held [$load_inst isDoNotTouch]
                $load_inst setDoNotTouch 0
                $load disconnect
                $load connect $input_net
                $load_inst setDoNotTouch $held
            }
        }
        foreach net [list $input_net $output_net] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        set mean [expr {$mean - $delay}]
        incr removed_buffers
    }
    lappend kept_regions [list $inverter $mean]
    if {$mean < $before} {
        lappend lowered [$inverter getName]
    }
}
set regions $kept_regions
set latest [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 1}]]
puts [format "clock balance: %d balance buffers taken out, target %.3f ns, latest region now about %.3f ns" \
    $removed_buffers $target $latest]

# Put balance buffers ahead of the early regions
# A region gets as many buffers as fit between its mean arrival and the latest region's, with a small overshoot
# allowed.
set added {}
foreach region $regions {
    lassign $region inverter mean
    set count [expr {int(floor(($latest + $clock_balance_overshoot - $mean) / $clock_balance_step))}]
    if {$count == 0 || [$inverter getName] in $lowered} {
        continue
    }
    unset_dont_touch [get_cells [$inverter getName]]
    set input [$inverter findITerm A]
    lassign [$inverter getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name "[$inverter getName]_balance_$index"
        set buffer [odb::dbInst_create $block [$db findMaster $clock_balance_buffer] $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm X] connect $net
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
        $buffer setLocation $x [expr {$y + ($index + 1) * [ord::microns_to_dbu 2.72]}]
        $buffer setPlacementStatus PLACED
        lappend added $name
        set input [$buffer findITerm A]
        if {[$old_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$old_net getWire]
        }
    }
    set_dont_touch [get_cells [$inverter getName]]
}
puts "clock balance: [llength $added] balance buffers"
detailed_placement
foreach name $added {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch $added
global_connect
set trunks [apply_clock_trunk_rule]
foreach net $trunks {
    hold_net_layers $trunk_layers [$net getName]
}
global_route -end_incremental

# Route the changed clock nets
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
lappend covers {*}[cover_met5_outside [trunk_met5_guides $build_dir/route/global.guide $trunks]]
route_in_detail $detail_route_seconds -output_drc $build_dir/clock_balance/drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met5
foreach cover $covers {
    odb::dbObstruction_destroy $cover
}

# Fill the rows again
set_placement_padding -masters $padded_masters -left 0 -right 0
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement $filler_masters
global_connect
check_placement

# Report the balance
extract_for_timing $extraction_rules
set after {}
foreach region $regions {
    set inverter [lindex $region 0]
    set sum 0.0
    set count 0
    foreach name [clock_sinks [[$inverter findITerm Y] getNet]] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    lappend after [expr {$sum / $count}]
}
puts [format "clock balance: region mean arrivals now from %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
report_worst_slack -max
report_worst_slack -min

# Save the balanced design
write_db [stage_file clock_balance odb]
write_def [stage_file clock_balance def]
