# Scan flops and chains

# Find the net on a port
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no net on port $name"
    }
    return [$bterm getNet]
}

# Find the library cell that a flop turns into
proc scan_master_name {name} {
    if {[regexp {^(sky130_fd_sc_hd__)(df[a-z]+|edf[a-z]+)(_\d+)$} $name -> prefix kind size]} {
        return "${prefix}s$kind$size"
    }
    return ""
}

# Swap every flop for its scan flop
# The scan flop keeps the flop's name and connections. Its scan enable joins scan_en at
# once, and its scan data input stays open until the chains are stitched.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [scan_master_name [[$inst getMaster] getName]]
        if {$name eq ""} {
            continue
        }
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "scan: no scan flop $name for [$inst getName]"
        }
        set inst_name [$inst getName]
        set scan_inst [odb::dbInst_create $block $master "${inst_name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        odb::dbInst_destroy $inst
        $scan_inst rename $inst_name
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# Trace a clock pin back to its clock port
# Buffers, inverters and clock gates are passed through their clock input.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set next [$inst findITerm $pin]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Find the flop that drives a net, if any
proc driving_flop {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Test whether a flop is the first stage of a synchronizer
# That is a flop whose data comes from another clock or is a constant, and whose output
# goes on to one flop alone.
proc synchronizer_first_stage {inst domain_of} {
    upvar $domain_of domain
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    set source [driving_flop $data]
    set constant 0
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_master} {
            set constant 1
        }
    }
    set crossing [expr {$source ne "" && $domain($source) ne $domain($inst)}]
    if {!$crossing && !$constant} {
        return 0
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads == 1}]
}

# Order the flops of one chain
# Each flop is a list of instance, x and y. The strip is cut into bands across, and each
# band into a west and an east half. The chain runs north through the west halves and back
# south through the east halves, so that it starts and ends by the south edge.
proc chain_order {flops} {
    set count [llength $flops]
    if {$count < 2} {
        return $flops
    }
    set by_x [lsort -integer -index 1 $flops]
    set width [expr {max([lindex $by_x end 1] - [lindex $by_x 0 1], 1)}]
    set by_y [lsort -integer -index 2 $flops]
    set y_low [lindex $by_y 0 2]
    set height [expr {max([lindex $by_y end 2] - $y_low, 1)}]
    set band [expr {sqrt(1.5 * $width * $height / $count)}]
    set band [expr {min(max($band, 20000.0), 200000.0)}]
    array set bands {}
    foreach flop $flops {
        lappend bands([expr {int(([lindex $flop 2] - $y_low) / $band)}]) $flop
    }

    # Join a band of one flop to the band above, so that both halves start at the bottom
    set rows {}
    set row {}
    foreach index [lsort -integer [array names bands]] {
        lappend row {*}$bands($index)
        if {[llength $row] >= 2} {
            lappend rows $row
            set row {}
        }
    }
    if {[llength $row] > 0} {
        if {[llength $rows] > 0} {
            lset rows end [concat [lindex $rows end] $row]
        } else {
            lappend rows $row
        }
    }
    set north {}
    set south {}
    set step 0
    foreach row $rows {
        set row [lsort -integer -index 1 $row]
        set half [expr {[llength $row] / 2}]
        set west [lrange $row 0 [expr {$half - 1}]]
        set east [lrange $row $half end]
        if {$step % 2 == 1} {
            set west [lreverse $west]
            set east [lreverse $east]
        }
        lappend north {*}$west
        set south [concat $east $south]
        incr step
    }
    return [concat $north $south]
}

# Stitch the chains by location
# Flops are dealt to the chains in strips from west to east, chain lengths differing by one
# flop at most. The APB flops lead the westmost chain, followed by a lockup latch that holds
# their last bit through the high phase of pclk.
proc scan_stitch {apb_clock lockup_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set chains 0
    while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
        incr chains
    }
    if {$chains == 0} {
        error "scan: no scan_in ports"
    }

    # Find each scan flop's place and clock
    array set domain {}
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            error "scan: [$inst getName] is clocked on the falling edge and has no place in the chains"
        }
        set domain($inst) [clock_root $clock_pin]
        if {$domain($inst) eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set apb_flops {}
    set core_flops {}
    foreach flop $flops {
        if {$domain([lindex $flop 0]) eq $apb_clock} {
            lappend apb_flops $flop
        } else {
            lappend core_flops $flop
        }
    }
    set total [llength $flops]
    puts "scan: $total scan flops, [llength $apb_flops] of them on $apb_clock, in $chains chains"

    # Deal the flops to the chains
    set core_flops [lsort -integer -index 1 $core_flops]
    set start 0
    set members {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
        if {$chain == 0} {
            set length [expr {$length - [llength $apb_flops]}]
        }
        set strip [lrange $core_flops $start [expr {$start + $length - 1}]]
        incr start $length
        set order [chain_order $strip]
        if {$chain == 0} {
            set order [concat [chain_order $apb_flops] $order]
        }
        lappend members $order
    }

    # Keep a synchronizer's first stage off the end of every chain
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [lindex $members $chain]
        set last [expr {[llength $order] - 1}]
        set swap $last
        while {$swap > 0 && [synchronizer_first_stage [lindex $order $swap 0] domain]} {
            incr swap -1
        }
        if {$swap != $last} {
            set tail [lindex $order $last]
            lset order $last [lindex $order $swap]
            lset order $swap $tail
            lset members $chain $order
            puts "scan: chain $chain ends on [[lindex $order $last 0] getName] in place of a synchronizer stage"
        }
    }

    # Wire each chain from its scan input to its scan output
    set lockup [$db findMaster $lockup_master]
    set apb_count [llength $apb_flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [lindex $members $chain]
        set previous [port_net $block "scan_in\[$chain\]"]
        set position 0
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $previous
            }
            incr position
            if {$chain == 0 && $position == $apb_count && $apb_count > 0 && $apb_count < [llength $order]} {
                set latch [odb::dbInst_create $block $lockup "scan_lockup_latch"]
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
                set previous [odb::dbNet_create $block "scan_lockup_q"]
                [$latch findITerm Q] connect $previous
                $latch setLocation [lindex $flop 1] [lindex $flop 2]
                $latch setPlacementStatus PLACED
            }
        }

        # Hand the chain's last bit to its scan output
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tied [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $tied
        }
        puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
    }

    # Remove tie cells left driving nothing
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::tie_master} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}
