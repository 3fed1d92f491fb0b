# Clock tree figures
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# Stop on a figure that can't be computed
proc fail {message} {
    puts "clock figures: FAIL $message"
    exit 1
}

# Print one figure
proc figure {name value} {
    puts "clock figures: $name $value"
}

# Read one corner's libraries
# Each corner is judged in a session of its own, so no clock mixes two corners.
set corner [setting_from_env CLOCK_CORNER slow]
set corner_libs {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
if {![dict exists $corner_libs $corner]} {
    fail "no corner $corner, only [join [dict keys $corner_libs] {, }]"
}
set corner_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__[dict get $corner_libs $corner].lib]
if {![file exists $corner_lib]} {
    fail "no Liberty file $corner_lib"
}
read_liberty $corner_lib
read_liberty $macro_lib
set design_file [setting_from_env CHECK_DESIGN [stage_file cts odb]]
if {![file exists $design_file]} {
    fail "no database $design_file"
}
read_db $design_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set parasitics_corner $corner
source flow/parasitics.tcl
set block [ord::get_db_block]
figure design $design_file
figure corner $corner
figure liberty [file tail $corner_lib]
figure parasitics [expr {$routed_nets > 0 ? "extracted" : "estimated"}]

# List the register and macro clock pins of a clock as the clock report takes them
# Each pin is keyed by the timer's own handle.
proc clock_pins {clock} {
    set pins [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set pins $pin 1
    }
    foreach inst [get_cells -hierarchical *] {
        if {![get_property $inst is_macro]} {
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                dict set pins $pin 1
            }
        }
    }
    return $pins
}

# Name the tree level of a clock cell, or none for a load
# The clock tree stage names its cells by level. Leaf clock gates keep the names of the gates that synthesis
# placed, so they are found by master. A plain buffer or inverter that a repair put on a clock net is counted
# as other.
proc tree_level {inst clock} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_trunk_} $name]} {
        return trunk
    } elseif {[regexp {^clock_hub_} $name]} {
        return hub
    } elseif {[regexp {^clock_spine_} $name]} {
        return spine
    } elseif {[regexp {^clock_balance_|^clock_region_[0-9]+_balance_} $name]} {
        return balance
    } elseif {[regexp {^clock_region_} $name]} {
        return region
    } elseif {[regexp {^clock_apb_root} $name]} {
        return apb_root
    } elseif {[regexp {^clock_apb_delay_} $name]} {
        return apb_delay
    } elseif {[regexp {^clock_apb_region_} $name]} {
        return apb_region
    } elseif {[regexp {^clock_leaf_} $name]} {
        return [expr {$clock eq "clk" ? "leaf_buffer" : "apb_leaf"}]
    } elseif {[regexp {dlclkp_} $master]} {
        return [expr {$clock eq "clk" ? "leaf_gate" : "apb_leaf"}]
    } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|inv)_[0-9]+$} $master]} {
        return other
    }
    return ""
}

# Find the clock input of a tree cell
proc clock_input {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Find the output net of a tree cell
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Walk a clock's network from its pin
# Each net is filed under the level of its driver, the pin's own net under the pin level. Each cell is filed
# under its level. Antenna diodes are counted, and any other load that is neither a tree cell nor a clock pin
# of the clock is counted as a stray load.
proc walk_clock {clock sinks pin_level} {
    global block nets_by_level cells_by_level sinks_below strays macro_sinks diodes
    set start [[$block findBTerm $clock] getNet]
    if {$start eq "NULL"} {
        fail "no net on the $clock pin"
    }
    set queue [list [list $start $pin_level]]
    set seen [dict create]
    set found 0
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        dict lappend nets_by_level $level $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $sinks [sta::find_pin $name]]} {
                incr found
                dict incr sinks_below $net
                if {[[$inst getMaster] isBlock]} {
                    incr macro_sinks
                }
                continue
            }
            if {[regexp {__diode_} [[$inst getMaster] getName]]} {
                dict incr diodes $clock
                continue
            }
            set load_level [tree_level $inst $clock]
            if {$load_level eq "" || [clock_input $inst] ne $iterm} {
                lappend strays $name
                continue
            }
            set output [output_net $inst]
            if {$output eq ""} {
                fail "tree cell [$inst getName] drives nothing"
            }
            dict lappend cells_by_level $load_level $inst
            lappend queue [list $output $load_level]
        }
    }
    return $found
}

# Walk both clocks
set nets_by_level [dict create]
set cells_by_level [dict create]
set sinks_below [dict create]
set strays {}
set diodes [dict create clk 0 pclk 0]
set macro_sinks 0
set core_sinks [clock_pins clk]
set reached [walk_clock clk $core_sinks pin]
if {$reached != [dict size $core_sinks]} {
    fail "the walk from the clk pin reached $reached of the timer's [dict size $core_sinks] clock pins"
}
set core_strays [llength $strays]
set macro_pins $macro_sinks
walk_clock pclk [clock_pins pclk] apb_pin
set apb_strays [expr {[llength $strays] - $core_strays}]
if {[llength $strays] > 0} {
    puts "clock figures: stray loads on clock nets, first [lrange $strays 0 4]"
}
foreach level {trunk hub spine region} {
    if {![dict exists $cells_by_level $level]} {
        fail "no $level cell on clk: the database holds no clock tree of the plan's shape"
    }
}

