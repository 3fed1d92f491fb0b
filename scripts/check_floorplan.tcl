# Floorplan and scan check of the placed design
source flow/settings.tcl
source flow/pin_access.tcl
source flow/scan.tcl
source $rules_dir/reserved_tracks.tcl
source $rules_dir/clock_trunk.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
set design_file [setting_from_env CHECK_DESIGN [stage_file place odb]]
puts "floorplan check: reading $design_file"
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}
source $rules_dir/padding.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# Report one finding
proc finding {name passed text} {
    global failures
    if {$passed} {
        puts "floorplan check: PASS $name: $text"
    } else {
        puts "floorplan check: FAIL $name: $text"
        incr failures
    }
}

# Convert database units to microns
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Check the settings against the specification's targets
finding settings [expr {$utilization == 0.45 && $aspect_width_to_height == 1.5}] \
    "starting utilization $utilization, width to height $aspect_width_to_height"
finding layers [expr {$signal_layers eq "met1-met4" && $trunk_layers eq "met4-met5" && $clock_layers eq $trunk_layers}] \
    "signals on $signal_layers, clock trunks on $trunk_layers"

# Check the outline and the starting utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set row_height 2.72
set ratio [expr {$core_width / $core_height}]
finding aspect [expr {abs($core_width - 1.5 * $core_height) <= 1.5 * $row_height}] \
    [format "core %.2f x %.2f um, %.4f to 1" $core_width $core_height $ratio]
set cell_property [odb::dbDoubleProperty_find $block floorplan_cell_area]
set macro_property [odb::dbDoubleProperty_find $block floorplan_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    finding utilization 0 "the floorplan's areas are not recorded"
} else {
    set start [expr {([$cell_property getValue] + [$macro_property getValue]) / ($core_width * $core_height)}]
    finding utilization [expr {abs($start - 0.45) < 0.002}] [format "%.2f%% at the floorplan, macros included" [expr {100 * $start}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan check: placed utilization %.2f%%, taps and macros included" [expr {100 * $placed_area / ($core_width * $core_height)}]]

# Collect the macros by their place in the design
array set macro_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_context\W+u_ram\W+u_macro$} $name]} {
        set macro_of(ingress) $inst
    } elseif {[regexp {u_decision\W+u_ram\W+u_macro$} $name]} {
        set macro_of(egress) $inst
    } elseif {[regexp {u_mac_table\W+g_macro\W*(\d+)\W+u_ram\W+u_macro$} $name -> index]} {
        set macro_of(mac$index) $inst
    }
}
finding macros [expr {[array size macro_of] == 10}] "[array size macro_of] of 10 macros found by name"

# Find the side of a macro where a pin lies
proc pin_side {inst pin_name} {
    set outline [$inst getBBox]
    set pin [[$inst findITerm $pin_name] getBBox]
    if {[$pin xMin] <= [$outline xMin]} {
        return west
    }
    if {[$pin xMax] >= [$outline xMax]} {
        return east
    }
    if {[$pin yMin] <= [$outline yMin]} {
        return south
    }
    return north
}

# Check the macros' orientation and arrangement
foreach {role read_side} {ingress east egress west mac0 east mac1 west mac2 east mac3 west mac4 east mac5 west mac6 east mac7 west} {
    if {![info exists macro_of($role)]} {
        continue
    }
    set inst $macro_of($role)
    set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
    set side [pin_side $inst dout1\[0\]]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    finding orientation [expr {$turned && $side eq $read_side && $fixed}] \
        "$role [$inst getOrient], read port $side, [$inst getPlacementStatus]"
}
if {[array size macro_of] == 10} {
    set lower [[$macro_of(mac0) getBBox] yMin]
    set upper [[$macro_of(mac4) getBBox] yMin]
    set rows_ok [expr {[[$macro_of(ingress) getBBox] yMin] == $lower && [[$macro_of(egress) getBBox] yMin] == $upper}]
    foreach index {1 2 3} {
        set rows_ok [expr {$rows_ok && [[$macro_of(mac$index) getBBox] yMin] == $lower}]
    }
    foreach index {5 6 7} {
        set rows_ok [expr {$rows_ok && [[$macro_of(mac$index) getBBox] yMin] == $upper}]
    }
    finding rows $rows_ok "ways 0 and 1 at [um $lower] um, ways 2 and 3 at [um $upper] um"
    set band [um [expr {$upper - [[$macro_of(mac0) getBBox] yMax]}]]
    finding band [expr {abs($band - $row_band) < 20}] [format "%.1f um between the macro rows" $band]
    for {set way 0} {$way < 4} {incr way} {
        set channel [um [expr {[[$macro_of(mac[expr {2 * $way + 1}]) getBBox] xMin] - [[$macro_of(mac[expr {2 * $way}]) getBBox] xMax]}]]
        finding channel [expr {abs($channel - $lookup_channel) < 10}] [format "way %d lookup channel %.1f um" $way $channel]
    }
}

# Check the keep-outs around the macros
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach role [array names macro_of] {
        set macro [$macro_of($role) getBBox]
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
            [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            incr intruders
        }
    }
}
finding halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
finding mouths [expr {$soft >= 16}] "$soft soft blockages at the mouths of the gaps between macros"

