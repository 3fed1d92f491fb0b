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
set_extraction_cut_resistance
read_sdc $sdc_file
source $rules_dir/padding.tcl
source $rules_dir/clock_trunk.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Set the wire values and the cells to leave out
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use $dont_use

# Find the core
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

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

# Split a list of loads in halves for the given count of levels
# Each cut falls at the median across the longer side of the group, and the halves stay in
# order, so that neighbouring groups of the result share their upper levels.
proc split_groups {points depth} {
    if {$depth == 0} {
        return [list $points]
    }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    incr depth -1
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $depth] \
        [split_groups [lrange $sorted $half end] $depth]]
}

# Find the middle of a group of loads
proc group_middle {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Copy each clock gate into groups of nearby registers
# A gate whose registers are spread over the die would need a tree of its own, and two hundred
# such trees add levels behind every gate. Each copy takes the same enable and drives a small
# group of registers at once, so that it stands in the tree as a leaf buffer and the function
# stays as it was. The group is kept small enough for the gate to meet the clock slew limit.
set gate_copies 0
set leaf_gates {}
set gate_master [$db findMaster $clock_gate_master]
set apb_clock_net [[$block findBTerm pclk] getNet]
set apb_gates {}
set apb_sinks {}
foreach iterm [$apb_clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
        lappend apb_gates [$iterm getInst]
    } else {
        lappend apb_sinks $iterm
    }
}
set loads(clk) {}
set loads(pclk) {}
foreach gate [concat $gates $apb_gates] {
    set gated_net [[$gate findITerm GCLK] getNet]
    set clock [expr {[[$gate findITerm CLK] getNet] eq $apb_clock_net ? "pclk" : "clk"}]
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
        lassign [group_middle $group] mid_x mid_y
        $copy setLocation [ord::microns_to_dbu $mid_x] [ord::microns_to_dbu $mid_y]
        $copy setPlacementStatus PLACED
        lappend loads($clock) [list [$copy findITerm CLK] $mid_x $mid_y]
    }
}
puts "cts: $gate_copies clock gate copies"

# Put the ungated registers under leaf buffers
# A buffer in the place of a gate keeps these registers at the depth of the gated ones.
set leaf_buffers 0
set leaf_master [$db findMaster $clock_leaf_buffer]
foreach {clock clock_sinks} [list clk $sinks pclk $apb_sinks] {
    set points {}
    foreach iterm $clock_sinks {
        lappend points [list $iterm {*}[pin_xy $iterm]]
    }
    if {[llength $points] == 0} {
        continue
    }
    foreach group [compact_groups $points $clock_leaf_loads $clock_leaf_span] {
        incr leaf_buffers
        set name clock_leaf_${clock}_$leaf_buffers
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [group_middle $group] mid_x mid_y
        $buffer setLocation [ord::microns_to_dbu $mid_x] [ord::microns_to_dbu $mid_y]
        $buffer setPlacementStatus PLACED
        lappend leaf_gates $name
        lappend loads($clock) [list [$buffer findITerm A] $mid_x $mid_y]
    }
}
global_connect
puts "cts: $leaf_buffers leaf buffers, [llength $loads(clk)] leaf loads on clk and [llength $loads(pclk)] on pclk"

# Lay one tree cell
# Each cell is placed where the plan puts it, takes its input from the given net and drives a
# new clock net of its own name.
set tree_cells {}
proc tree_cell {name x y input_net master} {
    global block db tree_cells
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
    lappend tree_cells $name
    return $output_net
}

# Move the loads of a clock net onto a new net
proc take_loads {net name} {
    global block
    set moved [odb::dbNet_create $block $name]
    $moved setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $moved
        }
    }
    return $moved
}

