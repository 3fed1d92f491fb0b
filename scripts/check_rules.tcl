# Manufacturability rule check of the routed block
source flow/settings.tcl
source $rules_dir/reserved_tracks.tcl
source $rules_dir/clock_trunk.tcl
if {[info exists ::env(CHECK_RULES_SETTINGS)] && $::env(CHECK_RULES_SETTINGS) ne ""} {
    puts "rule check: settings from $::env(CHECK_RULES_SETTINGS)"
    source $::env(CHECK_RULES_SETTINGS)
}

# Stop the check where it cannot read the wiring
proc stop_check {text} {
    puts "rule check: FAIL routing: $text"
    exit 1
}

# Stop where the session cannot decode wires
# A missing command fails the check here, before the block is read, rather than at the first net.
set wire_opcode_names {PATH JUNCTION SHORT VWIRE RULE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM END_DECODE}
foreach command {odb::dbWireDecoder odb::dbWireDecoder_begin odb::dbWireDecoder_next odb::dbWireDecoder_getLayer
    odb::dbWireDecoder_getRule odb::dbWireDecoder_getPoint odb::dbWireDecoder_getPoint_ext
    odb::dbWireDecoder_getVia odb::dbWireDecoder_getTechVia odb::dbWireDecoder_getJunctionId odb::dbWire_getData} {
    if {[info commands $command] eq ""} {
        stop_check "this session has no $command to read the wires with"
    }
}
array set wire_opcode {}
foreach name $wire_opcode_names {
    if {![info exists ::odb::dbWireDecoder_$name]} {
        stop_check "this session has no wire opcode $name"
    }
    set wire_opcode([set ::odb::dbWireDecoder_$name]) $name
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_lib
set design_file [setting_from_env CHECK_DESIGN [stage_file final odb]]
puts "rule check: reading $design_file"
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}
source $rules_dir/padding.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# Report one finding
proc finding {name passed text} {
    global failures
    if {$passed} {
        puts "rule check: PASS $name: $text"
    } else {
        puts "rule check: FAIL $name: $text"
        incr failures
    }
}

# Note each routing layer's name, direction, half width and half wrong-way width
set wire_decoder [odb::dbWireDecoder]
array set layer_name {}
array set layer_direction {}
array set layer_half {}
array set layer_wrong_way_half {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set layer_name($layer) [$layer getName]
    set layer_direction($layer) [$layer getDirection]
    set layer_half($layer) [expr {[$layer getWidth] >> 1}]
    set layer_wrong_way_half($layer) [expr {[$layer getWrongWayWidth] / 2}]
}
array set via_boxes {}