# Count the clock pins under each leaf cell
# Buckets take the pins that one leaf cell drives: none, 1, 2, 3 to 4, 5 to 8, 9 to 16 and more.
proc pin_histogram {kind cells} {
    global sinks_below
    set buckets {0 1 2 3_4 5_8 9_16 over_16}
    foreach bucket $buckets {
        set count($bucket) 0
    }
    set total 0
    foreach inst $cells {
        set net [output_net $inst]
        set pins [expr {[dict exists $sinks_below $net] ? [dict get $sinks_below $net] : 0}]
        incr total $pins
        if {$pins <= 2} {
            set bucket $pins
            if {$pins == 0} {
                puts "clock figures: [$inst getName] drives no clock pin"
            }
        } elseif {$pins <= 4} {
            set bucket 3_4
        } elseif {$pins <= 8} {
            set bucket 5_8
        } elseif {$pins <= 16} {
            set bucket 9_16
        } else {
            set bucket over_16
        }
        incr count($bucket)
    }
    figure ${kind}s [llength $cells]
    foreach bucket $buckets {
        figure ${kind}_pins_$bucket $count($bucket)
    }
    figure ${kind}_pins $total
    figure ${kind}_pins_mean [format %.2f [expr {[llength $cells] > 0 ? double($total) / [llength $cells] : 0.0}]]
    return $total
}

# Report the gate copies and leaf buffers of the core clock
puts "clock figures: gate copies and leaf buffers of clk"
set gates [expr {[dict exists $cells_by_level leaf_gate] ? [dict get $cells_by_level leaf_gate] : {}}]
set leaf_buffers [expr {[dict exists $cells_by_level leaf_buffer] ? [dict get $cells_by_level leaf_buffer] : {}}]
if {[llength $gates] == 0} {
    fail "no clock gate on clk"
}
set masters [dict create]
foreach inst $gates {
    dict incr masters [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}
dict for {master count} $masters {
    figure gate_master_$master $count
}
set gate_pins [pin_histogram gate $gates]
set buffer_pins [pin_histogram leaf_buffer $leaf_buffers]
figure register_clock_pins [expr {[dict size $core_sinks] - $macro_pins}]
figure macro_clock_pins $macro_pins
figure other_clock_pins [expr {[dict size $core_sinks] - $gate_pins - $buffer_pins}]
figure diode_loads_clk [dict get $diodes clk]
figure diode_loads_pclk [dict get $diodes pclk]
figure stray_loads_clk $core_strays
figure stray_loads_pclk $apb_strays

# Find the place of a pin in microns
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Estimate a net's wire as the clock tree stage does
# The length is the rectilinear spanning tree over the net's pins, times the detour that routing adds.
proc estimated_length {net} {
    global clock_wire_detour
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [pin_xy $iterm]
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set best [lrepeat $count 1e30]
    set used [lrepeat $count 0]
    lset best 0 0.0
    set total 0.0
    for {set round 0} {$round < $count} {incr round} {
        set pick -1
        set pick_best 1e30
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $used $i] && [lindex $best $i] < $pick_best} {
                set pick $i
                set pick_best [lindex $best $i]
            }
        }
        lset used $pick 1
        set total [expr {$total + $pick_best}]
        lassign [lindex $points $pick] px py
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $used $i]} {
                lassign [lindex $points $i] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance < [lindex $best $i]} {
                    lset best $i $distance
                }
            }
        }
    }
    return [expr {$total * $clock_wire_detour}]
}

# Set the activity for power
# Clocks toggle at their periods, and every other input at the default activity, which propagates through the
# logic. No workload's activity is read, and the macros count as their Liberty gives them.
set activity [setting_from_env CLOCK_ACTIVITY 0.1]
set_power_activity -input -activity $activity
figure power_activity $activity

# Sum cells, wire, load and power by level
# A net's wire is its routed length where it has wires, else the estimate. Its load is the timer's, pins and
# wire. A cell's power is its internal power and the switching power of the net it drives.
set core_levels {pin trunk hub spine balance region leaf_gate leaf_buffer other}
set apb_levels {apb_pin apb_root apb_delay apb_region apb_leaf}
set sta_corner [sta::cmd_corner]
puts "clock figures: tree of clk and pclk by level at $corner"
puts [format "%-12s %6s %9s %9s %8s %8s %9s %9s %9s" level cells "wire um" routed "load pF" "wire pF" \
    "int mW" "switch mW" "total mW"]