# Estimate the load of a clock net
# The load is the rectilinear spanning tree over the driver and its loads, times the detour that routing adds,
# at the clock wire's capacitance, plus the loads' pins. Points are lists whose second and third items are x
# and y in microns.
proc spanning_length {points} {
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
        lassign [lrange [lindex $points $pick] 1 2] px py
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $used $i]} {
                lassign [lrange [lindex $points $i] 1 2] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance < [lindex $best $i]} {
                    lset best $i $distance
                }
            }
        }
    }
    return $total
}
proc net_load {driver_x driver_y points pin_cap {wire_cap {}}} {
    global clock_wire_cap clock_wire_detour
    if {$wire_cap eq {}} {
        set wire_cap $clock_wire_cap
    }
    set length [spanning_length [concat [list [list {} $driver_x $driver_y]] $points]]
    return [expr {$length * $clock_wire_detour * $wire_cap + [llength $points] * $pin_cap}]
}

# Split loads into groups whose net stays under a load
# A group is halved at the median across its longer side until its net, driven from the group's middle, is
# estimated at or under the limit. Groups of more than 64 loads are halved without an estimate.
proc load_groups {points pin_cap limit} {
    if {[llength $points] <= 1} {
        return [list $points]
    }
    if {[llength $points] <= 64} {
        lassign [group_middle $points] mid_x mid_y
        if {[net_load $mid_x $mid_y $points $pin_cap] <= $limit} {
            return [list $points]
        }
    }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $pin_cap $limit] \
        [load_groups [lrange $sorted $half end] $pin_cap $limit]]
}

# Cut regions into sectors around the hub
# The regions are taken in order of their angle around the hub, and a sector closes when one more region would
# take its spine, driven from the hub, past the spine load. The spine's wire counts at the spine wire's own
# capacitance.
proc hub_sectors {points hub_x hub_y pin_cap limit} {
    global clock_spine_wire_cap
    set keyed {}
    foreach point $points {
        lappend keyed [list [expr {atan2([lindex $point 2] - $hub_y, [lindex $point 1] - $hub_x)}] $point]
    }
    set sectors {}
    set run {}
    foreach item [lsort -real -index 0 $keyed] {
        set point [lindex $item 1]
        if {[llength $run] > 0 && [net_load $hub_x $hub_y [concat $run [list $point]] $pin_cap $clock_spine_wire_cap] > $limit} {
            lappend sectors $run
            set run {}
        }
        lappend run $point
    }
    if {[llength $run] > 0} {
        lappend sectors $run
    }
    return $sectors
}

# Cut the leaf loads into regions
set inverter_cap $clock_inverter_pin_cap
set regions [load_groups $loads(clk) $clock_leaf_pin_cap $clock_region_load]
set region_points {}
set region_index 0
foreach region $regions {
    lappend region_points [list $region_index {*}[group_middle $region]]
    incr region_index
}
set hub_points [dict create]
foreach point $region_points {
    set nearest 0
    set nearest_distance 1e30
    set hub_index 0
    foreach hub $clock_hubs {
        lassign $hub hub_x hub_y
        set distance [expr {abs([lindex $point 1] - $hub_x) + abs([lindex $point 2] - $hub_y)}]
        if {$distance < $nearest_distance} {
            set nearest $hub_index
            set nearest_distance $distance
        }
        incr hub_index
    }
    dict lappend hub_points $nearest $point
}
set hub_sector_lists {}
set hub_index 0
foreach hub $clock_hubs {
    lassign $hub hub_x hub_y
    set points [expr {[dict exists $hub_points $hub_index] ? [dict get $hub_points $hub_index] : {}}]
    if {[llength $points] == 0} {
        error "cts: no region lies nearest the hub at $hub_x $hub_y"
    }
    set sectors [hub_sectors $points $hub_x $hub_y $inverter_cap $clock_spine_load]
    lappend hub_sector_lists $sectors
    puts [format "cts: %d regions in %d sectors around the hub at %.1f %.1f um" [llength $points] [llength $sectors] \
        $hub_x $hub_y]
    incr hub_index
}