# Give the routing layer boxes of a via, relative to its origin
proc via_routing_boxes {via} {
    global via_boxes
    if {![info exists via_boxes($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set via_boxes($via) $boxes
    }
    return $via_boxes($via)
}

# Collect the shapes of a net's wire as layer and box
# The decoder gives paths, points, vias and patches. They become shapes as odb's wire shape iterator makes
# them: a segment is as wide as its layer (its wrong-way width across the layer's direction), or as its rule
# once the wire has named one, and runs half that width past each end that gives no extension. A repeated
# point starts an extension, ends one, or else stands for a square. A patch lies relative to the last point.
# Vias give the boxes of both their layers.
proc wire_shapes {net} {
    global wire_decoder wire_opcode layer_name layer_direction layer_half layer_wrong_way_half
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    $wire_decoder begin $wire
    set layer NULL
    set half 0
    set has_rule 0
    set points 0
    set x ""
    set y ""
    set extension 0
    set has_extension 0
    while {1} {
        set opcode [$wire_decoder next]
        if {![info exists wire_opcode($opcode)]} {
            stop_check "net [$net getName] has wire opcode $opcode, which the check does not read"
        }
        set kind $wire_opcode($opcode)
        switch $kind {
            END_DECODE {
                break
            }
            PATH - SHORT - VWIRE - JUNCTION {
                set layer [$wire_decoder getLayer]
                set half $layer_half($layer)
                set points 0
                if {$kind eq "JUNCTION"} {
                    set x ""
                    set y ""
                    set extension 0
                    set has_extension 0
                }
            }
            RULE {
                set half [expr {[[$wire_decoder getRule] getWidth] >> 1}]
                set has_rule 1
            }
            POINT - POINT_EXT {
                if {$kind eq "POINT_EXT"} {
                    lassign [$wire_decoder getPoint_ext] point_x point_y point_extension
                    set has_point_extension 1
                } else {
                    lassign [$wire_decoder getPoint] point_x point_y
                    set point_extension 0
                    set has_point_extension 0
                }
                if {[incr points] == 1} {
                    set x $point_x
                    set y $point_y
                    set extension $point_extension
                    set has_extension $has_point_extension
                    continue
                }
                if {$point_x == $x && $point_y == $y} {
                    if {$has_point_extension} {
                        set extension $point_extension
                        set has_extension 1
                    } elseif {$has_extension} {
                        set extension 0
                        set has_extension 0
                    } else {
                        lappend shapes [list $layer_name($layer) [expr {$x - $half}] [expr {$y - $half}] \
                            [expr {$x + $half}] [expr {$y + $half}] wire]
                    }
                    continue
                }
                set start [expr {$has_extension ? $extension : $half}]
                set end [expr {$has_point_extension ? $point_extension : $half}]
                if {$point_x == $x} {
                    set cross $half
                    if {!$has_rule && $layer_direction($layer) eq "HORIZONTAL"} {
                        set cross $layer_wrong_way_half($layer)
                    }
                    if {$point_y > $y} {
                        set box [list [expr {$x - $cross}] [expr {$y - $start}] [expr {$x + $cross}] \
                            [expr {$point_y + $end}]]
                    } else {
                        set box [list [expr {$x - $cross}] [expr {$point_y - $end}] [expr {$x + $cross}] \
                            [expr {$y + $start}]]
                    }
                } elseif {$point_y == $y} {
                    set cross $half
                    if {!$has_rule && $layer_direction($layer) eq "VERTICAL"} {
                        set cross $layer_wrong_way_half($layer)
                    }
                    if {$point_x > $x} {
                        set box [list [expr {$x - $start}] [expr {$y - $cross}] [expr {$point_x + $end}] \
                            [expr {$y + $cross}]]
                    } else {
                        set box [list [expr {$point_x - $end}] [expr {$y - $cross}] [expr {$x + $start}] \
                            [expr {$y + $cross}]]
                    }
                } else {
                    stop_check "net [$net getName] has a diagonal segment at $x $y"
                }
                lappend shapes [list $layer_name($layer) {*}$box wire]
                set x $point_x
                set y $point_y
                set extension $point_extension
                set has_extension $has_point_extension
            }
            VIA - TECH_VIA {
                if {$x eq ""} {
                    stop_check "net [$net getName] has a via before its first point"
                }
                set layer [$wire_decoder getLayer]
                if {!$has_rule} {
                    set half $layer_half($layer)
                }
                set extension 0
                set has_extension 0
                if {$kind eq "VIA"} {
                    set via [$wire_decoder getVia]
                } else {
                    set via [$wire_decoder getTechVia]
                }
                foreach box [via_routing_boxes $via] {
                    lassign $box name x0 y0 x1 y1
                    lappend shapes [list $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
                        [expr {$y + $y1}] via]
                }
            }
            RECT {
                if {$x eq ""} {
                    stop_check "net [$net getName] has a patch before its first point"
                }
                # Read the patch's offsets from the wire data, because openroad's Tcl getRect wants pointer
                # arguments. The decoder's junction id is the patch's index, and its four offsets follow there.
                set index [$wire_decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
                lappend shapes [list $layer_name($layer) [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
                    [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}] wire]
            }
        }
    }
    return $shapes
}

# Find the reserved tracks and the macro outlines
set first [ord::microns_to_dbu [expr {$reserved_offset + $reserved_phase * $reserved_pitch}]]
set period [ord::microns_to_dbu $reserved_period]
set half [expr {[ord::microns_to_dbu $reserved_width] / 2}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "rule check: reserved $reserved_layer tracks at $reserved_offset + ($reserved_phase + $reserved_every k) * $reserved_pitch um"

# Test whether a box on the reserved layer covers a reserved track outside the macros
proc on_reserved_track {x0 y0 x1 y1} {
    global first period half macro_boxes
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
            return 0
        }
    }
    set k [expr {int(ceil(double($x0 - $half - $first) / $period))}]
    set track [expr {$first + $k * $period}]
    return [expr {$track - $half < $x1 && $track + $half > $x0}]
}

# Check the reserved tracks against every wire of the block
set trunks [clock_trunk_nets]
array set is_trunk {}
foreach net $trunks {
    set is_trunk([$net getName]) 1
}
set reserved_hits 0
set examples {}
array set layer_length {}
set met5_signal_nets {}
set checked_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne $reserved_layer} {
                    continue
                }
                if {[on_reserved_track [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    incr reserved_hits
                    lappend examples "[$net getName] special wire at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
                }
            }
        }
        continue
    }
    incr checked_nets
    set name [$net getName]
    set on_met5 0
    foreach shape [wire_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$layer eq $reserved_layer && [on_reserved_track $x0 $y0 $x1 $y1]} {
            incr reserved_hits
            if {[llength $examples] < 10} {
                lappend examples "$name at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]"
            }
        }
        if {$layer eq "met5"} {
            set on_met5 1
        }
        if {[info exists is_trunk($name)] && $kind eq "wire"} {
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            if {![info exists layer_length($layer)]} {
                set layer_length($layer) 0
            }
            incr layer_length($layer) $length
        }
    }
    if {$on_met5 && ![info exists is_trunk($name)]} {
        lappend met5_signal_nets $name
    }
}
puts "rule check: $checked_nets routed nets read, [llength $trunks] of them clock trunks"
if {$checked_nets == 0} {
    finding routing 0 "the design has no routed nets"
}
foreach example $examples {
    puts "rule check: reserved track wire: $example"
}
finding reserved_tracks [expr {$reserved_hits == 0}] "$reserved_hits wire shapes on reserved $reserved_layer tracks"

