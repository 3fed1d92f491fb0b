# Clock tree
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $macro_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $macro_lib
read_db [stage_file place odb]
read_sdc $sdc_file
source $rules_dir/padding.tcl
source $rules_dir/clock_trunk.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Set the wire values and the cells to leave out
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use $dont_use

# Find the core, the MAC rows and the band between them
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]
set lower_top $core_y0
set upper_bottom $core_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set top [ord::dbu_to_microns [$box yMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    if {$top < $core_mid_y} {
        set lower_top [expr {max($lower_top, $top)}]
    } else {
        set upper_bottom [expr {min($upper_bottom, $bottom)}]
    }
}
set band_y [expr {($lower_top + $upper_bottom) / 2}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
puts [format "cts: band %.1f to %.1f um, trunk centre at %.1f %.1f um" $lower_top $upper_bottom $centre_x $band_y]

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

# Sort the core clock's loads into registers, macros and clock gates
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {dlclkp} [$master getName]]} {
        lappend gates [$iterm getInst]
    } elseif {[regexp {__(clk)?(buf|inv)} [$master getName]]} {
        error "cts: [[$iterm getInst] getName] buffers clk ahead of the tree"
    } else {
        lappend sinks $iterm
    }
}
puts "cts: clk drives [llength $sinks] registers and macros and [llength $gates] clock gates"

# Split a list of loads into compact groups
# Each group holds at most the given count within the given span of width plus height. A
# group that breaks either limit is cut at the median across its longer side.
proc compact_groups {points limit span} {
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] <= 1 || ([llength $points] <= $limit && $width + $height <= $span)} {
        return [list $points]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [compact_groups [lrange $sorted $half end] $limit $span]]
}

# Copy each clock gate into groups of nearby registers
# A gate whose registers are spread over the band would need a tree of its own across it,
# and two hundred such trees crowd the routing and add levels behind every gate. Each copy
# takes the same enable and drives a compact group of registers at once, so that it stands
# in the tree as a leaf buffer and the function stays as it was.
set gate_copies 0
set leaf_gates {}
set loads {}
set gate_master [$db findMaster $clock_gate_master]
set apb_clock_net [[$block findBTerm pclk] getNet]
set apb_gates {}
foreach iterm [$apb_clock_net getITerms] {
    if {[regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
        lappend apb_gates [$iterm getInst]
    }
}
foreach gate [concat $gates $apb_gates] {
    set gated_net [[$gate findITerm GCLK] getNet]
    set on_apb_clock [expr {[[$gate findITerm CLK] getNet] eq $apb_clock_net}]
    set gated {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gated [list $iterm {*}[pin_xy $iterm]]
        }
    }
    if {[llength $gated] == 0} {
        error "cts: clock gate [$gate getName] drives nothing"
    }
    set first 1
    foreach group [compact_groups $gated $clock_gate_loads $clock_gate_span] {
        if {$first} {
            set copy $gate
            set first 0
        } else {
            incr gate_copies
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$gate_copies"]
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$gate_copies"]
            $copy_net setSigType CLOCK
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        if {[llength $group] > 1} {
            $copy swapMaster $gate_master
        }
        lappend leaf_gates [$copy getName]

        # Put the gate at the middle of its registers
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set mid_x [expr {$sum_x / [llength $group]}]
        set mid_y [expr {$sum_y / [llength $group]}]
        $copy setLocation [ord::microns_to_dbu $mid_x] [ord::microns_to_dbu $mid_y]
        $copy setPlacementStatus PLACED
        if {$on_apb_clock} {
            [$copy findITerm CLK] connect $apb_clock_net
        } else {
            lappend loads [list [$copy findITerm CLK] $mid_x $mid_y]
        }
    }
}

# Add the registers and macros without a gate
foreach iterm $sinks {
    lappend loads [list $iterm {*}[pin_xy $iterm]]
}
global_connect
puts "cts: $gate_copies clock gate copies, [llength $loads] loads for the column taps"

# Lay one trunk cell
# Each cell is placed where the trunk plan puts it and is kept from later repair. The trunk
# is built of inverters, which at the slow corner drive a long wire in about half the time
# of a buffer, and the count of inversions is kept track of.
set inversions 0
proc trunk_cell {name x y input_net {master ""}} {
    global block db clock_trunk_inverter
    if {$master eq ""} {
        set master $clock_trunk_inverter
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output_net [odb::dbNet_create $block $name]
    $output_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output_net
}

# Run the trunk from the clock pin to the centre of the band
# The trunk rises on met4 along the west edge to the band and runs east on met5 in the gap that
# the power grid leaves there. Inverters stand at equal steps along it.
set clock_bterm [$block findBTerm clk]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set rise [expr {$band_y - $core_y0}]
set run [expr {$centre_x - $pin_x}]
set steps [expr {int(ceil(($rise + $run) / $clock_trunk_step))}]
set step_length [expr {($rise + $run) / $steps}]
set trunk_net [odb::dbNet_create $block clock_trunk_pin]
$trunk_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
}
set trunk_cells {}
set net [trunk_cell clock_trunk_root $pin_x $core_y0 $clock_net]
lappend trunk_cells clock_trunk_root
incr inversions
for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$step * $step_length}]
    if {$along <= $rise} {
        set x $pin_x
        set y [expr {$core_y0 + $along}]
    } else {
        set x [expr {$pin_x + $along - $rise}]
        set y $band_y
    }
    set net [trunk_cell clock_trunk_$step $x $y $net]
    lappend trunk_cells clock_trunk_$step
    incr inversions
}
puts [format "cts: trunk of %d inverters over %.0f um to the band centre" [expr {$steps + 1}] [expr {$rise + $run}]]