# Run a trunk from the clock pin to each hub
# Each trunk rises along the west edge and runs east to its hub. The root stands at the pin and drives one trunk
# inverter a given share of the way along each trunk, which splits the trunk's wire between the root and that
# inverter.
set clock_bterm [$block findBTerm clk]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set net [take_loads $clock_net clock_loads]
odb::dbNet_destroy $net
set root_net [tree_cell clock_trunk_root $pin_x $core_y0 $clock_net $clock_trunk_inverter]
set hub_nets {}
set trunk_index 0
foreach hub $clock_hubs split $clock_trunk_splits {
    lassign $hub hub_x hub_y
    set rise [expr {$hub_y - $core_y0}]
    set run [expr {$hub_x - $pin_x}]
    set along [expr {$split * ($rise + abs($run))}]
    if {$along <= $rise} {
        set trunk_x $pin_x
        set trunk_y [expr {$core_y0 + $along}]
    } else {
        set trunk_x [expr {$pin_x + ($run < 0 ? -1 : 1) * ($along - $rise)}]
        set trunk_y $hub_y
    }
    lappend hub_nets [tree_cell clock_trunk_[incr trunk_index] $trunk_x $trunk_y $root_net $clock_trunk_inverter]
    puts [format "cts: trunk inverter at %.0f %.0f um on the way of %.0f um to the hub at %.0f %.0f um" \
        $trunk_x $trunk_y [expr {$rise + abs($run)}] $hub_x $hub_y]
}

# Lay the hubs and the spines
# The hub buffers and spine drivers stand in a block of columns around each hub, each hub buffer with its three
# spine drivers beside it, and legalization spreads them. Each spine driver takes one sector, and each region
# inverter stands at its region's middle.
set hub_columns 8
set spine_count 0
set hub_count 0
foreach hub $clock_hubs sectors $hub_sector_lists hub_net $hub_nets {
    lassign $hub hub_x hub_y
    set hub_buffers 0
    for {set first 0} {$first < [llength $sectors]} {incr first $clock_hub_fanout} {
        set column [expr {$hub_buffers % $hub_columns}]
        set row [expr {$hub_buffers / $hub_columns}]
        set x [expr {$hub_x + ($column - $hub_columns / 2) * $clock_hub_pitch_x}]
        set y [expr {$hub_y + ($row - 2) * 4 * $clock_hub_pitch_y}]
        set buffer_net [tree_cell clock_hub_$hub_count $x $y $hub_net $clock_hub_buffer]
        incr hub_count
        incr hub_buffers
        set slot 1
        foreach sector [lrange $sectors $first [expr {$first + $clock_hub_fanout - 1}]] {
            set spine_net [tree_cell clock_spine_$spine_count $x [expr {$y + $slot * $clock_hub_pitch_y}] \
                $buffer_net $clock_spine_driver]
            incr spine_count
            incr slot
            foreach point $sector {
                set region [lindex $regions [lindex $point 0]]
                set region_net [tree_cell clock_region_[lindex $point 0] [lindex $point 1] [lindex $point 2] \
                    $spine_net $clock_region_inverter]
                foreach load $region {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $region_net
                }
            }
        }
    }
}
set parents {}
foreach point $region_points {
    lappend parents [[[$block findInst clock_region_[lindex $point 0]] findITerm Y] getNet]
}
puts "cts: $hub_count hub buffers, $spine_count spine drivers and [llength $parents] region inverters"