# Check the share of trunk wire on met4 and met5
set total 0
set upper 0
foreach layer [lsort [array names layer_length]] {
    puts [format "rule check: trunk wire on %s %.0f um" $layer [ord::dbu_to_microns $layer_length($layer)]]
    incr total $layer_length($layer)
    if {$layer in {met4 met5}} {
        incr upper $layer_length($layer)
    }
}
if {$total == 0} {
    finding trunk_share 0 "no trunk wire found"
} else {
    set share [expr {100.0 * $upper / $total}]
    finding trunk_share [expr {$share >= $trunk_share_min}] \
        [format "%.1f%% of %.0f um of trunk wire on met4 and met5, at least %.0f%% asked" \
            $share [ord::dbu_to_microns $total] $trunk_share_min]
}

# Check that no signal net reaches met5
foreach name [lrange $met5_signal_nets 0 9] {
    puts "rule check: signal net on met5: $name"
}
finding met5_signals [expr {[llength $met5_signal_nets] == 0}] "[llength $met5_signal_nets] signal nets on met5"

# Check the padding of every cell with six or more signal pins
# A padded cell keeps one site free of other logic on each side. Filler, decap and tap
# cells have no signal pins and may stand there.
array set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
array set padded {}
foreach name $padded_masters {
    set padded($name) 1
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_count 0
set unpadded {}
foreach y [array names rows] {
    set row [lsort -integer -index 0 $rows($y)]
    set count [llength $row]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $row $index] x0 x1 inst
        if {![info exists padded([[$inst getMaster] getName])]} {
            continue
        }
        incr padded_count
        foreach step {-1 1} {
            set other [expr {$index + $step}]
            while {$other >= 0 && $other < $count} {
                lassign [lindex $row $other] ox0 ox1 other_inst
                set gap [expr {$step < 0 ? $x0 - $ox1 : $ox0 - $x1}]
                if {$gap >= $site_width} {
                    break
                }
                set signal_pins 0
                foreach mterm [[$other_inst getMaster] getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signal_pins
                    }
                }
                if {$signal_pins > 0} {
                    lappend unpadded "[$inst getName] next to [$other_inst getName]"
                    break
                }
                incr other $step
            }
        }
    }
}
foreach text [lrange $unpadded 0 9] {
    puts "rule check: no padding: $text"
}
if {$padded_count == 0} {
    finding padding 0 "no cell with $padding_min_signal_pins or more signal pins found"
} else {
    finding padding [expr {[llength $unpadded] == 0}] \
        "[llength $unpadded] sides without padding on $padded_count cells with $padding_min_signal_pins or more signal pins"
}

# Report the verdict
if {$failures > 0} {
    puts "rule check: FAIL, $failures rules missed"
    exit 1
}
puts "rule check: PASS"