# Branch the trunk in halves along the band
# Each level halves the span that an inverter serves. The met5 runs along the band are short
# in delay against the cells, so the column taps of a span all hang on its last branch.
set level_nets [list [list $net $centre_x]]
set span [expr {$core_x1 - $core_x0}]
for {set level 1} {$level <= $clock_branch_levels} {incr level} {
    set span [expr {$span / 2}]
    set next {}
    set branch 0
    foreach entry $level_nets {
        lassign $entry parent x
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $span / 2}]
            set name clock_branch_${level}_$branch
            lappend next [list [trunk_cell $name $child_x $band_y $parent] $child_x]
            lappend trunk_cells $name
            incr branch
        }
    }
    set level_nets $next
    incr inversions
}

# Cut the loads into columns of equal count
# Each column tap stands in the band at the middle of its column and roots one leaf tree, so
# that the leaf trees have about the same depth. The taps are inverters where that makes the
# count of inversions even, else buffers, so that every leaf tree takes the rising clock.
set loads [lsort -real -index 1 $loads]
set column_master [expr {$inversions % 2 == 1 ? $clock_trunk_inverter : $clock_trunk_buffer}]
set tap_nets {}
set per_column [expr {double([llength $loads]) / $clock_columns}]
for {set column 0} {$column < $clock_columns} {incr column} {
    set first [expr {round($column * $per_column)}]
    set last [expr {round(($column + 1) * $per_column) - 1}]
    set column_loads [lrange $loads $first $last]
    set x [expr {([lindex $column_loads 0 1] + [lindex $column_loads end 1]) / 2}]
    set parent [lindex $level_nets [expr {min([llength $level_nets] - 1, int(($x - $core_x0) / $span))}] 0]
    set tap_net [trunk_cell clock_column_$column $x $band_y $parent $column_master]
    lappend trunk_cells clock_column_$column
    foreach load $column_loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    puts [format "cts: column %d with %4d loads from %7.1f to %7.1f um, tap at %7.1f um" $column \
        [llength $column_loads] [lindex $column_loads 0 1] [lindex $column_loads end 1] $x]
}
odb::dbNet_destroy $trunk_net
global_connect

# Legalize the trunk and the gate copies, then keep the trunk as laid
detailed_placement
foreach name $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch $trunk_cells

# List the nets that get leaf trees
# These are the column taps and the APB clock pin. The clock gates drive their registers
# at once and count as leaf buffers.
set leaf_roots $tap_nets
lappend leaf_roots [$apb_clock_net getName]
set_cts_config -leaf_gates $leaf_gates

# Build the leaf trees
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $leaf_roots \
    -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter \
    -max_skew $clock_max_skew -apply_ndr none
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
detailed_placement
global_connect
check_placement

# Find the first register that a macro read data pin feeds
# The search passes through the bypass logic for a few cells.
proc read_register {iterm} {
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
                    return $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Hang each macro port's clock gate on the leaf net of its read registers
# The read data registers stand behind gate copies at the leaves of the tree. Beside their
# gate and on the same leaf net, the macro's gate gives an edge that differs from theirs by
# the two gates and the wire on to the macro.
set moved_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {0 1} {
        set register ""
        foreach iterm [$inst getITerms] {
            if {[regexp "^dout$port\\\[" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                set register [read_register $iterm]
                if {$register ne ""} {
                    break
                }
            }
        }
        set macro_clock [[$inst findITerm clk$port] getNet]
        if {$register eq "" || $macro_clock eq "NULL"} {
            continue
        }
        set macro_gate [net_driver $macro_clock]
        set register_clock [[$register findITerm CLK] getNet]
        set register_gate [net_driver $register_clock]
        set leaf_net $register_clock
        if {$register_gate ne "" && [regexp {dlclkp} [[[$register_gate getInst] getMaster] getName]]} {
            set leaf_net [[[$register_gate getInst] findITerm CLK] getNet]
        }
        if {$macro_gate eq "" || ![regexp {dlclkp} [[[$macro_gate getInst] getMaster] getName]]} {
            continue
        }
        set gate [$macro_gate getInst]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $leaf_net
        set neighbour [expr {$leaf_net eq $register_clock ? $register : [$register_gate getInst]}]
        lassign [$neighbour getLocation] x y
        $gate setLocation $x $y
        $gate swapMaster [$db findMaster $clock_gate_master]
        lappend moved_gates [$gate getName]
    }
}
set_dont_touch $moved_gates
puts "cts: [llength $moved_gates] macro clock gates moved next to the gates of their read registers"

# Delay the macros' clocks
# A macro may drive unknown read data right after the rising edge that follows a read, so
# each macro clock pin gets a delay cell that brings its edge after those of its read data
# registers.
set macro_delays {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        insert_buffer -buffer_cell $clock_macro_delay_cell -load_pins [get_pins "[$inst getName]/$pin"] \
            -location [pin_xy $iterm] -buffer_name macro_clock_delay -net_name macro_clock_delay
    }
}
foreach inst [$block getInsts] {
    if {[string match macro_clock_delay* [$inst getName]]} {
        lappend macro_delays [$inst getName]
    }
}
set_dont_touch $macro_delays
puts "cts: [llength $macro_delays] macro clock delay cells"

detailed_placement
global_connect

# Report the tree on estimated wires
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Keep the leaf gates at their size
# Repair would size the gates down for their enable loads, and slow every gated edge.
set_dont_touch $leaf_gates

# Read the constraints again behind the tree
# The port budgets now count from the registers' mean clock arrival.
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_connect
check_placement

# Report the repaired timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# Save the tree
write_db [stage_file cts odb]
write_def [stage_file cts def]
write_verilog [stage_file cts v]