# Drive the APB clock's leaves
# The APB clock reaches few registers near the south-west corner, so one level of inverters
# below a root inverter at the pin serves it. Its delay is matched to the core clock's below.
set apb_root [take_loads $apb_clock_net clock_apb_loads]
odb::dbNet_destroy $apb_root
set apb_pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set apb_pin_x [ord::dbu_to_microns [expr {([$apb_pin_box xMin] + [$apb_pin_box xMax]) / 2}]]
set apb_root [tree_cell clock_apb_root $apb_pin_x $core_y0 $apb_clock_net $clock_trunk_inverter]
set apb_regions [split_groups $loads(pclk) $clock_apb_region_depth]
foreach region $apb_regions {
    set net [tree_cell clock_apb_region_[incr apb_region_count] {*}[group_middle $region] $apb_root $clock_region_inverter]
    foreach load $region {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
}
global_connect

# Legalize the tree and keep it as laid
detailed_placement

# Give far registers a leaf cell of their own
# Legalizing the new cells pushed a few registers out of the narrow channels beside the macros, up to 500 um from
# the gate copy or leaf buffer that drives them, which broke the slew limit on that leaf net. Each register that
# lies farther than twice the larger group span from its leaf cell gets a copy of that cell beside it, on the
# same inputs.
proc copy_far_leaf_cells {} {
    global block leaf_gates clock_gate_span clock_leaf_span far_copies
    set far_limit [expr {2.0 * max($clock_gate_span, $clock_leaf_span)}]
    set added {}
    foreach name $leaf_gates {
        set cell [$block findInst $name]
        set output ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} {
            error "cts: leaf cell $name drives nothing"
        }
        lassign [pin_xy $output] cell_x cell_y
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            lassign [pin_xy $load] load_x load_y
            if {abs($load_x - $cell_x) + abs($load_y - $cell_y) <= $far_limit} {
                continue
            }
            set copy_name "${name}_far_[incr far_copies]"
            set copy [odb::dbInst_create $block [$cell getMaster] $copy_name]
            set copy_net [odb::dbNet_create $block $copy_name]
            $copy_net setSigType CLOCK
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
            $load disconnect
            $load connect $copy_net
            $copy setLocation [ord::microns_to_dbu $load_x] [ord::microns_to_dbu $load_y]
            $copy setPlacementStatus PLACED
            lappend leaf_gates $copy_name
            lappend added $copy_name
        }
    }
    if {[llength $added] > 0} {
        global_connect
        detailed_placement
    }
    puts "cts: [llength $added] leaf cells copied beside far registers"
    return $added
}
set far_copies 0
copy_far_leaf_cells

foreach name $tree_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Delay the macros' read data
# A macro may drive unknown read data right after the rising edge that follows a read. The macro's clock gate is
# a leaf cell like any other, so its clock pin is no later than the read registers', and each read data net gets
# a delay cell at the macro's pin instead, which holds the old data past the read registers' capture edge. The
# read path launches on the macro's falling clock edge and has time to spare for the cell at ss.
set read_delays {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set load_pins {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend load_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {[llength $load_pins] == 0} {
            continue
        }
        insert_buffer -buffer_cell $read_delay_cell -load_pins [get_pins $load_pins] \
            -location [pin_xy $iterm] -buffer_name read_delay -net_name read_delay
    }
}
foreach inst [$block getInsts] {
    if {[string match read_delay* [$inst getName]]} {
        lappend read_delays [$inst getName]
    }
}
if {[llength $read_delays] == 0} {
    error "cts: no macro read data net found"
}
set_dont_touch $read_delays
puts "cts: [llength $read_delays] read data delay cells"

# Estimate the wires as extraction will see them
# Estimates from the plain layer values read the tree's insertion about a fifth short of the
# routed block's, which would misjudge the balance below.
estimate_like_extraction $extraction_rules

# Find the late clock arrival at every register and macro clock pin
proc clock_pin_arrivals {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            dict set arrivals [file dirname [get_full_name $pin]] $arrival
        }
    }
    return $arrivals
}

# List the register and macro instances that a clock net reaches through leaf cells
proc clocked_instances {net} {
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
            lappend found {*}[clocked_instances $output]
        } else {
            lappend found [string map {\\ ""} [$inst getName]]
        }
    }
    return $found
}