foreach level [concat $core_levels $apb_levels] {
    set cells [expr {[dict exists $cells_by_level $level] ? [dict get $cells_by_level $level] : {}}]
    set nets [expr {[dict exists $nets_by_level $level] ? [dict get $nets_by_level $level] : {}}]
    set length 0.0
    set routed 0
    set load 0.0
    set wire_load 0.0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            set length [expr {$length + [ord::dbu_to_microns [[$net getWire] getLength]]}]
            incr routed
        } else {
            set length [expr {$length + [estimated_length $net]}]
        }
        set timer_net [sta::find_net [$net getName]]
        if {$timer_net eq "NULL" || $timer_net eq ""} {
            fail "the timer has no net [$net getName]"
        }
        set load [expr {$load + [sta::Net_capacitance $timer_net $sta_corner max]}]
        set wire_load [expr {$wire_load + [sta::Net_wire_capacitance $timer_net $sta_corner max]}]
    }
    set internal 0.0
    set switching 0.0
    set power 0.0
    foreach inst $cells {
        lassign [sta::instance_power [get_cells [$inst getName]] $sta_corner] cell_internal cell_switching leakage \
            cell_total
        set internal [expr {$internal + $cell_internal}]
        set switching [expr {$switching + $cell_switching}]
        set power [expr {$power + $cell_total}]
    }
    set level_figures($level) [list [llength $cells] $length $load $wire_load $internal $switching $power]
    puts [format "%-12s %6d %9.0f %9s %8.3f %8.3f %9.3f %9.3f %9.3f" $level [llength $cells] $length \
        "$routed/[llength $nets]" [expr {$load * 1e12}] [expr {$wire_load * 1e12}] [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$power * 1e3}]]
    figure level_${level}_cells [llength $cells]
    figure level_${level}_wire_um [format %.0f $length]
    figure level_${level}_load_pf [format %.3f [expr {$load * 1e12}]]
    figure level_${level}_wire_load_pf [format %.3f [expr {$wire_load * 1e12}]]
    figure level_${level}_internal_mw [format %.3f [expr {$internal * 1e3}]]
    figure level_${level}_switching_mw [format %.3f [expr {$switching * 1e3}]]
    figure level_${level}_power_mw [format %.3f [expr {$power * 1e3}]]
}

# Sum the levels of each clock
foreach {clock levels} [list clk $core_levels pclk $apb_levels] {
    set sums {0 0.0 0.0 0.0 0.0 0.0 0.0}
    foreach level $levels {
        set sums [lmap sum $sums value $level_figures($level) {expr {$sum + $value}}]
    }
    lassign $sums cells length load wire_load internal switching power
    set tree_power($clock) $power
    figure ${clock}_tree_cells $cells
    figure ${clock}_tree_wire_um [format %.0f $length]
    figure ${clock}_tree_load_pf [format %.3f [expr {$load * 1e12}]]
    figure ${clock}_tree_wire_load_pf [format %.3f [expr {$wire_load * 1e12}]]
    figure ${clock}_tree_internal_mw [format %.3f [expr {$internal * 1e3}]]
    figure ${clock}_tree_switching_mw [format %.3f [expr {$switching * 1e3}]]
    figure ${clock}_tree_power_mw [format %.3f [expr {$power * 1e3}]]
}

# Report power by group
puts "clock figures: power at $corner, clocks at their periods, other inputs at activity $activity"
report_power
set groups [sta::design_power $sta_corner]
if {[llength $groups] != 24} {
    fail "power by group gave [llength $groups] figures, not 24"
}
set group_total 0.0
foreach group {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
    set group_power($group) [lindex $groups [expr {4 * $index + 3}]]
    if {$group ne "total"} {
        set group_total [expr {$group_total + $group_power($group)}]
    }
}
if {$group_power(total) <= 0.0 || abs($group_total - $group_power(total)) > 1e-3 * $group_power(total)} {
    fail "power groups add up to [expr {$group_total * 1e3}] mW, not the total [expr {$group_power(total) * 1e3}] mW"
}
foreach group {clock sequential combinational macro total} {
    figure power_${group}_mw [format %.2f [expr {$group_power($group) * 1e3}]]
}
figure power_clock_trees_mw [format %.2f [expr {($tree_power(clk) + $tree_power(pclk)) * 1e3}]]

# Measure insertion and skew of the core clock
# Insertion is the latest late arrival at a register or macro clock pin, and skew the spread of the late
# arrivals, as in the clock report.
set latest ""
set earliest ""
set missing 0
foreach pin [dict keys $core_sinks] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
        incr missing
        continue
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late [get_full_name $pin]]
    }
}
if {$missing > 0 || $latest eq ""} {
    fail "no clock arrival at $missing of [dict size $core_sinks] clk pins"
}
figure insertion_ns [format %.3f [lindex $latest 0]]
figure skew_ns [format %.3f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
figure latest_pin [lindex $latest 1]
figure earliest_pin [lindex $earliest 1]
puts "clock figures: PASS every section computed at $corner"