# Check the reserved track blockages
set tracks [reserved_tracks $block $reserved_layer $reserved_every $reserved_phase $reserved_width]
set layer [$tech findLayer $reserved_layer]
array set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set blocked($x) [expr {[info exists blocked($x)] ? $blocked($x) + [$box dy] : [$box dy]}]
    }
}
set open_tracks 0
foreach x [reserved_xs_between $tracks [$core xMin] [$core xMax]] {
    set covered 0
    foreach role [array names macro_of] {
        set macro [$macro_of($role) getBBox]
        if {$x > [$macro xMin] && $x < [$macro xMax]} {
            incr covered [$macro dy]
        }
    }
    if {![info exists blocked($x)] || $blocked($x) + $covered < [$core dy]} {
        incr open_tracks
    }
}
finding reserved [expr {$open_tracks == 0 && [array size blocked] > 0}] \
    "[array size blocked] reserved $reserved_layer tracks blocked, $open_tracks left open"

# Check the padding rule file
finding padding [expr {[llength $padded_masters] > 0}] "[llength $padded_masters] masters padded by $padding_sites site"

# Check the pin sides
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    if {[regexp {^desc_} $name]} {
        set want west
    } elseif {[regexp {^result_} $name]} {
        set want east
    } else {
        set want south
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend sides "$name has [llength $bpins] pins"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    if {$side ne $want} {
        lappend sides "$name on the $side edge"
    }
    if {$name eq "clk" && [$box xMin] - [$die xMin] > [$die dx] / 20} {
        lappend sides "clk [um [$box xMin]] um from the south-west corner"
    }
}
finding pins [expr {[llength $sides] == 0}] [expr {[llength $sides] ? [join [lrange $sides 0 9] ", "] : "every port on its edge, clk at the south-west corner"}]

# Check the pin access of every macro
set access_faults 0
foreach role [array names macro_of] {
    incr access_faults [llength [macro_pin_access_faults $macro_of($role) $tracks]]
}
finding access [expr {$access_faults == 0}] "$access_faults macro pins without an access point"

# Find what a chain net feeds, through buffers
# Repairs may put buffers on a chain, so the search walks through them to the next scan data
# input, lockup latch or scan output.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set visited 0
    while {[llength $pending] > 0 && $visited < 1000} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr visited
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [string match "*__dlxtn_*" $master]} {
                lappend found [list latch $inst]
            } elseif {[regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Trace the scan chains
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
finding chain_count [expr {$chains == 8}] "$chains scan inputs"
array set domain {}
array set chain_of {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
        set domain($inst) [clock_root [$inst findITerm CLK]]
    } elseif {[scan_master_name $master_name] ne ""} {
        incr plain_flops
    }
}
finding swapped [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops left unswapped"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set latches {}
    set end ""
    while {$net ne "NULL" && [llength $order] <= $scan_flops} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        lassign [lindex $loads 0] kind next
        if {$kind eq "port"} {
            if {[$next getName] eq "scan_out\[$chain\]"} {
                set end $next
            }
            break
        }
        if {$kind eq "flop"} {
            lappend order $next
            lappend chain_of($next) $chain
        } else {
            lappend latches [llength $order]
        }
        set net [[$next findITerm Q] getNet]
    }
    set length [llength $order]
    lappend lengths $length
    if {$end eq "" || $length == 0} {
        finding chain_$chain 0 "does not reach scan_out\[$chain\] after $length flops"
        continue
    }
    set head [lindex $order 0]
    set tail [lindex $order end]
    set head_y [[$head getBBox] yMin]
    set tail_y [[$tail getBBox] yMin]
    set ys [lsort -integer [lmap inst $order {[$inst getBBox] yMin}]]
    set south_limit [lindex $ys [expr {[llength $ys] / 4}]]
    set ends_south [expr {$head_y <= $south_limit && $tail_y <= $south_limit}]
    set sync_end [synchronizer_first_stage $tail domain]

    # Check the APB flops at the head and the lockup latch behind them
    set apb [llength [lsearch -all -exact [lmap inst $order {set domain($inst)}] pclk]]
    set apb_ok 1
    if {$apb > 0} {
        set apb_ok [expr {$latches eq [list $apb] && [lsearch -exact [lmap inst [lrange $order 0 [expr {$apb - 1}]] {set domain($inst)}] clk] < 0}]
    } elseif {[llength $latches] > 0} {
        set apb_ok 0
    }
    finding chain_$chain [expr {$ends_south && !$sync_end && $apb_ok}] \
        [format "%d flops, %d on pclk ahead of %d lockup latch, ends at %.0f and %.0f um, southmost quarter below %.0f um%s" \
            $length $apb [llength $latches] [um $head_y] [um $tail_y] [um $south_limit] \
            [expr {$sync_end ? ", ends on a synchronizer stage" : ""}]]
}
set stitched 0
set twice 0
foreach inst [array names chain_of] {
    incr stitched
    if {[llength $chain_of($inst)] > 1} {
        incr twice
    }
}
finding chain_cover [expr {$stitched == $scan_flops && $twice == 0}] "$stitched of $scan_flops scan flops in the chains, $twice twice"
if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    finding chain_balance [expr {$longest - $shortest <= 1}] "chains of $shortest to $longest flops"
}
set apb_chains 0
foreach inst [array names chain_of] {
    if {$domain($inst) eq "pclk"} {
        lappend apb_chain_list {*}$chain_of($inst)
    }
}
if {[info exists apb_chain_list]} {
    set apb_chains [llength [lsort -unique $apb_chain_list]]
}
finding apb_chain [expr {$apb_chains == 1}] "pclk flops in $apb_chains chains"

# Report the verdict
if {$failures > 0} {
    puts "floorplan check: FAIL, $failures findings"
    exit 1
}
puts "floorplan check: PASS"
