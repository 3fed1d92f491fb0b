# Macro pin access against the reserved tracks

# Describe the reserved tracks in database units
proc reserved_tracks {block layer_name every phase width} {
    set layer [[$block getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
        error "no single $layer_name track pattern in the design"
    }
    lassign [$grid getGridPatternX 0] origin count step
    return [dict create layer $layer_name \
        first [expr {$origin + $phase * $step}] \
        period [expr {$every * $step}] \
        last [expr {$origin + ($count - 1) * $step}] \
        width [ord::microns_to_dbu $width]]
}

# List the reserved track positions between two points
proc reserved_xs_between {tracks low high} {
    set first [dict get $tracks first]
    set period [dict get $tracks period]
    set k [expr {max(0, int(ceil(double($low - $first) / $period)))}]
    set xs {}
    for {set x [expr {$first + $k * $period}]} {$x <= $high && $x <= [dict get $tracks last]} {incr x $period} {
        lappend xs $x
    }
    return $xs
}

# Find half the width across x of a via's metal on each of its two layers
# The result is a dictionary from layer name to half width, over the widest via that lands
# on the given layer from below.
proc via_half_widths {tech layer_name} {
    set layer [$tech findLayer $layer_name]
    set halves [dict create $layer_name [expr {[$layer getWidth] / 2}]]
    foreach via [$tech getVias] {
        if {[$via getTopLayer] ne $layer} {
            continue
        }
        foreach box [$via getBoxes] {
            set name [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getType] ne "ROUTING"} {
                continue
            }
            set half [expr {([$box xMax] - [$box xMin]) / 2}]
            if {![dict exists $halves $name] || [dict get $halves $name] < $half} {
                dict set halves $name $half
            }
        }
    }
    return $halves
}

# Test whether a span keeps any point clear of every blocked span
proc span_has_clear_point {low high blocked} {
    set position $low
    foreach span $blocked {
        lassign $span start end
        if {$end < $position} {
            continue
        }
        if {$start > $position} {
            return 1
        }
        set position [expr {$end + 1}]
        if {$position > $high} {
            return 0
        }
    }
    return [expr {$position <= $high}]
}

# List the signal pins of one macro that have no access point
# A pin on the reserved layer needs a via landing inside it that keeps the layer's spacing
# to every reserved track. Every pin also needs free room just outside its edge of the macro.
proc macro_pin_access_faults {inst tracks} {
    set block [$inst getBlock]
    set tech [$block getTech]
    set reserved_layer [$tech findLayer [dict get $tracks layer]]
    set reserved_width [dict get $tracks width]
    set halves [via_half_widths $tech [$reserved_layer getName]]
    set half [dict get $halves [$reserved_layer getName]]
    set below_layer [$tech findRoutingLayer [expr {[$reserved_layer getRoutingLevel] - 1}]]
    set below [$below_layer getName]
    set clearance [expr {$half + [$reserved_layer getSpacing] + $reserved_width / 2}]
    set wire_clearance [expr {[$reserved_layer getSpacing] + $reserved_width / 2}]
    set reach [expr {[$below_layer getSpacing] + [dict get $halves $below] + $half}]
    set core [$block getCoreArea]
    set outline [$inst getBBox]
    set step [$reserved_layer getPitchX]
    set others {}
    foreach other [$block getInsts] {
        if {$other ne $inst && [[$other getMaster] isBlock] && [$other isPlaced]} {
            lappend others [$other getBBox]
        }
    }
    set faults {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set pin [$iterm getBBox]
        set x1 [$pin xMin]
        set y1 [$pin yMin]
        set x2 [$pin xMax]
        set y2 [$pin yMax]
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]

        # Find the side of the macro that the pin opens to
        if {$x1 <= [$outline xMin]} {
            set side west
            set probe [list [expr {$x1 - $step}] [expr {($y1 + $y2) / 2}]]
        } elseif {$x2 >= [$outline xMax]} {
            set side east
            set probe [list [expr {$x2 + $step}] [expr {($y1 + $y2) / 2}]]
        } elseif {$y1 <= [$outline yMin]} {
            set side south
            set probe [list [expr {($x1 + $x2) / 2}] [expr {$y1 - $step}]]
        } else {
            set side north
            set probe [list [expr {($x1 + $x2) / 2}] [expr {$y2 + $step}]]
        }
        lassign $probe px py
        set open [expr {$px > [$core xMin] && $px < [$core xMax] && $py > [$core yMin] && $py < [$core yMax]}]
        foreach box $others {
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                set open 0
            }
        }
        if {!$open} {
            lappend faults "$name closed in"
            continue
        }
        if {$layer ne $reserved_layer} {
            continue
        }

        # Test the way out of a pin on a west or east edge
        # The macro's own metal below lies under the pin, so the pin is left across the edge
        # on its own layer, to a via landing just clear of the macro.
        if {$side in {west east}} {
            if {$side eq "east"} {
                set low [$outline xMax]
                set high [expr {$low + $reach}]
            } else {
                set high [$outline xMin]
                set low [expr {$high - $reach}]
            }
            set crossing [reserved_xs_between $tracks [expr {$low - $wire_clearance + 1}] [expr {$high + $wire_clearance - 1}]]
            if {[llength $crossing] > 0} {
                lappend faults "$name exit on a reserved track"
            }
            continue
        }

        # Test the wires that leave a pin on a south or north edge
        set low [expr {$x1 + $half}]
        set high [expr {$x2 - $half}]
        if {$low > $high} {
            set low [expr {($x1 + $x2) / 2}]
            set high $low
        }
        set blocked {}
        foreach x [reserved_xs_between $tracks [expr {$low - $clearance}] [expr {$high + $clearance}]] {
            lappend blocked [list [expr {$x - $clearance + 1}] [expr {$x + $clearance - 1}]]
        }
        if {![span_has_clear_point $low $high $blocked]} {
            lappend faults "$name on a reserved track"
        }
    }
    return $faults
}