# Balance the regions
# Regions whose registers see the clock early get buffers ahead of their inverter, one for each
# full balance step by which their mean arrival lies under the latest region's, so that a buffered
# region stays at or under the latest: a buffer there adds 0.28 to 0.36 ns at ss, less than its own
# delay, since it sharpens the inverter's input and takes load off the spine. Macro clock pins
# count like registers.
detailed_placement
global_connect
estimate_parasitics -placement
set arrivals [clock_pin_arrivals clk]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [string map {\\ ""} [$inst getName]]
        foreach pin {clk0 clk1} {
            set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
            if {$arrival ne ""} {
                dict set arrivals $name/$pin $arrival
            }
        }
    }
}
set region_means {}
foreach region_net $parents {
    set sum 0.0
    set count 0
    foreach name [clocked_instances $region_net] {
        foreach key [list $name $name/clk0 $name/clk1] {
            if {[dict exists $arrivals $key]} {
                set sum [expr {$sum + [dict get $arrivals $key]}]
                incr count
            }
        }
    }
    lappend region_means [expr {$count > 0 ? $sum / $count : 0.0}]
}
set latest [tcl::mathfunc::max {*}$region_means]
set balance_buffers 0
foreach region_net $parents mean $region_means {
    if {$mean == 0.0} {
        continue
    }
    set count [expr {int(floor(($latest - $mean) / $clock_balance_step))}]
    if {$count == 0} {
        continue
    }
    set inverter [[net_driver $region_net] getInst]
    set input [$inverter findITerm A]
    lassign [$inverter getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name clock_balance_[incr balance_buffers]
        set buffer [odb::dbInst_create $block [$db findMaster $clock_balance_buffer] $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm X] connect $net
        $input disconnect
        $input connect $net
        $buffer setLocation $x [expr {$y + ($index + 1) * [ord::microns_to_dbu 2.72]}]
        $buffer setPlacementStatus PLACED
        lappend tree_cells $name
        set input [$buffer findITerm A]
    }
}
puts [format "cts: region mean arrivals from %.3f to %.3f ns, %d balance buffers" \
    [tcl::mathfunc::min {*}$region_means] $latest $balance_buffers]

# Find the mean clock arrival at a clock's registers and macros
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "cts: no clock arrival at the registers of $clock"
    }
    return [expr {$sum / $count}]
}

# Match the APB clock's delay to the core clock's
# In scan shift the tester drives both clock pins in phase and paths between the domains are
# timed as one clock, so buffers go in at the APB root until the APB clock's mean arrival lies
# within half a buffer of the core clock's. The APB clock stops short of the insertion limit,
# and hold repair in scan shift covers the rest.
detailed_placement
global_connect
estimate_parasitics -placement
set core_arrival [mean_arrival clk]
set apb_arrival [mean_arrival pclk]
set apb_delays 0
lassign [[$block findInst clock_apb_root] getLocation] apb_root_x apb_root_y
set apb_target [expr {min($core_arrival, $clock_max_insertion - $clock_apb_headroom)}]
while {$apb_target - $apb_arrival > $clock_apb_match} {
    set root_net [[[$block findInst clock_apb_root] findITerm Y] getNet]
    set name clock_apb_delay_[incr apb_delays]
    set loads_net [take_loads $root_net $name]
    set delay [odb::dbInst_create $block [$db findMaster $clock_apb_delay_cell] $name]
    [$delay findITerm A] connect $root_net
    [$delay findITerm X] connect $loads_net
    $delay setLocation $apb_root_x [expr {$apb_root_y + $apb_delays * [ord::microns_to_dbu 2.72]}]
    $delay setPlacementStatus PLACED
    lappend tree_cells $name
    detailed_placement
    estimate_parasitics -placement
    set apb_arrival [mean_arrival pclk]
    puts [format "cts: mean arrival %.3f ns on clk and %.3f ns on pclk with %d APB delay buffers" \
        $core_arrival $apb_arrival $apb_delays]
    if {$apb_delays > 20} {
        error "cts: the APB clock does not reach the core clock's delay"
    }
}
puts [format "cts: mean arrival %.3f ns on clk and %.3f ns on pclk after %d APB delay buffers" \
    $core_arrival $apb_arrival $apb_delays]
foreach name $tree_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch $tree_cells
global_connect

# Report the tree on estimated wires
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Buffer the scan enable out to the gate copies
# The copies joined the scan enable's nets after placement's repair. The enable is held at 0
# in functional timing, so its nets are repaired as held ports.
repair_limits $repair_slew_margin $repair_cap_margin
detailed_placement
global_connect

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

# Copy the leaf cells again for registers that the last legalizations moved away
set far_cells [copy_far_leaf_cells]
if {[llength $far_cells] > 0} {
    set_dont_touch $far_cells
}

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
